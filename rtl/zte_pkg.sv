package zte_pkg;

  // sizing
  localparam int ZONES = 7;
  localparam int CHANNELS = 4;
  localparam int SAMPLES = 16;
  localparam int SAMPLE_BITS = 8;
  localparam int WORD_BITS = SAMPLES * SAMPLE_BITS;
  localparam int COLUMNS = 512;
  localparam int COLUMN_BITS = 9;

  // segment slots -1 to 15, encoded as slot + 1
  localparam int SLOTS = SAMPLES + 1;
  localparam int SLOT_BITS = 5;

  // zone memory word: two intervals of two bounds
  localparam int ZONE_WORD_BITS = 32;
  localparam int ZONE_DATA_BITS = 2 * ZONE_WORD_BITS;

  // trigger event
  localparam int POSITION_BITS = 31;
  localparam int EVENT_BITS = 1 + 8 + 8 + POSITION_BITS;

  // scan chains
  localparam int CHANNEL_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = 4;
  localparam int SCAN_CHAINS = CHANNELS * CHANNEL_SCAN_CHAINS + TOP_SCAN_CHAINS;

  // zone modes
  localparam logic [1:0] MODE_OFF = 2'd0;
  localparam logic [1:0] MODE_MUST_INTERSECT = 2'd1;
  localparam logic [1:0] MODE_MUST_NOT_INTERSECT = 2'd2;

endpackage
