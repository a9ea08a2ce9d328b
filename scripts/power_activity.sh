#!/usr/bin/env bash
# usage: scripts/power_activity.sh RUN NETLIST OUT_DIR THREADS
set -uo pipefail

run=$1
netlist=$2
out=$3
threads=$4
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
simulate=${NETLIST_SIM:?NETLIST_SIM names no simulator script}
bench=${BENCH_DIR:-.}
mkdir -p "$out"
sources=(
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" --
  "$netlist" "$bench"/model/fseq_model_pkg.sv "$bench"/model/fseq_model.sv "$bench"/tb/fseq_tb.sv +test="$run"
)

# whole run, for its result and its window of sustained columns
"$simulate" "$out/$run.log" fseq_tb "$threads" "${sources[@]}" > /dev/null
status=$?
if [ $status -ne 0 ] || ! grep -q "^BENCH PASS" "$out/$run.log"; then
  echo "FAIL  power/$run: the run fails on the netlist, exit $status (see $out/$run.log)"
  exit 1
fi
from=$(sed -n 's/^FIGURE sustained_start_ns \([0-9]*\)$/\1/p' "$out/$run.log")
to=$(sed -n 's/^FIGURE sustained_end_ns \([0-9]*\)$/\1/p' "$out/$run.log")
if [ -z "$from" ] || [ -z "$to" ] || [ "$to" -le "$from" ]; then
  echo "FAIL  power/$run: no window of sustained columns in $out/$run.log"
  exit 1
fi

# the same run again up to the window's end, with the activity in the window
rm -f "$out/$run.nets.saif" "$out/$run.saif"
ACTIVITY_FILE=$out/$run.nets.saif ACTIVITY_SCOPE=fseq_tb.dut ACTIVITY_FROM_NS=$from ACTIVITY_TO_NS=$to \
  "$simulate" "$out/$run.activity.log" fseq_tb "$threads" "${sources[@]}" > /dev/null
duration=$(sed -n 's/^(DURATION \([0-9]*\))$/\1/p' "$out/$run.nets.saif" 2>/dev/null)
if [ "$duration" != "$(( (to - from) * 1000 ))" ]; then
  echo "FAIL  power/$run: the activity covers ${duration:-no} ps, not the window of $from to $to ns"
  exit 1
fi

# activity at the cell pins
if ! tclsh scripts/saif_pins.tcl "$netlist" "$out/$run.nets.saif" "$out/$run.saif.part"; then
  echo "FAIL  power/$run: the activity could not be mapped to the netlist"
  exit 1
fi
mv "$out/$run.saif.part" "$out/$run.saif"
echo "pass  power/$run: activity of the netlist from $from to $to ns"
