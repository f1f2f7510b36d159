# Veena-CRG implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

LEVEL ?= crg_lane
THREADS ?= 4
ALLOW_SLVT ?= 0

$(if $(FLOW_HOME),,$(error FLOW_HOME must point at the OpenROAD flow with the asap7 platform))
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export VIEWS_DIR := build/views
export TMPDIR := /tmp
export PYTHON_EXE ?= python3
export THREADS ALLOW_SLVT

# Levels
crg_lane_JSON := designs/crg_lane.json
crg_lane_MACROS := fakeregfile_64x64
crg_lane_BLOCKS :=
veena_crg_JSON := design.json
veena_crg_MACROS := fakeram7_256x34 fakeram_256x64
veena_crg_BLOCKS := crg_lane

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $($1_JSON))
block_views = $(foreach block,$($1_BLOCKS),build/$(block)/abstract.done)
flow_sdc = constraints/$1.flow.sdc constraints/$1.common.sdc constraints/$1.budgets.sdc
macro_views = $(foreach macro,$($1_MACROS),$(foreach corner,SS TT FF,$(VIEWS_DIR)/$(macro)_$(corner).lib))

# Rewrite a stage's stamp only when the hash of its inputs and settings changes
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@{ sha256sum $(filter-out FORCE,$^); echo '$(strip $1)'; } | sha256sum | cut -c1-16 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "make: inputs of $(@F) changed"; fi
endef

# Run a tool with its log, run time and peak memory
run = /usr/bin/time -f '$2: %e s, %M kB peak' -o $(@D)/logs/$2.time $1 2>&1 | tee $(@D)/logs/$2.log \
	&& cat $(@D)/logs/$2.time || { cat $(@D)/logs/$2.time; exit 1; }

level_env = env DESIGN=$* OUT_DIR=build/$* MACROS='$($*_MACROS)' BLOCKS='$($*_BLOCKS)' PLACE_STOP=$(PLACE_STOP)
openroad = $(level_env) CORNER=$(or $2,SS) openroad -no_init -exit flow/$1.tcl

.PHONY: synth scan floorplan pdn place global abstract views place-lane place-top ci-place clean-level FORCE
synth: build/$(LEVEL)/synth.v
scan: build/$(LEVEL)/scan.odb
floorplan: build/$(LEVEL)/floorplan.odb
pdn: build/$(LEVEL)/pdn.odb
global: build/$(LEVEL)/global.odb
place: build/$(LEVEL)/place.odb
abstract: build/$(LEVEL)/abstract.done
views: $(call macro_views,crg_lane) $(call macro_views,veena_crg)

place-lane:
	$(MAKE) place LEVEL=crg_lane

place-top:
	$(MAKE) abstract LEVEL=crg_lane
	$(MAKE) place LEVEL=veena_crg

# Place the lane globally and fail on the placement checks
ci-place:
	$(MAKE) global LEVEL=crg_lane

# Macro timing views
$(VIEWS_DIR)/%.lib: flow/macro_views.py
	python3 flow/macro_views.py $(VIEWS_DIR)

# Synthesis
build/%/synth.stamp: $$(call rtl_files,$$*) flow/synth.tcl FORCE
	$(call stamp,$($*_MACROS) $($*_BLOCKS))

build/%/synth.v: build/%/synth.stamp $$(foreach block,$$($$*_BLOCKS),build/$$(block)/synth.v)
	$(call run,$(level_env) RTL_FILES='$(call rtl_files,$*)' BLACKBOXES='$($*_BLOCKS)' CLOCK_PERIOD_PS=1000 \
	  MACROS='$($*_MACROS) $(foreach block,$($*_BLOCKS),$($(block)_MACROS))' \
	  LANE_UNITS=$(if $($*_BLOCKS),build/crg_lane/reports/synth_units.txt) yosys -q -l build/$*/logs/synth.yosys.log -c flow/synth.tcl,synth)

# Scan flops
build/%/scan.stamp: build/%/synth.v flow/scan.tcl flow/scan_chains.tcl flow/load.tcl $$(call block_views,$$*) \
    $$(call macro_views,$$*) FORCE
	$(call stamp,$(THREADS))

build/%/scan.odb: build/%/scan.stamp
	$(call run,$(call openroad,scan),scan)

# Floorplan
build/%/floorplan.stamp: build/%/scan.odb flow/floorplan.tcl flow/%/floorplan.tcl FORCE
	$(call stamp,$(THREADS))

build/%/floorplan.odb: build/%/floorplan.stamp
	$(call run,$(call openroad,floorplan),floorplan)

# Power grid
build/%/pdn.stamp: build/%/floorplan.odb flow/pdn.tcl flow/%/backend.tcl FORCE
	$(call stamp,$(THREADS))

build/%/pdn.odb: build/%/pdn.stamp
	$(call run,$(call openroad,pdn),pdn)

# Global placement alone, with the placement checks
build/%/global.stamp: build/%/pdn.odb flow/place.tcl flow/legalize.tcl flow/scan_chains.tcl flow/load.tcl $$(call flow_sdc,$$*) \
    $$(call block_views,$$*) $$(call macro_views,$$*) FORCE
	$(call stamp,$(THREADS) $(ALLOW_SLVT))

build/%/global.odb: PLACE_STOP = global
build/%/global.odb: build/%/global.stamp
	$(call run,$(call openroad,place),global)

# Placement
build/%/place.stamp: build/%/pdn.odb flow/place.tcl flow/%/backend.tcl flow/legalize.tcl flow/scan_chains.tcl flow/load.tcl flow/layout_image.py \
    $$(call flow_sdc,$$*) $$(call block_views,$$*) $$(call macro_views,$$*) FORCE
	$(call stamp,$(THREADS) $(ALLOW_SLVT))

build/%/place.odb: PLACE_STOP = detail
build/%/place.odb: build/%/place.stamp
	$(call run,$(call openroad,place),place)

# Abstract and timing models, one corner a session
build/%/abstract.stamp: build/%/place.odb flow/abstract.tcl flow/load.tcl constraints/%.view.sdc \
    $$(call macro_views,$$*) FORCE
	$(call stamp,$(THREADS))

build/%/abstract.done: build/%/abstract.stamp
	$(call run,$(call openroad,abstract,SS),abstract_SS)
	$(call run,$(call openroad,abstract,TT),abstract_TT)
	$(call run,$(call openroad,abstract,FF),abstract_FF)
	sha256sum build/$*/$*.lef build/$*/$*_SS.lib build/$*/$*_TT.lib build/$*/$*_FF.lib > $@

clean-level:
	rm -rf build/$(LEVEL)

# Back end, reports, simulations and continuous integration
include flow/backend.mk flow/reports.mk flow/test.mk flow/signoff.mk flow/ci.mk flow/views_check.mk flow/handoff.mk
