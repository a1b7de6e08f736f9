{
  "top": "semeru_jtg",
  "files": [
    "build/semeru_jtg/compact/src/rtl/semeru_pkg.sv",
    "build/semeru_jtg/compact/src/rtl/tone_table_pkg.sv",
    "build/semeru_jtg/compact/src/rtl/reset_sync.sv",
    "build/semeru_jtg/compact/src/rtl/sync_2ff.sv",
    "build/semeru_jtg/compact/src/rtl/clock_gate.sv",
    "build/semeru_jtg/compact/src/rtl/sram_512x32.sv",
    "build/semeru_jtg/compact/src/rtl/cdc_fifo.sv",
    "build/semeru_jtg/compact/src/rtl/cfg_port.sv",
    "build/semeru_jtg/compact/src/rtl/reg_bank.sv",
    "build/semeru_jtg/compact/src/rtl/prbs31_word.sv",
    "build/semeru_jtg/compact/src/rtl/scrambler_word.sv",
    "build/semeru_jtg/compact/src/rtl/bip_bank.sv",
    "build/semeru_jtg/compact/src/rtl/error_schedule.sv",
    "build/semeru_jtg/compact/src/rtl/frame_seq.sv",
    "build/semeru_jtg/compact/src/rtl/overlay.sv",
    "build/semeru_jtg/compact/src/rtl/tone_nco.sv",
    "build/semeru_jtg/compact/src/rtl/profile_player.sv",
    "build/semeru_jtg/compact/src/rtl/phase_sum.sv",
    "build/semeru_jtg/compact/src/rtl/edge_placer.sv",
    "build/semeru_jtg/compact/src/rtl/marker_out.sv",
    "build/semeru_jtg/compact/src/rtl/semeru_jtg.sv"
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
      "build/semeru_jtg/metal/src/model/semeru_model_pkg.sv",
      "build/semeru_jtg/metal/src/tb/semeru_tb_pkg.sv",
      "build/semeru_jtg/metal/src/tb/semeru_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +derivative",
      "+test=config +derivative",
      "+test=pointer +derivative",
      "+test=errors +derivative",
      "+test=limits +derivative",
      "+test=counters +derivative",
      "+test=tones +derivative",
      "+test=profile +derivative",
      "+test=clamp +derivative",
      "+test=collision +derivative",
      "+test=resets +seed=1 +derivative",
      "+test=resets +seed=2 +verilator+rand+reset+2 +verilator+seed+2 +derivative"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/plan.rst",
  "model": "build/semeru_jtg/metal/src/model/semeru_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/semeru_jtg/setup.tcl",
    "sdc": [
      "constraints/eco/func.sdc"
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
