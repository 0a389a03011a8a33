include = "signoff/zte.limits.toml"
design = "design.json"
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/zte/results/sky130hd/zte/base/1_2_yosys.v"
odb = "build/zte/results/sky130hd/zte/trim/6_final.odb"
gds = "build/zte/results/sky130hd/zte/trim/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/zte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/zte_shift.sdc"]

# port budgets the locked limits leave to the implementation: scan ports in both modes, and the functional ports
# as the shift mode's SDC keeps them
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "smp_*"
modes = ["shift"]
input_ns = [0.0, 4.8]

[[timing.port]]
name = "evt_*"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 12.1]
output_ns = [0.0, 12.1]

# zone memories, with the flow's run-time views
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
lib = { typical = "build/kit/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib" }
gds = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds"

# channel partition, placed four times
[[macro]]
name = "zte_channel"
lef = "build/zte_channel/results/sky130hd/zte_channel/eco/zte_channel.lef"
gds = "build/zte_channel/results/sky130hd/zte_channel/eco/6_final.gds"
lib = { slow = "build/zte_channel/results/sky130hd/zte_channel/eco/zte_channel_slow.lib", typical = "build/zte_channel/results/sky130hd/zte_channel/eco/zte_channel_typical.lib", fast = "build/zte_channel/results/sky130hd/zte_channel/eco/zte_channel_fast.lib" }

[[timing.macro_pin]]
name = ["zone*.u_zone_ram.u_sram/addr0*", "zone*.u_zone_ram.u_sram/addr1*", "zone*.u_zone_ram.u_sram/wmask0*"]
reason = "the SRAM's Liberty asks 0.04 ns of slew at its address and mask pins, which no kit cell drives; the SDC's limit holds them instead"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through the two-stage reset synchronizer u_core_reset"

[[crossing]]
scheme = "synchroniser"
from = ["axi_rst_n"]
to = ["u_axi_sync_reset.*"]
modes = ["func"]
reason = "the AXI reset is sampled by the two-stage synchronizer u_axi_sync_reset and taken as a synchronous reset on axi_clk"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
to = ["u_axi_reset.*"]
modes = ["func"]
reason = "the AXI reset is also asserted asynchronously and released through the two-stage reset synchronizer u_axi_reset, whose output gates the bus handshake outputs and the slave's acceptance, the exception in the specification's section Reset scheme"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_rst_n"]
modes = ["shift"]
reason = "test_mode takes the synchronizers out of the reset path, so the reset ports reach the registers directly; the tester holds them inactive while the chains shift"

# constant and unread ports
[[allow]]
what = "constant_output"
names = ["evt_data[21]", "evt_data[22]", "evt_data[23]", "evt_data[24]", "evt_data[25]", "evt_data[26]", "evt_data[27]", "evt_data[28]", "evt_data[29]", "evt_data[30]", "evt_data[38]", "evt_data[46]"]
reason = "with seven zones, mask bit 7 of the hit and violation masks and position bits 30 to 21 read 0, as the interface specifies"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the slave ignores byte address bits 1 and 0, as the interface specifies"

# scan
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the top's chains 16 to 19 after global placement"
