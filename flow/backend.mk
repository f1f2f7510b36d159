# Clock tree, routing, final layout and hand-off views

# Detailed routing threads of each level
# The top's router gets most of the machine, because its detailed routing is the longest step of the flow.
crg_lane_ROUTE_THREADS := 8
veena_crg_ROUTE_THREADS := 12

backend_tcl = flow/corners.tcl flow/clock_plan.tcl flow/legalize.tcl

# Repair timing on the routed database
# The lane is signed off on its routed database as it stands. The top's routed database keeps hold misses at
# the fast corner that the ECO repairs, and clock pins off their plan that the clock trim before it moves back.
crg_lane_ECO := 0
veena_crg_ECO := 1

routed_views = $(foreach block,$($1_BLOCKS),build/$(block)/views.done)
block_layouts = $(foreach block,$($1_BLOCKS),build/$(block)/final.gds)

.PHONY: cts route trim eco late finish block-views lane-backend top-backend
cts: build/$(LEVEL)/cts.odb
route: build/$(LEVEL)/route.odb
trim: build/$(LEVEL)/trim.odb
eco: build/$(LEVEL)/eco.odb
late: build/$(LEVEL)/late.odb
finish: build/$(LEVEL)/final.gds
block-views: build/$(LEVEL)/views.done

lane-backend:
	$(MAKE) block-views LEVEL=crg_lane

top-backend: lane-backend
	$(MAKE) finish LEVEL=veena_crg

# Clock tree
build/%/cts.stamp: build/%/place.odb flow/cts.tcl flow/%/clock.tcl flow/%/backend.tcl $(backend_tcl) $$(call flow_sdc,$$*) $$(call macro_views,$$*) \
    $$(call routed_views,$$*) FORCE
	$(call stamp,$(THREADS) $(ALLOW_SLVT))

build/%/cts.odb: build/%/cts.stamp
	$(call run,$(call openroad,cts),cts)

# Routing
build/%/route.stamp: build/%/cts.odb flow/route.tcl flow/%/backend.tcl $(backend_tcl) $$(call flow_sdc,$$*) $$(call macro_views,$$*) \
    $$(call routed_views,$$*) FORCE
	$(call stamp,$(THREADS) $($*_ROUTE_THREADS) $(ALLOW_SLVT))

build/%/route.odb: build/%/route.stamp
	$(call run,env ROUTE_THREADS=$($*_ROUTE_THREADS) $(call openroad,route),route)

# Clock trim
build/%/trim.stamp: build/%/route.odb flow/clock_trim.tcl flow/%/clock.tcl $(backend_tcl) $$(call flow_sdc,$$*) \
    $$(call macro_views,$$*) $$(call routed_views,$$*) FORCE
	$(call stamp,$(THREADS) $(ALLOW_SLVT) $($*_ECO))

build/%/trim.odb: build/%/trim.stamp
	$(call run,env TIMING_ECO=$($*_ECO) $(call openroad,clock_trim),trim)

# Timing ECO
build/%/eco.stamp: build/%/route.odb build/%/trim.odb flow/eco.tcl flow/route_access.tcl flow/%/clock.tcl flow/%/backend.tcl $(backend_tcl) $$(call flow_sdc,$$*) $$(call macro_views,$$*) \
    $$(call routed_views,$$*) FORCE
	$(call stamp,$(THREADS) $($*_ROUTE_THREADS) $(ALLOW_SLVT) $($*_ECO))

build/%/eco.odb: build/%/eco.stamp
	$(call run,env TIMING_ECO=$($*_ECO) ECO_PASS=1 ROUTE_THREADS=$($*_ROUTE_THREADS) $(call openroad,eco),eco)
	$(if $(filter 1,$($*_ECO)),$(call run,env TIMING_ECO=1 ECO_PASS=2 ROUTE_THREADS=$($*_ROUTE_THREADS) $(call openroad,eco),eco_pass2))

# Late registers
build/%/late.stamp: build/%/eco.odb flow/clock_late.tcl $(backend_tcl) $$(call flow_sdc,$$*) $$(call macro_views,$$*) \
    $$(call routed_views,$$*) FORCE
	$(call stamp,$(THREADS) $($*_ECO))

build/%/late.odb: build/%/late.stamp
	$(call run,env TIMING_ECO=$($*_ECO) $(call openroad,clock_late),late)

# Final database, netlist, parasitics and GDS
build/%/final.stamp: build/%/late.odb flow/finish.tcl flow/gds.py $(backend_tcl) $$(call flow_sdc,$$*) \
    $$(call macro_views,$$*) $$(call routed_views,$$*) $$(call block_layouts,$$*) FORCE
	$(call stamp,$(THREADS))

build/%/final.gds: build/%/final.stamp
	$(call run,$(call openroad,finish),finish)

# Abstract and timing models of the routed block, one corner a session
build/%/views.stamp: build/%/final.gds flow/views.tcl flow/load.tcl constraints/%.view.sdc $$(call macro_views,$$*) \
    $$(call routed_views,$$*) FORCE
	$(call stamp,$(THREADS))

build/%/views.done: build/%/views.stamp
	$(call run,$(call openroad,views,SS),views_SS)
	$(call run,$(call openroad,views,TT),views_TT)
	$(call run,$(call openroad,views,FF),views_FF)
	sha256sum build/$*/views/$*.lef build/$*/views/$*_SS.lib build/$*/views/$*_TT.lib build/$*/views/$*_FF.lib > $@
