// Four-state reset check of barograph_chip, from an unknown start state

`timescale 1ns/1ps

module xprop_tb;

  localparam real PERIOD_NS = 10.0;
  localparam real SCLK_HALF_NS = 20.0;
  localparam real RESET_AT_NS = 28.0;
  localparam real RESET_LENGTH_NS = 2 * PERIOD_NS;
  // Judging starts one cycle into reset, because a clock gate's latch takes
  // its enable only while CLK is low and holds its start value until then
  localparam real JUDGE_FROM_NS = RESET_AT_NS + PERIOD_NS;

  logic CLK = 1'b0;
  logic RST_N = 1'b1;
  logic START = 1'b0;
  logic SCLK = 1'b0;
  logic CS_N = 1'b1;
  logic MOSI = 1'b0;
  logic SCAN_EN = 1'b0;
  logic TEST_MODE = 1'b0;
  wire MISO;
  wire ERROR;
  wire [1:0] P0_CODE;
  wire [6:0] P0_FINE;
  wire [1:0] P1_CODE;
  wire [6:0] P1_FINE;
  wire [1:0] P2_CODE;
  wire [6:0] P2_FINE;
  wire [1:0] P3_CODE;
  wire [6:0] P3_FINE;
  wire FCLK_S;
  wire FCLK_N;

  barograph_chip dut (
    .CLK(CLK),
    .RST_N(RST_N),
    .START(START),
    .SCLK(SCLK),
    .CS_N(CS_N),
    .MOSI(MOSI),
    .MISO(MISO),
    .ERROR(ERROR),
    .SCAN_EN(SCAN_EN),
    .TEST_MODE(TEST_MODE),
    .P0_CODE(P0_CODE),
    .P0_FINE(P0_FINE),
    .P1_CODE(P1_CODE),
    .P1_FINE(P1_FINE),
    .P2_CODE(P2_CODE),
    .P2_FINE(P2_FINE),
    .P3_CODE(P3_CODE),
    .P3_FINE(P3_FINE),
    .FCLK_S(FCLK_S),
    .FCLK_N(FCLK_N)
  );

  integer failures = 0;
  integer cycle = -1;
  bit released = 1'b0;
  bit miso_data_bit = 1'b0;

  // Icarus can give $isunknown of a concatenation as 1 when every bit is known
  function automatic bit unknown(input logic [63:0] value);
    return (^value) === 1'bx;
  endfunction

  task automatic fail(input string reason);
    if (failures < 20)
      $display("XPROP FAIL %s (%0.1f ns)", reason, $realtime);
    failures++;
  endtask

  always #(PERIOD_NS / 2.0) CLK = ~CLK;

  always @(posedge CLK)
    if (released)
      cycle++;

  wire [35:0] event_ports = {P0_CODE, P0_FINE, P1_CODE, P1_FINE, P2_CODE, P2_FINE, P3_CODE, P3_FINE};

  // Ports, judged in the middle of each CLK phase
  always @(CLK) begin
    #(PERIOD_NS / 4.0);
    if ($realtime >= JUDGE_FROM_NS) begin
      if (unknown({event_ports, ERROR, MISO, FCLK_S, FCLK_N}))
        fail($sformatf("unknown output: P %b ERROR %b MISO %b FCLK_S %b FCLK_N %b",
                       event_ports, ERROR, MISO, FCLK_S, FCLK_N));
      else if (event_ports !== '0 || ERROR !== 1'b0)
        fail($sformatf("event outputs or ERROR not 0 with no pin running: P %b ERROR %b", event_ports, ERROR));
      else if (MISO !== 1'b0 && !miso_data_bit)
        fail("MISO not 0 outside the data bits of a read");
      else if (cycle < 1 && (FCLK_S !== 1'b0 || FCLK_N !== 1'b0))
        fail("FCLK running before CLK edge 1");
      else if (cycle >= 1 && (FCLK_S !== CLK || FCLK_N !== CLK))
        fail("FCLK not following CLK from edge 1");
    end
  end

  // SPI read in mode 0, MOSI moving 5 ns after the falling SCLK edge
  task automatic spi_read(input logic [15:0] address, output logic [31:0] data);
    logic [31:0] header;
    header = {8'h03, address, 8'h00};
    data = 'x;
    #(SCLK_HALF_NS);
    CS_N = 1'b0;
    MOSI = header[31];
    #(SCLK_HALF_NS);
    for (int k = 1; k <= 64; k++) begin
      if (k >= 33)
        data[64 - k] = MISO;
      SCLK = 1'b1;
      if (k == 32)
        miso_data_bit = 1'b1;
      #(SCLK_HALF_NS);
      SCLK = 1'b0;
      #(5.0);
      MOSI = (k < 32) ? header[31 - k] : 1'b0;
      #(SCLK_HALF_NS - 5.0);
    end
    CS_N = 1'b1;
    #(2 * SCLK_HALF_NS);
    miso_data_bit = 1'b0;
  endtask

  task automatic expect_register(input string name, input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] data;
    spi_read(address, data);
    if (data !== expected)
      fail($sformatf("%s read 0x%08h, expected 0x%08h", name, data, expected));
    else
      $display("XPROP %s 0x%08h", name, data);
  endtask

  // Waveform from one cycle into reset
  initial begin
    string dump_file;
    if ($value$plusargs("dump=%s", dump_file)) begin
      $dumpfile(dump_file);
      #(JUDGE_FROM_NS);
      $dumpvars(0, dut);
    end
  end

  // Reset from an unknown state: RST_N low for exactly two cycles, released
  // 3 ns after a rising CLK edge
  initial begin
    #(RESET_AT_NS);
    RST_N = 1'b0;
    #(RESET_LENGTH_NS);
    RST_N = 1'b1;
    released = 1'b1;
    $display("XPROP reset released at %0.1f ns", $realtime);

    // The first frame may start 40 ns after the release
    #(40.0);
    expect_register("ID", 16'h0000, 32'h42415247);
    expect_register("STATUS", 16'h0002, 32'h0000_0000);
    expect_register("FLAGS", 16'h0003, 32'h0000_0000);
    expect_register("ERROR_ENABLE", 16'h0004, 32'h0001_FFFF);
    repeat (20)
      @(posedge CLK);

    $display("XPROP %0d cycles after release", cycle);
    if (failures == 0)
      $display("XPROP PASS");
    else
      $display("XPROP FAIL %0d failures", failures);
    $finish;
  end

endmodule
