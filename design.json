{
  "top": "scl_top",
  "files": [
    "rtl/scl_pkg.sv",
    "rtl/scl_icg.sv",
    "rtl/scl_sync.sv",
    "rtl/scl_sram_sp.sv",
    "rtl/scl_port_rx.sv",
    "rtl/scl_port_tx.sv",
    "rtl/scl_pixel_in.sv",
    "rtl/scl_decomp.sv",
    "rtl/scl_stress.sv",
    "rtl/scl_cbank.sv",
    "rtl/scl_pixel_out.sv",
    "rtl/scl_stripe_regs.sv",
    "rtl/scl_stripe_ctrl.sv",
    "rtl/scl_stripe.sv",
    "rtl/scl_axi_master.sv",
    "rtl/scl_chan_link.sv",
    "rtl/scl_chan_pipe.sv",
    "rtl/scl_chan_stage.sv",
    "rtl/scl_cmd_fifo.sv",
    "rtl/scl_reg_if.sv",
    "rtl/scl_regfile.sv",
    "rtl/scl_rst_sync.sv",
    "rtl/scl_sram_2c.sv",
    "rtl/scl_stage_fifo.sv",
    "rtl/scl_stage_fifo_ptr.sv",
    "rtl/scl_stage_fifo_sync.sv",
    "rtl/scl_stream_seq.sv",
    "rtl/scl_top.sv",
    "rtl/scl_top_addr_mul.sv",
    "rtl/scl_top_cross_fab.sv",
    "rtl/scl_top_cross_pix.sv",
    "rtl/scl_top_drain.sv",
    "rtl/scl_top_port_rx.sv",
    "rtl/scl_top_port_tx.sv",
    "rtl/scl_top_queue.sv",
    "rtl/scl_top_reg_cdc.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk_pix",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "clk_fab",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_reg",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_pix_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fab_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "scl_tb",
    "files": [
      "tb/scl_tb_pkg.sv",
      "tb/scl_axi_mem.sv",
      "tb/scl_reg_host.sv",
      "tb/scl_pix_src.sv",
      "tb/scl_scoreboard.sv",
      "tb/scl_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +verilator+rand+reset+2 +verilator+seed+1",
      "+test=idle +verilator+rand+reset+2 +verilator+seed+2",
      "+test=reset_alone +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_reg_sweep +verilator+rand+reset+2 +verilator+seed+4",
      "+test=reset_axi_sweep +verilator+rand+reset+2 +verilator+seed+5",
      "+test=commit,commit_ahead +verilator+rand+reset+2 +verilator+seed+6",
      "+test=raster,take_back +verilator+rand+reset+2 +verilator+seed+7",
      "+test=timing,owed_load +verilator+rand+reset+2 +verilator+seed+8",
      "+test=axi_error,load_end_underrun +verilator+rand+reset+2 +verilator+seed+9",
      "+test=ports +verilator+rand+reset+2 +verilator+seed+10",
      "+test=model +case=basic,sat,wide +verilator+rand+reset+2 +verilator+seed+11",
      "+test=gating +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/scl_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeregfile_128x64",
    "scl_stripe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/scl_top/config.mk",
    "sdc": [
      "constraints/scl_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_gpixel_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}