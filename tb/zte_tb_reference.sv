module zte_tb_reference;
  import zte_pkg::*;

  localparam int LATENCY = 8;

  // zone memory as the bench wrote it
  logic [31:0] zone_word [ZONES][COLUMNS];
  bit zone_known [ZONES][COLUMNS];

  // settings as the core sees them
  bit enable;
  int half_words = 1;
  logic [15:0] mode;
  logic [15:0] source;
  bit settings_moving;
  bit next_enable;
  int next_half_words;
  logic [15:0] next_mode;
  logic [15:0] next_source;

  // open record
  bit open;
  longint open_changed_edge;
  int record_id;
  bit decided;
  int words;
  int offset;
  int record_half_words;
  logic [15:0] record_mode;
  logic [15:0] record_source;
  logic [7:0] hits_so_far;
  int last_half_word;
  int previous_upper_column;
  logic [7:0] previous_tail [CHANNELS][3];

  // record state before the word of the last edge, for an ABORT accepted at that edge
  longint prior_edge;
  bit prior_open;
  int prior_record;

  // expected events by the edge that samples them
  logic [EVENT_BITS-1:0] expected_data [longint];
  bit expected_optional [longint];
  int expected_record [longint];
  longint expected_word_edge [longint];

  // counts for the report
  int bench_errors;
  int records_opened;
  int records_cut_short;
  int events_violation;
  int events_qualified;
  int events_unqualified;
  int events_optional;

  function automatic void clear();
    foreach (zone_known[z, c])
      zone_known[z][c] = 0;
    enable = 0;
    half_words = 1;
    mode = 0;
    source = 0;
    settings_moving = 0;
    open = 0;
    open_changed_edge = 0;
    record_id = 0;
    decided = 0;
    words = 0;
    prior_edge = -1;
    prior_open = 0;
    prior_record = 0;
    bench_errors = 0;
    records_opened = 0;
    records_cut_short = 0;
    events_violation = 0;
    events_qualified = 0;
    events_unqualified = 0;
    events_optional = 0;
  endfunction

  function automatic void bench_error(string text);
    bench_errors++;
    $display("ERROR bench: %s", text);
  endfunction

  function automatic void set_zone(int zone, int column, logic [31:0] word);
    zone_word[zone][column] = word;
    zone_known[zone][column] = 1;
  endfunction

  function automatic void forget_zone(int zone, int column);
    zone_known[zone][column] = 0;
  endfunction

  // a settings write was accepted; its values hold from the edge after its response
  function automatic void settings_change(bit new_enable, int new_half_words, logic [15:0] new_mode,
                                          logic [15:0] new_source);
    settings_moving = 1;
    next_enable = new_enable;
    next_half_words = new_half_words;
    next_mode = new_mode;
    next_source = new_source;
  endfunction

  function automatic void settings_settle(bit new_enable, int new_half_words, logic [15:0] new_mode,
                                          logic [15:0] new_source);
    settings_moving = 0;
    enable = new_enable;
    half_words = new_half_words;
    mode = new_mode;
    source = new_source;
  endfunction

  function automatic bit settings_differ();
    return next_enable != enable || next_half_words != half_words || next_mode != mode || next_source != source;
  endfunction

  function automatic void expect_event(longint clock_edge, logic [EVENT_BITS-1:0] data, bit optional,
                                       longint word_edge);
    if (expected_data.exists(clock_edge))
      bench_error($sformatf("two events fall due at edge %0d", clock_edge));
    expected_data[clock_edge] = data;
    expected_optional[clock_edge] = optional;
    expected_record[clock_edge] = record_id;
    expected_word_edge[clock_edge] = word_edge;
  endfunction

  function automatic void close_record(longint clock_edge);
    if (open)
      open_changed_edge = clock_edge;
    open = 0;
  endfunction

  // core reset first seen low at this edge: evt_valid falls at once, so nothing is due from here on
  function automatic void core_reset(longint clock_edge);
    longint due [$];
    foreach (expected_data[e])
      if (e >= clock_edge)
        due.push_back(e);
    foreach (due[i])
      drop_expected(due[i]);
    close_record(clock_edge);
  endfunction

  function automatic void drop_expected(longint clock_edge);
    expected_data.delete(clock_edge);
    expected_optional.delete(clock_edge);
    expected_record.delete(clock_edge);
    expected_word_edge.delete(clock_edge);
  endfunction

  // ABORT accepted at axi edge X: the record open before the word sampled at X closes, and a start word at X
  // opens none. Its events sampled up to X + 1 are sent, one at X + 2 may be, none from X + 3 on.
  function automatic void abort_at(longint clock_edge);
    longint due [$];
    if (prior_edge != clock_edge)
      bench_error($sformatf("abort at edge %0d, but the reference last saw edge %0d", clock_edge, prior_edge));
    foreach (expected_data[e])
      if (e > clock_edge + 1 && (expected_record[e] > prior_record || expected_record[e] == prior_record &&
                                 prior_open))
        due.push_back(e);
    foreach (due[i])
      if (due[i] == clock_edge + 2)
        expected_optional[due[i]] = 1;
      else
        drop_expected(due[i]);
    if (prior_open || record_id != prior_record)
      close_record(clock_edge);
  endfunction

  function automatic bit take_expected(longint clock_edge, output logic [EVENT_BITS-1:0] data, output bit optional,
                                       output longint word_edge);
    if (!expected_data.exists(clock_edge))
      return 0;
    data = expected_data[clock_edge];
    optional = expected_optional[clock_edge];
    word_edge = expected_word_edge[clock_edge];
    if (optional)
      events_optional++;
    drop_expected(clock_edge);
    return 1;
  endfunction

  function automatic bit peek_expected(longint clock_edge, output logic [EVENT_BITS-1:0] data);
    if (!expected_data.exists(clock_edge))
      return 0;
    data = expected_data[clock_edge];
    return 1;
  endfunction

  function automatic int pending_required();
    int count = 0;
    foreach (expected_data[e])
      if (!expected_optional[e])
        count++;
    return count;
  endfunction

  function automatic int midpoint(int a, int b, int c, int d);
    int sum = -a + 9 * b + 9 * c - d + 8;
    int m = sum >>> 4;
    if (m < 0)
      return 0;
    if (m > 255)
      return 255;
    return m;
  endfunction

  function automatic bit overlaps(int low, int high, logic [7:0] lower, logic [7:0] upper);
    return lower <= upper && int'(lower) <= high && low <= int'(upper);
  endfunction

  function automatic bit zone_hits(int zone, int column, int low, int high);
    logic [31:0] word;
    if (!zone_known[zone][column])
      bench_error($sformatf("zone %0d column %0d is used before the bench wrote it", zone, column));
    word = zone_word[zone][column];
    return overlaps(low, high, word[7:0], word[15:8]) || overlaps(low, high, word[23:16], word[31:24]);
  endfunction

  // one word of the open record, from edge E1
  function automatic void process_word(longint clock_edge, logic [CHANNELS*WORD_BITS-1:0] data, bit start);
    int lower_column;
    int upper_column;
    bit ends_s7;
    bit ends_s15;
    int sample [20];
    int low [CHANNELS][17];
    int high [CHANNELS][17];
    bit enabled [17];
    int column [17];
    logic [7:0] hit;
    logic [7:0] violation;
    int first [ZONES];
    int decide_slot;
    logic [7:0] hit_mask;
    logic [7:0] violation_mask;
    bit qualify;
    logic [POSITION_BITS-1:0] position;

    lower_column = offset + (2 * words) / record_half_words;
    upper_column = offset + (2 * words + 1) / record_half_words;
    ends_s7 = 2 * words == last_half_word;
    ends_s15 = 2 * words + 1 == last_half_word;

    // slot enables and columns, index = slot + 1
    for (int j = -1; j <= 15; j++) begin
      enabled[j + 1] = !(start && j <= 0) && !(j == 15 && !ends_s15) && !(ends_s7 && j >= 8);
      column[j + 1] = j < 0 ? previous_upper_column : j < 8 ? lower_column : upper_column;
    end

    // extents of the channels that an active zone reads; sample index = sample number + 3
    for (int ch = 0; ch < CHANNELS; ch++) begin
      bit needed = 0;
      for (int z = 0; z < ZONES; z++)
        if (record_mode[2 * z +: 2] != MODE_OFF && record_source[2 * z +: 2] == ch)
          needed = 1;
      if (!needed || decided)
        continue;
      for (int i = 0; i < 3; i++)
        sample[i] = previous_tail[ch][i];
      for (int i = 0; i < SAMPLES; i++)
        sample[i + 3] = data[ch * WORD_BITS + i * SAMPLE_BITS +: SAMPLE_BITS];
      sample[19] = sample[18];
      for (int j = -1; j <= 15; j++) begin
        int a = sample[j + 1];
        int b = sample[j + 2];
        int c = sample[j + 3];
        int d = sample[j + 4];
        int m;
        if (start && j == 1)
          a = b;
        if (ends_s7 && j == 7)
          d = c;
        m = midpoint(a, b, c, d);
        low[ch][j + 1] = b < c ? (b < m ? b : m) : (c < m ? c : m);
        high[ch][j + 1] = b > c ? (b > m ? b : m) : (c > m ? c : m);
      end
    end

    // per-zone hit and first slot from the captured source
    for (int z = 0; z < ZONES; z++) begin
      int ch = record_source[2 * z +: 2];
      hit[z] = 0;
      first[z] = 99;
      if (record_mode[2 * z +: 2] != MODE_OFF && !decided)
        for (int j = -1; j <= 15 && !hit[z]; j++)
          if (enabled[j + 1] && zone_hits(z, column[j + 1], low[ch][j + 1], high[ch][j + 1])) begin
            hit[z] = 1;
            first[z] = j;
          end
      violation[z] = hit[z] && record_mode[2 * z +: 2] == MODE_MUST_NOT_INTERSECT;
    end

    // decision
    if (!decided) begin
      if (violation != 0) begin
        decide_slot = 99;
        for (int z = 0; z < ZONES; z++)
          if (violation[z] && first[z] < decide_slot)
            decide_slot = first[z];
        hit_mask = hits_so_far;
        violation_mask = 0;
        for (int z = 0; z < ZONES; z++) begin
          if (hit[z] && first[z] <= decide_slot)
            hit_mask[z] = 1;
          if (violation[z] && first[z] == decide_slot)
            violation_mask[z] = 1;
        end
        position = POSITION_BITS'(16 * longint'(words) + decide_slot);
        expect_event(clock_edge + LATENCY, {1'b0, hit_mask, violation_mask, position}, 0, clock_edge);
        decided = 1;
        events_violation++;
      end else begin
        hits_so_far |= hit;
        if (ends_s7 || ends_s15) begin
          qualify = 1;
          for (int z = 0; z < ZONES; z++)
            if (record_mode[2 * z +: 2] == MODE_MUST_INTERSECT && !hits_so_far[z])
              qualify = 0;
          position = POSITION_BITS'(16 * longint'(words) + (ends_s7 ? 7 : 15));
          expect_event(clock_edge + LATENCY, {qualify, hits_so_far, 8'h00, position}, 0, clock_edge);
          decided = 1;
          if (qualify)
            events_qualified++;
          else
            events_unqualified++;
        end
      end
    end

    // state for the next word
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int i = 0; i < 3; i++)
        previous_tail[ch][i] = data[ch * WORD_BITS + (13 + i) * SAMPLE_BITS +: SAMPLE_BITS];
    previous_upper_column = upper_column;
    words++;
    if (ends_s7 || ends_s15)
      close_record(clock_edge);
  endfunction

  // the word that the design samples at this edge
  function automatic void step(longint clock_edge, bit accepted, bit valid, bit start,
                               logic [COLUMN_BITS-1:0] start_offset,
                               logic [CHANNELS*WORD_BITS-1:0] data);
    prior_edge = clock_edge;
    prior_open = open;
    prior_record = record_id;
    if (!accepted || !valid)
      return;
    if (start) begin
      if (settings_moving && settings_differ())
        bench_error($sformatf("start word at edge %0d while a settings write is in flight", clock_edge));
      if (open && !decided)
        records_cut_short++;
      close_record(clock_edge);
      if (enable) begin
        open = 1;
        open_changed_edge = clock_edge;
        record_id++;
        records_opened++;
        decided = 0;
        words = 0;
        offset = start_offset;
        record_half_words = half_words;
        record_mode = mode;
        record_source = source;
        hits_so_far = 0;
        last_half_word = (COLUMNS - offset) * half_words - 1;
      end
    end
    if (open)
      process_word(clock_edge, data, start);
  endfunction

endmodule
