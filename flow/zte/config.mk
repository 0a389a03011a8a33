export DESIGN_NAME = zte
export PLATFORM = sky130hd

ZTE_FLOW = flow/zte
ZTE_CHANNEL ?= build/zte_channel/results/sky130hd/zte_channel/base

# macros
export ZTE_CHANNEL_LEF = $(ZTE_CHANNEL)/zte_channel.lef
export ADDITIONAL_LEFS = $(SRAM_LEF) $(ZTE_CHANNEL_LEF)
export ADDITIONAL_LIBS = $(SRAM_LIB) $(ZTE_CHANNEL)/zte_channel_typical.lib
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds \
  $(ZTE_CHANNEL)/6_final.gds

# corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(KIT_SLOW_LIB) $(SRAM_LIB) $(ZTE_CHANNEL)/zte_channel_slow.lib
export FAST_LIB_FILES = $(KIT_FAST_LIB) $(SRAM_LIB) $(ZTE_CHANNEL)/zte_channel_fast.lib

# synthesis
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = constraints/zte_func.sdc
# The stages up to the ECO's build without the clock pin window, as release 2.0's did, and the margins stage adds it
# (flow/zte/zte.mk).
export ZTE_WITHOUT_WINDOW = 1
export ABC_CLOCK_PERIOD_IN_PS = 12121
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# floorplan
export PRE_FLOORPLAN_TCL = $(ZTE_FLOW)/floorplan.tcl
export FOOTPRINT_TCL = $(ZTE_FLOW)/pins.tcl
export MACRO_PLACEMENT_TCL = $(ZTE_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(ZTE_FLOW)/blockages.tcl
export POST_FLOORPLAN_TCL = $(ZTE_FLOW)/scan.tcl
export PDN_TCL = $(ZTE_FLOW)/pdn.tcl
export POST_PDN_TCL = $(ZTE_FLOW)/turned_grid.tcl

# placement
# At 0.50 the detailed router had 12,361 violations after its fourth pass, against 6,493 at 0.30.
export PLACE_DENSITY = 0.30
# Repair aims at three fifths of each limit, because estimated parasitics left the partition's pins up to 25% over.
export SLEW_MARGIN = 40
export CAP_MARGIN = 40
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4
# The placer counts the long nets over the partitions as overflow on three fifths of the strip, and its inflation
# made it diverge, so congestion is judged at the global route.
export GPL_ROUTABILITY_DRIVEN = 0
export PRE_GLOBAL_PLACE_TCL = $(ZTE_FLOW)/read_registers.tcl
export POST_GLOBAL_PLACE_TCL = $(ZTE_FLOW)/chains.tcl
export PRE_RESIZE_TCL = $(ZTE_FLOW)/hooks.tcl
export PRE_DETAIL_PLACE_TCL = $(ZTE_FLOW)/hooks.tcl
# The detailed placement optimizer moved cells beside the turned SRAM into the partition next to it and off the
# site grid (DPL-0200), for every quarter-turned orientation, to gain 0.6% of wire length, so it is off.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(ZTE_FLOW)/reports.tcl

# clock tree and routing, whose changes leave the stages before them standing
include $(ZTE_FLOW)/route.mk
