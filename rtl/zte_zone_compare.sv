module zte_zone_compare
  import zte_pkg::*;
(
  input  logic [SLOTS-1:0][SAMPLE_BITS-1:0] lower,
  input  logic [SLOTS-1:0][SAMPLE_BITS-1:0] upper,
  input  logic [SLOTS-1:0]                  slot_enable,
  input  logic [ZONE_WORD_BITS-1:0]         zone_previous,
  input  logic [ZONE_WORD_BITS-1:0]         zone_lower,
  input  logic [ZONE_WORD_BITS-1:0]         zone_upper,
  output logic [SLOTS-1:0]                  hit
);

  localparam int WORDS = 3;
  localparam int INTERVALS = 2;

  logic [WORDS-1:0][2*INTERVALS-1:0][SAMPLE_BITS-1:0] bound;
  logic [WORDS-1:0][INTERVALS-1:0]                    interval_open;
  logic [SLOTS-1:0][INTERVALS-1:0]                    overlap;

  // word 0 previous upper column, word 1 lower column, word 2 upper column
  assign bound = {zone_upper, zone_lower, zone_previous};

  // empty intervals
  for (genvar w = 0; w < WORDS; w++) begin : g_word
    for (genvar k = 0; k < INTERVALS; k++) begin : g_interval
      assign interval_open[w][k] = bound[w][2*k] <= bound[w][2*k+1];
    end
  end

  // slot against both intervals of its column
  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    localparam int W = (i == 0) ? 0 : (i <= SAMPLES / 2) ? 1 : 2;

    for (genvar k = 0; k < INTERVALS; k++) begin : g_interval
      assign overlap[i][k] = interval_open[W][k] && (bound[W][2*k] <= upper[i]) && (lower[i] <= bound[W][2*k+1]);
    end

    assign hit[i] = slot_enable[i] && (|overlap[i]);
  end

endmodule
