# port budgets of zte_channel: direction, ports, max and min delay outside the partition in ns
# Delays count from the mean clock arrival at the partition's registers, and serve all four instances.
set channel_budgets {
  input  {smp_data[*]}   6.0  -0.2
  input  smp_valid       8.5   0.25
  input  smp_start       8.5   0.25
  input  {rec_last[*]}   6.0   0.2
  input  {zone_data[*]}  7.5   0.2
  input  rst_n           6.0  -0.25
  input  scan_en         6.0   0.0
  input  {scan_in[*]}    8.4   0.0
  output {res_hit[*]}    7.0   0.0
  output {res_first[*]}  7.0   0.0
  output {scan_out[*]}   7.5   0.0
}

# scan ports in mode shift, in place of their entries above
set channel_shift_budgets {
  input  scan_en         16.0  0.0
  input  {scan_in[*]}    16.0  0.0
  output {scan_out[*]}   16.0  0.0
}
