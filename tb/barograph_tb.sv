// Barograph-ETG chip testbench, driven and judged at the chip's ports

`timescale 1ns/1ps

module barograph_tb;

  import pin_model_pkg::*;
  import barograph_tb_pkg::*;
  import barograph_runs_pkg::*;

  // Chip ports
  logic CLK = 1'b0;
  logic RST_N = 1'b1;
  logic START = 1'b0;
  logic SCLK = 1'b0;
  logic CS_N = 1'b0;
  logic MOSI = 1'b0;
  logic SCAN_EN = 1'b0;
  logic TEST_MODE = 1'b0;
  wire MISO;
  wire ERROR;
  wire [1:0] P0_CODE;
  wire [6:0] P0_FINE;
  wire [1:0] P1_CODE;
  wire [6:0] P1_FINE;
  wire [1:0] P2_CODE;
  wire [6:0] P2_FINE;
  wire [1:0] P3_CODE;
  wire [6:0] P3_FINE;
  wire FCLK_S;
  wire FCLK_N;

  barograph_chip dut (
    .CLK(CLK),
    .RST_N(RST_N),
    .START(START),
    .SCLK(SCLK),
    .CS_N(CS_N),
    .MOSI(MOSI),
    .MISO(MISO),
    .ERROR(ERROR),
    .SCAN_EN(SCAN_EN),
    .TEST_MODE(TEST_MODE),
    .P0_CODE(P0_CODE),
    .P0_FINE(P0_FINE),
    .P1_CODE(P1_CODE),
    .P1_FINE(P1_FINE),
    .P2_CODE(P2_CODE),
    .P2_FINE(P2_FINE),
    .P3_CODE(P3_CODE),
    .P3_FINE(P3_FINE),
    .FCLK_S(FCLK_S),
    .FCLK_N(FCLK_N)
  );

  always @(ERROR) begin
    if (ERROR === 1'b1 && error_pin !== 1'b1) begin
      error_rises++;
      error_rise_cycle = cycle;
    end
    error_pin = ERROR;
  end

  // CLK, with edges counted from the first one after RST_N release (cycle 0)
  task automatic clock_generator();
    forever begin
      #(period_ns / 2.0);
      cycle++;
      clock_edges++;
      CLK = 1'b1;
      #(period_ns / 2.0);
      CLK = 1'b0;
    end
  endtask

  // SPI master, mode 0 at 25 MHz. MOSI and CS_N move 0 to 16 ns after a falling
  // SCLK edge, and MISO is taken just before each rising edge.
  task automatic spi_master();
    bit [127:0] frame_bits;
    bit [31:0] miso_word;
    real mosi_delay;
    real cs_lead;
    real wait_ns;

    forever begin
      wait (spi_pending);
      frame_bits = {request_opcode, request_address, request_data, 8'($urandom_range(0, 255)), request_tail};
      if (request_opcode == 8'h03)
        frame_bits[95:64] = $urandom();
      mosi_delay = uniform_ns(0.0, 16.0);
      cs_lead = uniform_ns(0.0, 16.0);
      miso_word = 32'd0;

      // CS_N high for at least 40 ns, then a random phase against CLK
      wait_ns = next_frame_ns - cs_lead - $realtime;
      if (!exact_next_frame)
        wait_ns = wait_ns + uniform_ns(0.0, period_ns);
      exact_next_frame = 1'b0;
      if (wait_ns > 0.0)
        #(wait_ns);
      if (judging && RST_N === 1'b1 && MISO !== 1'b0)
        fail("MISO not 0 between frames");

      spi_edge = 0;
      if (cs_lead < mosi_delay) begin
        #(cs_lead);
        CS_N = 1'b0;
        #(mosi_delay - cs_lead);
        MOSI = frame_bits[127];
        #(SCLK_HALF_NS - mosi_delay);
      end else begin
        #(mosi_delay);
        MOSI = frame_bits[127];
        #(cs_lead - mosi_delay);
        CS_N = 1'b0;
        #(SCLK_HALF_NS - cs_lead);
      end

      for (int k = 1; k <= request_edges; k++) begin
        if (request_opcode == 8'h03 && k >= 33 && k <= 64)
          miso_word[64 - k] = MISO;
        else if (RST_N === 1'b1 && MISO !== 1'b0)
          fail($sformatf("MISO is 1 on SCLK edge %0d outside the data bits", k));
        SCLK = 1'b1;
        spi_edge = k;
        edge_cycle[k] = cycle;
        #(SCLK_HALF_NS);
        SCLK = 1'b0;
        if (k < request_edges) begin
          #(mosi_delay);
          MOSI = frame_bits[127 - k];
          #(SCLK_HALF_NS - mosi_delay);
        end
      end

      #((request_cs_delay < 0.0) ? cs_lead : request_cs_delay);
      CS_N = 1'b1;
      MOSI = 1'($urandom());
      if (next_frame_ns < $realtime + CS_HIGH_NS)
        next_frame_ns = $realtime + CS_HIGH_NS;
      request_result = miso_word;
      spi_pending = 1'b0;
    end
  endtask

  // Write frame in capture mode, where the SPI logic runs on CLK. CS_N stays low across
  // both switches of TEST_MODE, and TEST_MODE and MOSI move 2 ns after a falling CLK edge as
  // MOSI does after SCLK in mode 0. With CLK low there, the SPI clock mux makes no edge of
  // its own. The scan outputs replace MISO, ERROR and two code bits, so nothing is judged
  // until the chip is back in functional mode.
  task automatic capture_driver();
    bit [63:0] frame_bits;
    forever begin
      wait (capture_pending);
      frame_bits = {8'h02, capture_address, capture_data, 8'h00};
      if (next_frame_ns > $realtime)
        #(next_frame_ns - $realtime);
      @(negedge CLK);
      #(2.0);
      CS_N = 1'b0;
      MOSI = frame_bits[63];

      @(negedge CLK);
      #(2.0);
      judging = 1'b0;
      TEST_MODE = 1'b1;
      for (int k = 1; k < 64; k++) begin
        @(negedge CLK);
        #(2.0);
        MOSI = frame_bits[63 - k];
      end

      // Edge 64 and the crossing of the write
      repeat (12)
        @(negedge CLK);
      #(2.0);
      TEST_MODE = 1'b0;
      @(negedge CLK);
      #(2.0);
      CS_N = 1'b1;
      repeat (3)
        @(posedge CLK);
      judging = 1'b1;
      next_frame_ns = $realtime + CS_HIGH_NS;
      capture_pending = 1'b0;
    end
  endtask

  // START, launched 2 to 12 ns after an even edge and held two cycles
  task automatic start_driver();
    real rise;
    real fall;
    forever begin
      wait (start_pending);
      @(posedge CLK);
      while (cycle < 0 || cycle % 2 != 0)
        @(posedge CLK);
      start_launch = cycle;
      rise = uniform_ns(0.2, 1.2) * period_ns;
      fall = uniform_ns(0.2, 1.2) * period_ns;
      if (start_odd) begin
        rise = uniform_ns(0.2, 0.8) * period_ns;
        fall = rise - period_ns;
      end
      start_pending = 1'b0;
      #(rise);
      START = 1'b1;
      #(2.0 * period_ns + fall - rise);
      START = 1'b0;
    end
  endtask

  // RST_N pulses, released at the same delay after a CLK edge as they were asserted,
  // or 1 to 6 ns after it when the fall was placed later in the cycle
  task automatic reset_driver();
    real delay;
    forever begin
      wait (reset_pending);
      delay = uniform_ns(1.0, 6.0);
      if (!reset_at_once) begin
        @(posedge CLK);
        #((reset_fall_ns >= 0.0) ? reset_fall_ns : delay);
      end
      RST_N = 1'b0;
      note_reset();
      repeat (reset_cycles_low + int'(reset_at_once))
        @(posedge CLK);
      #(delay);
      RST_N = 1'b1;
      note_release();
      reset_pending = 1'b0;
    end
  endtask

  // ------------------------------------------------------------------
  // The card's registers on the forwarded clocks

  bit [8:0] settled [4] = '{4{9'd0}};
  longint settled_cycle [4] = '{4{-9}};

  function automatic void take(int p);
    longint launch;
    launch = cycle - 1;
    if (!judging || RST_N !== 1'b1 || launch < 1)
      return;
    if (settled_cycle[p] != launch)
      fail($sformatf("forwarded clock of pin %0d had no low phase before edge %0d", p, cycle));
    judge(p, settled[p], launch);
  endfunction

  // Data is copied in the low phase and judged on the rising edge, as the card's
  // register takes it, which keeps clear of the same-instant race with CLK. The
  // forwarded clocks start at edge 1, so the data of edge 0 is not taken.
  always @(negedge FCLK_S) begin
    settled[0] = {P0_CODE, P0_FINE};
    settled[1] = {P1_CODE, P1_FINE};
    settled_cycle[0] = cycle;
    settled_cycle[1] = cycle;
  end

  always @(negedge FCLK_N) begin
    settled[2] = {P2_CODE, P2_FINE};
    settled[3] = {P3_CODE, P3_FINE};
    settled_cycle[2] = cycle;
    settled_cycle[3] = cycle;
  end

  always @(posedge FCLK_S) begin
    take(0);
    take(1);
  end

  always @(posedge FCLK_N) begin
    take(2);
    take(3);
  end

  // Forwarded clocks run in every cycle from edge 1 after release
  always @(posedge CLK) begin
    longint edge_number;
    edge_number = cycle;
    if (judging && RST_N === 1'b1 && edge_number >= 1) begin
      #(period_ns / 4.0);
      if (RST_N === 1'b1 && cycle == edge_number && (FCLK_S !== 1'b1 || FCLK_N !== 1'b1))
        fail($sformatf("FCLK_S/FCLK_N = %b%b in the high phase of cycle %0d", FCLK_S, FCLK_N, edge_number));
      #(period_ns / 2.0);
      if (RST_N === 1'b1 && cycle == edge_number && (FCLK_S !== 1'b0 || FCLK_N !== 1'b0))
        fail($sformatf("FCLK_S/FCLK_N = %b%b in the low phase of cycle %0d", FCLK_S, FCLK_N, edge_number));
    end
  end

  // Every output is 0 in reset, judged from the first CLK edge after it acts
  int reset_edges = 0;

  function automatic void check_quiet();
    if (RST_N === 1'b0 && {MISO, ERROR, FCLK_S, FCLK_N} !== 4'd0)
      fail($sformatf("MISO, ERROR, FCLK_S, FCLK_N = %b%b%b%b while RST_N is low", MISO, ERROR, FCLK_S, FCLK_N));
    if (RST_N === 1'b0 && {P0_CODE, P0_FINE, P1_CODE, P1_FINE, P2_CODE, P2_FINE, P3_CODE, P3_FINE} !== 36'd0)
      fail("an event output is not 0 while RST_N is low");
  endfunction

  always @(posedge CLK) begin
    if (RST_N === 1'b0)
      reset_edges++;
    else
      reset_edges = 0;
    if (judging && reset_edges >= 1) begin
      #(period_ns / 4.0);
      check_quiet();
      #(period_ns / 2.0);
      check_quiet();
    end
  end

  // RST_N clears the registered outputs without a CLK edge. FCLK is left to the checks
  // above, because its clock gate lets a high phase in progress run to its end.
  always @(negedge RST_N)
    if (judging) begin
      #(0.5);
      if (RST_N === 1'b0 && {MISO, ERROR} !== 2'd0)
        fail($sformatf("MISO, ERROR = %b%b 0.5 ns after RST_N fell", MISO, ERROR));
      if (RST_N === 1'b0 && {P0_CODE, P0_FINE, P1_CODE, P1_FINE, P2_CODE, P2_FINE, P3_CODE, P3_FINE} !== 36'd0)
        fail("an event output is not 0 0.5 ns after RST_N fell");
    end

  always @(negedge CLK)
    if (error_must_hold && ERROR !== 1'b1)
      fail("ERROR fell while its flag was set in every cycle");

  // ------------------------------------------------------------------
  // Main

  initial begin
    string test_name;
    int seed;
    int watchdog_us;

    for (int p = 0; p < 4; p++)
      models[p] = new();
    if ($value$plusargs("period_ns=%f", period_ns) == 0)
      period_ns = 10.0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    trace = $test$plusargs("trace");
    if ($value$plusargs("test=%s", test_name) == 0)
      test_name = "workload";

    // About one and a half times each run's own length
    case (test_name)
      "resets": watchdog_us = 2100;
      "sram_write_reset": watchdog_us = 400;
      "bist": watchdog_us = 1400;
      "spi": watchdog_us = 1300;
      "wrap": watchdog_us = 1300;
      "drops": watchdog_us = 1000;
      "idle": watchdog_us = 700;
      "loops": watchdog_us = 700;
      "workload": watchdog_us = 450;
      default: watchdog_us = 300;
    endcase

    fork
      clock_generator();
      spi_master();
      capture_driver();
      start_driver();
      reset_driver();
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: run %s passed %0d us", test_name, watchdog_us));
      end
    join_none

    // Power-on reset in two pulses, judged from the second. Simulation models an
    // asynchronous reset by its edge, so a reset net inside the chip that starts at its
    // active level (as a random start state can leave it) only acts on the second pulse.
    // CS_N rises in each pulse for the same reason.
    #(1.0);
    RST_N = 1'b0;
    note_reset();
    #(1.0);
    CS_N = 1'b1;
    repeat (4)
      @(posedge CLK);
    #(uniform_ns(1.0, 6.0));
    RST_N = 1'b1;
    repeat (3)
      @(posedge CLK);
    #(uniform_ns(1.0, 6.0));
    RST_N = 1'b0;
    judging = 1'b1;
    note_reset();
    #(1.0);
    CS_N = 1'b0;
    #(1.0);
    CS_N = 1'b1;
    repeat (4)
      @(posedge CLK);
    #(uniform_ns(1.0, 6.0));
    RST_N = 1'b1;
    note_release();

    case (test_name)
      "workload": runs::workload();
      "idle": runs::idle();
      "one_pin": runs::one_pin();
      "spi": runs::spi();
      "loops": runs::loops();
      "drops": runs::drops();
      "underrun": runs::underrun();
      "resets": runs::resets();
      "sram_write_reset": runs::sram_write_reset();
      "bist": runs::bist();
      "start": runs::start();
      "arbiter": runs::arbiter();
      "wrap": runs::wrap();
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    if (latencies.size() > 0) begin
      int worst;
      worst = latencies[0];
      foreach (latencies[i])
        if (latencies[i] > worst)
          worst = latencies[i];
      figure("start_latency_cycles", worst);
    end
    if (!failed) begin
      figure("cycles", clock_edges);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
