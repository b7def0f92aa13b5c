// Gate-level stand-in for barograph_chip whose ERROR register has no reset

module barograph_chip (CLK, RST_N, START, SCLK, CS_N, MOSI, MISO, ERROR, SCAN_EN, TEST_MODE,
  P0_CODE, P0_FINE, P1_CODE, P1_FINE, P2_CODE, P2_FINE, P3_CODE, P3_FINE, FCLK_S, FCLK_N);

  input CLK;
  input RST_N;
  input START;
  input SCLK;
  input CS_N;
  input MOSI;
  input SCAN_EN;
  input TEST_MODE;
  output MISO;
  output ERROR;
  output [1:0] P0_CODE;
  output [6:0] P0_FINE;
  output [1:0] P1_CODE;
  output [6:0] P1_FINE;
  output [1:0] P2_CODE;
  output [6:0] P2_FINE;
  output [1:0] P3_CODE;
  output [6:0] P3_FINE;
  output FCLK_S;
  output FCLK_N;

  wire low;
  wire high;
  wire running;
  wire error_q;

  sg13g2_tielo u_tie_low (.L_LO(low));
  sg13g2_tiehi u_tie_high (.L_HI(high));

  // Forwarded clocks from edge 1, as in the design
  sg13g2_dfrbpq_1 u_run_reg (.Q(running), .CLK(CLK), .D(high), .RESET_B(RST_N));
  sg13g2_slgcp_1 u_fclk_gate (.GCLK(FCLK_S), .GATE(running), .CLK(CLK), .SCE(low));
  assign FCLK_N = FCLK_S;

  // The fault: the reset pin is tied off, so the register holds its start value
  sg13g2_dfrbpq_1 u_error_reg (.Q(error_q), .CLK(CLK), .D(error_q), .RESET_B(high));
  assign ERROR = error_q;

  assign MISO = low;
  assign P0_CODE = {2{low}};
  assign P0_FINE = {7{low}};
  assign P1_CODE = {2{low}};
  assign P1_FINE = {7{low}};
  assign P2_CODE = {2{low}};
  assign P2_FINE = {7{low}};
  assign P3_CODE = {2{low}};
  assign P3_FINE = {7{low}};

endmodule
