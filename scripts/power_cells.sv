// Register, latch and clock gate models for gate-level Verilator runs, after
// the functions in the kit's Liberty. The kit's own models take their clock
// and data through timing-check outputs, which Verilator leaves undriven.

module sg13g2_dfrbpq_1 (output logic Q, input logic CLK, D, RESET_B);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sg13g2_dfrbpq_2 (output logic Q, input logic CLK, D, RESET_B);
  sg13g2_dfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

module sg13g2_dfrbp_1 (output logic Q, Q_N, input logic CLK, D, RESET_B);
  sg13g2_dfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dfrbp_2 (output logic Q, Q_N, input logic CLK, D, RESET_B);
  sg13g2_dfrbp_1 u_flop (.Q(Q), .Q_N(Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B));
endmodule

// Scan flops
module sg13g2_sdfrbpq_1 (output logic Q, input logic CLK, D, RESET_B, SCD, SCE);
  sg13g2_dfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(SCE ? SCD : D), .RESET_B(RESET_B));
endmodule

module sg13g2_sdfrbpq_2 (output logic Q, input logic CLK, D, RESET_B, SCD, SCE);
  sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

module sg13g2_sdfrbp_1 (output logic Q, Q_N, input logic CLK, D, RESET_B, SCD, SCE);
  sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
  assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (output logic Q, Q_N, input logic CLK, D, RESET_B, SCD, SCE);
  sg13g2_sdfrbp_1 u_flop (.Q(Q), .Q_N(Q_N), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

// Clear and preset both low give Q high and Q_N low, as the Liberty says
module sg13g2_sdfbbp_1 (output logic Q, Q_N, input logic CLK, D, RESET_B, SET_B, SCD, SCE);
  logic state;
  always_ff @(posedge CLK or negedge RESET_B or negedge SET_B)
    if (!SET_B) state <= 1'b1;
    else if (!RESET_B) state <= 1'b0;
    else state <= SCE ? SCD : D;
  assign Q = state;
  assign Q_N = !RESET_B && !SET_B ? 1'b0 : ~state;
endmodule

// Latches
module sg13g2_dlhq_1 (output logic Q, input logic D, GATE);
  always_latch
    if (GATE) Q <= D;
endmodule

module sg13g2_dlhrq_1 (output logic Q, input logic D, GATE, RESET_B);
  always_latch
    if (!RESET_B) Q <= 1'b0;
    else if (GATE) Q <= D;
endmodule

module sg13g2_dlhr_1 (output logic Q, Q_N, input logic D, GATE, RESET_B);
  sg13g2_dlhrq_1 u_latch (.Q(Q), .D(D), .GATE(GATE), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

module sg13g2_dllrq_1 (output logic Q, input logic D, GATE_N, RESET_B);
  sg13g2_dlhrq_1 u_latch (.Q(Q), .D(D), .GATE(~GATE_N), .RESET_B(RESET_B));
endmodule

module sg13g2_dllr_1 (output logic Q, Q_N, input logic D, GATE_N, RESET_B);
  sg13g2_dlhrq_1 u_latch (.Q(Q), .D(D), .GATE(~GATE_N), .RESET_B(RESET_B));
  assign Q_N = ~Q;
endmodule

// Clock gates, with the enable latched while CLK is low
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, CLK, SCE);
  logic enable;
  always_latch
    if (!CLK) enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_lgcp_1 (output logic GCLK, input logic GATE, CLK);
  sg13g2_slgcp_1 u_gate (.GCLK(GCLK), .GATE(GATE), .CLK(CLK), .SCE(1'b0));
endmodule

// Pads, with the pad pin's direction from the Liberty, so that a port can
// drive an input pad
module sg13g2_IOPadIn (inout iovdd, iovss, vdd, vss, input logic pad, output logic p2c);
  assign p2c = pad;
endmodule

module sg13g2_IOPadOut16mA (inout iovdd, iovss, vdd, vss, output logic pad, input logic c2p);
  assign pad = c2p;
endmodule

// The flow's bond pads have no model of their own
module bondpad_70x70 (input logic pad);
endmodule
