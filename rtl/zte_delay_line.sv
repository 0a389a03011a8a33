module zte_delay_line
  import zte_pkg::*;
(
  input  logic                 clk,
  input  logic                 arst_n,
  input  logic                 scan_en,

  input  logic                 smp_valid,
  input  logic                 smp_start,
  input  logic [2*ZONES-1:0]   cfg_mode,
  input  logic [2*ZONES-1:0]   cfg_source,

  input  logic                 record_word,
  input  logic                 record_start,
  input  logic                 record_kill,
  input  logic [1:0]           rec_last,

  output logic                 word_valid,
  output logic                 word_start,
  output logic [1:0]           word_last,
  output logic                 word_kill,
  output logic [2*ZONES-1:0]   word_mode,
  output logic [2*ZONES-1:0]   word_source
);

  localparam int FIRST = 2;
  localparam int LAST = 6;

  logic [LAST:FIRST]             valid;
  logic [LAST:FIRST]             start;
  logic [LAST:FIRST]             kill;
  logic [LAST:FIRST+1][1:0]      last;
  wire  [LAST:1][2*ZONES-1:0]    mode;
  wire  [LAST:1][2*ZONES-1:0]    source;

  // word flags, the first stage from the column logic
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      valid <= '0;
      start <= '0;
    end else begin
      valid <= {valid[LAST-1:FIRST] & ~kill[LAST-1:FIRST], record_word};
      start <= {start[LAST-1:FIRST], record_start};
    end
  end

  always_ff @(posedge clk) begin
    last <= {last[LAST-1:FIRST+1], rec_last};
  end

  // a kill reaches back to the open record's start word
  always_comb begin
    kill[FIRST] = record_kill;
    for (int s = FIRST + 1; s <= LAST; s++) begin
      kill[s] = kill[s-1] & !start[s-1];
    end
  end

  // settings snapshot at every start word, then following their start word
  for (genvar s = 1; s <= LAST; s++) begin : settings
    logic                settings_enable;
    logic                settings_clk;
    logic [2*ZONES-1:0]  mode_in;
    logic [2*ZONES-1:0]  source_in;
    logic [2*ZONES-1:0]  stage_mode;
    logic [2*ZONES-1:0]  stage_source;

    if (s == 1) begin : snapshot
      assign settings_enable = smp_valid & smp_start;
      assign mode_in = cfg_mode;
      assign source_in = cfg_source;
    end else begin : follow
      assign settings_enable = s == FIRST ? record_start : start[s-1];
      assign mode_in = mode[s-1];
      assign source_in = source[s-1];
    end

    zte_clock_gate u_settings_gate (
      .clk       (clk),
      .enable    (settings_enable),
      .scan_en   (scan_en),
      .gated_clk (settings_clk)
    );

    always_ff @(posedge settings_clk) begin
      stage_mode <= mode_in;
      stage_source <= source_in;
    end

    assign mode[s] = stage_mode;
    assign source[s] = stage_source;
  end

  assign word_valid = valid[LAST];
  assign word_start = start[LAST];
  assign word_last = last[LAST];
  assign word_kill = kill[LAST];
  assign word_mode = mode[LAST];
  assign word_source = source[LAST];

endmodule
