`timescale 1ns/1ps
module ptk_scan_tb;

  // SETTINGS
  localparam int  CHAINS = 12;
  localparam real SHIFT_PERIOD = 40.0;           // 25 MHz on all three clocks

  // chains 0 to 9 shift on core_clk, 10 on smp_clk, 11 on ring_clk
  localparam logic [CHAINS-1:0] SMP_CHAINS = 12'b0100_0000_0000;
  localparam logic [CHAINS-1:0] RING_CHAINS = 12'b1000_0000_0000;
  localparam logic [CHAINS-1:0] CORE_CHAINS = ~(SMP_CHAINS | RING_CHAINS);

  int    cycles = 0;
  int    seed = 1;
  string trace_path = "scan_trace.txt";

  // CLOCKS
  // The three clocks run apart in phase, so a chain that mixed domains would not line up
  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic ring_clk = 1'b0;

  initial forever #(SHIFT_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #7.0;
    forever #(SHIFT_PERIOD / 2.0) smp_clk = ~smp_clk;
  end

  initial begin
    #13.0;
    forever #(SHIFT_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // DESIGN
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic        s_axis_tready;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic [11:0] scan_in = '0;
  logic [11:0] scan_out;

  // resets held high, or the chains are cleared
  ptk_top dut (
    .smp_clk        (smp_clk),
    .smp_rst_n      (1'b1),
    .s_axis_tdata   (32'd0),
    .s_axis_tuser   (10'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .core_clk       (core_clk),
    .core_rst_n     (1'b1),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b0),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // PATTERNS
  // One 31-bit LFSR a chain, each from its own start, so chains that were crossed show up
  logic [30:0] lfsr [CHAINS];
  string       sent [CHAINS];
  string       seen [CHAINS];
  int          done [CHAINS];

  function automatic logic [30:0] lfsr_next(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Before edge n of its clock a chain's output is sampled and its input set, so an output
  // equals the input of L cycles earlier on a chain of L flops.
  task automatic shift_step(input int chain);
    if (done[chain] < cycles) begin
      seen[chain] = {seen[chain], $sformatf("%b", scan_out[chain])};
      scan_in[chain] = lfsr[chain][0];
      sent[chain] = {sent[chain], $sformatf("%b", lfsr[chain][0])};
      lfsr[chain] = lfsr_next(lfsr[chain]);
      done[chain]++;
    end
  endtask

  always @(negedge core_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (CORE_CHAINS[chain])
        shift_step(chain);

  always @(negedge smp_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (SMP_CHAINS[chain])
        shift_step(chain);

  always @(negedge ring_clk)
    for (int chain = 0; chain < CHAINS; chain++)
      if (RING_CHAINS[chain])
        shift_step(chain);

  function automatic bit all_done();
    foreach (done[chain])
      if (done[chain] < cycles)
        return 1'b0;
    return 1'b1;
  endfunction

  // RUN
  initial begin
    int trace;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("trace=%s", trace_path));
    if (cycles <= 0)
      $fatal(1, "no shift length given (+cycles=N)");
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 31'(32'h9E37_79B9 * (chain + 1) + 32'h7F4A_7C15 * seed);
      if (lfsr[chain] == '0)
        lfsr[chain] = 31'h1;
      repeat (64)
        lfsr[chain] = lfsr_next(lfsr[chain]);
      sent[chain] = "";
      seen[chain] = "";
      done[chain] = 0;
    end

    while (!all_done())
      #(SHIFT_PERIOD);
    trace = $fopen(trace_path, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", trace_path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fdisplay(trace, "chain %0d in %s", chain, sent[chain]);
      $fdisplay(trace, "chain %0d out %s", chain, seen[chain]);
    end
    $fclose(trace);
    $display("SHIFT DONE %0d cycles on %0d chains", cycles, CHAINS);
    $finish;
  end

  // a stalled clock or a hung run never ends quietly
  initial begin
    #(SHIFT_PERIOD * 10.0);
    #(SHIFT_PERIOD * real'(cycles + 100));
    $fatal(1, "shift did not finish");
  end

endmodule
