module zte_extent
  import zte_pkg::*;
(
  input  logic [SAMPLE_BITS-1:0] sample_early,
  input  logic [SAMPLE_BITS-1:0] sample_late,
  input  logic [SAMPLE_BITS-1:0] midpoint,
  output logic [SAMPLE_BITS-1:0] lower,
  output logic [SAMPLE_BITS-1:0] upper
);

  logic early_not_above_late;
  logic early_not_above_midpoint;
  logic late_not_above_midpoint;

  // three comparisons in parallel
  assign early_not_above_late = sample_early <= sample_late;
  assign early_not_above_midpoint = sample_early <= midpoint;
  assign late_not_above_midpoint = sample_late <= midpoint;

  // minimum and maximum of three
  assign lower = (early_not_above_late && early_not_above_midpoint) ? sample_early
               : late_not_above_midpoint ? sample_late
               : midpoint;
  assign upper = (!early_not_above_late && !early_not_above_midpoint) ? sample_early
               : late_not_above_midpoint ? midpoint
               : sample_late;

endmodule
