module zte_column
  import zte_pkg::*;
(
  input  logic                   clk,
  input  logic                   srst_n,
  input  logic                   scan_en,

  input  logic                   smp_valid,
  input  logic                   smp_start,
  input  logic [COLUMN_BITS-1:0] smp_offset,

  input  logic                   cfg_enable,
  input  logic [COLUMN_BITS:0]   cfg_half_words,
  input  logic                   cfg_abort,

  output logic                   lower_read,
  output logic [COLUMN_BITS-1:0] lower_column,
  output logic                   upper_read,
  output logic [COLUMN_BITS-1:0] upper_column,
  output logic [1:0]             rec_last,

  output logic                   record_start,
  output logic                   record_kill,
  output logic                   active
);

  logic                   start_capture;
  logic                   start_clk;
  logic                   word_valid;
  logic                   word_start;
  logic                   word_opens;
  logic [COLUMN_BITS-1:0] word_offset;
  logic [COLUMN_BITS-1:0] half_limit;
  logic                   limit_zero;
  logic                   limit_one;
  logic                   limit_two;

  logic                   record_open;
  logic                   record_word;
  logic                   open_next;
  logic                   stays_open;
  logic                   column_clk;
  logic [COLUMN_BITS-1:0] column;
  logic [COLUMN_BITS-1:0] remaining;
  logic                   remaining_zero;
  logic                   remaining_one;

  logic [COLUMN_BITS-1:0] lower_remaining;
  logic                   lower_ends;
  logic                   lower_one;
  logic                   upper_ends;
  logic                   last_lower;
  logic                   last_upper;

  // input registers
  assign start_capture = smp_valid & smp_start;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      word_valid <= 1'b0;
      word_start <= 1'b0;
      word_opens <= 1'b0;
    end else begin
      word_valid <= smp_valid;
      word_start <= start_capture;
      word_opens <= start_capture & cfg_enable;
    end
  end

  // offset and column setting at a start word, with columns of one to three half-words flagged
  // so that the address logic stays shallow
  zte_clock_gate u_start_gate (
    .clk       (clk),
    .enable    (start_capture),
    .scan_en   (scan_en),
    .gated_clk (start_clk)
  );

  always_ff @(posedge start_clk) begin
    word_offset <= smp_offset;
    half_limit <= COLUMN_BITS'(cfg_half_words - 1'b1);
    limit_zero <= cfg_half_words == 'd1;
    limit_one <= cfg_half_words == 'd2;
    limit_two <= cfg_half_words == 'd3;
  end

  // columns of the word's two halves
  assign record_word = word_start ? word_opens : word_valid & record_open;
  assign lower_column = word_start ? word_offset : column;
  assign lower_remaining = word_start ? half_limit : remaining;
  assign lower_ends = word_start ? limit_zero : remaining_zero;
  assign lower_one = word_start ? limit_one : remaining_one;
  assign upper_ends = lower_ends ? limit_zero : lower_one;
  assign upper_column = lower_ends ? lower_column + 1'b1 : lower_column;

  // record end at column 511
  assign last_lower = lower_ends & (&lower_column);
  assign last_upper = upper_ends & (&upper_column);

  // zone reads
  assign lower_read = record_word & !cfg_abort;
  assign upper_read = lower_read & !last_lower;

  // record state
  assign open_next = record_word ? !last_lower & !last_upper : record_open & !word_start;
  assign stays_open = open_next & !cfg_abort;

  always_ff @(posedge clk) begin
    if (!srst_n) begin
      record_open <= 1'b0;
      active <= 1'b0;
    end else begin
      record_open <= stays_open;
      active <= stays_open | lower_read;
    end
  end

  zte_clock_gate u_column_gate (
    .clk       (clk),
    .enable    (record_word),
    .scan_en   (scan_en),
    .gated_clk (column_clk)
  );

  // next word's lower half, two half-words on
  always_ff @(posedge column_clk) begin
    if (lower_ends) begin
      column <= limit_zero ? lower_column + COLUMN_BITS'(2) : lower_column + 1'b1;
      remaining <= limit_zero ? half_limit : half_limit - 1'b1;
      remaining_zero <= limit_zero | limit_one;
      remaining_one <= limit_two;
    end else if (lower_one) begin
      column <= lower_column + 1'b1;
      remaining <= half_limit;
      remaining_zero <= limit_zero;
      remaining_one <= limit_one;
    end else begin
      column <= lower_column;
      remaining <= lower_remaining - COLUMN_BITS'(2);
      remaining_zero <= lower_remaining == 'd2;
      remaining_one <= lower_remaining == 'd3;
    end
  end

  always_ff @(posedge clk) begin
    rec_last <= {record_word & last_upper, record_word & last_lower};
  end

  // abort removes the open record's words from the pipeline, and a start word that meets it opens nothing
  assign record_start = word_opens & !cfg_abort;
  assign record_kill = cfg_abort & record_open;

endmodule
