# trim stage: an ECO on the top after its route mend stage, written as the flow's variant trim, with its final
# report, GDS and net names, which sign-off, the views and the project's checks read (make top-trim)
# Two ECOs of the kit (flow/kit/eco.tcl), each on parasitics extracted from the database before it. The first's
# edits come in through the kit's clock hook (flow/zte/trim_edits.tcl): dead branches of antenna diodes go and four
# slow leaf clusters move to faster nets, with no hold step, since the moved pins have no extracted wire yet. The
# second mends hold, between the clocks as in the margins stage (flow/zte/trim_hold.tcl) and then at every corner
# by the kit's hold step. The top's antenna rounds run after each, as in the other stages. The stage then mends
# what the routes leave as the route mend stage does, in up to ZTE_MEND_CYCLES cycles (flow/zte/mend.mk), and
# stops on any router violation or input over the antenna limit that is left (flow/zte/mend_check.sh).
ZTE_TRIM = $(ZTE_BUILD)/results/sky130hd/zte/trim
ZTE_TRIM_REPORTS = $(ZTE_BUILD)/reports/sky130hd/zte/trim
ZTE_TRIM_LOGS = $(ZTE_BUILD)/logs/sky130hd/zte/trim

# one ECO of the stage on the parasitics in $(ZTE_TRIM), with the margins stage's route settings
# $(call zte_trim_eco,SOURCE,SDC,LOG_STEM,SETTINGS)
define zte_trim_eco
	$(ZTE_ORFS) FLOW_VARIANT=trim run RUN_SCRIPT=flow/kit/eco.tcl RUN_LOG_NAME_STEM=$(3) \
	  ECO_SOURCE=$(abspath $(1)) ECO_SDC=$(abspath $(2)) ECO_DRC_REPORT=$(abspath $(ZTE_TRIM)/6_0_no_violations.rpt) \
	  ECO_LIBS_SS="$(KIT_SLOW_LIB) $(call ZTE_ECO_LIBS,slow)" ECO_LIBS_TT="$(KIT_TYPICAL_LIB) $(call ZTE_ECO_LIBS,typical)" \
	  ECO_LIBS_FF="$(KIT_FAST_LIB) $(call ZTE_ECO_LIBS,fast)" ECO_SPEF_DIR=$(abspath $(ZTE_TRIM)) \
	  ECO_ROUTE_TCL=flow/zte/resources.tcl ECO_CLOCK_SLEW=1.0 ECO_ANTENNA_ROUNDS=0 \
	  ECO_ROUTE_END_ITER=44 ECO_ROUTE_RETRIES=2 ECO_ROUTE_RETRY_ITER=16 \
	  ECO_CLOCK_BUFFERS="sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16" $(4)
endef

$(eval $(call content_stamp,$(ZTE_BUILD)/trim.stamp,$(ZTE_BUILD)/mend.stamp flow/kit/eco.tcl flow/kit/extract.tcl \
  flow/zte/trim.mk flow/zte/stage.mk flow/zte/resources.tcl flow/zte/trim_edits.tcl flow/zte/trim_hold.tcl flow/zte/clock_procs.tcl \
  flow/zte/crossing_hold_eco.tcl flow/zte/antenna_procs.tcl flow/zte/antenna_round.tcl flow/zte/route_mend.tcl \
  flow/zte/mend_check.sh flow/zte/names.tcl,ZTE_NUM_CORES ZTE_MEND_RADIUS ZTE_MEND_END_ITER ZTE_MEND_CYCLES))

$(ZTE_BUILD)/trim_names.done: $(ZTE_BUILD)/trim.stamp | $(ZTE_BUILD)/mend_names.done
	mkdir -p $(ZTE_TRIM) $(ZTE_TRIM_REPORTS) $(ZTE_TRIM_LOGS) $(ZTE_BUILD)/objects/sky130hd/zte/trim
	EXTRACT_ODB=$(ZTE_MEND)/6_final.odb EXTRACT_DIR=$(ZTE_TRIM) EXTRACT_CUT_OHMS="$(KIT_CUT_OHMS)" \
	  openroad -exit -no_splash flow/kit/extract.tcl > $(ZTE_TRIM_LOGS)/6_0_extract.log 2>&1
	: > $(ZTE_TRIM)/6_0_no_violations.rpt
	$(call zte_trim_eco,$(ZTE_MEND)/6_final.odb,$(ZTE_MEND)/6_final.sdc,6_0_eco,ECO_CLOCK_TCL=flow/zte/trim_edits.tcl)
	$(call zte_antenna_rounds,trim)
	cp $(ZTE_TRIM)/6_1_fill.odb $(ZTE_TRIM)/6_0_edited.odb
	cp $(ZTE_TRIM)/6_1_fill.sdc $(ZTE_TRIM)/6_0_edited.sdc
	EXTRACT_ODB=$(ZTE_TRIM)/6_0_edited.odb EXTRACT_DIR=$(ZTE_TRIM) EXTRACT_CUT_OHMS="$(KIT_CUT_OHMS)" \
	  openroad -exit -no_splash flow/kit/extract.tcl > $(ZTE_TRIM_LOGS)/6_0_extract_edited.log 2>&1
	$(call zte_trim_eco,$(ZTE_TRIM)/6_0_edited.odb,$(ZTE_TRIM)/6_0_edited.sdc,6_0_hold,ECO_CLOCK_TCL=flow/zte/trim_hold.tcl \
	  ECO_HOLD_MARGIN=0.02 ECO_HOLD_CELL=sky130_fd_sc_hd__dlygate4sd1_1 ECO_HOLD_CORNERS="ss tt ff")
	$(call zte_antenna_rounds,trim)
	for cycle in $$(seq 1 $(ZTE_MEND_CYCLES)); do \
	  if flow/zte/mend_check.sh $(ZTE_TRIM_REPORTS)/5_route_drc.rpt $(ZTE_TRIM_LOGS)/6_0_antenna.log; then break; fi; \
	  $(ZTE_ORFS) FLOW_VARIANT=trim run RUN_SCRIPT=flow/zte/route_mend.tcl RUN_LOG_NAME_STEM=6_0_mend_$$cycle \
	    MEND_SOURCE=$(abspath $(ZTE_TRIM)/6_1_fill.odb) MEND_REPORT=$(abspath $(ZTE_TRIM_REPORTS)/5_route_drc.rpt) \
	    MEND_RADIUS=$(ZTE_MEND_RADIUS) MEND_END_ITER=$(ZTE_MEND_END_ITER) || exit 1; \
	  $(ZTE_ORFS) FLOW_VARIANT=trim run RUN_SCRIPT=flow/zte/antenna_round.tcl RUN_LOG_NAME_STEM=6_0_antenna_$$cycle \
	    ANTENNA_LIBS="$(KIT_SLOW_LIB) $(call ZTE_ECO_LIBS,slow)" ANTENNA_ROUNDS=3 \
	    ANTENNA_END_ITER=$(ZTE_ANTENNA_END_ITER) || exit 1; \
	  cp $(ZTE_TRIM_LOGS)/6_0_antenna_$$cycle.log $(ZTE_TRIM_LOGS)/6_0_antenna.log; \
	done
	flow/zte/mend_check.sh $(ZTE_TRIM_REPORTS)/5_route_drc.rpt $(ZTE_TRIM_LOGS)/6_0_antenna.log
	$(call zte_stage_final,trim,$(ZTE_TRIM))
	touch $@

$(ZTE_TRIM)/6_final.odb $(ZTE_TRIM)/6_final.gds: $(ZTE_BUILD)/trim_names.done
