# margins stage: the ECO on the top after its ECO stage, written as the flow's variant margins, with its final
# report, GDS and net names
# The stages before it build without the clock pin window (flow/zte/config.mk), and this stage reads the ECO
# stage's constraints with the window (constraints/zte_window.sdc). Its edits come in
# through the kit's clock hook (flow/zte/margin_edits.tcl): clkbuf_2 cells at SRAM clock pins whose setup is short
# against the kit's corner ratio (flow/zte/sram_lag_eco.tcl), then delay cells at the endpoints of paths between the
# clocks under the hold margin at any corner (flow/zte/crossing_hold_eco.tcl). The kit's hold step then mends what
# is left at every corner. The clock split is off here (a bound of 1.0 ns): the ECO stage has split its leaves,
# and its one split leaf of SRAM clock pins would take a second cell of the same name. The top's antenna rounds then
# run as in the ECO stage, with the same pass limit. On release 2.0's top this stage took about an hour, its route
# ending clean after 17 passes (runs/hand-off-margins.rst). The ECO stage's database bears the net names of
# flow/zte/names.tcl, not those of its router's report, so the router violations that it may leave are not named
# to this stage's ECO; its route and the route mend stage (flow/zte/mend.mk) meet them.
$(eval $(call content_stamp,$(ZTE_BUILD)/margins.stamp,$(ZTE_BUILD)/eco.stamp flow/kit/eco.tcl flow/kit/extract.tcl \
  flow/zte/margins.mk flow/zte/stage.mk flow/zte/resources.tcl flow/zte/margin_edits.tcl flow/zte/clock_procs.tcl \
  flow/zte/sram_lag_eco.tcl flow/zte/crossing_hold_eco.tcl flow/zte/antenna_procs.tcl flow/zte/antenna_round.tcl \
  flow/zte/names.tcl constraints/zte_window.sdc $(KIT_CORNER_RATIO),ZTE_NUM_CORES))

$(ZTE_BUILD)/margins_names.done: $(ZTE_BUILD)/margins.stamp | $(ZTE_BUILD)/eco_names.done
	mkdir -p $(ZTE_MARGINS) $(ZTE_BUILD)/logs/sky130hd/zte/margins $(ZTE_BUILD)/objects/sky130hd/zte/margins
	EXTRACT_ODB=$(ZTE_FINAL)/6_final.odb EXTRACT_DIR=$(ZTE_MARGINS) EXTRACT_CUT_OHMS="$(KIT_CUT_OHMS)" \
	  openroad -exit -no_splash flow/kit/extract.tcl > $(ZTE_BUILD)/logs/sky130hd/zte/margins/6_0_extract.log 2>&1
	cat $(ZTE_FINAL)/6_final.sdc constraints/zte_window.sdc > $(ZTE_MARGINS)/6_0_source.sdc
	: > $(ZTE_MARGINS)/6_0_no_violations.rpt
	$(ZTE_ORFS) FLOW_VARIANT=margins run RUN_SCRIPT=flow/kit/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(abspath $(ZTE_FINAL)/6_final.odb) ECO_SDC=$(abspath $(ZTE_MARGINS)/6_0_source.sdc) \
	  ECO_DRC_REPORT=$(abspath $(ZTE_MARGINS)/6_0_no_violations.rpt) \
	  ECO_LIBS_SS="$(KIT_SLOW_LIB) $(call ZTE_ECO_LIBS,slow)" ECO_LIBS_TT="$(KIT_TYPICAL_LIB) $(call ZTE_ECO_LIBS,typical)" \
	  ECO_LIBS_FF="$(KIT_FAST_LIB) $(call ZTE_ECO_LIBS,fast)" ECO_SPEF_DIR=$(abspath $(ZTE_MARGINS)) \
	  ECO_ROUTE_TCL=flow/zte/resources.tcl ECO_CLOCK_SLEW=1.0 ECO_HOLD_MARGIN=0.02 ECO_HOLD_CELL=sky130_fd_sc_hd__dlygate4sd1_1 \
	  ECO_HOLD_CORNERS="ss tt ff" ECO_CLOCK_TCL=flow/zte/margin_edits.tcl ECO_ANTENNA_ROUNDS=0 \
	  ECO_ROUTE_END_ITER=44 ECO_ROUTE_RETRIES=2 ECO_ROUTE_RETRY_ITER=16 ZTE_CORNER_RATIO=$(abspath $(KIT_CORNER_RATIO)) \
	  ECO_CLOCK_BUFFERS="sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16"
	$(call zte_antenna_rounds,margins)
	$(call zte_stage_final,margins,$(ZTE_MARGINS))
	touch $@

$(ZTE_MARGINS)/6_final.odb $(ZTE_MARGINS)/6_final.gds: $(ZTE_BUILD)/margins_names.done

