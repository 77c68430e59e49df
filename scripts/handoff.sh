#!/usr/bin/env bash
# ---------------------------------------------------------------------
# handoff.sh
# Collects the hand-off views of both levels and both revisions
# ---------------------------------------------------------------------
#
# BUILD/handoff/REVISION/LEVEL holds, for the base and the eco
# revision: GDS, LEF, Liberty at the slow, typical and fast corners,
# the final netlist and parasitics, and the constraints of each mode
# written out to read alone (handoff_sdc.tcl), with the routed flow's
# own constraints beside them. BUILD/handoff/eco_scripts holds the
# ECO patches and stages and the proof logs of each ECO. BUILD is the
# grade's build folder: build, or build/900 with MQM_GRADE=900, whose
# constraints take the grade's period and budgets.

set -euo pipefail
cd "$(dirname "$0")/.."
project=$(pwd)

build=$(readlink -f "${BUILD:-build}")
handoff=$build/handoff
timer=${HANDOFF_TIMER:-sta -no_init -threads 1 -exit}
rm -rf "$handoff"

fail() {
    echo "FAIL  handoff  $*"
    exit 1
}

# Liberty files of the slow corner, as the flow lists them
slow_libs=${HANDOFF_SLOW_LIBS:?HANDOFF_SLOW_LIBS is not set}

results_of() {
    local revision=$1 level=$2
    if [ "$revision" = base ]; then
        echo "$build/$level/orfs/results/asap7/$level/base"
    else
        echo "$build/eco/$level/orfs/results/asap7/$level/eco_b"
    fi
}

for revision in base eco; do
    for level in mqm_slice mqm_top; do
        results=$(results_of $revision $level)
        dest=$handoff/$revision/$level
        mkdir -p "$dest"
        for file in 6_final.gds $level.lef 6_final.v 6_final.spef 6_final.sdc \
                    ${level}_slow.lib ${level}_typical.lib ${level}_fast.lib; do
            [ -f "$results/$file" ] || fail "no $file in $results"
        done

        # Layout, abstract, netlist and parasitics
        cp "$results/6_final.gds"   "$dest/$level.gds"
        cp "$results/$level.lef"    "$dest/$level.lef"
        cp "$results/6_final.v"     "$dest/$level.v"
        cp "$results/6_final.spef"  "$dest/$level.spef"

        # Timing views, one corner each
        for corner in slow typical fast; do
            cp "$results/${level}_$corner.lib" "$dest/${level}_$corner.lib"
        done

        # Constraints of each mode, resolved on this layout, and those
        # that the router closed with
        libs=$slow_libs
        if [ $level = mqm_top ]; then
            libs="$libs $(results_of $revision mqm_slice)/mqm_slice_slow.lib"
        fi
        for mode in func shift; do
            out=$dest/$level.$mode.sdc
            log=$dest/.$mode.sdc.log
            sdc=$project/constraints/$level.$mode.sdc
            # The slice's eco revision excepts slice_id
            if [ $revision = eco ] && [ $level = mqm_slice ] && [ $mode = func ]; then
                sdc="$sdc $project/constraints/mqm_slice.eco.sdc"
            fi
            HANDOFF_LIBS="$libs" HANDOFF_NETLIST=$results/6_final.v HANDOFF_SPEF=$results/6_final.spef \
            HANDOFF_TOP=$level HANDOFF_SDC="$sdc" HANDOFF_OUT=$out \
                $timer scripts/handoff_sdc.tcl > "$log" 2>&1 \
                || fail "constraints of $revision $level $mode not written, see $log"
            grep -q "^HANDOFF-SDC" "$log" || fail "no result line in $log"
            HANDOFF_LIBS="$libs" HANDOFF_NETLIST=$results/6_final.v HANDOFF_TOP=$level HANDOFF_OUT=$out \
                $timer scripts/handoff_sdc_read.tcl > "$log.read" 2>&1 \
                || fail "$out does not read alone, see $log.read"
            grep -q "^HANDOFF-READ" "$log.read" || fail "no result line in $log.read"
            rm -f "$log" "$log.read"
        done
        cp "$results/6_final.sdc" "$dest/$level.routed.sdc"
    done
done

# The ECO scripts and the proof logs of each ECO
scripts=$handoff/eco_scripts
mkdir -p "$scripts/patches" "$scripts/stages" "$scripts/proofs"
cp -r eco/. "$scripts/patches/"
cp flow/eco/* scripts/eco_count.py "$scripts/stages/"
for level in mqm_slice mqm_top; do
    for eco in a b; do
        log=$build/eco/$level/$eco/equiv/equiv.log
        [ -f "$log" ] || fail "no proof log $log"
        cp "$log" "$scripts/proofs/${level}_eco_$eco.log"
    done
done

# Checksums, so a copy can be compared with its build
(cd "$handoff" && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS)
echo "handoff: $(find "$handoff" -type f | wc -l) files in $handoff"
