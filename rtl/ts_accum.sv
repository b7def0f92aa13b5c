// Running time of one sub-channel. Each arriving record adds its delta to the
// 40-bit running time. An event record then leaves in the output register with
// that time, unless it falls in the cycle of the sub-channel's previous event,
// when it is dropped. A record whose loop marker is wrong stops the
// sub-channel, and every record after it is discarded.

module ts_accum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        record_valid,
  input  logic [31:0] record,
  input  logic        marker_expected,

  output logic [39:0] running_time,
  output logic        event_valid,
  output logic [1:0]  event_code,
  output logic        consumed,
  output logic        stopped,
  output logic        drop,
  output logic        image_error
);

  // We keep the fine steps left in the cycle of the previous event instead of
  // its cycle number, so that the same-cycle test is a short compare beside
  // the adder rather than behind it. It is 0 before the first event.
  logic [7:0]  room;
  logic [39:0] sum;
  logic        accepted;
  logic        is_event;
  logic        same_cycle;
  logic        keep;

  assign sum = running_time + 40'(record[28:0]);
  assign is_event = (record[30:29] != 2'b00);
  assign same_cycle = (record[28:8] == '0) & (record[7:0] < room);

  assign image_error = record_valid & ~stopped & (record[31] != marker_expected);
  assign accepted = record_valid & ~stopped & (record[31] == marker_expected);
  assign keep = accepted & is_event & ~same_cycle;
  assign drop = accepted & is_event & same_cycle;
  assign consumed = record_valid & ~keep;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_time <= '0;
      room <= '0;
      stopped <= 1'b0;
      event_valid <= 1'b0;
    end else if (flush) begin
      running_time <= '0;
      room <= '0;
      stopped <= 1'b0;
      event_valid <= 1'b0;
    end else begin
      event_valid <= keep;
      if (accepted) begin
        running_time <= sum;
      end
      if (keep) begin
        room <= 8'd128 - {1'b0, sum[6:0]};
      end else if (accepted) begin
        room <= same_cycle ? room - record[7:0] : 8'd0;
      end
      if (image_error) begin
        stopped <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_code <= '0;
    end else if (keep) begin
      event_code <= record[30:29];
    end
  end

endmodule
