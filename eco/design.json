{
  "top": "fseq",
  "files": [
    "build/pnr/eco/src/rtl/sync_2ff.v",
    "build/pnr/eco/src/rtl/clock_gate.v",
    "build/pnr/eco/src/rtl/sram_sp_512x32.v",
    "build/pnr/eco/src/rtl/sram_tp_256x32.v",
    "build/pnr/eco/src/rtl/clk_rst.v",
    "build/pnr/eco/src/rtl/reg_port.v",
    "build/pnr/eco/src/rtl/reg_file.v",
    "build/pnr/eco/src/rtl/mbist.v",
    "build/pnr/eco/src/rtl/stream_in.v",
    "build/pnr/eco/src/rtl/phase_seq.v",
    "build/pnr/eco/src/rtl/sensor_in.v",
    "build/pnr/eco/src/rtl/line_buffer.v",
    "build/pnr/eco/src/rtl/prim_table.v",
    "build/pnr/eco/src/rtl/fire_build.v",
    "build/pnr/eco/src/rtl/fire_count.v",
    "build/pnr/eco/src/rtl/thermal_lane.v",
    "build/pnr/eco/src/rtl/pulse_width.v",
    "build/pnr/eco/src/rtl/fire_pulse.v",
    "build/pnr/eco/src/rtl/die_pair.v",
    "build/pnr/eco/src/rtl/fseq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 8,
      "target_ns": 8
    },
    {
      "port": "reg_clk",
      "period_ns": 20,
      "target_ns": 20
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fseq_tb",
    "files": [
      "build/pnr/eco/src/model/fseq_model_pkg.sv",
      "build/pnr/eco/src/model/fseq_model.sv",
      "build/pnr/eco/src/tb/fseq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=half-bar",
      "+test=idle",
      "+test=random +seed=1",
      "+test=register",
      "+test=resets",
      "+test=sensor",
      "+test=bist",
      "+test=underrun",
      "+test=pages",
      "+test=latency",
      "+test=trip-all"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/pnr/eco/src/model/fseq_model.sv",
  "macros": [
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
