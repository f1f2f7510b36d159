# Hand-off views of the top against its routed layout

VIEWS_DIR_TOP ?= build/$(FLAT_DESIGN)/views

.PHONY: check-views

# Time the model and the flat block at each corner, a session each, then hold the model, the abstract and the
# layout to each other and to sign-off's LVS, and fail after all of them on any miss
check-views:
	@mkdir -p $(FLAT_DIR)
	@failed=0; \
	for corner in SS FF; do \
	  for side in model flat; do \
	    model=$$([ $$side = model ] && echo $(VIEWS_DIR_TOP)/$(FLAT_DESIGN)_$$corner.lib); \
	    rm -f $(FLAT_DIR)/views_$${side}_$$corner.txt; \
	    echo "check-views: $(FLAT_DESIGN) $$side at $$corner"; \
	    $(timer_env) CORNER=$$corner MODEL=$$model $(timer) scripts/check_views.tcl 2>&1 \
	      | tee $(FLAT_DIR)/views_$${side}_$$corner.log || failed=1; \
	  done; \
	done; \
	$(PYTHON_EXE) scripts/check_views.py --design $(FLAT_DESIGN) --flat-dir $(FLAT_DIR) \
	  --model-spef build/$(FLAT_DESIGN)/final.spef --flat-spef '$(TOP_SPEF)' \
	  --lef $(VIEWS_DIR_TOP)/$(FLAT_DESIGN).lef --def build/$(FLAT_DESIGN)/final.def --gds build/$(FLAT_DESIGN)/final.gds \
	  --netlist $(TOP_NETLIST) --database $(TOP_DB) --report build/signoff/$(FLAT_DESIGN)/report.json \
	  --tied build/$(FLAT_DESIGN)/final.gds $(TOP_DB) $(foreach block,$($(FLAT_DESIGN)_BLOCKS),build/$(block)/final.gds) \
	  --block-reports $(foreach block,$($(FLAT_DESIGN)_BLOCKS),build/signoff/$(block)/report.json) || failed=1; \
	exit $$failed
