# Hand-off views of the top in one folder, with a manifest

HANDOFF_DIR ?= build/handoff
CLOCK_ARRIVALS ?= build/flat/clock_arrivals.txt

# Call make through a variable, so that make -n lists this recipe without running it
handoff_make = $(MAKE) --no-print-directory

handoff_top := veena_crg
handoff_levels := $(handoff_top) $($(handoff_top)_BLOCKS)
handoff_corners := SS TT FF
handoff_modes := func shift
handoff_files := $(handoff_top).gds $(addsuffix .v,$(handoff_levels)) $(handoff_top).lef \
  $(foreach corner,$(handoff_corners),$(handoff_top)_$(corner).lib) \
  $(foreach level,$(handoff_levels),$(foreach corner,$(handoff_corners),$(level)_$(corner).spef)) \
  $(foreach mode,$(handoff_modes),$(foreach corner,$(handoff_corners),$(handoff_top)_$(mode)_$(corner).sdc)) \
  clock_arrivals.txt

.PHONY: handoff

handoff: $(foreach level,$(handoff_levels),build/$(level)/views.done)
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)

# Copy the layout, netlists, abstract and timing models
	@echo "handoff: layout, netlists, abstract and timing models"
	cp build/$(handoff_top)/final.gds $(HANDOFF_DIR)/$(handoff_top).gds
	cp build/$(handoff_top)/views/$(handoff_top).lef $(HANDOFF_DIR)/
	cp $(foreach corner,$(handoff_corners),build/$(handoff_top)/views/$(handoff_top)_$(corner).lib) $(HANDOFF_DIR)/
	for level in $(handoff_levels); do \
	  cp build/$$level/final.v $(HANDOFF_DIR)/$$level.v || exit 1; \
	done

# Copy each level's extracted wires once for every corner
# The finish stage extracts the final database with the kit's only RC model, so one SPEF serves every corner.
	@echo "handoff: parasitics"
	for level in $(handoff_levels); do \
	  for corner in $(handoff_corners); do \
	    cp build/$$level/final.spef $(HANDOFF_DIR)/$${level}_$$corner.spef || exit 1; \
	  done; \
	done

# Write the constraints of each mode and corner with the port budgets resolved, a session each
	@for mode in $(handoff_modes); do \
	  for corner in $(handoff_corners); do \
	    echo "handoff: constraints of $$mode at $$corner"; \
	    env DESIGN=$(handoff_top) OUT_DIR=build/$(handoff_top) MACROS='$($(handoff_top)_MACROS)' BLOCKS='$($(handoff_top)_BLOCKS)' \
	      CORNER=$$corner MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) openroad -no_init -exit flow/handoff_sdc.tcl \
	      > build/$(handoff_top)/logs/handoff_$${mode}_$$corner.log 2>&1 \
	      || { tail -20 build/$(handoff_top)/logs/handoff_$${mode}_$$corner.log; exit 1; }; \
	    grep '^handoff:' build/$(handoff_top)/logs/handoff_$${mode}_$$corner.log || exit 1; \
	  done; \
	done

# Take the clock arrival report from its own target, then check the views and write the manifest
# The manifest is written even when the report is missing, so that it lists what is there.
	@failed=0; \
	probe=$$($(handoff_make) -q clock-arrivals 2>&1); \
	if [ $$? -eq 2 ] && [[ "$$probe" == *"No rule to make target"* ]]; then \
	  echo "handoff: error: the clock arrival report can't be built, because no make target clock-arrivals writes $(CLOCK_ARRIVALS)"; \
	  failed=1; \
	else \
	  echo "handoff: clock arrivals"; \
	  { $(handoff_make) clock-arrivals && cp $(CLOCK_ARRIVALS) $(HANDOFF_DIR)/clock_arrivals.txt; } || failed=1; \
	fi; \
	$(PYTHON_EXE) flow/handoff.py --out $(HANDOFF_DIR) --design $(handoff_top) --blocks $($(handoff_top)_BLOCKS) \
	  --def build/$(handoff_top)/final.def $(handoff_files) || failed=1; \
	exit $$failed
