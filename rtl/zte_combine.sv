module zte_combine
  import zte_pkg::*;
(
  input  logic                           clk,
  input  logic                           arst_n,
  input  logic                           scan_en,

  input  logic [CHANNELS*ZONES-1:0]      channel_hit,
  input  logic [CHANNELS*ZONES*SLOT_BITS-1:0] channel_first,

  input  logic                           word_valid,
  input  logic                           word_start,
  input  logic [1:0]                     word_last,
  input  logic                           word_kill,
  input  logic [2*ZONES-1:0]             word_mode,
  input  logic [2*ZONES-1:0]             word_source,

  output logic                           evt_valid,
  output logic [EVENT_BITS-1:0]          evt_data
);

  // a record holds at most 512 columns of 4096 samples
  localparam int INDEX_BITS = 17;
  localparam int RECORD_POSITION_BITS = INDEX_BITS + 4;
  localparam int MASK_BITS = 8;

  logic [ZONES-1:0]           selected_hit;
  logic [ZONES-1:0]           zone_hit;
  logic [ZONES-1:0]           zone_violation;
  logic [ZONES-1:0]           zone_must;
  logic [ZONES-1:0][SLOT_BITS-1:0] zone_first;

  logic                       word_clk;
  logic                       stage_valid;
  logic                       stage_start;
  logic                       stage_kill;
  logic [1:0]                 stage_last;
  logic [ZONES-1:0]           stage_hit;
  logic [ZONES-1:0]           stage_violation;
  logic [ZONES-1:0]           stage_must;
  logic [ZONES-1:0][SLOT_BITS-1:0] stage_first;

  logic                       record_clk;
  logic                       undecided;
  logic [ZONES-1:0]           hit_history;
  logic [INDEX_BITS-1:0]      word_index;

  logic                       live;
  logic [ZONES-1:0]           history;
  logic [INDEX_BITS-1:0]      index;
  logic                       violation;
  logic [SLOTS-1:0]           violated_by;
  logic [ZONES-1:0]           not_later;
  logic [ZONES-1:0]           earliest_zones;
  logic                       before_start;
  logic [3:0]                 violation_sample;
  logic [ZONES-1:0]           word_hits;
  logic                       decide_violation;
  logic                       decide_last;
  logic                       decide;
  logic                       qualify;
  logic [ZONES-1:0]           hit_mask;
  logic [INDEX_BITS-1:0]      position_index;
  logic [3:0]                 position_sample;

  logic                       event_clk;
  logic                       event_qualify;
  logic [ZONES-1:0]           event_hits;
  logic [ZONES-1:0]           event_violations;
  logic [RECORD_POSITION_BITS-1:0] event_position;

  // source channel and mode of each zone
  always_comb begin
    for (int z = 0; z < ZONES; z++) begin
      selected_hit[z] = 1'b0;
      zone_first[z] = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        if (word_source[2*z +: 2] == c[1:0]) begin
          selected_hit[z] = channel_hit[c*ZONES + z];
          zone_first[z] = channel_first[(c*ZONES + z)*SLOT_BITS +: SLOT_BITS];
        end
      end
      zone_hit[z] = selected_hit[z] & (word_mode[2*z +: 2] != MODE_OFF);
      zone_violation[z] = selected_hit[z] & (word_mode[2*z +: 2] == MODE_MUST_NOT_INTERSECT);
      zone_must[z] = word_mode[2*z +: 2] == MODE_MUST_INTERSECT;
    end
  end

  // per-word results
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_valid <= 1'b0;
      stage_start <= 1'b0;
    end else begin
      stage_valid <= word_valid & !word_kill;
      stage_start <= word_start;
    end
  end

  zte_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (word_valid),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    stage_last <= word_last;
    stage_hit <= zone_hit;
    stage_violation <= zone_violation;
    stage_must <= zone_must;
    stage_first <= zone_first;
  end

  assign stage_kill = word_kill & !word_start;

  // record so far
  assign live = stage_valid & !stage_kill & (stage_start | undecided);
  assign history = stage_start ? '0 : hit_history;
  assign index = stage_start ? '0 : word_index;

  // slots at or after the earliest violation, then zones whose first hit no violation precedes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      violated_by[s] = 1'b0;
      for (int z = 0; z < ZONES; z++) begin
        violated_by[s] = violated_by[s] | (stage_violation[z] & (stage_first[z] <= SLOT_BITS'(s)));
      end
    end
    for (int z = 0; z < ZONES; z++) begin
      not_later[z] = 1'b1;
      for (int s = 0; s < SLOTS; s++) begin
        if (violated_by[s] && SLOT_BITS'(s) < stage_first[z]) begin
          not_later[z] = 1'b0;
        end
      end
    end
  end

  assign violation = |stage_violation;
  assign earliest_zones = stage_violation & not_later;
  assign word_hits = stage_hit & (not_later | {ZONES{!violation}});

  // deciding sample of a violation, slot -1 being the previous word's last
  always_comb begin
    before_start = 1'b0;
    violation_sample = '0;
    for (int z = 0; z < ZONES; z++) begin
      before_start = before_start | (stage_violation[z] & (stage_first[z] == '0));
      violation_sample = violation_sample | ({4{earliest_zones[z]}} & 4'(stage_first[z] - 1'b1));
    end
  end

  // decision
  assign decide_violation = live & violation;
  assign decide_last = live & !violation & (|stage_last);
  assign decide = decide_violation | decide_last;
  assign qualify = decide_last & (&(history | stage_hit | ~stage_must));
  assign hit_mask = history | word_hits;

  assign position_index = before_start ? word_index - 1'b1 : index;
  assign position_sample = violation ? violation_sample : {stage_last[1], 3'b111};

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      undecided <= 1'b0;
    end else begin
      undecided <= !stage_kill & !decide & (stage_start ? stage_valid : undecided);
    end
  end

  zte_clock_gate u_record_gate (
    .clk       (clk),
    .enable    (stage_valid),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  always_ff @(posedge record_clk) begin
    hit_history <= hit_mask;
    word_index <= index + 1'b1;
  end

  // event
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      evt_valid <= 1'b0;
    end else begin
      evt_valid <= decide;
    end
  end

  zte_clock_gate u_event_gate (
    .clk       (clk),
    .enable    (decide),
    .scan_en   (scan_en),
    .gated_clk (event_clk)
  );

  always_ff @(posedge event_clk or negedge arst_n) begin
    if (!arst_n) begin
      event_qualify <= 1'b0;
      event_hits <= '0;
      event_violations <= '0;
      event_position <= '0;
    end else begin
      event_qualify <= qualify;
      event_hits <= hit_mask;
      event_violations <= earliest_zones;
      event_position <= {position_index, position_sample};
    end
  end

  assign evt_data = {event_qualify, MASK_BITS'(event_hits), MASK_BITS'(event_violations), POSITION_BITS'(event_position)};

endmodule
