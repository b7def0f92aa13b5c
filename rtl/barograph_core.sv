// Barograph-ETG core: four pin slices and the shared units

module barograph_core #(
  parameter int SUBCH_PER_PIN = 4
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       start,
  input  logic       sclk,
  input  logic       cs_n,
  input  logic       mosi,
  input  logic       scan_en,
  input  logic       test_mode,
  output logic       miso,
  output logic       error,
  output logic [1:0] p0_code,
  output logic [6:0] p0_fine,
  output logic [1:0] p1_code,
  output logic [6:0] p1_fine,
  output logic [1:0] p2_code,
  output logic [6:0] p2_fine,
  output logic [1:0] p3_code,
  output logic [6:0] p3_fine,
  output logic       fclk_s,
  output logic       fclk_n
);

  // Core reset
  logic core_rst_n;

  reset_sync u_reset_sync (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(core_rst_n)
  );

  // SPI clock, CLK in the scan modes
  logic spi_clk;

  clk_mux_cell u_spi_clk_mux (
    .clk0(sclk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(spi_clk)
  );

  // SPI frame and crossing
  logic        spi_miso;
  logic        req_toggle;
  logic        req_write;
  logic [15:0] req_addr;
  logic [31:0] req_wdata;
  logic        rsp_toggle_sync;
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_done;
  logic [31:0] bus_rdata;

  // The SPI slave takes RST_N straight from its pad. Its frame reset also
  // asserts on CS_N high, and on the core reset it could start asserted in
  // simulation and never fall while CS_N idles high.
  spi_slave u_spi_slave (
    .spi_clk(spi_clk),
    .rst_n(rst_n),
    .cs_n(cs_n),
    .test_mode(test_mode),
    .mosi(mosi),
    .miso(spi_miso),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_toggle_sync(rsp_toggle_sync),
    .rsp_rdata(bus_rdata)
  );

  spi_bridge u_spi_bridge (
    .clk(clk),
    .spi_clk(spi_clk),
    .rst_n(core_rst_n),
    .req_toggle(req_toggle),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .rsp_toggle_sync(rsp_toggle_sync),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done)
  );

  // Chip registers
  logic         regs_clk;
  logic [3:0]   acc_valid;
  logic         acc_write;
  logic         acc_sram;
  logic [10:0]  acc_addr;
  logic [31:0]  acc_wdata;
  logic [3:0]   acc_done;
  logic [3:0]   acc_refused;
  logic [127:0] acc_rdata;
  logic [3:0]   cmd_arm;
  logic [3:0]   cmd_stop;
  logic [15:0]  flag_clear;
  logic [7:0]   pin_state;
  logic [15:0]  pin_flags;
  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic [7:0]   bist_fail;
  logic         chip_error;

  // Functional gates stay open while the core reset is asserted, so that
  // gated flops and their assertions see clock edges in reset.
  cg_cell u_regs_gate (
    .clk(clk),
    .enable(bus_valid | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(regs_clk)
  );

  chip_regs u_chip_regs (
    .clk(clk),
    .regs_clk(regs_clk),
    .rst_n(core_rst_n),
    .bus_valid(bus_valid),
    .bus_write(bus_write),
    .bus_addr(bus_addr),
    .bus_wdata(bus_wdata),
    .bus_done(bus_done),
    .bus_rdata(bus_rdata),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_sram(acc_sram),
    .acc_addr(acc_addr),
    .acc_wdata(acc_wdata),
    .acc_done(acc_done),
    .acc_refused(acc_refused),
    .acc_rdata(acc_rdata),
    .cmd_arm(cmd_arm),
    .cmd_stop(cmd_stop),
    .flag_clear(flag_clear),
    .pin_state(pin_state),
    .pin_flags(pin_flags),
    .bist_start(bist_start),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .error(chip_error)
  );

  // START
  logic run;

  start_ctrl u_start_ctrl (
    .clk(clk),
    .rst_n(core_rst_n),
    .start(start),
    .run(run)
  );

  // Memory BIST
  logic       bist_clk;
  logic [3:0] bist_en;
  logic       bist_men;
  logic       bist_wen;
  logic       bist_ren;
  logic [9:0] bist_addr;
  logic       bist_data;
  logic       bist_expect;
  logic       bist_clear;

  cg_cell u_bist_gate (
    .clk(clk),
    .enable(bist_busy | bist_start | ~core_rst_n),
    .test_enable(scan_en),
    .gated_clk(bist_clk)
  );

  mbist_ctrl u_mbist_ctrl (
    .clk(bist_clk),
    .rst_n(core_rst_n),
    .start(bist_start),
    .busy(bist_busy),
    .done(bist_done),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear)
  );

  // Pins
  logic [1:0] pin_code [4];
  logic [6:0] pin_fine [4];

  for (genvar p = 0; p < 4; p++) begin : g_pin
    pin_slice #(
      .SUBCH_PER_PIN(SUBCH_PER_PIN)
    ) u_pin (
      .clk(clk),
      .rst_n(core_rst_n),
      .scan_en(scan_en),
      .acc_valid(acc_valid[p]),
      .acc_write(acc_write),
      .acc_sram(acc_sram),
      .acc_addr(acc_addr),
      .acc_wdata(acc_wdata),
      .acc_done(acc_done[p]),
      .acc_refused(acc_refused[p]),
      .acc_rdata(acc_rdata[32*p +: 32]),
      .cmd_arm(cmd_arm[p]),
      .cmd_stop(cmd_stop[p]),
      .run(run),
      .flag_clear(flag_clear[4*p +: 4]),
      .bist_busy(bist_busy),
      .state(pin_state[2*p +: 2]),
      .flags(pin_flags[4*p +: 4]),
      .bist_en(bist_en[p]),
      .bist_men(bist_men),
      .bist_wen(bist_wen),
      .bist_ren(bist_ren),
      .bist_addr(bist_addr),
      .bist_data(bist_data),
      .bist_expect(bist_expect),
      .bist_clear(bist_clear),
      .bist_fail(bist_fail[2*p +: 2]),
      .code(pin_code[p]),
      .fine(pin_fine[p])
    );
  end

  // Forwarded clocks, one per edge
  cg_cell u_fclk_s_gate (
    .clk(clk),
    .enable(core_rst_n),
    .test_enable(scan_en),
    .gated_clk(fclk_s)
  );

  cg_cell u_fclk_n_gate (
    .clk(clk),
    .enable(core_rst_n),
    .test_enable(scan_en),
    .gated_clk(fclk_n)
  );

  // Event outputs, with scan-out on bit 0 of pins 0 and 2
  logic [3:0] scan_pads;

  test_mux u_test_mux (
    .test_mode(test_mode),
    .func_out({pin_code[2][0], pin_code[0][0], chip_error, spi_miso}),
    .pad_out(scan_pads)
  );

  assign miso = scan_pads[0];
  assign error = scan_pads[1];
  assign p0_code = {pin_code[0][1], scan_pads[2]};
  assign p0_fine = pin_fine[0];
  assign p1_code = pin_code[1];
  assign p1_fine = pin_fine[1];
  assign p2_code = {pin_code[2][1], scan_pads[3]};
  assign p2_fine = pin_fine[2];
  assign p3_code = pin_code[3];
  assign p3_fine = pin_fine[3];

endmodule
