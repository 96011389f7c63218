{
  "top": "shikoku_idu",
  "files": [
    "build/shikoku_idu_stall/src/rtl/idu_pkg.sv",
    "build/shikoku_idu_stall/src/rtl/idu_age_matrix.sv",
    "build/shikoku_idu_stall/src/rtl/idu_clock_gate.sv",
    "build/shikoku_idu_stall/src/rtl/idu_credit.sv",
    "build/shikoku_idu_stall/src/rtl/idu_decoder.sv",
    "build/shikoku_idu_stall/src/rtl/idu_fill_stage.sv",
    "build/shikoku_idu_stall/src/rtl/idu_free_pick.sv",
    "build/shikoku_idu_stall/src/rtl/idu_front.sv",
    "build/shikoku_idu_stall/src/rtl/idu_ibuf.sv",
    "build/shikoku_idu_stall/src/rtl/idu_queue.sv",
    "build/shikoku_idu_stall/src/rtl/idu_ram_256x64.sv",
    "build/shikoku_idu_stall/src/rtl/idu_reader_counts.sv",
    "build/shikoku_idu_stall/src/rtl/idu_regfile_32x46.sv",
    "build/shikoku_idu_stall/src/rtl/idu_regfile_64x64.sv",
    "build/shikoku_idu_stall/src/rtl/idu_region_state.sv",
    "build/shikoku_idu_stall/src/rtl/idu_regport.sv",
    "build/shikoku_idu_stall/src/rtl/idu_regport_core.sv",
    "build/shikoku_idu_stall/src/rtl/idu_regport_reg.sv",
    "build/shikoku_idu_stall/src/rtl/idu_rename.sv",
    "build/shikoku_idu_stall/src/rtl/idu_reset_sync.sv",
    "build/shikoku_idu_stall/src/rtl/idu_rob.sv",
    "build/shikoku_idu_stall/src/rtl/idu_sequencer.sv",
    "build/shikoku_idu_stall/src/rtl/idu_sync.sv",
    "build/shikoku_idu_stall/src/rtl/shikoku_idu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "shikoku_idu_tb",
    "files": [
      "build/shikoku_idu_stall/src/model/idu_model.sv",
      "build/shikoku_idu_stall/src/tb/idu_tb_pkg.sv",
      "build/shikoku_idu_stall/src/tb/idu_cmd_source.sv",
      "build/shikoku_idu_stall/src/tb/idu_engine_model.sv",
      "build/shikoku_idu_stall/src/tb/idu_fill_agent.sv",
      "build/shikoku_idu_stall/src/tb/idu_port_checker.sv",
      "build/shikoku_idu_stall/src/tb/idu_reg_master.sv",
      "build/shikoku_idu_stall/src/tb/shikoku_idu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=chain",
      "+test=random +seed=1",
      "+test=random +seed=2 +slow=1",
      "+test=compound",
      "+test=pressure",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=regport",
      "+test=fill",
      "+test=memorder"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/shikoku_idu_stall/src/model/idu_model.sv",
  "macros": [
    "fakeregfile_64x64",
    "fakeram_256x64",
    "fakeregfile_32x46"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc",
      "constraints/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A 0.6 um BiCMOS Processor with Dynamic Execution"
    ]
  }
}
