// START capture and run broadcast. The phase bit counts cycles from the
// release of the core reset, so the capture register loads on edges 2, 4, 6
// and so on, the second edge of the two cycles for which the card holds START.
// The run pulse follows on the next, odd edge.

module start_ctrl (
  input  logic clk,
  // The assertion's disable makes Verilator count rst_n as a synchronous use.
  // verilator lint_off SYNCASYNCNET
  input  logic rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic start,
  output logic run
);

  logic even_edge;
  logic start_capture;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      even_edge <= 1'b0;
      start_capture <= 1'b0;
      run <= 1'b0;
    end else begin
      even_edge <= ~even_edge;
      if (even_edge) begin
        start_capture <= start;
      end
      run <= start_capture & ~even_edge;
    end
  end

  capture_on_even_edges : assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(even_edge) || (start_capture == $past(start_capture))
  );

endmodule
