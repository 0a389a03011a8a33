# tie cells
# A conb_1 that abuts some cells (o21ai_0, and3_1) breaks npc.2, so it keeps one site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# scan enable, free so that repair buffers it and times the shift paths
unset_case_analysis [get_ports scan_en]

# fanout
# Without this limit scan_en ended in branches of up to 181 loads on one buf_16, which missed the slew limit once
# extracted (1.752 ns against 1.5 at ss).
set_max_fanout 32 [current_design]
