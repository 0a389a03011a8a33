include flow/zte_channel/sources.mk

CHANNEL_BUILD = $(BUILD)/zte_channel
CHANNEL_RESULTS = $(CHANNEL_BUILD)/results/sky130hd/zte_channel/base
CHANNEL_CONFIG = flow/zte_channel/config.mk
CHANNEL_CONSTRAINTS = constraints/zte_channel_func.sdc constraints/zte_channel_shift.sdc constraints/zte_channel_budgets.tcl
CHANNEL_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CHANNEL_CONFIG) \
               WORK_HOME=$(CHANNEL_BUILD) NUM_CORES=$(NUM_CORES)
CHANNEL_CORNERS = slow typical fast

.PHONY: channel channel-synth channel-floorplan channel-place channel-cts channel-abstract channel-route channel-early
channel: channel-abstract channel-route
channel-synth: $(CHANNEL_RESULTS)/1_synth.odb
channel-floorplan: $(CHANNEL_RESULTS)/2_floorplan.odb
channel-place: $(CHANNEL_RESULTS)/3_place.odb
channel-cts: $(CHANNEL_RESULTS)/4_cts.odb
channel-abstract: $(CHANNEL_RESULTS)/zte_channel.lef
channel-route: $(CHANNEL_RESULTS)/6_final.gds

# synthesis
$(eval $(call content_stamp,$(CHANNEL_BUILD)/synth.stamp,$(CHANNEL_RTL) $(CHANNEL_CONFIG) flow/zte_channel/sources.mk $(CHANNEL_CONSTRAINTS),NUM_CORES))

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

# abstract
# The views are written from the routed partition with extracted parasitics. CI writes them from the clock tree
# stage (CHANNEL_ABSTRACT_SOURCE=4_cts) to reach the top's placement without routing; before the tree, the
# unbuffered clock net would stand in them as an insertion delay of several nanoseconds.
CHANNEL_ABSTRACT_SOURCE ?= 6_final
$(eval $(call content_stamp,$(CHANNEL_BUILD)/abstract.stamp,$(CHANNEL_BUILD)/cts.stamp $(CHANNEL_CONFIG) \
  flow/zte_channel/route.mk flow/zte_channel/abstract.tcl $(CHANNEL_CONSTRAINTS),CHANNEL_ABSTRACT_SOURCE))

$(CHANNEL_RESULTS)/zte_channel.lef: $(CHANNEL_BUILD)/abstract.stamp | $(CHANNEL_RESULTS)/$(CHANNEL_ABSTRACT_SOURCE).odb
	$(foreach corner,$(CHANNEL_CORNERS),$(CHANNEL_ORFS) run RUN_SCRIPT=flow/zte_channel/abstract.tcl \
	  RUN_LOG_NAME_STEM=abstract_$(corner) ABSTRACT_CORNER=$(corner) ABSTRACT_SOURCE=$(CHANNEL_ABSTRACT_SOURCE) &&) true

# routing, fill and GDS
$(eval $(call content_stamp,$(CHANNEL_BUILD)/route.stamp,$(CHANNEL_BUILD)/cts.stamp $(CHANNEL_CONFIG) \
  flow/zte_channel/route.mk flow/zte_channel/setup.tcl flow/zte_channel/resources.tcl flow/zte_channel/route.tcl))

$(CHANNEL_RESULTS)/6_final.gds: $(CHANNEL_BUILD)/route.stamp | $(CHANNEL_RESULTS)/4_cts.odb
	$(CHANNEL_ORFS) do-route do-finish do-gds

$(CHANNEL_RESULTS)/6_final.odb: $(CHANNEL_RESULTS)/6_final.gds

# trial global route of the clock tree stage, with its usage map
.PHONY: channel-trial-route
channel-trial-route: $(CHANNEL_RESULTS)/4_cts.odb
	CHANNEL_TRIAL_ODB=$< CHANNEL_TRIAL_MAP=$(CHANNEL_BUILD)/trial_route.map \
	  openroad -exit -no_splash -threads $(NUM_CORES) flow/zte_channel/trial_route.tcl > $(CHANNEL_BUILD)/trial_route.log 2>&1
	sed -n '/Final congestion report/,/^Total/p' $(CHANNEL_BUILD)/trial_route.log
	python3 flow/zte_channel/congestion_map.py $(CHANNEL_BUILD)/trial_route.map $(CHANNEL_BUILD)/trial_route.png

# early sign-off of the placed partition
channel-early: $(CHANNEL_RESULTS)/3_place.odb
	signoff run signoff/zte_channel.toml --early $< --out $(CHANNEL_BUILD)/early
