// SRAM monitors at the pins of every macro, bound in RTL and netlists alike

`timescale 1ns/1ps

package sram_monitor_pkg;

  localparam int MACROS = 8;

  string names [$];
  longint enabled_cycles [$];
  longint accessed_cycles [$];
  longint idle_cycles [$];
  bit reported = 1'b0;

  // Macro name below the chip, from the path of a monitor bound to it
  function automatic string macro_name(string path, string monitor);
    string name;
    name = path;
    for (int i = path.len() - monitor.len(); i >= 0; i--)
      if (path.substr(i, i + monitor.len() - 1) == monitor) begin
        name = path.substr(0, i - 1);
        break;
      end
    for (int i = 0; i + 4 <= name.len(); i++)
      if (name.substr(i, i + 3) == "dut.") begin
        name = name.substr(i + 4, name.len() - 1);
        break;
      end
    return name;
  endfunction

  function automatic int add_macro(string name);
    names.push_back(name);
    enabled_cycles.push_back(0);
    accessed_cycles.push_back(0);
    idle_cycles.push_back(0);
    return names.size() - 1;
  endfunction

  // Every monitor calls this from its final block, and the first call reports.
  // The summary goes out in every run, so that a run in which no monitor was
  // bound can be told from a quiet one.
  function automatic void report();
    string test_name;
    int order [$];
    longint enabled_total;
    longint accessed_total;
    longint idle_total;

    if (reported)
      return;
    reported = 1'b1;
    if (names.size() != MACROS)
      $error("SRAM monitor bound to %0d macros, expected %0d", names.size(), MACROS);

    foreach (names[i])
      order.push_back(i);
    order.sort() with (names[item]);

    enabled_total = 0;
    accessed_total = 0;
    idle_total = 0;
    foreach (order[k]) begin
      enabled_total += enabled_cycles[order[k]];
      accessed_total += accessed_cycles[order[k]];
      idle_total += idle_cycles[order[k]];
    end
    $display("SRAM monitor: %0d macros, %0d enabled cycles, %0d accessed, %0d idle", names.size(), enabled_total,
             accessed_total, idle_total);

    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";
    if (test_name != "workload")
      return;
    if (accessed_total == 0)
      $error("SRAM monitor saw no access in the workload run");
    foreach (order[k])
      $display("SRAM %s enabled %0d accessed %0d idle %0d", names[order[k]], enabled_cycles[order[k]],
               accessed_cycles[order[k]], idle_cycles[order[k]]);
    $display("FIGURE sram_enabled_cycles %0d", enabled_total);
    $display("FIGURE sram_accessed_cycles %0d", accessed_total);
    $display("FIGURE sram_idle_enabled_cycles %0d", idle_total);
  endfunction

  // Pin monitor
  string pin_names [$];
  longint edge_changes [$];
  longint stray_changes [$];
  longint bist_switches [$];
  longint enabled_switches [$];
  bit pins_reported = 1'b0;

  function automatic int add_pin_macro(string name);
    pin_names.push_back(name);
    edge_changes.push_back(0);
    stray_changes.push_back(0);
    bist_switches.push_back(0);
    enabled_switches.push_back(0);
    return pin_names.size() - 1;
  endfunction

  function automatic void report_pins();
    longint totals [4];

    if (pins_reported)
      return;
    pins_reported = 1'b1;
    if (pin_names.size() != MACROS)
      $error("SRAM pin monitor bound to %0d macros, expected %0d", pin_names.size(), MACROS);

    totals = '{0, 0, 0, 0};
    foreach (pin_names[i]) begin
      totals[0] += edge_changes[i];
      totals[1] += stray_changes[i];
      totals[2] += bist_switches[i];
      totals[3] += enabled_switches[i];
    end
    $display("SRAM pin monitor: %0d macros, %0d input changes on clock edges, %0d between edges, %0d BIST switches, %0d with an enable high",
             pin_names.size(), totals[0], totals[1], totals[2], totals[3]);
  endfunction

endpackage

module sram_monitor (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN,
  input logic A_BIST_MEN,
  input logic A_BIST_WEN,
  input logic A_BIST_REN
);

  localparam string MONITOR = ".u_enable_monitor";

  int index;
  string name;
  logic enabled;
  logic accessed;

  initial begin
    name = sram_monitor_pkg::macro_name($sformatf("%m"), MONITOR);
    index = sram_monitor_pkg::add_macro(name);
  end

  assign enabled = A_MEN | A_BIST_MEN;
  assign accessed = (A_MEN & (A_REN | A_WEN)) | (A_BIST_MEN & (A_BIST_REN | A_BIST_WEN));

  // The pins are judged only while the bench judges the ports. It starts at
  // the second power-on reset pulse, because a random start state in
  // gate-level runs can hold an enable register high until then.
  always @(posedge A_CLK) begin
    if (barograph_tb_pkg::judging) begin
      if (enabled)
        sram_monitor_pkg::enabled_cycles[index]++;
      if (accessed)
        sram_monitor_pkg::accessed_cycles[index]++;
      if (enabled && !accessed) begin
        sram_monitor_pkg::idle_cycles[index]++;
        $error("SRAM %s enabled without a read or write at %0.1f ns (A_MEN %b, A_BIST_MEN %b)", name, $realtime,
               A_MEN, A_BIST_MEN);
      end
    end
  end

  final
    sram_monitor_pkg::report();

endmodule

// Every input of the macro may change only in the time step of a rising edge of
// its clock (A_CLK for the functional port, A_BIST_CLK for the BIST port), and
// every macro enable is low in the cycle before, the cycle of and the cycle after
// a change of A_BIST_EN
module sram_pin_monitor (
  input logic        A_CLK,
  input logic        A_MEN,
  input logic        A_WEN,
  input logic        A_REN,
  input logic [9:0]  A_ADDR,
  input logic [31:0] A_DIN,
  input logic        A_DLY,
  input logic [31:0] A_BM,
  input logic        A_BIST_CLK,
  input logic        A_BIST_EN,
  input logic        A_BIST_MEN,
  input logic        A_BIST_WEN,
  input logic        A_BIST_REN,
  input logic [9:0]  A_BIST_ADDR,
  input logic [31:0] A_BIST_DIN,
  input logic [31:0] A_BIST_BM
);

  localparam string MONITOR = ".u_pin_monitor";
  localparam int WIDTH = 78;

  int index;
  string name;
  bit judged = 1'b0;

  logic [WIDTH-1:0] functional_pins;
  logic [WIDTH-1:0] bist_pins;
  logic [WIDTH-1:0] functional_held;
  logic [WIDTH-1:0] bist_held;
  realtime clock_edge_ns = -1.0;
  realtime bist_clock_edge_ns = -1.0;

  initial begin
    name = sram_monitor_pkg::macro_name($sformatf("%m"), MONITOR);
    index = sram_monitor_pkg::add_pin_macro(name);
  end

  // Judged from the second power-on reset pulse on, as the enable monitor is. Before
  // it, a gate-level run still holds its random start state.
  initial begin
    wait (barograph_tb_pkg::judging);
    functional_held = functional_pins;
    bist_held = bist_pins;
    judged = 1'b1;
  end

  assign functional_pins = {A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_DLY, A_BM};
  assign bist_pins = {A_BIST_EN, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM};

  // Pins whose bits differ in `difference`, named in the order above
  function automatic string pin_list(logic [WIDTH-1:0] difference, bit bist_port);
    string names [7];
    int widths [7];
    string text;
    int low;

    if (bist_port) begin
      names = '{"A_BIST_EN", "A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN", "A_BIST_ADDR", "A_BIST_DIN", "A_BIST_BM"};
      widths = '{1, 1, 1, 1, 10, 32, 32};
    end else begin
      names = '{"A_MEN", "A_WEN", "A_REN", "A_ADDR", "A_DIN", "A_DLY", "A_BM"};
      widths = '{1, 1, 1, 10, 32, 1, 32};
    end
    text = "";
    low = WIDTH;
    foreach (names[i]) begin
      low -= widths[i];
      if (((difference >> low) & ((WIDTH'(1) << widths[i]) - WIDTH'(1))) != '0)
        text = (text == "") ? names[i] : {text, " ", names[i]};
    end
    return text;
  endfunction

  function automatic void judge_change(realtime changed_ns, realtime edge_ns, logic [WIDTH-1:0] difference,
                                       bit bist_port);
    string clock;
    if (difference == '0)
      return;
    if (changed_ns == edge_ns) begin
      sram_monitor_pkg::edge_changes[index]++;
      return;
    end
    sram_monitor_pkg::stray_changes[index]++;
    clock = bist_port ? "A_BIST_CLK" : "A_CLK";
    $error("SRAM %s input %s changed at %0.3f ns, between rising edges of %s (last at %0.3f ns)", name,
           pin_list(difference, bist_port), changed_ns, clock, edge_ns);
  endfunction

  always @(posedge A_CLK)
    clock_edge_ns = $realtime;

  always @(posedge A_BIST_CLK)
    bist_clock_edge_ns = $realtime;

  // A change is judged a picosecond after it, once every event of its time step has
  // run. Within the step of a clock edge, a netlist may move the pins before or after
  // the clock net reaches the macro.
  always @(functional_pins) begin : functional_change
    realtime changed_ns;
    changed_ns = $realtime;
    #(0.001);
    if (judged)
      judge_change(changed_ns, clock_edge_ns, functional_pins ^ functional_held, 1'b0);
    functional_held = functional_pins;
  end

  always @(bist_pins) begin : bist_change
    realtime changed_ns;
    changed_ns = $realtime;
    #(0.001);
    if (judged)
      judge_change(changed_ns, bist_clock_edge_ns, bist_pins ^ bist_held, 1'b1);
    bist_held = bist_pins;
  end

  // BIST switch. The pins are sampled in the middle of each cycle of A_BIST_CLK, where
  // they hold what the macro takes on the next rising edge. A change of A_BIST_EN
  // between samples 1 and 2 is judged at sample 3.
  logic [2:0] bist_en_samples;
  logic [2:0] enable_samples;
  realtime sample_ns [3];
  int samples = 0;

  always @(negedge A_BIST_CLK) begin
    if (judged) begin
      bist_en_samples = {bist_en_samples[1:0], A_BIST_EN};
      enable_samples = {enable_samples[1:0], A_MEN | A_BIST_MEN};
      sample_ns = '{sample_ns[1], sample_ns[2], $realtime};
      samples++;
      if (samples >= 3 && bist_en_samples[2] != bist_en_samples[1]) begin
        sram_monitor_pkg::bist_switches[index]++;
        if (enable_samples != 3'b000) begin
          sram_monitor_pkg::enabled_switches[index]++;
          $error("SRAM %s A_BIST_EN %s between %0.3f and %0.3f ns with A_MEN or A_BIST_MEN high in the cycle before, of or after the change (%b %b %b)",
                 name, bist_en_samples[1] ? "rose" : "fell", sample_ns[0], sample_ns[1], enable_samples[2],
                 enable_samples[1], enable_samples[0]);
        end
      end
    end
  end

  final
    sram_monitor_pkg::report_pins();

endmodule

bind RM_IHPSG13_1P_1024x32_c2_bm_bist sram_monitor u_enable_monitor (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN),
  .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_WEN(A_BIST_WEN),
  .A_BIST_REN(A_BIST_REN)
);

bind RM_IHPSG13_1P_1024x32_c2_bm_bist sram_pin_monitor u_pin_monitor (
  .A_CLK(A_CLK),
  .A_MEN(A_MEN),
  .A_WEN(A_WEN),
  .A_REN(A_REN),
  .A_ADDR(A_ADDR),
  .A_DIN(A_DIN),
  .A_DLY(A_DLY),
  .A_BM(A_BM),
  .A_BIST_CLK(A_BIST_CLK),
  .A_BIST_EN(A_BIST_EN),
  .A_BIST_MEN(A_BIST_MEN),
  .A_BIST_WEN(A_BIST_WEN),
  .A_BIST_REN(A_BIST_REN),
  .A_BIST_ADDR(A_BIST_ADDR),
  .A_BIST_DIN(A_BIST_DIN),
  .A_BIST_BM(A_BIST_BM)
);
