{
  "top": "fvs_tile",
  "files": [
    "rtl/fvs_pkg.sv",
    "rtl/lane_rom_pkg.sv",
    "rtl/tile_seq_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/fp_lzc.sv",
    "rtl/fp_fma.sv",
    "rtl/fp_add.sv",
    "rtl/rcp_sqrt_step.sv",
    "rtl/rcp_sqrt.sv",
    "rtl/lane_regfile.sv",
    "rtl/lane_return.sv",
    "rtl/lane_rom.sv",
    "rtl/lane.sv",
    "rtl/tile_seq_slots.sv",
    "rtl/tile_seq_sweep.sv",
    "rtl/tile_seq_speed.sv",
    "rtl/tile_seq.sv",
    "rtl/slope_unit.sv",
    "rtl/tile_port.sv",
    "rtl/mbist.sv",
    "rtl/fvs_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.952,
      "target_ns": 0.952
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "fvs_tb",
    "files": [
      "rtl/sync_bit.sv",
      "rtl/test_mux.sv",
      "rtl/reset_sync.sv",
      "rtl/async_fifo.sv",
      "rtl/host_rx.sv",
      "rtl/host_tx.sv",
      "rtl/top_regs.sv",
      "rtl/pkt_decode.sv",
      "rtl/bnd_buffer.sv",
      "rtl/ghost_xchg.sv",
      "rtl/top_speed_key.sv",
      "rtl/top_srt_step.sv",
      "rtl/top_srt_divide.sv",
      "rtl/cfl_reduce.sv",
      "rtl/step_seq.sv",
      "rtl/bist_ctrl.sv",
      "rtl/top_bus_arbiter.sv",
      "rtl/top_tx_arbiter.sv",
      "rtl/spine_station.sv",
      "rtl/fvs_top.sv",
      "tb/fakeram_256x128.sv",
      "tb/fvs_tb_pkg.sv",
      "tb/fvs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.g_tile[0].u_tile",
    "plusargs": [
      "+test=workload",
      "+test=virus",
      "+test=mbist_fault +sram_fault=2:1:37:5",
      "+test=core_reset",
      "+test=link_reset",
      "+test=both_resets",
      "+test=backpressure",
      "+test=boundary_jump",
      "+test=nonphysical +sram_fault=3:0:200:77",
      "+test=partner",
      "+test=uneven",
      "+test=partner_loops"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/fvs_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "tools/flow.mk",
    "sdc": [
      "constraints/fvs_tile_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
