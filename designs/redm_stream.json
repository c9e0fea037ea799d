{
  "top": "redm_stream",
  "files": [
    "rtl/common/redm_clock_gate.sv",
    "rtl/common/redm_reset_sync.sv",
    "rtl/common/redm_sram_128x64.sv",
    "rtl/common/redm_sram_256x128.sv",
    "rtl/common/redm_sync.sv",
    "rtl/stream/redm_bist.sv",
    "rtl/stream/redm_crossbar.sv",
    "rtl/stream/redm_dmrs.sv",
    "rtl/stream/redm_grid.sv",
    "rtl/stream/redm_ingress.sv",
    "rtl/stream/redm_out_queue.sv",
    "rtl/stream/redm_sequencer.sv",
    "rtl/stream/redm_stream.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "zircon_redm_tb",
    "files": [
      "rtl/common/redm_clock_gate.sv",
      "rtl/common/redm_reset_sync.sv",
      "rtl/common/redm_sram_128x64.sv",
      "rtl/common/redm_sram_256x128.sv",
      "rtl/common/redm_sync.sv",
      "rtl/top/redm_csr.sv",
      "rtl/top/redm_egress.sv",
      "rtl/top/redm_gather_slice.sv",
      "rtl/top/redm_gold.sv",
      "rtl/top/redm_mbist.sv",
      "rtl/top/redm_pipe.sv",
      "rtl/top/redm_sorter.sv",
      "rtl/top/redm_table.sv",
      "rtl/top/redm_tag_gen.sv",
      "rtl/top/redm_tap.sv",
      "rtl/top/redm_top_errors.sv",
      "rtl/top/redm_top_reset.sv",
      "rtl/top/redm_walk.sv",
      "rtl/top/zircon_redm.sv",
      "tb/zircon_redm_tb_ingress.sv",
      "tb/zircon_redm_tb_egress.sv",
      "tb/zircon_redm_tb_axil.sv",
      "tb/zircon_redm_tb_tap.sv",
      "tb/zircon_redm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=table_change",
      "+test=overlap",
      "+test=backpressure",
      "+test=reset_core",
      "+test=reset_ctl",
      "+test=reset_tap",
      "+test=mbist_csr +sram_stuck=u_stream2.u_grid.g_bank[1].u_sram.u_ram +sram_stuck_bit=77 +sram_stuck_value=1",
      "+test=mbist_tap",
      "+test=malformed",
      "+test=half_frame",
      "+test=fifth_pilot"
    ],
    "instance": "dut.u_stream0"
  },
  "spec": "doc/interface.rst",
  "model": "model/block.py",
  "macros": [
    "fakeram_256x128",
    "fakeram7_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/orfs/redm_stream.mk",
    "sdc": [
      "flow/redm_stream.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mu2_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
