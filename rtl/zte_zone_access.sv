module zte_zone_access
  import zte_pkg::*;
(
  input  logic                        clk,
  input  logic                        srst_n,
  input  logic                        axi_ready,

  input  logic                        zone_req,
  input  logic                        zone_write,
  input  logic [2:0]                  zone_sel,
  input  logic [COLUMN_BITS-1:0]      zone_column,
  input  logic [ZONE_WORD_BITS-1:0]   zone_wdata,
  input  logic [ZONE_WORD_BITS/8-1:0] zone_wmask,
  output logic                        zone_ack,
  output logic [ZONE_WORD_BITS-1:0]   zone_rdata,

  input  logic                        record_read,
  input  logic [COLUMN_BITS-1:0]      record_column,
  input  logic [ZONES-1:0][ZONE_WORD_BITS-1:0] upper_words,

  output logic [ZONES-1:0]            select_0,
  output logic                        write_0,
  output logic [ZONE_WORD_BITS/8-1:0] mask_0,
  output logic [COLUMN_BITS-1:0]      address_0,
  output logic [ZONE_WORD_BITS-1:0]   data_in_0
);

  logic launch;
  logic read_pending;

  // one access for each request, never while either side is in reset
  assign launch = zone_req & !zone_ack & !read_pending & axi_ready & srst_n;

  // port 0 serves the upper column during records
  for (genvar z = 0; z < ZONES; z++) begin : zone
    assign select_0[z] = record_read | (launch & (zone_sel == z));
  end

  assign write_0 = launch & zone_write;
  assign mask_0 = zone_wmask;
  assign address_0 = launch ? zone_column : record_column;
  assign data_in_0 = zone_wdata;

  // a write is done when the macro captures it, a read when its data is registered.
  // zone_ack falls only with zone_req, so an access finished before a core reset is still answered.
  always_ff @(posedge clk) begin
    read_pending <= launch & !zone_write;
    zone_ack <= zone_req & (zone_ack | read_pending | write_0);
  end

  always_comb begin
    zone_rdata = '0;
    for (int z = 0; z < ZONES; z++) begin
      if (zone_sel == z[2:0]) begin
        zone_rdata = upper_words[z];
      end
    end
  end

endmodule
