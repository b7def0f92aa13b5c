// Chip register file and access decoder. The access word is taken from the
// SPI held word in the one cycle that bus_valid marks, and decoded from these
// registers in the next. Chip registers and unmapped addresses complete in
// that cycle, and pin registers and SRAM words go to the pin's access port,
// where bus_done waits for the pin's acc_done. The read word stays in
// bus_rdata until the next completion, which is what the SPI side samples
// after the response toggle has crossed.

module chip_regs (
  input  logic         clk,
  input  logic         regs_clk,
  input  logic         rst_n,

  input  logic         bus_valid,
  input  logic         bus_write,
  input  logic [15:0]  bus_addr,
  input  logic [31:0]  bus_wdata,
  output logic         bus_done,
  output logic [31:0]  bus_rdata,

  output logic [3:0]   acc_valid,
  output logic         acc_write,
  output logic         acc_sram,
  output logic [10:0]  acc_addr,
  output logic [31:0]  acc_wdata,
  input  logic [3:0]   acc_done,
  input  logic [3:0]   acc_refused,
  input  logic [127:0] acc_rdata,

  output logic [3:0]   cmd_arm,
  output logic [3:0]   cmd_stop,
  output logic [15:0]  flag_clear,
  input  logic [7:0]   pin_state,
  input  logic [15:0]  pin_flags,

  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [7:0]   bist_fail,

  output logic         error
);

  localparam logic [31:0] ID_VALUE = 32'h42415247;
  // Bits 16:0 enable the flags, bit 17 the BIST fail bits of STATUS, which
  // resets to 0 so that firmware that never writes it sees no change.
  localparam logic [17:0] ERROR_ENABLE_RESET = 18'h1FFFF;

  // Access word, taken on the gated clock from the SPI held word. bus_valid
  // follows the request synchronizer, so the held word is stable here.
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_valid;

  always_ff @(posedge regs_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else if (bus_valid) begin
      access_write <= bus_write;
      access_addr <= bus_addr;
      access_wdata <= bus_wdata;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= bus_valid;
    end
  end

  // Address decode
  logic sel_id;
  logic sel_command;
  logic sel_status;
  logic sel_flags;
  logic sel_error_enable;
  logic sel_pin_reg;
  logic sel_sram;
  logic [1:0] target_pin;

  assign sel_id = (access_addr == 16'h0000);
  assign sel_command = (access_addr == 16'h0001);
  assign sel_status = (access_addr == 16'h0002);
  assign sel_flags = (access_addr == 16'h0003);
  assign sel_error_enable = (access_addr == 16'h0004);
  assign sel_pin_reg = (access_addr[15:8] == 8'h01);
  assign sel_sram = (access_addr[15:13] == 3'b100);
  assign target_pin = sel_sram ? access_addr[12:11] : access_addr[7:6];

  logic local_done;
  logic reg_write;

  assign local_done = access_valid & ~sel_pin_reg & ~sel_sram;
  assign reg_write = access_valid & access_write;

  // Pin access port, held until the next access
  assign acc_write = access_write;
  assign acc_sram = sel_sram;
  assign acc_addr = access_addr[10:0];
  assign acc_wdata = access_wdata;

  // Commands
  logic [3:0] arm_request;
  logic [3:0] stop_request;
  logic bist_request;
  logic bist_allowed;

  // STOP wins over ARM of the same pin in one write, and that ARM sets no flag.
  assign stop_request = {4{reg_write & sel_command}} & access_wdata[7:4];
  assign arm_request = {4{reg_write & sel_command}} & access_wdata[3:0] & ~access_wdata[7:4];
  assign bist_request = reg_write & sel_command & access_wdata[8];

  // An ARM in the same write would leave a pin busy under the BIST.
  assign bist_allowed = (pin_state == 8'h00) & ~bist_busy & (arm_request == 4'h0);

  // ERROR_ENABLE is written in the cycle after bus_valid, when the chip_regs
  // gate is already closed, so it stays on the ungated clock.
  logic [17:0] error_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_enable <= ERROR_ENABLE_RESET;
    end else if (reg_write & sel_error_enable) begin
      error_enable <= access_wdata[17:0];
    end
  end

  // Strobes and flags
  logic chip_command;
  logic chip_command_set;
  logic chip_command_clear;

  assign chip_command_set = bist_request & ~bist_allowed;
  assign chip_command_clear = reg_write & sel_flags & access_wdata[16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid <= '0;
      cmd_arm <= '0;
      cmd_stop <= '0;
      flag_clear <= '0;
      bist_start <= 1'b0;
      chip_command <= 1'b0;
      error <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        acc_valid[p] <= access_valid & (sel_pin_reg | sel_sram) & (target_pin == 2'(p));
      end
      cmd_arm <= arm_request;
      cmd_stop <= stop_request;
      flag_clear <= {16{reg_write & sel_flags}} & access_wdata[15:0];
      bist_start <= bist_request & bist_allowed;
      chip_command <= chip_command_set | (chip_command & ~chip_command_clear);
      error <= |({|bist_fail, chip_command, pin_flags} & error_enable);
    end
  end

  // Read data
  logic [31:0] local_rdata;
  logic [31:0] pin_rdata;
  logic pin_done;

  always_comb begin
    local_rdata = '0;
    if (sel_id) begin
      local_rdata = ID_VALUE;
    end
    if (sel_status) begin
      local_rdata[7:0] = pin_state;
      local_rdata[8] = bist_busy;
      local_rdata[9] = bist_done;
      local_rdata[17:10] = bist_fail;
    end
    if (sel_flags) begin
      local_rdata[15:0] = pin_flags;
      local_rdata[16] = chip_command;
    end
    if (sel_error_enable) begin
      local_rdata[17:0] = error_enable;
    end
  end

  // A refused read returns 0 whatever the pin drives.
  always_comb begin
    pin_rdata = '0;
    for (int p = 0; p < 4; p++) begin
      if (acc_done[p] & ~acc_refused[p]) begin
        pin_rdata = pin_rdata | acc_rdata[32*p +: 32];
      end
    end
  end

  assign pin_done = |acc_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_done <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_done <= local_done | pin_done;
      if (local_done) begin
        bus_rdata <= local_rdata;
      end else if (pin_done) begin
        bus_rdata <= pin_rdata;
      end
    end
  end

endmodule
