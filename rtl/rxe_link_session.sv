// Link session through QUIET, LISTEN, HEARD and UP. After a restart the
// engine stays QUIET long enough for every beat sent before it to be gone
// and for the core to be ready. Both engines then trade SYNC beats until each
// has heard the other, and only then count credits and take tiles. A SYNC
// with heard clear in UP means the partner restarted, so this side restarts
// too. After its own reset the session asks the core to restart again, since
// the arriving counts that the core reads have started again from zero.
module rxe_link_session (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,
  input  logic              restart_ack,
  input  logic              enable,
  // received SYNC
  input  logic              sync_seen,
  input  logic              sync_heard,
  input  logic [7:0]        sync_slots,
  input  logic [7:0]        sync_tiles,
  // SYNC to send
  output logic              sync_request,
  output logic              sync_request_heard,
  input  logic              sync_sent,
  // state
  output rxe_pkg::session_t state,
  output logic [7:0]        partner_slots,
  output logic [7:0]        partner_tiles,
  output logic              link_up,
  output logic              quiet_entry,
  output logic              restart_request
);

  import rxe_pkg::*;

  session_t   state_next;
  logic       force_quiet;
  logic       sync_clear;
  logic       sync_set;
  logic [8:0] quiet_time;
  logic       quiet_done;
  logic       restart_owed;
  logic       leaving_up;
  logic [4:0] sync_time;
  logic       sync_due;
  logic       sync_owed_up;
  logic       advertise;
  logic [1:0] up_hold;

  // state
  assign force_quiet = ~core_ready | ~enable;
  assign sync_clear = sync_seen & ~sync_heard;
  assign sync_set = sync_seen & sync_heard;
  assign quiet_done = quiet_time[8];

  always_comb begin
    state_next = state;
    case (state)
      SESSION_QUIET: begin
        if (~force_quiet & quiet_done & ~restart_owed) begin
          state_next = SESSION_LISTEN;
        end
      end
      SESSION_LISTEN: begin
        if (force_quiet) begin
          state_next = SESSION_QUIET;
        end else if (sync_set) begin
          state_next = SESSION_UP;
        end else if (sync_clear) begin
          state_next = SESSION_HEARD;
        end
      end
      SESSION_HEARD: begin
        if (force_quiet) begin
          state_next = SESSION_QUIET;
        end else if (sync_set) begin
          state_next = SESSION_UP;
        end
      end
      default: begin
        if (force_quiet | sync_clear) begin
          state_next = SESSION_QUIET;
        end
      end
    endcase
  end

  assign quiet_entry = (state_next == SESSION_QUIET) & (state != SESSION_QUIET);
  assign leaving_up = (state == SESSION_UP) & (state_next != SESSION_UP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SESSION_QUIET;
    end else begin
      state <= state_next;
    end
  end

  // QUIET dwell
  // 256 link cycles outlast any beat in flight, so nothing sent before the
  // restart can be taken for the new session.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      quiet_time <= '0;
    end else if (quiet_entry) begin
      quiet_time <= '0;
    end else if ((state == SESSION_QUIET) & ~quiet_done) begin
      quiet_time <= quiet_time + 9'd1;
    end
  end

  // After UP or a reset of this side, the core must be seen to restart
  // (core_ready low) before the session may rise again.
  // A reset also returns the arriving counts to zero while the core keeps its
  // read counts, and the core may be past its drain or waiting in READY. The
  // request asks it to drain again and stays up until the core answers from
  // STOP. Only a core_ready low seen after that answer counts, because the
  // synchronizer starts low after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_request <= 1'b1;
      restart_owed <= 1'b1;
    end else begin
      restart_request <= restart_request & ~restart_ack;
      restart_owed <= leaving_up | (restart_owed & (core_ready | restart_request));
    end
  end

  // SYNC schedule
  // One SYNC goes out on entering QUIET, LISTEN or HEARD and every 32 cycles
  // while there. Going UP from LISTEN or HEARD owes the partner one SYNC with
  // heard set, because the partner may have gone UP on ours before its own
  // periodic SYNC(1) left, and would otherwise leave us waiting in HEARD.
  assign sync_due = (state_next != SESSION_UP) & ((state_next != state) | (sync_time == 5'd31));
  assign sync_owed_up = ((state == SESSION_LISTEN) | (state == SESSION_HEARD)) & (state_next == SESSION_UP);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_time <= '0;
      sync_request <= 1'b1;
    end else begin
      sync_time <= sync_time + 5'd1;
      if (sync_due | sync_owed_up) begin
        sync_request <= 1'b1;
      end else if (sync_sent) begin
        sync_request <= 1'b0;
      end
    end
  end

  assign sync_request_heard = (state == SESSION_HEARD) | (state == SESSION_UP);

  // partner advertisement, from the last SYNC taken
  assign advertise = sync_seen & ((state == SESSION_LISTEN) | (state == SESSION_HEARD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partner_slots <= '0;
      partner_tiles <= '0;
    end else if (advertise) begin
      partner_slots <= sync_slots;
      partner_tiles <= sync_tiles;
    end
  end

  // link_up toward the core
  // Held for at least four link cycles, longer than three core cycles, so
  // the core always sees a session that rose and restarts after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_hold <= '0;
      link_up <= 1'b0;
    end else begin
      link_up <= (state == SESSION_UP) | (up_hold != 2'd0);
      if (state == SESSION_UP) begin
        up_hold <= 2'd3;
      end else if (up_hold != 2'd0) begin
        up_hold <= up_hold - 2'd1;
      end
    end
  end

endmodule
