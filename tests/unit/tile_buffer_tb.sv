// Unit testbench of rxe_tile_buffer: sector order and data across two clocks, free and filled counts, skip, drain
`timescale 1ps/1fs
module tile_buffer_tb;

  localparam realtime WRITE_HALF = 312.5ps;
  localparam realtime READ_HALF = 338.95ps;

  logic         write_clk = 1'b0;
  logic         read_clk = 1'b0;
  logic         write_rst_n = 1'b0;
  logic         read_rst_n = 1'b0;
  logic         write = 1'b0;
  logic [511:0] write_data = '0;
  logic [7:0]   write_free;
  logic [7:0]   write_read_count;
  logic         read;
  logic [2:0]   skip;
  logic         drain = 1'b0;
  logic [7:0]   read_filled;
  logic [7:0]   read_written;
  logic [511:0] read_data;

  rxe_tile_buffer dut (
    .write_clk(write_clk),
    .write_rst_n(write_rst_n),
    .write(write),
    .write_data(write_data),
    .write_free(write_free),
    .write_read_count(write_read_count),
    .read_clk(read_clk),
    .read_rst_n(read_rst_n),
    .read(read),
    .skip(skip),
    .drain(drain),
    .read_filled(read_filled),
    .read_written(read_written),
    .read_data(read_data)
  );

  always #(WRITE_HALF) write_clk = ~write_clk;

  initial begin
    #(97.1ps);
    forever #(READ_HALF) read_clk = ~read_clk;
  end

  function automatic logic [511:0] sector(input int serial);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = (serial * 32'h9e3779b1) ^ (word << 24);
    end
    return value;
  endfunction

  int errors = 0;
  int written = 0;
  int consumed = 0;
  int write_percent = 90;
  int read_percent = 90;
  int skip_percent = 0;
  bit writing = 1'b0;
  bit reading = 1'b0;

  // writer: the free count leaves out the write of its own edge, and the
  // write decided now lands an edge later, so two are kept in hand
  int in_hand;
  always @(posedge write_clk) begin
    if (write) begin
      written++;
    end
    in_hand = 32'(write);
    if (writing && (int'(write_free) > in_hand + 1) && ($urandom_range(1, 100) <= write_percent)) begin
      write <= 1'b1;
      write_data <= sector(written);
    end else begin
      write <= 1'b0;
    end
  end

  // reader: reads or skips what the filled count shows, less the last
  // edge's read or skip and the request already on its way, and checks the
  // data one edge after each read
  logic [2:0] consumed_last = '0;
  logic       read_landing = 1'b0;
  int         landing_serial;
  int         available;
  logic       read_now;
  logic [2:0] skip_now;

  always @(posedge read_clk) begin
    if (read_landing) begin
      if (read_data !== sector(landing_serial)) begin
        errors++;
        $error("sector %0d: wrong data", landing_serial);
      end
    end
    read_landing <= read;
    landing_serial = consumed;
    if (read) begin
      consumed++;
    end
    consumed += int'(skip);
    if (consumed > written + 2) begin
      errors++;
      $error("read %0d sectors with %0d written", consumed, written);
    end
    consumed_last <= 3'(read) + skip;
    available = int'(read_filled) - int'(consumed_last) - int'(read) - int'(skip);
    read_now = 1'b0;
    skip_now = 3'd0;
    if (reading && !drain) begin
      if ((available >= 4) && ($urandom_range(1, 100) <= skip_percent)) begin
        skip_now = 3'($urandom_range(1, 4));
      end else if ((available >= 1) && ($urandom_range(1, 100) <= read_percent)) begin
        read_now = 1'b1;
      end
    end
    read_request <= read_now;
    skip_request <= skip_now;
  end

  logic       read_request = 1'b0;
  logic [2:0] skip_request = '0;
  assign read = read_request;
  assign skip = skip_request;

  task automatic run_phase(int cycles, int write_rate, int read_rate, int skip_rate);
    write_percent = write_rate;
    read_percent = read_rate;
    skip_percent = skip_rate;
    writing = 1'b1;
    reading = 1'b1;
    repeat (cycles) @(posedge read_clk);
  endtask

  initial begin
    repeat (4) @(posedge write_clk);
    write_rst_n = 1'b1;
    read_rst_n = 1'b1;
    repeat (4) @(posedge read_clk);

    run_phase(3000, 100, 100, 0);
    run_phase(3000, 100, 30, 0);
    run_phase(3000, 40, 100, 0);
    run_phase(3000, 90, 90, 10);
    if (write_free > 8'd128 || read_filled > 8'd128) begin
      errors++;
      $error("counts out of range: free %0d filled %0d", write_free, read_filled);
    end

    // full buffer: the writer must stop at 128 sectors
    reading = 1'b0;
    repeat (600) @(posedge read_clk);
    if (written - consumed > 128) begin
      errors++;
      $error("%0d sectors held", written - consumed);
    end
    if (written - consumed < 124) begin
      errors++;
      $error("buffer filled only to %0d", written - consumed);
    end

    // drain: the reader drops everything written so far
    writing = 1'b0;
    repeat (20) @(posedge read_clk);
    drain <= 1'b1;
    repeat (4) @(posedge read_clk);
    drain <= 1'b0;
    consumed = written;
    repeat (300) @(posedge read_clk);
    if (read_filled != 8'd0 || write_free != 8'd128) begin
      errors++;
      $error("after drain: filled %0d free %0d", read_filled, write_free);
    end
    if (read_written != 8'(written)) begin
      errors++;
      $error("write count seen by the reader %0d, expected %0d", read_written, 8'(written));
    end
    if (write_read_count != 8'(written)) begin
      errors++;
      $error("read count seen by the writer %0d, expected %0d", write_read_count, 8'(written));
    end

    run_phase(3000, 80, 80, 5);
    writing = 1'b0;
    repeat (400) @(posedge read_clk);
    if (consumed != written) begin
      errors++;
      $error("%0d written, %0d read", written, consumed);
    end

    if (errors == 0) begin
      $display("PASS tile_buffer_tb (%0d sectors)", written);
    end else begin
      $error("FAIL tile_buffer_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(1ms);
    $error("FAIL tile_buffer_tb: watchdog");
    $finish;
  end

endmodule
