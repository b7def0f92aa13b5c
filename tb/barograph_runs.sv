// Runs of the chip testbench, one for each +test= name

`timescale 1ns/1ps

package barograph_runs_pkg;

  import pin_model_pkg::*;
  import barograph_tb_pkg::*;

  // Memory BIST timing
  localparam int BIST_CYCLES = 40973;
  localparam int PAIR_CYCLES = 10243;
  localparam int FIRST_READ = 1024;

  // The first faulty read shows on ERROR this long after its cycle in the March at
  // most. It covers the start's crossing into CLK (up to 16 cycles), the read and
  // compare of the word, and the two cycles that ERROR may take.
  localparam int RISE_CYCLES = 24;

  // Cycles after the one that holds SCLK edge 56 in which RST_N cuts an SRAM write. They
  // cover the write's crossing into CLK and its way through the pin to the macro.
  localparam int WRITE_RESET_FIRST = 1;
  localparam int WRITE_RESET_LAST = 10;

  class runs extends card;

    // workload: every pin at one event per cycle, pin 3 from a single sub-channel
    static task workload();
      int length;
      real start_ns;
      real end_ns;
      int rate;

      length = 2200;
      periodic_stream(0, 0, $urandom_range(0, 127), 2, length);
      periodic_stream(0, 1, 128 + $urandom_range(0, 127), 2, length);
      for (int s = 0; s < 4; s++)
        periodic_stream(1, s, 128 * s + $urandom_range(0, 127), 4, length);
      periodic_stream(2, 0, $urandom_range(0, 127), 2, length);
      periodic_stream(2, 1, 128 + $urandom_range(0, 127), 4, length);
      periodic_stream(2, 3, 384 + $urandom_range(0, 127), 4, length);
      periodic_stream(3, 0, $urandom_range(0, 127), 1, length);
      set_enable(0, 4'b0011);
      set_enable(1, 4'b1111);
      set_enable(2, 4'b1011);
      set_enable(3, 4'b0001);

      arm(4'b1111);
      start_pins(4'b1111);
      measure_window(start_edge[0] + START_LATENCY + 50, 2000, start_ns, end_ns);
      rate = int'(window_events * 1000.0 / (2000 * period_ns));
      figure("mevents_per_s", rate);
      figure("window_start_ns", longint'(start_ns));
      figure("window_end_ns", longint'(end_ns));
      if (window_events != 4 * 2000)
        fail($sformatf("%0d events in the window of 2000 cycles, expected 8000", window_events));

      finish_pins(4'b1111, 1500);
      expect_flags('0, "workload");
    endtask

    // idle: every pin ARMED and none running, then every sub-channel played
    static task idle();
      real start_ns;
      real end_ns;
      bit [31:0] status;

      // Gaps of 3 to 6 cycles make pops meet FIFO writes with entries stored
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++)
          random_gap_stream(p, s, 2 * s + p, 6, 4);
        set_enable(p, 4'b1111);
      end
      arm(4'b1111);

      wait_cycles(20);
      measure_window(cycle + 1, 2000, start_ns, end_ns);
      figure("window_start_ns", longint'(start_ns));
      figure("window_end_ns", longint'(end_ns));
      read_status(status);
      if (status !== 32'h0000_00AA)
        fail($sformatf("STATUS 0x%08h after the idle window, expected every pin ARMED", status));

      start_pins(4'b1111);
      finish_pins(4'b1111, 600);
      expect_flags(model_flags(0) | model_flags(1) | model_flags(2) | model_flags(3), "idle");
      clear_flags('1);
    endtask

    // one_pin: pin 0 at one event per cycle from both SRAMs, the others IDLE
    static task one_pin();
      real start_ns;
      real end_ns;
      bit [31:0] status;

      periodic_stream(0, 0, $urandom_range(0, 127), 2, 2200);
      periodic_stream(0, 1, 128 + $urandom_range(0, 127), 2, 2200);
      set_enable(0, 4'b0011);
      arm(4'b0001);
      start_pins(4'b0001);
      measure_window(start_edge[0] + START_LATENCY + 50, 2000, start_ns, end_ns);
      figure("window_start_ns", longint'(start_ns));
      figure("window_end_ns", longint'(end_ns));
      if (window_events != 2000)
        fail($sformatf("%0d events in the window of 2000 cycles, expected 2000", window_events));

      finish_pins(4'b0001, 1500);
      read_status(status);
      if (status !== 32'd0)
        fail($sformatf("STATUS 0x%08h after the run, expected every pin IDLE", status));
      expect_flags('0, "one_pin");
    endtask

    // spi: register map, a write in capture mode, refused accesses, flags and ERROR
    static task spi();
      bit [15:0] unmapped [$];
      bit [15:0] fields [$];
      bit [31:0] widths [5];
      bit [31:0] values [5];
      bit [31:0] field_widths [$];
      bit [31:0] capture_value;
      bit [31:0] status;
      bit [31:0] loop_count_value;
      bit [31:0] record_value;

      // Reset values
      expect_read(ID_ADDR, ID_VALUE, "ID");
      expect_read(COMMAND_ADDR, 32'd0, "COMMAND");
      expect_reset_state("power-on");
      for (int p = 0; p < 4; p++) begin
        expect_read(pin_config_addr(p), 32'd0, "PIN_CONFIG reset");
        for (int field = 0; field < 4; field++)
          expect_read(loop_addr(p, p, field), 32'd0, "loop register reset");
      end

      // Implemented bits: all ones written, each register's width read back, then
      // a value of its own in each
      fields = '{pin_config_addr(1), loop_addr(1, 2, 0), loop_addr(1, 2, 1), loop_addr(1, 2, 2), loop_addr(1, 2, 3)};
      widths = '{32'h0000_000F, 32'h0000_01FF, 32'h0000_01FF, 32'h0000_FFFF, 32'h0000_01FF};
      values = '{32'h0000_0005, 32'h0000_00AA, 32'h0000_0155, 32'h0000_5A5A, 32'h0000_00F0};
      foreach (fields[i])
        spi_write(fields[i], '1);
      spi_write(ERROR_ENABLE_ADDR, '1);
      foreach (fields[i])
        expect_read(fields[i], widths[i], "implemented bits");

      // All ones no longer read back as the reset value, because bit 17 (BIST fail)
      // is writable and resets to 0
      expect_read(ERROR_ENABLE_ADDR, ERROR_ENABLE_BITS, "ERROR_ENABLE bits");
      foreach (fields[i])
        spi_write(fields[i], values[i]);
      foreach (fields[i]) begin
        expect_read(fields[i], values[i], "register value");
        known[fields[i]] = values[i];
      end

      // One word at the same index in every SRAM, and the ends of two of them
      for (int p = 0; p < 4; p++)
        for (int m = 0; m < 2; m++)
          put_word(p, m, 16'h155, {8'h5A, 4'(p), 4'(m), 16'hC3A5 ^ 16'(p * 16'h1111 + m)});
      put_word(0, 0, 0, 32'h0BAD_F00D);
      put_word(3, 1, 1023, 32'h7E57_0001);
      for (int p = 0; p < 4; p++)
        for (int m = 0; m < 2; m++)
          expect_read(sram_addr(p, m, 16'h155), models[p].sram[m][16'h155], "SRAM word");
      expect_read(sram_addr(0, 0, 0), 32'h0BAD_F00D, "SRAM word 0");
      expect_read(sram_addr(3, 1, 1023), 32'h7E57_0001, "SRAM word 1023");

      // Other opcodes are ignored, and further edges in a frame do nothing
      spi_frame(8'h0A, ERROR_ENABLE_ADDR, 32'h0000_0001, status);
      spi_frame(8'h83, ERROR_ENABLE_ADDR, 32'h0000_0001, status);
      expect_read(ERROR_ENABLE_ADDR, ERROR_ENABLE_BITS, "other opcodes");
      spi_frame(8'h02, ERROR_ENABLE_ADDR, 32'h0000_00A5, status, 128, -1.0, {8'h02, ERROR_ENABLE_ADDR, 32'h0000_005A, 8'h00});
      expect_read(ERROR_ENABLE_ADDR, 32'h0000_00A5, "write frame of 128 edges");
      spi_frame(8'h03, ID_ADDR, 32'd0, status, 96, -1.0, {8'h02, ERROR_ENABLE_ADDR, 32'h0000_005A, 8'h00});
      if (status !== ID_VALUE)
        fail($sformatf("read frame of 96 edges returned 0x%08h", status));
      spi_write(ERROR_ENABLE_ADDR, 32'hFFFE_0000);
      expect_read(ERROR_ENABLE_ADDR, 32'(1) << BIST_FAIL, "BIST fail enable alone");
      set_error_enable(ERROR_ENABLE_RESET);
      expect_read(ERROR_ENABLE_ADDR, ERROR_ENABLE_RESET, "ERROR_ENABLE restored");

      // Unmapped addresses read 0 and change nothing
      unmapped = '{16'h0005, 16'h00FF, 16'h0101, 16'h0120, 16'h013F, 16'h0200, 16'h4000, 16'h7FFF, 16'hA000, 16'hFFFF};
      foreach (unmapped[i])
        spi_write(unmapped[i], '1);
      foreach (unmapped[i])
        expect_read(unmapped[i], 32'd0, "unmapped address");
      expect_reset_state("after unmapped writes");
      expect_read(pin_config_addr(0), 32'd0, "PIN_CONFIG after unmapped writes");
      expect_read(loop_addr(0, 3, 3), 32'd0, "STREAM_END after unmapped writes");
      expect_read(sram_addr(0, 0, 0), 32'h0BAD_F00D, "SRAM word 0 after unmapped writes");
      expect_read(sram_addr(3, 1, 1023), 32'h7E57_0001, "SRAM word 1023 after unmapped writes");

      // A value of its own in every pin register, written to all before any is read
      fields = '{};
      field_widths = '{};
      for (int p = 0; p < 4; p++) begin
        fields.push_back(pin_config_addr(p));
        field_widths.push_back(32'h0000_000F);
        for (int s = 0; s < 4; s++)
          for (int field = 0; field < 4; field++) begin
            fields.push_back(loop_addr(p, s, field));
            field_widths.push_back((field == 2) ? 32'h0000_FFFF : 32'h0000_01FF);
          end
      end
      foreach (fields[i]) begin
        bit [31:0] value;
        value = $urandom();
        if ((value & field_widths[i]) == 0)
          value[0] = 1'b1;
        spi_write(fields[i], value);
        known[fields[i]] = value & field_widths[i];
      end
      foreach (fields[i])
        expect_read(fields[i], known[fields[i]], "pin register value");
      for (int p = 0; p < 4; p++)
        set_register(pin_config_addr(p), 32'd0);

      // A write clocked on CLK in capture mode, read back in functional mode
      capture_value = $urandom_range(1, 32'h1FFFF) | (32'(1) << BIST_FAIL);
      capture_write(ERROR_ENABLE_ADDR, capture_value);
      expect_read(ERROR_ENABLE_ADDR, capture_value, "write in capture mode");
      set_error_enable(ERROR_ENABLE_RESET);

      // ARM and STOP in one write: STOP wins without a flag
      spi_write(COMMAND_ADDR, 32'h0000_0011);
      wait_cycles(30);
      expect_read(STATUS_ADDR, 32'd0, "ARM with STOP");
      expect_flags('0, "ARM with STOP");

      // A pin with no sub-channel arms
      arm(4'b0100);

      // Refused ARM, register and SRAM accesses, and BIST start
      spi_write(COMMAND_ADDR, 32'h0000_0004);
      expect_flags(17'(1) << 11, "ARM of an ARMED pin");
      clear_flags(32'(1) << 11);
      expect_flags('0, "flag cleared");
      spi_write(pin_config_addr(2), 32'h0000_0001);
      expect_flags(17'(1) << 11, "PIN_CONFIG write to an ARMED pin");
      clear_flags(32'(1) << 11);
      expect_read(sram_addr(2, 0, 16'h155), 32'd0, "SRAM read of an ARMED pin");
      expect_flags(17'(1) << 11, "SRAM read of an ARMED pin");
      clear_flags(32'(1) << 11);
      spi_write(COMMAND_ADDR, 32'h0000_0100);
      read_status(status);
      if (status !== 32'h0000_0020)
        fail($sformatf("STATUS 0x%08h after a refused BIST start, expected pin 2 ARMED only", status));
      expect_flags(17'(1) << CHIP_COMMAND, "BIST start with a pin ARMED");

      // ERROR follows the enabled flags
      spi_write(COMMAND_ADDR, 32'h0000_0004);
      expect_flags((17'(1) << 11) | (17'(1) << CHIP_COMMAND), "two command flags");
      set_error_enable(32'd0);
      expect_error(1'b0, "ERROR_ENABLE 0");
      set_error_enable(32'(1) << 11);
      expect_error(1'b1, "pin 2 command enabled");
      set_error_enable(32'(1) << CHIP_COMMAND);
      expect_error(1'b1, "chip command enabled");
      set_error_enable(32'(1) << BIST_FAIL);
      expect_error(1'b0, "BIST fail enabled with no fail bit");
      set_error_enable(ERROR_ENABLE_RESET & ~((32'(1) << 11) | (32'(1) << CHIP_COMMAND)));
      expect_error(1'b0, "other flags enabled");
      set_error_enable(ERROR_ENABLE_RESET);
      expect_error(1'b1, "every flag enabled");

      // Write 1 to clear
      clear_flags(32'd0);
      expect_flags((17'(1) << 11) | (17'(1) << CHIP_COMMAND), "write of 0 to FLAGS");
      clear_flags(32'(1) << CHIP_COMMAND);
      expect_flags(17'(1) << 11, "chip command cleared");
      clear_flags('1);
      expect_flags('0, "every flag cleared");

      // START of a pin with no sub-channel ends its run at once
      start_pins(4'b0100);
      wait_states(4'b0100, IDLE, 200, "run with no sub-channel");

      // Pin 0 drops an event in every cycle while pin 1 runs a long stream
      steady_stream(0, 0, 10, 1, 2400, 2'b10);
      steady_stream(0, 1, 20, 1, 2400, 2'b01);
      set_enable(0, 4'b0011);
      periodic_stream(1, 0, $urandom_range(0, 127), 3, 2700);
      periodic_stream(1, 1, 128 + $urandom_range(0, 127), 3, 2700);
      set_enable(1, 4'b0011);
      set_error_enable(32'(1) << DROP);
      arm(4'b0011);
      start_pins(4'b0011);
      wait_until_cycle(int'(start_edge[0]) + 20);
      expect_error(1'b1, "drops in every cycle");

      // A clear that meets a set leaves the flag set, so ERROR never falls
      error_must_hold = 1'b1;
      clear_flags(32'(1) << DROP);

      // Refused accesses to a running pin leave its stream as it was
      loop_count_value = known[loop_addr(1, 0, 2)];
      record_value = models[1].sram[0][2];
      spi_write(loop_addr(1, 0, 2), 32'd0);
      spi_write(sram_addr(1, 0, 2), ~record_value);
      expect_read(sram_addr(1, 0, 2), 32'd0, "SRAM read of a running pin");
      expect_read(loop_addr(1, 0, 2), 32'd0, "LOOP_COUNT read of a running pin");
      spi_write(COMMAND_ADDR, 32'h0000_0002);
      if (cycle > start_edge[0] + 2300)
        fail("bench: refused accesses outlasted the drop stream");
      wait_until_cycle(int'(start_edge[0]) + 2300);
      error_must_hold = 1'b0;

      finish_pins(4'b0011, 1500);
      expect_flags((17'(1) << DROP) | (17'(1) << 7), "drops and refused accesses");
      clear_flags(32'(1) << DROP);
      expect_error(1'b0, "drop flag cleared");
      expect_read(loop_addr(1, 0, 2), loop_count_value, "LOOP_COUNT after a refused write");
      expect_read(sram_addr(1, 0, 2), record_value, "SRAM word after a refused write");
      set_error_enable(ERROR_ENABLE_RESET);
      clear_flags('1);
      expect_flags('0, "spi end");
    endtask

    // loops: loop walks, index wrap and image errors
    static task loops();
      // Pin 0: the loop of design review R3, and the same loop a cycle later in region 1 of
      // the other SRAM, since two such loops would need 1.5 reads per cycle from one
      put_record(0, 0, 0, 1'b0, 2'b10, 32);
      put_record(0, 0, 1, 1'b0, 2'b01, 288);
      put_record(0, 0, 2, 1'b1, 2'b00, 192);
      set_loops(0, 0, 0, 2, 9, 2);
      put_record(0, 3, 0, 1'b0, 2'b00, 128);
      put_record(0, 3, 1, 1'b0, 2'b10, 32);
      put_record(0, 3, 2, 1'b0, 2'b01, 288);
      put_record(0, 3, 3, 1'b1, 2'b00, 192);
      set_loops(0, 3, 1, 3, 9, 3);
      stopped_stream(0, 1);
      stopped_stream(0, 2);
      set_enable(0, 4'b1111);

      // Pin 1: a loop across the end of region 1, and LOOP_END on STREAM_END
      put_record(1, 2, 0, 1'b0, 2'b01, 130);
      put_record(1, 2, 1, 1'b1, 2'b10, 140);
      put_record(1, 2, 510, 1'b0, 2'b11, 150);
      put_record(1, 2, 511, 1'b0, 2'b00, 160);
      put_record(1, 2, 2, 1'b0, 2'b01, 170);
      put_record(1, 2, 3, 1'b0, 2'b10, 180);
      set_loops(1, 2, 510, 1, 3, 3);
      put_record(1, 1, 0, 1'b0, 2'b11, 200);
      put_record(1, 1, 1, 1'b0, 2'b01, 150);
      put_record(1, 1, 2, 1'b0, 2'b10, 140);
      put_record(1, 1, 3, 1'b0, 2'b00, 150);
      put_record(1, 1, 4, 1'b1, 2'b11, 160);
      set_loops(1, 1, 2, 4, 3, 4);
      stopped_stream(1, 0);
      stopped_stream(1, 3);
      set_enable(1, 4'b1111);

      // Pin 2: a marker before LOOP_END with a long walk behind it, a stray one on
      // record 0, a stray one after the loop's passes, and a clean sub-channel that plays on
      for (int i = 0; i < 5; i++)
        put_record(2, 0, i, i == 2 || i == 4, 2'b01, 200);
      set_loops(2, 0, 0, 4, 65535, 4);
      stopped_stream(2, 1);
      for (int i = 0; i < 4; i++)
        put_record(2, 2, i, i == 1 || i == 3, 2'b11, 256);
      set_loops(2, 2, 1, 1, 3, 3);
      periodic_stream(2, 3, 64, 5, 200);
      set_enable(2, 4'b1111);

      // Pin 3: LOOP_COUNT 0 walks straight on, and a lead-in, loop and tail
      for (int i = 0; i < 5; i++)
        put_record(3, 0, i, i == 2, 2'b01 + 2'(i % 3), 150 + 20 * i);
      set_loops(3, 0, 0, 2, 0, 4);
      put_record(3, 1, 0, 1'b0, 2'b10, 300);
      put_record(3, 1, 1, 1'b0, 2'b00, 100);
      put_record(3, 1, 2, 1'b0, 2'b01, 200);
      put_record(3, 1, 3, 1'b0, 2'b11, 130);
      put_record(3, 1, 4, 1'b1, 2'b10, 190);
      put_record(3, 1, 5, 1'b0, 2'b01, 400);
      put_record(3, 1, 6, 1'b0, 2'b11, 50);
      set_loops(3, 1, 2, 4, 4, 6);
      stopped_stream(3, 2);
      stopped_stream(3, 3);
      set_enable(3, 4'b1111);

      // The sub-channels that stop on record 0 play nothing and leave R3 without a drop
      arm(4'b1111);
      start_pins(4'b1111);
      if (models[0].drop || models[0].events.size() != 40)
        fail("bench: loop of R3 predicted with a drop or a lost event");
      for (int p = 0; p < 4; p++)
        if (!models[p].image)
          fail($sformatf("bench: no image error predicted on pin %0d", p));
      finish_pins(4'b1111, 1500);
      expect_flags(model_flags(0) | model_flags(1) | model_flags(2) | model_flags(3), "loops");
      clear_flags('1);
      expect_flags('0, "loops cleared");

      // The other sub-channels stop on record 0 in turn
      stopped_stream(0, 0);
      stopped_stream(0, 3);
      stopped_stream(1, 1);
      stopped_stream(1, 2);
      stopped_stream(2, 3);
      stopped_stream(3, 0);
      stopped_stream(3, 1);
      set_enable(0, 4'b1001);
      set_enable(1, 4'b0110);
      set_enable(2, 4'b1000);
      set_enable(3, 4'b0011);
      arm(4'b1111);
      start_pins(4'b1111);
      finish_pins(4'b1111, 600);
      expect_flags(model_flags(0) | model_flags(1) | model_flags(2) | model_flags(3), "stops on record 0");
      clear_flags('1);
    endtask

    // drops: same-cycle events in one sub-channel and across sub-channels
    static task drops();
      int times [$];
      bit [1:0] codes [$];
      int random_times [$];
      int winners [6];

      // Pin 0: design review R1, events at 9.0, 10.0, 10.5 and 11.0 cycles, then more
      times = '{9 * 128, 10 * 128, 10 * 128 + 64, 11 * 128, 12 * 128 + 32, 14 * 128, 14 * 128 + 115, 15 * 128 + 13};
      codes = '{2'b10, 2'b01, 2'b11, 2'b10, 2'b01, 2'b10, 2'b11, 2'b01};
      event_stream(0, 0, times, codes);
      set_enable(0, 4'b0001);

      // Pin 1: sub-channels meeting in one cycle, then at random
      for (int s = 0; s < 4; s++) begin
        int fines [4];
        fines = '{0, 5, 64, 127};
        case (s)
          0: begin
            times = '{4 * 128 + 50, 8 * 128 + 10, 24 * 128 + 64};
            codes = '{2'b01, 2'b01, 2'b10};
          end
          1: begin
            times = '{4 * 128 + 30, 16 * 128 + 127, 24 * 128 + 64};
            codes = '{2'b10, 2'b01, 2'b11};
          end
          2: begin
            times = '{4 * 128 + 30, 12 * 128, 16 * 128 + 126, 24 * 128 + 64};
            codes = '{2'b11, 2'b11, 2'b10, 2'b01};
          end
          default: begin
            times = '{4 * 128 + 70, 8 * 128 + 10, 12 * 128 + 127, 20 * 128 + 5, 24 * 128 + 64};
            codes = '{2'b01, 2'b10, 2'b01, 2'b10, 2'b11};
          end
        endcase
        random_times = '{};
        for (int i = 0; i < 6; i++)
          random_times.push_back(128 * $urandom_range(30, 90) + fines[$urandom_range(0, 3)]);
        random_times.sort();
        foreach (random_times[i]) begin
          times.push_back(random_times[i]);
          codes.push_back(random_code());
        end
        event_stream(1, s, times, codes);
      end
      set_enable(1, 4'b1111);

      // Pin 2: a drop inside sub-channel 0 next to a merge with sub-channel 1
      times = '{5 * 128 + 13, 5 * 128 + 115, 7 * 128 + 102, 7 * 128 + 115, 9 * 128 + 26};
      codes = '{2'b01, 2'b10, 2'b11, 2'b01, 2'b10};
      event_stream(2, 0, times, codes);
      times = '{5 * 128 + 64, 7 * 128 + 38, 10 * 128 + 51};
      codes = '{2'b11, 2'b10, 2'b01};
      event_stream(2, 1, times, codes);
      set_enable(2, 4'b0011);

      // Pin 3: no two events in one cycle
      periodic_stream(3, 1, 128 + 5, 3, 90);
      set_enable(3, 4'b0010);

      arm(4'b1111);
      start_pins(4'b1111);

      // The model agrees with the cases worked by hand
      if (models[0].events.size() != 6 || !models[0].drop || models[0].events[2].cycle != 11)
        fail("bench: R1 stream predicted wrongly");
      winners = '{1, 0, 2, 2, 3, 0};
      for (int i = 0; i < 6; i++)
        if (models[1].events[i].cycle != 4 * (i + 1) || models[1].events[i].subch != winners[i])
          fail($sformatf("bench: merge of cycle %0d predicted wrongly", 4 * (i + 1)));
      if (models[2].events.size() != 4 || models[2].events[0].subch != 0 || models[2].events[1].subch != 1)
        fail("bench: pin 2 predicted wrongly");
      if (models[3].drop)
        fail("bench: pin 3 predicted with a drop");

      finish_pins(4'b1111, 800);
      expect_flags(model_flags(0) | model_flags(1) | model_flags(2) | model_flags(3), "drops");
      clear_flags('1);
      expect_flags('0, "drops cleared");

      // Same-cycle tests in every sub-channel. A same-cycle event that got through would
      // retire late behind its partner, so the late flag must stay clear.
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++)
          drop_stream(p, s, 10 + 3 * s);
        set_enable(p, 4'b1111);
      end
      arm(4'b1111);
      start_pins(4'b1111);
      for (int p = 0; p < 4; p++)
        if (!models[p].drop)
          fail($sformatf("bench: same-cycle streams of pin %0d predicted without a drop", p));
      finish_pins(4'b1111, 800);
      expect_flags(model_flags(0) | model_flags(1) | model_flags(2) | model_flags(3), "same-cycle streams");
      clear_flags('1);
    endtask

    // underrun: two sub-channels of one SRAM need 1.5 reads per cycle until cycle 300
    static task underrun();
      put_record(0, 0, 0, 1'b0, 2'b10, 0);
      put_record(0, 0, 1, 1'b1, 2'b10, 256);
      set_loops(0, 0, 1, 1, 699, 1);
      put_record(0, 2, 0, 1'b0, 2'b01, 128);
      put_record(0, 2, 1, 1'b0, 2'b00, 128);
      put_record(0, 2, 2, 1'b1, 2'b01, 128);
      set_loops(0, 2, 1, 2, 149, 2);
      set_enable(0, 4'b0101);
      periodic_stream(1, 0, 0, 2, 600);
      set_enable(1, 4'b0001);
      arm(4'b0011);

      // With the SRAM busy in every cycle, whatever the order of grants, sub-channel 2
      // has its 301 records by cycle 450 and sub-channel 0 is on time again by cycle
      // 620, so every event after cycle 800 must play
      late_first[0] = 0;
      late_last[0] = 800;
      start_pins(4'b0011);
      late_first[0] = -1;
      late_last[0] = -1;
      finish_pins(4'b0011, 2000);
      $display("underrun: pin 0 played %0d events and lost %0d late", events_seen[0], events_lost[0]);
      if (events_lost[0] == 0)
        fail("no event was lost under an overload of 1.5 reads per cycle");
      expect_flags(17'(1) << LATE, "underrun");
      clear_flags('1);
    endtask

    // A frame stopped after `edges` edges, with RST_N at its minimum length in CLK cycle
    // `cycle_after` from that edge (-1: at once) and CS_N high `cs_delay` after the last
    // falling edge; the next frame starts at the first moment allowed
    static task frame_with_reset(bit [7:0] opcode, bit [15:0] address, bit [31:0] data, int edges,
                                 int cycle_after, real cs_delay);
      bit [31:0] value;
      fork
        spi_frame(opcode, address, data, value, edges, cs_delay);
        begin
          wait (spi_edge == edges);
          if (cycle_after < 0) begin
            #(1.0);
            pulse_reset(2, 1'b1);
          end else begin
            wait_cycles(cycle_after);
            pulse_reset();
          end
        end
      join
      exact_next_frame = 1'b1;
    endtask

    // sram_write_reset: one SRAM word written again and again, each time with RST_N falling
    // 3 ns before the CLK edge that ends cycle `j` after the one of SCLK edge 56, for every
    // cycle of the write's way to the macro. Up to some cycle the word keeps its old value,
    // and from it on holds the new one. Every word at an address that the target address
    // with some of its bits cleared would name keeps its value, as does the word at the same
    // address in the other SRAM.
    static task sram_write_reset();
      bit [9:0] target;
      bit [9:0] victims [$];
      bit [31:0] written;
      bit [31:0] value;
      int first_new;

      target = 10'h155;
      for (int w = 0; w < 1024; w++)
        if ((10'(w) & target) == 10'(w) && 10'(w) != target)
          victims.push_back(10'(w));
      foreach (victims[i])
        put_word(0, 0, victims[i], 32'hC0DE_0000 | 32'(victims[i]));
      put_word(0, 0, target, 32'h5A5A_5A5A);
      put_word(0, 1, target, 32'h3C3C_0155);

      first_new = -1;
      for (int j = WRITE_RESET_FIRST; j <= WRITE_RESET_LAST; j++) begin
        written = 32'hA5A5_A500 | 32'(j);
        fork
          spi_frame(8'h02, sram_addr(0, 0, target), written, value, 56, 3.0);
          begin
            wait (spi_edge == 56);
            wait_until_cycle(edge_cycle[56] + j - 1);
            pulse_reset(2, 1'b0, period_ns - 3.0);
          end
        join
        exact_next_frame = 1'b1;

        spi_read(sram_addr(0, 0, target), value);
        if (value === written) begin
          if (first_new < 0)
            first_new = j;
          models[0].set_word(0, target, written);
        end else if (value !== models[0].sram[0][target])
          fail($sformatf("RST_N in cycle %0d of an SRAM write: word 0x%03h reads 0x%08h, neither old nor new", j,
                         target, value));
        else if (first_new >= 0)
          fail($sformatf("RST_N in cycle %0d of an SRAM write left the old word, in cycle %0d the new one", j,
                         first_new));
      end
      if (first_new < 0)
        fail($sformatf("no SRAM write with RST_N in cycles %0d to %0d after edge 56 was written", WRITE_RESET_FIRST,
                       WRITE_RESET_LAST));
      if (first_new == WRITE_RESET_FIRST)
        fail($sformatf("SRAM write written with RST_N in cycle %0d after edge 56, before its crossing", first_new));
      $display("sram_write_reset: the new word was written with RST_N falling in cycle %0d or later", first_new);

      foreach (victims[i])
        expect_read(sram_addr(0, 0, victims[i]), models[0].sram[0][victims[i]],
                    $sformatf("word 0x%03h after RST_N in SRAM writes", victims[i]));
      expect_read(sram_addr(0, 1, target), models[0].sram[1][target], "other SRAM after RST_N in SRAM writes");

      // The pin plays from its SRAMs again
      steady_stream(0, 0, 128 * 3 + 17, 2, 200, 2'b10);
      set_enable(0, 4'b0001);
      arm(4'b0001);
      start_pins(4'b0001);
      finish_pins(4'b0001, 600);
      expect_flags('0, "run after RST_N in SRAM writes");
    endtask

    // Pin registers of the random traffic, written again after each RST_N
    static bit [3:0] replay_enable [4];
    static int replay_loops [4][4][4];

    static task save_registers();
      for (int p = 0; p < 4; p++) begin
        replay_enable[p] = models[p].enable;
        for (int s = 0; s < 4; s++)
          replay_loops[p][s] = '{models[p].loop_start[s], models[p].loop_end[s], models[p].loop_count[s],
                                 models[p].stream_end[s]};
      end
    endtask

    static task restore_registers(bit [3:0] pins);
      for (int p = 0; p < 4; p++)
        if (pins[p]) begin
          set_enable(p, replay_enable[p]);
          for (int s = 0; s < 4; s++)
            set_loops(p, s, replay_loops[p][s][0], replay_loops[p][s][1], replay_loops[p][s][2],
                      replay_loops[p][s][3]);
        end
    endtask

    // resets: each reset alone and together, at minimum length, in mid-traffic
    // and in each cycle of a transfer crossing between the clocks
    static task resets();
      bit [31:0] value;

      // Random traffic on every sub-channel
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++)
          random_stream(p, s, 8);
        set_enable(p, 4'($urandom_range(1, 15)));
      end
      set_error_enable($urandom_range(0, 32'h1FFFF) | (32'(1) << BIST_FAIL));
      put_word(1, 0, 300, 32'hA5A5_012C);
      save_registers();
      arm(4'b1111);
      start_pins(4'b1111);
      wait_cycles(30);

      // RST_N alone in mid-run and mid-frame; SCLK pauses and CS_N stays low through it
      frame_with_reset(8'h02, sram_addr(1, 0, 300), 32'h5A5A_012C, 30, 0, 80.0);
      expect_reset_state("RST_N in a frame");
      for (int p = 0; p < 4; p++) begin
        expect_read(pin_config_addr(p), 32'd0, "PIN_CONFIG after RST_N");
        expect_read(loop_addr(p, p, 3), 32'd0, "STREAM_END after RST_N");
      end
      expect_read(sram_addr(1, 0, 300), 32'hA5A5_012C, "SRAM word of a frame cut by RST_N");

      // SRAM contents survive; RST_N alone between frames, then a frame at once
      restore_registers(4'b0001);
      arm(4'b0001);
      start_pins(4'b0001);
      wait_cycles(40);
      pulse_reset();
      exact_next_frame = 1'b1;
      expect_reset_state("RST_N between frames");

      // CS_N alone at 40 ns in mid-run: cut frames do nothing, the next one works
      restore_registers(4'b1111);
      arm(4'b1111);
      start_pins(4'b1111);
      spi_frame(8'h02, ERROR_ENABLE_ADDR, 32'h0000_1234, value, 5);
      exact_next_frame = 1'b1;
      spi_frame(8'h02, ERROR_ENABLE_ADDR, 32'h0000_1234, value, 40);
      exact_next_frame = 1'b1;
      expect_read(ERROR_ENABLE_ADDR, ERROR_ENABLE_RESET, "write cut at edge 40");
      spi_frame(8'h02, ERROR_ENABLE_ADDR, 32'h0000_1234, value, 55);
      exact_next_frame = 1'b1;
      expect_read(ERROR_ENABLE_ADDR, ERROR_ENABLE_RESET, "write cut at edge 55");
      spi_frame(8'h03, ID_ADDR, 32'd0, value, 28);
      exact_next_frame = 1'b1;
      expect_read(ID_ADDR, ID_VALUE, "read after a read cut at edge 28");
      finish_pins(4'b1111, 1000);
      expect_flags(model_flags(0) | model_flags(1) | model_flags(2) | model_flags(3), "replay after RST_N");
      clear_flags('1);

      // Both together at minimum length in mid-run and mid-frame, while every pin shows code
      // 11 and fine 127 in every cycle
      for (int p = 0; p < 4; p++) begin
        steady_stream(p, 0, 128 * 4 + 127, 1, 400, 2'b11);
        set_enable(p, 4'b0001);
      end
      arm(4'b1111);
      start_pins(4'b1111);
      wait_cycles(20);
      frame_with_reset(8'h02, ERROR_ENABLE_ADDR, 32'h0000_4321, 50, 1, 2.0);
      expect_reset_state("RST_N with CS_N");

      // RST_N alone, and with CS_N, in each cycle of a write's and a read's crossing
      // into CLK; cycle -1 lies before the first CLK edge that samples the toggle
      for (int j = -1; j < 10; j++) begin
        frame_with_reset(8'h02, ERROR_ENABLE_ADDR, 32'h0000_A5A0 + j + 1, 56, j, (j + 4) * period_ns + 10.0);
        expect_read(ERROR_ENABLE_ADDR, ERROR_ENABLE_RESET, $sformatf("RST_N in cycle %0d of a write crossing", j));
        frame_with_reset(8'h02, ERROR_ENABLE_ADDR, 32'h0000_5A50 + j + 1, 56, j,
                         (j < 1) ? 3.0 : (j + 1) * period_ns - SCLK_HALF_NS + 3.0);
        expect_read(ERROR_ENABLE_ADDR, ERROR_ENABLE_RESET, $sformatf("RST_N and CS_N in cycle %0d of a write crossing", j));
        frame_with_reset(8'h03, ID_ADDR, 32'd0, 24, j, (j + 4) * period_ns + 10.0);
        expect_read(ID_ADDR, ID_VALUE, $sformatf("read after RST_N in cycle %0d of a read crossing", j));
      end

      // RST_N while read data crosses back into SCLK and while it is shifted out, with
      // SCLK paused after each edge and CS_N low; MISO must fall with RST_N
      for (int k = 25; k <= 40; k++) begin
        frame_with_reset(8'h03, ID_ADDR, 32'd0, k, 0, 4 * period_ns + 10.0);
        expect_read(ID_ADDR, ID_VALUE, $sformatf("read after RST_N at edge %0d of a read", k));
      end

      // CS_N alone in each cycle of a write crossing: the write completes
      for (int j = 0; j < 8; j++) begin
        spi_frame(8'h02, ERROR_ENABLE_ADDR, 32'h0000_0C00 | j, value, 56, j * period_ns + 1.0);
        exact_next_frame = 1'b1;
        expect_read(ERROR_ENABLE_ADDR, 32'h0000_0C00 | j, $sformatf("write with CS_N in cycle %0d of its crossing", j));
      end
      error_enable = 32'h0000_0C07;
      set_error_enable(ERROR_ENABLE_RESET);

      // CS_N alone in each cycle of a read crossing: the read completes, here refused
      arm(4'b1000);
      for (int j = 0; j < 8; j++) begin
        spi_frame(8'h03, sram_addr(3, 0, 0), 32'd0, value, 24, j * period_ns + 1.0);
        exact_next_frame = 1'b1;
        expect_flags(17'(1) << 15, $sformatf("read with CS_N in cycle %0d of its crossing", j));
        clear_flags(32'(1) << 15);
      end
      spi_frame(8'h03, sram_addr(3, 0, 0), 32'd0, value, 23);
      exact_next_frame = 1'b1;
      expect_flags('0, "read cut at edge 23");
      stop_pins(4'b1000);

      sram_write_reset();
    endtask

    // bist: refused starts and accesses, a clean pass, SRAMs cleared, and the fail
    // bits on ERROR
    static task bist();
      bit [31:0] status;
      longint begin_cycle;
      int words [3];
      bit [7:0] expect_fail;
      bit report;
      bit [16:0] refused;
      int first_pin;
      longint earliest;

      // A fault-injection run gives the fail bits that it expects (hex, in STATUS
      // order), and the words of those SRAMs are not read back, since a faulty
      // macro returns them wrong. The STATUS reads are then printed.
      expect_fail = 8'd0;
      report = $value$plusargs("bist_expect_fail=%h", expect_fail) != 0;

      put_word(0, 0, 3, 32'hDEAD_0003);
      put_word(3, 1, 1000, 32'hBEEF_1000);

      // Start refused with a pin ARMED
      arm(4'b0100);
      spi_write(COMMAND_ADDR, 32'h0000_0100);
      read_status(status);
      if (status !== 32'h0000_0020)
        fail($sformatf("STATUS 0x%08h after a BIST start with pin 2 ARMED", status));
      expect_flags(17'(1) << CHIP_COMMAND, "BIST start with a pin ARMED");
      stop_pins(4'b0100);
      clear_flags('1);

      // Only the fail bits drive ERROR in the first test, so the refused requests
      // below leave it low
      set_error_enable(32'(1) << BIST_FAIL);
      error_rises = 0;

      // Start, then ARM, accesses and another start are refused while it runs
      spi_write(COMMAND_ADDR, 32'h0000_0100);
      begin_cycle = edge_cycle[56];
      read_status(status);
      if (report)
        $display("BIST STATUS 0x%08h after the start, edge 24 of its frame in cycle %0d", status,
                 edge_cycle[24] - begin_cycle);
      if (status[9:8] !== 2'b01)
        fail($sformatf("STATUS 0x%08h after a BIST start, expected busy", status));
      spi_write(COMMAND_ADDR, 32'h0000_0002);
      spi_write(sram_addr(0, 0, 3), 32'h1111_1111);
      expect_read(sram_addr(0, 0, 3), 32'd0, "SRAM read during BIST");
      spi_write(pin_config_addr(3), 32'h0000_0001);
      spi_write(COMMAND_ADDR, 32'h0000_0100);
      read_status(status);
      if (status[7:0] !== 8'd0 || status[8] !== 1'b1)
        fail($sformatf("STATUS 0x%08h during BIST, expected busy with every pin IDLE", status));
      refused = (17'(1) << 3) | (17'(1) << 7) | (17'(1) << 15) | (17'(1) << CHIP_COMMAND);
      bist_fail = fail_by(expect_fail, begin_cycle, cycle);
      expect_flags(refused, "refused during BIST");

      // Clean pass, busy for 40,973 cycles from the cycle that takes the start. The
      // STATUS read is taken about five cycles after edge 24 of its frame.
      wait_until_cycle(begin_cycle + BIST_CYCLES - 300);
      read_status(status);
      if (report)
        $display("BIST STATUS 0x%08h near the end, edge 24 of its frame in cycle %0d", status,
                 edge_cycle[24] - begin_cycle);
      if (status[8] !== 1'b1)
        fail($sformatf("STATUS 0x%08h: BIST ended before cycle %0d of %0d", status, edge_cycle[24] - begin_cycle,
                       BIST_CYCLES));
      wait_until_cycle(begin_cycle + BIST_CYCLES + 40);
      read_status(status);
      if (report)
        $display("BIST STATUS 0x%08h after the end, edge 24 of its frame in cycle %0d", status,
                 edge_cycle[24] - begin_cycle);
      if (status !== (32'h0000_0200 | (32'(expect_fail) << 10)))
        fail($sformatf("STATUS 0x%08h %0d cycles after the BIST start, expected done with fail bits 0x%02h",
                       status, edge_cycle[24] - begin_cycle, expect_fail));
      bist_fail = expect_fail;

      // A fault seen on every read fails its pair at the pair's first read, which
      // follows the 1,024 writes of the first March element. ERROR rises once, soon
      // after that read, and never without a fault.
      first_pin = -1;
      for (int p = 3; p >= 0; p--)
        if (expect_fail[2 * p +: 2] != 2'b00)
          first_pin = p;
      if (first_pin < 0 && error_rises != 0)
        fail($sformatf("ERROR rose in cycle %0d of a BIST without a fail bit", error_rise_cycle - begin_cycle));
      if (first_pin >= 0) begin
        earliest = begin_cycle + first_pin * PAIR_CYCLES + FIRST_READ;
        if (error_rises == 0)
          fail($sformatf("ERROR stayed low with fail bits 0x%02h and bit 17 set", expect_fail));
        if (error_rises != 1 || error_rise_cycle < earliest || error_rise_cycle > earliest + RISE_CYCLES)
          fail($sformatf("ERROR rose %0d times, last in cycle %0d of the BIST, expected once in cycles %0d to %0d",
                         error_rises, error_rise_cycle - begin_cycle, earliest - begin_cycle,
                         earliest - begin_cycle + RISE_CYCLES));
      end

      // ERROR follows bit 17 while the fail bits stay
      expect_error(model_error(refused), "BIST fail enabled after the test");
      set_error_enable(32'd0);
      expect_error(1'b0, "BIST fail enable cleared");
      expect_read(STATUS_ADDR, 32'h0000_0200 | (32'(expect_fail) << 10), "fail bits with their enable cleared");
      set_error_enable(32'(1) << BIST_FAIL);
      expect_error(model_error(refused), "BIST fail enable set again");

      // ARM with BIST start in one write: the ARM acts and the start is refused
      clear_flags('1);
      spi_write(COMMAND_ADDR, 32'h0000_0101);
      wait_states(4'b0001, ARMED, 200, "ARM with a BIST start");
      read_status(status);
      if (status[9:8] !== 2'b10)
        fail($sformatf("STATUS 0x%08h after ARM with a BIST start", status));
      expect_flags(17'(1) << CHIP_COMMAND, "ARM with a BIST start");
      stop_pins(4'b0001);
      clear_flags('1);

      // Every SRAM reads 0 afterwards
      for (int p = 0; p < 4; p++)
        for (int m = 0; m < 2; m++) begin
          words = '{0, $urandom_range(1, 1022), 1023};
          if (expect_fail[2 * p + m])
            $display("BIST pin %0d SRAM %0d not read back, its fail bit is expected", p, m);
          else
            foreach (words[i])
              expect_read(sram_addr(p, m, words[i]), 32'd0, $sformatf("pin %0d SRAM %0d after BIST", p, m));
        end
      if (!expect_fail[0])
        expect_read(sram_addr(0, 0, 3), 32'd0, "word written before BIST");
      if (!expect_fail[7])
        expect_read(sram_addr(3, 1, 1000), 32'd0, "word written before BIST");
      expect_read(pin_config_addr(3), 32'd0, "PIN_CONFIG write refused during BIST");
      for (int p = 0; p < 4; p++)
        for (int m = 0; m < 2; m++)
          for (int w = 0; w < 1024; w++)
            models[p].set_word(m, w, 32'd0);

      // A new start clears done and the fail bits, and ERROR falls with them. RST_N ends
      // it 3,500 cycles into pin 1's pair, 3 ns before a CLK edge while both macros of the
      // pair are accessed. That pair holds mostly ones, so pin 0's finished pair must still
      // read 0 and the pairs of pins 2 and 3 must keep what was written.
      for (int p = 2; p < 4; p++)
        for (int m = 0; m < 2; m++)
          put_word(p, m, 16'h200 + 16'(m * 16'h100 + p), $urandom());
      clear_flags('1);
      spi_write(COMMAND_ADDR, 32'h0000_0100);
      begin_cycle = edge_cycle[56];
      bist_fail = 8'd0;
      expect_error(1'b0, "new BIST start");
      read_status(status);
      if (status !== 32'h0000_0100)
        fail($sformatf("STATUS 0x%08h after a second start, expected busy and not done", status));
      wait_until_cycle(begin_cycle + PAIR_CYCLES + 3500);
      pulse_reset(2, 1'b0, period_ns - 3.0);
      expect_reset_state("RST_N during BIST");
      for (int m = 0; m < 2; m++) begin
        words = '{512, $urandom_range(513, 1022), 1023};
        if (!expect_fail[m])
          foreach (words[i])
            expect_read(sram_addr(0, m, words[i]), 32'd0, $sformatf("pin 0 SRAM %0d after RST_N in pin 1's pair", m));
      end
      for (int p = 2; p < 4; p++)
        for (int m = 0; m < 2; m++)
          if (!expect_fail[2 * p + m])
            expect_read(sram_addr(p, m, 16'h200 + m * 16'h100 + p), models[p].sram[m][16'h200 + m * 16'h100 + p],
                        $sformatf("pin %0d SRAM %0d after RST_N in pin 1's pair", p, m));

      // With bit 17 and every flag enable clear, a fault leaves ERROR low and shows in
      // STATUS alone, read here just after the first read of pin 2's pair
      set_error_enable(32'd0);
      error_rises = 0;
      spi_write(COMMAND_ADDR, 32'h0000_0100);
      begin_cycle = edge_cycle[56];
      wait_until_cycle(begin_cycle + 2 * PAIR_CYCLES + FIRST_READ + RISE_CYCLES);
      bist_fail = fail_by(expect_fail, begin_cycle, cycle);
      read_status(status);
      if (status !== (32'h0000_0100 | (32'(bist_fail) << 10)))
        fail($sformatf("STATUS 0x%08h in pin 2's pair, expected busy with fail bits 0x%02h", status, bist_fail));
      expect_error(1'b0, "BIST fail enable clear");
      if (error_rises != 0)
        fail($sformatf("ERROR rose in cycle %0d of the BIST with no enable bit set", error_rise_cycle - begin_cycle));
    endtask

    // Fail bits that a fault seen on every read has set by `now`, in a BIST that
    // took its start at `begin_cycle`
    static function bit [7:0] fail_by(bit [7:0] faulty, longint begin_cycle, longint now);
      bit [7:0] reached;
      reached = 8'd0;
      for (int p = 0; p < 4; p++)
        if (now >= begin_cycle + p * PAIR_CYCLES + FIRST_READ + RISE_CYCLES)
          reached[2 * p +: 2] = faulty[2 * p +: 2];
      return reached;
    endfunction

    // start: first events at coarse 0 and 1, a second run, START beside a running pin
    static task start();
      int times [$];
      bit [1:0] codes [$];
      bit [31:0] status;

      times = '{38, 3 * 128 + 5, 7 * 128 + 100, 20 * 128};
      codes = '{2'b10, 2'b01, 2'b11, 2'b01};
      event_stream(0, 0, times, codes);
      times = '{128 + 90, 2 * 128, 5 * 128 + 1};
      codes = '{2'b01, 2'b11, 2'b10};
      event_stream(1, 1, times, codes);
      periodic_stream(2, 0, 0, 5, 6000);
      set_enable(0, 4'b0001);
      set_enable(1, 4'b0010);
      set_enable(2, 4'b0001);
      arm(4'b0111);
      start_pins(4'b0111);
      finish_pins(4'b0011, 600);

      // Pin 0 again and pin 3 for the first time, while pin 2 runs
      put_record(3, 2, 0, 1'b1, 2'b11, 0);
      set_loops(3, 2, 0, 0, 0, 0);
      set_enable(3, 4'b0100);
      arm(4'b1001);
      odd_start_pulse();
      wait_cycles(20);
      read_status(status);
      if (status[7:0] !== 8'b1011_0010)
        fail($sformatf("STATUS 0x%08h after START over an odd edge only", status));
      start_pins(4'b1001);
      finish_pins(4'b1001, 600);
      read_status(status);
      if (pin_state(status, 2) != RUNNING)
        fail("pin 2 left RUNNING when other pins started");
      stop_pins(4'b0100);
      expect_flags('0, "start");
    endtask

    // arbiter: a busy sub-channel keeps its reads while its neighbour on the SRAM
    // has a cluster of none records that are not needed yet
    static task arbiter();
      put_record(0, 0, 0, 1'b0, 2'b10, 0);
      for (int j = 1; j <= 7; j++)
        put_record(0, 0, j, j == 7, 2'b01 + 2'(j % 3), (j == 7) ? 256 : 128);
      set_loops(0, 0, 1, 7, 194, 7);
      put_record(0, 2, 0, 1'b0, 2'b11, 7 * 128 + 64);
      for (int j = 1; j <= 10; j++)
        put_record(0, 2, j, 1'b0, 2'b00, 12 * 128);
      put_record(0, 2, 11, 1'b1, 2'b11, 8 * 128);
      set_loops(0, 2, 1, 11, 11, 11);
      set_enable(0, 4'b0101);
      arm(4'b0001);
      start_pins(4'b0001);
      if (models[0].drop)
        fail("bench: arbiter streams predicted with a drop");
      finish_pins(4'b0001, 2500);
      expect_flags('0, "arbiter");
    endtask

    // wrap: none records of the largest delta push a sub-channel 2^31 cycles ahead, and far
    // events wait in every FIFO
    static task wrap();
      bit [31:0] status;

      periodic_stream(0, 0, 5, 3, 3000);
      put_record(0, 1, 0, 1'b1, 2'b00, 29'h1FFF_FFFF);
      put_record(0, 1, 1, 1'b0, 2'b10, 0);
      set_loops(0, 1, 0, 0, 2000, 1);
      set_enable(0, 4'b0011);
      arm(4'b0001, 4000);
      start_pins(4'b0001, 20000);
      wait_cycles(1500);

      // A refused write sets the command flag, which STOP keeps
      spi_write(pin_config_addr(0), 32'h0000_000F);
      stop_pins(4'b0001);
      expect_flags(17'(1) << REFUSED, "wrap");
      clear_flags('1);

      // STOP in ARMING, which takes over 512 cycles here
      spi_write(COMMAND_ADDR, 32'h0000_0001);
      read_status(status);
      if (pin_state(status, 0) != ARMING)
        fail($sformatf("STATUS 0x%08h shortly after ARM, expected ARMING", status));
      spi_write(COMMAND_ADDR, 32'h0000_0010);
      wait_states(4'b0001, IDLE, 200, "STOP in ARMING");

      // STOP cleared the prefetch, so the pin arms from the first records again
      arm(4'b0001, 4000);
      start_pins(4'b0001, 20000);
      wait_cycles(300);
      stop_pins(4'b0001);
      expect_flags('0, "wrap after STOP");

      // Far events behind near ones in every sub-channel. Each sub-channel's far event has
      // one coarse bit from 13 to 21 above the run's length. Five values of LOOP_COUNT move it
      // through each of the five FIFO slots to the head, where it must wait for STOP.
      for (int p = 0; p < 4; p++) begin
        for (int s = 0; s < 4; s++)
          far_stream(p, s, 6 + 2 * s, 21 - (4 * p + s) % 9);
        set_enable(p, 4'b1111);
      end
      for (int round = 0; round < 5; round++) begin
        for (int p = 0; p < 4; p++)
          for (int s = 0; s < 4; s++)
            set_loops(p, s, 1, 1, 3 + (round + s) % 5, 2);
        far_round(4'b1111, 2000);
      end

      // Bits 22 to 30, reached through a none record of 2^21 cycles
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 4; s++)
          far_stream(p, s, 6 + 2 * s, 22 + (4 * p + s) % 9);
      far_round(4'b1111, 4000);
    endtask

    // Plays the near events, then stops with the far ones waiting and none played
    static task far_round(bit [3:0] pins, int arm_cycles);
      arm(pins, arm_cycles);
      start_pins(pins, 4000);
      for (int p = 0; p < 4; p++)
        if (pins[p] && models[p].complete)
          fail($sformatf("bench: far events of pin %0d predicted inside the run", p));
      wait_cycles(120);
      stop_pins(pins);
      expect_flags(model_flags(0) | model_flags(1) | model_flags(2) | model_flags(3), "far events");
      clear_flags('1);
    endtask

  endclass

endpackage
