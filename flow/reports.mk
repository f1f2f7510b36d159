# Flat timing, clock report and cell budgets of the routed block

# Inputs
# The parasitics are sign-off's extraction of each level. A path may hold $$corner, which each session sets to SS
# or FF. With ODB set, the scripts time that database alone on estimated wires instead.
FLAT_DESIGN ?= veena_crg
FLAT_DIR ?= build/flat
TOP_NETLIST ?= build/veena_crg/final.v
LANE_NETLIST ?= build/crg_lane/final.v
TOP_SPEF ?= build/signoff/veena_crg/parasitics/$$corner.spef
LANE_SPEF ?= build/signoff/crg_lane/parasitics/$$corner.spef
ODB ?=
TOP_DB ?= build/veena_crg/final.odb
LANE_DB ?= build/crg_lane/final.odb

timer = $(if $(ODB),openroad -no_init -no_splash,sta -no_init -no_splash) -threads $(THREADS) -exit
timer_env = env DESIGN=$(FLAT_DESIGN) THREADS=$(THREADS) OUT_DIR=$(FLAT_DIR) ODB=$(ODB) MODEL= \
  BLOCKS='$($(FLAT_DESIGN)_BLOCKS)' TOP_NETLIST=$(TOP_NETLIST) LANE_NETLIST=$(LANE_NETLIST) TOP_SPEF=$(TOP_SPEF) \
  LANE_SPEF=$(LANE_SPEF)

.PHONY: flat-timing clock-report cell-budgets clock-arrivals port-buffers reports
reports: flat-timing clock-arrivals port-buffers

# Time the block flat in every mode, one corner and mode a session, and fail after all of them on any miss
flat-timing:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    rm -f $(FLAT_DIR)/$${mode}_$$corner.txt; \
	    echo "flat-timing: $(FLAT_DESIGN) in $$mode at $$corner"; \
	    $(timer_env) CORNER=$$corner MODE=$$mode $(timer) scripts/flat_timing.tcl 2>&1 \
	      | tee $(FLAT_DIR)/timing_$${mode}_$$corner.log || failed=1; \
	  done; \
	done; \
	echo "flat-timing: summary"; \
	for corner in SS FF; do \
	  for mode in func shift; do \
	    cat $(FLAT_DIR)/$${mode}_$$corner.txt || failed=1; \
	  done; \
	done; \
	exit $$failed

# Report the clock at each corner, a session each
clock_sessions = for corner in SS FF; do \
	  rm -f $(FLAT_DIR)/clock_$$corner.txt; \
	  echo "clock-report: $(FLAT_DESIGN) at $$corner"; \
	  $(timer_env) CORNER=$$corner $(timer) scripts/clock_report.tcl 2>&1 \
	    | tee $(FLAT_DIR)/clock_$$corner.log || failed=1; \
	done;

clock-report:
	@mkdir -p $(FLAT_DIR)
	@failed=0; $(clock_sessions) exit $$failed

# Measure hold buffer area and SLVT share of each level and of the block
budget_session = rm -f $(FLAT_DIR)/cell_budgets.txt; \
	env LANE_DB=$(LANE_DB) TOP_DB=$(TOP_DB) OUT_FILE=$(FLAT_DIR)/cell_budgets.txt \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/cell_budgets.tcl 2>&1 \
	  | tee $(FLAT_DIR)/cell_budgets.log || failed=1;

cell-budgets:
	@mkdir -p $(FLAT_DIR)
	@failed=0; $(budget_session) exit $$failed

# Join both corners' clock pins and registers with the hold buffer share in one table, and fail after writing it
# on any miss
clock-arrivals:
	@mkdir -p $(FLAT_DIR)
	@rm -f $(FLAT_DIR)/clock_arrivals.txt
	@failed=0; $(clock_sessions) $(budget_session) \
	python3 scripts/clock_arrivals.py $(FLAT_DIR) || failed=1; \
	exit $$failed

# Print the supply feed points of a level's [power] table from its power grid
.PHONY: power-sources
power-sources: build/$(LEVEL)/pdn.odb
	DATABASE=build/$(LEVEL)/pdn.odb openroad -no_init -no_splash -exit scripts/power_sources.tcl

# Check the port buffers of each level against its sign-off run
# Sign-off's electrical check takes a lane's pin as logic, so the top's inputs into the lanes count as unbuffered
# there. This check passes them where they run into blocks only, and fails when sign-off names any other port. The
# lane's own run holds the lane's buffers.
LANE_REPORT ?= build/signoff/crg_lane/report.json
TOP_REPORT ?= build/signoff/veena_crg/report.json

port-buffers:
	@failed=0; \
	env ODB=$(LANE_DB) BLOCKS='$(crg_lane_BLOCKS)' REPORT=$(LANE_REPORT) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/port_buffers.tcl || failed=1; \
	env ODB=$(TOP_DB) BLOCKS='$(veena_crg_BLOCKS)' REPORT=$(TOP_REPORT) \
	  openroad -no_init -no_splash -threads $(THREADS) -exit scripts/port_buffers.tcl || failed=1; \
	exit $$failed

# Draw each routed level with its units, blocks and macros
# The pictures depend only on files that no rule makes, so a missing final layout stops make instead of
# starting the flow.
IMAGES_DIR ?= build/images

.PHONY: layout-images
layout-images: $(IMAGES_DIR)/crg_lane_routed.png $(IMAGES_DIR)/veena_crg_routed.png

$(IMAGES_DIR)/%_routed.png: build/%/final.def build/%/reports/synth_units.txt flow/routed_image.py flow/layout_image.py \
    $$(foreach block,$$($$*_BLOCKS),build/$$(block)/final.def build/$$(block)/$$(block).lef)
	@mkdir -p $(@D)
	env MACROS='$($*_MACROS) $(foreach block,$($*_BLOCKS),$($(block)_MACROS))' BLOCKS='$($*_BLOCKS)' \
	  $(PYTHON_EXE) flow/routed_image.py build/$*/final.def $@
