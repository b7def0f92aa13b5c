// One-cycle merge of the sub-channel heads of a pin. While the pin runs,
// every head that is due or late is popped in its cycle. Of the due heads the
// one with the lowest fine residue is issued, ties going to the lower
// sub-channel, and the others are dropped. The loop back to the heads holds
// only registered bits and the small fine comparisons.

module merge #(
  parameter int SUBCH = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  flush,
  input  logic                  running,

  input  logic [SUBCH-1:0]      head_valid,
  input  logic [SUBCH-1:0]      head_due,
  input  logic [SUBCH-1:0]      head_late,
  input  logic [SUBCH-1:0][6:0] head_fine,
  input  logic [SUBCH-1:0][1:0] head_code,

  output logic [SUBCH-1:0]      pop,
  output logic [1:0]            issue_code,
  output logic [6:0]            issue_fine,
  output logic                  drop,
  output logic                  late
);

  logic [SUBCH-1:0] due;
  logic [SUBCH-1:0] stale;
  logic [SUBCH-1:0] win;
  logic [1:0]       pick_code;
  logic [6:0]       pick_fine;

  assign due = {SUBCH{running}} & head_valid & head_due;
  assign stale = {SUBCH{running}} & head_valid & head_late;
  assign pop = due | stale;

  // Earliest due head
  always_comb begin
    for (int i = 0; i < SUBCH; i++) begin
      win[i] = due[i];
      for (int j = 0; j < SUBCH; j++) begin
        if (j < i) begin
          win[i] = win[i] & (~due[j] | (head_fine[i] < head_fine[j]));
        end else if (j > i) begin
          win[i] = win[i] & (~due[j] | (head_fine[i] <= head_fine[j]));
        end
      end
    end
  end

  always_comb begin
    pick_code = '0;
    pick_fine = '0;
    for (int i = 0; i < SUBCH; i++) begin
      pick_code = pick_code | ({2{win[i]}} & head_code[i]);
      pick_fine = pick_fine | ({7{win[i]}} & head_fine[i]);
    end
  end

  assign drop = |(due & (due - SUBCH'(1)));
  assign late = |stale;

  // Issue register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_code <= '0;
      issue_fine <= '0;
    end else if (flush) begin
      issue_code <= '0;
      issue_fine <= '0;
    end else begin
      issue_code <= pick_code;
      issue_fine <= pick_fine;
    end
  end

endmodule
