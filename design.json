{
  "top": "shikoku_idu",
  "files": [
    "rtl/idu_pkg.sv",
    "rtl/idu_age_matrix.sv",
    "rtl/idu_clock_gate.sv",
    "rtl/idu_credit.sv",
    "rtl/idu_decoder.sv",
    "rtl/idu_fill_stage.sv",
    "rtl/idu_free_pick.sv",
    "rtl/idu_front.sv",
    "rtl/idu_ibuf.sv",
    "rtl/idu_queue.sv",
    "rtl/idu_ram_256x64.sv",
    "rtl/idu_reader_counts.sv",
    "rtl/idu_regfile_32x46.sv",
    "rtl/idu_regfile_64x64.sv",
    "rtl/idu_region_state.sv",
    "rtl/idu_regport.sv",
    "rtl/idu_regport_core.sv",
    "rtl/idu_regport_reg.sv",
    "rtl/idu_rename.sv",
    "rtl/idu_reset_sync.sv",
    "rtl/idu_rob.sv",
    "rtl/idu_sequencer.sv",
    "rtl/idu_sync.sv",
    "rtl/shikoku_idu.sv"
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
      "model/idu_model.sv",
      "tb/idu_tb_pkg.sv",
      "tb/idu_cmd_source.sv",
      "tb/idu_engine_model.sv",
      "tb/idu_fill_agent.sv",
      "tb/idu_port_checker.sv",
      "tb/idu_reg_master.sv",
      "tb/shikoku_idu_tb.sv"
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
  "model": "model/idu_model.sv",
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
