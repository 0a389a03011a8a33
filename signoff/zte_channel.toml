include = "signoff/zte_channel.limits.toml"
design = "designs/zte_channel.json"

[files]
synth = "build/zte_channel/results/sky130hd/zte_channel/base/1_2_yosys.v"
odb = "build/zte_channel/results/sky130hd/zte_channel/eco/6_final.odb"
gds = "build/zte_channel/results/sky130hd/zte_channel/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zte_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zte_channel_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after global placement"

# port budgets, as in the partition's budget table
[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20

[[timing.port]]
name = "smp_data*"
input_ns = [-0.2, 6.0]

[[timing.port]]
name = "smp_valid"
input_ns = [0.25, 8.5]

[[timing.port]]
name = "smp_start"
input_ns = [0.25, 8.5]

[[timing.port]]
name = "rec_last*"
input_ns = [0.2, 6.0]

[[timing.port]]
name = "zone_data*"
input_ns = [0.2, 7.5]

[[timing.port]]
name = "rst_n"
input_ns = [-0.25, 6.0]

[[timing.port]]
name = "res_*"
output_ns = [0.0, 7.0]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 8.4]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 16.0]
