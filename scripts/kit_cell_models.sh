#!/bin/sh
set -eu
models=$1
output=$2

# The kit ships its cell models under the RVT names only. Every flavour has the same function, so the
# netlists' LVT and SLVT cells take copies of them under their own names.
mkdir -p "$(dirname "$output")"
: >"$output.partial"
for vt in L SL; do
    for file in "$models"/asap7sc7p5t_*.v; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$file" >>"$output.partial"
    done
done
count=$(grep -c '^module .*_ASAP7_75t_' "$output.partial")
if [ "$count" -eq 0 ]; then
    echo "kit_cell_models.sh: no cell model in $models" >&2
    exit 1
fi
mv "$output.partial" "$output"
echo "$output: $count cell models"
