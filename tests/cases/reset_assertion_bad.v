module reset_assertion_bad(core_clk, smp_clk, rst_n, data_in);
  input core_clk;
  input smp_clk;
  input rst_n;
  input data_in;
  wire high;
  wire low;
  wire stage1;
  wire flush_n;
  wire pointer;
  wire load;
  wire fetch_clk;
  wire valid_next;
  wire fetch_valid;
  wire fetch_entry;
  wire credit_next;
  wire credit;
  wire pointer_seen;
  sg13g2_tiehi tie_high (
    .L_HI(high)
  );
  sg13g2_tielo tie_low (
    .L_LO(low)
  );
  sg13g2_dfrbpq_1 \u_reset.stage1$_DFF_PN0_  (
    .CLK(core_clk),
    .D(high),
    .RESET_B(rst_n),
    .Q(stage1)
  );
  sg13g2_dfrbpq_1 \u_reset.stage2$_DFF_PN0_  (
    .CLK(core_clk),
    .D(stage1),
    .RESET_B(rst_n),
    .Q(flush_n)
  );
  sg13g2_dfrbpq_1 \u_fifo.rd_pointer$_DFF_PN0_  (
    .CLK(core_clk),
    .D(data_in),
    .RESET_B(flush_n),
    .Q(pointer)
  );
  sg13g2_nand2_1 load_gate (
    .A(pointer),
    .B(data_in),
    .Y(load)
  );
  sg13g2_mux2_1 valid_gate (
    .A0(fetch_valid),
    .A1(data_in),
    .S(pointer),
    .X(valid_next)
  );
  sg13g2_dfrbpq_1 \u_dealer.fetch_valid$_DFF_PP_  (
    .CLK(core_clk),
    .D(valid_next),
    .RESET_B(high),
    .Q(fetch_valid)
  );
  sg13g2_slgcp_1 \u_dealer.u_fetch_gate.u_cell  (
    .CLK(core_clk),
    .GATE(load),
    .SCE(low),
    .GCLK(fetch_clk)
  );
  sg13g2_dfrbpq_1 \u_dealer.fetch_entry$_DFF_PP_  (
    .CLK(fetch_clk),
    .D(data_in),
    .RESET_B(high),
    .Q(fetch_entry)
  );
  sg13g2_and2_1 credit_gate (
    .A(flush_n),
    .B(pointer),
    .X(credit_next)
  );
  sg13g2_dfrbpq_1 \u_dealer.credit$_DFF_PP_  (
    .CLK(core_clk),
    .D(credit_next),
    .RESET_B(high),
    .Q(credit)
  );
  sg13g2_dfrbpq_1 \u_input.pointer_sync$_DFF_PP_  (
    .CLK(smp_clk),
    .D(pointer),
    .RESET_B(high),
    .Q(pointer_seen)
  );
endmodule
