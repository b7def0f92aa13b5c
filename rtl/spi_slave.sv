// SPI mode 0 slave in the SCLK domain. The frame state (edge count, shift
// register, opcode and MISO) is cleared by CS_N high, so every frame starts
// from edge 1. A frame hands its request to the core through a held word and
// a request toggle, and takes read data back from the core's held word when
// the response toggle, synchronized into this domain, shows it has arrived.

module spi_slave (
  input  logic        spi_clk,
  input  logic        rst_n,
  input  logic        cs_n,
  input  logic        test_mode,
  input  logic        mosi,
  output logic        miso,

  output logic        req_toggle,
  output logic        req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,

  input  logic        rsp_toggle_sync,
  input  logic [31:0] rsp_rdata
);

  localparam logic [7:0] OP_WRITE = 8'h02;
  localparam logic [7:0] OP_READ = 8'h03;
  localparam logic [6:0] LAST_EDGE = 7'd64;

  // CS_N carries scan data in test mode, so it must not clear the frame there.
  logic frame_rst_n;
  assign frame_rst_n = rst_n & (test_mode | ~cs_n);

  // Frame state
  logic [6:0]  edge_count;
  logic [31:0] shift;
  logic        is_read;
  logic        is_write;

  // Edge decode, by the number of edges seen before this one
  logic opcode_edge;
  logic address_edge;
  logic load_edge;
  logic data_edge;
  logic read_out_edge;
  logic read_ready;
  logic [31:0] shift_next;

  assign opcode_edge = (edge_count == 7'd8);
  assign address_edge = (edge_count == 7'd23);
  assign load_edge = is_read & (edge_count == 7'd31);
  assign data_edge = is_write & (edge_count == 7'd55);
  assign read_out_edge = is_read & (edge_count >= 7'd32) & (edge_count <= 7'd62);
  assign read_ready = (rsp_toggle_sync == req_toggle);
  assign shift_next = {shift[30:0], mosi};

  always_ff @(posedge spi_clk or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      edge_count <= '0;
      shift <= '0;
      is_read <= 1'b0;
      is_write <= 1'b0;
      miso <= 1'b0;
    end else begin
      if (edge_count != LAST_EDGE) begin
        edge_count <= edge_count + 7'd1;
      end

      if (opcode_edge) begin
        is_read <= (shift[7:0] == OP_READ);
        is_write <= (shift[7:0] == OP_WRITE);
      end

      // MISO launch
      if (load_edge) begin
        shift <= read_ready ? {rsp_rdata[30:0], 1'b0} : '0;
        miso <= read_ready & rsp_rdata[31];
      end else begin
        shift <= shift_next;
        miso <= read_out_edge & shift[31];
      end
    end
  end

  // Held request word
  always_ff @(posedge spi_clk or negedge rst_n) begin
    if (!rst_n) begin
      req_toggle <= 1'b0;
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      if (address_edge & (is_read | is_write)) begin
        req_addr <= shift_next[15:0];
        req_write <= is_write;
      end

      if (data_edge) begin
        req_wdata <= shift_next;
      end

      if ((address_edge & is_read) | data_edge) begin
        req_toggle <= ~req_toggle;
      end
    end
  end

endmodule
