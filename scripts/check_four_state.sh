#!/usr/bin/env bash
# ---------------------------------------------------------------------
# check_four_state.sh
# No unknown control output after reset
# ---------------------------------------------------------------------

# With no argument the testbench runs in the four-state simulator and
# its logs are read, one for each run of FOUR_STATE_RUNS (tb/runs.txt
# by default). A folder given as the argument is read instead.

set -u
cd "$(dirname "$0")/.."

outputs="adm_ready adm_node_low eg_deq_ready eg_rsp_valid eg_enq_valid rel_valid"
outputs="$outputs axi_awready axi_wready axi_bvalid axi_arready axi_rvalid axi_phase"

# Runs
if [ $# -gt 0 ]; then
    logs=$1
    mapfile -t names < <(find "$logs" -name '*.log' -printf '%f\n' 2>/dev/null | sed 's/\.log$//' | sort)
else
    logs=${FOUR_STATE_LOGS:?FOUR_STATE_LOGS is not set}
    runs_file=${FOUR_STATE_RUNS:-tb/runs.txt}
    [ -f "$runs_file" ] || { echo "FAIL  four_state  no run list $runs_file"; exit 1; }
    mapfile -t names < <(grep -v -e '^\s*$' -e '^#' "$runs_file" | tr -d '+' | tr ' ' ',')

    # Old logs go first, so a run that writes none can't pass
    for name in "${names[@]}"; do
        rm -f "$logs/$name.log"
    done
    if ! ${FOUR_STATE_RUN:?FOUR_STATE_RUN is not set} > /dev/null 2>&1; then
        run_failed=1
    fi
fi
if [ ${#names[@]} -eq 0 ]; then
    echo "FAIL  four_state  no run logs in $logs"
    exit 1
fi

# Logs
unknown=0
failed=""
if [ "${run_failed:-0}" -eq 1 ]; then
    failed=" (the simulator's runner failed)"
fi
for name in "${names[@]}"; do
    log="$logs/$name.log"
    if [ ! -f "$log" ]; then
        failed="$failed $name (no log)"
        continue
    fi
    count=$(grep -c 'BENCH FAIL.*unknown outputs' "$log")
    if [ "$count" -gt 0 ]; then
        unknown=$((unknown + count))
        grep -m 1 'BENCH FAIL.*unknown outputs' "$log" | sed "s/^/      $name: /"
    fi
    if [ "$(tail -n 1 "$log")" != "BENCH PASS" ]; then
        failed="$failed $name"
    fi
done

figure="$unknown unknown reports in ${#names[@]} runs on $(echo $outputs | wc -w) control outputs ($outputs), data outputs checked while their valid is high"
if [ $unknown -gt 0 ] || [ -n "$failed" ]; then
    echo "FAIL  four_state  $figure; runs not passed:${failed:- none}"
    exit 1
fi
echo "PASS  four_state  $figure (none allowed)"
