{
  "top": "ipr",
  "files": [
    "rtl/ipr_pkg.sv",
    "rtl/ipr_iq_pkg.sv",
    "rtl/ipr_sync.sv",
    "rtl/ipr_reset_sync.sv",
    "rtl/ipr_clock_gate.sv",
    "rtl/ipr_gated_bank.sv",
    "rtl/ipr_sp_ram.sv",
    "rtl/ipr_tp_ram.sv",
    "rtl/ipr_reg_port.sv",
    "rtl/ipr_regs.sv",
    "rtl/ipr_coef_in.sv",
    "rtl/ipr_resid_buf.sv",
    "rtl/ipr_iq_seq.sv",
    "rtl/ipr_iq_lane.sv",
    "rtl/ipr_iq.sv",
    "rtl/ipr_dc_xform.sv",
    "rtl/ipr_itx4.sv",
    "rtl/ipr_itx8.sv",
    "rtl/ipr_resid_fifo.sv",
    "rtl/ipr_resid_half.sv",
    "rtl/ipr_inter_buf.sv",
    "rtl/ipr_above_mem.sv",
    "rtl/ipr_neighbor.sv",
    "rtl/ipr_intra_pred_setup.sv",
    "rtl/ipr_intra_pred.sv",
    "rtl/ipr_recon.sv",
    "rtl/ipr_sched.sv",
    "rtl/ipr_recon_half.sv",
    "rtl/ipr.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1574, "target_ns": 1.1574},
    {"port": "cfg_clk", "period_ns": 20, "target_ns": 20}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "ipr_tb",
    "files": ["tb/ipr_protocol_check.sv", "tb/ipr_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=mbaff_edges",
      "+test=wide",
      "+test=block_modes",
      "+test=iq_extremes",
      "+test=nonmbaff",
      "+test=inter",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=regs_during_pic",
      "+test=truncation",
      "+test=backpressure"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ipr_model.py",
  "macros": ["fakeram7_128x64", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "flow/ipr/setup.tcl", "sdc": ["constraints/ipr_func.sdc"]},
  "goal": {"figure": "bench_mb_cycles", "claimed": null},
  "lineage": {
    "kind": "own",
    "documents": [
      "Data Parallelism Exploiting for H.264 Encoder",
      "DEVELOPMENT OF A SOFTWARE MODEL FOR AN H.264/AVC PROGRESSIVE MAIN PROFILE HARDWARE VIDEO DECODER"
    ]
  }
}
