// Barograph-ETG shared sizes and types

package barograph_pkg;

  localparam int SUBCH_PER_PIN = 4;

  localparam int SRAM_ADDR_W = 10;

  // Prefetch, one entry more than the credit loop
  localparam int CREDIT_LOOP = 5;
  localparam int FIFO_DEPTH = CREDIT_LOOP + 1;

  typedef enum logic [1:0] {
    IDLE = 2'b00,
    ARMING = 2'b01,
    ARMED = 2'b10,
    RUNNING = 2'b11
  } pin_state_t;

  // A region is the share of one SRAM that a sub-channel owns
  function automatic int index_width(int subch_per_pin);
    return SRAM_ADDR_W - $clog2((subch_per_pin + 1) / 2);
  endfunction

endpackage
