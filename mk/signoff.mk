# full sign-off: every level to GDS, the command on each, then the project's own checks
# Every step runs even when one before it fails, and the summary lists the failed steps.

# The rtl check failed or stalled in four whole runs at -j 3, 4 and 8 beside other work
# (one whole slice run at -j 4 passed), and passed in both whole slice runs at -j 10 and in
# the top's timing groups at -j 13 (runs, sign-off runs, slice run 7 and top run 4).
SIGNOFF_THREADS ?= 12
SIGNOFF_STEPS := signoff-slice signoff-top handoff scan-sim-slice scan-sim-top xsim-slice xsim-top \
  flat check-slvt check-floorplan check-transitions

.PHONY: signoff signoff-slice signoff-top

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

signoff-slice: $(PNR_SLICE)/6_final.gds
	signoff run signoff/vwc_slice.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/vwc_slice

signoff-top: $(PNR_TOP)/6_final.gds
	signoff run signoff/vwc.toml -j $(SIGNOFF_THREADS) --out $(SIGNOFF_OUT)/vwc
