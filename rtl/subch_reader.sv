// Record walk and read credits of one sub-channel. The reader asks for one
// record a cycle while it holds a credit, without waiting for data, and walks
// its index with the loop registers: back to LOOP_START from LOOP_END while
// jumps remain, else done after STREAM_END, else on by one. A credit leaves
// with each grant and returns when the record's FIFO entry is popped, or when
// the record takes no entry.

module subch_reader #(
  parameter int INDEX_W = 9,
  parameter int DEPTH = 6,
  parameter int COUNT_W = 3
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               enable,
  input  logic               active,

  input  logic [INDEX_W-1:0] loop_start,
  input  logic [INDEX_W-1:0] loop_end,
  input  logic [15:0]        loop_count,
  input  logic [INDEX_W-1:0] stream_end,

  input  logic               grant,
  input  logic               pop,
  input  logic               consumed,
  input  logic               stopped,
  input  logic [32:0]        running_coarse,
  input  logic [32:0]        next_cycle,
  input  logic [COUNT_W-1:0] held,

  output logic               request,
  output logic [INDEX_W-1:0] index,
  output logic               marker,
  output logic               loaded,
  output logic               ended
);

  localparam logic [COUNT_W-1:0] ALL_CREDITS = COUNT_W'(DEPTH);

  logic [15:0]        jumps;
  logic [COUNT_W-1:0] credits;
  logic               done;
  logic               paused;
  logic [32:0]        lead;
  logic               jump;

  assign lead = running_coarse - next_cycle + 33'd1;
  assign marker = (index == loop_end);
  assign jump = marker & (jumps != '0);
  assign request = active & ~done & ~stopped & ~paused & (credits != '0);

  // Walk
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      jumps <= '0;
      done <= 1'b1;
    end else if (flush) begin
      index <= '0;
      jumps <= loop_count;
      done <= ~enable;
    end else if (grant) begin
      if (jump) begin
        index <= loop_start;
        jumps <= jumps - 16'd1;
      end else if (index == stream_end) begin
        done <= 1'b1;
      end else begin
        index <= index + INDEX_W'(1);
      end
    end
  end

  // Credits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= ALL_CREDITS;
    end else if (flush) begin
      credits <= ALL_CREDITS;
    end else begin
      credits <= credits - COUNT_W'(grant) + COUNT_W'(pop) + COUNT_W'(consumed);
    end
  end

  // Pause while the running time leads the counter by 2^31 to 2^32 cycles.
  // The lead adds back the one that next_cycle is ahead, so the range is a
  // test of its two top bits and no magnitude compare sits on the path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      paused <= 1'b0;
    end else if (flush) begin
      paused <= 1'b0;
    end else begin
      paused <= ~lead[32] & lead[31];
    end
  end

  // Nothing is in flight when every credit is either free or held by an entry
  logic settled;

  assign settled = ({1'b0, credits} + {1'b0, held}) == {1'b0, ALL_CREDITS};
  assign loaded = settled & ((held == ALL_CREDITS) | done | stopped | paused);
  assign ended = (done | stopped) & (credits == ALL_CREDITS);

endmodule
