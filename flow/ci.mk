# Continuous integration

# Read this file once, whether the Makefile includes it or make is given it with -f
ifndef ci_read
ci_read := 1

CI_OUT := build/ci
CI_JOBS ?= 2
flow_makefile := $(firstword $(MAKEFILE_LIST))
ci_makefiles := $(flow_makefile) flow/ci.mk
ci_steps := ci-function ci-lane-design ci-place-lane ci-check-lane ci-early-lane ci-synth-top ci-place-top ci-check-top \
  ci-early-top
function_checks := lock,design,bench,mutants,coverage
lane_checks := lock,design

.PHONY: ci check-floorplan $(ci_steps)

# Run the steps, on past a failure to every step that does not need the failed one, then list them
# Two steps at a time let the flow run beside the function checks, each tool on its own THREADS. A step is open
# when it fails only on items that signoff/pending lists, and work may land with it.
ci:
	@rm -rf $(CI_OUT)
	@mkdir -p $(CI_OUT)
	@date +%s > $(CI_OUT)/start
	@$(MAKE) --no-print-directory -k -j$(CI_JOBS) $(addprefix -f ,$(ci_makefiles)) $(ci_steps); status=$$?; \
	  echo "ci: step               seconds  result"; \
	  for step in $(ci_steps); do \
	    line=$$(grep "^$$step " $(CI_OUT)/steps.txt 2>/dev/null); \
	    if [ -n "$$line" ]; then printf 'ci: %-18s %7s  %s\n' $$line; else printf 'ci: %-18s %7s  %s\n' $$step - "not run"; fi; \
	  done; \
	  cat $(CI_OUT)/*.log | grep '^ci-pending: open ' | sed 's/^ci-pending: open /ci: open on the pending list: /'; \
	  echo "ci: wall time $$(( $$(date +%s) - $$(cat $(CI_OUT)/start) )) s"; \
	  if [ $$status -ne 0 ]; then echo "ci: FAIL"; exit 1; fi; \
	  echo "ci: PASS"

# Run one step with its own log, and record its time and result
define ci_step
	@echo "ci: $@"
	@start=$$(date +%s); ( $1 ) 2>&1 | tee $(CI_OUT)/$@.log; status=$${PIPESTATUS[0]}; \
	  result=$$([ $$status -ne 0 ] && echo FAIL || { grep -q '^ci-pending: open ' $(CI_OUT)/$@.log && echo open || echo pass; }); \
	  echo "$@ $$(( $$(date +%s) - start )) $$result" >> $(CI_OUT)/steps.txt; \
	  exit $$status
endef

# Judge the sources, the testbench, its mutants and coverage on the RTL
# One run builds the plain, the mutant and the coverage bench side by side.
ci-function:
	$(call ci_step,signoff run signoff/veena_crg.toml -j $(THREADS) --only $(function_checks) --out $(CI_OUT)/veena_crg.function)

# Judge the lane's own design description
ci-lane-design:
	$(call ci_step,signoff run signoff/crg_lane.toml -j $(THREADS) --only $(lane_checks) --out $(CI_OUT)/crg_lane.design)

# Place the lane, stopping on the global placement checks, and write its views for the top
ci-place-lane:
	$(call ci_step,$(MAKE) --no-print-directory -f $(flow_makefile) abstract LEVEL=crg_lane)

# Check a placed level's floorplan and hold its failed items to signoff/pending
floorplan_check = $(MAKE) --no-print-directory $(addprefix -f ,$(ci_makefiles)) check-floorplan LEVEL=$1 DATABASE=$2 \
  | tee $(CI_OUT)/floorplan_$1.txt; python3 flow/ci_pending.py check-floorplan/$1 $(CI_OUT)/floorplan_$1.txt signoff/pending

ci-check-lane: ci-place-lane
	$(call ci_step,$(call floorplan_check,crg_lane,build/crg_lane/place.odb))

ci-early-lane: ci-place-lane
	$(call ci_step,signoff run signoff/crg_lane.toml -j $(THREADS) --early build/crg_lane/place.odb --out $(CI_OUT)/crg_lane.early)

# Synthesize the top
ci-synth-top:
	$(call ci_step,$(MAKE) --no-print-directory -f $(flow_makefile) synth LEVEL=veena_crg)

# Place the top globally on the lane's abstract, stopping on the global placement checks, then legalize it
# The stage also stitches the chains, and the legal placement is what the floorplan and early checks read.
ci-place-top: ci-synth-top ci-place-lane
	$(call ci_step,$(MAKE) --no-print-directory -f $(flow_makefile) global LEVEL=veena_crg \
	  && OUT_DIR=build/veena_crg THREADS=$(THREADS) openroad -no_init -threads $(THREADS) -exit flow/ci_legalize.tcl)

ci-check-top: ci-place-top
	$(call ci_step,$(call floorplan_check,veena_crg,build/veena_crg/global_legal.odb))

ci-early-top: ci-place-top
	$(call ci_step,signoff run signoff/veena_crg.toml -j $(THREADS) --early build/veena_crg/global_legal.odb -D lane_views=build/crg_lane --out $(CI_OUT)/veena_crg.early)

# Hold a placed level to the floorplan and scan targets
DATABASE ?= build/$(LEVEL)/place.odb
check-floorplan:
	DESIGN=$(LEVEL) DATABASE=$(DATABASE) THREADS=$(THREADS) openroad -no_init -exit scripts/check_floorplan.tcl

endif
