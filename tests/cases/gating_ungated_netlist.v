// Gate-level stand-in for barograph_chip: one of four CLK flops behind a gate,
// one flop on SCLK through the SPI clock mux and one on a divided clock

module barograph_chip (CLK, SCLK, TEST_MODE, RST_N, Q);

  input CLK;
  input SCLK;
  input TEST_MODE;
  input RST_N;
  output [5:0] Q;

  wire low;
  wire high;
  wire gated_clk;
  wire spi_clk;
  wire divided_clk;
  wire divided_clk_n;

  sg13g2_tielo u_tie_low (.L_LO(low));
  sg13g2_tiehi u_tie_high (.L_HI(high));

  // Three flops straight on CLK
  sg13g2_dfrbpq_1 u_ungated_0 (.Q(Q[0]), .CLK(CLK), .D(high), .RESET_B(RST_N));
  sg13g2_dfrbpq_1 u_ungated_1 (.Q(Q[1]), .CLK(CLK), .D(Q[0]), .RESET_B(RST_N));
  sg13g2_dfrbpq_1 u_ungated_2 (.Q(Q[2]), .CLK(CLK), .D(Q[1]), .RESET_B(RST_N));

  // One behind a gate
  sg13g2_slgcp_1 u_gate (.GCLK(gated_clk), .GATE(Q[0]), .CLK(CLK), .SCE(low));
  sg13g2_dfrbpq_1 u_gated (.Q(Q[3]), .CLK(gated_clk), .D(Q[2]), .RESET_B(RST_N));

  // One on SCLK, which does not count
  sg13g2_mux2_2 u_spi_clk_mux (.X(spi_clk), .A0(SCLK), .A1(CLK), .S(TEST_MODE));
  sg13g2_dfrbpq_1 u_spi (.Q(Q[4]), .CLK(spi_clk), .D(Q[3]), .RESET_B(RST_N));

  // The fault: a clock divided by a flop
  sg13g2_inv_1 u_divider_inv (.Y(divided_clk_n), .A(divided_clk));
  sg13g2_dfrbpq_1 u_divider (.Q(divided_clk), .CLK(CLK), .D(divided_clk_n), .RESET_B(RST_N));
  sg13g2_dfrbpq_1 u_divided (.Q(Q[5]), .CLK(divided_clk), .D(Q[4]), .RESET_B(RST_N));

endmodule
