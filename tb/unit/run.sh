#!/usr/bin/env bash
# ---------------------------------------------------------------------
# run.sh
# Builds and runs the skip path unit testbench
# ---------------------------------------------------------------------

set -u

# Changed copies of the two RTL files may be given as a folder
if [ $# -gt 0 ]; then
    if ! rtl=$(cd "$1" 2>/dev/null && pwd); then
        echo "no folder $1"
        echo "0 passed, 1 failed"
        exit 1
    fi
fi
cd "$(dirname "$0")/../.."

if [ $# -gt 0 ]; then
    build=build/unit/$(echo "$rtl" | tr -c 'A-Za-z0-9_\n' '_' | sed 's/^_*//')
else
    rtl=rtl/top
    build=build/unit/rtl
fi
mkdir -p "$build"

# sources
for file in mqm_skip_pick.v mqm_fanout_table.v; do
    if [ ! -f "$rtl/$file" ]; then
        echo "missing $rtl/$file"
        echo "0 passed, 1 failed"
        exit 1
    fi
done
cat > "$build/files.f" <<EOF
models/ICGx2_ASAP7_75t_R.v
rtl/lib/mqm_clock_gate.v
rtl/top/mqm_first_one.v
$rtl/mqm_skip_pick.v
$rtl/mqm_fanout_table.v
tb/unit/mqm_skip_tb.sv
EOF

rm -f "$build/simv"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
    --top-module mqm_skip_tb -j 4 \
    -Mdir "$build" -o simv -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/simv" ]; then
    grep -m 20 '%Error' "$build/build.log"
    echo "FAIL  build                    $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# tests
runs=(
    "+test=reset"
    "+test=all_slices"
    "+test=rereport +delay=1"
    "+test=rereport +delay=2"
    "+test=rereport +delay=3"
    "+test=same_cycle"
    "+test=skip_only"
    "+test=zero_count"
    "+test=random +seed=1 +delay=1"
    "+test=random +seed=2 +delay=2"
    "+test=random +seed=3 +delay=3"
    "+test=random +seed=4"
    "+test=random +seed=5"
    "+test=random +seed=6 +test_mode"
)

passed=0
failed=0
for args in "${runs[@]}"; do
    name=$(echo "$args" | sed -e 's/+test=//' -e 's/+//g' -e 's/ /,/g')
    log="$build/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    timeout 120 "$build/simv" $args > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    cycles=$(grep -m 1 '^FIGURE cycles' "$log" | awk '{print $3}')
    if [ $status -eq 0 ] && grep -q '^TEST PASS' "$log" && ! grep -q -e '^TEST FAIL' -e '^ERROR' "$log"; then
        passed=$((passed + 1))
        printf 'PASS  %-24s %7s cycles %5.1f s\n' "$name" "${cycles:-?}" "$seconds"
    else
        failed=$((failed + 1))
        printf 'FAIL  %-24s %7s cycles %5.1f s  %s\n' "$name" "${cycles:-?}" "$seconds" "$log"
        grep -m 3 '^ERROR' "$log" | sed 's/^/      /'
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
