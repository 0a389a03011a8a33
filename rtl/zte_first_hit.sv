module zte_first_hit
  import zte_pkg::*;
(
  input  logic [SLOTS-1:0]     hit,
  output logic                 any,
  output logic [SLOT_BITS-1:0] first
);

  assign any = |hit;

  // lowest hitting slot, counted from slot -1
  always_comb begin
    first = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (hit[i]) begin
        first = SLOT_BITS'(i);
      end
    end
  end

endmodule
