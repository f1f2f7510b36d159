# Whole sign-off: every level to GDS, the sign-off command on each, then the project's own scripts

SIGNOFF_JOBS ?= 6

.PHONY: signoff

# Run every check, on past a failure, and fail at the end on any of them
# The lane's run goes first and under build/signoff/crg_lane, where the top's levels check reads it. A level is
# signed off only on SIGNOFF PASS. SIGNOFF OPEN exits 0 while every miss is on the pending list, so each level's
# last line is read.
signoff:
	@failed=""; verdicts=""; \
	$(MAKE) --no-print-directory top-backend || failed="$$failed flow"; \
	for level in crg_lane veena_crg; do \
	  echo "signoff: $$level"; \
	  mkdir -p build/logs; \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out build/signoff/$$level 2>&1 | tee build/logs/signoff_$$level.log \
	    || failed="$$failed $$level"; \
	  verdict=$$(grep -o '^SIGNOFF [A-Z]*' build/logs/signoff_$$level.log | tail -1); \
	  verdicts="$$verdicts $$level: $${verdict:-no verdict};"; \
	  [ "$$verdict" = "SIGNOFF PASS" ] || failed="$$failed $$level"; \
	done; \
	for target in flat-timing clock-arrivals port-buffers scan-shift four-state; do \
	  echo "signoff: $$target"; \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	echo "signoff:$$verdicts"; \
	if [ -n "$$failed" ]; then echo "signoff: not signed off:$$(echo $$failed | tr ' ' '\n' | sort -u | tr '\n' ' ')"; exit 1; fi; \
	echo "signoff: every level signed off and every script passed"
