// -----------------------------------------------------------------------------
// cdc_fifo_tb.sv : FIFO entry enables at a skewed write-side reset
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module cdc_fifo_tb;
  parameter int DEPTH = 8;

  localparam int WIDTH        = 16;
  localparam int ADDR_BITS    = $clog2(DEPTH);
  localparam int CELL_ENTRIES = 5;
  localparam int TRIALS       = 300;
  localparam int RESET_CYCLES = 24;

  // ===========================================================================
  // FIFO
  // ===========================================================================
  logic                 wr_clk    = 1'b0;
  logic                 wr_rst_n  = 1'b0;
  logic                 wr_en     = 1'b0;
  logic                 wr_commit = 1'b0;
  logic [WIDTH-1:0]     wr_data   = '0;
  wire                  wr_ready;
  wire                  wr_full;
  wire                  wr_zero;
  logic                 rd_clk    = 1'b0;
  logic                 rd_rst_n  = 1'b0;
  logic                 rd_hold   = 1'b0;
  logic                 rd_en     = 1'b0;
  wire  [WIDTH-1:0]     rd_data;
  wire                  rd_ready;
  wire                  rd_empty;
  wire  [ADDR_BITS:0]   rd_count;

  cdc_fifo #(
    .WIDTH (WIDTH),
    .DEPTH (DEPTH)
  ) dut (
    .test_enable (1'b0),
    .wr_clk      (wr_clk),
    .wr_rst_n    (wr_rst_n),
    .wr_en       (wr_en),
    .wr_commit   (wr_commit),
    .wr_abort    (1'b0),
    .wr_data     (wr_data),
    .wr_ready    (wr_ready),
    .wr_full     (wr_full),
    .wr_zero     (wr_zero),
    .rd_clk      (rd_clk),
    .rd_rst_n    (rd_rst_n),
    .rd_hold     (rd_hold),
    .rd_en       (rd_en),
    .rd_data     (rd_data),
    .rd_ready    (rd_ready),
    .rd_empty    (rd_empty),
    .rd_count    (rd_count)
  );

  // ===========================================================================
  // Clocks
  // ===========================================================================
  real wr_period = 8.573;
  real rd_period = 12.86;

  initial forever begin
    #(wr_period / 2.0);
    wr_clk = ~wr_clk;
  end

  initial begin
    #(1.37);
    forever begin
      #(rd_period / 2.0);
      rd_clk = ~rd_clk;
    end
  end

  // ===========================================================================
  // Run status
  // ===========================================================================
  int errors          = 0;
  int wrong_enables   = 0;
  int unread_enables  = 0;
  int corrupted_words = 0;

  function automatic void report_error(string text);
    errors++;
    if (errors <= 20) $display("ERROR at %0.3f ns: %s", $realtime, text);
  endfunction

  // ===========================================================================
  // Writer
  // ===========================================================================
  // Cells of five entries, each entry holding its own running number, with
  // wr_en held while the FIFO is full. The writer's own reset stops it
  // writer_skew_ns after the FIFO sees the reset.
  bit          writing       = 1'b0;
  int unsigned write_count   = 0;
  real         writer_skew_ns = 0.0;

  always @(posedge wr_clk) begin
    if (wr_en && !wr_full) write_count++;
    if (writing) begin
      wr_en     <= 1'b1;
      wr_data   <= WIDTH'(write_count);
      wr_commit <= (write_count % CELL_ENTRIES) == CELL_ENTRIES - 1;
    end
  end

  task automatic stop_writer();
    writing   = 1'b0;
    wr_en     = 1'b0;
    wr_commit = 1'b0;
  endtask

  // ===========================================================================
  // Reader
  // ===========================================================================
  // A cell starts once all of it is published and is then read to its end
  // with rd_hold raised, one entry every second cycle, whatever the write
  // side does meanwhile. Random gaps between cells let the FIFO fill.
  bit          reading_enabled = 1'b0;
  bit          in_cell         = 1'b0;
  int          cell_pops       = 0;
  int          idle_cycles     = 0;
  bit          pop_phase       = 1'b0;
  int unsigned read_count      = 0;

  always @(posedge rd_clk) begin
    rd_en <= 1'b0;
    if (rd_en) begin
      if (rd_data !== WIDTH'(read_count)) begin
        corrupted_words++;
        report_error($sformatf("entry %0d read as 0x%04h, written as 0x%04h", read_count % DEPTH, rd_data,
                               WIDTH'(read_count)));
      end
      read_count++;
      cell_pops++;
    end
    if (in_cell) begin
      if (cell_pops == CELL_ENTRIES) begin
        in_cell <= 1'b0;
        rd_hold <= 1'b0;
        idle_cycles = $urandom_range(0, 24);
      end else begin
        pop_phase = ~pop_phase;
        if (pop_phase && !rd_en && cell_pops < CELL_ENTRIES) rd_en <= 1'b1;
      end
    end else if (idle_cycles > 0) begin
      idle_cycles--;
    end else if (reading_enabled && !rd_empty && rd_count >= (ADDR_BITS + 1)'(CELL_ENTRIES)) begin
      in_cell   <= 1'b1;
      rd_hold   <= 1'b1;
      cell_pops = 0;
      pop_phase = 1'b0;
    end
  end

  // ===========================================================================
  // Entry enables
  // ===========================================================================
  // While the write side runs or its reset asserts, an entry clock may be
  // enabled only for the entry that the writer is writing, and never for an
  // entry whose data the reader has still to take.
  bit checking = 1'b0;

  function automatic void check_enable(int entry);
    int unsigned unread = write_count - read_count;
    if (entry != int'(write_count % DEPTH)) begin
      wrong_enables++;
      report_error($sformatf("entry %0d enabled while the writer is at entry %0d (%0d unread, reset %0b)",
                             entry, write_count % DEPTH, unread, wr_rst_n));
    end else if (unread >= DEPTH) begin
      unread_enables++;
      report_error($sformatf("entry %0d enabled while it holds an unread entry (reset %0b)", entry, wr_rst_n));
    end
  endfunction

  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_watch
    always @(dut.gen_entry[entry].entry_gate.enable) begin
      if (checking && dut.gen_entry[entry].entry_gate.enable === 1'b1) check_enable(entry);
    end
  end

  // ===========================================================================
  // Trials
  // ===========================================================================
  task automatic wait_ready();
    int cycles = 0;
    while (!(wr_ready && rd_ready) && cycles < 400) begin
      @(posedge wr_clk);
      cycles++;
    end
    if (!(wr_ready && rd_ready)) report_error("handshake did not complete");
  endtask

  // Both sides from reset, traffic, then a write-side reset while the reader
  // is inside a cell
  task automatic trial();
    real skew;

    // Core to line, line to core, fabric to core
    case ($urandom_range(0, 2))
      0: begin
        wr_period = 8.573;
        rd_period = 12.86;
      end
      1: begin
        wr_period = 12.86;
        rd_period = 8.573;
      end
      default: begin
        wr_period = 12.862;
        rd_period = 8.573;
      end
    endcase

    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    reset_skew_pkg::handshake_skew_ns = 0.0;
    repeat (RESET_CYCLES) @(posedge rd_clk);
    @(negedge wr_clk);
    wr_rst_n = 1'b1;
    rd_rst_n = 1'b1;
    wait_ready();
    repeat (4) @(posedge wr_clk);

    write_count     = 0;
    read_count      = 0;
    reading_enabled = 1'b1;
    checking        = 1'b1;
    @(posedge wr_clk);
    writing = 1'b1;

    // Inside a cell, after at least one entry of it was read
    repeat ($urandom_range(10, 120)) @(posedge wr_clk);
    while (!(in_cell && cell_pops >= 1 && cell_pops < CELL_ENTRIES - 1)) @(posedge rd_clk);

    // Reset skew of 0.1 to 3 ns, asserted just before a write clock edge in
    // most trials, so that the gate latch closes inside the skew
    skew = 0.1 + real'($urandom_range(0, 290)) / 100.0;
    writer_skew_ns = skew * real'($urandom_range(50, 150)) / 100.0;
    reset_skew_pkg::handshake_skew_ns = skew;
    @(negedge wr_clk);
    if ($urandom_range(0, 3) != 0) #(wr_period / 2.0 - skew * real'($urandom_range(10, 90)) / 100.0);
    else #(real'($urandom_range(0, 95)) * wr_period / 200.0);
    wr_rst_n = 1'b0;
    fork
      begin
        #(writer_skew_ns);
        stop_writer();
      end
    join_none
    repeat (RESET_CYCLES) @(posedge wr_clk);
    checking = 1'b0;
    wr_rst_n = 1'b1;

    // The reader finishes its cell from storage, then the crossing reopens
    while (in_cell) @(posedge rd_clk);
    reading_enabled = 1'b0;
    wait_ready();
  endtask

  initial begin
    int unsigned seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("cdc_fifo at depth %0d, %0d trials, seed %0d", DEPTH, TRIALS, seed);
    repeat (TRIALS) trial();
    $display("depth %0d: %0d wrong entry enables, %0d enables of an unread entry, %0d words read corrupted",
             DEPTH, wrong_enables, unread_enables, corrupted_words);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #(20_000_000.0);
    report_error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
