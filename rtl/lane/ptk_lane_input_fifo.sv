// Two-entry input FIFO of the lane with the interlock against bins still in flight.
module ptk_lane_input_fifo import ptk_pkg::*; #(
  parameter int FLIGHT = 2
) (
  input  logic                          core_clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          write,
  input  lane_in_t                      write_data,
  input  logic                          pop,
  input  logic [FLIGHT-1:0]             flight_valid,
  input  logic [FLIGHT-1:0][BIN_W-1:0]  flight_bin,
  output logic                          head_ready,   // valid and its bin not in flight
  output logic [BIN_W-1:0]              head_bin,
  output logic                          head_command,
  output lane_in_t                      issue_entry,  // entry popped last, intact until the next pop
  output logic [1:0]                    count
);

  lane_in_t   entry0;
  lane_in_t   entry1;
  logic [1:0] entry_valid;
  logic [1:0] entry_write;
  logic [1:0] entry_clk;
  logic       write_pointer;
  logic       read_pointer;
  logic       issue_pointer;  // entry popped last, keeps the wide issue mux off read_pointer
  logic       head_valid;

  // POINTERS AND FLAGS
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      issue_pointer <= 1'b1;
      entry_valid <= 2'b00;
    end else begin
      if (write) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
        issue_pointer <= read_pointer;
      end
      entry_valid <= (entry_valid | entry_write) & ~({1'b0, pop} << read_pointer);
    end
  end

  // ENTRY STORAGE
  // Each entry is clocked only when it is written. The engine reads a popped entry until the
  // next pop. The lane grants no credit while an entry waits, so at most one entry is valid,
  // and the next write always goes to the other entry.
  assign entry_write[0] = write & ~write_pointer;
  assign entry_write[1] = write & write_pointer;

  ptk_clock_gate u_gate0 (
    .clk         (core_clk),
    .enable      (entry_write[0]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[0])
  );

  ptk_clock_gate u_gate1 (
    .clk         (core_clk),
    .enable      (entry_write[1]),
    .test_enable (scan_en),
    .gated_clk   (entry_clk[1])
  );

  always_ff @(posedge entry_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      entry0 <= '0;
    end else begin
      entry0 <= write_data;
    end
  end

  always_ff @(posedge entry_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      entry1 <= '0;
    end else begin
      entry1 <= write_data;
    end
  end

  // HEAD AND INTERLOCK
  logic [FLIGHT-1:0] bin_busy;

  assign head_valid = entry_valid[read_pointer];
  assign head_bin = read_pointer ? entry1.bin : entry0.bin;
  assign head_command = read_pointer ? entry1.command : entry0.command;
  assign issue_entry = issue_pointer ? entry1 : entry0;

  for (genvar index = 0; index < FLIGHT; index++) begin : g_interlock
    assign bin_busy[index] = flight_valid[index] & (flight_bin[index] == head_bin);
  end

  assign head_ready = head_valid & ~|bin_busy;
  assign count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};

  // Writes are granted by credits, which never exceed the free entries, and never reach the
  // issued entry. The issue pointer starts on entry 1, so that the first write is to entry 0.
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
                   write |-> !entry_valid[write_pointer]);
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1)
                   write |-> write_pointer != issue_pointer);
  assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) pop |-> head_valid);

endmodule
