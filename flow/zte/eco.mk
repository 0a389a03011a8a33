# ECO stage: the top's antenna rounds (flow/zte/antenna_round.tcl) on the database of the ECO route stage
# (flow/zte/eco_route.mk), with its final report, GDS and net names, which the margins stage reads
# The rounds mend the inputs that the ECO's route leaves over the limit, in the same way as the ECO's antenna edits,
# and leave the other nets' wires alone, each round's route stopping after ZTE_ANTENNA_END_ITER passes
# (flow/zte/stage.mk). Router violations that the rounds leave go on to the margins stage's route and to the route
# mend stage.
$(eval $(call content_stamp,$(ZTE_BUILD)/eco.stamp,$(ZTE_BUILD)/eco_route.stamp flow/zte/eco.mk flow/zte/stage.mk \
  flow/zte/resources.tcl flow/zte/antenna_procs.tcl flow/zte/antenna_round.tcl flow/zte/names.tcl,ZTE_NUM_CORES))

$(ZTE_BUILD)/eco_names.done: $(ZTE_BUILD)/eco.stamp | $(ZTE_BUILD)/eco_route.done
	cp $(ZTE_FINAL)/6_0_routed.odb $(ZTE_FINAL)/6_1_fill.odb
	cp $(ZTE_FINAL)/6_0_routed.sdc $(ZTE_FINAL)/6_1_fill.sdc
	cp $(ZTE_BUILD)/reports/sky130hd/zte/eco/5_route_drc_routed.rpt $(ZTE_BUILD)/reports/sky130hd/zte/eco/5_route_drc.rpt
	$(call zte_antenna_rounds,eco)
	$(call zte_stage_final,eco,$(ZTE_FINAL))
	touch $@

$(ZTE_FINAL)/6_final.odb $(ZTE_FINAL)/6_final.gds: $(ZTE_BUILD)/eco_names.done
