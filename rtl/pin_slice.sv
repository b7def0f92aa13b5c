// One pin: its two record SRAMs, SUBCH_PER_PIN sub-channel datapaths, the
// merge and the output stage. Sub-channel s lives in SRAM s mod 2, region
// s div 2. Records flow from an SRAM's read-data register through the
// sub-channel's ts_accum into its prefetch FIFO, and the merge issues at most
// one head a cycle into the output stage.

module pin_slice #(
  parameter int SUBCH_PER_PIN = barograph_pkg::SUBCH_PER_PIN
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic        acc_sram,
  input  logic [10:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic        acc_refused,
  output logic [31:0] acc_rdata,

  input  logic        cmd_arm,
  input  logic        cmd_stop,
  input  logic        run,
  input  logic [3:0]  flag_clear,
  input  logic        bist_busy,
  output logic [1:0]  state,
  output logic [3:0]  flags,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail,

  output logic [1:0]  code,
  output logic [6:0]  fine
);

  localparam int SUBCH = SUBCH_PER_PIN;
  localparam int INDEX_W = barograph_pkg::index_width(SUBCH);
  localparam int DEPTH = barograph_pkg::FIFO_DEPTH;
  localparam int COUNT_W = $clog2(DEPTH + 1);
  localparam int GROUP = (SUBCH + 1) / 2;
  localparam int SELECT_W = (GROUP > 1) ? $clog2(GROUP) : 1;
  localparam int TAG_W = SELECT_W + 2;

  // Pin clock
  logic pin_clk;
  logic pin_gate_enable;

  // Gates open in reset, so that gated flops see clock edges there
  cg_cell u_pin_gate (
    .clk(clk),
    .enable(pin_gate_enable | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(pin_clk)
  );

  // Control
  logic [32:0]                   next_cycle;
  logic                          flush;
  logic                          active;
  logic                          running;
  logic [SUBCH-1:0]              subch_enable;
  logic [SUBCH-1:0][INDEX_W-1:0] loop_start;
  logic [SUBCH-1:0][INDEX_W-1:0] loop_end;
  logic [SUBCH-1:0][15:0]        loop_count;
  logic [SUBCH-1:0][INDEX_W-1:0] stream_end;
  logic [SUBCH-1:0]              subch_gate_enable;
  logic [1:0]                    sram_access;
  logic [1:0]                    sram_return;
  logic [1:0][31:0]              sram_rdata;
  logic [1:0]                    sram_busy;
  logic [1:0]                    collar_busy;

  // Sub-channels
  logic [SUBCH-1:0]              request;
  logic [SUBCH-1:0]              grant;
  logic [SUBCH-1:0][INDEX_W-1:0] index;
  logic [SUBCH-1:0]              marker;
  logic [SUBCH-1:0]              record_valid;
  logic [SUBCH-1:0][31:0]        record;
  logic [SUBCH-1:0]              marker_expected;
  logic [SUBCH-1:0][39:0]        running_time;
  logic [SUBCH-1:0]              event_valid;
  logic [SUBCH-1:0][1:0]         event_code;
  logic [SUBCH-1:0]              consumed;
  logic [SUBCH-1:0]              stopped;
  logic [SUBCH-1:0]              accum_drop;
  logic [SUBCH-1:0]              accum_image;
  logic [SUBCH-1:0]              loaded;
  logic [SUBCH-1:0]              ended;
  logic [SUBCH-1:0][COUNT_W-1:0] held;
  logic [SUBCH-1:0]              head_valid;
  logic [SUBCH-1:0]              head_due;
  logic [SUBCH-1:0]              head_late;
  logic [SUBCH-1:0][6:0]         head_fine;
  logic [SUBCH-1:0][1:0]         head_code;
  logic [SUBCH-1:0]              pop;

  // Merge
  logic [1:0] issue_code;
  logic [6:0] issue_fine;
  logic       merge_drop;
  logic       merge_late;

  pin_ctrl #(
    .SUBCH(SUBCH),
    .INDEX_W(INDEX_W)
  ) u_ctrl (
    .clk(pin_clk),
    .rst_n(rst_n),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_sram(acc_sram),
    .acc_select(acc_addr[10]),
    .acc_offset(acc_addr[5:0]),
    .acc_wdata(acc_wdata[15:0]),
    .acc_done(acc_done),
    .acc_refused(acc_refused),
    .acc_rdata(acc_rdata),
    .sram_access(sram_access),
    .sram_return(sram_return),
    .sram_rdata(sram_rdata),
    .cmd_arm(cmd_arm),
    .cmd_stop(cmd_stop),
    .run(run),
    .flag_clear(flag_clear),
    .bist_busy(bist_busy),
    .state(state),
    .flags(flags),
    .loaded(loaded),
    .ended(ended),
    .issue_busy(issue_code != 2'b00),
    .drop(merge_drop | (|accum_drop)),
    .late(merge_late),
    .image(|accum_image),
    .next_cycle(next_cycle),
    .flush(flush),
    .active(active),
    .running(running),
    .subch_enable(subch_enable),
    .loop_start(loop_start),
    .loop_end(loop_end),
    .loop_count(loop_count),
    .stream_end(stream_end),
    .bist_en(bist_en),
    .bist_clear(bist_clear),
    .sram_busy(sram_busy),
    .collar_busy(collar_busy),
    .pin_gate_enable(pin_gate_enable),
    .subch_gate_enable(subch_gate_enable)
  );

  // SRAMs, each with the sub-channels s = 2 * j + m
  for (genvar m = 0; m < 2; m++) begin : g_sram
    localparam int MEMBERS = (SUBCH - m + 1) / 2;

    logic [MEMBERS-1:0]              member_request;
    logic [MEMBERS-1:0]              member_grant;
    logic [MEMBERS-1:0][INDEX_W-1:0] member_index;
    logic [MEMBERS-1:0]              member_marker;
    logic [MEMBERS-1:0][39:0]        member_time;

    logic             write;
    logic             read;
    logic [9:0]       addr;
    logic [31:0]      wdata;
    logic [TAG_W-1:0] tag;
    logic [31:0]      rdata;
    logic             rdata_valid;
    logic [TAG_W-1:0] rdata_tag;

    logic             a_bist_en;
    logic             a_bist_men;
    logic             a_bist_wen;
    logic             a_bist_ren;
    logic [9:0]       a_bist_addr;
    logic [31:0]      a_bist_din;

    for (genvar j = 0; j < MEMBERS; j++) begin : g_member
      assign member_request[j] = request[2 * j + m];
      assign member_index[j] = index[2 * j + m];
      assign member_marker[j] = marker[2 * j + m];
      assign member_time[j] = running_time[2 * j + m];
      assign grant[2 * j + m] = member_grant[j];
      assign record_valid[2 * j + m] = rdata_valid & ~rdata_tag[TAG_W-1] & (rdata_tag[SELECT_W:1] == SELECT_W'(j));
      assign record[2 * j + m] = rdata;
      assign marker_expected[2 * j + m] = rdata_tag[0];
    end

    read_arbiter #(
      .SUBCH(MEMBERS),
      .INDEX_W(INDEX_W),
      .SELECT_W(SELECT_W)
    ) u_arbiter (
      .clk(pin_clk),
      .rst_n(rst_n),
      .access(sram_access[m]),
      .access_write(acc_write),
      .access_addr(acc_addr[9:0]),
      .access_wdata(acc_wdata),
      .request(member_request),
      .index(member_index),
      .marker(member_marker),
      .running_time(member_time),
      .grant(member_grant),
      .write(write),
      .read(read),
      .addr(addr),
      .wdata(wdata),
      .tag(tag)
    );

    sram_wrap #(
      .TAG_W(TAG_W)
    ) u_sram (
      .clk(pin_clk),
      .rst_n(rst_n),
      .flush(flush),
      .write(write),
      .read(read),
      .addr(addr),
      .wdata(wdata),
      .tag(tag),
      .bist_en(a_bist_en),
      .bist_men(a_bist_men),
      .bist_wen(a_bist_wen),
      .bist_ren(a_bist_ren),
      .bist_addr(a_bist_addr),
      .bist_din(a_bist_din),
      .rdata(rdata),
      .rdata_valid(rdata_valid),
      .rdata_tag(rdata_tag),
      .busy(sram_busy[m])
    );

    mbist_collar u_collar (
      .clk(pin_clk),
      .rst_n(rst_n),
      .bist_en(bist_en),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .rdata(rdata),
      .a_bist_en(a_bist_en),
      .a_bist_men(a_bist_men),
      .a_bist_wen(a_bist_wen),
      .a_bist_ren(a_bist_ren),
      .a_bist_addr(a_bist_addr),
      .a_bist_din(a_bist_din),
      .fail(bist_fail[m]),
      .busy(collar_busy[m])
    );

    assign sram_return[m] = rdata_valid & rdata_tag[TAG_W-1];
    assign sram_rdata[m] = rdata;
  end

  // Sub-channel datapaths
  for (genvar s = 0; s < SUBCH; s++) begin : g_subch
    logic subch_clk;

    cg_cell u_subch_gate (
      .clk(clk),
      .enable(subch_gate_enable[s] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(subch_clk)
    );

    subch_reader #(
      .INDEX_W(INDEX_W),
      .DEPTH(DEPTH),
      .COUNT_W(COUNT_W)
    ) u_reader (
      .clk(subch_clk),
      .rst_n(rst_n),
      .flush(flush),
      .enable(subch_enable[s]),
      .active(active),
      .loop_start(loop_start[s]),
      .loop_end(loop_end[s]),
      .loop_count(loop_count[s]),
      .stream_end(stream_end[s]),
      .grant(grant[s]),
      .pop(pop[s]),
      .consumed(consumed[s]),
      .stopped(stopped[s]),
      .running_coarse(running_time[s][39:7]),
      .next_cycle(next_cycle),
      .held(held[s]),
      .request(request[s]),
      .index(index[s]),
      .marker(marker[s]),
      .loaded(loaded[s]),
      .ended(ended[s])
    );

    ts_accum u_accum (
      .clk(subch_clk),
      .rst_n(rst_n),
      .flush(flush),
      .record_valid(record_valid[s]),
      .record(record[s]),
      .marker_expected(marker_expected[s]),
      .running_time(running_time[s]),
      .event_valid(event_valid[s]),
      .event_code(event_code[s]),
      .consumed(consumed[s]),
      .stopped(stopped[s]),
      .drop(accum_drop[s]),
      .image_error(accum_image[s])
    );

    prefetch_fifo #(
      .DEPTH(DEPTH),
      .COUNT_W(COUNT_W)
    ) u_fifo (
      .clk(subch_clk),
      .rst_n(rst_n),
      .flush(flush),
      .in_valid(event_valid[s]),
      .in_time(running_time[s]),
      .in_code(event_code[s]),
      .pop(pop[s]),
      .next_cycle(next_cycle),
      .head_valid(head_valid[s]),
      .head_fine(head_fine[s]),
      .head_code(head_code[s]),
      .head_due(head_due[s]),
      .head_late(head_late[s]),
      .held(held[s])
    );
  end

  merge #(
    .SUBCH(SUBCH)
  ) u_merge (
    .clk(pin_clk),
    .rst_n(rst_n),
    .flush(flush),
    .running(running),
    .head_valid(head_valid),
    .head_due(head_due),
    .head_late(head_late),
    .head_fine(head_fine),
    .head_code(head_code),
    .pop(pop),
    .issue_code(issue_code),
    .issue_fine(issue_fine),
    .drop(merge_drop),
    .late(merge_late)
  );

  out_stage u_out (
    .clk(pin_clk),
    .rst_n(rst_n),
    .flush(flush),
    .issue_code(issue_code),
    .issue_fine(issue_fine),
    .code(code),
    .fine(fine)
  );

endmodule
