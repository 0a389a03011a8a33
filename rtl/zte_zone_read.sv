module zte_zone_read
  import zte_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,

  input  logic                      select_0,
  input  logic                      write_0,
  input  logic                      select_1,
  input  logic [ZONE_WORD_BITS-1:0] data_out_0,
  input  logic [ZONE_WORD_BITS-1:0] data_out_1,

  output logic [ZONE_WORD_BITS-1:0] upper_word,
  output logic [ZONE_WORD_BITS-1:0] lower_word
);

  logic upper_read;
  logic lower_read;
  logic upper_clk;
  logic lower_clk;

  // reads captured by the macro at this edge
  always_ff @(posedge clk) begin
    upper_read <= select_0 & !write_0;
    lower_read <= select_1;
  end

  // read data, loaded only after a read because the outputs are unknown otherwise
  zte_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (upper_read),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  zte_clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (lower_read),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_word <= data_out_0;
  end

  always_ff @(posedge lower_clk) begin
    lower_word <= data_out_1;
  end

endmodule
