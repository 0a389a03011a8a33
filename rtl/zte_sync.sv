module zte_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic level_in,
  output logic level_out
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk) begin
    first_stage <= level_in;
    second_stage <= first_stage;
  end

  assign level_out = test_mode ? level_in : second_stage;

endmodule
