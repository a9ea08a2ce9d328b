#!/usr/bin/env bash
# usage: scripts/check_scan.sh NETLIST OUT_DIR THREADS [PLUSARG_FILE]
set -uo pipefail

netlist=$1
out=$2
threads=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
simulate=${NETLIST_SIM:?NETLIST_SIM names no simulator script}
mkdir -p "$out"

# chains as stitched
if ! tclsh scripts/scan_chains.tcl "$netlist" "$out/plusargs.txt" 32 > "$out/chains.log" 2>&1; then
  grep -v "^ " "$out/chains.log"
  echo "FAIL  scan: the chains could not be traced in $netlist"
  exit 1
fi
grep "^pass\|^FAIL" "$out/chains.log"

# shift through every chain
extra=()
if [ $# -ge 4 ]; then
  mapfile -t extra < <(grep -v "^#" "$4")
fi
"$simulate" "$out/shift.log" scan_shift_tb "$threads" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" -- \
  "$netlist" scripts/scan_shift_tb.sv $(cat "$out/plusargs.txt") "${extra[@]}" > /dev/null
status=$?
summary=$(grep "shifts of" "$out/shift.log")
enable=$(grep "^scan_en: " "$out/shift.log")
if [ $status -eq 0 ] && grep -q "^SCAN PASS" "$out/shift.log"; then
  echo "pass  scan/shift: $summary"
  echo "pass  scan/enable: ${enable#scan_en: }"
  exit 0
fi

# each item on its own figures
case "$summary" in
  *" 0 mismatches") echo "pass  scan/shift: $summary" ;;
  *)
    grep "^chain .*expected" "$out/shift.log" | head -5
    echo "FAIL  scan/shift: ${summary:-no result} (see $out/shift.log)" ;;
esac
case "$enable" in
  *" 0 falls "* | *" 0 rises "* | "")
    echo "FAIL  scan/enable: ${enable:-no result}, no capture edge between shifts (see $out/shift.log)" ;;
  *" 0 setup and 0 hold violations") echo "pass  scan/enable: ${enable#scan_en: }" ;;
  *)
    grep -o "scan_enable_[a-z]*: .*" "$out/shift.log" | head -5
    echo "FAIL  scan/enable: ${enable#scan_en: } (see $out/shift.log)" ;;
esac
echo "FAIL  scan: the simulation ended with status $status"
exit 1
