module zte_tb;
  import zte_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LATENCY = 8;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int ZONE_ANSWER_AXI_CYCLES = 24;
  localparam int REFUSE_AXI_CYCLES = 3;
  localparam int ACTIVE_MARGIN = 12;
  localparam int CORE_SEEN_MARGIN = 12;
  localparam int FIRST_WORD_EDGE = 5;
  localparam int MAX_ERRORS = 20;
  localparam int MODEL_LINES = 1 << 17;
  localparam int MODEL_EVENTS = 1 << 14;

  // reset edges in sixteenths of the clk period after a rising edge, one of them after the sample point
  localparam int RESET_INSTANTS [5] = '{1, 4, 9, 12, 15};
  localparam int SAMPLE_SIXTEENTHS = 14;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] COLUMN = 16'h0008;
  localparam logic [15:0] PARAM = 16'h000C;
  localparam logic [15:0] ZONE_CFG = 16'h0040;
  localparam logic [15:0] ZONE_MEMORY = 16'h8000;

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [31:0] EMPTY_ZONE_WORD = 32'h00FF_00FF;

  // run settings
  string test;
  int seed;
  real period_ns;
  real drive_ns;
  real reset_ns;
  real sample_ns;
  real late_ns;
  longint period_ps;
  longint watchdog_cycles;
  int errors;

  // clocks and resets
  logic clk = 0;
  logic axi_clk = 0;
  longint cycle = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;
  real last_rise_ns = 0.0;
  bit late_sample = 0;

  // sample port
  logic smp_valid = 0;
  logic smp_start = 0;
  logic [COLUMN_BITS-1:0] smp_offset = 0;
  logic [CHANNELS*WORD_BITS-1:0] smp_data = 0;
  logic evt_valid;
  logic [EVENT_BITS-1:0] evt_data;

  // axi port
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  // test port
  logic scan_en = 0;
  logic test_mode = 0;
  logic [SCAN_CHAINS-1:0] scan_in = 0;
  logic [SCAN_CHAINS-1:0] scan_out;

  zte dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .smp_valid     (smp_valid),
    .smp_start     (smp_start),
    .smp_offset    (smp_offset),
    .smp_data      (smp_data),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  zte_tb_reference reference ();

  zte_tb_axi_master master (
    .axi_clk   (axi_clk),
    .axi_rst_n (axi_rst_n),
    .cycle     (cycle),
    .awaddr    (s_axi_awaddr),
    .awvalid   (s_axi_awvalid),
    .awready   (s_axi_awready),
    .wdata     (s_axi_wdata),
    .wstrb     (s_axi_wstrb),
    .wvalid    (s_axi_wvalid),
    .wready    (s_axi_wready),
    .bresp     (s_axi_bresp),
    .bvalid    (s_axi_bvalid),
    .bready    (s_axi_bready),
    .araddr    (s_axi_araddr),
    .arvalid   (s_axi_arvalid),
    .arready   (s_axi_arready),
    .rdata     (s_axi_rdata),
    .rresp     (s_axi_rresp),
    .rvalid    (s_axi_rvalid),
    .rready    (s_axi_rready)
  );

  // random numbers
  logic [63:0] random_state;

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

  // directed case named in its errors
  string reset_case = "";

  function automatic void fail(string text);
    errors++;
    if (reset_case != "")
      text = {reset_case, ": ", text};
    $display("ERROR %0.3f ns: %s", $realtime, text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  task automatic clk_step();
    @(posedge clk);
    #(drive_ns);
  endtask

  task automatic clk_steps(int count);
    repeat (count)
      clk_step();
  endtask

  function automatic bit axi_edge(longint clock_edge);
    return clock_edge[0];
  endfunction

  // reset views, counted in clk edges
  int core_low_run = 0;
  int core_high_run = 0;
  bit core_reset_seen = 0;
  longint core_fall_edge = -100;
  longint core_changed_edge = 0;
  longint core_release_edge = 0;
  int axi_low_run = 0;
  int axi_high_run = 0;
  bit axi_reset_seen = 0;

  // event checking
  longint judge_from = 64'h7fff_ffff_ffff_ffff;
  logic [EVENT_BITS-1:0] held_data = 0;
  bit hold_known = 0;
  int latency_max = 0;
  int events_seen = 0;

  // axi protocol state
  bit pending_b = 0;
  bit pending_r = 0;
  bit stalled_b = 0;
  bit stalled_r = 0;
  logic [1:0] stalled_bresp = 0;
  logic [1:0] stalled_rresp = 0;
  logic [31:0] stalled_rdata = 0;
  int first_accept_after_release = -1;
  bit unanswered = 0;
  bit responses_held = 0;
  bit responses_cleared = 0;
  logic [31:0] held_rdata = 0;
  logic [1:0] held_rresp = 0;
  logic [1:0] held_bresp = 0;
  bit settings_clear_at_f3 = 0;

  // events seen, and the window of the model's vectors
  longint observed_edge [$];
  logic [EVENT_BITS-1:0] observed_data [$];
  bit model_active = 0;
  longint model_base = 0;
  longint model_last = 0;

  // the checks run outside the timed process, so that they are compiled like the design
  bit sample_strobe = 0;

  // a reset edge after the sample point moves that cycle's sample behind it
  always @(posedge clk) begin
    #(sample_ns);
    if (late_sample)
      #(late_ns);
    sample_strobe = !sample_strobe;
  end

  always @(sample_strobe) begin
    sample_edge(cycle + 1);
    if (evt_valid && cycle + 1 >= judge_from) begin
      observed_edge.push_back(cycle + 1);
      observed_data.push_back(evt_data);
    end
    if (model_active && cycle + 1 >= model_base && cycle + 1 <= model_last)
      check_model_edge(cycle + 1);
  end

  function automatic void sample_edge(longint clock_edge);
    logic [EVENT_BITS-1:0] data;
    bit optional;
    longint word_edge;
    bit expected;

    // core reset as the design sees it
    if (rst_n) begin
      if (core_low_run != 0)
        core_changed_edge = clock_edge;
      core_high_run++;
      core_low_run = 0;
    end else begin
      if (core_low_run == 0) begin
        core_changed_edge = clock_edge;
        core_fall_edge = clock_edge;
        reference.core_reset(clock_edge);
        if (!core_reset_seen) begin
          judge_from = clock_edge + 3;
          hold_known = 0;
        end else begin
          held_data = 0;
          hold_known = 1;
        end
        core_reset_seen = 1;
      end
      core_low_run++;
      core_high_run = 0;
      if (clock_edge == core_fall_edge + 3) begin
        held_data = 0;
        hold_known = 1;
      end
    end

    reference.step(clock_edge, core_reset_seen && core_high_run >= FIRST_WORD_EDGE, smp_valid, smp_start, smp_offset, smp_data);

    // events against the reference
    if (clock_edge >= judge_from) begin
      expected = reference.take_expected(clock_edge, data, optional, word_edge);
      if (evt_valid) begin
        if (!expected)
          fail($sformatf("edge %0d: unexpected event %s%s", clock_edge, event_text(evt_data),
                         nearby_expectation(clock_edge, evt_data)));
        else if (evt_data !== data)
          fail($sformatf("edge %0d: event %s, expected %s", clock_edge, event_text(evt_data), event_text(data)));
        else begin
          events_seen++;
          if (clock_edge - word_edge > latency_max)
            latency_max = int'(clock_edge - word_edge);
        end
        held_data = evt_data;
        hold_known = 1;
      end else begin
        if (expected && !optional)
          fail($sformatf("edge %0d: missing event %s (deciding word at edge %0d)", clock_edge, event_text(data),
                         word_edge));
        if (hold_known && evt_data !== held_data)
          fail($sformatf("edge %0d: evt_data changed to %s without evt_valid (held %s)", clock_edge,
                         event_text(evt_data), event_text(held_data)));
      end
    end

    if (axi_edge(clock_edge))
      sample_axi(clock_edge);
  endfunction

  function automatic string event_text(logic [EVENT_BITS-1:0] data);
    return $sformatf("{qualify %0d, hit %h, violation %h, position %0d}", data[47], data[46:39], data[38:31],
                     data[30:0]);
  endfunction

  // an event a few cycles off is reported with its latency
  function automatic string nearby_expectation(longint clock_edge, logic [EVENT_BITS-1:0] data);
    logic [EVENT_BITS-1:0] near;
    for (longint e = clock_edge - 4; e <= clock_edge + 4; e++)
      if (reference.peek_expected(e, near) && near == data)
        return $sformatf(", expected at edge %0d", e);
    return "";
  endfunction

  function automatic void sample_axi(longint clock_edge);
    bit aw_fire = s_axi_awvalid && s_axi_awready;
    bit w_fire = s_axi_wvalid && s_axi_wready;
    bit ar_fire = s_axi_arvalid && s_axi_arready;
    bit b_fire = s_axi_bvalid && s_axi_bready;
    bit r_fire = s_axi_rvalid && s_axi_rready;
    bit quiet;

    if (axi_rst_n) begin
      axi_high_run++;
      axi_low_run = 0;
    end else begin
      if (axi_low_run == 0) begin
        pending_b = 0;
        pending_r = 0;
        unanswered = 0;
        stalled_b = 0;
        stalled_r = 0;
        // a run that starts in reset is judged from the fourth edge, any later reset from its fall
        if (axi_high_run > 0)
          axi_reset_seen = 1;
      end
      axi_low_run++;
      axi_high_run = 0;
      if (axi_low_run >= 4)
        axi_reset_seen = 1;
    end
    if (!axi_reset_seen)
      return;

    // response outputs hold from the fall up to F3 and read 0 from F3 until a transfer is taken
    if (responses_held && (s_axi_rdata !== held_rdata || s_axi_rresp !== held_rresp || s_axi_bresp !== held_bresp))
      fail($sformatf("at F%0d of an axi reset rdata %h rresp %b bresp %b, held %h %b %b since the fall", axi_low_run,
                     s_axi_rdata, s_axi_rresp, s_axi_bresp, held_rdata, held_rresp, held_bresp));
    if (responses_cleared && (s_axi_rdata !== 0 || s_axi_rresp !== 0 || s_axi_bresp !== 0))
      fail($sformatf("after F3 of an axi reset rdata %h rresp %b bresp %b, not 0", s_axi_rdata, s_axi_rresp,
                     s_axi_bresp));
    if (aw_fire || ar_fire)
      responses_cleared = 0;
    if (axi_low_run == 3) begin
      responses_held = 0;
      responses_cleared = 1;
      if (settings_clear_at_f3) begin
        reference.settings_settle(0, 1, 0, 0);
        settings_clear_at_f3 = 0;
      end
    end

    // the ports show no ready and no response from the fall of axi_rst_n up to R3
    quiet = axi_low_run >= 1 || (axi_high_run >= 1 && axi_high_run <= 3);
    if (quiet && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("axi outputs at %s%0d of an axi reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                     axi_low_run > 0 ? "F" : "R", axi_low_run > 0 ? axi_low_run : axi_high_run, s_axi_awready,
                     s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    if (axi_high_run == 3)
      first_accept_after_release = -1;
    if (axi_high_run >= 3 && first_accept_after_release < 0 && (aw_fire || ar_fire))
      first_accept_after_release = axi_high_run - 3;
    if (axi_high_run < 3)
      return;

    if (s_axi_bvalid || s_axi_rvalid)
      unanswered = 0;
    if (aw_fire || ar_fire)
      unanswered = 1;
    if (aw_fire != w_fire)
      fail($sformatf("write address and data accepted in different cycles (aw %b, w %b)", aw_fire, w_fire));
    if (aw_fire && ar_fire)
      fail("a write and a read accepted in one cycle");
    if ((aw_fire || ar_fire) && (pending_b || pending_r))
      fail("a transfer accepted before the previous response was taken");
    if (s_axi_bvalid && !pending_b)
      fail("bvalid with no write outstanding");
    if (s_axi_rvalid && !pending_r)
      fail("rvalid with no read outstanding");
    if (stalled_b && (!s_axi_bvalid || s_axi_bresp !== stalled_bresp))
      fail("write response changed before it was taken");
    if (stalled_r && (!s_axi_rvalid || s_axi_rresp !== stalled_rresp || s_axi_rdata !== stalled_rdata))
      fail("read response changed before it was taken");
    if (b_fire)
      pending_b = 0;
    if (r_fire)
      pending_r = 0;
    if (aw_fire && w_fire)
      pending_b = 1;
    if (ar_fire)
      pending_r = 1;
    stalled_b = s_axi_bvalid && !s_axi_bready;
    stalled_r = s_axi_rvalid && !s_axi_rready;
    stalled_bresp = s_axi_bresp;
    stalled_rresp = s_axi_rresp;
    stalled_rdata = s_axi_rdata;
  endfunction

  // outputs that a reset clears as it falls
  always @(negedge rst_n)
    if ($realtime > 0) begin
      #0.001;
      if (evt_valid !== 1'b0 || evt_data !== '0)
        fail($sformatf("evt_valid %b evt_data %h just after rst_n fell", evt_valid, evt_data));
    end

  always @(negedge axi_rst_n)
    if ($realtime > 0) begin
      #0.001;
      if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
        fail($sformatf("just after axi_rst_n fell: awready %b wready %b arready %b bvalid %b rvalid %b", s_axi_awready,
                       s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      responses_held = axi_reset_seen && !unanswered && !test_mode;
      held_rdata = s_axi_rdata;
      held_rresp = s_axi_rresp;
      held_bresp = s_axi_bresp;
    end

  // registers as the bench wrote them
  bit reg_enable = 0;
  int reg_column = 8;
  logic [1:0] reg_mode [ZONES];
  logic [1:0] reg_source [ZONES];
  int axi_resets = 0;

  // a zone write whose outcome only a read-back can tell
  bit unsure_zone = 0;
  int unsure_zone_number;
  int unsure_zone_column;
  logic [31:0] unsure_old;
  logic [31:0] unsure_new;

  // outcome of the last checked access
  logic [1:0] last_response;
  bit last_done;
  longint last_accepted;
  longint last_answered;
  int zone_answer_max = 0;
  int refuse_answer_max = 0;

  function automatic logic [15:0] packed_modes();
    logic [15:0] packed_value = 0;
    for (int z = 0; z < ZONES; z++)
      packed_value[2 * z +: 2] = reg_mode[z];
    return packed_value;
  endfunction

  function automatic logic [15:0] packed_sources();
    logic [15:0] packed_value = 0;
    for (int z = 0; z < ZONES; z++)
      packed_value[2 * z +: 2] = reg_source[z];
    return packed_value;
  endfunction

  function automatic void reset_registers();
    reg_enable = 0;
    reg_column = 8;
    for (int z = 0; z < ZONES; z++) begin
      reg_mode[z] = MODE_OFF;
      reg_source[z] = 0;
    end
  endfunction

  function automatic logic [15:0] zone_address(int zone, int column);
    return ZONE_MEMORY + 16'(zone * 'h800) + 16'(column * 4);
  endfunction

  function automatic logic [31:0] merge_bytes(logic [31:0] old, logic [31:0] data, logic [3:0] strobe);
    logic [31:0] merged = old;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        merged[8 * i +: 8] = data[8 * i +: 8];
    return merged;
  endfunction

  // 1 carried out, 0 refused, -1 either, for a zone access accepted at this edge
  // The core reset is taken as the last sample saw it, since it may have changed since without being sampled.
  function automatic int zone_access_expected(longint accepted);
    bit core_seen_high = core_low_run == 0;
    bit active_stable = reference.open_changed_edge <= accepted - ACTIVE_MARGIN;
    bit core_stable = core_reset_seen && core_changed_edge <= accepted - CORE_SEEN_MARGIN;
    if (reg_enable)
      return 0;
    if (active_stable && reference.open)
      return 0;
    if (core_stable && !core_seen_high)
      return 0;
    if (active_stable && !reference.open && core_stable && core_seen_high)
      return 1;
    return -1;
  endfunction

  function automatic void check_answer_time(int expected, longint accepted, longint answered, logic [1:0] response);
    int axi_cycles = int'((master.offered - accepted) / 2);
    if (response == OKAY && axi_cycles > zone_answer_max)
      zone_answer_max = axi_cycles;
    if (response == SLVERR && expected == 0) begin
      if (axi_cycles > refuse_answer_max)
        refuse_answer_max = axi_cycles;
      if (axi_cycles > REFUSE_AXI_CYCLES)
        fail($sformatf("refused zone access answered after %0d axi cycles, not at once", axi_cycles));
    end
    if (axi_cycles > ZONE_ANSWER_AXI_CYCLES)
      fail($sformatf("zone access answered after %0d axi cycles", axi_cycles));
  endfunction

  function automatic string response_text(logic [1:0] response);
    case (response)
      OKAY: return "OKAY";
      2'b01: return "EXOKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "none";
    endcase
  endfunction

  // a write checked against the register map; the core's view of settings follows the write
  task automatic write_checked(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF,
                               bit presented = 0);
    logic [15:0] word_address = address & 16'hFFFC;
    logic [1:0] expected = OKAY;
    bit settings = 0;
    bit abort = 0;
    bit zone = 0;
    bit new_enable = reg_enable;
    int new_column = reg_column;
    logic [1:0] new_mode [ZONES];
    logic [1:0] new_source [ZONES];
    int zone_number = 0;
    int zone_column = 0;
    int access = 1;
    int resets_before = axi_resets;
    logic [31:0] old_word = 0;
    bit old_known = 0;
    logic [12:0] merged_column;
    bit done;
    logic [1:0] response;
    longint accepted;
    longint answered;

    for (int z = 0; z < ZONES; z++) begin
      new_mode[z] = reg_mode[z];
      new_source[z] = reg_source[z];
    end

    // expected effect
    if (word_address == CONTROL) begin
      settings = 1;
      if (strobe[0]) begin
        new_enable = data[0];
        abort = data[1] && !data[0];
      end
    end else if (word_address == STATUS || word_address == PARAM) begin
      expected = SLVERR;
    end else if (word_address == COLUMN) begin
      settings = 1;
      merged_column = 13'(reg_column);
      if (strobe[0])
        merged_column[7:0] = data[7:0];
      if (strobe[1])
        merged_column[12:8] = data[12:8];
      if (merged_column[2:0] == 0 && merged_column >= 8 && merged_column <= 4096)
        new_column = merged_column;
      else
        expected = SLVERR;
    end else if (word_address >= ZONE_CFG && word_address < ZONE_CFG + 16'(4 * ZONES)) begin
      settings = 1;
      zone_number = (word_address - ZONE_CFG) / 4;
      if (strobe[0]) begin
        if (data[1:0] == 2'd3)
          expected = SLVERR;
        else begin
          new_mode[zone_number] = data[1:0];
          new_source[zone_number] = data[5:4];
        end
      end
    end else if (word_address >= ZONE_MEMORY && word_address < ZONE_MEMORY + 16'(ZONES * 'h800)) begin
      zone = 1;
      zone_number = (word_address - ZONE_MEMORY) / 'h800;
      zone_column = ((word_address - ZONE_MEMORY) % 'h800) / 4;
      old_known = reference.zone_known[zone_number][zone_column];
      old_word = reference.zone_word[zone_number][zone_column];
    end else begin
      expected = DECERR;
    end
    if (expected != OKAY)
      settings = 0;

    // transfer
    if (!presented) begin
      master.align();
      master.write_start(address, data, strobe);
    end
    master.write_accept(done, accepted);
    if (done && settings) begin
      logic [15:0] modes = 0;
      logic [15:0] sources = 0;
      for (int z = 0; z < ZONES; z++) begin
        modes[2 * z +: 2] = new_mode[z];
        sources[2 * z +: 2] = new_source[z];
      end
      reference.settings_change(new_enable, new_column / 8, modes, sources);
    end
    if (done && abort)
      reference.abort_at(accepted);
    if (done)
      master.write_response(response, done, answered);
    last_response = response;
    last_done = done;
    last_accepted = accepted;
    last_answered = answered;

    // an axi reset took the transfer: the reset decides the registers
    if (!done || axi_resets != resets_before) begin
      if (zone) begin
        unsure_zone = old_known;
        unsure_zone_number = zone_number;
        unsure_zone_column = zone_column;
        unsure_old = old_word;
        unsure_new = merge_bytes(old_word, data, strobe);
        reference.forget_zone(zone_number, zone_column);
      end
      return;
    end

    if (zone) begin
      access = zone_access_expected(accepted);
      check_answer_time(access, accepted, answered, response);
      if (access == 1 && response != OKAY || access == 0 && response != SLVERR ||
          response != OKAY && response != SLVERR)
        fail($sformatf("zone write %h: %s, expected %s", address, response_text(response),
                       access == 1 ? "OKAY" : access == 0 ? "SLVERR" : "OKAY or SLVERR"));
      if (response == OKAY) begin
        if (old_known || strobe == 4'hF)
          reference.set_zone(zone_number, zone_column, merge_bytes(old_word, data, strobe));
      end else if (access == -1 && core_changed_edge >= accepted - CORE_SEEN_MARGIN) begin
        // refused by a core reset, which may come after the write itself
        unsure_zone = old_known;
        unsure_zone_number = zone_number;
        unsure_zone_column = zone_column;
        unsure_old = old_word;
        unsure_new = merge_bytes(old_word, data, strobe);
        reference.forget_zone(zone_number, zone_column);
      end
      return;
    end

    if (response !== expected)
      fail($sformatf("write %h = %h strobe %b: %s, expected %s", address, data, strobe, response_text(response),
                     response_text(expected)));
    if (response == OKAY) begin
      reg_enable = new_enable;
      reg_column = new_column;
      for (int z = 0; z < ZONES; z++) begin
        reg_mode[z] = new_mode[z];
        reg_source[z] = new_source[z];
      end
    end
    if (settings)
      reference.settings_settle(reg_enable, reg_column / 8, packed_modes(), packed_sources());
  endtask

  // a read checked against the register map; returns the data
  task automatic read_checked(logic [15:0] address, output logic [31:0] data, input bit presented = 0);
    logic [15:0] word_address = address & 16'hFFFC;
    logic [1:0] expected = OKAY;
    logic [31:0] mask = 0;
    logic [31:0] value = 0;
    bit zone = 0;
    int zone_number = 0;
    int zone_column = 0;
    int access;
    int resets_before = axi_resets;
    bit done;
    logic [1:0] response;
    longint accepted;
    longint answered;

    if (!presented) begin
      master.align();
      master.read_start(address);
    end
    master.read_finish(data, response, done, accepted, answered);
    last_response = response;
    last_done = done;
    last_accepted = accepted;
    last_answered = answered;
    if (!done || axi_resets != resets_before)
      return;

    // expected value; bits that the map does not list read 0
    if (word_address == CONTROL) begin
      mask = '1;
      value = {31'b0, reg_enable};
    end else if (word_address == STATUS) begin
      bit core_seen_high = core_low_run == 0;
      bit active_stable = reference.open_changed_edge <= accepted - ACTIVE_MARGIN;
      bit core_stable = core_reset_seen && core_changed_edge <= accepted - CORE_SEEN_MARGIN;
      mask = 32'hFFFF_FFFC;
      if (core_stable) begin
        mask[1] = 1;
        value[1] = core_seen_high;
      end
      if (core_stable && core_seen_high && active_stable) begin
        mask[0] = 1;
        value[0] = reference.open;
      end
    end else if (word_address == COLUMN) begin
      mask = '1;
      value = 32'(reg_column);
    end else if (word_address == PARAM) begin
      mask = '1;
      value = 32'(ZONES);
    end else if (word_address >= ZONE_CFG && word_address < ZONE_CFG + 16'(4 * ZONES)) begin
      zone_number = (word_address - ZONE_CFG) / 4;
      mask = '1;
      value = {26'b0, reg_source[zone_number], 2'b0, reg_mode[zone_number]};
    end else if (word_address >= ZONE_MEMORY && word_address < ZONE_MEMORY + 16'(ZONES * 'h800)) begin
      zone = 1;
      zone_number = (word_address - ZONE_MEMORY) / 'h800;
      zone_column = ((word_address - ZONE_MEMORY) % 'h800) / 4;
    end else begin
      expected = DECERR;
    end

    if (zone) begin
      access = zone_access_expected(accepted);
      check_answer_time(access, accepted, answered, response);
      if (access == 1 && response != OKAY || access == 0 && response != SLVERR ||
          response != OKAY && response != SLVERR)
        fail($sformatf("zone read %h: %s, expected %s", address, response_text(response),
                       access == 1 ? "OKAY" : access == 0 ? "SLVERR" : "OKAY or SLVERR"));
      if (response == OKAY && reference.zone_known[zone_number][zone_column] &&
          data !== reference.zone_word[zone_number][zone_column])
        fail($sformatf("zone read %h = %h, expected %h", address, data,
                       reference.zone_word[zone_number][zone_column]));
      if (response == SLVERR && data !== 0)
        fail($sformatf("refused zone read %h returned %h, not 0", address, data));
      return;
    end

    if (response !== expected)
      fail($sformatf("read %h: %s, expected %s", address, response_text(response), response_text(expected)));
    else if (response == OKAY && (data & mask) !== (value & mask))
      fail($sformatf("read %h = %h, expected %h under mask %h", address, data, value, mask));
    else if (response != OKAY && data !== 0)
      fail($sformatf("read %h answered %s with data %h, not 0", address, response_text(response), data));
  endtask

  task automatic read_only(logic [15:0] address);
    logic [31:0] data;
    read_checked(address, data);
  endtask

  task automatic set_enable(bit enable);
    write_checked(CONTROL, {31'b0, enable});
  endtask

  task automatic abort_record();
    write_checked(CONTROL, 32'h2);
  endtask

  task automatic set_column(int samples);
    write_checked(COLUMN, 32'(samples));
  endtask

  task automatic set_zone_cfg(int zone, logic [1:0] mode, logic [1:0] channel);
    write_checked(ZONE_CFG + 16'(4 * zone), {26'b0, channel, 2'b0, mode});
  endtask

  task automatic zone_write(int zone, int column, logic [31:0] word, logic [3:0] strobe = 4'hF);
    write_checked(zone_address(zone, column), word, strobe);
  endtask

  task automatic zone_read(int zone, int column, output logic [31:0] word);
    read_checked(zone_address(zone, column), word);
  endtask

  // host sequence: poll until no record is active
  task automatic wait_inactive();
    logic [31:0] status;
    for (int i = 0; i < 64; i++) begin
      read_checked(STATUS, status);
      if (last_response == OKAY && !status[0] && status[1])
        return;
      master.step();
    end
    fail("STATUS.ACTIVE did not fall");
  endtask

  // settles a zone write that a reset interrupted: the word is whole old or whole new
  task automatic resolve_unsure_zone(bit okay_seen);
    logic [31:0] word;
    if (!unsure_zone)
      return;
    unsure_zone = 0;
    read_checked(zone_address(unsure_zone_number, unsure_zone_column), word);
    if (last_response != OKAY) begin
      fail("zone read-back after a reset refused");
      return;
    end
    if (word !== unsure_old && word !== unsure_new)
      fail($sformatf("zone %0d column %0d reads %h after a reset, neither old %h nor new %h", unsure_zone_number,
                     unsure_zone_column, word, unsure_old, unsure_new));
    else if (okay_seen && word !== unsure_new)
      fail($sformatf("zone write answered OKAY but zone %0d column %0d kept %h", unsure_zone_number,
                     unsure_zone_column, word));
    reference.set_zone(unsure_zone_number, unsure_zone_column, word);
  endtask

  // resets at the specified length: rst_n and axi_rst_n change between edges
  function automatic void core_reset_begin();
    rst_n = 0;
  endfunction

  function automatic void core_reset_end();
    rst_n = 1;
    core_release_edge = cycle;
  endfunction

  // settings hold to F3 and return to their reset values there; with a write in flight either may be seen
  function automatic void axi_reset_begin();
    axi_rst_n = 0;
    axi_resets++;
    if (reference.settings_moving || test_mode)
      reference.settings_change(0, 1, 0, 0);
    else
      settings_clear_at_f3 = 1;
    reset_registers();
  endfunction

  function automatic void axi_reset_end();
    axi_rst_n = 1;
    reset_registers();
    reference.settings_settle(0, 1, 0, 0);
  endfunction

  function automatic int reset_instant();
    return RESET_INSTANTS[random($size(RESET_INSTANTS))];
  endfunction

  // waits until the given sixteenth of the clk period after the last rising edge
  task automatic to_instant(int sixteenths);
    real wait_ns = period_ps * sixteenths / 16 / 1000.0 - ($realtime - last_rise_ns);
    if (wait_ns <= 0.0) begin
      fail($sformatf("bench: instant %0d/16 already passed", sixteenths));
      return;
    end
    if (sixteenths > SAMPLE_SIXTEENTHS) begin
      late_sample = 1;
      master.late_sample = 1;
    end
    #(wait_ns);
  endtask

  // asserts now and releases at the given instant once the reset has lasted its length
  task automatic reset_now(bit core, bit axi, int length = CORE_RESET_CYCLES, int release_at = 4);
    real fallen_ns = $realtime - last_rise_ns;
    if (core)
      core_reset_begin();
    if (axi)
      axi_reset_begin();
    repeat (length)
      @(posedge clk);
    if (period_ps * release_at / 16 / 1000.0 < fallen_ns)
      @(posedge clk);
    to_instant(release_at);
    if (core)
      core_reset_end();
    if (axi)
      axi_reset_end();
  endtask

  task automatic pulse_core_reset(int length = CORE_RESET_CYCLES);
    @(posedge clk);
    to_instant(reset_instant());
    reset_now(1, 0, length, reset_instant());
  endtask

  task automatic pulse_axi_reset(int length = AXI_RESET_CYCLES);
    @(posedge clk);
    to_instant(reset_instant());
    reset_now(0, 1, length, reset_instant());
  endtask

  // both resets at once, or one after the other in either order
  task automatic pulse_both_resets(int core_delay, int axi_delay);
    fork
      begin
        repeat (core_delay)
          @(posedge clk);
        pulse_core_reset();
      end
      begin
        repeat (axi_delay)
          @(posedge clk);
        pulse_axi_reset();
      end
    join
  endtask

  // wait until both domains accept transfers again
  task automatic wait_ready();
    while (!(rst_n && axi_rst_n && core_high_run >= 3 + CORE_SEEN_MARGIN && axi_high_run >= 4))
      clk_step();
  endtask

  // waveform per channel, from a sine table in steps of 1/65536 of a table entry
  localparam int SINE_STEPS = 1024;
  int sine_table [SINE_STEPS];
  bit sine_ready = 0;
  int wave_phase [CHANNELS];
  int wave_step [CHANNELS];
  int wave_middle [CHANNELS];
  int wave_amplitude [CHANNELS];
  int wave_noise [CHANNELS];
  bit wave_uniform = 0;
  bit idle_junk = 1;

  // zone contents drawn for loading
  logic [31:0] zone_plan [ZONES][COLUMNS];

  function automatic void draw_waves();
    if (!sine_ready)
      for (int i = 0; i < SINE_STEPS; i++)
        sine_table[i] = int'(1024.0 * $sin(6.2831853 * i / SINE_STEPS));
    sine_ready = 1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      wave_middle[ch] = random_between(50, 205);
      wave_amplitude[ch] = random_between(4, 40);
      wave_noise[ch] = random_between(0, 6);
      wave_step[ch] = SINE_STEPS * 65536 / random_between(64, 1024);
      wave_phase[ch] = random(SINE_STEPS * 65536);
    end
  endfunction

  function automatic int band_low(int ch);
    return wave_middle[ch] - wave_amplitude[ch] - wave_noise[ch] - 12;
  endfunction

  function automatic int band_high(int ch);
    return wave_middle[ch] + wave_amplitude[ch] + wave_noise[ch] + 12;
  endfunction

  // one waveform word per cycle, ready when the drivers wake
  logic [CHANNELS*WORD_BITS-1:0] wave_next;

  always @(posedge clk)
    wave_next = wave_word();

  function automatic logic [CHANNELS*WORD_BITS-1:0] wave_word();
    logic [CHANNELS*WORD_BITS-1:0] word;
    for (int ch = 0; ch < CHANNELS; ch++)
      for (int i = 0; i < SAMPLES; i++) begin
        logic [31:0] noise = random32();
        int sample;
        if (wave_uniform)
          sample = noise[7:0];
        else begin
          sample = wave_middle[ch] + wave_amplitude[ch] * sine_table[(wave_phase[ch] >> 16) % SINE_STEPS] / 1024;
          if (wave_noise[ch] > 0)
            sample += int'(noise[15:0] % (2 * wave_noise[ch] + 1)) - wave_noise[ch];
          wave_phase[ch] = (wave_phase[ch] + wave_step[ch]) % (SINE_STEPS * 65536);
        end
        word[ch * WORD_BITS + i * SAMPLE_BITS +: SAMPLE_BITS] = 8'(sample < 0 ? 0 : sample > 255 ? 255 : sample);
      end
    return word;
  endfunction

  function automatic logic [CHANNELS*WORD_BITS-1:0] random_word();
    logic [CHANNELS*WORD_BITS-1:0] word;
    for (int i = 0; i < CHANNELS * WORD_BITS / 32; i++)
      word[32 * i +: 32] = random32();
    return word;
  endfunction

  // the same sixteen samples on every channel
  function automatic logic [CHANNELS*WORD_BITS-1:0] flat_word(int level);
    logic [CHANNELS*WORD_BITS-1:0] word;
    for (int i = 0; i < CHANNELS * SAMPLES; i++)
      word[i * SAMPLE_BITS +: SAMPLE_BITS] = 8'(level);
    return word;
  endfunction

  function automatic logic [CHANNELS*WORD_BITS-1:0] with_channel(logic [CHANNELS*WORD_BITS-1:0] word, int ch,
                                                                 int samples [SAMPLES]);
    for (int i = 0; i < SAMPLES; i++)
      word[ch * WORD_BITS + i * SAMPLE_BITS +: SAMPLE_BITS] = 8'(samples[i]);
    return word;
  endfunction

  function automatic logic [31:0] interval_word(int a_lower, int a_upper, int b_lower, int b_upper);
    return {8'(b_upper), 8'(b_lower), 8'(a_upper), 8'(a_lower)};
  endfunction

  function automatic logic [31:0] random_interval_word();
    int kind = random(4);
    if (kind == 0)
      return random32();
    if (kind == 1)
      return EMPTY_ZONE_WORD;
    return interval_word(random(128), random_between(128, 255), random_between(100, 255), random(100));
  endfunction

  // zone boxes placed against the waveform band of a channel
  function automatic void draw_zone(int zone, int ch, int kind);
    int boxes = random_between(1, 3);
    for (int c = 0; c < COLUMNS; c++)
      zone_plan[zone][c] = EMPTY_ZONE_WORD;
    for (int box = 0; box < boxes; box++) begin
      int first = random(COLUMNS);
      int last = first + random_between(4, kind == 2 ? 24 : 200);
      int lower;
      int upper;
      case (kind)
        0: begin
          lower = wave_middle[ch] - random_between(0, 8);
          upper = wave_middle[ch] + random_between(0, 8);
        end
        1: begin
          lower = band_high(ch) + random(8);
          upper = lower + random_between(0, 40);
          if (lower > 255) begin
            upper = band_low(ch) - random(8);
            lower = upper - random_between(0, 40);
          end
        end
        2: begin
          lower = wave_middle[ch] + wave_amplitude[ch] - random_between(0, 6);
          upper = lower + random_between(0, 10);
        end
        default: begin
          lower = random(256);
          upper = lower + random(64);
        end
      endcase
      lower = lower < 0 ? 0 : lower > 255 ? 255 : lower;
      upper = upper < 0 ? 0 : upper > 255 ? 255 : upper;
      for (int c = first; c <= last && c < COLUMNS; c++)
        if (box[0])
          zone_plan[zone][c][31:16] = {8'(upper), 8'(lower)};
        else
          zone_plan[zone][c][15:0] = {8'(upper), 8'(lower)};
    end
  endfunction

  task automatic load_zone(int zone, int first = 0, int last = COLUMNS - 1);
    for (int c = first; c <= last; c++)
      zone_write(zone, c, zone_plan[zone][c]);
  endtask

  task automatic fill_zone(int zone, int first, int last, logic [31:0] word);
    for (int c = first; c <= last; c++)
      zone_write(zone, c, word);
  endtask

  // sample words, driven between edges
  task automatic send_word(bit start, int offset, logic [CHANNELS*WORD_BITS-1:0] data);
    clk_step();
    smp_valid = 1;
    smp_start = start;
    smp_offset = start ? COLUMN_BITS'(offset) : idle_junk ? COLUMN_BITS'(random32()) : 0;
    smp_data = data;
  endtask

  task automatic send_idle(int count = 1);
    repeat (count) begin
      clk_step();
      smp_valid = 0;
      if (idle_junk) begin
        smp_start = random32() % 2;
        smp_offset = COLUMN_BITS'(random32());
        smp_data = random_word();
      end
    end
  endtask

  function automatic int record_words(int offset, int samples_per_column);
    return ((COLUMNS - offset) * (samples_per_column / 8) + 1) / 2;
  endfunction

  // a record of waveform words, with gaps and an early end when asked
  task automatic send_record(int offset, int words, int gap_percent = 0);
    for (int w = 0; w < words; w++) begin
      while (gap_percent > 0 && chance(gap_percent))
        send_idle();
      send_word(w == 0, offset, wave_next);
    end
  endtask

  // the reference must hold the hand-worked result of a directed case
  function automatic void expect_worked(longint clock_edge, logic [EVENT_BITS-1:0] data, string label);
    logic [EVENT_BITS-1:0] held;
    if (!reference.peek_expected(clock_edge, held))
      fail($sformatf("%s: the reference expects no event at edge %0d, worked case %s", label, clock_edge,
                     event_text(data)));
    else if (held !== data)
      fail($sformatf("%s: the reference expects %s at edge %0d, worked case %s", label, event_text(held), clock_edge,
                     event_text(data)));
  endfunction

  function automatic void expect_none(longint first, longint last, string label);
    logic [EVENT_BITS-1:0] held;
    for (longint e = first; e <= last; e++)
      if (reference.peek_expected(e, held))
        fail($sformatf("%s: the reference expects %s at edge %0d, worked case none", label, event_text(held), e));
  endfunction

  // the edge that sampled the word just driven
  function automatic longint word_edge();
    return cycle + 1;
  endfunction

  // start-up: both resets, then the reset values of the registers
  task automatic start_up(bit random_start);
    if (random_start) begin
      rst_n = 1;
      axi_rst_n = 1;
      repeat (random_between(16, 64)) begin
        clk_step();
        smp_valid = random32() % 2;
        smp_start = random32() % 2;
        smp_offset = COLUMN_BITS'(random32());
        smp_data = random_word();
        master.awvalid = random32() % 2;
        master.wvalid = random32() % 2;
        master.arvalid = random32() % 2;
        master.bready = random32() % 2;
        master.rready = random32() % 2;
        master.awaddr = 16'(random32());
        master.araddr = 16'(random32());
        master.wdata = random32();
        master.wstrb = 4'(random32());
      end
      clk_step();
      smp_valid = 0;
      master.drop();
      pulse_both_resets(random(4), random(4));
    end else begin
      clk_steps(2 * CORE_RESET_CYCLES);
      #(reset_ns - drive_ns);
      core_reset_end();
      axi_reset_end();
    end
    wait_ready();
    check_registers();
  endtask

  task automatic check_registers();
    read_only(CONTROL);
    read_only(STATUS);
    read_only(COLUMN);
    read_only(PARAM);
    for (int z = 0; z < ZONES; z++)
      read_only(ZONE_CFG + 16'(4 * z));
  endtask

  task automatic set_all_zone_cfg(logic [1:0] modes [ZONES], logic [1:0] sources [ZONES]);
    for (int z = 0; z < ZONES; z++)
      set_zone_cfg(z, modes[z], sources[z]);
  endtask

  // sustained workload: full screens back to back at 8 samples per column
  longint screen_first_edge [$];
  real workload_start_ns;
  real workload_end_ns;

  task automatic test_workload();
    int sets = 4;
    int screens = 6;
    logic [1:0] modes [ZONES];
    logic [1:0] sources [ZONES];
    int kinds [ZONES];
    idle_junk = 0;
    master.stall_percent = 0;
    watchdog_cycles = 400000;
    for (int set = 0; set < sets; set++) begin
      int reload [2];
      if (set > 0) begin
        set_enable(0);
        wait_inactive();
      end
      draw_waves();
      for (int z = 0; z < ZONES; z++) begin
        sources[z] = 2'(z % 4);
        case (set)
          0: begin
            modes[z] = z < 4 ? MODE_MUST_INTERSECT : MODE_MUST_NOT_INTERSECT;
            kinds[z] = z < 4 ? 0 : 1;
          end
          1: begin
            modes[z] = z < 4 ? MODE_MUST_NOT_INTERSECT : MODE_MUST_INTERSECT;
            sources[z] = 2'(3 - z % 4);
            kinds[z] = z < 4 ? 2 : 0;
          end
          default: begin
            modes[z] = z % 2 == set % 2 ? MODE_OFF : 2'(random_between(1, 2));
            sources[z] = 2'(random(4));
            kinds[z] = modes[z] == MODE_MUST_NOT_INTERSECT ? random_between(1, 3) : random(4);
          end
        endcase
      end

      // zone contents: all zones once, then two new zones per set
      reload[0] = random(ZONES);
      reload[1] = (reload[0] + random_between(1, ZONES - 1)) % ZONES;
      for (int z = 0; z < ZONES; z++)
        if (set == 0 || z == reload[0] || z == reload[1] || set == 1) begin
          draw_zone(z, sources[z], kinds[z]);
          if (set != 1 || z < 4 || z == reload[0])
            load_zone(z);
        end
      set_all_zone_cfg(modes, sources);
      set_enable(1);

      if (set == sets - 1)
        workload_start_ns = $realtime;
      for (int screen = 0; screen < screens; screen++) begin
        for (int w = 0; w < 256; w++) begin
          send_word(w == 0, 0, wave_next);
          if (w == 0)
            screen_first_edge.push_back(word_edge());
        end
      end
      if (set == sets - 1)
        workload_end_ns = $realtime;
      send_idle(LATENCY + 4);
    end
    set_enable(0);
  endtask

  // throughput from the design's own end-of-screen events
  int screen_cycles = 0;

  function automatic void measure_screens();
    foreach (observed_edge[i])
      foreach (screen_first_edge[s]) begin
        longint last_word = screen_first_edge[s] + 255;
        if (observed_data[i][30:0] == 4095 && observed_edge[i] > last_word && observed_edge[i] <= last_word + 10)
          if (last_word - screen_first_edge[s] + 1 > screen_cycles)
            screen_cycles = int'(last_word - screen_first_edge[s] + 1);
      end
  endfunction

  function automatic bit near_power(int length);
    for (int k = 0; k < 10; k++)
      if (length >= (1 << k) - 1 && length <= (1 << k) + 3)
        return 1;
    return 0;
  endfunction

  // record edges: worked cases of the review, then random records
  task automatic test_records();
    longint edge_a;
    longint edge_b;
    longint edge_c;
    int samples [SAMPLES];
    logic [1:0] modes [ZONES];
    logic [1:0] sources [ZONES];
    watchdog_cycles = 400000;
    master.stall_percent = 20;

    // zones 0 and 1 empty everywhere
    fill_zone(0, 0, COLUMNS - 1, EMPTY_ZONE_WORD);
    fill_zone(1, 0, COLUMNS - 1, EMPTY_ZONE_WORD);

    // R2: a start word s0 = 100, s1 = s2 = 200 against must-not [90, 96] at the offset column
    zone_write(1, 510, interval_word(90, 96, 255, 0));
    set_zone_cfg(1, MODE_MUST_NOT_INTERSECT, 0);
    set_enable(1);
    send_word(1, 510, with_channel(flat_word(200), 0, '{100, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200,
                                                         200, 200, 200, 200}));
    edge_a = word_edge();
    send_idle(2);
    expect_worked(edge_a + LATENCY, {1'b1, 8'h00, 8'h00, 31'd15}, "R2 joining segment masked");
    set_enable(0);
    zone_write(1, 510, interval_word(100, 100, 255, 0));
    set_enable(1);
    send_word(1, 510, with_channel(flat_word(200), 0, '{100, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200, 200,
                                                         200, 200, 200, 200}));
    edge_a = word_edge();
    send_idle(2);
    expect_worked(edge_a + LATENCY, {1'b0, 8'h02, 8'h02, 31'd1}, "R2 first sample covered by (s0, s1)");
    send_idle(LATENCY);
    set_enable(0);
    zone_write(1, 510, EMPTY_ZONE_WORD);

    // R1: zone 0 must on channel 0, zone 1 must-not on channel 1
    fill_zone(0, 508, 511, interval_word(55, 65, 255, 0));
    zone_write(1, 200, interval_word(120, 130, 255, 0));
    zone_write(1, 511, interval_word(120, 130, 255, 0));
    zone_write(1, 9, interval_word(120, 130, 255, 0));
    set_zone_cfg(0, MODE_MUST_INTERSECT, 0);
    set_zone_cfg(1, MODE_MUST_NOT_INTERSECT, 1);
    set_enable(1);
    samples = '{50, 50, 50, 150, 150, 150, 150, 150, 150, 150, 150, 150, 150, 150, 150, 150};

    // record ending at s15, then a start word with a must-not hit at s3
    send_word(1, 508, flat_word(60));
    send_word(0, 0, flat_word(60));
    edge_a = word_edge();
    send_word(1, 200, with_channel(flat_word(60), 1, samples));
    edge_b = word_edge();
    send_idle(2);
    expect_worked(edge_a + LATENCY, {1'b1, 8'h01, 8'h00, 31'd31}, "R1 record ending at s15");
    expect_worked(edge_b + LATENCY, {1'b0, 8'h02, 8'h02, 31'd3}, "R1 next start with a violation at s3");

    // record ending at s15, then two one-word records
    send_word(1, 508, flat_word(60));
    send_word(0, 0, flat_word(60));
    edge_a = word_edge();
    send_word(1, 511, flat_word(60));
    edge_b = word_edge();
    send_word(1, 511, with_channel(flat_word(60), 1, samples));
    edge_c = word_edge();
    send_idle(2);
    expect_worked(edge_a + LATENCY, {1'b1, 8'h01, 8'h00, 31'd31}, "R1 record before one-word records");
    expect_worked(edge_b + LATENCY, {1'b1, 8'h01, 8'h00, 31'd7}, "R1 one-word record ending at s7");
    expect_worked(edge_c + LATENCY, {1'b0, 8'h03, 8'h02, 31'd3}, "R1 one-word record with a violation");

    // record cut short before its final segment (s14, s15) is evaluated
    send_word(1, 0, flat_word(60));
    edge_a = word_edge();
    repeat (3)
      send_word(0, 0, flat_word(60));
    send_word(0, 0, with_channel(flat_word(60), 1, '{60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60, 60,
                                                     150}));
    send_word(1, 200, with_channel(flat_word(60), 1, samples));
    edge_b = word_edge();
    send_idle(2);
    expect_none(edge_a, edge_b + LATENCY - 1, "R1 cut-short record");
    expect_worked(edge_b + LATENCY, {1'b0, 8'h02, 8'h02, 31'd3}, "R1 record after a cut-short one");
    send_idle(LATENCY);

    // R7: records ending at s7 and at s15, at both ends of the screen
    abort_record();
    wait_inactive();
    zone_write(1, 9, EMPTY_ZONE_WORD);
    fill_zone(0, 508, 511, EMPTY_ZONE_WORD);
    set_zone_cfg(1, MODE_OFF, 0);
    set_enable(1);
    foreach (samples[i])
      samples[i] = 0;
    for (int offset = 0; offset < 2; offset++) begin
      send_record(offset, record_words(offset, 8));
      edge_a = word_edge();
      send_idle(2);
      expect_worked(edge_a + LATENCY, {1'b0, 8'h00, 8'h00, 31'(offset == 0 ? 4095 : 4087)},
                    $sformatf("R7 offset %0d", offset));
    end
    for (int offset = 510; offset < 512; offset++) begin
      send_word(1, offset, wave_next);
      edge_a = word_edge();
      send_idle(2);
      expect_worked(edge_a + LATENCY, {1'b0, 8'h00, 8'h00, 31'(offset == 510 ? 15 : 7)},
                    $sformatf("R7 offset %0d", offset));
    end

    // words after a record's end, and start flags without valid, are ignored
    send_idle(LATENCY + 2);
    set_enable(0);
    wait_inactive();
    set_zone_cfg(1, MODE_MUST_NOT_INTERSECT, 0);
    fill_zone(1, 0, COLUMNS - 1, interval_word(0, 255, 255, 0));
    set_enable(1);
    send_word(1, 511, flat_word(100));
    edge_a = word_edge();
    send_idle(1);
    expect_worked(edge_a + LATENCY, {1'b0, 8'h02, 8'h02, 31'd1}, "one-word record");
    repeat (4)
      send_word(0, 0, flat_word(100));
    idle_junk = 1;
    send_idle(6);
    send_idle(LATENCY);
    expect_none(edge_a + LATENCY + 1, word_edge() + LATENCY, "words after the record's end");

    // a start word while disabled closes the record and opens none
    send_word(1, 0, flat_word(100));
    send_idle(LATENCY + 4);
    set_zone_cfg(1, MODE_OFF, 0);
    set_zone_cfg(0, MODE_MUST_INTERSECT, 0);
    send_word(1, 0, flat_word(100));
    edge_a = word_edge();
    repeat (20)
      send_word(0, 0, flat_word(100));
    set_enable(0);
    set_zone_cfg(0, MODE_MUST_NOT_INTERSECT, 0);
    fill_zone(0, 10, 12, interval_word(0, 255, 255, 0));
    send_word(1, 0, flat_word(100));
    edge_b = word_edge();
    repeat (30)
      send_word(0, 0, flat_word(100));
    send_idle(LATENCY + 2);
    expect_none(edge_a, word_edge() + LATENCY, "start word while disabled");

    // column lengths from one below to three above each power of two, over the last three columns, with a
    // violation at the first sample of column 511 or a record that runs to its end
    fill_zone(5, 509, 510, EMPTY_ZONE_WORD);
    zone_write(5, 511, interval_word(0, 255, 255, 0));
    fill_zone(6, 509, 511, EMPTY_ZONE_WORD);
    zone_write(6, 510, interval_word(0, 255, 255, 0));
    for (int z = 0; z < ZONES; z++)
      set_zone_cfg(z, z == 6 ? MODE_MUST_INTERSECT : MODE_OFF, z == 6 ? 1 : 2);
    set_enable(1);
    for (int length = 1; length <= 512; length++) begin
      if (!near_power(length))
        continue;
      set_column(8 * length);
      set_zone_cfg(5, length % 2 == 0 ? MODE_MUST_NOT_INTERSECT : MODE_OFF, 2);
      send_record(509, record_words(509, 8 * length), 5);
      send_idle(2);
    end
    send_idle(LATENCY);
    set_enable(0);
    set_column(8);
    wait_inactive();

    // random records: all zones, columns, offsets, gaps and cuts
    for (int z = 0; z < ZONES; z++) begin
      for (int c = 0; c < COLUMNS; c++)
        zone_plan[z][c] = random_interval_word();
      load_zone(z);
    end
    for (int round = 0; round < 24; round++) begin
      int samples_per_column;
      int offset;
      int words;
      int gap_percent = round % 3 == 0 ? 0 : random_between(1, 30);
      abort_record();
      wait_inactive();
      samples_per_column = round % 4 == 0 ? 8 : 8 * random_between(1, round % 4 == 1 ? 4 : 512);
      offset = random_between(0, 2) == 0 ? random_between(510, 511) : COLUMNS - 1 -
               random(1 + 2000 * 16 / samples_per_column < COLUMNS ? 2000 * 16 / samples_per_column : COLUMNS - 1);
      set_column(samples_per_column);
      for (int z = 0; z < ZONES; z++) begin
        modes[z] = 2'(random(3));
        sources[z] = 2'(random(4));
      end
      set_all_zone_cfg(modes, sources);
      draw_waves();
      wave_uniform = round % 2;
      set_enable(1);
      for (int r = 0; r < 3; r++) begin
        words = record_words(offset, samples_per_column);
        if (chance(30))
          words = random_between(1, words);
        if (chance(30))
          words += random_between(1, 5);
        send_record(offset, words, gap_percent);
        if (chance(50))
          send_idle(random_between(1, 12));
        if (chance(30))
          offset = random_between(500, 511);
      end
      send_idle(LATENCY + 2);
    end
    wave_uniform = 0;
  endtask

  // samples per column 4096: one record at full length, then shorter ones
  task automatic test_long();
    longint edge_a;
    watchdog_cycles = 400000;
    draw_waves();
    draw_zone(0, 2, 0);
    draw_zone(1, 3, 1);
    load_zone(0);
    load_zone(1);
    set_zone_cfg(0, MODE_MUST_INTERSECT, 2);
    set_zone_cfg(1, MODE_MUST_NOT_INTERSECT, 3);
    set_column(4096);
    set_enable(1);
    send_record(0, record_words(0, 4096));
    edge_a = word_edge();
    send_idle(2);
    if (!reference.peek_expected(edge_a + LATENCY, held_data_scratch) || held_data_scratch[30:0] != 31'h1F_FFFF)
      fail("the full-length record was not decided at its last sample");
    send_idle(LATENCY);

    // a violation in the last column, and a record cut short
    set_enable(0);
    wait_inactive();
    zone_write(1, 510, interval_word(0, 255, 255, 0));
    set_enable(1);
    send_record(504, record_words(504, 4096), 2);
    send_idle(LATENCY + 2);
    send_record(256, 3000);
    send_record(511, record_words(511, 4096));
    send_idle(LATENCY + 2);
    set_enable(0);
  endtask

  logic [EVENT_BITS-1:0] held_data_scratch;

  // register map and zone access rules
  task automatic test_access();
    logic [31:0] data;
    logic [31:0] word;
    int values [$] = '{8, 4096, 16, 0, 4, 12, 4104, 8184, 4097, 520, 24, 2048, 8};
    logic [15:0] unmapped [$] = '{16'h0010, 16'h0014, 16'h003C, 16'h0060, 16'h007C, 16'h0100, 16'h4000, 16'h7FFC,
                                  16'hC000, 16'hC800, 16'hFFFC};
    logic [1:0] write_response;
    logic [1:0] read_response;
    longint write_accepted;
    longint write_answered;
    longint read_accepted;
    longint read_answered;
    bit done;
    bit early;
    longint edge_a;
    int read_zones [8];
    int read_columns [8];
    watchdog_cycles = 300000;
    master.stall_percent = 30;

    // COLUMN values and byte strobes
    foreach (values[i]) begin
      set_column(values[i]);
      read_only(COLUMN);
    end
    set_column(4096);
    write_checked(COLUMN, 32'h10, 4'b0001);
    write_checked(COLUMN, 32'h0, 4'b0000);
    set_column(8);
    write_checked(COLUMN, 32'h0200, 4'b0010);
    read_only(COLUMN);
    write_checked(COLUMN + 2, 32'h0018);
    read_checked(COLUMN + 1, data);

    // ZONE_CFG, CONTROL, read-only and unmapped addresses
    for (int z = 0; z < ZONES; z++) begin
      write_checked(ZONE_CFG + 16'(4 * z), 32'h3 | random32() & 32'h30);
      write_checked(ZONE_CFG + 16'(4 * z), random32() & 32'h32 | 32'(z % 2));
      write_checked(ZONE_CFG + 16'(4 * z), 32'h1, 4'b1110);
      read_only(ZONE_CFG + 16'(4 * z));
      write_checked(ZONE_CFG + 16'(4 * z), random32() & 32'hFFFF_FFFC | 32'(z % 3));
      read_only(ZONE_CFG + 16'(4 * z));
    end
    write_checked(CONTROL, 32'hFFFF_FFFC);
    read_only(CONTROL);
    write_checked(CONTROL, 32'h3);
    read_only(CONTROL);
    write_checked(CONTROL, 32'h1, 4'b0000);
    read_only(CONTROL);
    write_checked(CONTROL, 32'h2);
    read_only(CONTROL);
    write_checked(STATUS, 32'h3);
    write_checked(PARAM, 32'h0);
    foreach (unmapped[i]) begin
      write_checked(unmapped[i], random32());
      read_only(unmapped[i]);
    end
    check_registers();

    // zone memory while disabled and idle, with byte strobes
    for (int i = 0; i < 48; i++) begin
      int zone = random(ZONES);
      int column = random(COLUMNS);
      zone_write(zone, column, random32());
      zone_write(zone, column, random32(), 4'(random32()));
      zone_read(zone, column, word);
    end

    // zone reads back to back, each answered with its own word
    master.stall_percent = 0;
    for (int i = 0; i < 8; i++) begin
      read_zones[i] = i % ZONES;
      read_columns[i] = random(COLUMNS);
      zone_write(read_zones[i], read_columns[i], random32());
    end
    for (int i = 7; i >= 0; i--)
      zone_read(read_zones[i], read_columns[i], word);
    for (int i = 0; i < 8; i++)
      zone_read(read_zones[i], read_columns[i], word);
    master.stall_percent = 30;

    // a write and a read of one address in one cycle: the write goes first
    for (int i = 0; i < 4; i++) begin
      logic [15:0] address = i % 2 == 0 ? COLUMN : zone_address(random(ZONES), random(COLUMNS));
      logic [31:0] value = i % 2 == 0 ? 32'(8 * random_between(1, 512)) : random32();
      master.write_and_read(address, value, 4'hF, address, write_response, write_accepted, write_answered, data,
                            read_response, read_accepted, read_answered, done);
      if (!done || write_response != OKAY || read_response != OKAY || data !== value)
        fail($sformatf("write and read of %h in one cycle: %s, %s, read %h, written %h", address,
                       response_text(write_response), response_text(read_response), data, value));
      if (read_accepted <= write_answered)
        fail("the read of a write and read in one cycle was accepted before the write's response");
      if (address == COLUMN)
        reg_column = value;
      else
        reference.set_zone((address - ZONE_MEMORY) / 'h800, ((address - ZONE_MEMORY) % 'h800) / 4, value);
    end
    read_only(COLUMN);
    set_column(8);

    // address before data
    for (int delay = 1; delay <= 3; delay++) begin
      master.write_split(ZONE_CFG + 16'(4 * delay), 32'h11, 4'hF, delay, write_response, done, write_accepted,
                         write_answered, early);
      if (!done || early || write_response != OKAY)
        fail($sformatf("write with data %0d cycles after its address: %s", delay, response_text(write_response)));
      reg_mode[delay] = 2'd1;
      reg_source[delay] = 2'd1;
      reference.settings_settle(reg_enable, reg_column / 8, packed_modes(), packed_sources());
      read_only(ZONE_CFG + 16'(4 * delay));
    end

    // records on columns 384 to 511 with zones 0 and 1
    draw_waves();
    draw_zone(0, 0, 0);
    draw_zone(1, 1, 2);
    load_zone(0, 384, 511);
    load_zone(1, 384, 511);
    for (int z = 0; z < ZONES; z++)
      set_zone_cfg(z, z == 0 ? MODE_MUST_INTERSECT : z == 1 ? MODE_MUST_NOT_INTERSECT : MODE_OFF, 2'(z));

    // R6: zone accesses during records are refused at once, and a register write still completes
    set_enable(1);
    fork
      for (int r = 0; r < 6; r++)
        send_record(384, 64);
      begin
        clk_steps(20);
        zone_write(0, 400, random32());
        zone_read(0, 400, word);
        write_checked(CONTROL, 32'h1);
        read_only(STATUS);
        zone_write(1, 500, random32(), 4'b0101);
        write_checked(ZONE_CFG + 16'(4 * 7), 32'h30);
        read_only(CONTROL);
      end
    join
    send_idle(LATENCY + 2);
    set_enable(0);
    wait_inactive();
    zone_read(0, 400, word);
    zone_read(1, 500, word);

    // stopped acquisition: a stalled record holds ACTIVE until ABORT
    set_enable(1);
    send_record(384, 10);
    send_idle(4);
    set_enable(0);
    send_idle(ACTIVE_MARGIN);
    read_only(STATUS);
    zone_write(0, 450, random32());
    abort_record();
    read_checked(STATUS, data);
    if (last_response != OKAY || data[0] !== 0)
      fail($sformatf("STATUS reads %h after ABORT, ACTIVE not clear", data));
    zone_write(0, 450, random32());
    if (last_response != OKAY)
      fail("zone write after ABORT refused");
    fork
      send_record(0, 40);
      read_only(STATUS);
    join
    send_idle(LATENCY + 2);

    // ABORT with ENABLE written 1 does nothing
    set_enable(1);
    fork
      send_record(384, 64);
      begin
        clk_steps(10);
        write_checked(CONTROL, 32'h3);
      end
    join
    send_idle(LATENCY + 2);

    // ABORT while words flow: ACTIVE reads 0 after the response
    fork
      begin
        send_record(384, 64, 5);
        send_record(0, 100);
      end
      begin
        clk_steps(random_between(10, 40));
        abort_record();
        read_checked(STATUS, data);
        if (last_response != OKAY || data[0] !== 0)
          fail($sformatf("STATUS reads %h after ABORT with words flowing", data));
      end
    join
    send_idle(LATENCY + 2);

    // settings written just after a start word stay out of that record
    wait_inactive();
    fill_zone(2, 384, 511, EMPTY_ZONE_WORD);
    fill_zone(2, 470, 480, interval_word(0, 255, 255, 0));
    set_zone_cfg(2, MODE_MUST_NOT_INTERSECT, 1);
    set_enable(1);
    for (int i = 0; i < 4; i++)
      fork
        send_record(384, 64);
        begin
          clk_step();
          case (i)
            0: set_zone_cfg(2, MODE_OFF, 1);
            1: set_zone_cfg(2, MODE_MUST_NOT_INTERSECT, 2);
            2: set_column(16);
            3: set_enable(0);
          endcase
        end
      join
    send_idle(LATENCY + 2);
    set_enable(1);
    fork
      send_record(384, record_words(384, 16));
      begin
        clk_step();
        set_column(8);
      end
    join
    send_idle(LATENCY + 2);
    set_enable(0);
    wait_inactive();

    // masks at a violation with later hits in the same word
    for (int z = 0; z < ZONES; z++) begin
      fill_zone(z, 400, 403, EMPTY_ZONE_WORD);
      set_zone_cfg(z, z == 1 || z == 2 || z == 4 ? MODE_MUST_NOT_INTERSECT : z == 7 ? MODE_OFF : MODE_MUST_INTERSECT,
                   0);
    end
    zone_write(0, 402, interval_word(55, 55, 255, 0));
    zone_write(1, 402, interval_word(255, 0, 75, 75));
    zone_write(2, 402, interval_word(72, 78, 255, 0));
    zone_write(3, 402, interval_word(85, 85, 255, 0));
    zone_write(4, 403, interval_word(125, 125, 255, 0));
    zone_write(5, 402, interval_word(70, 70, 255, 0));
    zone_write(6, 400, interval_word(20, 20, 255, 0));
    zone_write(7, 402, interval_word(30, 200, 255, 0));
    set_enable(1);
    send_word(1, 400, flat_word(20));
    send_word(0, 0, with_channel(flat_word(20), 0, '{30, 40, 50, 60, 70, 80, 90, 100, 110, 120, 130, 140, 150, 160,
                                                     170, 180}));
    edge_a = word_edge();
    send_idle(2);
    expect_worked(edge_a + LATENCY, {1'b0, 8'h67, 8'h06, 31'd21}, "masks at a violation");
    send_idle(LATENCY);
    set_enable(0);
    send_word(1, 0, flat_word(20));
    send_idle(4);

    // ABORT accepted in each cycle around a violation in flight, which decides at word 8 (column 400)
    for (int z = 0; z < ZONES; z++)
      set_zone_cfg(z, z == 3 ? MODE_MUST_NOT_INTERSECT : MODE_OFF, 0);
    fill_zone(3, 384, 399, EMPTY_ZONE_WORD);
    zone_write(3, 400, interval_word(0, 255, 255, 0));
    master.stall_percent = 0;
    for (int delay = 2; delay <= 20; delay++) begin
      set_enable(1);
      fork
        send_record(384, 24);
        begin
          clk_steps(delay);
          abort_record();
        end
      join
      send_idle(LATENCY + 2);
    end
  endtask

  // each reset alone and together, in mid-traffic and at the first cycle after
  bit traffic_stop = 0;
  bit traffic_pause = 0;
  bit traffic_busy = 0;

  task automatic axi_traffic();
    logic [31:0] data;
    while (!traffic_stop) begin
      if (traffic_pause || !axi_rst_n) begin
        clk_step();
        continue;
      end
      traffic_busy = 1;
      case (random(4))
        0: read_only(STATUS);
        1: read_only(CONTROL);
        2: zone_read(random(4), random(COLUMNS), data);
        default: write_checked(COLUMN, 32'(reg_column));
      endcase
      traffic_busy = 0;
    end
  endtask

  task automatic test_resets();
    logic [1:0] modes [ZONES];
    logic [1:0] sources [ZONES];
    logic [31:0] data;
    longint edge_a;
    longint release_edge;
    watchdog_cycles = 300000;
    axi_reset_cases();
    master.stall_percent = 10;
    draw_waves();
    for (int z = 0; z < 4; z++) begin
      sources[z] = 2'(random(4));
      modes[z] = 2'(random_between(1, 2));
      draw_zone(z, sources[z], modes[z] == MODE_MUST_INTERSECT ? 0 : random_between(1, 2));
      load_zone(z);
    end
    for (int z = 4; z < ZONES; z++) begin
      modes[z] = MODE_OFF;
      sources[z] = 0;
    end

    for (int round = 0; round < 6; round++) begin
      int kind = round % 3;
      set_enable(0);
      wait_inactive();
      set_all_zone_cfg(modes, sources);
      set_enable(1);
      traffic_stop = 0;
      traffic_pause = 0;
      fork
        begin
          for (int screen = 0; screen < 3; screen++)
            send_record(0, 256, 3);
          traffic_stop = 1;
        end
        axi_traffic();
        begin
          // inside the second screen, away from its start word
          clk_steps(256 + random_between(20, 180));
          if (kind == 0)
            pulse_core_reset();
          else begin
            traffic_pause = 1;
            if (kind == 1)
              pulse_axi_reset();
            else
              pulse_both_resets(random(4), random(4));
            while (traffic_busy)
              clk_step();
            // the first transfer after release, presented at once
            master.write_start(CONTROL, 32'h1, 4'hF);
            write_checked(CONTROL, 32'h1, 4'hF, 1);
            if (first_accept_after_release >= 0)
              $display("axi transfer accepted %0d axi cycles after the third edge", first_accept_after_release);
            traffic_pause = 0;
          end
        end
      join
      send_idle(LATENCY + 4);
      traffic_stop = 1;
      wait_ready();
      check_registers();
    end

    // the first sample word after a core reset: edge R5 accepted, R4 not
    set_enable(0);
    wait_inactive();
    for (int z = 0; z < ZONES; z++)
      set_zone_cfg(z, z == 4 ? MODE_MUST_NOT_INTERSECT : MODE_OFF, 0);
    fill_zone(4, 500, 511, interval_word(150, 150, 255, 0));
    set_enable(1);
    for (int round = 0; round < 2; round++) begin
      pulse_core_reset();
      release_edge = core_release_edge;
      send_idle(FIRST_WORD_EDGE - 3);
      send_word(1, 500, with_channel(flat_word(20), 0, '{20, 20, 20, 150, 20, 20, 20, 20, 20, 20, 20, 20, 20, 20,
                                                          20, 20}));
      if (word_edge() != release_edge + FIRST_WORD_EDGE - 1)
        fail("bench: first word after reset not at edge R4");
      send_word(1, 500, with_channel(flat_word(20), 0, '{20, 20, 20, 20, 20, 20, 20, 20, 150, 20, 20, 20, 20, 20,
                                                          20, 20}));
      edge_a = word_edge();
      send_idle(2);
      expect_none(release_edge, edge_a + LATENCY - 1, "word at R4 after a core reset");
      expect_worked(edge_a + LATENCY, {1'b0, 8'h10, 8'h10, 31'd8}, "word at R5 after a core reset");
      send_record(500, record_words(500, 8));
      send_idle(LATENCY + 2);
    end

    // one-word records in every cycle through a core reset: events stop at the fall and resume with the word at R5
    for (int round = 0; round < 3; round++) begin
      fork
        repeat (40)
          send_word(1, 511, random_word());
        begin
          clk_steps(random_between(6, 14));
          pulse_core_reset();
        end
      join
      send_idle(LATENCY + 2);
    end

    // zone access and CORE_READY during a long core reset
    set_enable(0);
    wait_inactive();
    fork
      pulse_core_reset(40);
      begin
        clk_steps(2 * CORE_SEEN_MARGIN);
        read_only(STATUS);
        zone_read(4, 505, data);
        zone_write(4, 505, 32'h1234_5678);
      end
    join
    wait_ready();
    zone_read(4, 505, data);
    read_only(STATUS);
  endtask

  // single transfers met by an axi reset that falls at each instant of either clk cycle of an axi_clk cycle
  task automatic axi_reset_cases();
    logic [31:0] word;
    master.stall_percent = 0;
    zone_write(4, 100, 32'h1111_1111);
    zone_write(4, 101, 32'h4444_4444);
    zone_write(3, COLUMNS - 1, EMPTY_ZONE_WORD);
    for (int phase = 0; phase < 2; phase++)
      foreach (RESET_INSTANTS[i]) begin
        int instant = RESET_INSTANTS[i];
        string when = $sformatf(", reset at %0d/16 of the %0s clk cycle", instant,
                                phase == 0 ? "first" : "second");

        // the request is driven at 2/16 of the first cycle
        if (phase == 0 && instant <= 2)
          continue;
        for (int hold = 0; hold < 2; hold++) begin
          string how = hold ? " held to F1" : " withdrawn";
          request_at_reset({"CONTROL write", how, when}, 1, CONTROL, 32'h1, 32'h0, phase, instant, hold, 0);
          request_at_reset({"ZONE_CFG 3 write", how, when}, 1, ZONE_CFG + 16'hC, 32'h21, 32'h0, phase, instant, hold,
                           0);
          request_at_reset({"ZONE_CFG 3 write with ENABLE 1", how, when}, 1, ZONE_CFG + 16'hC, 32'h21, 32'h0, phase,
                           instant, hold, 1);
          request_at_reset({"COLUMN write", how, when}, 1, COLUMN, 32'h100, 32'h8, phase, instant, hold, 0);
          request_at_reset({"COLUMN write with ENABLE 1", how, when}, 1, COLUMN, 32'h100, 32'h8, phase, instant, hold,
                           1);
          request_at_reset({"zone 4 column 100 write", how, when}, 1, zone_address(4, 100), 32'h2222_2222,
                           32'h1111_1111, phase, instant, hold, 0);
          request_at_reset({"CONTROL read", how, when}, 0, CONTROL, 0, 0, phase, instant, hold, 0);
          request_at_reset({"zone 4 column 100 read", how, when}, 0, zone_address(4, 100), 0, 0, phase, instant, hold,
                           0);
        end
        response_at_reset({"COLUMN write response waiting", when}, 1, COLUMN, 32'h10, phase, instant);
        response_at_reset({"zone 4 column 101 write response waiting", when}, 1, zone_address(4, 101),
                          32'h3333_3333 + 32'(16 * phase + instant), phase, instant);
        response_at_reset({"CONTROL read response waiting", when}, 0, CONTROL, 0, phase, instant);
        response_at_reset({"zone 4 column 100 read response waiting", when}, 0, zone_address(4, 100), 0, phase,
                          instant);
      end

    // test mode takes the synchronizers out of the reset path, so with both resets high nothing changes
    reset_case = "test mode";
    master.align();
    test_mode = 1;
    set_column(64);
    read_only(COLUMN);
    zone_write(4, 102, 32'h5555_5555);
    zone_read(4, 102, word);
    pulse_axi_reset();
    wait_ready();
    check_registers();
    master.align();
    test_mode = 0;
    reset_case = "";
  endtask

  // from just after an axi_clk edge: axi_rst_n falls at an instant of the first or second clk cycle, the master
  // drops its signals at once or just after F1, and the bench waits for R5
  task automatic axi_reset_between_edges(int phase, int instant, bit hold = 0);
    if (phase == 1)
      @(posedge clk);
    to_instant(instant);
    if (!hold) begin
      master.drop();
      reset_now(0, 1, AXI_RESET_CYCLES, reset_instant());
    end else begin
      // a master with a synchronous reset still shows its request at F1
      fork
        reset_now(0, 1, AXI_RESET_CYCLES, reset_instant());
        begin
          master.step();
          master.drop();
        end
      join
    end
    while (axi_high_run < 5)
      master.step();
  endtask

  // a request shown at an idle edge E, withdrawn as axi_rst_n falls before E + 1 or held until just after F1
  // An unmapped read goes first, so that a request taken before F3 would change the response outputs. With ENABLE
  // at 1, the start words up to F3 open records whose events show the settings.
  task automatic request_at_reset(string label, bit write, logic [15:0] address, logic [31:0] data,
                                  logic [31:0] lead_data, int phase, int instant, bit hold, bit enabled);
    logic [31:0] word;
    longint presented;
    bit flowing = 1;
    reset_case = label;
    if (enabled)
      set_enable(1);

    // undisturbed, the same request is accepted at the second edge that shows it
    master.align();
    master.step();
    presented = cycle;
    if (write) begin
      master.write_start(address, lead_data, 4'hF);
      write_checked(address, lead_data, 4'hF, 1);
    end else begin
      master.read_start(address);
      read_checked(address, word, 1);
    end
    if (last_accepted != presented + 4)
      fail($sformatf("bench: accepted at edge %0d, not at %0d, so the slave was not idle", last_accepted,
                     presented + 4));
    read_only(16'h0010);

    // start words in every cycle
    fork
      begin
        master.align();
        master.step();
        if (write)
          master.write_start(address, data, 4'hF);
        else
          master.read_start(address);
        master.step();
        if (master.seen_aw || master.seen_w || master.seen_ar)
          fail("bench: the request was taken at the first edge that showed it");
        axi_reset_between_edges(phase, instant, hold);
        flowing = 0;
      end
      while (flowing)
        send_word(1, COLUMNS - 1, flat_word(60));
    join
    clk_step();
    smp_valid = 0;
    clk_steps(LATENCY + 2);

    wait_ready();
    check_registers();
    read_back(address);
    reset_case = "";
  endtask

  // a response shown and held with bready or rready low when axi_rst_n falls
  task automatic response_at_reset(string label, bit write, logic [15:0] address, logic [31:0] data, int phase,
                                   int instant);
    bit zone = address >= ZONE_MEMORY;
    int zone_number = (address - ZONE_MEMORY) / 'h800;
    int zone_column = ((address - ZONE_MEMORY) % 'h800) / 4;
    bit done;
    longint accepted;
    int waited = 0;
    reset_case = label;

    master.align();
    if (write) begin
      master.write_start(address, data, 4'hF);
      master.write_accept(done, accepted);
    end else begin
      master.read_start(address);
      master.read_accept(done, accepted);
    end
    while (done && !(write ? master.seen_bvalid : master.seen_rvalid) && waited < ZONE_ANSWER_AXI_CYCLES) begin
      master.step();
      waited++;
    end
    master.step();
    if (!done || !(write ? master.seen_bvalid : master.seen_rvalid)) begin
      fail("bench: no response held before the reset");
      reset_case = "";
      return;
    end

    // the response as it waits
    if (write && master.seen_bresp != OKAY)
      fail($sformatf("waiting write response %s, expected OKAY", response_text(master.seen_bresp)));
    if (!write && master.seen_rresp != OKAY)
      fail($sformatf("waiting read response %s, expected OKAY", response_text(master.seen_rresp)));
    if (write && zone)
      reference.set_zone(zone_number, zone_column, data);
    else if (write && address == COLUMN) begin
      reg_column = int'(data);
      reference.settings_settle(reg_enable, reg_column / 8, packed_modes(), packed_sources());
    end
    if (!write && zone && master.seen_rdata !== reference.zone_word[zone_number][zone_column])
      fail($sformatf("waiting zone read %h, expected %h", master.seen_rdata,
                     reference.zone_word[zone_number][zone_column]));
    if (!write && address == CONTROL && master.seen_rdata[0] !== reg_enable)
      fail($sformatf("waiting CONTROL read %h, expected ENABLE %0d", master.seen_rdata, reg_enable));

    axi_reset_between_edges(phase, instant);
    wait_ready();
    check_registers();
    read_back(address);
    reset_case = "";
  endtask

  // the zone word after a case, kept as read so that a wrong word fails only its own case
  task automatic read_back(logic [15:0] address);
    logic [31:0] word;
    if (address < ZONE_MEMORY)
      return;
    read_checked(address, word);
    if (last_response == OKAY)
      reference.set_zone((address - ZONE_MEMORY) / 'h800, ((address - ZONE_MEMORY) % 'h800) / 4, word);
  endtask

  // a reset in each cycle of a zone access and of a transfer between the clocks
  task automatic test_sweep();
    logic [31:0] data;
    int duration;
    longint presented;
    int zone = 5;
    int column = 300;
    watchdog_cycles = 300000;
    master.stall_percent = 0;

    // every address that a partly cleared zone or column number could reach
    for (int z = 0; z < ZONES; z++)
      for (int c = 0; c < COLUMNS; c++)
        if ((z & ~zone) == 0 && (c & ~column) == 0)
          zone_write(z, c, random32());

    for (int access = 0; access < 4; access++) begin
      // undisturbed length of the transfer
      master.align();
      presented = cycle;
      sweep_access(access, zone, column);
      duration = int'(last_answered - presented);
      $display("sweep access %0d: answered %0d clk cycles after it was presented", access, duration);
      for (int kind = 0; kind < 3; kind++)
        for (int delay = 0; delay <= duration + 1; delay++)
          foreach (RESET_INSTANTS[i]) begin
            // the access is presented at 2/16 of the first cycle
            if (delay == 0 && RESET_INSTANTS[i] <= 2)
              continue;
            master.align();
            fork
              sweep_access(access, zone, column);
              begin
                repeat (delay)
                  @(posedge clk);
                to_instant(RESET_INSTANTS[i]);
                reset_now(kind != 1, kind != 0, CORE_RESET_CYCLES, reset_instant());
              end
            join
            if (!last_done)
              sweep_dropped++;
            else if (last_response == OKAY)
              sweep_okay++;
            else
              sweep_refused++;
            wait_ready();
            if (access == 0)
              resolve_unsure_zone(last_done && last_response == OKAY);
            zone_read(zone, column, data);
            if (access == 2)
              read_only(COLUMN);
          end
    end

    for (int z = 0; z < ZONES; z++)
      for (int c = 0; c < COLUMNS; c++)
        if ((z & ~zone) == 0 && (c & ~column) == 0)
          zone_read(z, c, data);
    $display("sweep: %0d answered OKAY, %0d refused, %0d dropped by an axi reset", sweep_okay, sweep_refused,
             sweep_dropped);
  endtask

  int sweep_okay = 0;
  int sweep_refused = 0;
  int sweep_dropped = 0;

  task automatic sweep_access(int access, int zone, int column);
    logic [31:0] data;
    case (access)
      0: zone_write(zone, column, random32(), 4'(random_between(1, 15)));
      1: zone_read(zone, column, data);
      2: set_column(8 * random_between(1, 512));
      default: read_only(STATUS);
    endcase
  endtask

  // slot probes, every zone against every source channel one slot at a time, at the edges of its intervals
  localparam int PROBE_FIRST_COLUMN = 448;
  localparam int BAND_PITCH = 35;
  localparam int BAND_BOTTOM = 7;
  localparam int HALF_BAND = 14;
  localparam int PROBE_SAMPLES = 3 * SAMPLES;

  int zone_band [ZONES][COLUMNS];
  int item_lower [ZONES][COLUMNS][2];
  int item_upper [ZONES][COLUMNS][2];
  int b_half [ZONES][COLUMNS];
  int probe_line [CHANNELS][PROBE_SAMPLES];
  int probes_placed = 0;
  int probes_missed = 0;

  // a level in the gap below a band, or above the top band for gap ZONES
  function automatic int gap_level(int gap);
    return gap == ZONES ? random_between(BAND_PITCH * ZONES, 255) : BAND_PITCH * gap + random(BAND_BOTTOM);
  endfunction

  // each zone holds one band of levels in each column, and each half of that band holds a narrow interval,
  // an interval empty by one or two levels, or none
  function automatic void draw_bands(int first);
    for (int c = first; c < COLUMNS; c++) begin
      int order [ZONES];
      for (int z = 0; z < ZONES; z++)
        order[z] = z;
      for (int z = ZONES - 1; z > 0; z--) begin
        int other = random(z + 1);
        int held = order[z];
        order[z] = order[other];
        order[other] = held;
      end
      for (int z = 0; z < ZONES; z++) begin
        zone_band[z][c] = order[z];
        for (int h = 0; h < 2; h++) begin
          int bottom = BAND_PITCH * order[z] + BAND_BOTTOM + HALF_BAND * h;
          int kind = random(20);
          if (kind < 11) begin
            int width = random(5);
            item_lower[z][c][h] = random_between(bottom + 1, bottom + HALF_BAND - 2 - width);
            item_upper[z][c][h] = item_lower[z][c][h] + width;
          end else if (kind < 18) begin
            item_lower[z][c][h] = random_between(bottom + 2, bottom + HALF_BAND - 2);
            item_upper[z][c][h] = item_lower[z][c][h] - 1 - random(2);
          end else begin
            item_lower[z][c][h] = 255;
            item_upper[z][c][h] = 0;
          end
        end
        b_half[z][c] = random(2);
        if (b_half[z][c] == 1)
          zone_plan[z][c] = interval_word(item_lower[z][c][0], item_upper[z][c][0], item_lower[z][c][1],
                                          item_upper[z][c][1]);
        else
          zone_plan[z][c] = interval_word(item_lower[z][c][1], item_upper[z][c][1], item_lower[z][c][0],
                                          item_upper[z][c][0]);
      end
    end
  endfunction

  // extent of the segment that ends at record sample n, with the taps substituted at the record's edges
  function automatic void segment_extent(int ch, int n, int last, output int low, output int high);
    int a = n >= 2 ? probe_line[ch][n - 2] : probe_line[ch][0];
    int b = probe_line[ch][n - 1];
    int c = probe_line[ch][n];
    int d = n == last ? c : probe_line[ch][n + 1];
    int m = reference.midpoint(a, b, c, d);
    low = b < c ? (b < m ? b : m) : (c < m ? c : m);
    high = b > c ? (b > m ? b : m) : (c > m ? c : m);
  endfunction

  function automatic bit segment_hits(int ch, int n, int last, int offset);
    int low;
    int high;
    if (n < 1)
      return 0;
    segment_extent(ch, n, last, low, high);
    for (int z = 0; z < ZONES; z++)
      if (reg_mode[z] != MODE_OFF && reg_source[z] == ch && reference.zone_hits(z, offset + n / 8, low, high))
        return 1;
    return 0;
  endfunction

  // records at 8 samples per column are cut short after their last word, or end at s7 or at s15
  function automatic int probe_offset(int ending, int last_word);
    case (ending)
      1: return COLUMNS - 1 - 2 * last_word;
      2: return COLUMNS - 2 - 2 * last_word;
      default: return random_between(PROBE_FIRST_COLUMN, COLUMNS - 4 - 2 * last_word);
    endcase
  endfunction

  function automatic int probe_last_sample(int ending, int last_word);
    return ending == 1 ? SAMPLES * last_word + 7 : ending == 2 ? SAMPLES * last_word + 15 : -1;
  endfunction

  task automatic send_probe_record(int offset, int words, int ending);
    for (int w = 0; w < words; w++) begin
      logic [CHANNELS*WORD_BITS-1:0] word;
      for (int ch = 0; ch < CHANNELS; ch++)
        for (int i = 0; i < SAMPLES; i++)
          word[ch * WORD_BITS + i * SAMPLE_BITS +: SAMPLE_BITS] = 8'(probe_line[ch][SAMPLES * w + i]);
      if (w > 0 && chance(5))
        send_idle(random_between(1, 3));
      send_word(w == 0, offset, word);
    end
    if (chance(10))
      send_idle(random_between(1, 3));
  endtask

  // one record whose first chance to hit is the given slot of the given zone's source channel, with that slot's
  // extent reaching exactly to an item's near bound or stopping one level short
  task automatic probe_slot(int zone, int slot);
    int ch = reg_source[zone];
    int last_word = slot <= 0 ? random_between(1, 2) : random(3);
    int ending = slot == 15 ? 2 : slot == 7 && chance(50) ? 1 : chance(70) ? 0 : slot < 8 && chance(50) ? 1 : 2;
    int offset = probe_offset(ending, last_word);
    int last = probe_last_sample(ending, last_word);
    int samples = SAMPLES * (last_word + 1);
    int target = SAMPLES * last_word + slot;
    bit want_empty = chance(40);
    bit want_b = random(2);
    int column;
    int band;
    int half;
    bit rising;
    bit empty;
    int goal;
    int quiet;
    int low;
    int high;
    int a;
    int b;
    int c;
    int d;
    bit placed = 0;

    // a column where the zone's interval A or B is of the kind asked for, when the record's place is free
    for (int attempt = 0; attempt < 24; attempt++) begin
      column = offset + target / 8;
      half = want_b ? b_half[zone][column] : 1 - b_half[zone][column];
      if (item_lower[zone][column][half] != 255 &&
          (item_lower[zone][column][half] > item_upper[zone][column][half]) == want_empty || ending != 0)
        break;
      offset = probe_offset(ending, last_word);
    end
    band = zone_band[zone][column];

    // the item and the side from which the extent approaches it
    if (item_lower[zone][column][half] == 255 && item_lower[zone][column][1 - half] != 255)
      half = 1 - half;
    // an empty item is reached rather than missed, so that the extent spans it
    rising = half == 0;
    empty = item_lower[zone][column][half] > item_upper[zone][column][half];
    if (rising) begin
      goal = item_lower[zone][column][0] == 255 ? BAND_PITCH * band + BAND_BOTTOM + 4 : item_lower[zone][column][0];
      goal -= chance(empty ? 20 : 50);
      quiet = gap_level(band);
    end else begin
      goal = item_upper[zone][column][1] == 0 ? BAND_PITCH * band + BAND_BOTTOM + 24 : item_upper[zone][column][1];
      goal += chance(empty ? 20 : 50);
      quiet = gap_level(band + 1);
    end

    // other channels rest between bands
    for (int other = 0; other < CHANNELS; other++) begin
      int level = gap_level(random(ZONES + 1));
      for (int n = 0; n < samples; n++)
        probe_line[other][n] = level;
    end

    // taps of the slot, with b, c or the midpoint on the goal and nothing hit by the two segments before
    for (int attempt = 0; attempt < 200 && !placed; attempt++) begin
      int extreme = random(3);
      int toward = rising ? -1 : 1;
      int spread = chance(60) ? 4 : (rising ? goal - quiet : quiet - goal) + 1;
      int midpoint_goal;

      // b, c and the midpoint lie on the inner side of the goal, most often within three levels of it, where
      // the comparisons of an extent are closest. The free outer tap then sets the midpoint.
      b = goal + toward * random(spread);
      c = goal + toward * random(spread);
      midpoint_goal = goal + toward * random(spread);
      if (extreme == 0)
        b = goal;
      else if (extreme == 1)
        c = goal;
      else
        midpoint_goal = goal;
      a = chance(50) ? b + random_between(-3, 3) : goal + toward * random(spread);
      if (target == 1)
        a = b;
      d = c;
      if (target == last)
        a = 9 * b + 9 * c - d + 8 - 16 * midpoint_goal - random(16);
      else
        d = -a + 9 * b + 9 * c + 8 - 16 * midpoint_goal - random(16);
      if (a < 0 || a > 255 || b < 0 || b > 255 || c < 0 || c > 255 || d < 0 || d > 255)
        continue;
      for (int n = 0; n < samples; n++)
        probe_line[ch][n] = n < target - 1 ? quiet : d;
      if (target >= 2)
        probe_line[ch][target - 2] = a;
      probe_line[ch][target - 1] = b;
      probe_line[ch][target] = c;
      segment_extent(ch, target, last, low, high);
      if ((rising ? high : low) != goal)
        continue;
      if (segment_hits(ch, target - 1, last, offset) || segment_hits(ch, target - 2, last, offset))
        continue;
      placed = 1;
    end
    if (placed)
      probes_placed++;
    else
      probes_missed++;

    // samples past the record's end are not part of it
    if (ending == 1)
      for (int n = last + 1; n < samples; n++)
        probe_line[ch][n] = random(256);
    send_probe_record(offset, last_word + 1, ending);
  endtask

  // monotonic runs from a gap through several bands, on every channel, so that zones are hit in adjacent slots
  task automatic probe_ramps(int records);
    for (int r = 0; r < records; r++) begin
      int last_word = random(3);
      int ending = random(3);
      int offset = probe_offset(ending, last_word);
      int samples = SAMPLES * (last_word + 1);
      bit shared = chance(30);
      for (int ch = 0; ch < CHANNELS; ch++) begin
        int gap = random(ZONES + 1);
        int level = gap_level(gap);
        int first = random(samples);
        int step = random_between(8, 80);
        if (gap > ZONES / 2 ? chance(80) : chance(20))
          step = -step;
        for (int n = 0; n < samples; n++) begin
          int value = n < first ? level : level + step * (n - first + 1);
          probe_line[ch][n] = shared && ch > 0 ? probe_line[0][n] : value < 0 ? 0 : value > 255 ? 255 : value;
        end
      end
      send_probe_record(offset, last_word + 1, ending);
    end
  endtask

  task automatic test_slots();
    int rotation = random(CHANNELS);
    watchdog_cycles = 400000;
    master.stall_percent = 0;
    for (int load = 0; load < 3; load++) begin
      send_idle(LATENCY + 2);
      abort_record();
      wait_inactive();
      draw_bands(PROBE_FIRST_COLUMN);
      for (int z = 0; z < ZONES; z++)
        load_zone(z, PROBE_FIRST_COLUMN, COLUMNS - 1);

      // each zone must not intersect, its source turning through the four channels
      for (int phase = 0; phase < CHANNELS; phase++) begin
        send_idle(LATENCY + 2);

        // new items where records end, whose columns the probes cannot choose
        if (phase > 0) begin
          abort_record();
          wait_inactive();
          draw_bands(COLUMNS - 4);
          for (int z = 0; z < ZONES; z++)
            load_zone(z, COLUMNS - 4, COLUMNS - 1);
        end
        for (int z = 0; z < ZONES; z++)
          set_zone_cfg(z, MODE_MUST_NOT_INTERSECT, 2'(z + phase + rotation));
        set_enable(1);
        // slot -1 comes four times in a round, because it alone compares against the previous word's zone word
        for (int round = 0; round < 10; round++)
          for (int slot = -4; slot < SAMPLES; slot++)
            for (int z = 0; z < ZONES; z++)
              probe_slot(z, slot < 0 ? -1 : slot);
      end

      // masks at violations, with modes and sources drawn
      for (int phase = 0; phase < 3; phase++) begin
        send_idle(LATENCY + 2);
        for (int z = 0; z < ZONES; z++) begin
          int draw = random(20);
          set_zone_cfg(z, draw < 9 ? MODE_MUST_NOT_INTERSECT : draw < 17 ? MODE_MUST_INTERSECT : MODE_OFF,
                       2'(random(CHANNELS)));
        end
        probe_ramps(400);
      end
    end
    send_idle(LATENCY + 2);
    abort_record();
    $display("slot probes: %0d placed on an edge, %0d not", probes_placed, probes_missed);
  endtask

  // model vectors: the design against the model's events, and the bench's reference alongside
  logic [31:0] model_count [2];
  logic [31:0] model_config [9];
  logic [31:0] model_zones [4096];
  logic [527:0] model_words [MODEL_LINES];
  logic [79:0] model_events [MODEL_EVENTS];
  logic [EVENT_BITS-1:0] model_expected [longint];
  int model_matched = 0;

  function automatic bit model_file(string name);
    int handle = $fopen({"tests/cases/model/", name}, "r");
    if (handle == 0) begin
      fail($sformatf("model vector file tests/cases/model/%s not found", name));
      return 0;
    end
    $fclose(handle);
    return 1;
  endfunction

  task automatic test_model();
    int lines;
    int events;
    if (!model_file("count.mem") || !model_file("config.mem") || !model_file("zones.mem") ||
        !model_file("words.mem") || !model_file("events.mem"))
      return;
    $readmemh("tests/cases/model/count.mem", model_count);
    lines = model_count[0];
    events = model_count[1];
    if (lines <= 0 || lines > MODEL_LINES || events < 0 || events > MODEL_EVENTS) begin
      fail($sformatf("model vectors: %0d words and %0d events, beyond the bench's %0d and %0d", lines, events,
                     MODEL_LINES, MODEL_EVENTS));
      return;
    end
    watchdog_cycles = 200000 + 2 * longint'(lines);
    $readmemh("tests/cases/model/config.mem", model_config);
    $readmemh("tests/cases/model/zones.mem", model_zones);
    $readmemh("tests/cases/model/words.mem", model_words, 0, lines - 1);
    if (events > 0)
      $readmemh("tests/cases/model/events.mem", model_events, 0, events - 1);

    // settings and zones over the bus
    master.stall_percent = 0;
    write_checked(COLUMN, model_config[0]);
    for (int z = 0; z < ZONES; z++) begin
      write_checked(ZONE_CFG + 16'(4 * z), model_config[1 + z]);
      for (int c = 0; c < COLUMNS; c++)
        zone_write(z, c, model_zones[COLUMNS * z + c]);
    end
    set_enable(1);

    // line i is sampled at edge model_base + i
    clk_step();
    model_base = cycle + 1;
    model_last = model_base + lines + 16;
    for (int i = 0; i < events; i++) begin
      longint due = model_base + longint'(model_events[i][79:48]);
      if (model_expected.exists(due))
        fail($sformatf("model vectors: two events at cycle %0d", model_events[i][79:48]));
      model_expected[due] = model_events[i][47:0];
    end
    model_active = 1;
    for (int i = 0; i < lines; i++) begin
      smp_valid = model_words[i][527];
      smp_start = model_words[i][526];
      smp_offset = model_words[i][525:517];
      smp_data = model_words[i][511:0];
      clk_step();
    end
    smp_valid = 0;
    while (cycle < model_last)
      clk_step();
    model_active = 0;
    if (model_expected.size() != 0)
      fail($sformatf("%0d model events were never due", model_expected.size()));
    $display("model vectors: %0d words, %0d events, %0d matched", lines, events, model_matched);
  endtask

  function automatic void check_model_edge(longint clock_edge);
    logic [EVENT_BITS-1:0] reference_data;
    bit model_has = model_expected.exists(clock_edge);
    if (model_has && !evt_valid)
      fail($sformatf("model cycle %0d: missing event %s", clock_edge - model_base,
                     event_text(model_expected[clock_edge])));
    else if (!model_has && evt_valid)
      fail($sformatf("model cycle %0d: unexpected event %s", clock_edge - model_base, event_text(evt_data)));
    else if (model_has && evt_data !== model_expected[clock_edge])
      fail($sformatf("model cycle %0d: event %s, model %s", clock_edge - model_base, event_text(evt_data),
                     event_text(model_expected[clock_edge])));
    else if (model_has)
      model_matched++;
    if (model_has)
      model_expected.delete(clock_edge);
  endfunction

  // watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL: watchdog after %0d cycles in test %s", cycle, test);
      $finish;
    end

  task automatic finish_run();
    send_idle(LATENCY + 8);
    if (reference.pending_required() != 0)
      fail($sformatf("%0d expected events never came due", reference.pending_required()));
    errors += reference.bench_errors + master.protocol_errors;
    $display("records %0d, cut short %0d, events %0d (violation %0d, qualified %0d, not qualified %0d, optional %0d)",
             reference.records_opened, reference.records_cut_short, events_seen, reference.events_violation,
             reference.events_qualified, reference.events_unqualified, reference.events_optional);
    $display("longest zone access answer %0d axi cycles, longest refusal %0d", zone_answer_max, refuse_answer_max);
    if (test == "workload") begin
      measure_screens();
      if (screen_cycles == 0)
        fail("no screen of the workload was decided at its last sample");
      if (reference.events_violation == 0 || reference.events_qualified == 0)
        fail("the workload gave no violation or no qualified screen");
      $display("FIGURE screen_cycles %0d", screen_cycles);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE workload_start_ns %0.3f", workload_start_ns);
      $display("FIGURE workload_end_ns %0.3f", workload_end_ns);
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
    reset_registers();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 12.121;
    random_state = 64'(seed) * 64'h9E37_79B9_7F4A_7C15 + 64'h1234_5678;
    period_ps = longint'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    drive_ns = period_ps / 8 / 1000.0;
    reset_ns = period_ps / 4 / 1000.0;
    sample_ns = period_ps * SAMPLE_SIXTEENTHS / 16 / 1000.0;
    late_ns = (period_ps * 31 / 32 - period_ps * SAMPLE_SIXTEENTHS / 16) / 1000.0;
    master.configure(drive_ns, sample_ns, late_ns, random_state ^ 64'h5555);
    draw_waves();

    // clocks from one source: axi_clk rises with every other clk rising edge
    fork
      forever begin
        #((period_ps - high_ps) / 1000.0);
        cycle++;
        late_sample = 0;
        master.late_sample = 0;
        last_rise_ns = $realtime;
        clk = 1;
        axi_clk = !axi_clk;
        #(high_ps / 1000.0);
        clk = 0;
      end
    join_none

    $display("test %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    start_up(test == "resets");
    case (test)
      "workload": test_workload();
      "records": test_records();
      "long": test_long();
      "access": test_access();
      "resets": test_resets();
      "sweep": test_sweep();
      "slots": test_slots();
      "model": test_model();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end
endmodule
