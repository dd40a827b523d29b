#!/usr/bin/env bash
# ============================================================================
# placement_png.sh : small PNG of a nextpnr placed-svg render
# ============================================================================
# Used bels are drawn dark and empty ones light, then the render is shrunk
# with area averaging and its levels stretched, so density stays visible.
set -euo pipefail
svg=$1
png=$2
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed -e 's/stroke="#808080" fill="none"/stroke="none" fill="#f4f4f4"/g' \
    -e 's/fill="#FF8080"/fill="#b00000"/g' "$svg" > "$work/dark.svg"
rsvg-convert -w 2400 "$work/dark.svg" -o "$work/big.png"
convert "$work/big.png" -filter Box -resize 800x -level 88%,100% -colors 32 -strip "$png"
