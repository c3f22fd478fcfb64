#!/bin/sh
set -eu

# eqcheck refuses a path through a symbolic link, and inputs in the folder it runs in. Every path it reads
# is resolved, and its inputs lie in in/ below the job.
mkdir -p "$EQUIV_DIR"
work=$(realpath "$EQUIV_DIR")
rm -rf "$work/in" "$work/job.yaml"
mkdir -p "$work/in"

# LAYOUT NETLIST
env EQUIV_LAYOUT="$(realpath "$EQUIV_LAYOUT")" EQUIV_NETLIST="$work/in/layout.v" \
    $EQUIV_PNR "$(dirname "$0")/equivalence.tcl" >"$work/netlist.log" 2>&1 \
    || { tail -n 20 "$work/netlist.log"; exit 1; }

# The RTL ties the removed outputs low, and the layout's scan chains drive them, so both sides lose them.
for port in $EQUIV_REMOVE_PORTS; do
    sed -i -E -e "/^ +$port,\$/d" -e "s/^ output (\[[0-9]+:[0-9]+\] )?$port;\$/ wire \1$port;/" "$work/in/layout.v"
    if grep -qE "^ +$port[,)]\$|^ output .*[ ]$port;\$" "$work/in/layout.v"; then
        echo "equivalence.sh: $port is still a port of the layout netlist" >&2
        exit 1
    fi
done

# REFERENCE
remove_ports=$(for port in $EQUIV_REMOVE_PORTS; do printf -- '--remove-port %s ' "$port"; done)
reference_libs=$(for lib in $EQUIV_REFERENCE_LIBS; do printf -- '--lib %s ' "$(realpath "$lib")"; done)
gatesyn ref --top "$EQUIV_TOP" $reference_libs $remove_ports --threads "$EQUIV_THREADS" \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" $EQUIV_RTL >"$work/reference.log" 2>&1 \
    || { tail -n 20 "$work/reference.log"; exit 1; }

# An x in the RTL, such as a read past the end of an array, may take any value in the netlist.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt"; then
    golden_x=dont_care
fi

# JOB
quoted() {
    printf "'%s', " "$@" | sed 's/, $//'
}
libs=$(quoted $(for lib in $EQUIV_LIBS; do realpath "$lib"; done))
constants=$(printf '%s, ' $EQUIV_HOLD | sed -e 's/=/: /g' -e 's/, $//')
cat >"$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/layout.v', 'in/reference.v.boxes']
verilog_design1_top: '$EQUIV_TOP'
verilog_design2_top: '$EQUIV_TOP'
liberty_files: [$libs]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: [$(quoted $EQUIV_CLOCKS)]
constants: {$constants}
hints: ['$(realpath "$EQUIV_HINTS")']
threads: $EQUIV_THREADS
budget_wall_s: $EQUIV_WALL_S
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB
echo "$work/job.yaml: $EQUIV_TOP, golden_x $golden_x, held $EQUIV_HOLD"
