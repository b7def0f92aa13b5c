// Scan shift through every chain of a barograph_chip netlist
`timescale 1ns/1ps

// The bond pads have no model of their own: a pad is a wire to its cell
module bondpad_70x70 (inout pad);
endmodule

module scan_shift_tb;

  localparam int CHAINS = 4;
  localparam int PATTERN = 256;
  localparam int MAX_CYCLES = 8192;
  localparam real SHIFT_PERIOD = 40.0;

  logic CLK = 1'b0;
  logic RST_N = 1'b0;
  logic SCAN_EN = 1'b1;
  logic TEST_MODE = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  wire MISO;
  wire ERROR;
  wire FCLK_S;
  wire FCLK_N;
  wire [1:0] P0_CODE, P1_CODE, P2_CODE, P3_CODE;
  wire [6:0] P0_FINE, P1_FINE, P2_FINE, P3_FINE;

  // Chains in the order of the specification's scan ports
  barograph_chip dut (
    .CLK(CLK),
    .RST_N(RST_N),
    .MOSI(scan_in[0]),
    .CS_N(scan_in[1]),
    .SCLK(scan_in[2]),
    .START(scan_in[3]),
    .SCAN_EN(SCAN_EN),
    .TEST_MODE(TEST_MODE),
    .MISO(MISO),
    .ERROR(ERROR),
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

  assign scan_out = {P2_CODE[0], P0_CODE[0], ERROR, MISO};

  always #(SHIFT_PERIOD / 2) CLK = ~CLK;

  int length [CHAINS];
  int longest;
  logic sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  initial begin
    int errors;
    int cycles;
    logic [31:0] lfsr [CHAINS];

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("SCAN_SHIFT FAIL: no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      longest = (length[chain] > longest) ? length[chain] : longest;
      lfsr[chain] = 32'h1ace_b00c ^ (chain * 32'h0101_0101);
    end

    // Reset with the clock running, then shift mode throughout
    repeat (3) @(negedge CLK);
    RST_N = 1'b1;
    repeat (3) @(negedge CLK);

    // A pseudo-random pattern into every chain at once, each bit driven after
    // the falling edge and every scan-out sampled just before the rising edge
    cycles = longest + PATTERN;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN_SHIFT FAIL: chains of %0d flops are longer than the bench allows", longest);
      $finish;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain][cycle] = lfsr[chain][0];
      end
      @(posedge CLK);
      #(SHIFT_PERIOD / 2 - 1.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
      end
      @(negedge CLK);
    end

    // Bit k leaves chain i after exactly length[i] shifts
    errors = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        if (seen[chain][bit_index + length[chain] - 1] !== sent[chain][bit_index]) begin
          wrong++;
        end
      end
      $display("chain %0d: %0d flops, %0d of %0d bits wrong", chain, length[chain], wrong, PATTERN);
      errors += wrong;
    end
    if (errors == 0) begin
      $display("SCAN_SHIFT PASS");
    end else begin
      $display("SCAN_SHIFT FAIL: %0d bits wrong", errors);
    end
    $finish;
  end

endmodule
