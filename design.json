{
  "top": "fseq",
  "files": [
    "rtl/sync_2ff.v",
    "rtl/clock_gate.v",
    "rtl/sram_sp_512x32.v",
    "rtl/sram_tp_256x32.v",
    "rtl/clk_rst.v",
    "rtl/reg_port.v",
    "rtl/reg_file.v",
    "rtl/mbist.v",
    "rtl/stream_in.v",
    "rtl/phase_seq.v",
    "rtl/sensor_in.v",
    "rtl/line_buffer.v",
    "rtl/prim_table.v",
    "rtl/fire_build.v",
    "rtl/fire_count.v",
    "rtl/thermal_lane.v",
    "rtl/pulse_width.v",
    "rtl/fire_pulse.v",
    "rtl/die_pair.v",
    "rtl/fseq.v"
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
      "build/pnr/src/model/fseq_model_pkg.sv",
      "build/pnr/src/model/fseq_model.sv",
      "build/pnr/src/tb/fseq_tb.sv"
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
  "model": "build/pnr/src/model/fseq_model.sv",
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
