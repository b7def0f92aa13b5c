// Core reset release register

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // One stage only: the release is timed as a synchronous input, so that
  // every part starts its frame phase on the same CLK edge.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      rst_n_out <= 1'b0;
    end else begin
      rst_n_out <= 1'b1;
    end
  end

endmodule
