package isc_pkg;

  // sizing parameter, set from the first synthesis
  parameter int TIME_CONSTANTS = 4;

  // stream geometry
  parameter int MAX_WIDTH = 3840;
  parameter int MAX_HEIGHT = 2160;
  parameter int GROUP_BITS = 8;
  parameter int WORD_BITS = 128;
  parameter int PIXEL_BITS = 30;

  // lane timing, counted from the lane's input register
  parameter int READ_LATENCY = 7;
  parameter int LANE_LATENCY = 14;
  parameter int LANE_WRITE_DELAY = 12;

  // configuration
  parameter logic [23:0] PACKET_SIGNATURE = 24'h15CC0F;
  parameter int TABLE_HOLD_CYCLES = 32;

  // state buffer
  parameter int BANKS = 8;
  parameter int BANK_ROWS = 256;
  parameter int FILL_FIFO_WORDS = 16;
  parameter int DRAIN_CREDITS_MAX = 16;
  parameter int OUTPUT_FIFO_WORDS = 32;
  parameter int WRITE_QUEUE_WORDS = 2;

endpackage
