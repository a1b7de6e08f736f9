{
  "top": "semeru_jtg",
  "files": [
    "rtl/semeru_pkg.sv",
    "rtl/tone_table_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/cdc_fifo.sv",
    "rtl/cfg_port.sv",
    "rtl/reg_bank.sv",
    "rtl/prbs31_word.sv",
    "rtl/scrambler_word.sv",
    "rtl/bip_bank.sv",
    "rtl/error_schedule.sv",
    "rtl/frame_seq.sv",
    "rtl/overlay.sv",
    "rtl/tone_nco.sv",
    "rtl/profile_player.sv",
    "rtl/phase_sum.sv",
    "rtl/edge_placer.sv",
    "rtl/marker_out.sv",
    "rtl/semeru_jtg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "line_clk",
      "period_ns": 12.86,
      "target_ns": 12.86
    },
    {
      "port": "ctrl_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "line_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctrl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "semeru_tb",
    "files": [
      "model/semeru_model_pkg.sv",
      "tb/semeru_tb_pkg.sv",
      "tb/semeru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=config",
      "+test=pointer",
      "+test=errors",
      "+test=limits",
      "+test=counters",
      "+test=tones",
      "+test=profile",
      "+test=clamp",
      "+test=collision",
      "+test=resets +seed=1",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "model/semeru_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/semeru_jtg/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_mbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
