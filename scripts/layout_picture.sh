#!/bin/sh
# Layout picture

set -eu
cd "$(dirname "$0")/.."

layout=${1:-build/flow/results/6_final.def}
picture=${2:-doc/layout.png}
viewer=${VIEWER:-$(make -s --no-print-directory print-viewer)}

echo "layout_picture: $layout to $picture"
if [ ! -f "$layout" ]; then
    echo "layout_picture: FAIL, no layout $layout"
    exit 1
fi
rm -f "$picture"
PICTURE_DEF=$layout PICTURE_PNG=$picture PICTURE_WIDTH=${PICTURE_WIDTH:-480} \
    PICTURE_PLATFORM=${PLATFORM_DIR:-build/flow/platform} QT_QPA_PLATFORM=offscreen \
    $viewer scripts/layout_picture.tcl
