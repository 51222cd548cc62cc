# Hand-off views, included from the Makefile
# Each corner's timing model is written in a session of its own. Each mode's
# SDC is written from the routed block with its tree built, as plain SDC that
# reads without this checkout.
VIEWS := $(CURDIR)/build/views
DITHER_VIEWS := $(CURDIR)/build/views_dither

# write_views RESULTS, VIEWS[, MODELS]
# MODELS names further timing models, each CORNER (functional) or
# shift_CORNER. They come after the functional slow and fast models, because
# a shift model reads the SPEF of its corner's functional one.
define write_views
	@mkdir -p $(2)
	rm -f $(2)/*.sdc
	cp $(1)/6_final.gds $(2)/pahrump_demod.gds
	cp $(1)/6_final.v $(2)/pahrump_demod.v
	for corner in slow fast; do \
	  FLOW_RESULTS=$(1) VIEWS_DIR=$(2) VIEW_CORNER=$$corner \
	    openroad -no_init -threads 4 -exit flow/views.tcl > $(2)/views_$$corner.log 2>&1 \
	    || { tail -20 $(2)/views_$$corner.log; exit 1; }; \
	done
	for model in $(3); do \
	  mode=func; corner=$$model; \
	  if [[ $$model == shift_* ]]; then mode=shift; corner=$${model#shift_}; fi; \
	  FLOW_RESULTS=$(1) VIEWS_DIR=$(2) VIEW_CORNER=$$corner VIEW_MODE=$$mode \
	    openroad -no_init -threads 4 -exit flow/views.tcl > $(2)/views_$$model.log 2>&1 \
	    || { tail -20 $(2)/views_$$model.log; exit 1; }; \
	done
	for mode in func shift; do \
	  FLOW_RESULTS=$(1) VIEWS_DIR=$(2) VIEW_MODE=$$mode \
	    openroad -no_init -threads 4 -exit flow/views_sdc.tcl > $(2)/views_sdc_$$mode.log 2>&1 \
	    || { tail -20 $(2)/views_sdc_$$mode.log; exit 1; }; \
	done
	ls -l $(2)
endef

.PHONY: views views-dither
views: eco
	$(call write_views,$(ECO_RESULTS),$(VIEWS))

views-dither: eco-dither
	$(call write_views,$(DITHER_RESULTS),$(DITHER_VIEWS))

