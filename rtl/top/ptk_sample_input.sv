// Sample input stage: skid register, chirp tagging and the bank swap point in the sample domain.
module ptk_sample_input
  import ptk_pkg::*;
#(
  localparam int ENTRY_W = LANE_IN_W - SETTINGS_W - 1
) (
  input  logic               clk,
  input  logic               rst_n,            // sample or core reset, asserted at once
  input  logic               sync_rst_n,       // the same, asserted and released on clk edges
  input  logic               chirp_rst_n,      // sample reset alone
  input  logic               bank_rst_n,       // core reset in this domain

  // SAMPLE LINK
  input  logic [31:0]        s_axis_tdata,
  input  logic [9:0]         s_axis_tuser,
  input  logic               s_axis_tvalid,
  input  logic               s_axis_tlast,
  output logic               s_axis_tready,

  // FROM THE CORE DOMAIN
  input  logic [3:0]         lane_ready,
  input  logic               swap_request,
  output logic               swap_acknowledge,

  // FIFO WRITE SIDES
  input  logic [3:0]         fifo_full,
  input  logic [3:0]         fifo_almost_full,
  output logic [3:0]         fifo_write,
  output logic [ENTRY_W-1:0] fifo_data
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

  logic [3:0] lane_ready_sync;
  logic       swap_request_sync;

  logic       accept;
  logic [1:0] channel;
  logic       write_fire;
  logic       next_valid;
  logic [1:0] next_channel;
  logic [3:0] full_next;

  logic               hold_valid;
  logic [1:0]         hold_channel;
  entry_t             hold_entry;

  logic [3:0]         start_pending;
  logic [CHIRP_W-1:0] chirp_count;      // chirps ended by s_axis_tlast since the sample reset
  logic [3:0]         start_now;
  logic [CHIRP_W-1:0] count_now;
  logic               chirp_start;
  logic               chirp_end;        // the sample taken at the last edge was an s_axis_tlast
  logic [3:0]         started;          // its channel, for any other sample

  logic bank;
  logic bank_now;
  logic swap_take;                      // the sample taken at the last edge applies the swap
  logic swap_wait;
  logic swap_waiting;

  // SYNCHRONIZERS
  ptk_sync #(.WIDTH(4)) u_lane_ready_sync (
    .clk   (clk),
    .rst_n (bank_rst_n),
    .d     (lane_ready),
    .q     (lane_ready_sync)
  );

  ptk_sync #(.WIDTH(1)) u_swap_sync (
    .clk   (clk),
    .rst_n (bank_rst_n),
    .d     (swap_request),
    .q     (swap_request_sync)
  );

  // SKID REGISTER
  assign accept = s_axis_tvalid && s_axis_tready;
  assign channel = s_axis_tuser[9:8];
  assign write_fire = hold_valid && !fifo_full[hold_channel];
  assign fifo_write = write_fire ? (4'b0001 << hold_channel) : 4'b0000;
  assign fifo_data = hold_entry;

  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      hold_valid <= 1'b0;
      hold_channel <= '0;
      hold_entry <= '0;
    end else begin
      hold_valid <= next_valid;
      if (accept) begin
        hold_channel <= channel;
        hold_entry <= '{
          bank:        bank_now,
          last:        s_axis_tlast,
          chirp_count: count_now,
          chirp_start: chirp_start,
          bin:         s_axis_tuser[7:0],
          q:           s_axis_tdata[31:16],
          i:           s_axis_tdata[15:0]
        };
      end
    end
  end

  // READY
  // Ready for the next cycle is low when the sample held then would find its FIFO full.
  // A read in the core domain can only free space, so the estimate errs on the safe side.
  // Only this register drops at once with a reset; it rises again only after the retimed
  // reset has released the registers that take the accepted sample.
  assign next_valid = accept || (hold_valid && !write_fire);
  assign next_channel = accept ? channel : hold_channel;
  assign full_next = fifo_full | (fifo_almost_full & fifo_write);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= sync_rst_n && (&lane_ready_sync) && !(next_valid && full_next[next_channel]);
    end
  end

  // TAKEN SAMPLE
  // accept falls at once with either reset, so it is registered here, in the retimed reset,
  // before the chirp and bank registers use it. Each of these flops holds one decision whose
  // other inputs are steady, so a reset near an edge can only leave that decision made or not.
  always_ff @(posedge clk or negedge sync_rst_n) begin
    if (!sync_rst_n) begin
      chirp_end <= 1'b0;
      started <= '0;
      swap_take <= 1'b0;
    end else begin
      chirp_end <= accept && s_axis_tlast;
      started <= (accept && !s_axis_tlast) ? (4'b0001 << channel) : 4'b0000;
      swap_take <= accept && s_axis_tlast && swap_request_sync && !swap_waiting && !swap_acknowledge;
    end
  end

  // CHIRP TAGGING
  // Every sample carries the index of its chirp, so a silent channel does not shift the
  // count of the others. The start flag marks each channel's first sample of a chirp. The
  // registers take each sample one edge late, and the next sample is stamped with the
  // values as they stand after it.
  assign start_now = chirp_end ? 4'b1111 : (start_pending & ~started);
  assign count_now = chirp_count + CHIRP_W'(chirp_end);
  assign chirp_start = start_now[channel];

  always_ff @(posedge clk or negedge chirp_rst_n) begin
    if (!chirp_rst_n) begin
      start_pending <= 4'b1111;
      chirp_count <= '0;
    end else begin
      start_pending <= start_now;
      chirp_count <= count_now;
    end
  end

  // BANK SWAP
  // The tlast sample still carries the old bank, and the bank register flips one edge after
  // it. The acknowledge waits until that sample has left the skid register, either into its
  // FIFO or dropped by a sample reset.
  assign bank_now = bank ^ swap_take;
  assign swap_waiting = swap_wait || swap_take;

  always_ff @(posedge clk or negedge bank_rst_n) begin
    if (!bank_rst_n) begin
      bank <= 1'b0;
      swap_wait <= 1'b0;
      swap_acknowledge <= 1'b0;
    end else begin
      bank <= bank_now;
      if (swap_waiting && (write_fire || !hold_valid)) begin
        swap_wait <= 1'b0;
        swap_acknowledge <= 1'b1;
      end else if (swap_take) begin
        swap_wait <= 1'b1;
      end else if (swap_acknowledge && !swap_request_sync) begin
        swap_acknowledge <= 1'b0;
      end
    end
  end

endmodule
