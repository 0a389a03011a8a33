ZTE_BUILD = $(BUILD)/zte
ZTE_RESULTS = $(ZTE_BUILD)/results/sky130hd/zte/base
ZTE_FINAL = $(ZTE_BUILD)/results/sky130hd/zte/eco
ZTE_MARGINS = $(ZTE_BUILD)/results/sky130hd/zte/margins
ZTE_MEND = $(ZTE_BUILD)/results/sky130hd/zte/mend
# sign-off, the views and the project's checks read the routed top after its trim stage (make top-trim,
# flow/zte/trim.mk)
ZTE_SIGNED = $(ZTE_TRIM)
ZTE_SIGNED_DONE = $(ZTE_BUILD)/trim_names.done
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

.PHONY: top top-synth top-floorplan top-place top-cts top-grt top-route top-eco-route top-eco top-margins top-mend top-trim \
  top-early
top: top-route
top-synth: $(ZTE_RESULTS)/1_synth.odb
top-floorplan: $(ZTE_RESULTS)/2_floorplan.odb
top-place: $(ZTE_RESULTS)/3_place.odb
top-cts: $(ZTE_RESULTS)/4_cts.odb
top-grt: $(ZTE_RESULTS)/5_1_grt.odb
top-route: $(ZTE_BUILD)/names.done
top-eco-route: $(ZTE_BUILD)/eco_route.done
top-eco: $(ZTE_BUILD)/eco_names.done
top-margins: $(ZTE_BUILD)/margins_names.done
top-mend: $(ZTE_BUILD)/mend_names.done
top-trim: $(ZTE_BUILD)/trim_names.done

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

# The ECO stage, the margins stage, the route mend stage and the trim stage after the route stage each have a make
# file of their own (flow/zte/eco_route.mk, eco.mk, margins.mk, mend.mk and trim.mk), which their stamps read, so
# that a change to one stage's recipe redoes that stage and those after it, not the ones before.
ZTE_ECO_LIBS = $(SRAM_LIB) $(ZTE_CHANNEL)/zte_channel_$(1).lib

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
