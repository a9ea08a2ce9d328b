#!/usr/bin/env bash
# usage: scripts/check_unknown.sh NETLIST OUT_DIR THREADS
set -uo pipefail

netlist=$1
out=$2
threads=$3
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
simulate=${NETLIST_SIM:?NETLIST_SIM names no simulator script}
bench=${BENCH_DIR:-.}
mkdir -p "$out"

# latency run of the testbench on the netlist, watched at the ports
"$simulate" "$out/latency.log" fseq_tb "$threads" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" -- \
  "$netlist" "$bench"/model/fseq_model_pkg.sv "$bench"/model/fseq_model.sv "$bench"/tb/fseq_tb.sv scripts/control_x_monitor.sv \
  +test=latency > /dev/null
status=$?

failed=0
if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$out/latency.log"; then
  echo "pass  unknown/bench: the latency run passes on the netlist"
else
  echo "FAIL  unknown/bench: the latency run fails on the netlist, exit $status (see $out/latency.log)"
  failed=1
fi
summary=$(grep -A40 "^control outputs:" "$out/latency.log" | grep -v "XCHECK")
if grep -q "^XCHECK PASS" "$out/latency.log"; then
  echo "pass  unknown/outputs: ${summary}"
else
  grep "falling edge: unknown" "$out/latency.log" | head -3
  echo "FAIL  unknown/outputs: ${summary:-no result} (see $out/latency.log)"
  failed=1
fi
exit $failed
