#!/usr/bin/env bash
# ---------------------------------------------------------------------
# handoff.sh
# Collects the hand-off views of both levels
# ---------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

build=$(readlink -f "${BUILD:-build}")
handoff=$build/handoff
rm -rf "$handoff"

for level in mqm_slice mqm_top; do
    results=$build/$level/orfs/results/asap7/$level/base
    dest=$handoff/$level
    mkdir -p "$dest"

    # Layout, abstract and netlist
    cp "$results/6_final.gds"   "$dest/$level.gds"
    cp "$results/$level.lef"    "$dest/$level.lef"
    cp "$results/6_final.v"     "$dest/$level.v"
    cp "$results/6_final.spef"  "$dest/$level.spef"

    # Timing views, one corner each
    for corner in slow typical fast; do
        cp "$results/${level}_$corner.lib" "$dest/${level}_$corner.lib"
    done

    # Constraints by mode, and those the router closed with
    for mode in func shift; do
        cp "constraints/$level.$mode.sdc" "$dest/$level.$mode.sdc"
    done
    cp "$results/6_final.sdc" "$dest/$level.routed.sdc"
done

# Checksums, so a copy can be compared with its build
(cd "$handoff" && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS)
cat "$handoff/SHA256SUMS"
