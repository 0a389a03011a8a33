# route mend stage: the router violations that the margins stage leaves, mended on its routed database
# (flow/zte/route_mend.tcl), written as the flow's variant mend, with the top's antenna rounds after each mend, its
# final report, GDS and net names. Sign-off, the views and the project's checks read its database (make top-mend). A top that
# the margins stage leaves clean passes through unchanged but for its report, GDS and names.
ZTE_MEND_REPORTS = $(ZTE_BUILD)/reports/sky130hd/zte/mend
ZTE_MEND_LOGS = $(ZTE_BUILD)/logs/sky130hd/zte/mend
# Diodes within 6 um of a violation are looked at: at the north mouth, 106 diodes of 70 nets around the ECO
# route's 5 violations on the top of 4e41be2, whose new route ended clean in its 30th pass (runs/axi-reset.rst,
# section Route mend).
ZTE_MEND_RADIUS = 6
ZTE_MEND_END_ITER = 40
# A cycle is one mend and the antenna rounds after it; the stage runs cycles until nothing is left, up to three.
# On that database the antenna round after the mend (11 inputs, 19 cells) left 3 violations after 30 passes and 1
# from its 33rd; a second cycle mends from what such a round leaves, and has not yet been run on the top.
ZTE_MEND_CYCLES = 3

$(eval $(call content_stamp,$(ZTE_BUILD)/mend.stamp,$(ZTE_BUILD)/margins.stamp flow/zte/mend.mk flow/zte/stage.mk \
  flow/zte/route_mend.tcl flow/zte/mend_check.sh flow/zte/resources.tcl flow/zte/antenna_procs.tcl \
  flow/zte/antenna_round.tcl flow/zte/names.tcl,ZTE_NUM_CORES))

$(ZTE_BUILD)/mend_names.done: $(ZTE_BUILD)/mend.stamp | $(ZTE_BUILD)/margins_names.done
	mkdir -p $(ZTE_MEND) $(ZTE_MEND_REPORTS) $(ZTE_MEND_LOGS) $(ZTE_BUILD)/objects/sky130hd/zte/mend
	cp $(ZTE_MARGINS)/6_1_fill.odb $(ZTE_MEND)/6_1_fill.odb
	cp $(ZTE_MARGINS)/6_1_fill.sdc $(ZTE_MEND)/6_1_fill.sdc
	cp $(ZTE_BUILD)/reports/sky130hd/zte/margins/5_route_drc.rpt $(ZTE_MEND_REPORTS)/5_route_drc.rpt
	for cycle in $$(seq 1 $(ZTE_MEND_CYCLES)); do \
	  $(ZTE_ORFS) FLOW_VARIANT=mend run RUN_SCRIPT=flow/zte/route_mend.tcl RUN_LOG_NAME_STEM=6_0_mend_$$cycle \
	    MEND_SOURCE=$(abspath $(ZTE_MEND)/6_1_fill.odb) MEND_REPORT=$(abspath $(ZTE_MEND_REPORTS)/5_route_drc.rpt) \
	    MEND_RADIUS=$(ZTE_MEND_RADIUS) MEND_END_ITER=$(ZTE_MEND_END_ITER) || exit 1; \
	  $(ZTE_ORFS) FLOW_VARIANT=mend run RUN_SCRIPT=flow/zte/antenna_round.tcl RUN_LOG_NAME_STEM=6_0_antenna_$$cycle \
	    ANTENNA_LIBS="$(KIT_SLOW_LIB) $(call ZTE_ECO_LIBS,slow)" ANTENNA_ROUNDS=3 \
	    ANTENNA_END_ITER=$(ZTE_ANTENNA_END_ITER) || exit 1; \
	  cp $(ZTE_MEND_LOGS)/6_0_antenna_$$cycle.log $(ZTE_MEND_LOGS)/6_0_antenna.log; \
	  if flow/zte/mend_check.sh $(ZTE_MEND_REPORTS)/5_route_drc.rpt $(ZTE_MEND_LOGS)/6_0_antenna.log; then break; fi; \
	done
	flow/zte/mend_check.sh $(ZTE_MEND_REPORTS)/5_route_drc.rpt $(ZTE_MEND_LOGS)/6_0_antenna.log
	$(call zte_stage_final,mend,$(ZTE_MEND))
	touch $@

$(ZTE_MEND)/6_final.odb $(ZTE_MEND)/6_final.gds: $(ZTE_BUILD)/mend_names.done

# bad inputs of the stage's last check (tests/cases/mend): each case must fail with its own message, and the clean
# pair must pass
# $(call mend_case,NAME,REPORT,LOG,MESSAGE)
define mend_case
	@mkdir -p $(ZTE_BUILD)/mend_cases
	@if flow/zte/mend_check.sh $(2) $(3) > $(ZTE_BUILD)/mend_cases/$(1).log 2>&1; then \
	  echo "$(1): the check passed"; exit 1; fi
	@sed 's/^/  /' $(ZTE_BUILD)/mend_cases/$(1).log
	@grep -q '$(4)' $(ZTE_BUILD)/mend_cases/$(1).log || { echo "$(1): the check failed for another reason"; exit 1; }
	@echo "$(1): failed as it must"
endef

.PHONY: mend-cases
mend-cases:
	$(call mend_case,router_violation,tests/cases/mend/one_short.rpt,tests/cases/mend/rounds_clean.log,1 router violations left)
	$(call mend_case,antenna_left,tests/cases/mend/clean.rpt,tests/cases/mend/rounds_left.log,2 inputs over the limit left)
	$(call mend_case,rounds_cut,tests/cases/mend/clean.rpt,tests/cases/mend/rounds_cut.log,no line)
	$(call mend_case,no_report,$(ZTE_BUILD)/mend_cases/missing.rpt,tests/cases/mend/rounds_clean.log,is missing)
	flow/zte/mend_check.sh tests/cases/mend/clean.rpt tests/cases/mend/rounds_clean.log
