# Whole sign-off: every level to GDS, the sign-off command on each, then the project's own scripts

SIGNOFF_JOBS ?= 6

.PHONY: signoff

# Run every check, on past a failure, and fail at the end on any of them
# The lane's run goes first and under build/signoff/crg_lane, where the top's levels check reads it.
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory top-backend || failed="$$failed flow"; \
	for level in crg_lane veena_crg; do \
	  echo "signoff: $$level"; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level || failed="$$failed $$level"; \
	done; \
	for target in flat-timing clock-arrivals port-buffers scan-shift four-state; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	echo "signoff: every level and script passed"
