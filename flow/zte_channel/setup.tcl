# tie cells
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it keeps one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# scan enable
# The flow leaves scan_en free, so that repair buffers its fanout and times the shift paths as well. The sign-off
# modes hold it by case analysis.
unset_case_analysis [get_ports scan_en]

# fanout
# Repair keeps every net to 32 loads. scan_en's tree otherwise ends in branches of up to 181 scan enables on one
# buf_16, which met the slew limit with estimated parasitics and missed it (1.752 ns against 1.5 at ss) once
# extracted, because such a branch spans most of the partition's height.
set_max_fanout 32 [current_design]
