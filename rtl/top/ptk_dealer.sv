// Dealer: joins each channel's FIFO head with its bin settings and sends it to the channel's lane on a credit.
module ptk_dealer
  import ptk_pkg::*;
#(
  parameter int CREDIT_WINDOW = 3,  // cycles in which a credit may be answered, from its register
  localparam int ENTRY_W = LANE_IN_W - SETTINGS_W - 1,
  localparam int WINDOW_W = $clog2(CREDIT_WINDOW)
) (
  input  logic                          clk,
  input  logic                          sync_rst_n,  // core reset, asserted and released on clk edges
  input  logic                          scan_en,

  // SAMPLE FIFO READ SIDES
  input  logic [3:0]                    fifo_empty,
  input  logic [3:0][ENTRY_W-1:0]       fifo_data,
  output logic [3:0]                    fifo_read,

  // SETTINGS READ PORT
  output logic [3:0]                    read_request,
  output logic [3:0][8:0]               read_address,  // {bank, bin}
  input  logic [3:0]                    read_grant,
  input  logic [3:0]                    read_valid,
  input  logic [SETTINGS_W-1:0]         read_data,

  // EMPTY-BIN COMMAND
  input  logic                          command_request,
  input  logic [1:0]                    command_channel,
  input  logic [BIN_W-1:0]              command_bin,
  output logic                          command_accept,

  // LANES
  input  logic [3:0]                    in_credit,
  output logic [3:0]                    in_valid,
  output lane_in_t [3:0]                in_data
);

  // Sample fields of lane_in_t, in the same order as its low bits
  typedef struct packed {
    logic bank;
    logic last;
    logic [CHIRP_W-1:0] chirp_count;
    logic chirp_start;
    logic [BIN_W-1:0] bin;
    logic [SAMPLE_W-1:0] q;
    logic [SAMPLE_W-1:0] i;
  } entry_t;

  logic [3:0] command_take;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic               fetch_valid;
    logic               fetch_issued;  // settings read granted, data not yet back
    entry_t             fetch_entry;
    logic               fetch_load;
    logic               fetch_clk;

    logic               stage_valid;
    logic               stage_load;
    logic               stage_clk;
    lane_in_t           staged;

    logic               credit_pulse;
    logic [WINDOW_W-1:0] credit_left;  // window cycles left after the pulse cycle
    logic               credit_live;
    logic               send;
    logic               sent;
    logic               command_here;

    assign command_here = command_request && (command_channel == 2'(c));

    // FETCH REGISTER
    assign fetch_load = (!fetch_valid || read_valid[c]) && !fifo_empty[c];
    assign fifo_read[c] = fetch_load;

    // The dealer feeds the settings macros' pins, so its reset takes effect on a clock
    // edge only and no flop here changes between edges when the core reset asserts.
    always_ff @(posedge clk) begin
      if (!sync_rst_n) begin
        fetch_valid <= 1'b0;
        fetch_issued <= 1'b0;
      end else begin
        if (fetch_load) begin
          fetch_valid <= 1'b1;
        end else if (read_valid[c]) begin
          fetch_valid <= 1'b0;
        end

        if (read_grant[c]) begin
          fetch_issued <= 1'b1;
        end else if (read_valid[c]) begin
          fetch_issued <= 1'b0;
        end
      end
    end

    ptk_clock_gate u_fetch_gate (
      .clk         (clk),
      .enable      (fetch_load),
      .test_enable (scan_en),
      .gated_clk   (fetch_clk)
    );

    // Read only while fetch_valid is set, so it needs no reset
    always_ff @(posedge fetch_clk) begin
      fetch_entry <= fifo_data[c];
    end

    // SETTINGS READ
    // A read is only asked for while the staging register is empty, so the data can land
    // there three cycles after the grant. A pending command goes first.
    assign read_request[c] = fetch_valid && !fetch_issued && !stage_valid && !command_here;
    assign read_address[c] = {fetch_entry.bank, fetch_entry.bin};
    assign command_take[c] = command_here && !stage_valid && !fetch_issued;

    // STAGING REGISTER
    // It drives in_data directly. It is reloaded at the earliest on the edge that ends the
    // in_valid cycle, which is when the lane samples it.
    assign stage_load = read_valid[c] || command_take[c];

    ptk_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    // Read by the lane only with in_valid, so it needs no reset
    always_ff @(posedge stage_clk) begin
      if (read_valid[c]) begin
        staged <= '{
          settings:    read_data,
          command:     1'b0,
          bank:        fetch_entry.bank,
          last:        fetch_entry.last,
          chirp_count: fetch_entry.chirp_count,
          chirp_start: fetch_entry.chirp_start,
          bin:         fetch_entry.bin,
          q:           fetch_entry.q,
          i:           fetch_entry.i
        };
      end else begin
        staged <= '{
          settings:    '0,
          command:     1'b1,
          bank:        1'b0,
          last:        1'b0,
          chirp_count: '0,
          chirp_start: 1'b0,
          bin:         command_bin,
          q:           '0,
          i:           '0
        };
      end
    end

    assign in_data[c] = staged;

    // CREDITS
    // A credit can be answered only in the cycle its pulse leaves the register and in the
    // CREDIT_WINDOW-1 cycles after. The lane counts the same cycles and drops an unanswered
    // credit on the same edge, so an entry staged too late waits here for a fresh credit
    // instead of waiting for its slot inside the lane. A pulse that comes in the cycle of a
    // send or the one after was granted before the lane saw the entry, and both sides void it.
    assign credit_live = credit_pulse || (credit_left != '0);
    assign send = stage_valid && credit_live;

    always_ff @(posedge clk) begin
      if (!sync_rst_n) begin
        credit_pulse <= 1'b0;
        credit_left <= '0;
        stage_valid <= 1'b0;
        sent <= 1'b0;
      end else begin
        credit_pulse <= in_credit[c] && !send && !sent;
        if (send) begin
          credit_left <= '0;
        end else if (credit_pulse) begin
          credit_left <= WINDOW_W'(CREDIT_WINDOW - 1);
        end else if (credit_left != '0) begin
          credit_left <= credit_left - 1'b1;
        end
        sent <= send;
        if (stage_load) begin
          stage_valid <= 1'b1;
        end else if (send) begin
          stage_valid <= 1'b0;
        end
      end
    end

    // The lane grants no credit before the last one's window has closed.
    assert property (@(posedge clk) disable iff (sync_rst_n !== 1'b1)
                     credit_pulse |-> (credit_left == '0));

    assign in_valid[c] = sent;
  end

  assign command_accept = |command_take;

endmodule
