CI_BUILD = $(BUILD)/ci
CI_STEPS = $(CI_BUILD)/steps
CI_FLOORPLAN = $(CI_BUILD)/floorplan

# threads
# The partition flow takes 8 threads while the function runs take 3 each, which keeps the busiest stretch within
# the machine's 15 cores.
CI_JOBS ?= 4
CI_FLOW_CORES ?= 8
CI_FUNCTION_CORES ?= 3
CI_EARLY_CORES ?= 4

CI_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# make ci CI_KEEP_GOING=1 runs every step that does not wait on a failed one, to time them all
CI_KEEP_GOING ?=

CHECK_FLOORPLAN = openroad -exit -no_splash tests/check_floorplan.tcl

# The top is taken through placement, where its chains are stitched, or only through its floorplan.
CI_TOP_STAGE ?= place
CI_TOP_DATABASE = $(ZTE_RESULTS)/$(if $(filter place,$(CI_TOP_STAGE)),3_place,2_floorplan).odb

# damaged databases: case, level, rule that must fail; clocks can be mixed only in chains that are stitched
CI_DAMAGED = flip_sram:zte:sram_orientation \
             upright_turned_sram:zte:sram_turned \
             widen_channel:zte:channel_p2_p3 \
             $(if $(filter place,$(CI_TOP_STAGE)),mix_clocks:zte:scan_chains) \
             move_zone_pin:zte_channel:pins_zones_north \
             cut_chain:zte_channel:scan_chains
ci_field = $(word $(1),$(subst :, ,$(2)))

CI_ORDER = model function-zte function-zte_channel channel-place early-zte_channel channel-abstract top-$(CI_TOP_STAGE) \
           early-zte floorplan-zte_channel floorplan-zte $(foreach case,$(CI_DAMAGED),damaged-$(call ci_field,1,$(case))) \
           views-cases sensitivity-cases mend-cases

# steps
# A step runs its command into its own log, prints one line with its verdict and time, and then the lines of the
# log that match SHOWN, or the log's end when it failed. It leaves NAME.passed or NAME.failed with its seconds.
# $(call ci_step,NAME,COMMAND,SHOWN)
define ci_step
	@rm -f $(CI_STEPS)/$(1).passed $(CI_STEPS)/$(1).failed
	@start=$$(date +%s); \
	if ( $(2) ) > $(CI_STEPS)/$(1).log 2>&1 < /dev/null; then verdict=passed; else verdict=failed; fi; \
	end=$$(date +%s); \
	echo $$((end - start)) > $(CI_STEPS)/$(1).$$verdict; \
	printf 'ci: %-28s %s in %d s, at %d s\n' $(1) $$verdict $$((end - start)) $$((end - $$(cat $(CI_STEPS)/start))); \
	$(if $(3),grep -E '$(strip $(3))' $(CI_STEPS)/$(1).log | sed 's/^/    /';) \
	if [ $$verdict = failed ]; then tail -n 30 $(CI_STEPS)/$(1).log | sed 's/^/  | /'; exit 1; fi
endef

# A sign-off run with --only or --early passes when it exits 0 and ends SIGNOFF PARTIAL or OPEN. Its output is
# kept beside its folder, which the run empties first.
# $(call ci_signoff,ARGUMENTS,OUT)
ci_signoff = { signoff run $(1) --out $(2) > $(2).log 2>&1; status=$$?; cat $(2).log; \
  [ $$status -eq 0 ] && tail -n 1 $(2).log | grep -Eq '^SIGNOFF (PARTIAL|OPEN) '; }

.PHONY: ci ci-steps $(addprefix ci-,$(CI_ORDER))

ci:
	@rm -rf $(CI_STEPS)
	@mkdir -p $(CI_STEPS) $(CI_FLOORPLAN)
	@date +%s > $(CI_STEPS)/start
	@status=0; \
	$(MAKE) --no-print-directory --output-sync=target -j $(CI_JOBS) $(if $(CI_KEEP_GOING),-k) ci-steps || status=1; \
	passed=0; failed=0; skipped=0; \
	echo "ci: steps in order"; \
	for step in $(CI_ORDER); do \
	  if [ -f $(CI_STEPS)/$$step.passed ]; then \
	    passed=$$((passed + 1)); printf '  %-30s passed %6d s\n' $$step $$(cat $(CI_STEPS)/$$step.passed); \
	  elif [ -f $(CI_STEPS)/$$step.failed ]; then \
	    failed=$$((failed + 1)); printf '  %-30s failed %6d s\n' $$step $$(cat $(CI_STEPS)/$$step.failed); \
	  else \
	    skipped=$$((skipped + 1)); printf '  %-30s not run\n' $$step; \
	  fi; \
	done; \
	echo "ci: $$(( $$(date +%s) - $$(cat $(CI_STEPS)/start) )) s in all, logs in $(CI_STEPS)"; \
	if [ $$failed -eq 0 ] && [ $$passed -eq 0 ]; then status=1; fi; \
	if [ $$skipped -gt 0 ]; then echo "$$passed passed, $$failed failed, $$skipped skipped"; \
	else echo "$$passed passed, $$failed failed"; fi; \
	exit $$status

ci-steps: $(addprefix ci-,$(CI_ORDER))

# 1. reference model
ci-model:
	$(call ci_step,model,python3 -m unittest -v tests.test_model,^(Ran |OK|FAILED))

# 2. function checks of both levels, side by side with the partition flow
ci-function-zte: ci-model
	$(call ci_step,function-zte,$(call ci_signoff,signoff/zte.toml --only $(CI_FUNCTION_CHECKS) \
	  -j $(CI_FUNCTION_CORES),$(CI_BUILD)/zte-function),^(SIGNOFF|PASS|FAIL|ERROR) )

ci-function-zte_channel: ci-model
	$(call ci_step,function-zte_channel,$(call ci_signoff,signoff/zte_channel.toml --only $(CI_FUNCTION_CHECKS) \
	  -j $(CI_FUNCTION_CORES),$(CI_BUILD)/zte_channel-function),^(SIGNOFF|PASS|FAIL|ERROR) )

# 3. partition flow through detailed placement
# The flow's own makefiles run several stages in one call and must not take jobs from the steps around them.
ci-channel-place: ci-model
	$(call ci_step,channel-place,$(MAKE) --no-print-directory -j 1 channel-place NUM_CORES=$(CI_FLOW_CORES),^check: )

# 4. early sign-off of both levels, on the placed partition and on the top's database
# The top is floorplanned against the partition's abstract, so the partition's clock tree and views come first.
ci-early-zte_channel: ci-channel-place
	$(call ci_step,early-zte_channel,$(call ci_signoff,signoff/zte_channel.toml \
	  --early $(CHANNEL_RESULTS)/3_place.odb -j $(CI_EARLY_CORES),$(CI_BUILD)/zte_channel-early),^(SIGNOFF|FAIL|ERROR) )

ci-channel-abstract: ci-channel-place
	$(call ci_step,channel-abstract,$(MAKE) --no-print-directory -j 1 channel-abstract NUM_CORES=$(CI_FLOW_CORES) \
	  CHANNEL_ABSTRACT_SOURCE=4_cts)

ci-top-$(CI_TOP_STAGE): ci-channel-abstract
	$(call ci_step,top-$(CI_TOP_STAGE),$(MAKE) --no-print-directory -j 1 top-$(CI_TOP_STAGE) NUM_CORES=$(CI_FLOW_CORES) \
	  CHANNEL_ABSTRACT_SOURCE=4_cts)

ci-early-zte: ci-top-$(CI_TOP_STAGE)
	$(call ci_step,early-zte,$(call ci_signoff,signoff/zte.toml \
	  --early $(CI_TOP_DATABASE) -j $(CI_EARLY_CORES),$(CI_BUILD)/zte-early),^(SIGNOFF|FAIL|ERROR) )

# 5. floorplan and scan targets
ci-floorplan-zte_channel: ci-channel-place
	$(call ci_step,floorplan-zte_channel,FLOORPLAN_DATABASE=$(CHANNEL_RESULTS)/3_place.odb $(CHECK_FLOORPLAN),^(PASS|FAIL|OPEN) )

ci-floorplan-zte: ci-top-$(CI_TOP_STAGE)
	$(call ci_step,floorplan-zte,FLOORPLAN_DATABASE=$(CI_TOP_DATABASE) $(CHECK_FLOORPLAN),^(PASS|FAIL|OPEN) )

# 6. the checker on damaged copies
# A case passes when the checker fails on the copy, and the case's rule fails there but passed on the original.
# $(call ci_damaged,CASE,LEVEL,RULE,DATABASE)
define ci_damaged
ci-damaged-$(1): ci-floorplan-$(2)
	$$(call ci_step,damaged-$(1),\
	  DAMAGE_INPUT=$(4) DAMAGE_OUTPUT=$(CI_FLOORPLAN)/$(1).odb openroad -exit -no_splash tests/cases/floorplan/$(1).tcl \
	  && { FLOORPLAN_DATABASE=$(CI_FLOORPLAN)/$(1).odb $(CHECK_FLOORPLAN) > $(CI_FLOORPLAN)/$(1).log 2>&1; \
	       status=$$$$?; cat $(CI_FLOORPLAN)/$(1).log; [ $$$$status -ne 0 ] || { echo "the checker passed the damaged copy"; false; }; } \
	  && { grep -q '^PASS $(3) ' $(CI_STEPS)/floorplan-$(2).log || { echo "$(3) did not pass on the original"; false; }; } \
	  && { grep -q '^FAIL $(3) ' $(CI_FLOORPLAN)/$(1).log || { echo "$(3) did not fail on the damaged copy"; false; }; },\
	  ^(FAIL|the checker|$(3) did))
endef

ci_database = $(if $(filter zte,$(1)),$(CI_TOP_DATABASE),$(CHANNEL_RESULTS)/3_place.odb)

$(foreach case,$(CI_DAMAGED),$(eval $(call ci_damaged,$(call ci_field,1,$(case)),$(call ci_field,2,$(case)),$(call \
  ci_field,3,$(case)),$(call ci_database,$(call ci_field,2,$(case))))))

# 7. the timing view check, the corner ratio and the SRAM table on bad inputs
ci-views-cases:
	$(call ci_step,views-cases,$(MAKE) --no-print-directory views-cases,^(FAIL|[a-z_]+: ))

ci-sensitivity-cases:
	$(call ci_step,sensitivity-cases,$(MAKE) --no-print-directory kit-cases flat-sram-cases,(failed|passed))

ci-mend-cases:
	$(call ci_step,mend-cases,$(MAKE) --no-print-directory mend-cases,(failed|passed|mend check: no))
