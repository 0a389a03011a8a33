module zte_channel
  import zte_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic [WORD_BITS-1:0]                smp_data,
  input  logic                                smp_valid,
  input  logic                                smp_start,
  input  logic [1:0]                          rec_last,

  input  logic [ZONES*ZONE_DATA_BITS-1:0]     zone_data,

  output logic [ZONES-1:0]                    res_hit,
  output logic [ZONES*SLOT_BITS-1:0]          res_first,

  input  logic                                scan_en,
  input  logic [CHANNEL_SCAN_CHAINS-1:0]      scan_in,
  output logic [CHANNEL_SCAN_CHAINS-1:0]      scan_out
);

  localparam int TAIL = 3;
  localparam int TAPS = TAIL + SAMPLES;
  localparam int LOWER_LAST_SLOT = SAMPLES / 2;

  logic                                          valid_e1;
  logic                                          valid_e2;
  logic                                          valid_e3;
  logic                                          valid_e4;
  logic                                          valid_e5;
  logic                                          start_e1;
  logic                                          start_e2;
  logic                                          start_e3;
  logic                                          start_e4;
  logic [1:0]                                    rec_last_e3;
  logic [1:0]                                    rec_last_e4;

  logic [SAMPLES-1:0][SAMPLE_BITS-1:0]           word_e1;
  logic [TAPS-1:0][SAMPLE_BITS-1:0]              taps_e1;
  logic [SLOTS-1:0][SAMPLE_BITS:0]               inner_e1;
  logic [SLOTS-1:0][SAMPLE_BITS:0]               outer_e1;
  logic [SAMPLE_BITS:0]                          outer_end_e1;

  logic                                          clock_e2;
  logic [SAMPLES-1:0][SAMPLE_BITS-1:0]           word_e2;
  logic [TAIL-2:0][SAMPLE_BITS-1:0]              tail_e2;
  logic [SLOTS-1:0][SAMPLE_BITS:0]               inner_e2;
  logic [SLOTS-1:0][SAMPLE_BITS:0]               outer_e2;
  logic [SAMPLE_BITS:0]                          outer_end_e2;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]             midpoint_e2;
  logic [SAMPLE_BITS-1:0]                        midpoint_end_e2;

  logic                                          clock_e3;
  logic [TAPS-2:0][SAMPLE_BITS-1:0]              taps_e3;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]             midpoint_e3;
  logic [SAMPLE_BITS-1:0]                        midpoint_end_e3;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]             midpoint_chosen_e3;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]             lower_e3;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]             upper_e3;

  logic                                          clock_e4;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]             lower_e4;
  logic [SLOTS-1:0][SAMPLE_BITS-1:0]             upper_e4;
  logic [SLOTS-1:0]                              slot_enable_e4;
  logic [ZONES-1:0][1:0][ZONE_WORD_BITS-1:0]     zone_words;
  logic [ZONES-1:0][SLOTS-1:0]                   hit_e4;

  logic                                          clock_e5;
  logic [ZONES-1:0][SLOTS-1:0]                   hit_e5;
  logic [ZONES-1:0]                              any_e5;
  logic [ZONES-1:0][SLOT_BITS-1:0]               first_e5;

  logic                                          clock_e6;

  // control pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_e1 <= 1'b0;
      valid_e2 <= 1'b0;
      valid_e3 <= 1'b0;
      valid_e4 <= 1'b0;
      valid_e5 <= 1'b0;
      start_e1 <= 1'b0;
      start_e2 <= 1'b0;
      start_e3 <= 1'b0;
      start_e4 <= 1'b0;
      rec_last_e3 <= 2'b00;
      rec_last_e4 <= 2'b00;
    end else begin
      valid_e1 <= smp_valid;
      valid_e2 <= valid_e1;
      valid_e3 <= valid_e2;
      valid_e4 <= valid_e3;
      valid_e5 <= valid_e4;
      start_e1 <= smp_start;
      start_e2 <= start_e1;
      start_e3 <= start_e2;
      start_e4 <= start_e3;
      rec_last_e3 <= rec_last;
      rec_last_e4 <= rec_last_e3;
    end
  end

  // sample port register
  always_ff @(posedge clk) begin
    word_e1 <= smp_data;
  end

  // taps across the previous valid word
  // A start word puts its own s0 in place of s-1, so that tap a of slot 1 repeats the record's first sample.
  // Slots -1 and 0 also read the tail, but they are masked in a start word.
  assign taps_e1[0] = word_e2[SAMPLES-3];
  assign taps_e1[1] = word_e2[SAMPLES-2];
  assign taps_e1[2] = start_e1 ? word_e1[0] : word_e2[SAMPLES-1];
  assign taps_e1[TAPS-1:TAIL] = word_e1;

  // pair sums b + c and a + d
  // The sums are registered with the word, so that the midpoint stage holds a single adder tree.
  for (genvar i = 0; i < SLOTS; i++) begin : g_pair
    // slot 15 repeats s15 as its last tap
    localparam int LAST_TAP = (i == SLOTS - 1) ? i + 2 : i + 3;

    assign inner_e1[i] = taps_e1[i+1] + taps_e1[i+2];
    assign outer_e1[i] = taps_e1[i] + taps_e1[LAST_TAP];
  end

  // slot 7 again with s7 as its last tap, for a record that ends at s7
  assign outer_end_e1 = taps_e1[LOWER_LAST_SLOT] + taps_e1[LOWER_LAST_SLOT+2];

  zte_clock_gate u_gate_e2 (
    .clk       (clk),
    .enable    (valid_e1),
    .scan_en   (scan_en),
    .gated_clk (clock_e2)
  );

  always_ff @(posedge clock_e2) begin
    word_e2 <= word_e1;
    tail_e2 <= taps_e1[TAIL-1:1];
    inner_e2 <= inner_e1;
    outer_e2 <= outer_e1;
    outer_end_e2 <= outer_end_e1;
  end

  // cubic midpoints
  for (genvar i = 0; i < SLOTS; i++) begin : g_cubic
    zte_cubic u_cubic (
      .inner_sum (inner_e2[i]),
      .outer_sum (outer_e2[i]),
      .midpoint  (midpoint_e2[i])
    );
  end

  zte_cubic u_cubic_end (
    .inner_sum (inner_e2[LOWER_LAST_SLOT]),
    .outer_sum (outer_end_e2),
    .midpoint  (midpoint_end_e2)
  );

  zte_clock_gate u_gate_e3 (
    .clk       (clk),
    .enable    (valid_e2),
    .scan_en   (scan_en),
    .gated_clk (clock_e3)
  );

  always_ff @(posedge clock_e3) begin
    taps_e3 <= {word_e2, tail_e2};
    midpoint_e3 <= midpoint_e2;
    midpoint_end_e3 <= midpoint_end_e2;
  end

  // segment extents
  always_comb begin
    midpoint_chosen_e3 = midpoint_e3;
    if (rec_last_e3[0]) begin
      midpoint_chosen_e3[LOWER_LAST_SLOT] = midpoint_end_e3;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_extent
    zte_extent u_extent (
      .sample_early (taps_e3[i]),
      .sample_late  (taps_e3[i+1]),
      .midpoint     (midpoint_chosen_e3[i]),
      .lower        (lower_e3[i]),
      .upper        (upper_e3[i])
    );
  end

  zte_clock_gate u_gate_e4 (
    .clk       (clk),
    .enable    (valid_e3),
    .scan_en   (scan_en),
    .gated_clk (clock_e4)
  );

  always_ff @(posedge clock_e4) begin
    lower_e4 <= lower_e3;
    upper_e4 <= upper_e3;
  end

  // slot enables at record edges
  always_comb begin
    slot_enable_e4 = '1;
    slot_enable_e4[1:0] = {2{!start_e4}};
    slot_enable_e4[SLOTS-2:LOWER_LAST_SLOT+1] = {(SLOTS-2-LOWER_LAST_SLOT){!rec_last_e4[0]}};
    slot_enable_e4[SLOTS-1] = rec_last_e4[1];
  end

  // zone registers and compare rows
  assign zone_words = zone_data;

  for (genvar z = 0; z < ZONES; z++) begin : g_zone
    logic                      clock_zone;
    logic [ZONE_WORD_BITS-1:0] zone_previous_e4;
    logic [ZONE_WORD_BITS-1:0] zone_lower_e4;
    logic [ZONE_WORD_BITS-1:0] zone_upper_e4;

    zte_clock_gate u_gate_zone (
      .clk       (clk),
      .enable    (valid_e3),
      .scan_en   (scan_en),
      .gated_clk (clock_zone)
    );

    always_ff @(posedge clock_zone) begin
      zone_lower_e4 <= zone_words[z][0];
      zone_upper_e4 <= zone_words[z][1];
      zone_previous_e4 <= zone_upper_e4;
    end

    zte_zone_compare u_compare (
      .lower         (lower_e4),
      .upper         (upper_e4),
      .slot_enable   (slot_enable_e4),
      .zone_previous (zone_previous_e4),
      .zone_lower    (zone_lower_e4),
      .zone_upper    (zone_upper_e4),
      .hit           (hit_e4[z])
    );
  end

  zte_clock_gate u_gate_e5 (
    .clk       (clk),
    .enable    (valid_e4),
    .scan_en   (scan_en),
    .gated_clk (clock_e5)
  );

  always_ff @(posedge clock_e5) begin
    hit_e5 <= hit_e4;
  end

  // per-zone results
  for (genvar z = 0; z < ZONES; z++) begin : g_result
    zte_first_hit u_first_hit (
      .hit   (hit_e5[z]),
      .any   (any_e5[z]),
      .first (first_e5[z])
    );
  end

  zte_clock_gate u_gate_e6 (
    .clk       (clk),
    .enable    (valid_e5),
    .scan_en   (scan_en),
    .gated_clk (clock_e6)
  );

  always_ff @(posedge clock_e6) begin
    res_hit <= any_e5;
    res_first <= first_e5;
  end

  // chains are stitched by the flow
  assign scan_out = '0;

endmodule
