`timescale 1ns/1ps
module ptk_reset_x_tb;

  // SETTINGS
  localparam real CORE_PERIOD = 8.333;
  localparam real SMP_PERIOD = 25.0;
  localparam real RING_PERIOD = 50.0;
  localparam real RESET_MIN = 200.0;
  localparam real SWEEP_WAIT = 4000.0;           // past the lanes' initialization sweep of about 260 core cycles
  localparam real GAP = 1000.0;
  localparam int  CONTROLS = 4;

  // CLOCKS
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #2.9;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  // Inputs are known from the start and the host holds m_axis_tready low, so nothing in the
  // output stage is loaded from outside while it leaves reset.
  logic        core_rst_n = 1'b0;
  logic        smp_rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [11:0] scan_out;

  ptk_top dut (
    .smp_clk        (smp_clk),
    .smp_rst_n      (smp_rst_n),
    .s_axis_tdata   (32'd0),
    .s_axis_tuser   (10'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (12'd0),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS
  wire logic [CONTROLS-1:0] controls = {ring_out_valid, m_axis_tlast, m_axis_tvalid, s_axis_tready};
  string names [CONTROLS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "ring_out_valid"};

  bit  checking = 1'b0;
  real check_from = 0.0;
  int  unknown_count [CONTROLS];
  real first_unknown [CONTROLS];
  int  rises [CONTROLS];
  real first_rise [CONTROLS];

  function automatic void judge();
    for (int k = 0; k < CONTROLS; k++)
      if ($isunknown(controls[k])) begin
        if (unknown_count[k] == 0) begin
          first_unknown[k] = $realtime;
          $display("UNKNOWN %0.3f ns %s = %b", $realtime, names[k], controls[k]);
        end
        unknown_count[k]++;
      end
  endfunction

  // Zero-delay cells can pass an X inside one time step, so the value is judged 1 ps after it changes
  always @(controls)
    if (checking) begin
      #0.001;
      judge();
    end

  logic [CONTROLS-1:0] previous = '0;

  always @(controls) begin
    for (int k = 0; k < CONTROLS; k++)
      if (checking && controls[k] === 1'b1 && previous[k] !== 1'b1) begin
        if (rises[k] == 0)
          first_rise[k] = $realtime;
        rises[k]++;
      end
    previous = controls;
  end

  // RESETS
  // All three together from power-up, then each alone, every one for exactly its minimum length
  task automatic pulse(input string which);
    case (which)
      "core": core_rst_n = 1'b0;
      "smp": smp_rst_n = 1'b0;
      default: ring_rst_n = 1'b0;
    endcase
    $display("RESET %s_rst_n low at %0.3f ns for %0.1f ns", which, $realtime, RESET_MIN);
    #(RESET_MIN);
    case (which)
      "core": core_rst_n = 1'b1;
      "smp": smp_rst_n = 1'b1;
      default: ring_rst_n = 1'b1;
    endcase
    judge();
  endtask

  initial begin
    real run_end;
    foreach (unknown_count[k]) begin
      unknown_count[k] = 0;
      rises[k] = 0;
    end
    $display("RESET core_rst_n, smp_rst_n and ring_rst_n low at 0.000 ns for %0.1f ns", RESET_MIN);
    #(RESET_MIN);
    check_from = $realtime;
    checking = 1'b1;
    judge();
    {core_rst_n, smp_rst_n, ring_rst_n} = 3'b111;
    #(SWEEP_WAIT);
    pulse("core");
    #(SWEEP_WAIT);
    pulse("smp");
    #(GAP);
    pulse("ring");
    #(GAP);
    judge();
    run_end = $realtime;

    for (int k = 0; k < CONTROLS; k++) begin
      if (unknown_count[k] == 0)
        $display("CHECK %s known from %0.3f to %0.3f ns, %0d rises, PASS", names[k], check_from, run_end, rises[k]);
      else
        $display("CHECK %s unknown at %0d checks, first at %0.3f ns, FAIL", names[k], unknown_count[k],
                 first_unknown[k]);
    end
    if (rises[0] > 0)
      $display("NOTE s_axis_tready first high at %0.3f ns", first_rise[0]);
    $display("RESET X DONE");
    $finish;
  end

endmodule
