#!/usr/bin/env bash
# Usage: tests/mutants/prove.sh NAME TOP SED RTL_FILE FILE...
# Proves the design TOP with RTL_FILE changed by SED equal to TOP as written,
# from a start of zeros with every input free, by property directed
# reachability on a miter. Exit 0 proved, 1 a difference, 2 no answer.
set -euo pipefail

name=$1
top=$2
mutation=$3
changed=$4
shift 4
work=build/mutants/$name
mkdir -p "$work"

sed -f "$mutation" "$changed" > "$work/$(basename "$changed")"
if cmp -s "$changed" "$work/$(basename "$changed")"; then
    echo "prove: $mutation changed nothing in $changed" >&2
    exit 5
fi

golden=()
mutant=()
for file in tests/mutants/clock_gate_model.sv "$@"; do
    golden+=("$file")
    if [[ $file == "$changed" ]]; then
        mutant+=("$work/$(basename "$changed")")
    else
        mutant+=("$file")
    fi
done

# The clock gates become a latch and an AND, and every clock an input
# sampled at each step, so both designs run on one global step.
cat > "$work/miter.ys" <<YS
read_slang --top $top ${golden[*]}
hierarchy -top $top
proc
flatten
rename $top gold
design -stash gold
read_slang --top $top ${mutant[*]}
hierarchy -top $top
proc
flatten
rename $top gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -ignore_gold_x gold gate miter
hierarchy -top miter
clk2fflogic
async2sync
dffunmap
memory_map
techmap
aigmap
opt_clean
setundef -undriven -zero
setundef -init -zero
write_aiger -zinit $work/miter.aig
stat
YS
yosys -q -l "$work/miter.log" "$work/miter.ys" > /dev/null

status=0
timeout "${PROVE_SECONDS:-2400}" yosys-abc -c "read_aiger $work/miter.aig; strash; scleanup; pdr -v" \
    > "$work/pdr.log" 2>&1 || status=$?
tail -3 "$work/pdr.log"
if grep -q "Property proved" "$work/pdr.log"; then
    exit 0
elif grep -q "was asserted\|failed" "$work/pdr.log"; then
    exit 1
fi
exit 2
