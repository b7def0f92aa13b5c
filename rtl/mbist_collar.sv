// BIST port registers and read compare of one SRAM. The broadcast from the
// BIST controller is registered onto the macro's BIST pins while this pin's
// bist_en is high. The expected bit travels with each read through the macro
// and the read-data register, where all 32 bits are compared with it, and any
// mismatch sets the sticky fail bit until bist_clear.

module mbist_collar (
  // rst_n clears the macro pins' registers synchronously and the rest at once
  // verilator lint_off SYNCASYNCNET
  input  logic        clk,
  input  logic        rst_n,
  // verilator lint_on SYNCASYNCNET

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [9:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_expect,
  input  logic        bist_clear,

  input  logic [31:0] rdata,

  output logic        a_bist_en,
  output logic        a_bist_men,
  output logic        a_bist_wen,
  output logic        a_bist_ren,
  output logic [9:0]  a_bist_addr,
  output logic [31:0] a_bist_din,
  output logic        fail,
  output logic        busy
);

  logic pattern;
  logic pin_expect;
  logic macro_check;
  logic macro_expect;
  logic data_check;
  logic data_expect;

  // Macro BIST pins. A reset clears the enables at the next edge, and
  // a_bist_en an edge after the last read or write, so that every enable is
  // low around its change. The address and pattern keep no reset, so the pins
  // change only at the macro's clock edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_bist_en <= a_bist_en & (a_bist_men | (bist_en & bist_men));
      a_bist_men <= 1'b0;
      a_bist_wen <= 1'b0;
      a_bist_ren <= 1'b0;
    end else begin
      a_bist_en <= bist_en;
      a_bist_men <= bist_en & bist_men;
      a_bist_wen <= bist_en & bist_wen;
      a_bist_ren <= bist_en & bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    if (bist_en) begin
      a_bist_addr <= bist_addr;
      pattern <= bist_data;
    end
  end

  assign a_bist_din = {32{pattern}};

  // Expected bit, alongside the read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_expect <= 1'b0;
    end else if (bist_en & bist_men & bist_ren) begin
      pin_expect <= bist_expect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_check <= 1'b0;
      data_check <= 1'b0;
    end else begin
      macro_check <= a_bist_men & a_bist_ren;
      data_check <= macro_check;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_expect <= 1'b0;
    end else if (a_bist_men & a_bist_ren) begin
      macro_expect <= pin_expect;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_expect <= 1'b0;
    end else if (macro_check) begin
      data_expect <= macro_expect;
    end
  end

  // Sticky fail
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (bist_clear | data_check) begin
      fail <= (fail & ~bist_clear) | (data_check & (rdata != {32{data_expect}}));
    end
  end

  assign busy = a_bist_en | macro_check | data_check;

endmodule
