// Event output registers of one pin, placed by its pads

module out_stage (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       flush,
  input  logic [1:0] issue_code,
  input  logic [6:0] issue_fine,
  output logic [1:0] code,
  output logic [6:0] fine
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
      fine <= '0;
    end else if (flush) begin
      code <= '0;
      fine <= '0;
    end else begin
      code <= issue_code;
      fine <= issue_fine;
    end
  end

endmodule
