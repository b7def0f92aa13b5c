# Barograph-ETG constraints of all four modes; each mode file sets sdc_mode first

if {![info exists sdc_mode]} {
  set sdc_mode func
}
set test_modes [expr {$sdc_mode in {shift capture}}]

# CLK
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 10.0
}
create_clock -name CLK -period $clk_period [get_ports CLK]

# SCLK, which clocks the SPI logic only in func and bist
if {!$test_modes} {
  create_clock -name SCLK -period 40.0 [get_ports SCLK]
}

# Forwarded clocks, one on each edge's output port
create_generated_clock -name FCLK_S -source [get_ports CLK] -divide_by 1 [get_ports FCLK_S]
create_generated_clock -name FCLK_N -source [get_ports CLK] -divide_by 1 [get_ports FCLK_N]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Test control
if {$sdc_mode in {func bist}} {
  # TEST_MODE is tied low on the card outside test
  set_case_analysis 0 [get_ports TEST_MODE]
  # No scan shift in functional or BIST operation. The placement flow sets
  # sdc_test_free to leave SCAN_EN open, so that repair also sees shift paths.
  if {!([info exists sdc_test_free] && $sdc_test_free)} {
    set_case_analysis 0 [get_ports SCAN_EN]
  }
} else {
  # Both test modes route the SPI clock mux to CLK
  set_case_analysis 1 [get_ports TEST_MODE]
  if {$sdc_mode eq "shift"} {
    # Shift mode holds the scan enable high for the whole load and unload
    set_case_analysis 1 [get_ports SCAN_EN]
  } else {
    # Capture mode pulses CLK with the scan enable low
    set_case_analysis 0 [get_ports SCAN_EN]
  }
}

# BIST enable registers at the macros
if {$sdc_mode in {func bist}} {
  # The registers on A_BIST_EN pick each macro's BIST port in bist and its
  # functional port otherwise, so only the selected port's arcs are timed
  set_case_analysis [expr {$sdc_mode eq "bist" ? 1 : 0}] [get_pins {*a_bist_en*/Q}]
}

# Board. The hand-off's timing model is written without the drivers, since
# a model counts a port's driving cell into every arc that starts at the port;
# the integrator's own constraints give the drivers there.
if {!([info exists sdc_without_drivers] && $sdc_without_drivers)} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 5.0 [all_outputs]
set_max_fanout 8 [current_design]

# Port delays count from the clock's own pad, where the card times every port,
# so they name the clock alone and no register as a reference pin.

# Reset release, one cycle budget against CLK
set_input_delay -clock CLK -max 6.0 [get_ports RST_N]
set_input_delay -clock CLK -min 1.0 [get_ports RST_N]
if {$test_modes} {
  # The tester holds RST_N high through scan load, capture and unload, so
  # that the chains keep their contents
  set_case_analysis 1 [get_ports RST_N]
}

if {!$test_modes} {
  # START, launched by the card on an even cycle and held for two
  set_input_delay -clock CLK -max 12.0 [get_ports START]
  set_input_delay -clock CLK -min 2.0 [get_ports START]
  # START is captured only on the second edge of the frame phase that reset
  # release defines, so the card holds it for two cycles and the path has two.
  # The assertion capture_on_even_edges in start_ctrl checks the capture
  # phase in every bench run.
  set_multicycle_path 2 -setup -from [get_ports START]
  # Hold stays on the launch edge of the two-cycle START path
  set_multicycle_path 1 -hold -from [get_ports START]

  # SPI mode 0: MOSI and CS_N change after the falling SCLK edge, MISO is
  # launched on the rising edge and sampled on the next one
  set_input_delay -clock SCLK -clock_fall -max 16.0 [get_ports {MOSI CS_N}]
  set_input_delay -clock SCLK -clock_fall -min 0.0 [get_ports {MOSI CS_N}]
  set_output_delay -clock SCLK -max 14.0 [get_ports MISO]
  set_output_delay -clock SCLK -min 0.0 [get_ports MISO]

  # Event outputs against their own edge's forwarded clock
  foreach {edge pins} {FCLK_S {0 1} FCLK_N {2 3}} {
    foreach pin $pins {
      set outputs [get_ports [list P${pin}_CODE* P${pin}_FINE*]]
      set_output_delay -clock $edge -max 4.5 $outputs
      set_output_delay -clock $edge -min -0.5 $outputs
    }
  }

  # CLK and SCLK are asynchronous. Words cross as held data behind a toggle and
  # a synchronizer, so each crossing is bounded to one CLK period.
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks CLK] -to [get_clocks SCLK]
  # Same bound, from the SPI side into CLK
  set_max_delay 10.0 -ignore_clock_latency -from [get_clocks SCLK] -to [get_clocks CLK]
  # RST_N is released while SCLK is idle, and no frame starts within one SCLK
  # period of the release, so its path into the SCLK registers gets half a period
  set_max_delay 20.0 -ignore_clock_latency -from [get_ports RST_N] -to [get_clocks SCLK]
  # Hold has no meaning between the two asynchronous SPI and core clocks
  set_false_path -hold -from [get_clocks CLK] -to [get_clocks SCLK]
  # Hold has no meaning between the two asynchronous core and SPI clocks
  set_false_path -hold -from [get_clocks SCLK] -to [get_clocks CLK]
} else {
  # The tester drives the scan inputs between 40% and 50% of the period after
  # the rising CLK edge at the pad, clear of the edge, and strobes MISO and
  # ERROR at the next rising edge in capture and 30% before it in shift
  set scan_inputs [get_ports {MOSI CS_N SCLK START}]
  set_input_delay -clock CLK -max [expr {0.5 * $clk_period}] $scan_inputs
  set_input_delay -clock CLK -min [expr {0.4 * $clk_period}] $scan_inputs
  set strobe [expr {$sdc_mode eq "shift" ? 0.3 * $clk_period : 0.0}]
  set_output_delay -clock CLK -max $strobe [get_ports {MISO ERROR}]
  set_output_delay -clock CLK -min 0.0 [get_ports {MISO ERROR}]

  # Event outputs: in shift against CLK like the scan outputs, in capture
  # against their forwarded clocks as in functional operation
  set event_outputs [get_ports {P*_CODE* P*_FINE*}]
  if {$sdc_mode eq "shift"} {
    set_output_delay -clock CLK -max $strobe $event_outputs
    set_output_delay -clock CLK -min 0.0 $event_outputs
  } else {
    foreach {edge pins} {FCLK_S {0 1} FCLK_N {2 3}} {
      foreach pin $pins {
        set outputs [get_ports [list P${pin}_CODE* P${pin}_FINE*]]
        set_output_delay -clock $edge -max 4.5 $outputs
        set_output_delay -clock $edge -min -0.5 $outputs
      }
    }
  }
}

# ERROR is a level that the card reads at any time
if {!$test_modes} {
  # The card samples ERROR asynchronously, so its path is bounded to one cycle
  set_max_delay 10.0 -to [get_ports ERROR]
}
