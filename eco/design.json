{
  "top": "poolet_rxe",
  "files": [
    "build/eco/rtl/rxe_pkg.sv",
    "build/eco/rtl/poolet_rxe.sv",
    "build/eco/rtl/rxe_clock_gate.sv",
    "build/eco/rtl/rxe_clock_mux.sv",
    "build/eco/rtl/rxe_coherence.sv",
    "build/eco/rtl/rxe_count_crossing.sv",
    "build/eco/rtl/rxe_fabric_in.sv",
    "build/eco/rtl/rxe_fabric_out.sv",
    "build/eco/rtl/rxe_fifo.sv",
    "build/eco/rtl/rxe_flit_pack.sv",
    "build/eco/rtl/rxe_flit_unpack.sv",
    "build/eco/rtl/rxe_header_queue.sv",
    "build/eco/rtl/rxe_link_regs.sv",
    "build/eco/rtl/rxe_link_session.sv",
    "build/eco/rtl/rxe_meta_cache.sv",
    "build/eco/rtl/rxe_occ.sv",
    "build/eco/rtl/rxe_reg_ring.sv",
    "build/eco/rtl/rxe_reset_bridge.sv",
    "build/eco/rtl/rxe_sram_2c_128x64.sv",
    "build/eco/rtl/rxe_sram_sp_256x64.sv",
    "build/eco/rtl/rxe_sync.sv",
    "build/eco/rtl/rxe_tile_buffer.sv",
    "build/eco/rtl/rxe_tracker.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.6779,
      "target_ns": 0.6779
    },
    {
      "port": "link_clk",
      "period_ns": 0.625,
      "target_ns": 0.625
    },
    {
      "port": "ring_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "link_rst_n",
      "active": "low"
    },
    {
      "port": "ring_rst_n",
      "active": "low"
    }
  ],
  "bench": {
    "top": "poolet_rxe_tb",
    "files": [
      "build/eco/tb/rxe_reference_pkg.sv",
      "build/eco/tb/rxe_partner_pkg.sv",
      "build/eco/tb/poolet_rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=same_tile +seed=3",
      "+test=ownership +seed=4",
      "+test=resets +seed=63",
      "+test=session +seed=6",
      "+test=backpressure +seed=7",
      "+test=ring +seed=8",
      "+test=capture +seed=9",
      "+test=tables +seed=10",
      "+test=timing +seed=11",
      "+test=status_peaks +test=tile_credit_waits +test=sector_credit_waits +test=status_resets +test=status_first_access +test=status_windows +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco/tb/rxe_reference_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/poolet_rxe.func.sdc",
      "constraints/poolet_rxe.shift.sdc",
      "constraints/poolet_rxe.capture.sdc"
    ]
  },
  "goal": {
    "figure": "bench_outgoing_sectors_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
