// Register file local to one column, with only the write paths and read taps its schedule uses.
module ptk_column_regfile
  import ptk_schedule_pkg::*;
#(
  parameter int SOURCES = 6,
  parameter int COLUMN = 0
) (
  input  logic                                core_clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  write_control_t [SCHED_WRITE_PORTS-1:0] write,
  input  logic [SOURCES-1:0][23:0]            sources,
  input  logic [SCHED_OPERAND_W-1:0]          read_a,      // operand codes, entries from SELECT_ENTRY
  input  logic [SCHED_OPERAND_W-1:0]          read_b,
  input  logic [SCHED_OPERAND_W-1:0]          read_c,
  output logic [23:0]                         data_a,
  output logic [23:0]                         data_b,
  output logic [23:0]                         data_c
);

  logic [SCHED_ENTRIES-1:0][23:0]     entries;
  logic [SCHED_WRITE_PORTS-1:0][23:0] write_data;

  // WRITE PORTS
  always_comb begin
    for (int port = 0; port < SCHED_WRITE_PORTS; port++) begin
      write_data[port] = '0;
      for (int source = 0; source < SOURCES; source++) begin
        if (SCHED_PORT_SOURCES[COLUMN][port][source] && int'(write[port].source) == source) begin
          write_data[port] = sources[source];
        end
      end
    end
  end

  // ENTRIES
  // Each entry has its own clock gate, which replaces a hold multiplexer on every bit.
  for (genvar entry = 0; entry < SCHED_ENTRIES; entry++) begin : g_entry
    if (SCHED_ENTRY_PORTS[COLUMN][entry] == '0) begin : g_unused
      assign entries[entry] = '0;
    end else begin : g_used
      logic        load;
      logic [23:0] load_data;
      logic        entry_clk;

      always_comb begin
        load = 1'b0;
        load_data = '0;
        for (int port = 0; port < SCHED_WRITE_PORTS; port++) begin
          if (SCHED_ENTRY_PORTS[COLUMN][entry][port] && write[port].enable
              && int'(write[port].entry) == entry) begin
            load = 1'b1;
            load_data = write_data[port];
          end
        end
      end

      ptk_clock_gate u_gate (
        .clk         (core_clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n) begin
          entries[entry] <= '0;
        end else begin
          entries[entry] <= load_data;
        end
      end
    end
  end

  // READ PORTS
  function automatic logic [23:0] read(input logic [SCHED_OPERAND_W-1:0] address, input int operand,
                                       input logic [SCHED_ENTRIES-1:0][23:0] values);
    logic [23:0] value;
    value = '0;
    for (int entry = 0; entry < SCHED_ENTRIES; entry++) begin
      if (SCHED_OPERAND_ENTRIES[COLUMN][operand][entry] && int'(address) == SELECT_ENTRY + entry) begin
        value = values[entry];
      end
    end
    return value;
  endfunction

  assign data_a = read(read_a, 0, entries);
  assign data_b = read(read_b, 1, entries);
  assign data_c = read(read_c, 2, entries);

endmodule
