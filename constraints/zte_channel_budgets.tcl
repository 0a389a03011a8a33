# port budgets of zte_channel: direction, ports, max and min delay outside the partition in ns
# Delays count from the mean clock arrival at the partition's registers, and serve all four instances.
set channel_budgets {
  input  {smp_data[*]}   5.8  0.0
  input  smp_valid       7.5  0.0
  input  smp_start       7.5  0.0
  input  {rec_last[*]}   4.0  0.3
  input  {zone_data[*]}  5.5  0.3
  input  rst_n           6.0  0.0
  input  scan_en         6.0  0.0
  input  {scan_in[*]}    6.0  0.0
  output {res_hit[*]}    6.0  0.0
  output {res_first[*]}  6.0  0.0
  output {scan_out[*]}   6.0  0.0
}
