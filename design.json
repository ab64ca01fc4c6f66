{
  "top": "ptm",
  "files": [
    "rtl/ptm_pkg.sv",
    "rtl/ptm_sram.sv",
    "rtl/ptm_clock_gate.sv",
    "rtl/ptm_sync.sv",
    "rtl/ptm_reset_sync.sv",
    "rtl/ptm_bridge.sv",
    "rtl/ptm_svc_tbl.sv",
    "rtl/ptm_sel_skid.sv",
    "rtl/ptm_sel_fifo.sv",
    "rtl/ptm_sel.sv",
    "rtl/ptm_sel_tbl.sv",
    "rtl/ptm_qm_fifo.sv",
    "rtl/ptm_qm_pipe.sv",
    "rtl/ptm_qm.sv",
    "rtl/ptm_sched.sv",
    "rtl/ptm_queue_tbl.sv",
    "rtl/ptm_bse_timer.sv",
    "rtl/ptm_bse_group.sv",
    "rtl/ptm_bse_port.sv",
    "rtl/ptm_bse.sv",
    "rtl/ptm_csr_front.sv",
    "rtl/ptm_csr_regs.sv",
    "rtl/ptm_csr.sv",
    "rtl/ptm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "mgmt_clk",
      "period_ns": 28.571,
      "target_ns": 28.571
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptm_tb",
    "files": [
      "tb/ptm_tb_pkg.sv",
      "tb/ptm_tb_model.sv",
      "tb/ptm_tb_steps.sv",
      "tb/ptm_tb_source.sv",
      "tb/ptm_tb_sink.sv",
      "tb/ptm_tb_buffer.sv",
      "tb/ptm_tb_csr.sv",
      "tb/ptm_tb_monitor.sv",
      "tb/ptm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency+resync",
      "+test=core_reset",
      "+test=mgmt_reset",
      "+test=g8031",
      "+test=release_race",
      "+test=copy_skew",
      "+test=line_stall+drain",
      "+test=provision+reprovision",
      "+test=discard+deprovision+move_port+late_return",
      "+test=counters+one_bank",
      "+test=table_reads+sweep_reads"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/ptm_tb_model.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tx_cycles_per_1000",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
