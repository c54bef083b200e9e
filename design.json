{
  "top": "rop",
  "files": [
    "rtl/rop_pkg.sv",
    "rtl/rop.sv",
    "rtl/rop_blend_carry_save.sv",
    "rtl/rop_blend_factor.sv",
    "rtl/rop_blend_multiply.sv",
    "rtl/rop_blend_product_round.sv",
    "rtl/rop_blender.sv",
    "rtl/rop_clock_div.sv",
    "rtl/rop_clock_gate.sv",
    "rtl/rop_clock_mux.sv",
    "rtl/rop_fp16_add_align.sv",
    "rtl/rop_fp16_add_round.sv",
    "rtl/rop_fp16_add_sum.sv",
    "rtl/rop_fp16_normalize.sv",
    "rtl/rop_fp16_one_minus.sv",
    "rtl/rop_pack.sv",
    "rtl/rop_reg_block.sv",
    "rtl/rop_reset_sync.sv",
    "rtl/rop_resolve_avg.sv",
    "rtl/rop_slice.sv",
    "rtl/rop_slice_age_select.sv",
    "rtl/rop_slice_blend.sv",
    "rtl/rop_slice_interlock.sv",
    "rtl/rop_slice_lowest.sv",
    "rtl/rop_slice_request.sv",
    "rtl/rop_slice_resolve.sv",
    "rtl/rop_slice_response.sv",
    "rtl/rop_slice_sequencer.sv",
    "rtl/rop_slice_write.sv",
    "rtl/rop_sram.sv",
    "rtl/rop_sync.sv",
    "rtl/rop_top_channel_stage.sv",
    "rtl/rop_top_distributor.sv",
    "rtl/rop_top_fifo.sv",
    "rtl/rop_top_merge.sv",
    "rtl/rop_top_pipe.sv",
    "rtl/rop_top_port_input.sv",
    "rtl/rop_top_reset_stage.sv",
    "rtl/rop_top_resolve.sv",
    "rtl/rop_top_response_half.sv",
    "rtl/rop_top_response_port.sv",
    "rtl/rop_top_ring_pipe.sv",
    "rtl/rop_top_state_stage.sv",
    "rtl/rop_top_status.sv",
    "rtl/rop_top_tile_control.sv",
    "rtl/rop_unorm_divide.sv",
    "rtl/rop_unorm_sum.sv",
    "rtl/rop_unpack.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_aresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rop_tb",
    "files": [
      "tb/rop_tb_pkg.sv",
      "tb/rop_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=order",
      "+test=random +seed=1",
      "+test=tiles,sweep_pace,order_rate_scanline,order_rate_morton,order_rate_blocks",
      "+test=loop",
      "+test=wbstall,sweep_stall",
      "+test=reset_core",
      "+test=reset_axi,status_reset,release_axi_reset,drop_in_axi_reset",
      "+test=reset_both",
      "+test=axi",
      "+test=powerup_random +verilator+rand+reset+2 +verilator+seed+7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rop_model.py",
  "macros": [
    "rop_slice",
    "rop_sram_128x64_2p"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rop/config.mk",
    "sdc": [
      "constraints/rop_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_samples_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
