# hand-off views
# make views writes, under build/views, each level's GDS, LEF, netlist, and for each of ss, tt and ff its SPEF and
# timing view, and one SDC for each mode, from the databases that sign-off reads (flow/kit/views.tcl). The
# partition's LEF is the abstract with antenna areas that the top was built on; its SDC files are the one
# constraint set for all four placed instances.
VIEWS_DIR = $(BUILD)/views
VIEWS_CORNERS = ss:$(KIT_SLOW_LIB):slow tt:$(KIT_TYPICAL_LIB):typical ff:$(KIT_FAST_LIB):fast
views_field = $(word $(1),$(subst :, ,$(2)))

# $(call views_level,NAME,ODB,GDS,SDC_FUNC,SDC_SHIFT,MACRO_LIBS_FOR_CORNER_FUNCTION)
define views_level
	rm -rf $(VIEWS_DIR)/$(1) && mkdir -p $(VIEWS_DIR)/$(1)
	cp $(3) $(VIEWS_DIR)/$(1)/$(1).gds
	$(foreach corner,$(VIEWS_CORNERS),VIEW_KIND=timing VIEW_NAME=$(1) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_ODB=$(2) \
	  VIEW_MODE=func VIEW_SDC=$(strip $(4)) VIEW_CORNER=$(call views_field,1,$(corner)) VIEW_CUT_OHMS="$(KIT_CUT_OHMS)" \
	  VIEW_LIBS="$(call views_field,2,$(corner)) $(call $(6),$(call views_field,3,$(corner)))" \
	  openroad -exit -no_splash flow/kit/views.tcl > $(VIEWS_DIR)/$(1)/timing_$(call views_field,1,$(corner)).log 2>&1 \
	  || { tail -n 5 $(VIEWS_DIR)/$(1)/timing_$(call views_field,1,$(corner)).log; false; }
	)
	$(foreach mode,func:$(strip $(4)) shift:$(strip $(5)),VIEW_KIND=constraints VIEW_NAME=$(1) VIEW_DIR=$(VIEWS_DIR)/$(1) VIEW_ODB=$(2) \
	  VIEW_MODE=$(call views_field,1,$(mode)) VIEW_SDC=$(call views_field,2,$(mode)) \
	  VIEW_LIBS="$(KIT_SLOW_LIB) $(call $(6),slow)" \
	  openroad -exit -no_splash flow/kit/views.tcl > $(VIEWS_DIR)/$(1)/constraints_$(call views_field,1,$(mode)).log 2>&1 \
	  || { tail -n 5 $(VIEWS_DIR)/$(1)/constraints_$(call views_field,1,$(mode)).log; false; }
	)
endef

views_channel_libs =
views_top_libs = $(SRAM_LIB) $(ZTE_CHANNEL)/zte_channel_$(1).lib

.PHONY: views views-zte_channel views-zte
views: views-zte_channel views-zte

views-zte_channel: $(CHANNEL_FINAL)/6_final.gds $(CHANNEL_VIEWS)/zte_channel.lef
	$(call views_level,zte_channel,$(CHANNEL_FINAL)/6_final.odb,$(CHANNEL_FINAL)/6_final.gds,\
	  constraints/zte_channel_func.sdc,constraints/zte_channel_shift.sdc,views_channel_libs)
	cp $(CHANNEL_VIEWS)/zte_channel.lef $(VIEWS_DIR)/zte_channel/zte_channel.lef
	ls $(VIEWS_DIR)/zte_channel

views-zte: $(ZTE_SIGNED_DONE)
	$(call views_level,zte,$(ZTE_SIGNED)/6_final.odb,$(ZTE_SIGNED)/6_final.gds,constraints/zte_func.sdc,\
	  constraints/zte_shift.sdc,views_top_libs)
	ls $(VIEWS_DIR)/zte
