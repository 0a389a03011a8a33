# ECO route stage: the ECO on the routed top (flow/kit/eco.tcl), written as the flow's variant eco, up to its
# detailed route and the route's retries; the ECO stage (flow/zte/eco.mk) goes on from its database.
# Hold is mended at all three corners. The top's own edits (flow/zte/eco_edits.tcl) come in through the kit's clock
# hook: the clock alignment, a cell at each input over the antenna limit by its kind, a buf_8 at each partition
# input under its minimum budget (flow/zte/antenna_eco.tcl), and cells sized up along the paths to partition
# inputs within 0.15 ns of their maximum budget (flow/zte/max_budget_eco.tcl). The kit's rounds of diodes do not
# run at the top: on the release 1.1 top one round began at 17,505 router violations and had 5,703 left after five
# passes of some three minutes each (runs/eco-closure.rst).
# The ECO's route stops after 44 passes and routes again, up to twice for 16 passes, from the nets that it left
# with a violation, their wires removed. On trial (e) of the turned strip it kept 4 violations after 44 passes and 5
# after each retry, all at the north band hotspot, and the first antenna round's route then ended at 0; trial (d)'s
# route, run to the router's own end, still had 3 in its 55th pass, its stubborn-tile passes having grown to 46
# minutes each (runs/strip-turned.rst, section North band hotspot). The retries are kept because trial (e)'s whole
# stage ended clean with them, and the stage repeats exactly from the same routed top.
$(eval $(call content_stamp,$(ZTE_BUILD)/eco_route.stamp,$(ZTE_BUILD)/names.stamp flow/zte/eco_route.mk \
  flow/kit/eco.tcl flow/kit/extract.tcl flow/zte/resources.tcl flow/zte/eco_edits.tcl flow/zte/clock_eco.tcl \
  flow/zte/clock_procs.tcl flow/zte/antenna_eco.tcl flow/zte/antenna_procs.tcl flow/zte/max_budget_eco.tcl \
  constraints/zte_channel_budgets.tcl,ZTE_NUM_CORES))

$(ZTE_BUILD)/eco_route.done: $(ZTE_BUILD)/eco_route.stamp | $(ZTE_BUILD)/names.done
	mkdir -p $(ZTE_FINAL) $(ZTE_BUILD)/logs/sky130hd/zte/eco
	EXTRACT_ODB=$(ZTE_RESULTS)/6_final.odb EXTRACT_DIR=$(ZTE_FINAL) EXTRACT_CUT_OHMS="$(KIT_CUT_OHMS)" \
	  openroad -exit -no_splash flow/kit/extract.tcl > $(ZTE_BUILD)/logs/sky130hd/zte/eco/6_0_extract.log 2>&1
	$(ZTE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/kit/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(abspath $(ZTE_RESULTS)/6_final.odb) ECO_SDC=$(abspath $(ZTE_RESULTS)/6_final.sdc) \
	  ECO_DRC_REPORT=$(abspath $(ZTE_BUILD)/reports/sky130hd/zte/base/5_route_drc.rpt) \
	  ECO_LIBS_SS="$(KIT_SLOW_LIB) $(call ZTE_ECO_LIBS,slow)" ECO_LIBS_TT="$(KIT_TYPICAL_LIB) $(call ZTE_ECO_LIBS,typical)" \
	  ECO_LIBS_FF="$(KIT_FAST_LIB) $(call ZTE_ECO_LIBS,fast)" ECO_SPEF_DIR=$(abspath $(ZTE_FINAL)) \
	  ECO_ROUTE_TCL=flow/zte/resources.tcl ECO_CLOCK_SLEW=0.150 ECO_HOLD_MARGIN=0.02 ECO_HOLD_CELL=sky130_fd_sc_hd__dlygate4sd1_1 \
	  ECO_HOLD_CORNERS="ss tt ff" ECO_CLOCK_TCL=flow/zte/eco_edits.tcl ECO_ANTENNA_ROUNDS=0 \
	  ECO_ROUTE_END_ITER=44 ECO_ROUTE_RETRIES=2 ECO_ROUTE_RETRY_ITER=16 \
	  ECO_CLOCK_BUFFERS="sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16"
	@# kept apart, since the ECO stage's antenna rounds write 6_1_fill.odb and the router's report again
	cp $(ZTE_FINAL)/6_1_fill.odb $(ZTE_FINAL)/6_0_routed.odb
	cp $(ZTE_FINAL)/6_1_fill.sdc $(ZTE_FINAL)/6_0_routed.sdc
	cp $(ZTE_BUILD)/reports/sky130hd/zte/eco/5_route_drc.rpt $(ZTE_BUILD)/reports/sky130hd/zte/eco/5_route_drc_routed.rpt
	touch $@
