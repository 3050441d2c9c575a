// Metadata cache: four single-port banks of 256 x 64, direct mapped by index.
// Each bank takes one access per edge: a sweep write, a lookup read or a drain
// from the write buffer. Read data is registered as it leaves a bank, and in
// the next cycle each lookup is merged with the newer writes that the bank has
// not returned: the write-back entering at this edge and the write buffer. The
// compares against the buffer are made a cycle early, against the entries that
// the coming edge leaves, and an entry that drains at that edge still counts,
// since its word stays in its slot through the merge cycle.
module rxe_meta_cache #(
  parameter int ENTRY_BITS = 51
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clear,
  input  logic                  sweep_start,
  output logic                  sweeping,
  // lookups, index is {row, bank}
  input  logic                  out_request,
  input  logic [9:0]            out_index,
  input  logic [31:0]           out_tile,
  output logic                  out_grant,
  input  logic                  arr_request,
  input  logic                  out_behind,
  input  logic [9:0]            arr_index,
  input  logic [31:0]           arr_tile,
  output logic                  arr_grant,
  output logic                  bank_wait,
  // merged results, two cycles after the grant
  output logic                  out_hit,
  output logic [7:0]            out_version,
  output logic                  arr_hit,
  output logic [7:0]            arr_version,
  // writes, the outgoing one is the newer when both name one index
  input  logic                  out_write,
  input  logic [9:0]            out_write_index,
  input  logic [ENTRY_BITS-1:0] out_write_entry,
  input  logic                  arr_write,
  input  logic [9:0]            arr_write_index,
  input  logic [ENTRY_BITS-1:0] arr_write_entry,
  output logic                  almost_full
);

  localparam int BUFFER = 8;
  localparam int ALMOST_FULL = 5;
  localparam int LOOKUPS = 2;

  // what a lookup needs of an entry
  typedef struct packed {
    logic [7:0]  version;
    logic [31:0] tile;
    logic        valid;
  } view_t;

  function automatic view_t view(input logic [ENTRY_BITS-1:0] entry);
    view_t result;
    result.version = entry[ENTRY_BITS-1 -: 8];
    result.tile = entry[32:1];
    result.valid = entry[0];
    return result;
  endfunction

  // write buffer
  logic [BUFFER-1:0]     buffer_valid;
  logic [9:0]            buffer_index [BUFFER];
  logic [ENTRY_BITS-1:0] buffer_entry [BUFFER];

  // banks
  logic [3:0]            bank_read;
  logic [3:0]            bank_read_done;
  view_t                 read_data [4];
  logic [63:0]           bank_rdata [4];
  logic [7:0]            sweep_row;

  // arbitration
  logic [1:0]            out_losses;
  logic                  out_first;
  logic                  same_bank;

  // drains
  logic [3:0]            drain;
  logic [2:0]            drain_slot [4];
  logic [3:0]            drain_found;
  logic [BUFFER-1:0]     draining;

  // insertion
  logic [BUFFER-1:0]     arr_match;
  logic [BUFFER-1:0]     out_match;
  logic                  arr_merges;
  logic                  out_merges;
  logic [2:0]            arr_slot;
  logic [2:0]            out_slot;
  logic [2:0]            first_free;
  logic [2:0]            second_free;
  logic                  out_joins_arr;
  logic [3:0]            allocations;
  logic [3:0]            occupied;
  logic [BUFFER-1:0]     written_by_arr;
  logic [BUFFER-1:0]     written_by_out;

  // lookups: 0 outgoing, 1 arriving
  logic [9:0]            lookup_index [LOOKUPS];
  logic [31:0]           lookup_tile [LOOKUPS];
  logic [9:0]            read_index [LOOKUPS];
  logic [31:0]           read_tile [LOOKUPS];
  logic [9:0]            merge_index [LOOKUPS];
  logic [31:0]           merge_tile [LOOKUPS];
  logic [BUFFER-1:0]     merge_select [LOOKUPS];
  logic [BUFFER-1:0]     merge_slot_hit [LOOKUPS];
  logic                  lookup_hit [LOOKUPS];
  logic [7:0]            lookup_version [LOOKUPS];

  // lookup grants
  assign same_bank = out_index[1:0] == arr_index[1:0];

  always_comb begin
    out_grant = 1'b0;
    arr_grant = 1'b0;
    if (!sweeping && !almost_full) begin
      if (out_request && arr_request && same_bank) begin
        arr_grant = !out_first;
        out_grant = out_first;
      end else begin
        out_grant = out_request;
        arr_grant = arr_request;
      end
    end
  end

  assign bank_wait = (out_request && !out_grant) || (arr_request && !arr_grant);

  // The arriving lookup wins a conflict, because its header may hold a
  // sector slot, unless the outgoing lookup has lost the last three in a row
  // or the command queue is more than half full.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_losses <= '0;
    end else if (out_grant) begin
      out_losses <= '0;
    end else if (out_request && arr_grant && same_bank && out_losses != 2'd3) begin
      out_losses <= out_losses + 2'd1;
    end
  end

  assign out_first = out_behind || (out_losses == 2'd3);

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_read[bank] = (out_grant && out_index[1:0] == 2'(bank))
                        || (arr_grant && arr_index[1:0] == 2'(bank));
    end
  end

  // drains, lowest-numbered entry of each bank
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      drain_found[bank] = 1'b0;
      drain_slot[bank] = '0;
      for (int slot = BUFFER - 1; slot >= 0; slot--) begin
        if (buffer_valid[slot] && buffer_index[slot][1:0] == 2'(bank)) begin
          drain_found[bank] = 1'b1;
          drain_slot[bank] = 3'(slot);
        end
      end
      drain[bank] = drain_found[bank] && !bank_read[bank] && !sweeping;
    end
  end

  always_comb begin
    draining = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (drain[bank]) begin
        draining[drain_slot[bank]] = 1'b1;
      end
    end
  end

  // banks
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [63:0] wdata;

    assign ce = sweeping || bank_read[bank] || drain[bank];
    assign we = sweeping || drain[bank];

    always_comb begin
      if (sweeping) begin
        addr = sweep_row;
        wdata = '0;
      end else if (bank_read[bank]) begin
        addr = (out_grant && out_index[1:0] == 2'(bank)) ? out_index[9:2] : arr_index[9:2];
        wdata = '0;
      end else begin
        addr = buffer_index[drain_slot[bank]][9:2];
        wdata = {{(64 - ENTRY_BITS){1'b0}}, buffer_entry[drain_slot[bank]]};
      end
    end

    rxe_sram_sp_256x64 u_bank (
      .clk(clk),
      .ce(ce),
      .we(we),
      .addr(addr),
      .wdata(wdata),
      .rdata(bank_rdata[bank])
    );
  end

  // read data straight into registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_done <= '0;
    end else begin
      bank_read_done <= bank_read;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (bank_read_done[bank]) begin
        read_data[bank] <= view(bank_rdata[bank][ENTRY_BITS-1:0]);
      end
    end
  end

  // Write buffer insertion, one entry per index. A write may land on an entry
  // that drains at the same edge: the bank takes the old word and the entry
  // stays, holding the new one.
  always_comb begin
    for (int slot = 0; slot < BUFFER; slot++) begin
      arr_match[slot] = buffer_valid[slot] && buffer_index[slot] == arr_write_index;
      out_match[slot] = buffer_valid[slot] && buffer_index[slot] == out_write_index;
    end
  end

  always_comb begin
    first_free = '0;
    second_free = '0;
    for (int slot = BUFFER - 1; slot >= 0; slot--) begin
      if (!buffer_valid[slot]) begin
        second_free = first_free;
        first_free = 3'(slot);
      end
    end
  end

  always_comb begin
    arr_merges = |arr_match;
    out_merges = |out_match;
    arr_slot = first_free;
    out_slot = first_free;
    for (int slot = 0; slot < BUFFER; slot++) begin
      if (arr_match[slot]) begin
        arr_slot = 3'(slot);
      end
      if (out_match[slot]) begin
        out_slot = 3'(slot);
      end
    end
    out_joins_arr = arr_write && arr_write_index == out_write_index;
    if (out_joins_arr) begin
      out_slot = arr_slot;
    end else if (!out_merges && arr_write && !arr_merges) begin
      out_slot = second_free;
    end
    allocations = 4'(arr_write && !arr_merges)
                  + 4'(out_write && !out_merges && !out_joins_arr);
  end

  always_comb begin
    for (int slot = 0; slot < BUFFER; slot++) begin
      written_by_out[slot] = out_write && out_slot == 3'(slot);
      written_by_arr[slot] = arr_write && arr_slot == 3'(slot) && !written_by_out[slot];
    end
  end

  always_comb begin
    occupied = '0;
    for (int slot = 0; slot < BUFFER; slot++) begin
      occupied = occupied + 4'(buffer_valid[slot]);
    end
  end

  assign almost_full = occupied >= 4'(ALMOST_FULL);

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < BUFFER; slot++) begin
      if (written_by_out[slot]) begin
        buffer_index[slot] <= out_write_index;
        buffer_entry[slot] <= out_write_entry;
      end else if (written_by_arr[slot]) begin
        buffer_index[slot] <= arr_write_index;
        buffer_entry[slot] <= arr_write_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      buffer_valid <= '0;
    end else begin
      for (int slot = 0; slot < BUFFER; slot++) begin
        if (written_by_out[slot] || written_by_arr[slot]) begin
          buffer_valid[slot] <= 1'b1;
        end else if (draining[slot]) begin
          buffer_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // lookups
  assign lookup_index[0] = out_index;
  assign lookup_tile[0] = out_tile;
  assign lookup_index[1] = arr_index;
  assign lookup_tile[1] = arr_tile;

  for (genvar lookup = 0; lookup < LOOKUPS; lookup++) begin : g_lookup
    logic [BUFFER-1:0] index_equal;
    logic [BUFFER-1:0] tile_equal;
    logic [BUFFER-1:0] select_next;
    logic [BUFFER-1:0] slot_hit_next;
    logic              out_write_equal;
    logic              out_write_hit;
    logic              arr_write_equal;
    logic              arr_write_hit;
    view_t             write_view;
    view_t             read_view;
    logic              buffer_any;
    logic              buffer_hit;
    logic [7:0]        buffer_version;

    // read cycle: compare with what the buffer will hold
    assign out_write_equal = out_write_index == read_index[lookup];
    assign out_write_hit = out_write_entry[0] && out_write_entry[32:1] == read_tile[lookup];
    assign arr_write_equal = arr_write_index == read_index[lookup];
    assign arr_write_hit = arr_write_entry[0] && arr_write_entry[32:1] == read_tile[lookup];

    always_comb begin
      for (int slot = 0; slot < BUFFER; slot++) begin
        index_equal[slot] = buffer_index[slot] == read_index[lookup];
        tile_equal[slot] = buffer_entry[slot][0] && buffer_entry[slot][32:1] == read_tile[lookup];
        if (written_by_out[slot]) begin
          select_next[slot] = out_write_equal;
          slot_hit_next[slot] = out_write_hit;
        end else if (written_by_arr[slot]) begin
          select_next[slot] = arr_write_equal;
          slot_hit_next[slot] = arr_write_hit;
        end else begin
          select_next[slot] = buffer_valid[slot] && index_equal[slot];
          slot_hit_next[slot] = tile_equal[slot];
        end
      end
    end

    always_ff @(posedge clk) begin
      read_index[lookup] <= lookup_index[lookup];
      read_tile[lookup] <= lookup_tile[lookup];
      merge_index[lookup] <= read_index[lookup];
      merge_tile[lookup] <= read_tile[lookup];
      merge_select[lookup] <= select_next;
      merge_slot_hit[lookup] <= slot_hit_next;
    end

    // merge cycle, newest source first
    assign write_view = view(out_write_entry);
    assign read_view = read_data[merge_index[lookup][1:0]];
    assign buffer_any = |merge_select[lookup];
    assign buffer_hit = |(merge_select[lookup] & merge_slot_hit[lookup]);

    always_comb begin
      buffer_version = '0;
      for (int slot = 0; slot < BUFFER; slot++) begin
        if (merge_select[lookup][slot]) begin
          buffer_version = buffer_version | buffer_entry[slot][ENTRY_BITS-1 -: 8];
        end
      end
    end

    always_comb begin
      if (out_write && out_write_index == merge_index[lookup]) begin
        lookup_hit[lookup] = write_view.valid && write_view.tile == merge_tile[lookup];
        lookup_version[lookup] = write_view.version;
      end else if (buffer_any) begin
        lookup_hit[lookup] = buffer_hit;
        lookup_version[lookup] = buffer_version;
      end else begin
        lookup_hit[lookup] = read_view.valid && read_view.tile == merge_tile[lookup];
        lookup_version[lookup] = read_view.version;
      end
    end
  end

  assign out_hit = lookup_hit[0];
  assign out_version = lookup_version[0];
  assign arr_hit = lookup_hit[1];
  assign arr_version = lookup_version[1];

  // sweep of all four banks
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweeping <= 1'b0;
      sweep_row <= '0;
    end else if (sweep_start) begin
      sweeping <= 1'b1;
      sweep_row <= '0;
    end else if (sweeping) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'd255) begin
        sweeping <= 1'b0;
      end
    end
  end

  // the write buffer can never overflow while lookups respect almost_full
  always_ff @(posedge clk) begin
    if (rst_n && !clear) begin
      assert (occupied + allocations <= 4'(BUFFER));
    end
  end

endmodule
