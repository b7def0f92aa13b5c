// Event FIFO of one sub-channel, whose head register faces the merge. The
// head carries registered due and late bits, computed a cycle ahead against
// the counter plus one for whichever entry will sit in the head next: the
// head itself, the oldest stored entry, or the incoming event when the FIFO
// is empty. A kept head can only become due, never late, because the merge
// retires every due or late head in its cycle.

module prefetch_fifo #(
  parameter int DEPTH = 6,
  parameter int COUNT_W = 3
) (
  // The assertions' disable makes Verilator count rst_n as a synchronous use.
  // verilator lint_off SYNCASYNCNET
  input  logic               clk,
  input  logic               rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic               flush,

  input  logic               in_valid,
  input  logic [39:0]        in_time,
  input  logic [1:0]         in_code,

  input  logic               pop,
  input  logic [32:0]        next_cycle,

  output logic               head_valid,
  output logic [6:0]         head_fine,
  output logic [1:0]         head_code,
  output logic               head_due,
  output logic               head_late,
  output logic [COUNT_W-1:0] held
);

  localparam int SLOTS = DEPTH - 1;
  localparam int POINTER_W = $clog2(SLOTS);
  localparam logic [POINTER_W-1:0] LAST_SLOT = POINTER_W'(SLOTS - 1);
  localparam logic [COUNT_W-1:0] FULL = COUNT_W'(SLOTS);

  logic [SLOTS-1:0][41:0] slot;
  logic [POINTER_W-1:0]   read_pointer;
  logic [POINTER_W-1:0]   write_pointer;
  logic [COUNT_W-1:0]     stored;
  logic [32:0]            head_coarse;

  logic        advance;
  logic        from_slot;
  logic        take;
  logic        bypass;
  logic        write;
  logic [41:0] candidate;
  logic        candidate_due;
  logic        candidate_late;

  assign advance = ~head_valid | pop;
  assign from_slot = advance & (stored != '0);
  assign take = (stored != '0) | in_valid;
  assign bypass = advance & (stored == '0) & in_valid;
  assign write = in_valid & ~bypass;

  assign candidate = (stored != '0) ? slot[read_pointer] : {in_code, in_time};
  assign candidate_due = (candidate[39:7] == next_cycle);
  assign candidate_late = $signed(candidate[39:7] - next_cycle) < 0;

  // Head
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_due <= 1'b0;
      head_late <= 1'b0;
    end else if (flush) begin
      head_valid <= 1'b0;
      head_due <= 1'b0;
      head_late <= 1'b0;
    end else if (advance) begin
      head_valid <= take;
      head_due <= take & candidate_due;
      head_late <= take & candidate_late;
    end else begin
      head_due <= (head_coarse == next_cycle);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_code <= '0;
      head_coarse <= '0;
      head_fine <= '0;
    end else if (advance & take) begin
      {head_code, head_coarse, head_fine} <= candidate;
    end
  end

  // Stored entries
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (write) begin
      slot[write_pointer] <= {in_code, in_time};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else if (flush) begin
      read_pointer <= '0;
      write_pointer <= '0;
      stored <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == LAST_SLOT) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (from_slot) begin
        read_pointer <= (read_pointer == LAST_SLOT) ? '0 : read_pointer + POINTER_W'(1);
      end
      stored <= stored + COUNT_W'(write) - COUNT_W'(from_slot);
    end
  end

  assign held = stored + COUNT_W'(head_valid);

  // Credits keep the FIFO from overflowing
  no_overflow : assert property (
    @(posedge clk) disable iff (!rst_n)
    write && !flush |-> stored != FULL || from_slot
  );

endmodule
