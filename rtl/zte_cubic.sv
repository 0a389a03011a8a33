module zte_cubic
  import zte_pkg::*;
(
  input  logic [SAMPLE_BITS:0]   inner_sum,
  input  logic [SAMPLE_BITS:0]   outer_sum,
  output logic [SAMPLE_BITS-1:0] midpoint
);

  localparam int TOTAL_BITS = SAMPLE_BITS + 6;

  logic [TOTAL_BITS-1:0] inner_wide;
  logic [TOTAL_BITS-1:0] outer_wide;
  logic [TOTAL_BITS-1:0] total;
  logic                  below_zero;
  logic                  above_full;

  // 9 (b + c) - (a + d) + 8, with 9x as 8x + x
  assign inner_wide = TOTAL_BITS'(inner_sum);
  assign outer_wide = TOTAL_BITS'(outer_sum);
  assign total = (inner_wide << 3) + inner_wide - outer_wide + TOTAL_BITS'(8);

  // divide by 16 toward minus infinity and clamp
  assign below_zero = total[TOTAL_BITS-1];
  assign above_full = total[TOTAL_BITS-2];
  assign midpoint = below_zero ? '0 : above_full ? '1 : total[SAMPLE_BITS+3:4];

endmodule
