#!/usr/bin/env bash
# ---------------------------------------------------------------------
# run.sh
# Builds and runs the slice unit testbench
# ---------------------------------------------------------------------

set -u

# Changed copies of slice or library files may be given as a folder.
# Each file found there by name replaces the one in rtl/.
if [ $# -gt 0 ]; then
    if ! changed=$(cd "$1" 2>/dev/null && pwd); then
        echo "no folder $1"
        echo "0 passed, 1 failed"
        exit 1
    fi
fi
cd "$(dirname "$0")/../.."

if [ $# -gt 0 ]; then
    build=build/unit_slice/$(echo "$changed" | tr -c 'A-Za-z0-9_\n' '_' | sed 's/^_*//')
else
    changed=""
    build=build/unit_slice/rtl
fi
mkdir -p "$build"

# sources
{
    echo models/ICGx2_ASAP7_75t_R.v
    ls models/fakeregfile_128x64.v models/fakeram_256x128.v models/fakeram_256x64.v
    for file in rtl/lib/*.v rtl/slice/*.v; do
        name=$(basename "$file")
        if [ -n "$changed" ] && [ -n "$(find "$changed" -name "$name" -print -quit)" ]; then
            find "$changed" -name "$name" -print -quit
        else
            echo "$file"
        fi
    done
    echo tb/unit_slice/mqm_slice_tb.sv
} > "$build/files.f"

rm -f "$build/simv"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps \
    --top-module mqm_slice_tb -j 4 \
    -Mdir "$build" -o simv -f "$build/files.f" > "$build/build.log" 2>&1
if [ $? -ne 0 ] || [ ! -x "$build/simv" ]; then
    grep -m 20 '%Error' "$build/build.log"
    echo "FAIL  build                    $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# tests
runs=(
    "+test=idle_gates +seed=1"
    "+test=idle_gates +seed=2"
    "+test=test_mode +seed=1"
    "+test=test_mode +seed=2"
    "+test=replica_race"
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
