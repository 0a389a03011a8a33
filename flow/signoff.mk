SIGNOFF_JOBS ?= $(NUM_CORES)
# --record for a release run, which writes its figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

# sign-off of both levels and the project's own checks
# Each level runs whole into its default folder under build/signoff, where the top's level check finds the
# partition's run. A level passes when the command exits 0, which it does on SIGNOFF PASS and on SIGNOFF OPEN with
# every miss listed in signoff/pending. The scan and four-state simulations, flat timing and the targets then run
# on the final databases and the command's own netlists and parasitics.
.PHONY: signoff signoff-zte_channel signoff-zte signoff-checks

signoff: signoff-zte signoff-checks

signoff-zte_channel: $(CHANNEL_FINAL)/6_final.gds $(CHANNEL_VIEWS)/zte_channel.lef
	signoff run signoff/zte_channel.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-zte: signoff-zte_channel $(ZTE_SIGNED_DONE)
	signoff run signoff/zte.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS)

signoff-checks: signoff-zte
	$(MAKE) --no-print-directory -j 1 sims SIMS_STAGE=6_final
	$(MAKE) --no-print-directory -j 1 flat targets
