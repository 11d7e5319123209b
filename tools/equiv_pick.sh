#!/usr/bin/env bash
# Usage: tools/equiv_pick.sh FOLDER. Proves with eqcheck that the fan-out
# queue's search for the next oldest entry (first_from in
# rtl/slice/acl_fanout_queue.sv, depth 6) gives the same pick without bit 0
# of the start in its OR chain, for every one-hot or empty start. Exit 0 is a
# proof, and the cut of the whole chain must then be found unequal (exit 1).
set -euo pipefail
trap 'echo "equiv_pick: stopped at line $LINENO" >&2; exit 5' ERR

: "${FLOW_HOME:?FLOW_HOME is not set}"
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
source_file=rtl/slice/acl_fanout_queue.sv

mkdir -p "$1"
work=$(realpath "$1")
rm -rf "$work"/*
mkdir -p "$work/in"

# Wrappers around the function as written, with the one cut and with all cut
python3 - "$source_file" "$work" <<'EOF'
import sys
text = open(sys.argv[1]).read()
start = text.index("  // Lowest set bit of request")
function = text[start:text.index("endfunction", start) + len("endfunction")]
chain = "at_or_after[i] = at_or_after[i-1] | start[i];"
variants = {
    "golden": function,
    "mutated": function.replace(chain, "at_or_after[i] = (i == 1 ? 1'b0 : at_or_after[i-1]) | start[i];"),
    "cut": function.replace(chain, "at_or_after[i] = start[i];"),
}
for name, body in variants.items():
    if name != "golden" and body == function:
        sys.exit(f"no OR chain to change in {sys.argv[1]}")
    with open(f"{sys.argv[2]}/{name}.sv", "w") as out:
        out.write(f"""module pick_unit (
  input  logic [2:0] oldest_index,
  input  logic [5:0] live,
  output logic [5:0] oldest_moved
);
  localparam int DEPTH = 6;

{body}

  logic [DEPTH-1:0] oldest;
  assign oldest = DEPTH'(1) << oldest_index;
  assign oldest_moved = first_from(live & ~oldest, oldest);
endmodule
""")
EOF

library_flags=()
library_list=()
for kind in AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
            SIMPLE_RVT_SS_nldm_211120.lib.gz SEQ_RVT_SS_nldm_220123.lib; do
    library_flags+=(--lib "$lib_dir/asap7sc7p5t_$kind")
    library_list+=("'$lib_dir/asap7sc7p5t_$kind'")
done

gatesyn ref --top pick_unit "${library_flags[@]}" -o "$work/in/golden.v" "$work/golden.sv" > "$work/ref.log" 2>&1
for name in mutated cut; do
    gatesyn --top pick_unit "${library_flags[@]}" -o "$work/in/$name.v" "$work/$name.sv" > "$work/synth_$name.log" 2>&1
done

joined() {
    local IFS=,
    echo "$*"
}
cd "$work"
trap - ERR
for name in mutated cut; do
    cat > "job_$name.yaml" <<EOF
input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/$name.v']
verilog_design1_top: 'pick_unit'
verilog_design2_top: 'pick_unit'
liberty_files: [$(joined "${library_list[@]}")]
golden_x: free
coarse_cells: true
threads: 1
budget_wall_s: 120
report_json: report_$name.json
log_file: eqcheck_$name.log
EOF
    status=0
    eqcheck --config "job_$name.yaml" > "eqcheck_$name.out" 2>&1 || status=$?
    echo "$name: exit $status"
    grep -h 'Verdict:' "eqcheck_$name.out" || tail -3 "eqcheck_$name.out"
    if [[ $name == mutated && $status -ne 0 ]]; then
        exit "$status"
    fi
    if [[ $name == cut && $status -ne 1 ]]; then
        echo "equiv_pick: the cut chain was not found unequal" >&2
        exit 5
    fi
done
