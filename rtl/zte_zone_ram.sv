module zte_zone_ram
  import zte_pkg::*;
(
  input  logic                        clk,
  input  logic                        scan_en,

  input  logic                        select_0,
  input  logic                        write_0,
  input  logic [ZONE_WORD_BITS/8-1:0] mask_0,
  input  logic [COLUMN_BITS-1:0]      address_0,
  input  logic [ZONE_WORD_BITS-1:0]   data_in_0,
  output logic [ZONE_WORD_BITS-1:0]   data_out_0,

  input  logic                        select_1,
  input  logic [COLUMN_BITS-1:0]      address_1,
  output logic [ZONE_WORD_BITS-1:0]   data_out_1
);

  logic chip_select_0_n;
  logic chip_select_1_n;

  // both ports deselected during scan shift
  assign chip_select_0_n = !select_0 | scan_en;
  assign chip_select_1_n = !select_1 | scan_en;

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (chip_select_0_n),
    .web0   (!write_0),
    .wmask0 (mask_0),
    .addr0  (address_0),
    .din0   (data_in_0),
    .dout0  (data_out_0),
    .clk1   (clk),
    .csb1   (chip_select_1_n),
    .addr1  (address_1),
    .dout1  (data_out_1)
  );

endmodule
