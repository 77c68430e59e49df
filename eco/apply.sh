#!/usr/bin/env bash
# ---------------------------------------------------------------------
# apply.sh
# Builds the sources of the eco revision from the base
# ---------------------------------------------------------------------

set -euo pipefail

usage() {
    echo "usage: bash eco/apply.sh OUT_DIR [a|b]" >&2
    echo "  a: ECO A only, b: ECO A then ECO B (default)" >&2
    exit 2
}

[ $# -ge 1 ] && [ $# -le 2 ] || usage
case "${2:-b}" in
    a) ecos=(a) ;;
    b) ecos=(a b) ;;
    *) usage ;;
esac

root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$1"
out=$(cd "$1" && pwd)
if [ "$out" = "$root" ]; then
    echo "apply.sh: OUT_DIR must not be the repository" >&2
    exit 1
fi

# Base sources
for folder in rtl tb models; do
    rm -rf "${out:?}/$folder"
    cp -r "$root/$folder" "$out/$folder"
done

# Patches, in order. Every patch is taken from the repository root
# (a/rtl/..., a/tb/...), and a testbench patch of an ECO, where there
# is one, follows that ECO's RTL patch.
apply_patch() {
    echo "apply.sh: $1"
    if ! patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d "$out" -i "$1"; then
        echo "apply.sh: $1 does not apply cleanly to $out" >&2
        exit 1
    fi
}

for eco in "${ecos[@]}"; do
    apply_patch "$root/eco/$eco/rtl.patch"
    if [ -f "$root/eco/$eco/tb.patch" ]; then
        apply_patch "$root/eco/$eco/tb.patch"
    fi
done

echo "apply.sh: ${ecos[*]} applied in $out"
