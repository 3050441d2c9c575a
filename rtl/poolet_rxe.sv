// Poolet-RXE exchanges compressed boundary tiles between the two dies of a
// split-frame GPU. Outgoing tiles enter on the west fabric edge, pass the
// coherence pipeline in the core clock and leave as link beats on the east
// edge, and arriving tiles take the reverse path. Payload crosses between the
// clocks only inside the tile buffer SRAMs, headers in flop queues, and
// counts and levels through synchronizers.
module poolet_rxe #(
  parameter int TILES_IN_FLIGHT = 80
) (
  // west, core clock
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_in_valid,
  output logic         fab_in_ready,
  input  logic [63:0]  fab_in_cmd,
  input  logic [511:0] fab_in_data,
  output logic         fab_out_valid,
  input  logic         fab_out_ready,
  output logic [63:0]  fab_out_cmd,
  output logic [511:0] fab_out_data,
  input  logic         fab_snoop_valid,
  input  logic [31:0]  fab_snoop_tile,
  // east, link clock
  input  logic         link_clk,
  input  logic         link_rst_n,
  output logic         d2d_tx_valid,
  output logic [63:0]  d2d_tx_header,
  output logic [511:0] d2d_tx_payload,
  input  logic         d2d_tx_credit,
  input  logic         d2d_rx_valid,
  input  logic [63:0]  d2d_rx_header,
  input  logic [511:0] d2d_rx_payload,
  output logic         d2d_rx_credit,
  // north, ring clock
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         cfg_in_valid,
  input  logic [15:0]  cfg_in_data,
  output logic         cfg_out_valid,
  output logic [15:0]  cfg_out_data,
  // south, scan and test
  input  logic         scan_clk,
  input  logic         dft_test_mode,
  input  logic         dft_scan_en,
  input  logic         dft_trigger,
  input  logic [31:0]  dft_scan_in,
  output logic [31:0]  dft_scan_out
);

  import rxe_pkg::*;

  localparam int OUTGOING_HEADERS = 16;
  localparam int ARRIVING_ENTRY_BITS = COUNT_BITS + $bits(tile_header_t);

  // clocks and resets
  logic core_clock;
  logic link_clock;
  logic ring_clock;
  logic core_reset_n;
  logic link_reset_n;
  logic ring_reset_n;

  // coherence pipeline
  logic                      out_cmd_push;
  tile_fields_t              out_cmd_fields;
  logic                      snoop_valid;
  logic [31:0]               snoop_tile;
  logic                      out_cmd_room;
  logic                      west_open;
  logic                      west_idle;
  logic                      ohq_push;
  tile_header_t              ohq_header;
  logic                      ohq_room;
  logic                      ahq_valid;
  logic                      ahq_head_valid;
  logic [ARRIVING_ENTRY_BITS-1:0] ahq_entry;
  logic                      ahq_pop;
  logic [7:0]                acks_received_core;
  logic [7:0]                arrivals_retired;
  logic                      deliver_push;
  tile_fields_t              deliver_fields;
  logic                      deliver_drain;
  logic                      deliver_room;
  logic                      deliver_done;
  logic                      resend_push;
  logic [31:0]               resend_tile;
  logic                      resend_room;
  logic                      fab_out_busy;
  logic                      link_up_sync;
  logic                      link_up_core;
  logic [7:0]                partner_tiles_sync;
  logic [7:0]                partner_tiles_core;
  logic                      core_ready;
  logic                      restart_drain;
  logic                      restart_ack;
  logic                      restart_request_core;

  // core side of the buffers
  logic         out_sector_write;
  logic [511:0] out_sector_data;
  logic [7:0]   out_buffer_free;
  logic [7:0]   arriving_written;
  logic         arriving_read;
  logic [2:0]   arriving_skip;
  logic         arriving_drain;
  logic [511:0] arriving_data;

  // link side
  session_t     session_state;
  logic         sync_seen;
  logic         sync_heard;
  logic [7:0]   sync_slots;
  logic [7:0]   sync_tiles;
  logic         sync_request;
  logic         sync_request_heard;
  logic         sync_sent;
  logic [7:0]   partner_slots;
  logic [7:0]   partner_tiles;
  logic         link_up;
  logic         quiet_entry;
  logic         core_ready_link;
  logic         restart_request;
  logic         restart_ack_link;
  logic         link_enable;
  logic [7:0]   sector_credits;
  logic         sector_credit_wait;
  logic         outgoing_header_valid;
  tile_header_t outgoing_header;
  logic         outgoing_header_pop;
  logic         outgoing_header_drain;
  logic [7:0]   outgoing_filled;
  logic         outgoing_read;
  logic         outgoing_drain;
  logic [511:0] outgoing_data;
  logic         arriving_header_push;
  tile_header_t arriving_header;
  logic [7:0]   arriving_ack_stamp;
  logic         arriving_sector_write;
  logic [511:0] arriving_sector_data;
  logic [7:0]   arriving_slots_freed;
  logic [2:0]   credits_returned;
  logic [7:0]   acks_received_link;
  logic [7:0]   arrivals_retired_link;

  // register handshakes
  logic        ring_core_req;
  logic        ring_core_write;
  logic [7:0]  ring_core_addr;
  logic [15:0] ring_core_wdata;
  logic        ring_core_ack;
  logic        ring_core_in_reset;
  logic        core_req_synced;
  logic        core_req_armed;
  logic [1:0]  core_req_settled;
  logic        core_req_refused;
  logic        ring_core_refused;
  logic        core_reg_req;
  logic        core_reg_ack;
  logic [15:0] core_reg_rdata;
  logic        ring_link_req;
  logic        ring_link_write;
  logic [7:0]  ring_link_addr;
  logic [15:0] ring_link_wdata;
  logic        ring_link_ack;
  logic        ring_link_in_reset;
  logic        link_req_synced;
  logic        link_req_armed;
  logic [1:0]  link_req_settled;
  logic        link_req_refused;
  logic        ring_link_refused;
  logic        link_reg_req;
  logic        link_reg_ack;
  logic [15:0] link_reg_rdata;

  // clock controllers
  rxe_occ u_core_occ (
    .func_clk(core_clk),
    .scan_clk(scan_clk),
    .test_mode(dft_test_mode),
    .scan_en(dft_scan_en),
    .trigger(dft_trigger),
    .clk_out(core_clock)
  );

  rxe_occ u_link_occ (
    .func_clk(link_clk),
    .scan_clk(scan_clk),
    .test_mode(dft_test_mode),
    .scan_en(dft_scan_en),
    .trigger(dft_trigger),
    .clk_out(link_clock)
  );

  // Ring flops shift and capture on scan_clk, so the ring has only the
  // test mux.
  rxe_clock_mux u_ring_clock_mux (
    .func_clk(ring_clk),
    .scan_clk(scan_clk),
    .test_mode(dft_test_mode),
    .func_request(~dft_test_mode),
    .scan_request(dft_test_mode),
    .clk_out(ring_clock)
  );

  // reset bridges
  rxe_reset_bridge u_core_reset_bridge (
    .clk(core_clock),
    .rst_async_n(core_rst_n),
    .test_mode(dft_test_mode),
    .rst_n(core_reset_n)
  );

  rxe_reset_bridge u_link_reset_bridge (
    .clk(link_clock),
    .rst_async_n(link_rst_n),
    .test_mode(dft_test_mode),
    .rst_n(link_reset_n)
  );

  rxe_reset_bridge u_ring_reset_bridge (
    .clk(ring_clock),
    .rst_async_n(ring_rst_n),
    .test_mode(dft_test_mode),
    .rst_n(ring_reset_n)
  );

  // register ring
  rxe_reg_ring u_reg_ring (
    .clk(ring_clock),
    .rst_n(ring_reset_n),
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_data(cfg_in_data),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_data(cfg_out_data),
    .core_req(ring_core_req),
    .core_write(ring_core_write),
    .core_addr(ring_core_addr),
    .core_wdata(ring_core_wdata),
    .core_ack(ring_core_ack),
    .core_refused(ring_core_refused),
    .core_rdata(core_reg_rdata),
    .core_in_reset(ring_core_in_reset),
    .link_req(ring_link_req),
    .link_write(ring_link_write),
    .link_addr(ring_link_addr),
    .link_wdata(ring_link_wdata),
    .link_ack(ring_link_ack),
    .link_refused(ring_link_refused),
    .link_rdata(link_reg_rdata),
    .link_in_reset(ring_link_in_reset)
  );

  // Request and acknowledge cross through synchronizers. Write, address and
  // data are held by the ring node from before the request rises until the
  // acknowledge has fallen, and read data by the target from its acknowledge
  // until the next request, through a reset of its domain too, so they are
  // sampled only when stable.
  //
  // A request left high across a reset of the target's domain must not start
  // an access after it: the ring node cannot tell a short reset that is over
  // from one still to come. So the request synchronizers reset to 1, and a
  // target takes a request only after seeing it low since its reset. Once the
  // synchronizer holds its first real sample (two cycles after the reset), a
  // request seen high without that is refused: the refusal, a level from one
  // register, crosses back like the acknowledge and stays until the request
  // falls, and the ring node answers the access with an error.
  rxe_sync #(
    .RESET_VALUE(1'b1)
  ) u_core_req_sync (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .d(ring_core_req),
    .q(core_req_synced)
  );

  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      core_req_settled <= 2'b00;
      core_req_armed <= 1'b0;
      core_req_refused <= 1'b0;
    end else begin
      core_req_settled <= {core_req_settled[0], 1'b1};
      if (!core_req_synced) begin
        core_req_armed <= 1'b1;
        core_req_refused <= 1'b0;
      end else if (core_req_settled[1] & ~core_req_armed) begin
        core_req_refused <= 1'b1;
      end
    end
  end

  assign core_reg_req = core_req_synced & core_req_armed;

  rxe_sync u_core_ack_sync (
    .clk(ring_clock),
    .rst_n(ring_reset_n),
    .d(core_reg_ack),
    .q(ring_core_ack)
  );

  rxe_sync u_core_refused_sync (
    .clk(ring_clock),
    .rst_n(ring_reset_n),
    .d(core_req_refused),
    .q(ring_core_refused)
  );

  rxe_sync #(
    .RESET_VALUE(1'b1)
  ) u_link_req_sync (
    .clk(link_clock),
    .rst_n(link_reset_n),
    .d(ring_link_req),
    .q(link_req_synced)
  );

  always_ff @(posedge link_clock) begin
    if (!link_reset_n) begin
      link_req_settled <= 2'b00;
      link_req_armed <= 1'b0;
      link_req_refused <= 1'b0;
    end else begin
      link_req_settled <= {link_req_settled[0], 1'b1};
      if (!link_req_synced) begin
        link_req_armed <= 1'b1;
        link_req_refused <= 1'b0;
      end else if (link_req_settled[1] & ~link_req_armed) begin
        link_req_refused <= 1'b1;
      end
    end
  end

  assign link_reg_req = link_req_synced & link_req_armed;

  rxe_sync u_link_ack_sync (
    .clk(ring_clock),
    .rst_n(ring_reset_n),
    .d(link_reg_ack),
    .q(ring_link_ack)
  );

  rxe_sync u_link_refused_sync (
    .clk(ring_clock),
    .rst_n(ring_reset_n),
    .d(link_req_refused),
    .q(ring_link_refused)
  );

  rxe_sync #(
    .WIDTH(2)
  ) u_in_reset_sync (
    .clk(ring_clock),
    .rst_n(ring_reset_n),
    .d({~core_reset_n, ~link_reset_n}),
    .q({ring_core_in_reset, ring_link_in_reset})
  );

  // session levels across
  rxe_sync u_core_ready_sync (
    .clk(link_clock),
    .rst_n(link_reset_n),
    .d(core_ready),
    .q(core_ready_link)
  );

  rxe_sync u_link_up_sync (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .d(link_up),
    .q(link_up_sync)
  );

  rxe_sync u_restart_request_sync (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .d(restart_request),
    .q(restart_request_core)
  );

  rxe_sync u_restart_ack_sync (
    .clk(link_clock),
    .rst_n(link_reset_n),
    .d(restart_ack),
    .q(restart_ack_link)
  );

  rxe_sync #(
    .WIDTH(8)
  ) u_partner_tiles_sync (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .d(partner_tiles),
    .q(partner_tiles_sync)
  );

  // The partner's tile count is written in the link edge that enters UP, so
  // link_up takes one more core flop and the count is used only behind it.
  // By then the count has settled through its own synchronizer.
  always_ff @(posedge core_clock) begin
    if (!core_reset_n) begin
      link_up_core <= 1'b0;
    end else begin
      link_up_core <= link_up_sync;
    end
  end

  assign partner_tiles_core = link_up_core ? partner_tiles_sync : 8'd0;

  // Arriving headers are offered only while link_up is seen high. A link
  // reset restarts the queue's write count, and the head register can load
  // a stale entry from it a cycle after link_up has fallen.
  assign ahq_valid = ahq_head_valid & link_up_sync;

  // acknowledgement counts across
  rxe_count_crossing #(
    .WIDTH(COUNT_BITS)
  ) u_acks_crossing (
    .source_clk(link_clock),
    .source_rst_n(link_reset_n),
    .source_count(acks_received_link),
    .dest_clk(core_clock),
    .dest_rst_n(core_reset_n),
    .dest_count(acks_received_core)
  );

  rxe_count_crossing #(
    .WIDTH(COUNT_BITS)
  ) u_retired_crossing (
    .source_clk(core_clock),
    .source_rst_n(core_reset_n),
    .source_count(arrivals_retired),
    .dest_clk(link_clock),
    .dest_rst_n(link_reset_n),
    .dest_count(arrivals_retired_link)
  );

  // west input
  rxe_fabric_in u_fabric_in (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_in_cmd(fab_in_cmd),
    .fab_in_data(fab_in_data),
    .fab_snoop_valid(fab_snoop_valid),
    .fab_snoop_tile(fab_snoop_tile),
    .out_cmd_push(out_cmd_push),
    .out_cmd_fields(out_cmd_fields),
    .snoop_valid(snoop_valid),
    .snoop_tile(snoop_tile),
    .out_cmd_room(out_cmd_room),
    .west_open(west_open),
    .restart_drain(restart_drain),
    .west_idle(west_idle),
    .sector_write(out_sector_write),
    .sector_data(out_sector_data),
    .buffer_free(out_buffer_free)
  );

  // coherence pipeline
  rxe_coherence #(
    .TILES_IN_FLIGHT(TILES_IN_FLIGHT)
  ) u_coherence (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .out_cmd_push(out_cmd_push),
    .out_cmd_fields(out_cmd_fields),
    .snoop_valid(snoop_valid),
    .snoop_tile(snoop_tile),
    .out_cmd_room(out_cmd_room),
    .west_open(west_open),
    .west_idle(west_idle),
    .ohq_push(ohq_push),
    .ohq_header(ohq_header),
    .ohq_room(ohq_room),
    .ahq_valid(ahq_valid),
    .ahq_header(tile_header_t'(ahq_entry[$bits(tile_header_t)-1:0])),
    .ahq_ack_stamp(ahq_entry[ARRIVING_ENTRY_BITS-1 -: COUNT_BITS]),
    .ahq_pop(ahq_pop),
    .acks_received(acks_received_core),
    .arrivals_retired(arrivals_retired),
    .deliver_push(deliver_push),
    .deliver_fields(deliver_fields),
    .deliver_drain(deliver_drain),
    .deliver_room(deliver_room),
    .deliver_done(deliver_done),
    .resend_push(resend_push),
    .resend_tile(resend_tile),
    .resend_room(resend_room),
    .fab_out_busy(fab_out_busy),
    .link_up(link_up_core),
    .partner_tiles(partner_tiles_core),
    .restart_request(restart_request_core),
    .core_ready(core_ready),
    .restart_drain(restart_drain),
    .restart_ack(restart_ack),
    .reg_req(core_reg_req),
    .reg_write(ring_core_write),
    .reg_addr(ring_core_addr),
    .reg_wdata(ring_core_wdata),
    .reg_ack(core_reg_ack),
    .reg_rdata(core_reg_rdata)
  );

  // outgoing direction, core to link
  rxe_header_queue #(
    .DEPTH(OUTGOING_HEADERS),
    .WIDTH($bits(tile_header_t))
  ) u_outgoing_headers (
    .write_clk(core_clock),
    .write_rst_n(core_reset_n),
    .push(ohq_push),
    .push_data(ohq_header),
    .room(ohq_room),
    .read_clk(link_clock),
    .read_rst_n(link_reset_n),
    .head_valid(outgoing_header_valid),
    .head_data(outgoing_header),
    .pop(outgoing_header_pop),
    .drain(outgoing_header_drain)
  );

  rxe_tile_buffer u_outgoing_buffer (
    .write_clk(core_clock),
    .write_rst_n(core_reset_n),
    .write(out_sector_write),
    .write_data(out_sector_data),
    .write_free(out_buffer_free),
    .write_read_count(),
    .read_clk(link_clock),
    .read_rst_n(link_reset_n),
    .read(outgoing_read),
    .skip(3'd0),
    .drain(outgoing_drain),
    .read_filled(outgoing_filled),
    .read_written(),
    .read_data(outgoing_data)
  );

  // arriving direction, link to core
  rxe_header_queue #(
    .DEPTH(TILES_IN_FLIGHT),
    .WIDTH(ARRIVING_ENTRY_BITS)
  ) u_arriving_headers (
    .write_clk(link_clock),
    .write_rst_n(link_reset_n),
    .push(arriving_header_push),
    .push_data({arriving_ack_stamp, arriving_header}),
    .room(),
    .read_clk(core_clock),
    .read_rst_n(core_reset_n),
    .head_valid(ahq_head_valid),
    .head_data(ahq_entry),
    .pop(ahq_pop),
    .drain(restart_drain)
  );

  rxe_tile_buffer u_arriving_buffer (
    .write_clk(link_clock),
    .write_rst_n(link_reset_n),
    .write(arriving_sector_write),
    .write_data(arriving_sector_data),
    .write_free(),
    .write_read_count(arriving_slots_freed),
    .read_clk(core_clock),
    .read_rst_n(core_reset_n),
    .read(arriving_read),
    .skip(arriving_skip),
    .drain(arriving_drain),
    .read_filled(),
    .read_written(arriving_written),
    .read_data(arriving_data)
  );

  // west output
  rxe_fabric_out u_fabric_out (
    .clk(core_clock),
    .rst_n(core_reset_n),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .fab_out_cmd(fab_out_cmd),
    .fab_out_data(fab_out_data),
    .deliver_push(deliver_push),
    .deliver_fields(deliver_fields),
    .deliver_drain(deliver_drain),
    .deliver_room(deliver_room),
    .deliver_done(deliver_done),
    .resend_push(resend_push),
    .resend_tile(resend_tile),
    .resend_room(resend_room),
    .fab_out_busy(fab_out_busy),
    .restart_drain(restart_drain),
    .link_up(link_up_sync),
    .command_push(out_cmd_push),
    .command_tile(out_cmd_fields.tile),
    .buffer_written(arriving_written),
    .buffer_read(arriving_read),
    .buffer_skip(arriving_skip),
    .buffer_drain(arriving_drain),
    .buffer_data(arriving_data)
  );

  // link edge
  rxe_flit_unpack u_flit_unpack (
    .clk(link_clock),
    .rst_n(link_reset_n),
    .d2d_rx_valid(d2d_rx_valid),
    .d2d_rx_header(d2d_rx_header),
    .d2d_rx_payload(d2d_rx_payload),
    .d2d_rx_credit(d2d_rx_credit),
    .session_up(session_state == SESSION_UP),
    .sync_seen(sync_seen),
    .sync_heard(sync_heard),
    .sync_slots(sync_slots),
    .sync_tiles(sync_tiles),
    .header_push(arriving_header_push),
    .header(arriving_header),
    .header_ack_stamp(arriving_ack_stamp),
    .sector_write(arriving_sector_write),
    .sector_data(arriving_sector_data),
    .credits_returned(credits_returned),
    .acks_received(acks_received_link)
  );

  rxe_flit_pack #(
    .TILES_IN_FLIGHT(TILES_IN_FLIGHT)
  ) u_flit_pack (
    .clk(link_clock),
    .rst_n(link_reset_n),
    .d2d_tx_valid(d2d_tx_valid),
    .d2d_tx_header(d2d_tx_header),
    .d2d_tx_payload(d2d_tx_payload),
    .d2d_tx_credit(d2d_tx_credit),
    .session_state(session_state),
    .core_ready(core_ready_link),
    .sync_request(sync_request),
    .sync_request_heard(sync_request_heard),
    .sync_sent(sync_sent),
    .partner_slots(partner_slots),
    .sector_credits(sector_credits),
    .header_valid(outgoing_header_valid),
    .header(outgoing_header),
    .header_pop(outgoing_header_pop),
    .header_drain(outgoing_header_drain),
    .sectors_filled(outgoing_filled),
    .sector_read(outgoing_read),
    .sector_drain(outgoing_drain),
    .sector_data(outgoing_data),
    .credits_returned(credits_returned),
    .slots_freed(arriving_slots_freed),
    .arrivals_retired(arrivals_retired_link),
    .sector_credit_wait(sector_credit_wait)
  );

  rxe_link_session u_link_session (
    .clk(link_clock),
    .rst_n(link_reset_n),
    .core_ready(core_ready_link),
    .restart_ack(restart_ack_link),
    .enable(link_enable),
    .sync_seen(sync_seen),
    .sync_heard(sync_heard),
    .sync_slots(sync_slots),
    .sync_tiles(sync_tiles),
    .sync_request(sync_request),
    .sync_request_heard(sync_request_heard),
    .sync_sent(sync_sent),
    .state(session_state),
    .partner_slots(partner_slots),
    .partner_tiles(partner_tiles),
    .link_up(link_up),
    .quiet_entry(quiet_entry),
    .restart_request(restart_request)
  );

  rxe_link_regs u_link_regs (
    .clk(link_clock),
    .rst_n(link_reset_n),
    .reg_req(link_reg_req),
    .reg_write(ring_link_write),
    .reg_addr(ring_link_addr),
    .reg_wdata(ring_link_wdata),
    .reg_ack(link_reg_ack),
    .reg_rdata(link_reg_rdata),
    .link_enable(link_enable),
    .session_state(session_state),
    .sector_credits(sector_credits),
    .quiet_entry(quiet_entry),
    .sector_credit_wait(sector_credit_wait)
  );

  // Chains are stitched by the flow, which drives the scan outputs.
  assign dft_scan_out = '0;

endmodule
