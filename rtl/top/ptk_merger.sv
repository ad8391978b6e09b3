// Result merger: picks the lanes' results round-robin, scales them and drives the result stream.
module ptk_merger
  import ptk_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // LANES
  input  logic [3:0]                  out_valid,
  input  logic [3:0][LANE_OUT_W-1:0]  out_data,
  output logic [3:0]                  out_credit,

  // SCALE REGISTER
  input  logic [15:0]                 disp_scale,
  input  logic [15:0]                 vel_scale,

  // RESULT STREAM
  output logic [63:0]                 m_axis_tdata,
  output logic                        m_axis_tvalid,
  output logic                        m_axis_tlast,
  input  logic                        m_axis_tready,

  // BOOKKEEPING
  output logic                        command_done,
  output logic                        returned,
  output logic                        returned_bank
);

  // Result fields that travel with the scaled values
  typedef struct packed {
    logic [1:0]         channel;
    logic [BIN_W-1:0]   bin;
    logic [CHIRP_W-1:0] chirp_count;
    logic               bank;
    logic               fault;
    logic               capped;
    logic               init;
    logic               gated;
    logic               last;
  } tag_t;

  logic [3:0]                 not_empty;
  logic [3:0][LANE_OUT_W-1:0] heads;
  logic [3:0]                 pop;
  logic                       result_taken;
  logic [1:0]                 last_pick;
  logic [1:0]                 pick;
  lane_out_t                  picked;
  logic                       advance;

  // Stage 0: picked result
  logic                       stage0_valid;
  tag_t                       stage0_tag;
  logic signed [23:0]         stage0_phase;
  logic signed [19:0]         stage0_rate;

  // Stage 1: partial products, one per scale nibble
  logic                       stage1_valid;
  tag_t                       stage1_tag;
  logic [3:0][27:0]           disp_part;
  logic [3:0][23:0]           vel_part;

  // Stage 2: products, shifted
  logic                       stage2_valid;
  tag_t                       stage2_tag;
  logic signed [39:0]         disp_product;
  logic signed [35:0]         vel_product;
  logic signed [24:0]         disp_shifted;
  logic signed [15:0]         vel_shifted;

  // Output
  logic [23:0]                displacement;
  logic [15:0]                velocity;
  logic [64:0]                result;   // {last, tdata}
  logic                       skid_valid;
  logic [64:0]                skid;
  logic                       output_fire;

  // RESULT FIFOS
  for (genvar l = 0; l < 4; l++) begin : g_lane
    ptk_result_fifo u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .scan_en    (scan_en),
      .out_valid  (out_valid[l]),
      .out_data   (out_data[l]),
      .out_credit (out_credit[l]),
      .pop        (pop[l]),
      .not_empty  (not_empty[l]),
      .head       (heads[l])
    );
  end

  // ARBITER
  // The whole pipeline stalls while the skid register is full.
  assign advance = !skid_valid;

  always_comb begin
    pick = last_pick;
    for (int k = 4; k >= 1; k--) begin
      if (not_empty[2'(last_pick + 2'(k))]) begin
        pick = 2'(last_pick + 2'(k));
      end
    end
  end

  assign pop = (advance && (|not_empty)) ? (4'b0001 << pick) : 4'b0000;
  assign picked = heads[pick];

  // Command completions stop here: they clear the command flag and are not sent out.
  assign command_done = (|pop) && picked.flags.command;
  assign result_taken = (|pop) && !picked.flags.command;

  // RETURN REPORT
  // The bank control sits in the south strip, across the die, so it hears of a returned
  // result one cycle after the result leaves its FIFO.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returned <= 1'b0;
      returned_bank <= 1'b0;
    end else begin
      returned <= result_taken;
      returned_bank <= picked.flags.bank;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_pick <= '0;
    end else if (|pop) begin
      last_pick <= pick;
    end
  end

  // PIPELINE VALIDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_valid <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (advance) begin
      stage0_valid <= result_taken;
      stage1_valid <= stage0_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // STAGE 0
  logic stage0_clk;

  ptk_clock_gate u_stage0_gate (
    .clk         (clk),
    .enable      (result_taken),
    .test_enable (scan_en),
    .gated_clk   (stage0_clk)
  );

  always_ff @(posedge stage0_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage0_tag <= '0;
      stage0_phase <= '0;
      stage0_rate <= '0;
    end else begin
      stage0_tag <= '{
        channel:     pick,
        bin:         picked.bin,
        chirp_count: picked.chirp_count,
        bank:        picked.flags.bank,
        fault:       picked.flags.fault,
        capped:      picked.flags.capped,
        init:        picked.flags.init,
        gated:       picked.flags.gated,
        last:        picked.flags.last
      };
      stage0_phase <= picked.phase[31:8];
      stage0_rate <= picked.rate[23:4];
    end
  end

  // STAGE 1
  // Each partial product is a 24x4 or 20x4 multiply, four rows deep; byte-wide ones
  // missed the period after placement. The scales come straight from the register file,
  // since a copy of them in stage 0 drew the velocity multiply south of the lanes.
  logic stage1_clk;

  ptk_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (advance && stage0_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_tag <= '0;
      disp_part <= '0;
      vel_part <= '0;
    end else begin
      stage1_tag <= stage0_tag;
      for (int k = 0; k < 4; k++) begin
        disp_part[k] <= 28'(stage0_phase) * 28'($signed({1'b0, disp_scale[4 * k +: 4]}));
        vel_part[k] <= 24'(stage0_rate) * 24'($signed({1'b0, vel_scale[4 * k +: 4]}));
      end
    end
  end

  // STAGE 2
  assign disp_product = 40'($signed(disp_part[0]))
                      + (40'($signed(disp_part[1])) <<< 4)
                      + (40'($signed(disp_part[2])) <<< 8)
                      + (40'($signed(disp_part[3])) <<< 12);
  assign vel_product = 36'($signed(vel_part[0]))
                     + (36'($signed(vel_part[1])) <<< 4)
                     + (36'($signed(vel_part[2])) <<< 8)
                     + (36'($signed(vel_part[3])) <<< 12);

  logic stage2_clk;

  ptk_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (advance && stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_tag <= '0;
      disp_shifted <= '0;
      vel_shifted <= '0;
    end else begin
      stage2_tag <= stage1_tag;
      disp_shifted <= 25'(disp_product >>> 15);
      vel_shifted <= 16'(vel_product >>> 20);
    end
  end

  // SATURATION AND LAYOUT
  // The velocity needs no saturation: with |rate| <= 2^19 and a scale below 2^16 the
  // shifted product always lies within 16 bits, so sat16 leaves it unchanged.
  always_comb begin
    if (disp_shifted > 25'sd8388607) begin
      displacement = 24'h7FFFFF;
    end else if (disp_shifted < -25'sd8388608) begin
      displacement = 24'h800000;
    end else begin
      displacement = disp_shifted[23:0];
    end
  end

  assign velocity = vel_shifted;

  assign result = {
    stage2_tag.last,
    stage2_tag.channel,
    stage2_tag.bin,
    stage2_tag.chirp_count,
    stage2_tag.bank,
    stage2_tag.fault,
    stage2_tag.capped,
    stage2_tag.init,
    stage2_tag.gated,
    1'b0,
    displacement,
    velocity
  };

  // OUTPUT SKID BUFFER
  // The output register feeds m_axis; the skid register catches the one result that
  // arrives in the cycle the stall takes effect.
  assign output_fire = advance && stage2_valid;

  logic output_load;
  logic output_clk;
  logic skid_clk;

  assign output_load = (!m_axis_tvalid || m_axis_tready) && (skid_valid || output_fire);

  ptk_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  ptk_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (output_fire && m_axis_tvalid && !m_axis_tready),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (!m_axis_tvalid || m_axis_tready) begin
      m_axis_tvalid <= skid_valid || output_fire;
      skid_valid <= 1'b0;
    end else if (output_fire) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      {m_axis_tlast, m_axis_tdata} <= '0;
    end else begin
      {m_axis_tlast, m_axis_tdata} <= skid_valid ? skid : result;
    end
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid <= '0;
    end else begin
      skid <= result;
    end
  end

endmodule
