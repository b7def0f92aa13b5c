// Control of one pin: its state, cycle counter, registers, sticky flags,
// access port and clock-gate enables. Registers and SRAM words are open to
// accesses only while the pin is IDLE and the BIST is not running. Every
// register here sits behind the pin gate, whose enable covers each cycle in
// which one of them can change.

module pin_ctrl
  import barograph_pkg::*;
#(
  parameter int SUBCH = 4,
  parameter int INDEX_W = 9
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Access port
  input  logic                          acc_valid,
  input  logic                          acc_write,
  input  logic                          acc_sram,
  input  logic                          acc_select,
  input  logic [5:0]                    acc_offset,
  input  logic [15:0]                   acc_wdata,
  output logic                          acc_done,
  output logic                          acc_refused,
  output logic [31:0]                   acc_rdata,
  output logic [1:0]                    sram_access,
  input  logic [1:0]                    sram_return,
  input  logic [1:0][31:0]              sram_rdata,

  // Commands and status
  input  logic                          cmd_arm,
  input  logic                          cmd_stop,
  input  logic                          run,
  input  logic [3:0]                    flag_clear,
  input  logic                          bist_busy,
  output logic [1:0]                    state,
  output logic [3:0]                    flags,

  // Datapath
  input  logic [SUBCH-1:0]              loaded,
  input  logic [SUBCH-1:0]              ended,
  input  logic                          issue_busy,
  input  logic                          drop,
  input  logic                          late,
  input  logic                          image,
  output logic [32:0]                   next_cycle,
  output logic                          flush,
  output logic                          active,
  output logic                          running,

  // Pin registers
  output logic [SUBCH-1:0]              subch_enable,
  output logic [SUBCH-1:0][INDEX_W-1:0] loop_start,
  output logic [SUBCH-1:0][INDEX_W-1:0] loop_end,
  output logic [SUBCH-1:0][15:0]        loop_count,
  output logic [SUBCH-1:0][INDEX_W-1:0] stream_end,

  // Clock gates
  input  logic                          bist_en,
  input  logic                          bist_clear,
  input  logic [1:0]                    sram_busy,
  input  logic [1:0]                    collar_busy,
  output logic                          pin_gate_enable,
  output logic [SUBCH-1:0]              subch_gate_enable
);

  localparam logic [5:0] LOOP_BASE = 6'h10;

  pin_state_t pin_state;

  assign state = pin_state;
  assign active = (pin_state == ARMING) | (pin_state == RUNNING);
  assign running = (pin_state == RUNNING);

  // Commands. STOP wins over ARM and over run.
  logic arm_ok;
  logic arm_refused;
  logic stop_ok;

  assign arm_ok = cmd_arm & ~cmd_stop & (pin_state == IDLE) & ~bist_busy;
  assign arm_refused = cmd_arm & ~cmd_stop & ((pin_state != IDLE) | bist_busy);
  assign stop_ok = cmd_stop & (pin_state != IDLE);
  assign flush = arm_ok | stop_ok;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_state <= IDLE;
    end else begin
      case (pin_state)
        IDLE: begin
          if (arm_ok) begin
            pin_state <= ARMING;
          end
        end
        ARMING: begin
          if (cmd_stop) begin
            pin_state <= IDLE;
          end else if (&loaded) begin
            pin_state <= ARMED;
          end
        end
        ARMED: begin
          if (cmd_stop) begin
            pin_state <= IDLE;
          end else if (run) begin
            pin_state <= RUNNING;
          end
        end
        RUNNING: begin
          if (cmd_stop | (&ended & ~issue_busy)) begin
            pin_state <= IDLE;
          end
        end
      endcase
    end
  end

  // Cycle counter. We keep the counter plus one, which is what the due and
  // late bits compare against, so that no incrementer sits in front of them.
  // It is 0 while the counter holds all ones before the first running cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_cycle <= '0;
    end else if (arm_ok) begin
      next_cycle <= '0;
    end else if (running | ((pin_state == ARMED) & run)) begin
      next_cycle <= next_cycle + 33'd1;
    end
  end

  // Access decode
  logic        open;
  logic        register_hit;
  logic [31:0] register_value;
  logic        register_write;
  logic        sram_go;
  logic        refuse;
  logic        finish;
  logic        read_return;

  always_comb begin
    register_hit = 1'b0;
    register_value = '0;
    if (acc_offset == 6'h00) begin
      register_hit = 1'b1;
      register_value = 32'(subch_enable);
    end
    for (int s = 0; s < SUBCH; s++) begin
      if (acc_offset == LOOP_BASE + 6'(4 * s)) begin
        register_hit = 1'b1;
        register_value = 32'(loop_start[s]);
      end
      if (acc_offset == LOOP_BASE + 6'(4 * s + 1)) begin
        register_hit = 1'b1;
        register_value = 32'(loop_end[s]);
      end
      if (acc_offset == LOOP_BASE + 6'(4 * s + 2)) begin
        register_hit = 1'b1;
        register_value = 32'(loop_count[s]);
      end
      if (acc_offset == LOOP_BASE + 6'(4 * s + 3)) begin
        register_hit = 1'b1;
        register_value = 32'(stream_end[s]);
      end
    end
  end

  assign open = (pin_state == IDLE) & ~bist_busy;
  assign refuse = acc_valid & (acc_sram | register_hit) & ~open;
  assign register_write = acc_valid & ~acc_sram & register_hit & open & acc_write;
  assign sram_go = acc_valid & acc_sram & open;
  assign sram_access = {sram_go & acc_select, sram_go & ~acc_select};
  assign read_return = |sram_return;

  // An SRAM read completes when its data returns, every other request at once
  assign finish = (acc_valid & ~(sram_go & ~acc_write)) | read_return;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_done <= 1'b0;
      acc_refused <= 1'b0;
    end else begin
      acc_done <= finish;
      acc_refused <= refuse;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rdata <= '0;
    end else if (finish) begin
      if (read_return) begin
        acc_rdata <= sram_return[1] ? sram_rdata[1] : sram_rdata[0];
      end else if (acc_valid & ~acc_sram & open & ~acc_write) begin
        acc_rdata <= register_value;
      end else begin
        acc_rdata <= '0;
      end
    end
  end

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      subch_enable <= '0;
    end else if (register_write & (acc_offset == 6'h00)) begin
      subch_enable <= acc_wdata[SUBCH-1:0];
    end
  end

  for (genvar s = 0; s < SUBCH; s++) begin : g_loop
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_start[s] <= '0;
      end else if (register_write & (acc_offset == LOOP_BASE + 6'(4 * s))) begin
        loop_start[s] <= acc_wdata[INDEX_W-1:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_end[s] <= '0;
      end else if (register_write & (acc_offset == LOOP_BASE + 6'(4 * s + 1))) begin
        loop_end[s] <= acc_wdata[INDEX_W-1:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        loop_count[s] <= '0;
      end else if (register_write & (acc_offset == LOOP_BASE + 6'(4 * s + 2))) begin
        loop_count[s] <= acc_wdata;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stream_end[s] <= '0;
      end else if (register_write & (acc_offset == LOOP_BASE + 6'(4 * s + 3))) begin
        stream_end[s] <= acc_wdata[INDEX_W-1:0];
      end
    end
  end

  // Sticky flags: drop, late, image, command. A set wins over a clear.
  logic [3:0] flag_set;

  assign flag_set = {refuse | arm_refused, image, late, drop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else begin
      flags <= flag_set | (flags & ~flag_clear);
    end
  end

  // Clock-gate enables
  assign pin_gate_enable = active | ((pin_state == ARMED) & run) | cmd_arm | cmd_stop
                         | acc_valid | acc_done | (|sram_busy)
                         | bist_en | bist_clear | (|collar_busy) | (|flag_clear);

  assign subch_gate_enable = {SUBCH{flush}} | ({SUBCH{active}} & ~ended);

endmodule
