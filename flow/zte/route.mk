# clock tree and repair
export PRE_CTS_TCL = $(ZTE_FLOW)/trunk.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ZTE_FLOW)/clock.tcl
export ZTE_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.05
# The AXI tree is aimed this far after the latest branch of clk at the tree stage's estimate. Routed, the release 1.1
# top had its AXI registers 0.38 ns (ss) and 0.12 ns (ff) before its core registers, against 0.03 and 0.04 ns in
# that estimate, and the hold repair then delayed an AXI request on its way to the SRAM address pins
# (runs/top-clock-tree.rst, section AXI tree lag).
export ZTE_AXI_CLOCK_LAG = 0.40


# routing
export PRE_DETAIL_ROUTE_TCL = $(ZTE_FLOW)/hooks.tcl
export SKIP_REPORT_METRICS = 1
# Antennas are repaired at the global route and in the ECO. The flow's repair after detailed routing placed diodes
# among the routed wires, and the next pass started from 135,830 violations.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export DETAILED_ROUTE_END_ITERATION = 24
