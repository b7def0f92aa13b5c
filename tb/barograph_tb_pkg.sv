// Bench state, scoreboard, and the card's side of the chip interface

`timescale 1ns/1ps

package barograph_tb_pkg;

  import pin_model_pkg::*;

  // Register map
  localparam bit [15:0] ID_ADDR = 16'h0000;
  localparam bit [15:0] COMMAND_ADDR = 16'h0001;
  localparam bit [15:0] STATUS_ADDR = 16'h0002;
  localparam bit [15:0] FLAGS_ADDR = 16'h0003;
  localparam bit [15:0] ERROR_ENABLE_ADDR = 16'h0004;
  localparam bit [31:0] ID_VALUE = 32'h42415247;
  localparam bit [31:0] ERROR_ENABLE_RESET = 32'h0001FFFF;
  localparam bit [31:0] ERROR_ENABLE_BITS = 32'h0003FFFF;

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] ARMING = 2'b01;
  localparam bit [1:0] ARMED = 2'b10;
  localparam bit [1:0] RUNNING = 2'b11;

  // Flag bits within a pin's four
  localparam int DROP = 0;
  localparam int LATE = 1;
  localparam int IMAGE = 2;
  localparam int REFUSED = 3;
  localparam int CHIP_COMMAND = 16;

  // ERROR_ENABLE bit of the BIST fail bits
  localparam int BIST_FAIL = 17;

  localparam longint START_LATENCY = 6;
  localparam longint LATENCY_LIMIT = 8;
  localparam real SCLK_HALF_NS = 20.0;
  localparam real CS_HIGH_NS = 40.0;

  // Run state
  real period_ns = 10.0;
  bit failed = 1'b0;
  longint cycle = -1;
  int clock_edges = 0;
  real release_ns = 0.0;
  bit error_pin = 1'b0;
  bit error_must_hold = 1'b0;
  int error_rises = 0;
  longint error_rise_cycle = -1;
  bit judging = 1'b0;
  bit trace = 1'b0;

  function automatic void fail(string reason);
    if (!failed)
      $display("BENCH FAIL %s (cycle %0d, %0.1f ns)", reason, cycle, $realtime);
    failed = 1'b1;
    $finish;
  endfunction

  function automatic void figure(string name, longint value);
    $display("FIGURE %s %0d", name, value);
  endfunction

  function automatic real uniform_ns(real low, real high);
    return low + (high - low) * ($urandom_range(0, 100000) / 100000.0);
  endfunction

  // ------------------------------------------------------------------
  // Scoreboard

  typedef struct {
    longint launch;
    bit [1:0] code;
    bit [6:0] fine;
    bit optional;
  } expect_t;

  pin_model models [4];
  expect_t expected [4][$];
  bit anchor_pending [4] = '{4{1'b0}};
  longint start_edge [4] = '{4{0}};
  longint first_cycle [4] = '{4{0}};
  int latencies [$];
  int events_seen [4] = '{4{0}};
  int events_lost [4] = '{4{0}};
  longint window_first = -1;
  longint window_last = -1;
  int window_events = 0;
  longint late_first [4] = '{-1, -1, -1, -1};
  longint late_last [4] = '{-1, -1, -1, -1};

  // One sample of a pin, taken by the card on the FCLK edge after `launch`
  function automatic void judge(int p, bit [8:0] sample, longint launch);
    bit [1:0] code;
    bit [6:0] fine;
    expect_t head;
    code = sample[8:7];
    fine = sample[6:0];
    if (code == 2'b00 && fine != 7'd0)
      fail($sformatf("pin %0d shows fine %0d without an event at edge %0d", p, fine, launch));

    // First event of a run gives the start latency
    if (anchor_pending[p]) begin
      if (code != 2'b00) begin
        longint latency;
        latency = launch - start_edge[p] - first_cycle[p];
        anchor_pending[p] = 1'b0;
        latencies.push_back(int'(latency));
        if (latency != START_LATENCY) begin
          figure("start_latency_cycles", latency);
          fail($sformatf("pin %0d start latency %0d cycles, expected %0d", p, latency, START_LATENCY));
        end
      end else if (launch > start_edge[p] + first_cycle[p] + LATENCY_LIMIT)
        fail($sformatf("pin %0d: no event within %0d cycles of START", p, LATENCY_LIMIT));
      else
        return;
    end

    while (expected[p].size() > 0 && expected[p][0].launch < launch) begin
      if (!expected[p][0].optional)
        fail($sformatf("pin %0d: event %0d/%0d due at edge %0d is missing", p,
                       expected[p][0].code, expected[p][0].fine, expected[p][0].launch));
      void'(expected[p].pop_front());
      events_lost[p]++;
    end

    if (expected[p].size() > 0 && expected[p][0].launch == launch) begin
      head = expected[p].pop_front();
      if (code == 2'b00) begin
        if (!head.optional)
          fail($sformatf("pin %0d: event %0d/%0d due at edge %0d is missing", p, head.code, head.fine, launch));
        events_lost[p]++;
      end else if (code != head.code || fine != head.fine)
        fail($sformatf("pin %0d at edge %0d shows %0d/%0d, expected %0d/%0d", p, launch, code, fine,
                       head.code, head.fine));
      else
        events_seen[p]++;
    end else if (code != 2'b00)
      fail($sformatf("pin %0d at edge %0d shows %0d/%0d, expected no event", p, launch, code, fine));

    if (code != 2'b00 && launch >= window_first && launch <= window_last)
      window_events++;
  endfunction

  // Expected events of a started pin, from its model
  function automatic void expect_run(int p, longint launch_edge);
    if (expected[p].size() != 0)
      fail($sformatf("bench: pin %0d started with events of an earlier run pending", p));
    foreach (models[p].events[i]) begin
      expect_t entry;
      entry.launch = launch_edge + START_LATENCY + models[p].events[i].cycle;
      entry.code = models[p].events[i].code;
      entry.fine = models[p].events[i].fine;
      entry.optional = models[p].events[i].optional;
      expected[p].push_back(entry);
    end
    anchor_pending[p] = models[p].events.size() > 0;
    start_edge[p] = launch_edge;
    if (models[p].events.size() > 0)
      first_cycle[p] = models[p].events[0].cycle;
  endfunction

  // Events launched after `last_sure` may be missing; none may follow `last_possible`
  function automatic void cut_run(int p, longint last_sure, longint last_possible);
    expect_t kept [$];
    foreach (expected[p][i])
      if (expected[p][i].launch <= last_possible) begin
        kept.push_back(expected[p][i]);
        if (expected[p][i].launch > last_sure)
          kept[$].optional = 1'b1;
      end
    expected[p] = kept;
    if (anchor_pending[p] && start_edge[p] + START_LATENCY + first_cycle[p] > last_sure)
      anchor_pending[p] = 1'b0;
  endfunction

  function automatic void check_drained(int p);
    foreach (expected[p][i])
      if (!expected[p][i].optional)
        fail($sformatf("pin %0d ended with event %0d/%0d of edge %0d not played", p, expected[p][i].code,
                       expected[p][i].fine, expected[p][i].launch));
    events_lost[p] += expected[p].size();
    expected[p].delete();
    if (anchor_pending[p])
      fail($sformatf("pin %0d ended before its first event", p));
  endfunction

  // ------------------------------------------------------------------
  // Requests to the pin drivers of the bench module

  bit spi_pending = 1'b0;
  bit [7:0] request_opcode = 8'd0;
  bit [15:0] request_address = 16'd0;
  bit [31:0] request_data = 32'd0;
  bit [63:0] request_tail = 64'd0;
  int request_edges = 64;
  real request_cs_delay = -1.0;
  bit [31:0] request_result = 32'd0;
  int spi_edge = 0;
  longint edge_cycle [129] = '{129{0}};
  real next_frame_ns = 0.0;
  bit exact_next_frame = 1'b0;

  bit capture_pending = 1'b0;
  bit [15:0] capture_address = 16'd0;
  bit [31:0] capture_data = 32'd0;

  bit start_pending = 1'b0;
  bit start_odd = 1'b0;
  longint start_launch = 0;

  bit reset_pending = 1'b0;
  int reset_cycles_low = 2;
  bit reset_at_once = 1'b0;
  real reset_fall_ns = -1.0;

  // What the bench knows the chip holds
  bit [31:0] known [bit [15:0]];
  bit [31:0] error_enable = ERROR_ENABLE_RESET;
  bit [7:0] bist_fail = 8'd0;

  function automatic void note_reset();
    for (int p = 0; p < 4; p++) begin
      expected[p].delete();
      anchor_pending[p] = 1'b0;
      models[p].clear_registers();
    end
    known.delete();
    error_enable = ERROR_ENABLE_RESET;
    bist_fail = 8'd0;
  endfunction

  function automatic void note_release();
    cycle = -1;
    release_ns = $realtime;
    if (next_frame_ns < release_ns + CS_HIGH_NS)
      next_frame_ns = release_ns + CS_HIGH_NS;
  endfunction

  // ------------------------------------------------------------------
  // The card's side

  class card;

    static task wait_cycles(int count);
      int target;
      target = clock_edges + count;
      wait (clock_edges >= target);
    endtask

    static task wait_until_cycle(longint target);
      wait (cycle >= target);
    endtask

    // One SPI frame of `edges` rising edges, with `tail` on MOSI after edge 64. CS_N
    // rises `cs_delay_ns` after the last falling edge, or at random within 16 ns.
    static task spi_frame(input bit [7:0] opcode, input bit [15:0] address, input bit [31:0] data,
                          output bit [31:0] miso_word, input int edges = 64, input real cs_delay_ns = -1.0,
                          input bit [63:0] tail = 64'd0);
      wait (!spi_pending);
      request_opcode = opcode;
      request_address = address;
      request_data = data;
      request_tail = tail;
      request_edges = edges;
      request_cs_delay = cs_delay_ns;
      spi_pending = 1'b1;
      wait (!spi_pending);
      miso_word = request_result;
    endtask

    static task spi_write(bit [15:0] address, bit [31:0] data);
      bit [31:0] unused;
      spi_frame(8'h02, address, data, unused);
    endtask

    static task spi_read(bit [15:0] address, output bit [31:0] data);
      spi_frame(8'h03, address, 32'd0, data);
    endtask

    // A write frame clocked on CLK in capture mode, TEST_MODE = 1 and SCAN_EN = 0
    static task capture_write(bit [15:0] address, bit [31:0] data);
      wait (!spi_pending && !capture_pending);
      capture_address = address;
      capture_data = data;
      capture_pending = 1'b1;
      wait (!capture_pending);
    endtask

    static task expect_read(bit [15:0] address, bit [31:0] want, string what);
      bit [31:0] value;
      spi_read(address, value);
      if (value !== want)
        fail($sformatf("%s: read 0x%08h from 0x%04h, expected 0x%08h", what, value, address, want));
    endtask

    static function bit [15:0] pin_config_addr(int p);
      return 16'h0100 + 16'(p * 16'h40);
    endfunction

    // Field 0 LOOP_START, 1 LOOP_END, 2 LOOP_COUNT, 3 STREAM_END
    static function bit [15:0] loop_addr(int p, int s, int field);
      return 16'h0110 + 16'(p * 16'h40) + 16'(4 * s) + 16'(field);
    endfunction

    static function bit [15:0] sram_addr(int p, int m, int w);
      return 16'h8000 + 16'(p * 16'h800) + 16'(m * 16'h400) + 16'(w);
    endfunction

    // Pin registers are written only when they differ from what the chip holds
    static task set_register(bit [15:0] address, bit [31:0] value);
      bit [31:0] held;
      held = known.exists(address) ? known[address] : 32'd0;
      if (held == value)
        return;
      spi_write(address, value);
      known[address] = value;
    endtask

    static task set_error_enable(bit [31:0] value);
      spi_write(ERROR_ENABLE_ADDR, value);
      error_enable = value & ERROR_ENABLE_BITS;
    endtask

    static task set_enable(int p, bit [3:0] mask);
      set_register(pin_config_addr(p), 32'(mask));
      models[p].enable = mask;
    endtask

    static task set_loops(int p, int s, int loop_start, int loop_end, int loop_count, int stream_end);
      int values [4];
      values = '{loop_start, loop_end, loop_count, stream_end};
      foreach (values[field])
        set_register(loop_addr(p, s, field), 32'(values[field]));
      models[p].loop_start[s] = loop_start;
      models[p].loop_end[s] = loop_end;
      models[p].loop_count[s] = loop_count;
      models[p].stream_end[s] = stream_end;
    endtask

    static task put_word(int p, int m, int w, bit [31:0] value);
      spi_write(sram_addr(p, m, w), value);
      models[p].set_word(m, w, value);
    endtask

    static task put_record(int p, int s, int index, bit marker, bit [1:0] code, int unsigned delta);
      int m;
      int w;
      bit [31:0] value;
      m = s % 2;
      w = pin_model::word_of(s, index);
      value = {marker, code, delta[28:0]};
      if (models[p].written[m][w] && models[p].sram[m][w] == value)
        return;
      put_word(p, m, w, value);
    endtask

    static function bit [1:0] random_code();
      return 2'($urandom_range(1, 3));
    endfunction

    // Events every `period` cycles from `first_time` (1/128ths) for `length` cycles:
    // a lead record and a loop of four, the fine residue cycling through four values
    static task periodic_stream(int p, int s, int first_time, int period, int length);
      int fines [4];
      bit [1:0] codes [4];
      int passes;
      fines[0] = first_time % 128;
      for (int i = 1; i < 4; i++)
        fines[i] = $urandom_range(0, 127);
      foreach (codes[i])
        codes[i] = random_code();
      passes = (length / period + 3) / 4;
      if (passes < 1)
        passes = 1;
      for (int j = 0; j <= 4; j++)
        put_record(p, s, j, j == 4, codes[j % 4],
                   (j == 0) ? first_time : period * 128 + fines[j % 4] - fines[j - 1]);
      set_loops(p, s, 1, 4, passes - 1, 4);
    endtask

    // Fixed fine residue: a lead record and a loop of one
    static task steady_stream(int p, int s, int first_time, int period, int length, bit [1:0] code);
      for (int j = 0; j <= 1; j++)
        put_record(p, s, j, j == 1, code, (j == 0) ? first_time : period * 128);
      set_loops(p, s, 1, 1, length / period - 1, 1);
    endtask

    // One record for each event time (1/128ths), the last one closing the stream
    static task event_stream(int p, int s, int times [$], bit [1:0] codes [$]);
      int previous;
      previous = 0;
      foreach (times[i]) begin
        put_record(p, s, i, i == times.size() - 1, codes[i], times[i] - previous);
        previous = times[i];
      end
      set_loops(p, s, 0, times.size() - 1, 0, times.size() - 1);
    endtask

    // Random records with a random loop. Every delta is at least two cycles, so two such
    // streams on one SRAM never need more than one read per cycle.
    static task random_stream(int p, int s, int records);
      int loop_start;
      int loop_end;
      loop_start = $urandom_range(0, records - 2);
      loop_end = $urandom_range(loop_start, records - 1);
      for (int i = 0; i < records; i++)
        put_record(p, s, i, i == loop_end, 2'($urandom_range(0, 3)), $urandom_range(256, 767));
      set_loops(p, s, loop_start, loop_end, $urandom_range(0, 5), records - 1);
    endtask

    // Events 3 to 6 cycles apart with random fine residues and codes, looped from record 1.
    // After a jump the gap may shrink by one cycle.
    static task random_gap_stream(int p, int s, int first_cycle, int events, int passes);
      int previous;
      int next;
      previous = 0;
      next = 128 * first_cycle + $urandom_range(0, 127);
      for (int i = 0; i < events; i++) begin
        put_record(p, s, i, i == events - 1, random_code(), next - previous);
        previous = next;
        next = 128 * (previous / 128 + $urandom_range(3, 6)) + $urandom_range(0, 127);
      end
      set_loops(p, s, 1, events - 1, passes - 1, events - 1);
    endtask

    // Same-cycle tests, looped three times: an event, a second one in its cycle (dropped),
    // one 2^m/128 cycles later whose low byte alone would still fit the first cycle, a none
    // record and an event that stay in that cycle (dropped), and an event at the first fine
    // residue 12 to 16 cycles on
    static task drop_stream(int p, int s, int first_cycle);
      int fine;
      int room;
      int deltas [6];
      fine = $urandom_range(0, 100);
      room = 128 - fine;
      deltas[0] = 128 * first_cycle + fine;
      deltas[1] = $urandom_range(0, room - 4);
      room -= deltas[1];
      deltas[2] = $urandom_range(0, room - 3);
      room -= deltas[2];
      deltas[2] += 1 << $urandom_range(8, 12);
      deltas[3] = $urandom_range(0, room - 2);
      deltas[4] = $urandom_range(0, room - 1 - deltas[3]);
      deltas[5] = 128 * $urandom_range(12, 16) - (128 - room) - deltas[3] - deltas[4] + fine;
      foreach (deltas[i])
        put_record(p, s, i, i == 5, (i == 3) ? 2'b00 : random_code(), deltas[i]);
      set_loops(p, s, 1, 5, 2, 5);
    endtask

    // A stray marker on record 0 stops the sub-channel at once. The walk behind it would
    // read about 200,000 records, so a reader that went on would hold its pin RUNNING.
    static task stopped_stream(int p, int s);
      for (int i = 0; i < 3; i++)
        put_record(p, s, i, i != 1, random_code(), 128 * $urandom_range(1, 9));
      set_loops(p, s, 0, 2, 65535, 2);
    endtask

    // Near events from records 0 and 1 (record 1 repeated by LOOP_COUNT), then an event about
    // 2^high_bit cycles later, which is the only bit of its coarse time above the run's length.
    // Above bit 21 record 1 is a none record of 2^21 cycles instead, repeated to reach it.
    static task far_stream(int p, int s, int first_cycle, int high_bit);
      longint near_time;
      longint far_time;
      int step;
      int repeats;
      near_time = 128 * first_cycle + $urandom_range(0, 127);
      put_record(p, s, 0, 1'b0, random_code(), near_time);
      if (high_bit <= 21) begin
        step = 128 * 4 + $urandom_range(0, 127) - 64;
        put_record(p, s, 1, 1'b1, random_code(), step);
        put_record(p, s, 2, 1'b0, random_code(), 128 * ((1 << high_bit) + 20) + $urandom_range(0, 127) - 64);
        set_loops(p, s, 1, 1, 3, 2);
      end else begin
        step = 1 << 28;
        far_time = 128 * ((64'd1 << high_bit) + near_time / 128 + 20) + $urandom_range(0, 127);
        repeats = int'((far_time - near_time) / step) - 1;
        put_record(p, s, 1, 1'b1, 2'b00, step);
        put_record(p, s, 2, 1'b0, random_code(), int'(far_time - near_time - longint'(repeats + 1) * step));
        set_loops(p, s, 1, 1, repeats, 2);
      end
    endtask

    // Pin state

    static task read_status(output bit [31:0] status);
      spi_read(STATUS_ADDR, status);
    endtask

    static function bit [1:0] pin_state(bit [31:0] status, int p);
      return status[2 * p +: 2];
    endfunction

    static task wait_states(bit [3:0] pins, bit [1:0] want, int max_cycles, string what);
      bit [31:0] status;
      int deadline;
      bit done;
      deadline = clock_edges + max_cycles;
      forever begin
        read_status(status);
        done = 1'b1;
        for (int p = 0; p < 4; p++)
          if (pins[p] && pin_state(status, p) != want)
            done = 1'b0;
        if (done)
          break;
        if (clock_edges > deadline)
          fail($sformatf("%s: STATUS 0x%08h after %0d cycles", what, status, max_cycles));
        wait_cycles(20);
      end
    endtask

    static task arm(bit [3:0] pins, int max_cycles = 2000);
      spi_write(COMMAND_ADDR, 32'(pins));
      wait_states(pins, ARMED, max_cycles, "arming");
    endtask

    // START launched 2 to 12 ns after an even edge and held two cycles; returns at that edge
    static task pulse_start(output longint launch_edge);
      wait (!start_pending);
      start_odd = 1'b0;
      start_pending = 1'b1;
      wait (!start_pending);
      launch_edge = start_launch;
    endtask

    // A one-cycle START that covers an odd edge only
    static task odd_start_pulse();
      wait (!start_pending);
      start_odd = 1'b1;
      start_pending = 1'b1;
      wait (!start_pending);
    endtask

    // Starts the ARMED pins in `pins`, whose events the scoreboard then expects
    static task start_pins(bit [3:0] pins, longint horizon = 100000);
      longint launch_edge;
      for (int p = 0; p < 4; p++)
        if (pins[p]) begin
          models[p].predict(horizon);
          if (late_first[p] >= 0)
            models[p].allow_late(late_first[p], late_last[p]);
          if (models[p].unwritten)
            fail($sformatf("bench: pin %0d would play SRAM words never written", p));
        end
      pulse_start(launch_edge);
      for (int p = 0; p < 4; p++)
        if (pins[p]) begin
          expect_run(p, launch_edge);
          if (trace)
            foreach (models[p].events[i])
              $display("trace: pin %0d expects %0d/%0d from sub-channel %0d at edge %0d", p, models[p].events[i].code,
                       models[p].events[i].fine, models[p].events[i].subch,
                       launch_edge + START_LATENCY + models[p].events[i].cycle);
        end
    endtask

    // Waits for the pins to return to IDLE with every expected event played
    static task finish_pins(bit [3:0] pins, int max_cycles);
      wait_states(pins, IDLE, max_cycles, "run end");
      wait_cycles(12);
      for (int p = 0; p < 4; p++)
        if (pins[p])
          check_drained(p);
    endtask

    static task stop_pins(bit [3:0] pins);
      fork
        spi_write(COMMAND_ADDR, 32'(pins) << 4);
        begin
          wait (spi_edge == 56);
          for (int p = 0; p < 4; p++)
            if (pins[p])
              cut_run(p, cycle, cycle + 40);
        end
      join
      wait_states(pins, IDLE, 200, "stop");
      wait_cycles(44);
      for (int p = 0; p < 4; p++)
        if (pins[p])
          check_drained(p);
    endtask

    // Flags

    static function bit [16:0] model_flags(int p);
      bit [16:0] flags;
      flags = '0;
      flags[4 * p + DROP] = models[p].drop;
      flags[4 * p + IMAGE] = models[p].image;
      return flags;
    endfunction

    static function bit model_error(bit [16:0] flags);
      return |(32'(flags) & error_enable) || (error_enable[BIST_FAIL] && bist_fail != 8'd0);
    endfunction

    static task expect_error(bit want, string what);
      if (error_pin !== want)
        fail($sformatf("%s: ERROR %b, expected %b", what, error_pin, want));
    endtask

    static task expect_flags(bit [16:0] want, string what);
      bit [31:0] flags;
      spi_read(FLAGS_ADDR, flags);
      if (flags !== 32'(want))
        fail($sformatf("%s: FLAGS 0x%05h, expected 0x%05h", what, flags, want));
      expect_error(model_error(want), what);
    endtask

    static task clear_flags(bit [31:0] mask);
      spi_write(FLAGS_ADDR, mask);
    endtask

    // Resets

    // RST_N low from 1 to 6 ns after a CLK edge to the same delay after the edge
    // `cycles_low` later, so the minimum length of two cycles is exact. With `at_once`
    // it falls now and is released a cycle later to keep that length. With `fall_ns`
    // it falls that long after the next edge instead, and is held a cycle longer,
    // because the release must still come 1 to 6 ns after an edge.
    static task pulse_reset(int cycles_low = 2, bit at_once = 1'b0, real fall_ns = -1.0);
      wait (!reset_pending);
      reset_cycles_low = cycles_low + int'(fall_ns >= 0.0);
      reset_at_once = at_once;
      reset_fall_ns = fall_ns;
      reset_pending = 1'b1;
      wait (!reset_pending);
      reset_fall_ns = -1.0;
    endtask

    static task expect_reset_state(string what);
      bit [31:0] status;
      read_status(status);
      if (status !== 32'd0)
        fail($sformatf("%s: STATUS 0x%08h after reset", what, status));
      expect_read(FLAGS_ADDR, 32'd0, {what, ": FLAGS"});
      expect_read(ERROR_ENABLE_ADDR, ERROR_ENABLE_RESET, {what, ": ERROR_ENABLE"});
      expect_error(1'b0, what);
    endtask

    // Counts the events launched in `length` cycles from `first_edge`
    static task measure_window(longint first_edge, int length, output real start_ns, output real end_ns);
      window_first = first_edge;
      window_last = first_edge + length - 1;
      window_events = 0;
      wait_until_cycle(window_first);
      start_ns = $realtime;
      wait_until_cycle(window_last + 1);
      end_ns = $realtime;
      // The last sample is judged on the FCLK edge after its launch
      wait_cycles(2);
    endtask

  endclass

endpackage
