#!/usr/bin/env bash
# Usage: tools/equiv.sh DATABASE FOLDER [MUTATION], with a level's settings
# in the environment as flow/ci.mk gives them. The exit code is eqcheck's.
set -euo pipefail

# Any failure before the proof itself is exit 5, so that it can never pass
# for the difference (exit 1) that the bad-input test expects.
trap 'echo "equiv: stopped at line $LINENO" >&2; exit 5' ERR

database=$1
mutation=${3:-}
clocks=${EQUIV_CLOCKS:-clk}
constants=${EQUIV_CONSTANTS:-scan_en=0}
removed_ports=${EQUIV_REMOVED_PORTS:-scan_out}
wall_seconds=${EQUIV_WALL_SECONDS:-1200}
threads=${THREADS:-4}

for name in DESIGN RTL_FILES SLOW_LIBS MACRO_LIBS; do
    if [[ -z ${!name:-} ]]; then
        echo "equiv: $name is not set; run through flow/ci.mk" >&2
        exit 5
    fi
done
if [[ ! -f $database ]]; then
    echo "equiv: $database is missing" >&2
    exit 5
fi

# eqcheck refuses a path through a link and inputs in its own folder, so it
# runs in the resolved folder and reads everything from in/ below it.
mkdir -p "$2"
work=$(realpath "$2")
rm -rf "$work"/*
mkdir -p "$work/in" "$work/reports"

# Netlist of the database
cat > "$work/in/netlist.tcl" <<EOF
read_db $(realpath "$database")
write_verilog $work/in/placed_full.v
EOF
laypnr -threads "$threads" -no_init -no_splash -exit -log "$work/netlist.log" "$work/in/netlist.tcl" > /dev/null
test -s "$work/in/placed_full.v"

# Copy without the scan outputs, which the RTL ties low
netlist=$work/in/placed_full.v
for port in $removed_ports; do
    sed -e "/^module $DESIGN /,/);/{/^ *$port,\$/d;s/^\( *\)$port);/\1);/}" \
        -e "s/^ output \(\[[0-9]*:0\] \)\?$port;/ wire \1$port;/" \
        "$netlist" > "$work/in/placed_$port.v"
    netlist=$work/in/placed_$port.v
    if grep -q "^ output .*\b$port;" "$netlist"; then
        echo "equiv: could not take $port off the netlist" >&2
        exit 5
    fi
done
mv "$netlist" "$work/in/placed.v"

if [[ -n $mutation ]]; then
    mv "$work/in/placed.v" "$work/in/placed_good.v"
    tclsh "$mutation" "$work/in/placed_good.v" "$work/in/placed.v"
    if cmp -s "$work/in/placed_good.v" "$work/in/placed.v"; then
        echo "equiv: $mutation changed nothing" >&2
        exit 5
    fi
fi

# Reference from the RTL, and the synthesis stages as hints
library_flags=()
library_list=()
for lib in $SLOW_LIBS $MACRO_LIBS; do
    library_flags+=(--lib "$lib")
    library_list+=("'$lib'")
done
port_flags=()
for port in $removed_ports; do
    port_flags+=(--remove-port "$port")
done
gatesyn ref --top "$DESIGN" "${library_flags[@]}" "${port_flags[@]}" -I rtl \
    -o "$work/in/ref.v" --findings "$work/ref.findings" $RTL_FILES > "$work/ref.log" 2>&1
test -s "$work/in/ref.v"
if grep -Eq '^(x|z|undriven|full_case|parallel_case|stop) ' "$work/ref.findings"; then
    echo "equiv: the reference holds unknowns, see $work/ref.findings" >&2
    exit 4
fi

EQUIV_STAGES=$work/in/stages SYNTH_NETLIST=$work/in/synth.v REPORTS_DIR=$work/reports \
    gatesyn tools/equiv_synth.tcl > "$work/synth.log" 2>&1
test -f "$work/in/stages/hints.lec"

# Job
joined() {
    local IFS=,
    echo "$*"
}
clock_list=()
for clock in $clocks; do
    clock_list+=("'$clock'")
done
constant_map=()
for pair in $constants; do
    constant_map+=("${pair%=*}: ${pair#*=}")
done
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN'
verilog_design2_top: '$DESIGN'
liberty_files: [$(joined "${library_list[@]}")]
mode: replace
golden_x: free
coarse_cells: true
clock: [$(joined "${clock_list[@]}")]
constants: {$(joined "${constant_map[@]}")}
hints: ['in/stages']
threads: $threads
budget_wall_s: $wall_seconds
report_json: report.json
log_file: eqcheck.log
EOF

cd "$work"
trap - ERR
status=0
eqcheck --config job.yaml > eqcheck.out 2>&1 || status=$?
grep -h 'Verdict:' eqcheck.out || tail -5 eqcheck.out
exit $status
