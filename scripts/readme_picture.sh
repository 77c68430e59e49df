#!/usr/bin/env bash
# ---------------------------------------------------------------------
# readme_picture.sh
# Layout pictures of the top and the routed slice
# ---------------------------------------------------------------------

set -euo pipefail
cd "$(dirname "$0")/.."

platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
top=build/mqm_top/orfs/results/asap7/mqm_top/base
slice=build/mqm_slice/orfs/results/asap7/mqm_slice/base

def=""
for stage in 6_final 5_route 4_cts 3_place; do
    if [ -f "$top/$stage.def" ]; then
        def=$top/$stage.def
        break
    fi
done
[ -n "$def" ] || { echo "no top layout under $top"; exit 1; }

LEF_FILES="$platform/lef/asap7_tech_1x_201209.lef \
$platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
$platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
$platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
$platform/lef/fakeregfile_128x64.lef \
$platform/lef/fakeram_256x128.lef \
$platform/lef/fakeram_256x64.lef \
$slice/mqm_slice.lef"

command -v convert >/dev/null || { echo "convert missing: install the imagemagick package"; exit 1; }

# Cells are drawn only at a fine resolution, so the picture is reduced after
export LEF_FILES DEF_FILE=$def IMAGE=$PWD/build/readme_picture.png QT_QPA_PLATFORM=offscreen
openroad -no_init -exit scripts/readme_picture.tcl > build/readme_picture.log 2>&1
convert build/readme_picture.png -resize 720x doc/layout.png
echo "doc/layout.png from $def"

# The routed slice for the specification's floorplan section
slice_def=$slice/6_final.def
[ -f "$slice_def" ] || { echo "no routed slice under $slice"; exit 1; }
export LEF_FILES="${LEF_FILES% *}" DEF_FILE=$slice_def IMAGE=$PWD/build/slice_picture.png
openroad -no_init -exit scripts/readme_picture.tcl > build/slice_picture.log 2>&1
convert build/slice_picture.png -resize x720 doc/slice_layout.png
echo "doc/slice_layout.png from $slice_def"
