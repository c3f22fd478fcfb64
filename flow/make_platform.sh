#!/bin/sh
set -eu
kit=$1
copy=$2

rm -rf "$copy.partial"
mkdir -p "$(dirname "$copy")"
cp -a "$kit" "$copy.partial"

# WITHDRAWN SHAPE
# The new SRAM release withdraws fakeram_256x128, so its LEF, Liberty and model leave the copy.
find "$copy.partial" -name 'fakeram_256x128.*' -exec rm {} +

# Nothing else may differ from the kit, and no file of the copy may still name the withdrawn shape.
changes=$(diff -rq "$kit" "$copy.partial" | grep -v 'fakeram_256x128\.' || true)
if [ -n "$changes" ]; then
    echo "make_platform.sh: the copy differs from the kit beyond the withdrawn shape:" >&2
    echo "$changes" >&2
    exit 1
fi
if grep -rlI 'fakeram_256x128' "$copy.partial"; then
    echo "make_platform.sh: the files above still name fakeram_256x128" >&2
    exit 1
fi

rm -rf "$copy"
mv "$copy.partial" "$copy"
