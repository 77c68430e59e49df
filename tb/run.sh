#!/usr/bin/env bash
# ---------------------------------------------------------------------
# run.sh
# Builds the testbench once and runs its tests
# ---------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

if [ "${1:-}" = "--four-state" ]; then
    shift
    exec tools/run_sim.sh "$@"
fi

build=build/tb/verilator
mkdir -p "$build"

# sources
{
    ls models/*.v rtl/lib/*.v rtl/slice/*.v rtl/top/*.v 2>/dev/null
    cat tb/files.f
} > "$build/files.f"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
    --timescale 1ns/1ps --top-module mqm_tb -j 4 \
    -Mdir "$build" -o simv -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/simv" ]; then
    grep -m 20 '%Error' "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# runs
if [ $# -gt 0 ]; then
    runs=("$*")
else
    mapfile -t runs < <(grep -v -e '^\s*$' -e '^#' tb/runs.txt)
fi

passed=0
failed=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | tr -d '+' | tr ' ' ',')
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$build/simv" $args +period_ns=1.176 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | tail -n 1)
    cycles=$(grep -m 1 '^FIGURE cycles' "$log" | awk '{print $3}')
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
        passed=$((passed + 1))
        printf 'PASS  %-24s %8s cycles %6.1f s\n' "$name" "${cycles:-?}" "$seconds"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-24s %8s cycles %6.1f s  %s\n' "$name" "${cycles:-?}" "$seconds" "$log"
        grep -m 5 'BENCH FAIL' "$log" | sed 's/^/      /'
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
