# Pahrump-DEMOD build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

ORFS_FLOW ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pahrump_demod/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/pahrump_demod/base
STAMPS := $(FLOW_WORK)/stamps

ORFS = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(ORFS_FLOW)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(ORFS_FLOW)

# Stage inputs
# A stage reruns when the content of its inputs or of an earlier stage's
# inputs changes. File dates are not looked at.
SYNTH_INPUTS = $(sort $(wildcard rtl/*.sv)) constraints/pahrump_demod.sdc flow/config.mk
FLOORPLAN_INPUTS = flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/pdn.tcl flow/tracks.tcl \
  flow/fastroute.tcl flow/post_floorplan.tcl $(wildcard flow/scan_replace.tcl)
GP_INPUTS = flow/post_global_place.tcl flow/ties.tcl $(wildcard flow/scan_stitch.tcl)
PLACE_INPUTS = flow/post_detail_place.tcl

# run_stage NAME, earlier stamp, inputs, ORFS steps, result
define run_stage
	@mkdir -p $(STAMPS)
	@digest=$$(cat $(2) /dev/null | sha256sum; sha256sum $(3) /dev/null | sha256sum); \
	if [ "$$digest" == "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(5) ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  $(ORFS) $(4); \
	  echo "$$digest" > $(STAMPS)/$(1); \
	fi
endef

.PHONY: synth floorplan gp place
synth:
	$(call run_stage,synth,,$(SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(FLOW_RESULTS)/1_synth.odb)

floorplan: synth
	$(call run_stage,floorplan,$(STAMPS)/synth,$(FLOORPLAN_INPUTS),do-floorplan,$(FLOW_RESULTS)/2_floorplan.odb)

gp: floorplan
	$(call run_stage,gp,$(STAMPS)/floorplan,$(GP_INPUTS),do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(FLOW_RESULTS)/3_3_place_gp.odb)

place: gp
	$(call run_stage,place,$(STAMPS)/gp,$(PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(FLOW_RESULTS)/3_place.odb)

# Checks
.PHONY: check-constraints check-floorplan
check-constraints: gp
	status=0; \
	for mode in flow func shift; do \
	  CHECK_MODE=$$mode FLOW_RESULTS=$(FLOW_RESULTS) FLOW_DATABASE=3_3_place_gp.odb FLOW_LOGS=$(FLOW_LOGS) \
	    openroad -no_init -exit flow/check_constraints.tcl || status=1; \
	done; \
	exit $$status

check-floorplan: gp
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_DATABASE=3_3_place_gp.odb \
	  openroad -python -no_init -exit flow/check_floorplan.py

.PHONY: timing-place
timing-place: place
	FLOW_RESULTS=$(FLOW_RESULTS) REPORT_STAGE=3_place \
	  openroad -no_init -threads 4 -exit flow/report_timing.tcl | tee $(FLOW_WORK)/timing_place.txt

# Continuous integration
# Every step runs, so that one failure does not hide the next.
.PHONY: ci
ci:
	status=0; \
	signoff run signoff/pahrump_demod.toml --only lock,design,bench,mutants --out build/signoff_ci || status=1; \
	$(MAKE) gp || status=1; \
	$(MAKE) check-constraints || status=1; \
	signoff run signoff/pahrump_demod.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff_early \
	  || status=1; \
	$(MAKE) check-floorplan || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(FLOW_WORK) build/signoff_ci build/signoff_early
