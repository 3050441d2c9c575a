// Tables of tiles in flight: outgoing and arriving, four searches a cycle.
// Each table is a circular buffer that allocates at its tail and retires at its
// head. A search key is registered in one copy per group of entries, compared
// with every entry in the next cycle and registered as one match bit per entry,
// and the bits are reduced in the cycle after that.
module rxe_tracker #(
  parameter int TILES_IN_FLIGHT = 80
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  // outgoing key against the arriving table
  input  logic [31:0]               out_key,
  output logic                      out_arriving_hit,
  // outgoing entries
  input  logic                      out_allocate,
  input  logic [31:0]               out_allocate_tile,
  input  logic                      out_allocate_stale,
  input  logic                      out_retire,
  output logic                      out_retired_valid,
  output logic [31:0]               out_retired_tile,
  output logic                      out_retired_stale,
  output logic [6:0]                out_live,
  // arriving key against both tables, with allocation at the same edge
  input  logic                      arr_allocate,
  input  rxe_pkg::tile_header_t     arr_header,
  input  logic [6:0]                arr_acked,
  output logic                      arr_owner_hit,
  output logic                      arr_found,
  output logic                      arr_reference_valid,
  output logic [7:0]                arr_reference_version,
  // decision three edges after allocation
  input  logic                      arr_decide,
  input  logic                      arr_decide_drain,
  input  logic                      arr_decide_reference_valid,
  input  logic [7:0]                arr_decide_reference_version,
  // arriving retirement
  input  logic                      arr_retire,
  output logic                      arr_retired_valid,
  output rxe_pkg::tile_fields_t     arr_retired_fields,
  output logic [7:0]                arr_retired_version,
  output logic                      arr_retired_drain,
  output logic                      arr_retired_stale,
  output logic [31:0]               arr_head_tile,
  output logic [6:0]                arr_live,
  // snoop key against both tables
  input  logic                      snoop_search,
  input  logic [31:0]               snoop_key,
  // key of a newly accepted command against the outgoing table
  input  logic                      accept_search,
  input  logic [31:0]               accept_key,
  output logic                      snoop_hit
);

  localparam int ENTRIES = TILES_IN_FLIGHT;
  localparam int SLOT_BITS = $clog2(ENTRIES);
  localparam int GROUPS = (ENTRIES + 16) / 17;
  localparam int GROUP_SIZE = (ENTRIES + GROUPS - 1) / GROUPS;
  localparam logic [SLOT_BITS-1:0] LAST_SLOT = SLOT_BITS'(ENTRIES - 1);

  typedef logic [SLOT_BITS-1:0] slot_t;

  function automatic slot_t next_slot(input slot_t slot);
    if (slot == LAST_SLOT) begin
      return '0;
    end
    return slot + 1'b1;
  endfunction

  // live counts, both sums formed ahead of the late select
  function automatic logic [6:0] step(input logic [6:0] count, input logic up, input logic down);
    logic [6:0] plus;
    logic [6:0] minus;
    plus = count + 7'd1;
    minus = count - 7'd1;
    if (up && !down) begin
      return plus;
    end
    if (down && !up) begin
      return minus;
    end
    return count;
  endfunction

  // outgoing table
  logic [ENTRIES-1:0] out_valid;
  logic [ENTRIES-1:0] out_stale;
  logic [31:0]        out_tile [ENTRIES];
  slot_t              out_head;
  slot_t              out_tail;

  // arriving table
  logic [ENTRIES-1:0]    arr_valid;
  logic [ENTRIES-1:0]    arr_youngest;
  logic [ENTRIES-1:0]    arr_stale;
  logic [ENTRIES-1:0]    arr_drain;
  logic [ENTRIES-1:0]    arr_reference_ok;
  logic [7:0]            arr_version [ENTRIES];
  rxe_pkg::tile_fields_t arr_fields [ENTRIES];
  logic [ENTRIES-1:0]    arr_head;
  rxe_pkg::tile_fields_t head_fields;
  logic [7:0]            head_version;
  logic                  head_drain;
  logic                  head_stale;
  slot_t                 arr_tail;

  // slots of the arriving check in flight
  logic  x1_valid;
  slot_t x1_slot;
  slot_t x2_slot;
  slot_t x3_slot;

  // reference selection
  logic [ENTRIES-1:0] x3_select;
  logic [7:0]         stored_version;
  logic               pending;

  // key copies, kept apart in synthesis, one per group of entries
  logic [31:0] out_key_copy [GROUPS];
  logic [31:0] arr_key_copy_arriving [GROUPS];
  logic [31:0] arr_key_copy_outgoing [GROUPS];
  logic [31:0] snoop_key_copy_arriving [GROUPS];
  logic [31:0] snoop_key_copy_outgoing [GROUPS];
  logic        arr_active_copy [GROUPS];
  logic        snoop_active_copy_arriving [GROUPS];
  logic        snoop_active_copy_outgoing [GROUPS];
  logic [31:0] accept_key_copy [GROUPS];
  logic        accept_active_copy [GROUPS];

  // match bits, one per entry
  logic [ENTRIES-1:0] out_match;
  logic [ENTRIES-1:0] arr_owner_match;
  logic [ENTRIES-1:0] arr_acked_mask;
  slot_t              head_offset [ENTRIES];
  logic [ENTRIES-1:0] arr_select;
  logic [ENTRIES-1:0] snoop_out_match;
  logic [ENTRIES-1:0] accept_match;
  logic [ENTRIES-1:0] snoop_arr_match;

  // compares of this cycle
  logic [ENTRIES-1:0] arr_same_tile;
  logic [ENTRIES-1:0] arr_self;

  // retire registers
  slot_t out_retired_slot;
  logic  out_retired_stale_early;
  logic  arr_retired_stale_early;
  logic  arr_retired_stale_late;

  // Key registers load at every edge, so that no enable fans out to the
  // copies. A search that did not happen is masked by its active copy, or in
  // the outgoing search, ignored by the lookup stage that reads it.
  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      out_key_copy[group] <= out_key;
      arr_key_copy_arriving[group] <= arr_header.fields.tile;
      arr_key_copy_outgoing[group] <= arr_header.fields.tile;
      snoop_key_copy_arriving[group] <= snoop_key;
      snoop_key_copy_outgoing[group] <= snoop_key;
      accept_key_copy[group] <= accept_key;
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      if (!rst_n || clear) begin
        arr_active_copy[group] <= 1'b0;
        snoop_active_copy_arriving[group] <= 1'b0;
        snoop_active_copy_outgoing[group] <= 1'b0;
        accept_active_copy[group] <= 1'b0;
      end else begin
        arr_active_copy[group] <= arr_allocate;
        snoop_active_copy_arriving[group] <= snoop_search;
        snoop_active_copy_outgoing[group] <= snoop_search;
        accept_active_copy[group] <= accept_search;
      end
    end
  end

  // Outgoing entries acknowledged by the arriving header's own and earlier
  // beats and not yet retired, counted from the head. The mask loads with the
  // key copies and keeps them out of the owner compare.
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      head_offset[entry] = slot_t'((entry >= int'(out_head)) ? entry - int'(out_head)
                                                             : entry + ENTRIES - int'(out_head));
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      arr_acked_mask[entry] <= 7'(head_offset[entry]) < arr_acked;
    end
  end

  // compares
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      arr_self[entry] = x1_valid && (x1_slot == slot_t'(entry));
      arr_same_tile[entry] = arr_active_copy[entry / GROUP_SIZE]
                             && arr_valid[entry]
                             && !arr_self[entry]
                             && (arr_fields[entry].tile == arr_key_copy_arriving[entry / GROUP_SIZE]);
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      out_match[entry] <= arr_valid[entry]
                          && (arr_fields[entry].tile == out_key_copy[entry / GROUP_SIZE]);
      arr_owner_match[entry] <= arr_active_copy[entry / GROUP_SIZE]
                                && out_valid[entry]
                                && !arr_acked_mask[entry]
                                && (out_tile[entry] == arr_key_copy_outgoing[entry / GROUP_SIZE]);
      arr_select[entry] <= arr_same_tile[entry] && arr_youngest[entry];
      accept_match[entry] <= accept_active_copy[entry / GROUP_SIZE]
                             && out_valid[entry]
                             && (out_tile[entry] == accept_key_copy[entry / GROUP_SIZE]);
      snoop_out_match[entry] <= snoop_active_copy_outgoing[entry / GROUP_SIZE]
                                && out_valid[entry]
                                && (out_tile[entry] == snoop_key_copy_outgoing[entry / GROUP_SIZE]);
      snoop_arr_match[entry] <= snoop_active_copy_arriving[entry / GROUP_SIZE]
                                && arr_valid[entry]
                                && (arr_fields[entry].tile == snoop_key_copy_arriving[entry / GROUP_SIZE]);
    end
  end

  // reductions; an entry whose decision is written at the coming edge gives
  // the decision, so that a header one cycle behind its own tile sees it
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      x3_select[entry] = arr_select[entry] && x3_slot == slot_t'(entry);
    end
  end

  always_comb begin
    stored_version = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (arr_select[entry]) begin
        stored_version = stored_version | arr_version[entry];
      end
    end
  end

  assign pending = arr_decide && |x3_select;
  assign arr_reference_version = pending ? arr_decide_reference_version : stored_version;
  assign arr_reference_valid = pending ? arr_decide_reference_valid && !(|(x3_select & arr_stale))
                                       : |(arr_select & arr_reference_ok & ~arr_stale);

  assign out_arriving_hit = |out_match;
  assign arr_owner_hit = |arr_owner_match;
  assign arr_found = |arr_select;
  assign snoop_hit = |snoop_out_match || |snoop_arr_match;

  // outgoing table
  // The free tail slot takes the tile of the next commit at every edge, so
  // that the wide write enable does not wait for the commit decision.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (out_tail == slot_t'(entry) && out_live != 7'(ENTRIES)) begin
        out_tile[entry] <= out_allocate_tile;
        out_stale[entry] <= out_allocate_stale;
      end else if (accept_match[entry]) begin
        out_stale[entry] <= 1'b0;
      end else if (snoop_out_match[entry]) begin
        out_stale[entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n || clear) begin
        out_valid[entry] <= 1'b0;
      end else if (out_allocate && out_tail == slot_t'(entry)) begin
        out_valid[entry] <= 1'b1;
      end else if (out_retire && out_head == slot_t'(entry)) begin
        out_valid[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_head <= '0;
      out_tail <= '0;
      out_live <= '0;
    end else begin
      if (out_allocate) begin
        out_tail <= next_slot(out_tail);
      end
      if (out_retire) begin
        out_head <= next_slot(out_head);
      end
      out_live <= step(out_live, out_allocate, out_retire);
    end
  end

  // outgoing retirement, stale completed by a snoop match still on its way
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      out_retired_valid <= 1'b0;
    end else begin
      out_retired_valid <= out_retire;
    end
  end

  always_ff @(posedge clk) begin
    if (out_retire) begin
      out_retired_slot <= out_head;
      out_retired_tile <= out_tile[out_head];
      out_retired_stale_early <= !accept_match[out_head]
                                 && (out_stale[out_head] || snoop_out_match[out_head]);
    end
  end

  assign out_retired_stale = !accept_match[out_retired_slot]
                             && (out_retired_stale_early || snoop_out_match[out_retired_slot]);

  // arriving table
  // The free tail slot takes the head of the arriving header queue at every
  // edge, allocated or not, so that the wide write enable does not wait for
  // the bank grant. A full table has no free tail and is left alone.
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (arr_tail == slot_t'(entry) && arr_live != 7'(ENTRIES)) begin
        arr_fields[entry] <= arr_header.fields;
        arr_version[entry] <= arr_header.version;
        arr_drain[entry] <= 1'b0;
        arr_reference_ok[entry] <= 1'b1;
        arr_youngest[entry] <= 1'b1;
        arr_stale[entry] <= 1'b0;
      end else begin
        if (arr_decide && x3_slot == slot_t'(entry)) begin
          arr_version[entry] <= arr_decide_reference_version;
          arr_drain[entry] <= arr_decide_drain;
          arr_reference_ok[entry] <= arr_decide_reference_valid;
        end
        if (arr_same_tile[entry]) begin
          arr_youngest[entry] <= 1'b0;
        end
        if (snoop_arr_match[entry]) begin
          arr_stale[entry] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (!rst_n || clear) begin
        arr_valid[entry] <= 1'b0;
      end else if (arr_allocate && arr_tail == slot_t'(entry)) begin
        arr_valid[entry] <= 1'b1;
      end else if (arr_retire && arr_head[entry]) begin
        arr_valid[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      arr_head <= ENTRIES'(1);
      arr_tail <= '0;
      arr_live <= '0;
      x1_valid <= 1'b0;
    end else begin
      if (arr_allocate) begin
        arr_tail <= next_slot(arr_tail);
      end
      if (arr_retire) begin
        arr_head <= {arr_head[ENTRIES-2:0], arr_head[ENTRIES-1]};
      end
      arr_live <= step(arr_live, arr_allocate, arr_retire);
      x1_valid <= arr_allocate;
    end
  end

  always_ff @(posedge clk) begin
    x1_slot <= arr_tail;
    x2_slot <= x1_slot;
    x3_slot <= x2_slot;
  end

  // arriving retirement
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      arr_retired_valid <= 1'b0;
    end else begin
      arr_retired_valid <= arr_retire;
    end
  end

  // the head pointer is one-hot, so the head entry is an AND-OR of the table
  always_comb begin
    head_fields = '0;
    head_version = '0;
    head_drain = 1'b0;
    head_stale = 1'b0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (arr_head[entry]) begin
        head_fields = head_fields | arr_fields[entry];
        head_version = head_version | arr_version[entry];
        head_drain = head_drain | arr_drain[entry];
        head_stale = head_stale | arr_stale[entry] | snoop_arr_match[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arr_retire) begin
      arr_retired_fields <= head_fields;
      arr_retired_version <= head_version;
      arr_retired_drain <= head_drain;
      arr_retired_stale_early <= head_stale;
      arr_retired_stale_late <= snoop_active_copy_arriving[0]
                                && head_fields.tile == snoop_key_copy_arriving[0];
    end
  end

  // the late term is the head's own snoop compare, made beside the table's
  // so that the metadata write does not wait for a mux of the match bits
  assign arr_retired_stale = arr_retired_stale_early || arr_retired_stale_late;
  assign arr_head_tile = head_fields.tile;

endmodule
