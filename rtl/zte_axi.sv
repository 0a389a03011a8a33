module zte_axi
  import zte_pkg::*;
(
  input  logic                                axi_clk,
  input  logic                                axi_srst_n,
  input  logic                                axi_arst_n,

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

  input  logic                                core_in_reset,
  input  logic                                core_active,

  output logic                                cfg_enable,
  output logic                                cfg_abort,
  output logic [9:0]                          cfg_half_words,
  output logic [2*ZONES-1:0]                  cfg_mode,
  output logic [2*ZONES-1:0]                  cfg_source,

  output logic                                zone_req,
  output logic                                zone_write,
  output logic [2:0]                          zone_sel,
  output logic [COLUMN_BITS-1:0]              zone_column,
  output logic [ZONE_WORD_BITS-1:0]           zone_wdata,
  output logic [3:0]                          zone_wmask,
  input  logic                                zone_ack,
  input  logic [ZONE_WORD_BITS-1:0]           zone_rdata
);

  // register map
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [15:0] COLUMN_ADDRESS = 16'h0008;
  localparam logic [15:0] PARAM_ADDRESS = 16'h000C;
  localparam logic [15:0] ZONE_CFG_ADDRESS = 16'h0040;
  localparam logic [31:0] COLUMN_LIMIT = 32'd4096;
  localparam logic [1:0] MODE_REFUSED = 2'd3;

  // responses
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  logic                                          idle;
  logic                                          write_waiting;
  logic                                          write_ready;
  logic                                          read_ready;
  logic                                          write_accepted;
  logic                                          read_accepted;
  logic                                          accepted;

  logic [15:2]                                   request_address;
  logic [31:0]                                   request_data;
  logic [3:0]                                    request_strobe;
  logic                                          request_write;

  logic                                          control_selected;
  logic                                          status_selected;
  logic                                          column_selected;
  logic                                          param_selected;
  logic [ZONES-1:0]                              zone_cfg_selected;
  logic                                          zone_memory_selected;
  logic                                          mapped;

  logic [31:0]                                   column_value;
  logic [31:0]                                   column_written;
  logic                                          column_legal;
  logic                                          mode_legal;
  logic                                          write_refused;
  logic                                          refused;
  logic                                          zone_allowed;
  logic                                          zone_start;
  logic                                          zone_done;
  logic                                          answer;
  logic [31:0]                                   register_data;

  logic                                          bvalid;
  logic                                          rvalid;
  logic [1:0]                                    response;

  // request selection and capture
  // A new request also waits for zone_ack to fall, so zone_req never rises against the
  // acknowledge of the previous zone access.
  assign idle = !(write_ready || read_ready || zone_req || bvalid || rvalid || zone_ack);
  assign write_waiting = s_axi_awvalid && s_axi_wvalid;

  // The request is captured on the edge that raises the ready signals, one edge before the
  // handshake, which is safe because AXI holds the payload stable while valid waits for ready.
  always_ff @(posedge axi_clk) begin
    if (!axi_srst_n) begin
      request_address <= '0;
      request_data <= '0;
      request_strobe <= '0;
      request_write <= 1'b0;
    end else if (idle) begin
      request_address <= write_waiting ? s_axi_awaddr[15:2] : s_axi_araddr[15:2];
      request_data <= s_axi_wdata;
      request_strobe <= s_axi_wstrb;
      request_write <= write_waiting;
    end
  end

  // address decode
  assign control_selected = request_address == CONTROL_ADDRESS[15:2];
  assign status_selected = request_address == STATUS_ADDRESS[15:2];
  assign column_selected = request_address == COLUMN_ADDRESS[15:2];
  assign param_selected = request_address == PARAM_ADDRESS[15:2];
  assign zone_memory_selected = request_address[15] && (request_address[14:11] < 4'(ZONES));

  for (genvar z = 0; z < ZONES; z++) begin : g_zone_cfg_select
    localparam logic [15:0] ADDRESS = ZONE_CFG_ADDRESS + 16'(4 * z);

    assign zone_cfg_selected[z] = request_address == ADDRESS[15:2];
  end

  assign mapped = control_selected || status_selected || column_selected || param_selected
                  || (|zone_cfg_selected) || zone_memory_selected;

  // write value checks after byte strobes
  assign column_value = {19'd0, cfg_half_words, 3'd0};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      column_written[8*i +: 8] = request_strobe[i] ? request_data[8*i +: 8] : column_value[8*i +: 8];
    end
  end

  assign column_legal = (column_written[2:0] == 3'd0) && (column_written != 32'd0)
                        && (column_written <= COLUMN_LIMIT);
  assign mode_legal = !request_strobe[0] || (request_data[1:0] != MODE_REFUSED);

  // responses and zone handshake
  // A transfer counts only at an edge at which its valid signals and the ready signals at the ports are high.
  // The ports' ready falls with axi_rst_n, so a master that resets on its own clock edge, and still shows valid
  // at the first edge of the reset, has no transfer taken there either.
  assign write_accepted = s_axi_awready && s_axi_awvalid && s_axi_wvalid;
  assign read_accepted = s_axi_arready && s_axi_arvalid;
  assign accepted = write_accepted || read_accepted;
  assign zone_allowed = !cfg_enable && !core_active && !core_in_reset;
  assign zone_start = accepted && zone_memory_selected && zone_allowed;
  assign zone_done = zone_req && (zone_ack || core_in_reset);
  assign answer = (accepted && !zone_start) || zone_done;
  assign write_refused = status_selected || param_selected || (column_selected && !column_legal)
                         || ((|zone_cfg_selected) && !mode_legal);
  assign refused = (zone_memory_selected && !zone_allowed) || (request_write && write_refused);

  // zone_ack is tested before core_in_reset, so an access that the core finished is answered OKAY
  always_ff @(posedge axi_clk) begin
    if (!axi_srst_n) begin
      write_ready <= 1'b0;
      read_ready <= 1'b0;
      zone_req <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      response <= RESP_OKAY;
    end else begin
      write_ready <= idle && write_waiting;
      read_ready <= idle && !write_waiting && s_axi_arvalid;
      zone_req <= zone_start || (zone_req && !zone_ack && !core_in_reset);
      bvalid <= (answer && request_write) || (bvalid && !s_axi_bready);
      rvalid <= (answer && !request_write) || (rvalid && !s_axi_rready);
      if (accepted) begin
        response <= !mapped ? RESP_DECERR : refused ? RESP_SLVERR : RESP_OKAY;
      end else if (zone_req) begin
        response <= zone_ack ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  // settings registers
  always_ff @(posedge axi_clk) begin
    if (!axi_srst_n) begin
      cfg_enable <= 1'b0;
      cfg_abort <= 1'b0;
      cfg_half_words <= 10'd1;
    end else begin
      if (write_accepted && control_selected && request_strobe[0]) begin
        cfg_enable <= request_data[0];
      end
      cfg_abort <= write_accepted && control_selected && request_strobe[0]
                   && request_data[1] && !request_data[0];
      if (write_accepted && column_selected && column_legal) begin
        cfg_half_words <= column_written[12:3];
      end
    end
  end

  for (genvar z = 0; z < ZONES; z++) begin : g_zone_cfg
    always_ff @(posedge axi_clk) begin
      if (!axi_srst_n) begin
        cfg_mode[2*z +: 2] <= MODE_OFF;
        cfg_source[2*z +: 2] <= 2'd0;
      end else if (write_accepted && zone_cfg_selected[z] && request_strobe[0] && mode_legal) begin
        cfg_mode[2*z +: 2] <= request_data[1:0];
        cfg_source[2*z +: 2] <= request_data[5:4];
      end
    end
  end

  // read data
  always_comb begin
    register_data = '0;
    if (control_selected) begin
      register_data[0] = cfg_enable;
    end
    if (status_selected) begin
      register_data[1:0] = {!core_in_reset, core_active};
    end
    if (column_selected) begin
      register_data = column_value;
    end
    if (param_selected) begin
      register_data[3:0] = 4'(ZONES);
    end
    for (int z = 0; z < ZONES; z++) begin
      if (zone_cfg_selected[z]) begin
        register_data[5:0] = {cfg_source[2*z +: 2], 2'b00, cfg_mode[2*z +: 2]};
      end
    end
  end

  // A zone read loads zeros at acceptance, so a refused one or one lost to a core reset returns 0.
  always_ff @(posedge axi_clk) begin
    if (!axi_srst_n) begin
      s_axi_rdata <= '0;
    end else if (read_accepted) begin
      s_axi_rdata <= register_data;
    end else if (zone_req && zone_ack) begin
      s_axi_rdata <= zone_rdata;
    end
  end

  // bus outputs
  // The handshake outputs are gated by axi_arst_n, which falls with axi_rst_n and rises with the synchronous
  // reset, so no ready or response is shown from the fall of axi_rst_n to the first edge after its release.
  assign s_axi_awready = write_ready && axi_arst_n;
  assign s_axi_wready = write_ready && axi_arst_n;
  assign s_axi_arready = read_ready && axi_arst_n;
  assign s_axi_bvalid = bvalid && axi_arst_n;
  assign s_axi_rvalid = rvalid && axi_arst_n;
  assign s_axi_bresp = response;
  assign s_axi_rresp = response;

  // zone access request
  assign zone_write = request_write;
  assign zone_sel = request_address[13:11];
  assign zone_column = request_address[10:2];
  assign zone_wdata = request_data;
  assign zone_wmask = request_strobe;

endmodule
