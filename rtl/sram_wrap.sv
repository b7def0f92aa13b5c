// One record SRAM with the registers at its input and output pins. The
// macro's inputs come straight from the request register, and its outputs go
// straight into the read-data register, so that neither side has logic between
// the flops and the macro pins. A tag travels with each functional read and
// leaves with its data three cycles after the request. The macro's pins change
// only at its clock edges, in reset too, and a write reaches the macro a cycle
// after its request.

module sram_wrap #(
  parameter int TAG_W = 3
) (
  // The assertions' disable makes Verilator count rst_n as a synchronous use.
  // verilator lint_off SYNCASYNCNET
  input  logic             clk,
  input  logic             rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic             flush,

  input  logic             write,
  input  logic             read,
  input  logic [9:0]       addr,
  input  logic [31:0]      wdata,
  input  logic [TAG_W-1:0] tag,

  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_wen,
  input  logic             bist_ren,
  input  logic [9:0]       bist_addr,
  input  logic [31:0]      bist_din,

  output logic [31:0]      rdata,
  output logic             rdata_valid,
  output logic [TAG_W-1:0] rdata_tag,
  output logic             busy
);

  logic             a_men;
  logic             a_wen;
  logic             a_ren;
  logic [9:0]       a_addr;
  logic [31:0]      a_din;
  logic [31:0]      a_dout;
  logic [TAG_W-1:0] request_tag;
  logic             macro_read;
  logic [TAG_W-1:0] macro_tag;
  logic             any_read;
  logic             write_pending;

  // Request register. A reset clears the enables at the next edge instead of
  // at once, and the address and data keep no reset, because the macro samples
  // its pins for about a nanosecond around its edge. A write waits a cycle in
  // write_pending, where a reset drops it: on the edge that a reset reaches,
  // the request may already be partly cleared.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      write_pending <= 1'b0;
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
    end else begin
      write_pending <= write & ~write_pending;
      a_men <= write_pending | (read & ~write_pending);
      a_wen <= write_pending;
      a_ren <= read & ~write_pending;
    end
  end

  always_ff @(posedge clk) begin
    if ((read | write) & ~write_pending) begin
      a_addr <= addr;
    end
  end

  always_ff @(posedge clk) begin
    if (write & ~write_pending) begin
      a_din <= wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_tag <= '0;
    end else if (read | write) begin
      request_tag <= tag;
    end
  end

  RM_IHPSG13_1P_1024x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(bist_men),
    .A_BIST_WEN(bist_wen),
    .A_BIST_REN(bist_ren),
    .A_BIST_ADDR(bist_addr),
    .A_BIST_DIN(bist_din),
    .A_BIST_BM({32{1'b1}})
  );

  // Read tracking
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_read <= 1'b0;
      rdata_valid <= 1'b0;
    end else if (flush) begin
      macro_read <= 1'b0;
      rdata_valid <= 1'b0;
    end else begin
      macro_read <= a_men & a_ren;
      rdata_valid <= macro_read;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_tag <= '0;
    end else if (a_men & a_ren) begin
      macro_tag <= request_tag;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata_tag <= '0;
    end else if (macro_read) begin
      rdata_tag <= macro_tag;
    end
  end

  // Read-data register, loaded after functional and BIST reads alike
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      any_read <= 1'b0;
    end else begin
      any_read <= bist_en ? (bist_men & bist_ren) : (a_men & a_ren);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else if (any_read) begin
      rdata <= a_dout;
    end
  end

  assign busy = write_pending | a_men | macro_read | rdata_valid;

  // Macro enable rules
  enable_only_on_access : assert property (
    @(posedge clk) disable iff (!rst_n)
    a_men |-> (a_ren || a_wen)
  );

  no_request_behind_write : assert property (
    @(posedge clk) disable iff (!rst_n)
    write_pending |-> !read && !write
  );

  quiet_around_bist_switch : assert property (
    @(posedge clk) disable iff (!rst_n)
    $changed(bist_en) |-> !a_men && !bist_men && !$past(a_men) && !$past(bist_men)
  );

endmodule
