ZTE_BUILD = $(BUILD)/zte
ZTE_RESULTS = $(ZTE_BUILD)/results/sky130hd/zte/base
# sign-off, the views and the project's checks read the routed top after its margins stage (make top-margins)
ZTE_FINAL = $(ZTE_BUILD)/results/sky130hd/zte/eco
ZTE_MARGINS = $(ZTE_BUILD)/results/sky130hd/zte/margins
ZTE_SIGNED = $(ZTE_MARGINS)
ZTE_SIGNED_DONE = $(ZTE_BUILD)/margins_names.done
# database of a stage: $(call zte_stage,STAGE)
zte_stage = $(if $(filter 6_final,$(1)),$(ZTE_SIGNED),$(ZTE_RESULTS))/$(1).odb
ZTE_CONFIG = flow/zte/config.mk
# the partition is linked as its abstract, so its own sources are left out
ZTE_RTL = $(filter-out $(filter-out rtl/zte_pkg.sv rtl/zte_clock_gate.sv,$(CHANNEL_RTL)),$(sort $(wildcard rtl/*.sv)))
ZTE_CHANNEL ?= $(CHANNEL_VIEWS)
ZTE_CHANNEL_VIEWS = $(addprefix $(ZTE_CHANNEL)/zte_channel,.lef _slow.lib _typical.lib _fast.lib)
# The top's runs are pinned at 10 threads, whatever NUM_CORES says, since the router's result depends on the count.
ZTE_NUM_CORES = 10
ZTE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(ZTE_CONFIG) \
           WORK_HOME=$(ZTE_BUILD) ZTE_CHANNEL=$(ZTE_CHANNEL) NUM_CORES=$(ZTE_NUM_CORES) VERILOG_FILES="$(ZTE_RTL)"

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-eco top-margins top-early
top: top-route
top-synth: $(ZTE_RESULTS)/1_synth.odb
top-floorplan: $(ZTE_RESULTS)/2_floorplan.odb
top-place: $(ZTE_RESULTS)/3_place.odb
top-cts: $(ZTE_RESULTS)/4_cts.odb
top-grt: $(ZTE_RESULTS)/5_1_grt.odb
top-route: $(ZTE_BUILD)/names.done
top-eco: $(ZTE_BUILD)/eco_names.done
top-margins: $(ZTE_BUILD)/margins_names.done

# synthesis of the top's own logic, with the partitions and the SRAMs as macros
$(eval $(call content_stamp,$(ZTE_BUILD)/synth.stamp,$(ZTE_RTL) $(ZTE_CONFIG) constraints/zte_func.sdc \
  $(SRAM_LEF) $(SRAM_LIB) $(ZTE_CHANNEL_VIEWS),ZTE_NUM_CORES))

$(ZTE_RESULTS)/1_synth.odb: $(ZTE_BUILD)/synth.stamp | kit
	$(ZTE_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# floorplan, macros, pins, scan flops and power grid
$(eval $(call content_stamp,$(ZTE_BUILD)/floorplan.stamp,$(ZTE_BUILD)/synth.stamp $(ZTE_CONFIG) \
  $(addprefix flow/zte/,setup.tcl floorplan.tcl pins.tcl macros.tcl blockages.tcl scan.tcl pdn.tcl turned_grid.tcl)))

$(ZTE_RESULTS)/2_floorplan.odb: $(ZTE_BUILD)/floorplan.stamp | $(ZTE_RESULTS)/1_synth.odb
	$(ZTE_ORFS) do-floorplan

# placement and scan chains
$(eval $(call content_stamp,$(ZTE_BUILD)/place.stamp,$(ZTE_BUILD)/floorplan.stamp $(ZTE_CONFIG) \
  $(addprefix flow/zte/,hooks.tcl read_registers.tcl chains.tcl reports.tcl)))

$(ZTE_RESULTS)/3_place.odb: $(ZTE_BUILD)/place.stamp | $(ZTE_RESULTS)/2_floorplan.odb
	$(ZTE_ORFS) do-place

# clock tree
$(eval $(call content_stamp,$(ZTE_BUILD)/cts.stamp,$(ZTE_BUILD)/place.stamp flow/zte/route.mk \
  $(addprefix flow/zte/,setup.tcl hooks.tcl trunk.tcl clock.tcl clock_procs.tcl)))

$(ZTE_RESULTS)/4_cts.odb: $(ZTE_BUILD)/cts.stamp | $(ZTE_RESULTS)/3_place.odb
	$(ZTE_ORFS) do-cts

# one global route with its congestion map and pictures
$(eval $(call content_stamp,$(ZTE_BUILD)/grt.stamp,$(ZTE_BUILD)/cts.stamp \
  $(addprefix flow/zte/,route.mk grt.tcl resources.tcl congestion.tcl images.tcl)))

# The flow's own route stage repairs and reroutes incrementally, and stops on congestion there, so the one global
# route of this stage is a script of its own that keeps the overflow for the congestion map.
$(ZTE_RESULTS)/5_1_grt.odb: $(ZTE_BUILD)/grt.stamp | $(ZTE_RESULTS)/4_cts.odb
	REPORTS_DIR=$(ZTE_BUILD)/reports/sky130hd/zte/base RESULTS_DIR=$(ZTE_RESULTS) ZTE_CTS_ODB=$(ZTE_RESULTS)/4_cts.odb \
	  ZTE_CHANNEL=$(ZTE_CHANNEL) ZTE_GRT_ODB=$@ openroad -exit -no_splash -threads $(ZTE_NUM_CORES) flow/zte/grt.tcl \
	  > $(ZTE_BUILD)/logs/sky130hd/zte/base/5_1_grt.log 2>&1
	cp $(ZTE_RESULTS)/4_cts.sdc $(ZTE_RESULTS)/5_1_grt.sdc
	{ cat $(ZTE_BUILD)/reports/sky130hd/zte/base/zte_band_overflow.rpt; echo; \
	  sed -n '/Final congestion report/,/^Total/p' $(ZTE_BUILD)/logs/sky130hd/zte/base/5_1_grt.log; } > $(ZTE_BUILD)/overflow.txt
	QT_QPA_PLATFORM=offscreen ZTE_ODB=$@ ZTE_IMAGE_PREFIX=$(ZTE_BUILD)/zte ZTE_CONGESTION=1 \
	  $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad -no_init -exit -threads $(ZTE_NUM_CORES) flow/zte/images.tcl

# detailed routing, fill and GDS
$(eval $(call content_stamp,$(ZTE_BUILD)/route.stamp,$(ZTE_BUILD)/grt.stamp flow/zte/route.mk flow/zte/hooks.tcl \
  $(ZTE_CHANNEL)/6_final.gds))

$(ZTE_RESULTS)/6_final.gds: $(ZTE_BUILD)/route.stamp | $(ZTE_RESULTS)/5_1_grt.odb
	$(ZTE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

$(ZTE_RESULTS)/6_final.odb: $(ZTE_RESULTS)/6_final.gds

# net names of the routed top, renamed in place where a net bears its driver's name
$(eval $(call content_stamp,$(ZTE_BUILD)/names.stamp,$(ZTE_BUILD)/route.stamp flow/zte/names.tcl))

$(ZTE_BUILD)/names.done: $(ZTE_BUILD)/names.stamp | $(ZTE_RESULTS)/6_final.gds
	ZTE_ODB=$(ZTE_RESULTS)/6_final.odb ZTE_NETLIST=$(ZTE_RESULTS)/6_final.v \
	  openroad -exit -no_splash flow/zte/names.tcl > $(ZTE_BUILD)/logs/sky130hd/zte/base/6_names.log 2>&1
	touch $@

# ECO on the routed top, written as the flow's variant eco, with its final report, GDS and net names
# (flow/kit/eco.tcl)
# Hold is mended at all three corners. The top's own edits (flow/zte/eco_edits.tcl) come in through the kit's clock
# hook: the clock alignment, a cell at each input over the antenna limit by its kind, a buf_8 at each partition
# input under its minimum budget (flow/zte/antenna_eco.tcl), and cells sized up along the paths to partition
# inputs within 0.15 ns of their maximum budget (flow/zte/max_budget_eco.tcl). The kit's rounds of diodes do not
# run at the top: on the release 1.1 top one round began at 17,505 router violations and had 5,703 left after five
# passes of some three minutes each (runs/eco-closure.rst). The top's own antenna rounds (flow/zte/antenna_round.tcl) then mend
# the inputs that the ECO's route leaves over the limit, in the same way, and leave the other nets' wires alone.
# The ECO's route stops after 44 passes and routes again, up to twice for 16 passes, from the nets that it left
# with a violation, their wires removed. On trial (e) of the turned strip it kept 4 violations after 44 passes and 5
# after each retry, all at the north band hotspot, and the first antenna round's route then ended at 0; trial (d)'s
# route, run to the router's own end, still had 3 in its 55th pass, its stubborn-tile passes having grown to 46
# minutes each (runs/strip-turned.rst, section North band hotspot). The retries are kept because trial (e)'s whole
# stage ended clean with them, and the stage repeats exactly from the same routed top.
ZTE_ECO_LIBS = $(SRAM_LIB) $(ZTE_CHANNEL)/zte_channel_$(1).lib
$(eval $(call content_stamp,$(ZTE_BUILD)/eco.stamp,$(ZTE_BUILD)/names.stamp flow/kit/eco.tcl flow/kit/extract.tcl \
  flow/zte/zte.mk flow/zte/resources.tcl flow/zte/eco_edits.tcl flow/zte/clock_eco.tcl flow/zte/clock_procs.tcl \
  flow/zte/antenna_eco.tcl flow/zte/antenna_procs.tcl flow/zte/antenna_round.tcl flow/zte/max_budget_eco.tcl \
  constraints/zte_channel_budgets.tcl))

$(ZTE_BUILD)/eco_names.done: $(ZTE_BUILD)/eco.stamp | $(ZTE_BUILD)/names.done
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
	$(ZTE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/zte/antenna_round.tcl RUN_LOG_NAME_STEM=6_0_antenna \
	  ANTENNA_LIBS="$(KIT_SLOW_LIB) $(call ZTE_ECO_LIBS,slow)" ANTENNA_ROUNDS=3
	cp $(ZTE_FINAL)/6_1_fill.sdc $(ZTE_FINAL)/6_final.sdc
	$(ZTE_ORFS) FLOW_VARIANT=eco do-6_report do-gds
	ZTE_ODB=$(ZTE_FINAL)/6_final.odb ZTE_NETLIST=$(ZTE_FINAL)/6_final.v \
	  openroad -exit -no_splash flow/zte/names.tcl > $(ZTE_BUILD)/logs/sky130hd/zte/eco/6_names.log 2>&1
	touch $@

$(ZTE_FINAL)/6_final.odb $(ZTE_FINAL)/6_final.gds: $(ZTE_BUILD)/eco_names.done

# margins stage: the ECO on the top after its ECO stage, written as the flow's variant margins, with its final
# report, GDS and net names
# The stages before it build without the clock pin window (flow/zte/config.mk), and this stage reads the ECO
# stage's constraints with the window (constraints/zte_window.sdc). Its edits come in
# through the kit's clock hook (flow/zte/margin_edits.tcl): clkbuf_2 cells at SRAM clock pins whose setup is short
# against the kit's corner ratio (flow/zte/sram_lag_eco.tcl), then delay cells at the endpoints of paths between the
# clocks under the hold margin at any corner (flow/zte/crossing_hold_eco.tcl). The kit's hold step then mends what
# is left at every corner. The clock split is off here (a bound of 1.0 ns): the ECO stage has split its leaves,
# and its one split leaf of SRAM clock pins would take a second cell of the same name. The top's antenna rounds then
# run as in the ECO stage. On release 2.0's top this stage took about an hour, its route ending clean after 17
# passes (runs/hand-off-margins.rst).
$(eval $(call content_stamp,$(ZTE_BUILD)/margins.stamp,$(ZTE_BUILD)/eco.stamp flow/kit/eco.tcl flow/kit/extract.tcl \
  flow/zte/zte.mk flow/zte/resources.tcl flow/zte/margin_edits.tcl flow/zte/clock_procs.tcl flow/zte/sram_lag_eco.tcl \
  flow/zte/crossing_hold_eco.tcl flow/zte/antenna_procs.tcl flow/zte/antenna_round.tcl constraints/zte_window.sdc \
  $(KIT_CORNER_RATIO)))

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
	$(ZTE_ORFS) FLOW_VARIANT=margins run RUN_SCRIPT=flow/zte/antenna_round.tcl RUN_LOG_NAME_STEM=6_0_antenna \
	  ANTENNA_LIBS="$(KIT_SLOW_LIB) $(call ZTE_ECO_LIBS,slow)" ANTENNA_ROUNDS=3
	cp $(ZTE_MARGINS)/6_1_fill.sdc $(ZTE_MARGINS)/6_final.sdc
	$(ZTE_ORFS) FLOW_VARIANT=margins do-6_report do-gds
	ZTE_ODB=$(ZTE_MARGINS)/6_final.odb ZTE_NETLIST=$(ZTE_MARGINS)/6_final.v \
	  openroad -exit -no_splash flow/zte/names.tcl > $(ZTE_BUILD)/logs/sky130hd/zte/margins/6_names.log 2>&1
	touch $@

$(ZTE_MARGINS)/6_final.odb $(ZTE_MARGINS)/6_final.gds: $(ZTE_BUILD)/margins_names.done

# early sign-off of the placed top
top-early: $(ZTE_RESULTS)/3_place.odb
	signoff run signoff/zte.toml --early $< --out $(ZTE_BUILD)/early

# clock latency and skew of the tree's database at both levels, one session a corner
ZTE_CLOCK_REPORT = $(ZTE_BUILD)/reports/sky130hd/zte/base/zte_clock_report.rpt

.PHONY: top-clock-report
top-clock-report: $(ZTE_RESULTS)/4_cts.odb
	rm -f $(ZTE_CLOCK_REPORT)
	for corner in slow:$(KIT_SLOW_LIB) typical:$(KIT_TYPICAL_LIB) fast:$(KIT_FAST_LIB); do \
	  name=$${corner%%:*}; log=$(ZTE_BUILD)/logs/sky130hd/zte/base/clock_report_$$name.log; \
	  ZTE_ODB=$< ZTE_SDC_FILE=constraints/zte_func.sdc ZTE_RC_FILE=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	    ZTE_CORNER=$$name ZTE_LIBS="$${corner#*:} $(SRAM_LIB)" ZTE_PARTITION_LIBS=$(ZTE_CHANNEL)/zte_channel_$$name.lib \
	    ZTE_CLOCKS="clk axi_clk" ZTE_CLOCK_REPORT=$(ZTE_CLOCK_REPORT) \
	    openroad -exit -no_splash -threads $(ZTE_NUM_CORES) flow/zte/clock_report.tcl > $$log 2>&1 \
	    || { tail -n 3 $$log; exit 1; }; \
	done
	cat $(ZTE_CLOCK_REPORT)
