// Pin clocks in the idle run, RTL only

`timescale 1ns/1ps

// While every pin waits ARMED in the idle run's measured window, no pin's gated
// clock may tick. A gate held open there costs power that no port shows, so
// the power ratios alone would see it. The window's first and last cycles are
// left out, where the counter and the clock edge share a time step.
module pin_clock_monitor;

  longint edges [4] = '{0, 0, 0, 0};
  string test_name;
  bit idle_run;

  initial
    idle_run = $value$plusargs("test=%s", test_name) != 0 && test_name == "idle";

  for (genvar p = 0; p < 4; p++) begin : g_pin
    always @(posedge barograph_tb.dut.u_core.g_pin[p].u_pin.pin_clk)
      if (idle_run && barograph_tb_pkg::window_first >= 0 && barograph_tb_pkg::cycle > barograph_tb_pkg::window_first
          && barograph_tb_pkg::cycle < barograph_tb_pkg::window_last)
        edges[p]++;
  end

  final begin
    if (idle_run) begin
      $display("PIN CLOCK monitor: %0d %0d %0d %0d pin clock edges in the armed window", edges[0], edges[1],
               edges[2], edges[3]);
      foreach (edges[p])
        if (edges[p] != 0)
          $error("pin %0d clock ticked %0d times while every pin waited ARMED", p, edges[p]);
    end
  end

endmodule

bind barograph_tb pin_clock_monitor u_pin_clock_monitor ();
