# Sign-off of every level from a clean checkout

.PHONY: signoff signoff-lane signoff-top

# Run the lane first, because the top's levels check reads its verdict in build/signoff
signoff: signoff-top checks check-floorplan
	@$(MAKE) --no-print-directory check-scan LEVEL=trsv_lane
	@$(MAKE) --no-print-directory check-scan LEVEL=neap_trsv
	@$(MAKE) --no-print-directory flat-timing

signoff-lane: gds-lane abstract-lane
	signoff run signoff/trsv_lane.toml -j $(THREADS)

signoff-top: signoff-lane gds-top
	signoff run signoff/neap_trsv.toml -j $(THREADS)
