# Sign-off of every level and revision from a clean checkout

.PHONY: signoff signoff-lane signoff-top signoff-b0-lane signoff-b0-top

# Run the lane first, because the top's levels check reads its verdict in build/signoff
signoff-lane: gds-lane abstract-lane
	signoff run signoff/trsv_lane.toml -j $(THREADS)

signoff-top: signoff-lane gds-top
	signoff run signoff/neap_trsv.toml -j $(THREADS)

signoff-b0-lane: b0-lane
	signoff run signoff/trsv_lane_b0.toml -j $(THREADS)

signoff-b0-top: signoff-b0-lane b0-top
	signoff run signoff/neap_trsv_b0.toml -j $(THREADS)

# Every sign-off run and own check, each run even when one before it fails
SIGNOFF_STEPS := signoff-top signoff-b0-top check-targets check-reset check-floorplan check-clock-slew flat-timing \
  flat-timing-b0 equiv-b0-a0-lane equiv-b0-a0-top handoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	for level in trsv_lane neap_trsv; do \
	  $(MAKE) --no-print-directory check-scan LEVEL=$$level || failed="$$failed check-scan-$$level"; \
	  $(MAKE) --no-print-directory check-b0 LEVEL=$$level || failed="$$failed check-b0-$$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every step passed"
