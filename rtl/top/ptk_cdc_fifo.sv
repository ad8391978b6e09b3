// Dual-clock FIFO with Gray-coded pointers, written in the sample domain and read in the core domain.
module ptk_cdc_fifo #(
  parameter int WIDTH = 51,
  parameter int DEPTH = 8
) (
  input  logic                     scan_en,

  // WRITE SIDE
  input  logic                     wr_clk,
  input  logic                     wr_rst_n,
  input  logic                     wr_en,
  input  logic [WIDTH-1:0]         wr_data,
  output logic                     wr_full,
  output logic                     wr_almost_full,  // one free entry left

  // READ SIDE
  input  logic                     rd_clk,
  input  logic                     rd_rst_n,
  input  logic                     rd_en,
  output logic [WIDTH-1:0]         rd_data,
  output logic                     rd_empty,
  output logic [$clog2(DEPTH):0]   rd_pointer,
  output logic [$clog2(DEPTH):0]   rd_write_pointer  // write pointer as seen by the read side
);

  localparam int AW = $clog2(DEPTH);

  function automatic logic [AW:0] to_gray(input logic [AW:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [AW:0] from_gray(input logic [AW:0] gray);
    logic [AW:0] value;
    value = gray;
    for (int k = 1; k <= AW; k++) begin
      value = value ^ (gray >> k);
    end
    return value;
  endfunction

  logic [AW:0] wr_binary;
  logic [AW:0] wr_gray;
  logic [AW:0] rd_binary;
  logic [AW:0] rd_gray;
  logic [AW:0] rd_gray_in_wr;
  logic [AW:0] wr_gray_in_rd;
  logic [AW:0] wr_level;

  logic [WIDTH-1:0] storage [DEPTH];

  // WRITE POINTER
  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_binary <= '0;
      wr_gray <= '0;
    end else if (wr_en) begin
      wr_binary <= wr_binary + 1'b1;
      wr_gray <= to_gray(wr_binary + 1'b1);
    end
  end

  ptk_sync #(.WIDTH(AW + 1)) u_rd_pointer_sync (
    .clk   (wr_clk),
    .rst_n (wr_rst_n),
    .d     (rd_gray),
    .q     (rd_gray_in_wr)
  );

  assign wr_level = wr_binary - from_gray(rd_gray_in_wr);
  assign wr_full = wr_level[AW];
  assign wr_almost_full = (wr_level == (AW + 1)'(DEPTH - 1));

  // STORAGE
  // Each entry has its own clock gate, so an entry only clocks when it is written. The
  // entries have no reset: they are read only once the Gray write pointer covers them, and
  // a reset here would move rd_data between core_clk edges.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic entry_clk;

    ptk_clock_gate u_gate (
      .clk         (wr_clk),
      .enable      (wr_en && (wr_binary[AW-1:0] == AW'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= wr_data;
    end

    assign storage[k] = entry;
  end

  // READ POINTER
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_binary <= '0;
      rd_gray <= '0;
    end else if (rd_en) begin
      rd_binary <= rd_binary + 1'b1;
      rd_gray <= to_gray(rd_binary + 1'b1);
    end
  end

  ptk_sync #(.WIDTH(AW + 1)) u_wr_pointer_sync (
    .clk   (rd_clk),
    .rst_n (rd_rst_n),
    .d     (wr_gray),
    .q     (wr_gray_in_rd)
  );

  assign rd_empty = (rd_gray == wr_gray_in_rd);
  assign rd_data = storage[rd_binary[AW-1:0]];
  assign rd_pointer = rd_binary;
  assign rd_write_pointer = from_gray(wr_gray_in_rd);

endmodule
