{
  "top": "poolet_rxe",
  "files": [
    "rtl/rxe_pkg.sv",
    "rtl/poolet_rxe.sv",
    "rtl/rxe_clock_gate.sv",
    "rtl/rxe_clock_mux.sv",
    "rtl/rxe_coherence.sv",
    "rtl/rxe_count_crossing.sv",
    "rtl/rxe_fabric_in.sv",
    "rtl/rxe_fabric_out.sv",
    "rtl/rxe_fifo.sv",
    "rtl/rxe_flit_pack.sv",
    "rtl/rxe_flit_unpack.sv",
    "rtl/rxe_header_queue.sv",
    "rtl/rxe_link_regs.sv",
    "rtl/rxe_link_session.sv",
    "rtl/rxe_meta_cache.sv",
    "rtl/rxe_occ.sv",
    "rtl/rxe_reg_ring.sv",
    "rtl/rxe_reset_bridge.sv",
    "rtl/rxe_sram_2c_128x64.sv",
    "rtl/rxe_sram_sp_256x64.sv",
    "rtl/rxe_sync.sv",
    "rtl/rxe_tile_buffer.sv",
    "rtl/rxe_tracker.sv"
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
      "tb/rxe_reference_pkg.sv",
      "tb/rxe_partner_pkg.sv",
      "tb/poolet_rxe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency +seed=2",
      "+test=same_tile +seed=3",
      "+test=resets +test=restart_mid_tile +test=link_reset_in_restart +seed=63",
      "+test=ownership +test=acks_ahead +test=acks_split +test=acks_backlog +seed=4",
      "+test=session +seed=6",
      "+test=backpressure +seed=7",
      "+test=ring +test=ring_reset_writes +test=ring_reset_reads +seed=8",
      "+test=capture +seed=9",
      "+test=tables +seed=10",
      "+test=timing +seed=11",
      "+test=status_peaks +test=tile_credit_waits +test=rule_two_waits +test=sector_credit_waits +test=status_resets +test=status_first_access +test=status_windows +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/rxe_reference_pkg.sv",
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
