export DESIGN_NAME = zte_channel
export PLATFORM = sky130hd

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIB)
export FAST_LIB_FILES = $(KIT_FAST_LIB)

# synthesis
include flow/zte_channel/sources.mk
export VERILOG_FILES = $(CHANNEL_RTL)
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/zte_channel_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 12121
export ABC_AREA = 1
export ADDER_MAP_FILE :=
# Yosys's own abc pass runs ahead of the flow's area script. The compare array then takes 131,000 um2 in
# 19,600 cells, against 165,000 um2 in 27,500 with -noabc, and the partition still closes with slack at ss.
export SYNTH_ARGS :=

# floorplan
# At the starting 50% the global route asked 117% of met2 and 107% of met4, since every data path of the
# partition runs north and south across its full height. At 38% the vertical layers are four fifths used.
export CHANNEL_DIE_HEIGHT = 922.08
export CHANNEL_CORE_UTILIZATION = 38
export PRE_FLOORPLAN_TCL = flow/zte_channel/floorplan.tcl
export FOOTPRINT_TCL = flow/zte_channel/pins.tcl
export POST_FLOORPLAN_TCL = flow/zte_channel/scan.tcl
export PDN_TCL = flow/zte_channel/pdn.tcl
export MAX_ROUTING_LAYER = met4

# placement
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_2
export PRE_GLOBAL_PLACE_TCL = flow/zte_channel/setup.tcl
export POST_GLOBAL_PLACE_TCL = flow/zte_channel/chains.tcl
export PRE_RESIZE_TCL = flow/zte_channel/setup.tcl
export PRE_DETAIL_PLACE_TCL = flow/zte_channel/setup.tcl
export POST_DETAIL_PLACE_TCL = flow/zte_channel/reports.tcl

# clock tree
export CHANNEL_SDC = $(SDC_FILE)
# Leaves of up to 20 registers reached 157 ps of clock slew at tt against the limit of 150 once extracted.
export CTS_CLUSTER_SIZE = 12
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = flow/zte_channel/setup.tcl
export POST_CTS_TCL = flow/zte_channel/clock.tcl
export HOLD_SLACK_MARGIN = 0.1

# routing and abstract, whose changes leave the stages before them standing
include flow/zte_channel/route.mk

