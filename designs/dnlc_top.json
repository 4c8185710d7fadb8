{
  "top": "dnlc_top",
  "files": [
    "rtl/dnlc_pkg.sv",
    "rtl/dnlc_clock_gate.sv",
    "rtl/dnlc_sync_bit.sv",
    "rtl/dnlc_sram_128x64.sv",
    "rtl/dnlc_sram_256x128.sv",
    "rtl/dnlc_fifo.sv",
    "rtl/dnlc_tag_compare.sv",
    "rtl/dnlc_name_compare.sv",
    "rtl/dnlc_set_state.sv",
    "rtl/dnlc_ring_node.sv",
    "rtl/dnlc_bank_queue.sv",
    "rtl/dnlc_bank_fill.sv",
    "rtl/dnlc_bank_pipe.sv",
    "rtl/dnlc_bank_out.sv",
    "rtl/dnlc_bank.sv",
    "rtl/dnlc_reset_sync.sv",
    "rtl/dnlc_sram_64x256.sv",
    "rtl/dnlc_sram_2p_128x64.sv",
    "rtl/dnlc_name_mask.sv",
    "rtl/dnlc_key_hash.sv",
    "rtl/dnlc_key_match.sv",
    "rtl/dnlc_round_robin.sv",
    "rtl/dnlc_lkp_in.sv",
    "rtl/dnlc_inv_in.sv",
    "rtl/dnlc_steer.sv",
    "rtl/dnlc_miss_table.sv",
    "rtl/dnlc_fill_queue.sv",
    "rtl/dnlc_rsp_channel.sv",
    "rtl/dnlc_rsp_arb.sv",
    "rtl/dnlc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9375,
      "target_ns": 0.9375
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dnlc_tb",
    "files": [
      "tb/dnlc_ref_pkg.sv",
      "tb/dnlc_tb.sv"
    ],
    "inc": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=throughput",
      "+test=latency",
      "+test=virus",
      "+test=inv_race",
      "+test=miss_full",
      "+test=backpressure",
      "+test=single_bank",
      "+test=fill_error",
      "+test=ring",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_both"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dnlc_ref_pkg.sv",
  "macros": [
    "dnlc_bank",
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dnlc_top/config.mk",
    "sdc": [
      "constraints/dnlc_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_lookups_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
