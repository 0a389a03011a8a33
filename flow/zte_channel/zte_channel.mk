include flow/zte_channel/sources.mk

CHANNEL_BUILD = $(BUILD)/zte_channel
CHANNEL_RESULTS = $(CHANNEL_BUILD)/results/sky130hd/zte_channel/base
# the routed partition after its ECO, from which its views and sign-off are taken
CHANNEL_FINAL = $(CHANNEL_BUILD)/results/sky130hd/zte_channel/eco
# database of a stage: $(call channel_stage,STAGE)
channel_stage = $(if $(filter 6_final,$(1)),$(CHANNEL_FINAL),$(CHANNEL_RESULTS))/$(1).odb
# CI writes the views from the clock tree stage (CHANNEL_ABSTRACT_SOURCE=4_cts) to reach the top's placement
# without routing. Before the tree, the unbuffered clock would give them several nanoseconds of insertion delay.
CHANNEL_ABSTRACT_SOURCE ?= 6_final
CHANNEL_VARIANT = $(if $(filter 6_final,$(CHANNEL_ABSTRACT_SOURCE)),eco,base)
CHANNEL_VIEWS = $(CHANNEL_BUILD)/results/sky130hd/zte_channel/$(CHANNEL_VARIANT)
CHANNEL_CONFIG = flow/zte_channel/config.mk
CHANNEL_CONSTRAINTS = constraints/zte_channel_func.sdc constraints/zte_channel_shift.sdc constraints/zte_channel_budgets.tcl
# The partition's runs are pinned at 8 threads, whatever NUM_CORES says, since the router's result depends on the
# count. The synthesis stamp records the pinned count: when it followed NUM_CORES, a later make with another count
# on its command line took every stage of the partition for changed and ran them again.
CHANNEL_NUM_CORES = 8
CHANNEL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHANNEL_CONFIG) \
               WORK_HOME=$(CHANNEL_BUILD) NUM_CORES=$(CHANNEL_NUM_CORES)
CHANNEL_CORNERS = slow typical fast

.PHONY: channel channel-synth channel-floorplan channel-place channel-cts channel-abstract channel-route channel-eco \
  channel-early
channel: channel-abstract channel-eco
channel-synth: $(CHANNEL_RESULTS)/1_synth.odb
channel-floorplan: $(CHANNEL_RESULTS)/2_floorplan.odb
channel-place: $(CHANNEL_RESULTS)/3_place.odb
channel-cts: $(CHANNEL_RESULTS)/4_cts.odb
channel-abstract: $(CHANNEL_VIEWS)/zte_channel.lef
channel-route: $(CHANNEL_RESULTS)/6_final.gds
channel-eco: $(CHANNEL_FINAL)/6_final.gds

# synthesis
$(eval $(call content_stamp,$(CHANNEL_BUILD)/synth.stamp,$(CHANNEL_RTL) $(CHANNEL_CONFIG) flow/zte_channel/sources.mk $(CHANNEL_CONSTRAINTS),CHANNEL_NUM_CORES))

$(CHANNEL_RESULTS)/1_synth.odb: $(CHANNEL_BUILD)/synth.stamp
	$(CHANNEL_ORFS) do-yosys-canonicalize do-yosys do-1_synth

# floorplan, scan flops and power grid
$(eval $(call content_stamp,$(CHANNEL_BUILD)/floorplan.stamp,$(CHANNEL_BUILD)/synth.stamp $(CHANNEL_CONFIG) \
  flow/zte_channel/floorplan.tcl flow/zte_channel/pins.tcl flow/zte_channel/scan.tcl flow/zte_channel/pdn.tcl))

$(CHANNEL_RESULTS)/2_floorplan.odb: $(CHANNEL_BUILD)/floorplan.stamp | $(CHANNEL_RESULTS)/1_synth.odb
	$(CHANNEL_ORFS) do-floorplan

# global and detailed placement
$(eval $(call content_stamp,$(CHANNEL_BUILD)/place.stamp,$(CHANNEL_BUILD)/floorplan.stamp $(CHANNEL_CONFIG) \
  flow/zte_channel/setup.tcl flow/zte_channel/chains.tcl flow/zte_channel/check.tcl flow/zte_channel/reports.tcl \
  flow/kit/unmatched.tcl))

$(CHANNEL_RESULTS)/3_place.odb: $(CHANNEL_BUILD)/place.stamp | $(CHANNEL_RESULTS)/2_floorplan.odb
	$(CHANNEL_ORFS) do-place

# clock tree
$(eval $(call content_stamp,$(CHANNEL_BUILD)/cts.stamp,$(CHANNEL_BUILD)/place.stamp $(CHANNEL_CONFIG) \
  flow/zte_channel/setup.tcl flow/zte_channel/clock.tcl))

$(CHANNEL_RESULTS)/4_cts.odb: $(CHANNEL_BUILD)/cts.stamp | $(CHANNEL_RESULTS)/3_place.odb
	$(CHANNEL_ORFS) do-cts

# abstract, one session a corner
$(eval $(call content_stamp,$(CHANNEL_BUILD)/abstract.stamp,$(CHANNEL_BUILD)/cts.stamp $(CHANNEL_CONFIG) \
  flow/zte_channel/route.mk flow/zte_channel/abstract.tcl $(CHANNEL_CONSTRAINTS) \
  $(if $(filter eco,$(CHANNEL_VARIANT)),$(CHANNEL_BUILD)/eco.stamp),CHANNEL_ABSTRACT_SOURCE))

$(CHANNEL_VIEWS)/zte_channel.lef: $(CHANNEL_BUILD)/abstract.stamp | $(CHANNEL_VIEWS)/$(CHANNEL_ABSTRACT_SOURCE).odb
	$(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL_ORFS) FLOW_VARIANT=$(CHANNEL_VARIANT) run \
	  RUN_SCRIPT=flow/zte_channel/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_CORNER=$(corner) \
	  ABSTRACT_SOURCE=$(CHANNEL_ABSTRACT_SOURCE) ABSTRACT_CUT_OHMS="$(KIT_CUT_OHMS)" &&) true

# routing, fill and GDS
$(eval $(call content_stamp,$(CHANNEL_BUILD)/route.stamp,$(CHANNEL_BUILD)/cts.stamp $(CHANNEL_CONFIG) \
  flow/zte_channel/route.mk flow/zte_channel/setup.tcl flow/zte_channel/resources.tcl flow/zte_channel/route.tcl))

$(CHANNEL_RESULTS)/6_final.gds: $(CHANNEL_BUILD)/route.stamp | $(CHANNEL_RESULTS)/4_cts.odb
	$(CHANNEL_ORFS) do-route do-finish do-gds

$(CHANNEL_RESULTS)/6_final.odb: $(CHANNEL_RESULTS)/6_final.gds

# ECO on the routed partition, written as the flow's variant eco, with its final report and GDS
# (flow/kit/eco.tcl). The clock slew bound is the sign-off's limit at tt.
$(eval $(call content_stamp,$(CHANNEL_BUILD)/eco.stamp,$(CHANNEL_BUILD)/route.stamp flow/kit/eco.tcl flow/kit/extract.tcl \
  flow/zte_channel/zte_channel.mk flow/zte_channel/resources.tcl))

$(CHANNEL_FINAL)/6_final.gds: $(CHANNEL_BUILD)/eco.stamp | $(CHANNEL_RESULTS)/6_final.gds
	mkdir -p $(CHANNEL_FINAL) $(CHANNEL_BUILD)/logs/sky130hd/zte_channel/eco
	EXTRACT_ODB=$(CHANNEL_RESULTS)/6_final.odb EXTRACT_DIR=$(CHANNEL_FINAL) EXTRACT_CUT_OHMS="$(KIT_CUT_OHMS)" \
	  openroad -exit -no_splash flow/kit/extract.tcl > $(CHANNEL_BUILD)/logs/sky130hd/zte_channel/eco/6_0_extract.log 2>&1
	$(CHANNEL_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=flow/kit/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
	  ECO_SOURCE=$(abspath $(CHANNEL_RESULTS)/6_final.odb) ECO_SDC=$(abspath $(CHANNEL_RESULTS)/6_final.sdc) \
	  ECO_DRC_REPORT=$(abspath $(CHANNEL_BUILD)/reports/sky130hd/zte_channel/base/5_route_drc.rpt) \
	  ECO_LIBS_SS="$(KIT_SLOW_LIB)" ECO_LIBS_TT="$(KIT_TYPICAL_LIB)" ECO_LIBS_FF="$(KIT_FAST_LIB)" \
	  ECO_ROUTE_TCL=flow/zte_channel/resources.tcl ECO_CLOCK_SLEW=0.150 ECO_SPEF_DIR=$(abspath $(CHANNEL_FINAL)) \
	  ECO_CLOCK_BUFFERS="sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16"
	cp $(CHANNEL_FINAL)/6_1_fill.sdc $(CHANNEL_FINAL)/6_final.sdc
	$(CHANNEL_ORFS) FLOW_VARIANT=eco do-6_report do-gds

$(CHANNEL_FINAL)/6_final.odb: $(CHANNEL_FINAL)/6_final.gds

# trial global route of the clock tree stage, with its usage map
.PHONY: channel-trial-route
channel-trial-route: $(CHANNEL_RESULTS)/4_cts.odb
	CHANNEL_TRIAL_ODB=$< CHANNEL_TRIAL_MAP=$(CHANNEL_BUILD)/trial_route.map \
	  openroad -exit -no_splash -threads $(CHANNEL_NUM_CORES) flow/zte_channel/trial_route.tcl > $(CHANNEL_BUILD)/trial_route.log 2>&1
	sed -n '/Final congestion report/,/^Total/p' $(CHANNEL_BUILD)/trial_route.log
	python3 flow/zte_channel/congestion_map.py $(CHANNEL_BUILD)/trial_route.map $(CHANNEL_BUILD)/trial_route.png

# early sign-off of the placed partition
channel-early: $(CHANNEL_RESULTS)/3_place.odb
	signoff run signoff/zte_channel.toml --early $< --out $(CHANNEL_BUILD)/early
