// Settings port: arbitrates the dealer reads and ring accesses onto the two settings macros.
module ptk_settings
  import ptk_pkg::*;
(
  input  logic                  clk,
  input  logic                  sync_rst_n,  // synchronous in assertion and release
  input  logic                  scan_en,

  // DEALER READS
  input  logic [3:0]            read_request,
  input  logic [3:0][8:0]       read_address,
  output logic [3:0]            read_grant,
  output logic [3:0]            read_valid,
  output logic [SETTINGS_W-1:0] read_data,

  // RING ACCESS, held until done
  input  logic                  ring_request,
  input  logic                  ring_write,
  input  logic [9:0]            ring_address,  // {bank, bin, half}
  input  logic [31:0]           ring_write_data,
  output logic                  ring_done,
  output logic [31:0]           ring_read_data,
  output logic                  ring_active,   // issued, until done

  // MACRO PINS
  output logic [1:0]            sram_enable,
  output logic                  sram_write,
  output logic [8:0]            sram_address,
  output logic [31:0]           sram_write_data,
  input  logic [31:0]           sram_read_data0,
  input  logic [31:0]           sram_read_data1
);

  // No register here has an asynchronous clear, so a reset never moves a macro pin between
  // clock edges.

  logic [1:0] last_grant;
  logic [1:0] grant_index;
  logic       any_request;
  logic       ring_issue;
  logic       write_load;
  logic       write_clk;

  // Read tags, one stage per cycle from the pin registers to the captured data
  logic [3:0] dealer_tag [3];
  logic       ring_read_tag [3];
  logic       ring_half_tag [3];
  logic       ring_write_tag;

  // ROUND-ROBIN PICK
  always_comb begin
    grant_index = last_grant;
    for (int k = 4; k >= 1; k--) begin
      if (read_request[2'(last_grant + 2'(k))]) begin
        grant_index = 2'(last_grant + 2'(k));
      end
    end
  end

  assign any_request = |read_request;
  assign read_grant = any_request ? (4'b0001 << grant_index) : 4'b0000;
  assign ring_issue = ring_request && !ring_active && !any_request && sync_rst_n;
  assign write_load = (ring_issue && ring_write) || !sync_rst_n;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      last_grant <= '0;
      sram_enable <= '0;
      sram_write <= 1'b0;
      sram_address <= '0;
    end else if (any_request) begin
      last_grant <= grant_index;
      sram_enable <= 2'b11;
      sram_write <= 1'b0;
      sram_address <= read_address[grant_index];
    end else if (ring_issue) begin
      sram_enable <= ring_address[0] ? 2'b10 : 2'b01;
      sram_write <= ring_write;
      sram_address <= ring_address[9:1];
    end else begin
      sram_enable <= '0;
      sram_write <= 1'b0;
    end
  end

  // WRITE DATA
  ptk_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!sync_rst_n) begin
      sram_write_data <= '0;
    end else begin
      sram_write_data <= ring_write_data;
    end
  end

  // READ TAGS
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      for (int s = 0; s < 3; s++) begin
        dealer_tag[s] <= '0;
      end
    end else begin
      dealer_tag[0] <= read_grant;
      for (int s = 1; s < 3; s++) begin
        dealer_tag[s] <= dealer_tag[s-1];
      end
    end
  end

  // The ring tags take no reset, so that a ring access already on the pins completes through
  // a core reset. Nothing is tagged while the pin registers are held in reset.
  always_ff @(posedge clk) begin
    ring_write_tag <= ring_issue && ring_write;
    ring_read_tag[0] <= ring_issue && !ring_write;
    if (ring_issue) begin
      ring_half_tag[0] <= ring_address[0];
    end
    for (int s = 1; s < 3; s++) begin
      ring_read_tag[s] <= ring_read_tag[s-1];
      ring_half_tag[s] <= ring_half_tag[s-1];
    end
  end

  assign ring_active = ring_write_tag || ring_read_tag[0] || ring_read_tag[1] || ring_read_tag[2];
  assign read_valid = dealer_tag[2];
  assign read_data = {sram_read_data1, sram_read_data0};
  assign ring_done = ring_write_tag || ring_read_tag[2];
  assign ring_read_data = ring_half_tag[2] ? sram_read_data1 : sram_read_data0;

endmodule
