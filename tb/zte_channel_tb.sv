module zte_channel_tb;
  import zte_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // pipeline edges of a word, counted from E1 = 1
  localparam int TAIL_EDGE = 2;
  localparam int ZONE_EDGE = 4;
  localparam int RESULT_EDGE = 6;

  localparam int RING = 8;
  localparam int RESET_CYCLES = 8;
  localparam int MAX_ERRORS = 20;
  localparam int SCREEN_WORDS = 256;

  // instants in sixteenths of the period after a rising edge
  // rst_n rises only at the first RISES of them, inside its port budget of 6 ns after an edge
  localparam int DRIVE_INSTANT = 2;
  localparam int SAMPLE_INSTANT = 14;
  localparam int INSTANTS = 6;
  localparam int RISES = 3;
  localparam int INSTANT [INSTANTS] = '{1, 4, 7, 9, 12, 15};

  // reset kinds for the report
  localparam int PULSE = 0;
  localparam int SHORT = 1;
  localparam int LONG = 2;

  // run settings
  string test;
  int seed;
  real period_ns;
  longint period_ps;
  longint drive_ps;
  longint sample_ps;
  longint late_ps;
  longint watchdog_cycles;
  int errors;

  // clock and ports
  logic clk = 0;
  longint cycle = 0;
  logic rst_n = 0;
  logic [WORD_BITS-1:0] smp_data = 0;
  logic smp_valid = 0;
  logic smp_start = 0;
  logic [1:0] rec_last = 0;
  logic [ZONES*ZONE_DATA_BITS-1:0] zone_data = 0;
  logic [ZONES-1:0] res_hit;
  logic [ZONES*SLOT_BITS-1:0] res_first;
  logic scan_en = 0;
  logic [CHANNEL_SCAN_CHAINS-1:0] scan_in = 0;
  logic [CHANNEL_SCAN_CHAINS-1:0] scan_out;

  zte_channel dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (smp_data),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .rec_last  (rec_last),
    .zone_data (zone_data),
    .res_hit   (res_hit),
    .res_first (res_first),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // midpoint and interval rules of the top's reference
  zte_tb_reference reference ();

  // random numbers
  logic [63:0] random_state = 0;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random(int range);
    return int'(random32() % 32'(range));
  endfunction

  function automatic int random_between(int low, int high);
    return low + random(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random(100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  // words by the edge that samples them
  typedef struct {
    bit valid;
    bit taken;
    bit dropped;
    bit start;
    logic [1:0] last;
    logic [WORD_BITS-1:0] data;
    logic [ZONES*ZONE_DATA_BITS-1:0] zones;
    int screen;
    bit after_gap;
    bit after_reset;
    bit tail_known;
    bit upper_known;
    longint tail_from;
    longint upper_from;
    logic [SAMPLE_BITS-1:0] tail [3];
    logic [ZONE_WORD_BITS-1:0] previous_upper [ZONES];
    bit known;
    logic [ZONES-1:0] hit;
    logic [ZONES*SLOT_BITS-1:0] first;
    string label;
  } word_t;

  word_t ring [RING];
  longint flight [$];

  // items kept from earlier words, and the words they come from
  logic [SAMPLE_BITS-1:0] kept_tail [3] = '{0, 0, 0};
  logic [ZONE_WORD_BITS-1:0] kept_upper [ZONES] = '{default: 0};
  bit tail_known = 0;
  bit upper_known = 0;
  longint tail_from = -1;
  longint upper_from = -1;

  // outputs as the interface defines them after the last edge
  bit outputs_known = 0;
  bit capture_outputs = 0;
  bit loaded_now = 0;
  bit held_since_reset = 0;
  word_t loaded;
  logic [ZONES-1:0] expected_hit = 0;
  logic [ZONES*SLOT_BITS-1:0] expected_first = 0;
  longint last_taken = -1;
  bit reset_behind = 0;

  // counts for the report
  int words_judged = 0;
  int words_unknown = 0;
  int zone_hits = 0;
  int previous_slot_hits = 0;
  int after_gap_judged = 0;
  int after_reset_judged = 0;
  int after_reset_slot_hits = 0;
  int split_judged = 0;
  int cycles_held = 0;
  int cycles_held_from_reset = 0;
  int resets [3] = '{0, 0, 0};
  int falls [INSTANTS] = '{default: 0};
  int falls_checked [INSTANTS] = '{default: 0};
  int rises [INSTANTS] = '{default: 0};
  int dropped_at [3][RESULT_EDGE] = '{default: '{default: 0}};

  // screens of the workload
  int screen_good [int];
  longint screen_first_edge [int];
  longint screen_last_edge [int];
  int screens_sent = 0;

  function automatic bit interval_hit(int low, int high, logic [ZONE_WORD_BITS-1:0] word);
    return reference.overlaps(low, high, word[7:0], word[15:8]) ||
           reference.overlaps(low, high, word[23:16], word[31:24]);
  endfunction

  // expected results of one word, from the slot, tap and enable rules of the specification
  function automatic word_t with_results(word_t item);
    int sample [20];
    int low [17];
    int high [17];
    bit enabled [17];

    for (int i = 0; i < 3; i++)
      sample[i] = item.tail[i];
    for (int i = 0; i < SAMPLES; i++)
      sample[i + 3] = item.data[i * SAMPLE_BITS +: SAMPLE_BITS];
    sample[19] = sample[18];

    for (int j = -1; j <= 15; j++) begin
      int a = sample[j + 1];
      int b = sample[j + 2];
      int c = sample[j + 3];
      int d = sample[j + 4];
      int m;
      if (item.start && j == 1)
        a = b;
      if (item.last[0] && j == 7)
        d = c;
      m = reference.midpoint(a, b, c, d);
      low[j + 1] = b < c ? (b < m ? b : m) : (c < m ? c : m);
      high[j + 1] = b > c ? (b > m ? b : m) : (c > m ? c : m);
      enabled[j + 1] = !(item.start && j <= 0) && !(j == 15 && !item.last[1]) && !(item.last[0] && j >= 8);
    end

    item.hit = 0;
    item.first = 0;
    for (int z = 0; z < ZONES; z++) begin
      logic [ZONE_WORD_BITS-1:0] lower_word = item.zones[z * ZONE_DATA_BITS +: ZONE_WORD_BITS];
      logic [ZONE_WORD_BITS-1:0] upper_word = item.zones[z * ZONE_DATA_BITS + ZONE_WORD_BITS +: ZONE_WORD_BITS];
      for (int j = -1; j <= 15 && !item.hit[z]; j++) begin
        logic [ZONE_WORD_BITS-1:0] column_word = j < 0 ? item.previous_upper[z] : j < 8 ? lower_word : upper_word;
        if (enabled[j + 1] && interval_hit(low[j + 1], high[j + 1], column_word)) begin
          item.hit[z] = 1;
          item.first[z * SLOT_BITS +: SLOT_BITS] = SLOT_BITS'(j + 1);
        end
      end
    end
    item.known = item.start || (item.tail_known && item.upper_known);
    return item;
  endfunction

  // the partition model at the edge that has just passed
  function automatic void model_edge();
    longint still [$];
    int slot = int'(cycle % RING);
    loaded_now = 0;

    foreach (flight[i]) begin
      longint sampled = flight[i];
      int stage = int'(cycle - sampled) + 1;
      int at = int'(sampled % RING);
      if (stage == TAIL_EDGE) begin
        ring[at].tail = kept_tail;
        ring[at].tail_known = tail_known;
        ring[at].tail_from = tail_from;
        for (int i = 0; i < 3; i++)
          kept_tail[i] = ring[at].data[(13 + i) * SAMPLE_BITS +: SAMPLE_BITS];
        tail_known = 1;
        tail_from = sampled;
      end else if (stage == ZONE_EDGE) begin
        ring[at].previous_upper = kept_upper;
        ring[at].upper_known = upper_known;
        ring[at].upper_from = upper_from;
        for (int z = 0; z < ZONES; z++)
          kept_upper[z] = ring[at].zones[z * ZONE_DATA_BITS + ZONE_WORD_BITS +: ZONE_WORD_BITS];
        upper_known = 1;
        upper_from = sampled;
        ring[at] = with_results(ring[at]);
      end else if (stage == RESULT_EDGE) begin
        load(ring[at], sampled);
        continue;
      end
      still.push_back(sampled);
    end
    flight = still;

    // a word is taken when valid is high at an edge where rst_n is high
    if (rst_n && ring[slot].valid) begin
      ring[slot].taken = 1;
      ring[slot].after_gap = last_taken >= 0 && cycle - last_taken > 1;
      ring[slot].after_reset = reset_behind;
      last_taken = cycle;
      reset_behind = 0;
      flight.push_back(cycle);
    end
  endfunction

  function automatic void load(word_t item, longint sampled);
    loaded = item;
    loaded_now = 1;
    held_since_reset = 0;
    if (!item.known) begin
      capture_outputs = 1;
      outputs_known = 0;
      return;
    end
    expected_hit = item.hit;
    expected_first = item.first;
    outputs_known = 1;
  endfunction

  // every valid flag clears as rst_n falls, and the kept items stay
  function automatic void model_reset(int kind);
    resets[kind]++;
    foreach (flight[i]) begin
      int stage = int'(cycle - flight[i]) + 1;
      ring[flight[i] % RING].dropped = 1;
      dropped_at[kind][stage]++;
    end
    flight.delete();
    reset_behind = 1;
    held_since_reset = 1;
  endfunction

  function automatic string word_text(word_t item, longint sampled);
    string text = $sformatf("word of edge %0d%s", sampled, item.label);
    if (item.start)
      text = {text, ", start"};
    if (item.after_gap)
      text = {text, ", after a gap"};
    if (item.after_reset)
      text = {text, ", after a reset"};
    if (!item.start)
      text = {text, $sformatf(", s-1 from edge %0d, slot -1 zones from edge %0d", item.tail_from, item.upper_from)};
    return text;
  endfunction

  // outputs at the sample point before the next edge
  function automatic void check_outputs();
    if (capture_outputs) begin
      expected_hit = res_hit;
      expected_first = res_first;
      outputs_known = 1;
      capture_outputs = 0;
      words_unknown++;
      return;
    end
    if (!outputs_known)
      return;

    if (loaded_now) begin
      longint sampled = cycle + 1 - RESULT_EDGE;
      bit good = res_hit === expected_hit && res_first === expected_first;
      words_judged++;
      if (!good)
        fail($sformatf("edge %0d: %s: res_hit %b res_first %h, expected %b and %h", cycle,
                       word_text(loaded, sampled), res_hit, res_first, expected_hit, expected_first));
      for (int z = 0; z < ZONES; z++) begin
        bit at_previous = loaded.hit[z] && loaded.first[z * SLOT_BITS +: SLOT_BITS] == 0;
        zone_hits += loaded.hit[z];
        previous_slot_hits += at_previous;
        if (loaded.after_reset && !loaded.start)
          after_reset_slot_hits += at_previous;
      end
      if (!loaded.start) begin
        after_gap_judged += loaded.after_gap;
        after_reset_judged += loaded.after_reset;
        split_judged += loaded.tail_from != loaded.upper_from;
      end
      if (loaded.screen >= 0 && good) begin
        if (!screen_good.exists(loaded.screen)) begin
          screen_good[loaded.screen] = 0;
          screen_first_edge[loaded.screen] = cycle;
        end
        screen_good[loaded.screen]++;
        screen_last_edge[loaded.screen] = cycle;
      end
    end else begin
      string since = "";
      if (held_since_reset)
        since = " since a reset";
      cycles_held++;
      cycles_held_from_reset += held_since_reset;
      if (res_hit !== expected_hit || res_first !== expected_first)
        fail($sformatf("edge %0d: results not held%s: res_hit %b res_first %h, held %b and %h", cycle, since,
                       res_hit, res_first, expected_hit, expected_first));
    end
  endfunction

  // outputs just after rst_n falls, which must leave them as they are
  function automatic void check_fall(int instant);
    if (capture_outputs) begin
      check_outputs();
      loaded_now = 0;
      return;
    end
    if (!outputs_known)
      return;
    falls_checked[instant]++;
    if (res_hit !== expected_hit || res_first !== expected_first)
      fail($sformatf("edge %0d: results changed as rst_n fell at %0d/16: res_hit %b res_first %h, held %b and %h",
                     cycle, INSTANT[instant], res_hit, res_first, expected_hit, expected_first));
  endfunction

  // sample words
  int walk_level = 128;

  function automatic logic [WORD_BITS-1:0] draw_samples();
    logic [WORD_BITS-1:0] data;
    int kind = random(8);
    int step = random_between(-24, 24);
    int spike = random(SAMPLES);
    for (int i = 0; i < SAMPLES; i++) begin
      int value;
      case (kind)
        0: value = random(256);
        1: value = walk_level + step * (i + 1);
        2: value = i == spike ? random(256) : walk_level;
        default: value = walk_level + random_between(-12, 12);
      endcase
      value = value < 0 ? 0 : value > 255 ? 255 : value;
      data[i * SAMPLE_BITS +: SAMPLE_BITS] = 8'(value);
    end
    walk_level = data[(SAMPLES - 1) * SAMPLE_BITS +: SAMPLE_BITS];
    return data;
  endfunction

  // zone words near the waveform, so that hits and misses both come often
  function automatic logic [ZONE_WORD_BITS-1:0] draw_zone_word();
    logic [ZONE_WORD_BITS-1:0] word;
    for (int k = 0; k < 2; k++) begin
      int kind = random(8);
      int lower = walk_level + random_between(-90, 90);
      int upper = lower + random(12);
      if (kind == 0) begin
        lower = random_between(1, 255);
        upper = lower - 1 - random(lower);
      end else if (kind == 1) begin
        lower = random(256);
        upper = lower;
      end
      lower = lower < 0 ? 0 : lower > 255 ? 255 : lower;
      upper = upper < 0 ? 0 : upper > 255 ? 255 : upper;
      word[16 * k +: 16] = {8'(upper), 8'(lower)};
    end
    return word;
  endfunction

  function automatic word_t blank_word();
    word_t item;
    item.valid = 0;
    item.taken = 0;
    item.dropped = 0;
    item.start = 0;
    item.last = 0;
    item.data = 0;
    item.zones = 0;
    item.screen = -1;
    item.after_gap = 0;
    item.after_reset = 0;
    item.tail_known = 0;
    item.upper_known = 0;
    item.tail_from = -1;
    item.upper_from = -1;
    item.tail = '{0, 0, 0};
    item.previous_upper = '{default: 0};
    item.known = 0;
    item.hit = 0;
    item.first = 0;
    item.label = "";
    return item;
  endfunction

  function automatic word_t draw_word(bit start, logic [1:0] last);
    word_t item = blank_word();
    item.valid = 1;
    item.start = start;
    item.last = last;
    item.data = draw_samples();
    for (int z = 0; z < ZONES; z++)
      item.zones[z * ZONE_DATA_BITS +: ZONE_DATA_BITS] = {draw_zone_word(), draw_zone_word()};
    return item;
  endfunction

  // idle cycles carry random values on every input but valid
  function automatic word_t idle_word();
    word_t item = blank_word();
    item.start = random32() % 2;
    item.last = 2'(random32());
    for (int i = 0; i < WORD_BITS / 32; i++)
      item.data[32 * i +: 32] = random32();
    for (int i = 0; i < ZONES * ZONE_DATA_BITS / 32; i++)
      item.zones[32 * i +: 32] = random32();
    return item;
  endfunction

  // time since the last rising edge
  longint position_ps = 0;
  bit late_sample = 0;

  task automatic advance(longint to_ps);
    #((to_ps - position_ps) / 1000.0);
    position_ps = to_ps;
  endtask

  task automatic assert_reset(int instant, int kind);
    advance(period_ps * INSTANT[instant] / 16);
    rst_n = 0;
    model_reset(kind);
    falls[instant]++;
    advance(position_ps + 1);
    check_fall(instant);
  endtask

  task automatic release_reset(int instant);
    advance(period_ps * INSTANT[instant] / 16);
    rst_n = 1;
    rises[instant]++;
  endtask

  // one clk cycle from just after edge k: the word for edge k + 1, rec_last of the word sampled at edge k - 1
  // (its E3) and zone_data of the word sampled at edge k - 2 (its E4), and rst_n falling or rising at the given
  // instants, -1 for none
  task automatic clk_cycle(word_t next, int kind = LONG, int fall = -1, int rise = -1);
    word_t at_e3;
    word_t at_e4;
    bit low_at_next;

    model_edge();
    at_e3 = ring[(cycle - 1) % RING];
    at_e4 = ring[(cycle - 2) % RING];

    // a change after the sample point moves the sample behind it
    late_sample = (fall >= 0 && INSTANT[fall] > SAMPLE_INSTANT) || (rise >= 0 && INSTANT[rise] > SAMPLE_INSTANT);

    // changes before the inputs
    if (fall >= 0 && INSTANT[fall] < DRIVE_INSTANT)
      assert_reset(fall, kind);
    if (rise >= 0 && INSTANT[rise] < DRIVE_INSTANT)
      release_reset(rise);
    advance(drive_ps);

    // valid is high in half the cycles that sample in reset
    low_at_next = fall > rise || (fall < 0 && rise < 0 && !rst_n);
    if (low_at_next && !next.valid)
      next.valid = chance(50);
    ring[(cycle + 1) % RING] = next;
    smp_valid = next.valid;
    smp_start = next.start;
    smp_data = next.data;
    rec_last = at_e3.last;
    zone_data = at_e4.zones;

    // changes after the inputs, a pulse always falling first
    if (fall >= 0 && INSTANT[fall] > DRIVE_INSTANT)
      assert_reset(fall, kind);
    if (rise >= 0 && INSTANT[rise] > DRIVE_INSTANT)
      release_reset(rise);
    advance(late_sample ? late_ps : sample_ps);
    check_outputs();

    @(posedge clk);
    position_ps = 0;
    late_sample = 0;
  endtask

  task automatic send_idle(int count = 1);
    repeat (count)
      clk_cycle(idle_word());
  endtask

  function automatic logic [1:0] draw_last();
    int draw = random(10);
    return draw < 7 ? 2'b00 : draw < 9 ? 2'b01 : 2'b10;
  endfunction

  // traffic with gaps of every length from none to eight cycles
  task automatic send_traffic(int words);
    int gap_percent = random_between(0, 70);
    for (int w = 0; w < words; w++) begin
      int idle = 0;
      if (w % 64 == 0)
        gap_percent = random_between(0, 70);
      clk_cycle(draw_word(chance(15), draw_last()));
      while (chance(gap_percent) && idle < 8) begin
        send_idle();
        idle++;
      end
    end
  endtask

  // a reset of the given length in edges, 0 for a pulse between two edges, then the first word after it
  task automatic send_reset(int length);
    word_t after = chance(60) ? draw_word(chance(30), draw_last()) : idle_word();
    if (length == 0) begin
      int fall = random(RISES - 1);
      clk_cycle(after, PULSE, fall, random_between(fall + 1, RISES - 1));
      return;
    end
    clk_cycle(idle_word(), length < RESET_CYCLES ? SHORT : LONG, random(INSTANTS));
    repeat (length - 1)
      clk_cycle(idle_word());
    clk_cycle(after, LONG, -1, random(RISES));
  endtask

  // hand-worked extents: the midpoint table of the specification as slot 8 of a start word, which is the first
  // slot that reads the upper column word; zones 0 and 1 touch the extent from above and below, zones 2 and 3
  // miss it by one code
  task automatic send_worked();
    int taps [5][4] = '{'{10, 20, 30, 40}, '{1, 0, 1, 0}, '{0, 0, 0, 8}, '{0, 250, 250, 0}, '{200, 10, 10, 200}};
    int extent [5][2] = '{'{20, 30}, '{0, 1}, '{0, 0}, '{250, 255}, '{0, 10}};
    for (int row = 0; row < 5; row++) begin
      word_t item = draw_word(1, 2'b00);
      word_t worked;
      int low = extent[row][0];
      int high = extent[row][1];
      for (int i = 0; i < SAMPLES; i++)
        item.data[i * SAMPLE_BITS +: SAMPLE_BITS] = 8'(taps[row][i < 6 ? 0 : i > 9 ? 3 : i - 6]);
      for (int z = 0; z < ZONES; z++)
        item.zones[z * ZONE_DATA_BITS +: ZONE_DATA_BITS] = {2{32'h00FF_00FF}};
      item.zones[ZONE_WORD_BITS +: ZONE_WORD_BITS] = {16'h00FF, 8'(255), 8'(high)};
      item.zones[ZONE_DATA_BITS + ZONE_WORD_BITS +: ZONE_WORD_BITS] = {16'h00FF, 8'(low), 8'(0)};
      if (high < 255)
        item.zones[2 * ZONE_DATA_BITS + ZONE_WORD_BITS +: ZONE_WORD_BITS] = {16'h00FF, 8'(255), 8'(high + 1)};
      if (low > 0)
        item.zones[3 * ZONE_DATA_BITS + ZONE_WORD_BITS +: ZONE_WORD_BITS] = {16'h00FF, 8'(low - 1), 8'(0)};
      item.label = $sformatf(" (worked row %0d)", row);
      worked = with_results(item);
      for (int z = 0; z < 4; z++)
        if ((worked.first[z * SLOT_BITS +: SLOT_BITS] == 9) != (z < 2))
          fail($sformatf("worked row %0d: the reference gives zone %0d its first hit at slot %0d", row, z,
                         int'(worked.first[z * SLOT_BITS +: SLOT_BITS]) - 1));
      clk_cycle(item);
      send_idle(random(3));
    end
  endtask

  // sustained workload: full screens back to back at 8 samples per column from offset 0, so word w reads
  // columns 2w and 2w + 1 and the screen ends at s15 of word 255
  logic [ZONE_WORD_BITS-1:0] screen_zones [ZONES][COLUMNS];
  int wave_amplitude;
  int wave_period;
  int wave_phase;

  function automatic int wave_level(int sample);
    real angle = 6.283185307 * real'(sample + wave_phase) / real'(wave_period);
    return 128 + int'($rtoi(real'(wave_amplitude) * $sin(angle)));
  endfunction

  function automatic int clamp_code(int value);
    return value < 0 ? 0 : value > 255 ? 255 : value;
  endfunction

  // zone 0 and 4 follow the trace, 1 and 5 are masks above and below it, 2 and 6 catch peaks in a few
  // columns, 3 is drawn anywhere
  function automatic void draw_screen_zones();
    for (int c = 0; c < COLUMNS; c++) begin
      int level = wave_level(8 * c + 4);
      for (int z = 0; z < ZONES; z++) begin
        int lower_a = 255;
        int upper_a = 0;
        int lower_b = 255;
        int upper_b = 0;
        case (z % 4)
          0: begin
            lower_a = level - random_between(2, 10);
            upper_a = lower_a + random(8);
          end
          1: begin
            lower_a = level + random_between(8, 40);
            upper_a = 255;
            lower_b = 0;
            upper_b = level - random_between(8, 40);
          end
          2:
            if (chance(20)) begin
              lower_a = level + random_between(0, 6);
              upper_a = lower_a + random(4);
            end
          default: begin
            lower_a = random(256);
            upper_a = lower_a + random(32);
          end
        endcase
        if (upper_b < 0) begin
          lower_b = 255;
          upper_b = 0;
        end
        screen_zones[z][c] = {8'(clamp_code(upper_b)), 8'(clamp_code(lower_b)), 8'(clamp_code(upper_a)),
                              8'(clamp_code(lower_a))};
      end
    end
  endfunction

  function automatic word_t screen_word(int screen, int w);
    word_t item = blank_word();
    item.valid = 1;
    item.start = w == 0;
    item.last = w == SCREEN_WORDS - 1 ? 2'b10 : 2'b00;
    item.screen = screen;
    for (int i = 0; i < SAMPLES; i++)
      item.data[i * SAMPLE_BITS +: SAMPLE_BITS] = 8'(clamp_code(wave_level(SAMPLES * w + i) + random_between(-3, 3)));
    for (int z = 0; z < ZONES; z++)
      item.zones[z * ZONE_DATA_BITS +: ZONE_DATA_BITS] = {screen_zones[z][2 * w + 1], screen_zones[z][2 * w]};
    return item;
  endfunction

  task automatic test_workload();
    watchdog_cycles = 20000;
    for (int set = 0; set < 3; set++) begin
      wave_amplitude = random_between(40, 110);
      wave_period = random_between(64, 900);
      wave_phase = random(1024);
      draw_screen_zones();
      for (int screen = 0; screen < 8; screen++) begin
        for (int w = 0; w < SCREEN_WORDS; w++)
          clk_cycle(screen_word(screens_sent, w));
        screens_sent++;
      end
    end
  endtask

  task automatic test_gaps();
    watchdog_cycles = 40000;
    send_worked();
    send_traffic(6000);
  endtask

  // resets of every kind with words in flight at every stage, and in gaps
  task automatic test_resets();
    watchdog_cycles = 40000;
    for (int round = 0; round < 240; round++) begin
      send_traffic(random_between(1, 24));
      if (chance(20))
        send_idle(random_between(1, RESULT_EDGE + 2));
      case (round % 4)
        0, 1: send_reset(0);
        2: send_reset(random_between(1, 3));
        default: send_reset(random_between(RESET_CYCLES, RESET_CYCLES + 4));
      endcase
    end
    send_traffic(20);
  endtask

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test);
      $finish;
    end

  task automatic finish_run();
    int screen_cycles = 0;
    send_idle(RESULT_EDGE + 2);
    $display("words judged %0d, unknown %0d, zone hits %0d of %0d, first hit at slot -1 %0d", words_judged,
             words_unknown, zone_hits, ZONES * words_judged, previous_slot_hits);
    $display("judged after a gap %0d, after a reset %0d (slot -1 hits %0d), kept items from two words %0d",
             after_gap_judged, after_reset_judged, after_reset_slot_hits, split_judged);
    $display("cycles with results held %0d, %0d of them from a reset to the next results", cycles_held,
             cycles_held_from_reset);
    if (test == "resets")
      for (int kind = PULSE; kind <= LONG; kind++) begin
        string name = "pulse";
        if (kind == SHORT)
          name = "short";
        else if (kind == LONG)
          name = "long";
        $display("%s resets %0d, words dropped at E1 to E5: %0d %0d %0d %0d %0d", name, resets[kind],
                 dropped_at[kind][1], dropped_at[kind][2], dropped_at[kind][3], dropped_at[kind][4],
                 dropped_at[kind][5]);
      end
    if (test == "resets")
      for (int instant = 0; instant < INSTANTS; instant++)
        $display("rst_n at %0d/16: falls %0d, checked just after %0d, rises %0d", INSTANT[instant], falls[instant],
                 falls_checked[instant], rises[instant]);

    // the run must have reached what it is for
    if (words_judged < 100)
      fail("fewer than 100 words judged");
    if (test != "workload" && (previous_slot_hits == 0 || after_gap_judged == 0 || cycles_held < 100))
      fail("no slot -1 hit, no judged word after a gap, or fewer than 100 cycles held");
    if (test == "resets") begin
      if (after_reset_judged == 0 || after_reset_slot_hits == 0 || split_judged == 0 || cycles_held_from_reset == 0)
        fail("no judged word after a reset, no slot -1 hit there, none with kept items of two words, or no hold");
      for (int kind = PULSE; kind <= LONG; kind++)
        for (int stage = 1; stage < RESULT_EDGE; stage++)
          if (dropped_at[kind][stage] == 0)
            fail($sformatf("no word dropped at E%0d by a reset of kind %0d", stage, kind));
      for (int instant = 0; instant < INSTANTS; instant++)
        if (falls_checked[instant] == 0 || instant < RISES && rises[instant] == 0)
          fail($sformatf("no fall checked or no rise at %0d/16", INSTANT[instant]));
    end
    if (test == "workload") begin
      foreach (screen_good[s])
        if (screen_good[s] == SCREEN_WORDS && screen_last_edge[s] - screen_first_edge[s] + 1 > screen_cycles)
          screen_cycles = int'(screen_last_edge[s] - screen_first_edge[s] + 1);
      if (screen_cycles == 0)
        fail("no screen had all its words judged right");
      $display("FIGURE screen_cycles %0d", screen_cycles);
    end
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  initial begin
    longint high_ps;
    errors = 0;
    watchdog_cycles = 100000;
    reference.clear();
    if (!$value$plusargs("test=%s", test))
      test = "gaps";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.121;
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h8765_4321;
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    drive_ps = period_ps * DRIVE_INSTANT / 16;
    sample_ps = period_ps * SAMPLE_INSTANT / 16;
    late_ps = period_ps * 31 / 32;
    for (int i = 0; i < RING; i++)
      ring[i] = idle_word();

    fork
      forever begin
        #((period_ps - high_ps) / 1000.0);
        cycle++;
        clk = 1;
        #(high_ps / 1000.0);
        clk = 0;
      end
    join_none

    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);

    // reset from power-up
    repeat (RESET_CYCLES)
      @(posedge clk);
    release_reset(random(RISES));
    @(posedge clk);
    position_ps = 0;
    case (test)
      "workload": test_workload();
      "gaps": test_gaps();
      "resets": test_resets();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end
endmodule
