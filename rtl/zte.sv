module zte
  import zte_pkg::*;
(
  input  logic                                clk,
  input  logic                                axi_clk,
  input  logic                                rst_n,
  input  logic                                axi_rst_n,

  input  logic                                smp_valid,
  input  logic                                smp_start,
  input  logic [COLUMN_BITS-1:0]              smp_offset,
  input  logic [CHANNELS*WORD_BITS-1:0]       smp_data,

  output logic                                evt_valid,
  output logic [EVENT_BITS-1:0]               evt_data,

  input  logic [15:0]                         s_axi_awaddr,
  input  logic                                s_axi_awvalid,
  output logic                                s_axi_awready,
  input  logic [31:0]                         s_axi_wdata,
  input  logic [3:0]                          s_axi_wstrb,
  input  logic                                s_axi_wvalid,
  output logic                                s_axi_wready,
  output logic [1:0]                          s_axi_bresp,
  output logic                                s_axi_bvalid,
  input  logic                                s_axi_bready,
  input  logic [15:0]                         s_axi_araddr,
  input  logic                                s_axi_arvalid,
  output logic                                s_axi_arready,
  output logic [31:0]                         s_axi_rdata,
  output logic [1:0]                          s_axi_rresp,
  output logic                                s_axi_rvalid,
  input  logic                                s_axi_rready,

  input  logic                                scan_en,
  input  logic                                test_mode,
  input  logic [SCAN_CHAINS-1:0]              scan_in,
  output logic [SCAN_CHAINS-1:0]              scan_out
);

  logic                               core_arst_n;
  logic                               core_srst_n;
  logic                               axi_srst_n;
  logic                               axi_arst_n;
  logic                               axi_ready;
  logic                               core_ready;

  logic                               cfg_enable;
  logic                               cfg_abort;
  logic [COLUMN_BITS:0]               cfg_half_words;
  logic [2*ZONES-1:0]                 cfg_mode;
  logic [2*ZONES-1:0]                 cfg_source;
  logic                               zone_req;
  logic                               zone_write;
  logic [2:0]                         zone_sel;
  logic [COLUMN_BITS-1:0]             zone_column;
  logic [ZONE_WORD_BITS-1:0]          zone_wdata;
  logic [ZONE_WORD_BITS/8-1:0]        zone_wmask;
  logic                               zone_ack;
  logic [ZONE_WORD_BITS-1:0]          zone_rdata;

  logic                               lower_read;
  logic [COLUMN_BITS-1:0]             lower_column;
  logic                               upper_read;
  logic [COLUMN_BITS-1:0]             upper_column;
  logic [1:0]                         rec_last;
  logic                               record_start;
  logic                               record_kill;
  logic                               active;

  logic [ZONES-1:0]                   select_0;
  logic                               write_0;
  logic [ZONE_WORD_BITS/8-1:0]        mask_0;
  logic [COLUMN_BITS-1:0]             address_0;
  logic [ZONE_WORD_BITS-1:0]          data_in_0;
  logic [ZONES-1:0][ZONE_WORD_BITS-1:0] upper_words;
  logic [ZONES*ZONE_DATA_BITS-1:0]    zone_data;

  logic                               word_valid;
  logic                               word_start;
  logic [1:0]                         word_last;
  logic                               word_kill;
  logic [2*ZONES-1:0]                 word_mode;
  logic [2*ZONES-1:0]                 word_source;

  logic [CHANNELS*ZONES-1:0]          channel_hit;
  logic [CHANNELS*ZONES*SLOT_BITS-1:0] channel_first;

  // the datapath takes the asynchronous core reset, while registers at the SRAM pins and those read on
  // axi_clk take the synchronous resets, so that a reset near an edge cannot corrupt a write or a crossing.
  // The synchronous reset follows the asynchronous one by two edges, so the partitions always leave reset
  // before the column logic and never miss a word that the top accepts.
  zte_reset_sync u_core_reset (
    .clk          (clk),
    .test_mode    (test_mode),
    .reset_n      (rst_n),
    .sync_reset_n (core_arst_n)
  );

  zte_sync u_core_sync_reset (
    .clk       (clk),
    .test_mode (test_mode),
    .level_in  (core_arst_n),
    .level_out (core_srst_n)
  );

  zte_sync u_axi_sync_reset (
    .clk       (axi_clk),
    .test_mode (test_mode),
    .level_in  (axi_rst_n),
    .level_out (axi_srst_n)
  );

  // the AXI reset asserted asynchronously and released with axi_srst_n, for the bus handshake
  zte_reset_sync u_axi_reset (
    .clk          (axi_clk),
    .test_mode    (test_mode),
    .reset_n      (axi_rst_n),
    .sync_reset_n (axi_arst_n)
  );

  // each domain's view of the other's reset
  zte_sync u_axi_ready (
    .clk       (clk),
    .test_mode (test_mode),
    .level_in  (axi_srst_n),
    .level_out (axi_ready)
  );

  zte_sync u_core_ready (
    .clk       (axi_clk),
    .test_mode (test_mode),
    .level_in  (core_srst_n),
    .level_out (core_ready)
  );

  // registers and zone access port
  zte_axi u_axi (
    .axi_clk        (axi_clk),
    .axi_srst_n     (axi_srst_n),
    .axi_arst_n     (axi_arst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .core_in_reset  (!core_ready),
    .core_active    (active),
    .cfg_enable     (cfg_enable),
    .cfg_abort      (cfg_abort),
    .cfg_half_words (cfg_half_words),
    .cfg_mode       (cfg_mode),
    .cfg_source     (cfg_source),
    .zone_req       (zone_req),
    .zone_write     (zone_write),
    .zone_sel       (zone_sel),
    .zone_column    (zone_column),
    .zone_wdata     (zone_wdata),
    .zone_wmask     (zone_wmask),
    .zone_ack       (zone_ack),
    .zone_rdata     (zone_rdata)
  );

  // column addressing and record state
  zte_column u_column (
    .clk            (clk),
    .srst_n         (core_srst_n),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid),
    .smp_start      (smp_start),
    .smp_offset     (smp_offset),
    .cfg_enable     (cfg_enable),
    .cfg_half_words (cfg_half_words),
    .cfg_abort      (cfg_abort),
    .lower_read     (lower_read),
    .lower_column   (lower_column),
    .upper_read     (upper_read),
    .upper_column   (upper_column),
    .rec_last       (rec_last),
    .record_start   (record_start),
    .record_kill    (record_kill),
    .active         (active)
  );

  zte_zone_access u_zone_access (
    .clk           (clk),
    .srst_n        (core_srst_n),
    .axi_ready     (axi_ready),
    .zone_req      (zone_req),
    .zone_write    (zone_write),
    .zone_sel      (zone_sel),
    .zone_column   (zone_column),
    .zone_wdata    (zone_wdata),
    .zone_wmask    (zone_wmask),
    .zone_ack      (zone_ack),
    .zone_rdata    (zone_rdata),
    .record_read   (upper_read),
    .record_column (upper_column),
    .upper_words   (upper_words),
    .select_0      (select_0),
    .write_0       (write_0),
    .mask_0        (mask_0),
    .address_0     (address_0),
    .data_in_0     (data_in_0)
  );

  // zone memories and their read registers
  for (genvar z = 0; z < ZONES; z++) begin : zone
    logic [ZONE_WORD_BITS-1:0] data_out_0;
    logic [ZONE_WORD_BITS-1:0] data_out_1;
    logic [ZONE_WORD_BITS-1:0] lower_word;

    zte_zone_ram u_zone_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .select_0   (select_0[z]),
      .write_0    (write_0),
      .mask_0     (mask_0),
      .address_0  (address_0),
      .data_in_0  (data_in_0),
      .data_out_0 (data_out_0),
      .select_1   (lower_read),
      .address_1  (lower_column),
      .data_out_1 (data_out_1)
    );

    zte_zone_read u_zone_read (
      .clk        (clk),
      .scan_en    (scan_en),
      .select_0   (select_0[z]),
      .write_0    (write_0),
      .select_1   (lower_read),
      .data_out_0 (data_out_0),
      .data_out_1 (data_out_1),
      .upper_word (upper_words[z]),
      .lower_word (lower_word)
    );

    assign zone_data[z*ZONE_DATA_BITS +: ZONE_DATA_BITS] = {upper_words[z], lower_word};
  end

  // word flags and settings to the zone combine
  zte_delay_line u_delay_line (
    .clk          (clk),
    .arst_n       (core_arst_n),
    .scan_en      (scan_en),
    .smp_valid    (smp_valid),
    .smp_start    (smp_start),
    .cfg_mode     (cfg_mode),
    .cfg_source   (cfg_source),
    .record_word  (lower_read),
    .record_start (record_start),
    .record_kill  (record_kill),
    .rec_last     (rec_last),
    .word_valid   (word_valid),
    .word_start   (word_start),
    .word_last    (word_last),
    .word_kill    (word_kill),
    .word_mode    (word_mode),
    .word_source  (word_source)
  );

  // channel partitions
  zte_channel u_channel_0 (
    .clk       (clk),
    .rst_n     (core_arst_n),
    .smp_data  (smp_data[0*WORD_BITS +: WORD_BITS]),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .rec_last  (rec_last),
    .zone_data (zone_data),
    .res_hit   (channel_hit[0*ZONES +: ZONES]),
    .res_first (channel_first[0*ZONES*SLOT_BITS +: ZONES*SLOT_BITS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[0*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out  (scan_out[0*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS])
  );

  zte_channel u_channel_1 (
    .clk       (clk),
    .rst_n     (core_arst_n),
    .smp_data  (smp_data[1*WORD_BITS +: WORD_BITS]),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .rec_last  (rec_last),
    .zone_data (zone_data),
    .res_hit   (channel_hit[1*ZONES +: ZONES]),
    .res_first (channel_first[1*ZONES*SLOT_BITS +: ZONES*SLOT_BITS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[1*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out  (scan_out[1*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS])
  );

  zte_channel u_channel_2 (
    .clk       (clk),
    .rst_n     (core_arst_n),
    .smp_data  (smp_data[2*WORD_BITS +: WORD_BITS]),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .rec_last  (rec_last),
    .zone_data (zone_data),
    .res_hit   (channel_hit[2*ZONES +: ZONES]),
    .res_first (channel_first[2*ZONES*SLOT_BITS +: ZONES*SLOT_BITS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[2*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out  (scan_out[2*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS])
  );

  zte_channel u_channel_3 (
    .clk       (clk),
    .rst_n     (core_arst_n),
    .smp_data  (smp_data[3*WORD_BITS +: WORD_BITS]),
    .smp_valid (smp_valid),
    .smp_start (smp_start),
    .rec_last  (rec_last),
    .zone_data (zone_data),
    .res_hit   (channel_hit[3*ZONES +: ZONES]),
    .res_first (channel_first[3*ZONES*SLOT_BITS +: ZONES*SLOT_BITS]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS]),
    .scan_out  (scan_out[3*CHANNEL_SCAN_CHAINS +: CHANNEL_SCAN_CHAINS])
  );

  // zone combine and trigger event
  zte_combine u_combine (
    .clk           (clk),
    .arst_n        (core_arst_n),
    .scan_en       (scan_en),
    .channel_hit   (channel_hit),
    .channel_first (channel_first),
    .word_valid    (word_valid),
    .word_start    (word_start),
    .word_last     (word_last),
    .word_kill     (word_kill),
    .word_mode     (word_mode),
    .word_source   (word_source),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data)
  );

  // the top's own chains are stitched after synthesis
  assign scan_out[SCAN_CHAINS-1:CHANNELS*CHANNEL_SCAN_CHAINS] = '0;

endmodule
