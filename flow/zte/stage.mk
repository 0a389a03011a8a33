# the end of each stage after the top's route stage, which the stamps of those stages read
# (flow/zte/eco.mk, margins.mk and mend.mk)

# the top's antenna rounds on the stage's 6_1_fill.odb (flow/zte/antenna_round.tcl)
# Each round's route stops after 30 passes: on trial (e) of the turned strip the ECO stage's first round's route
# ended clean in its 30th pass, while at 4e41be2 it stood at 13 violations after 28 passes and at 4 from the 46th,
# with passes of over 35 minutes from the 53rd (runs/axi-reset.rst, section ECO stage of 4e41be2).
ZTE_ANTENNA_END_ITER = 30
# $(call zte_antenna_rounds,VARIANT)
define zte_antenna_rounds
	$(ZTE_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=flow/zte/antenna_round.tcl RUN_LOG_NAME_STEM=6_0_antenna \
	  ANTENNA_LIBS="$(KIT_SLOW_LIB) $(call ZTE_ECO_LIBS,slow)" ANTENNA_ROUNDS=3 ANTENNA_END_ITER=$(ZTE_ANTENNA_END_ITER)
endef

# the stage's final report, GDS and net names, from its 6_1_fill.odb and 6_1_fill.sdc
# $(call zte_stage_final,VARIANT,RESULTS)
define zte_stage_final
	cp $(2)/6_1_fill.sdc $(2)/6_final.sdc
	$(ZTE_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
	ZTE_ODB=$(2)/6_final.odb ZTE_NETLIST=$(2)/6_final.v \
	  openroad -exit -no_splash flow/zte/names.tcl > $(ZTE_BUILD)/logs/sky130hd/zte/$(1)/6_names.log 2>&1
endef
