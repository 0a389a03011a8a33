SIMS_BUILD = $(BUILD)/sims

# Chains are stitched in global placement, so any later database serves. Sign-off takes SIMS_STAGE=6_final.
SIMS_STAGE ?= 3_place
SIMS_SCAN = $(SIMS_BUILD)/$(SIMS_STAGE)

# Icarus with the kit's functional cell models
# Only the flops take the unit delay, so every clock tree and clock gate switches in zero time and no
# flop sees its neighbour's new value.
CELL_MODELS = $(CELL_KIT)/verilog/primitives.v $(CELL_KIT)/verilog/sky130_fd_sc_hd.v
SIMS_IVERILOG = iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=\#1

.PHONY: sims scan scan-channel scan-top scan-damaged scan-damaged-database xsim xsim-netlist xsim-damaged
sims: scan scan-damaged xsim xsim-netlist xsim-damaged
scan: scan-channel scan-top
scan-damaged: scan-damaged-cut_chain scan-damaged-swap_flops scan-damaged-database

# netlists and chain tables
# The databases are named by absolute path, so that make takes them as they are and never runs the flow for them.
$(SIMS_SCAN)/zte_channel.v $(SIMS_SCAN)/zte_channel.chains &: $(abspath $(call channel_stage,$(SIMS_STAGE))) \
  tests/scan/chains.tcl
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$(SIMS_SCAN)/zte_channel.v SCAN_CHAINS=$(SIMS_SCAN)/zte_channel.chains \
	  openroad -exit -no_splash -threads 1 tests/scan/chains.tcl > $(SIMS_SCAN)/zte_channel.chains.log 2>&1 \
	  || { cat $(SIMS_SCAN)/zte_channel.chains.log; false; }
	grep -E '^(chain|scan flops)' $(SIMS_SCAN)/zte_channel.chains.log

$(SIMS_SCAN)/zte.v $(SIMS_SCAN)/zte.chains &: $(abspath $(call zte_stage,$(SIMS_STAGE))) tests/scan/chains.tcl \
  $(SIMS_SCAN)/zte_channel.chains
	@mkdir -p $(@D)
	SCAN_DATABASE=$< SCAN_NETLIST=$(SIMS_SCAN)/zte.v SCAN_CHAINS=$(SIMS_SCAN)/zte.chains \
	  SCAN_BLOCK_CHAINS=$(SIMS_SCAN)/zte_channel.chains \
	  openroad -exit -no_splash -threads 1 tests/scan/chains.tcl > $(SIMS_SCAN)/zte.chains.log 2>&1 \
	  || { cat $(SIMS_SCAN)/zte.chains.log; false; }
	grep -E '^(chain|scan flops)' $(SIMS_SCAN)/zte.chains.log

# scan shift
# A run passes when the bench ends with SCAN PASS. A damaged copy passes when its run fails with wrong or unknown
# bits at a scan output.
# $(call scan_run,NAME,NETLISTS,CHAINS,DEFINES)
define scan_run
	$(SIMS_IVERILOG) $(4) -s scan_shift_tb -o $(SIMS_SCAN)/$(1).vvp $(CELL_MODELS) tests/scan/sram_stub.sv $(2) \
	  tests/scan/scan_shift_tb.sv > $(SIMS_SCAN)/$(1).compile.log 2>&1 || { cat $(SIMS_SCAN)/$(1).compile.log; false; }
	vvp -n $(SIMS_SCAN)/$(1).vvp +chains=$(3) > $(SIMS_SCAN)/$(1).log 2>&1; cat $(SIMS_SCAN)/$(1).log
endef

scan-channel: $(SIMS_SCAN)/zte_channel.v $(SIMS_SCAN)/zte_channel.chains
	$(call scan_run,zte_channel,$(SIMS_SCAN)/zte_channel.v,$(SIMS_SCAN)/zte_channel.chains,)
	grep -qx 'SCAN PASS' $(SIMS_SCAN)/zte_channel.log && ! grep -q '^SCAN FAIL' $(SIMS_SCAN)/zte_channel.log

scan-top: $(SIMS_SCAN)/zte.v $(SIMS_SCAN)/zte.chains $(SIMS_SCAN)/zte_channel.v
	$(call scan_run,zte,$(SIMS_SCAN)/zte.v $(SIMS_SCAN)/zte_channel.v,$(SIMS_SCAN)/zte.chains,-DTOP_LEVEL)
	grep -qx 'SCAN PASS' $(SIMS_SCAN)/zte.log && ! grep -q '^SCAN FAIL' $(SIMS_SCAN)/zte.log

scan-damaged-%: $(SIMS_SCAN)/zte_channel.v $(SIMS_SCAN)/zte_channel.chains
	DAMAGE_INPUT=$(SIMS_SCAN)/zte_channel.v DAMAGE_OUTPUT=$(SIMS_SCAN)/$*.v tclsh tests/cases/scan/$*.tcl
	$(call scan_run,$*,$(SIMS_SCAN)/$*.v,$(SIMS_SCAN)/zte_channel.chains,)
	grep -q '^SCAN FAIL' $(SIMS_SCAN)/$*.log && grep -Eq ', [1-9][0-9]* (wrong|unknown)' $(SIMS_SCAN)/$*.log

# The chain trace itself must refuse a database in which a chain is cut.
scan-damaged-database:
	@mkdir -p $(SIMS_SCAN)/database
	DAMAGE_INPUT=$(call channel_stage,$(SIMS_STAGE)) DAMAGE_OUTPUT=$(SIMS_SCAN)/database/cut_chain.odb \
	  openroad -exit -no_splash -threads 1 tests/cases/floorplan/cut_chain.tcl
	! SCAN_DATABASE=$(SIMS_SCAN)/database/cut_chain.odb SCAN_NETLIST=$(SIMS_SCAN)/database/cut_chain.v \
	  SCAN_CHAINS=$(SIMS_SCAN)/database/cut_chain.chains openroad -exit -no_splash -threads 1 tests/scan/chains.tcl \
	  > $(SIMS_SCAN)/database/cut_chain.log 2>&1
	grep -m 4 '^FAIL' $(SIMS_SCAN)/database/cut_chain.log

# four-state run of the RTL
# The package comes first, and the zone SRAMs take the four-state model.
XSIM_BUILD = $(SIMS_BUILD)/xsim
XSIM_RTL = rtl/zte_pkg.sv $(filter-out rtl/zte_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# $(call xsim_run,NAME,RTL)
define xsim_run
	@mkdir -p $(XSIM_BUILD)
	$(SIMS_IVERILOG) -s zte_xsim_tb -o $(XSIM_BUILD)/$(1).vvp $(CELL_MODELS) tests/xsim/zone_sram_model.sv $(2) \
	  tests/xsim/zte_xsim_tb.sv > $(XSIM_BUILD)/$(1).compile.log 2>&1 || { cat $(XSIM_BUILD)/$(1).compile.log; false; }
	vvp -n $(XSIM_BUILD)/$(1).vvp > $(XSIM_BUILD)/$(1).log 2>&1; cat $(XSIM_BUILD)/$(1).log
endef

xsim:
	$(call xsim_run,zte,$(XSIM_RTL))
	grep -qx 'XSIM PASS' $(XSIM_BUILD)/zte.log

# The same run on the netlists of both levels, whose gates carry an unknown where an if of the RTL drops it.
xsim-netlist: $(SIMS_SCAN)/zte.v $(SIMS_SCAN)/zte_channel.v
	$(call xsim_run,$(SIMS_STAGE),$(SIMS_SCAN)/zte.v $(SIMS_SCAN)/zte_channel.v)
	grep -qx 'XSIM PASS' $(XSIM_BUILD)/$(SIMS_STAGE).log

# An RTL copy without the reset of the AXI response code must fail on s_axi_bresp.
xsim-damaged:
	@mkdir -p $(XSIM_BUILD)
	DAMAGE_INPUT=rtl/zte_axi.sv DAMAGE_OUTPUT=$(XSIM_BUILD)/zte_axi.sv tclsh tests/cases/xsim/drop_response_reset.tcl
	$(call xsim_run,drop_response_reset,$(patsubst rtl/zte_axi.sv,$(XSIM_BUILD)/zte_axi.sv,$(XSIM_RTL)))
	grep -qx 'XSIM FAIL' $(XSIM_BUILD)/drop_response_reset.log
	grep -q '^unknown s_axi_bresp' $(XSIM_BUILD)/drop_response_reset.log
