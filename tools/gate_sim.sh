#!/usr/bin/env bash
# ---------------------------------------------------------------------
# gate_sim.sh
# Runs a netlist testbench in the four-state simulator
# ---------------------------------------------------------------------

set -u

# Top module and work folder, then the bench and netlists. CELL_MODELS
# names the cell and memory models, and SIM_PLUSARGS the plusargs.
top=$1
work=$2
shift 2

mkdir -p "$work"
{
    for file in $CELL_MODELS; do
        echo "$file"
    done
    for file in "$@"; do
        echo "$file"
    done
} > "$work/files.f"

# Timing checks and specify paths are off, so cells switch at once
# shellcheck disable=SC2086
cd "$work" && exec poppy sim -f files.f --top "$top" -nospecify --timescale 1ns/1ps ${SIM_PLUSARGS:-}
