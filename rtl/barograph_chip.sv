// Barograph-ETG chip top: pad ring and core

module barograph_chip (
  input  logic CLK,
  input  logic RST_N,
  input  logic START,
  input  logic SCLK,
  input  logic CS_N,
  input  logic MOSI,
  output logic MISO,
  output logic ERROR,
  input  logic SCAN_EN,
  input  logic TEST_MODE,
  output logic [1:0] P0_CODE,
  output logic [6:0] P0_FINE,
  output logic [1:0] P1_CODE,
  output logic [6:0] P1_FINE,
  output logic [1:0] P2_CODE,
  output logic [6:0] P2_FINE,
  output logic [1:0] P3_CODE,
  output logic [6:0] P3_FINE,
  output logic FCLK_S,
  output logic FCLK_N
);

  // Core side of the pads
  logic clk;
  logic rst_n;
  logic start;
  logic sclk;
  logic cs_n;
  logic mosi;
  logic miso;
  logic error;
  logic scan_en;
  logic test_mode;
  logic [1:0] p0_code;
  logic [6:0] p0_fine;
  logic [1:0] p1_code;
  logic [6:0] p1_fine;
  logic [1:0] p2_code;
  logic [6:0] p2_fine;
  logic [1:0] p3_code;
  logic [6:0] p3_fine;
  logic fclk_s;
  logic fclk_n;

  barograph_core u_core (
    .clk(clk),
    .rst_n(rst_n),
    .start(start),
    .sclk(sclk),
    .cs_n(cs_n),
    .mosi(mosi),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .miso(miso),
    .error(error),
    .p0_code(p0_code),
    .p0_fine(p0_fine),
    .p1_code(p1_code),
    .p1_fine(p1_fine),
    .p2_code(p2_code),
    .p2_fine(p2_fine),
    .p3_code(p3_code),
    .p3_fine(p3_fine),
    .fclk_s(fclk_s),
    .fclk_n(fclk_n)
  );

  // South edge, west to east
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s0 ();
  sg13g2_IOPadOut16mA u_pad_p0_code_1 (.pad(P0_CODE[1]), .c2p(p0_code[1]));
  sg13g2_IOPadOut16mA u_pad_p0_code_0 (.pad(P0_CODE[0]), .c2p(p0_code[0]));
  sg13g2_IOPadOut16mA u_pad_p0_fine_6 (.pad(P0_FINE[6]), .c2p(p0_fine[6]));
  sg13g2_IOPadOut16mA u_pad_p0_fine_5 (.pad(P0_FINE[5]), .c2p(p0_fine[5]));
  sg13g2_IOPadOut16mA u_pad_p0_fine_4 (.pad(P0_FINE[4]), .c2p(p0_fine[4]));
  sg13g2_IOPadOut16mA u_pad_p0_fine_3 (.pad(P0_FINE[3]), .c2p(p0_fine[3]));
  sg13g2_IOPadOut16mA u_pad_p0_fine_2 (.pad(P0_FINE[2]), .c2p(p0_fine[2]));
  sg13g2_IOPadOut16mA u_pad_p0_fine_1 (.pad(P0_FINE[1]), .c2p(p0_fine[1]));
  sg13g2_IOPadOut16mA u_pad_p0_fine_0 (.pad(P0_FINE[0]), .c2p(p0_fine[0]));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();
  sg13g2_IOPadOut16mA u_pad_fclk_s (.pad(FCLK_S), .c2p(fclk_s));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s1 ();
  sg13g2_IOPadOut16mA u_pad_p1_code_1 (.pad(P1_CODE[1]), .c2p(p1_code[1]));
  sg13g2_IOPadOut16mA u_pad_p1_code_0 (.pad(P1_CODE[0]), .c2p(p1_code[0]));
  sg13g2_IOPadOut16mA u_pad_p1_fine_6 (.pad(P1_FINE[6]), .c2p(p1_fine[6]));
  sg13g2_IOPadOut16mA u_pad_p1_fine_5 (.pad(P1_FINE[5]), .c2p(p1_fine[5]));
  sg13g2_IOPadOut16mA u_pad_p1_fine_4 (.pad(P1_FINE[4]), .c2p(p1_fine[4]));
  sg13g2_IOPadOut16mA u_pad_p1_fine_3 (.pad(P1_FINE[3]), .c2p(p1_fine[3]));
  sg13g2_IOPadOut16mA u_pad_p1_fine_2 (.pad(P1_FINE[2]), .c2p(p1_fine[2]));
  sg13g2_IOPadOut16mA u_pad_p1_fine_1 (.pad(P1_FINE[1]), .c2p(p1_fine[1]));
  sg13g2_IOPadOut16mA u_pad_p1_fine_0 (.pad(P1_FINE[0]), .c2p(p1_fine[0]));
  (* keep *) sg13g2_IOPadVss u_pad_vss_s ();

  // North edge, west to east
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n0 ();
  sg13g2_IOPadOut16mA u_pad_p2_code_1 (.pad(P2_CODE[1]), .c2p(p2_code[1]));
  sg13g2_IOPadOut16mA u_pad_p2_code_0 (.pad(P2_CODE[0]), .c2p(p2_code[0]));
  sg13g2_IOPadOut16mA u_pad_p2_fine_6 (.pad(P2_FINE[6]), .c2p(p2_fine[6]));
  sg13g2_IOPadOut16mA u_pad_p2_fine_5 (.pad(P2_FINE[5]), .c2p(p2_fine[5]));
  sg13g2_IOPadOut16mA u_pad_p2_fine_4 (.pad(P2_FINE[4]), .c2p(p2_fine[4]));
  sg13g2_IOPadOut16mA u_pad_p2_fine_3 (.pad(P2_FINE[3]), .c2p(p2_fine[3]));
  sg13g2_IOPadOut16mA u_pad_p2_fine_2 (.pad(P2_FINE[2]), .c2p(p2_fine[2]));
  sg13g2_IOPadOut16mA u_pad_p2_fine_1 (.pad(P2_FINE[1]), .c2p(p2_fine[1]));
  sg13g2_IOPadOut16mA u_pad_p2_fine_0 (.pad(P2_FINE[0]), .c2p(p2_fine[0]));
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();
  sg13g2_IOPadOut16mA u_pad_fclk_n (.pad(FCLK_N), .c2p(fclk_n));
  sg13g2_IOPadOut16mA u_pad_p3_code_1 (.pad(P3_CODE[1]), .c2p(p3_code[1]));
  sg13g2_IOPadOut16mA u_pad_p3_code_0 (.pad(P3_CODE[0]), .c2p(p3_code[0]));
  sg13g2_IOPadOut16mA u_pad_p3_fine_6 (.pad(P3_FINE[6]), .c2p(p3_fine[6]));
  sg13g2_IOPadOut16mA u_pad_p3_fine_5 (.pad(P3_FINE[5]), .c2p(p3_fine[5]));
  sg13g2_IOPadOut16mA u_pad_p3_fine_4 (.pad(P3_FINE[4]), .c2p(p3_fine[4]));
  sg13g2_IOPadOut16mA u_pad_p3_fine_3 (.pad(P3_FINE[3]), .c2p(p3_fine[3]));
  sg13g2_IOPadOut16mA u_pad_p3_fine_2 (.pad(P3_FINE[2]), .c2p(p3_fine[2]));
  sg13g2_IOPadOut16mA u_pad_p3_fine_1 (.pad(P3_FINE[1]), .c2p(p3_fine[1]));
  sg13g2_IOPadOut16mA u_pad_p3_fine_0 (.pad(P3_FINE[0]), .c2p(p3_fine[0]));
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_n ();

  // West edge, south to north
  (* keep *) sg13g2_IOPadVss u_pad_vss_w ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();
  sg13g2_IOPadOut16mA u_pad_error (.pad(ERROR), .c2p(error));
  sg13g2_IOPadIn u_pad_scan_en (.pad(SCAN_EN), .p2c(scan_en));
  sg13g2_IOPadIn u_pad_test_mode (.pad(TEST_MODE), .p2c(test_mode));
  sg13g2_IOPadIn u_pad_rst_n (.pad(RST_N), .p2c(rst_n));
  sg13g2_IOPadIn u_pad_clk (.pad(CLK), .p2c(clk));
  sg13g2_IOPadIn u_pad_start (.pad(START), .p2c(start));
  sg13g2_IOPadIn u_pad_sclk (.pad(SCLK), .p2c(sclk));
  sg13g2_IOPadIn u_pad_cs_n (.pad(CS_N), .p2c(cs_n));
  sg13g2_IOPadIn u_pad_mosi (.pad(MOSI), .p2c(mosi));
  sg13g2_IOPadOut16mA u_pad_miso (.pad(MISO), .c2p(miso));
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w ();

  // East edge, south to north; the four sites next to the northeast corner stay empty
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();

endmodule
