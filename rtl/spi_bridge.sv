// SPI requests into CLK and their completion back into the SPI clock domain.
// The held request word passes through untouched, and bus_valid marks the one
// CLK cycle in which chip_regs may take it, after the request toggle has
// crossed. Every completion flips the response toggle. The read data stays in
// chip_regs' read word until the next access, so the SPI side needs only the
// synchronized toggle to know it can use it.

module spi_bridge (
  input  logic        clk,
  input  logic        spi_clk,
  input  logic        rst_n,

  input  logic        req_toggle,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        rsp_toggle_sync,

  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_done
);

  // Request into CLK
  logic req_sync;
  logic req_seen;

  sync_2ff u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_toggle),
    .q(req_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen <= 1'b0;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign bus_valid = req_sync ^ req_seen;
  assign bus_write = req_write;
  assign bus_addr = req_addr;
  assign bus_wdata = req_wdata;

  // Completion back to SPI
  logic rsp_toggle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_toggle <= 1'b0;
    end else if (bus_done) begin
      rsp_toggle <= ~rsp_toggle;
    end
  end

  sync_2ff u_rsp_sync (
    .clk(spi_clk),
    .rst_n(rst_n),
    .d(rsp_toggle),
    .q(rsp_toggle_sync)
  );

endmodule
