// Scan-out onto the functional pads in test mode

module test_mux (
  input  logic       test_mode,
  input  logic [3:0] func_out,
  output logic [3:0] pad_out
);

  // The chain tails do not exist before stitching. Each tie cell marks the
  // scan-out input of its mux, and the flow moves the tie's load onto the
  // chain's last flop by query. Explicit cells keep synthesis from folding it.
  for (genvar i = 0; i < 4; i++) begin : g_out
    logic scan_out;

    (* keep *) sg13g2_tielo u_tie (
      .L_LO(scan_out)
    );

    (* keep *) sg13g2_mux2_1 u_mux (
      .A0(func_out[i]),
      .A1(scan_out),
      .S(test_mode),
      .X(pad_out[i])
    );
  end

endmodule
