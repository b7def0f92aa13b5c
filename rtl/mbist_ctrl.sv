// March C- over one pin's pair of SRAMs at a time, pins 0 to 3 in turn. The
// sequence state is broadcast to every collar, and bist_en selects the pair
// under test. Around each change of bist_en the macro enables stay low in the
// cycle before, the cycle of the change and the cycle after, as the macro's
// datasheet asks. The fail bits live in the collars and are cleared at start.

module mbist_ctrl (
  input  logic       clk,
  // The assertions' disable makes Verilator count rst_n as a synchronous use.
  // verilator lint_off SYNCASYNCNET
  input  logic       rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic       start,
  output logic       busy,
  output logic       done,

  output logic [3:0] bist_en,
  output logic       bist_men,
  output logic       bist_wen,
  output logic       bist_ren,
  output logic [9:0] bist_addr,
  output logic       bist_data,
  output logic       bist_expect,
  output logic       bist_clear
);

  typedef enum logic [2:0] {
    IDLE,
    SWITCH,
    SETTLE,
    RUN,
    DRAIN,
    RELEASE,
    COMPARE
  } phase_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;
  localparam logic [9:0] TOP_ADDR = 10'd1023;

  phase_t     phase;
  logic [1:0] pin;
  logic [2:0] element;
  logic       second_op;

  // March C- elements
  //   0: up (w0)   1: up (r0,w1)   2: up (r1,w0)
  //   3: down (r0,w1)   4: down (r1,w0)   5: up (r0)
  logic single_op;
  logic downward;
  logic write_op;
  logic address_last;
  logic element_last;

  assign single_op = (element == 3'd0) | (element == LAST_ELEMENT);
  assign downward = (element == 3'd3) | (element == 3'd4);
  assign write_op = (element == 3'd0) | (~single_op & second_op);
  assign address_last = downward ? (bist_addr == 10'd0) : (bist_addr == TOP_ADDR);
  assign element_last = single_op | second_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      pin <= '0;
      element <= '0;
      second_op <= 1'b0;
      bist_addr <= '0;
      done <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_clear <= (phase == IDLE) & start;
      case (phase)
        IDLE: begin
          if (start) begin
            phase <= SWITCH;
            pin <= '0;
            done <= 1'b0;
          end
        end
        SWITCH: begin
          phase <= SETTLE;
        end
        SETTLE: begin
          phase <= RUN;
          element <= '0;
          second_op <= 1'b0;
          bist_addr <= '0;
        end
        RUN: begin
          if (!element_last) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (!address_last) begin
              bist_addr <= downward ? bist_addr - 10'd1 : bist_addr + 10'd1;
            end else if (element == LAST_ELEMENT) begin
              phase <= DRAIN;
            end else begin
              element <= element + 3'd1;
              bist_addr <= ((element == 3'd2) | (element == 3'd3)) ? TOP_ADDR : 10'd0;
            end
          end
        end
        DRAIN: begin
          if (pin == 2'd3) begin
            phase <= RELEASE;
          end else begin
            phase <= SWITCH;
            pin <= pin + 2'd1;
          end
        end
        RELEASE: begin
          phase <= COMPARE;
        end
        // The collars compare the last read four cycles after its broadcast,
        // one cycle after RELEASE, so done waits for that fail bit.
        COMPARE: begin
          phase <= IDLE;
          done <= 1'b1;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Broadcast
  logic pair_enabled;

  assign busy = (phase != IDLE);
  assign pair_enabled = (phase == SWITCH) | (phase == SETTLE) | (phase == RUN) | (phase == DRAIN);

  always_comb begin
    bist_en = '0;
    bist_en[pin] = pair_enabled;
  end

  assign bist_men = (phase == RUN);
  assign bist_wen = bist_men & write_op;
  assign bist_ren = bist_men & ~write_op;
  assign bist_data = (element == 3'd1) | (element == 3'd3);
  assign bist_expect = (element == 3'd2) | (element == 3'd4);

  enables_low_before_switch : assert property (
    @(posedge clk) disable iff (!rst_n)
    (bist_en == $past(bist_en)) || (!bist_men && !$past(bist_men))
  );

  enables_low_after_switch : assert property (
    @(posedge clk) disable iff (!rst_n)
    ($past(bist_en) == $past(bist_en, 2)) || !bist_men
  );

endmodule
