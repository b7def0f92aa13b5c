// Reference model of one pin: record walk, running time, drops and merge

package pin_model_pkg;

  localparam int SUBCH_PER_PIN = 4;
  localparam int REGION_WORDS = 512;
  localparam longint TIME_MASK = (64'd1 << 40) - 1;
  localparam int RECORD_LIMIT = 4000000;

  typedef struct {
    longint cycle;
    bit [1:0] code;
    bit [6:0] fine;
    int subch;
    bit optional;
  } pin_event_t;

  class pin_model;

    // Pin image as written over SPI
    bit [31:0] sram [2][1024];
    bit written [2][1024];
    bit [SUBCH_PER_PIN-1:0] enable;
    int loop_start [SUBCH_PER_PIN];
    int loop_end [SUBCH_PER_PIN];
    int loop_count [SUBCH_PER_PIN];
    int stream_end [SUBCH_PER_PIN];

    // Prediction
    pin_event_t events [$];
    bit drop;
    bit image;
    bit complete;
    bit unwritten;
    longint last_cycle;
    int records_read [SUBCH_PER_PIN];

    function new();
      clear_registers();
      forget_image();
    endfunction

    function void clear_registers();
      enable = '0;
      for (int s = 0; s < SUBCH_PER_PIN; s++) begin
        loop_start[s] = 0;
        loop_end[s] = 0;
        loop_count[s] = 0;
        stream_end[s] = 0;
      end
    endfunction

    function void forget_image();
      for (int m = 0; m < 2; m++)
        for (int w = 0; w < 1024; w++) begin
          sram[m][w] = '0;
          written[m][w] = 1'b0;
        end
    endfunction

    function void set_word(int m, int w, bit [31:0] value);
      sram[m][w] = value;
      written[m][w] = 1'b1;
    endfunction

    static function int word_of(int s, int index);
      return REGION_WORDS * (s / 2) + index;
    endfunction

    // Walk every enabled sub-channel up to the horizon (cycles from the start)
    // and merge their events, one per cycle at most.
    function void predict(longint horizon);
      pin_event_t best [longint];
      longint key;

      events.delete();
      drop = 1'b0;
      image = 1'b0;
      complete = 1'b1;
      unwritten = 1'b0;
      last_cycle = 0;

      for (int s = 0; s < SUBCH_PER_PIN; s++) begin
        longint running;
        longint previous;
        int index;
        int jumps;
        int m;

        records_read[s] = 0;
        if (!enable[s]) continue;
        running = 0;
        previous = -1;
        index = 0;
        jumps = loop_count[s];
        m = s % 2;

        forever begin
          bit [31:0] record;
          bit marker;
          bit [1:0] code;
          longint coarse;
          int w;

          w = word_of(s, index);
          record = sram[m][w];
          records_read[s]++;
          if (records_read[s] > RECORD_LIMIT) begin
            complete = 1'b0;
            break;
          end
          if (!written[m][w])
            unwritten = 1'b1;
          marker = record[31];
          code = record[30:29];

          // A marker must sit on LOOP_END and nowhere else
          if (marker != (index == loop_end[s])) begin
            image = 1'b1;
            break;
          end

          running = (running + longint'(record[28:0])) & TIME_MASK;
          coarse = running >> 7;
          if (coarse > horizon) begin
            complete = 1'b0;
            break;
          end
          if (coarse > last_cycle)
            last_cycle = coarse;

          // Same-cycle drop inside one sub-channel, events only
          if (code != 2'b00) begin
            if (coarse == previous)
              drop = 1'b1;
            else begin
              pin_event_t candidate;
              candidate.cycle = coarse;
              candidate.code = code;
              candidate.fine = running[6:0];
              candidate.subch = s;
              candidate.optional = 1'b0;
              if (best.exists(coarse)) begin
                pin_event_t held;
                held = best[coarse];
                drop = 1'b1;
                if (candidate.fine < held.fine || (candidate.fine == held.fine && s < held.subch))
                  best[coarse] = candidate;
              end else
                best[coarse] = candidate;
            end
            previous = coarse;
          end

          // Next index: jump first, then stream end, then the next word of the region
          if (index == loop_end[s] && jumps > 0) begin
            index = loop_start[s];
            jumps--;
          end else if (index == stream_end[s])
            break;
          else
            index = (index + 1) % REGION_WORDS;
        end
      end

      if (best.first(key))
        do events.push_back(best[key]);
        while (best.next(key));
    endfunction

    // Events of the prediction whose cycle lies in [first, last] may be lost late
    function void allow_late(longint first, longint last);
      foreach (events[i])
        if (events[i].cycle >= first && events[i].cycle <= last)
          events[i].optional = 1'b1;
    endfunction

  endclass

endpackage
