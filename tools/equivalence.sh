#!/usr/bin/env bash
# usage: tools/equivalence.sh NETLIST SYNTHESIS_DIR OUT_DIR THREADS RTL...
set -euo pipefail

netlist=$(realpath "$1")
hints=$(realpath "$2/hints")
out_dir=$3
threads=$4
shift 4
rtl=("$@")

# eqcheck refuses a path through a symbolic link and inputs in its own folder
mkdir -p "$out_dir"
out=$(realpath "$out_dir")
rm -rf "$out/in" "$out/report.json" "$out/eqcheck.log"
mkdir -p "$out/in"

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libs=(
  "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib"
  "$kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
)

# reference from the RTL, without the scan outputs that the layout drives
lib_args=()
for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
gatesyn ref --top fseq "${lib_args[@]}" --remove-port scan_out \
  -o "$out/in/ref.v" --findings "$out/in/findings.txt" "${rtl[@]}" > "$out/ref.log" 2>&1 \
  || { tail -20 "$out/ref.log"; exit 4; }

# netlist copy without the scan outputs
# The chains end on scan_out through their buffers, so the port, its declaration
# and any assigns go, the buffers' outputs are left open, and the buffers stay as
# loads of the last flops.
awk '
  /^ *scan_out,$/ { next }
  /^ *output \[31:0\] scan_out;$/ { next }
  /^ *assign scan_out\[[0-9]+\] = / { next }
  { gsub(/\(scan_out\[[0-9]+\]\)/, "()"); print }
' "$netlist" > "$out/in/netlist.v"
if grep -qw "scan_out" "$out/in/netlist.v"; then
  echo "the netlist still names scan_out after its removal" >&2
  exit 5
fi
cp -r "$hints" "$out/in/hints"

# job
lib_list=$(printf "'%s', " "${libs[@]}")
cat > "$out/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: fseq
verilog_design2_top: fseq
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, reg_clk]
control_rule: off
constants: {scan_en: 0}
clock_gates: as_enables
hints: ['in/hints']
threads: $threads
budget_wall_s: 2400
report_json: report.json
log_file: eqcheck.log
EOF

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
case $status in
  0) echo "equivalence: the netlist equals the RTL" ;;
  1) echo "equivalence: FAIL, the netlist differs from the RTL (see $out/run.log)" ;;
  2) echo "equivalence: FAIL, no answer within the budget (see $out/run.log)" ;;
  *) echo "equivalence: FAIL, exit $status (see $out/run.log)" ;;
esac
exit $status
