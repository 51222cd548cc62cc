# Pahrump-DEMOD build

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := place

ORFS_FLOW ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk

FLOW_WORK := $(CURDIR)/build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pahrump_demod/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/pahrump_demod/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/pahrump_demod/base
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

# run_stage NAME, earlier stamp, inputs, ORFS steps, result[, ORFS command]
define run_stage
	@mkdir -p $(STAMPS)
	@digest=$$(cat $(2) /dev/null | sha256sum; sha256sum $(3) /dev/null | sha256sum); \
	if [ "$$digest" == "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] && [ -f $(5) ]; then \
	  echo "$(1): inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  $(or $(6),$(ORFS)) $(4); \
	  echo "$$digest" > $(STAMPS)/$(1); \
	fi
endef

# stage_figures STAGE[, variant]: timing at both corners and the run's
# figures for the run table, in build/flow/runs/STAGE.txt, or for a variant
# other than base in build/flow/runs/VARIANT/STAGE.txt
define stage_figures
	@mkdir -p $(FLOW_WORK)/runs/$(2)
	FLOW_RESULTS=$(FLOW_WORK)/results/ihp-sg13g2/pahrump_demod/$(or $(2),base) \
	  FLOW_LOGS=$(FLOW_WORK)/logs/ihp-sg13g2/pahrump_demod/$(or $(2),base) \
	  FLOW_REPORTS=$(FLOW_WORK)/reports/ihp-sg13g2/pahrump_demod/$(or $(2),base) \
	  FIGURES_DIR=$(FLOW_WORK)/runs/$(2) REPORT_STAGE=$(1) \
	  openroad -no_init -threads 4 -exit flow/stage_figures.tcl > $(FLOW_WORK)/runs/$(2)/$(1).log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/runs/$(2)/$(1).log; exit 1; }
	@cat $(FLOW_WORK)/runs/$(2)/$(1).txt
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

CTS_INPUTS = flow/back_end.mk flow/clock_tree.tcl flow/post_cts.tcl flow/clock_leaves.tcl
ROUTE_INPUTS = flow/pre_global_route.tcl
DETAIL_ROUTE_INPUTS = flow/post_detail_route.tcl flow/extract_corners.tcl
FINISH_INPUTS = $(wildcard flow/final_report.tcl)

.PHONY: cts route finish
cts: place
	$(call run_stage,cts,$(STAMPS)/place,$(CTS_INPUTS),do-4_1_cts do-4_cts,$(FLOW_RESULTS)/4_cts.odb)
	$(call stage_figures,4_cts)

route: cts
	$(call run_stage,route,$(STAMPS)/cts,$(ROUTE_INPUTS),do-5_1_grt,$(FLOW_RESULTS)/5_1_grt.odb)
	$(call stage_figures,5_1_grt)
	$(call run_stage,detail_route,$(STAMPS)/route,$(DETAIL_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(FLOW_RESULTS)/5_route.odb)
	$(call stage_figures,5_route)

finish: route
	$(call run_stage,finish,$(STAMPS)/detail_route,$(FINISH_INPUTS),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(FLOW_RESULTS)/6_final.gds)
	$(call stage_figures,6_final)

# Timing and antenna ECO on the final layout
# Three repair rounds and a targeted round, each in a session of its own,
# then decap cells in the fill wherever no routed Metal1 comes near them. The
# targeted round sizes drivers near their capacitance limit and delays the
# clock of registers that still miss setup. The results go to a flow
# variant of their own, eco, and its GDS is streamed by the flow from the DEF
# there. The synthesized netlist is linked from base.
ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pahrump_demod/eco
ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/pahrump_demod/eco
ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/pahrump_demod/eco
ECO_INPUTS = flow/eco.tcl flow/decap.tcl flow/extract_corners.tcl flow/fastroute.tcl constraints/pahrump_demod.sdc

ECO_ROUNDS = 1 2 3 4

.PHONY: eco
eco: finish
	@mkdir -p $(STAMPS) $(ECO_LOGS) $(FLOW_WORK)/runs
	@digest=$$(cat $(STAMPS)/finish | sha256sum; sha256sum $(ECO_INPUTS) | sha256sum; echo $(ECO_ROUNDS)); \
	if [ "$$digest" == "$$(cat $(STAMPS)/eco 2>/dev/null)" ] && [ -f $(ECO_RESULTS)/6_final.gds ]; then \
	  echo "eco: inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/eco $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_1_merged.gds; \
	  for round in $(ECO_ROUNDS); do \
	    ECO_ROUND=$$round FLOW_RESULTS=$(FLOW_RESULTS) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) \
	      FLOW_WORK=$(FLOW_WORK) openroad -no_init -threads 8 -exit flow/eco.tcl > $(ECO_LOGS)/eco$$round.log 2>&1 \
	      || { tail -20 $(ECO_LOGS)/eco$$round.log; exit 1; }; \
	  done; \
	  DECAP_DB_IN=$(ECO_RESULTS)/6_final.odb DECAP_DB_OUT=$(ECO_RESULTS)/6_final.odb \
	    DECAP_DEF_OUT=$(ECO_RESULTS)/6_final.def openroad -no_init -threads 4 -exit flow/decap.tcl \
	    > $(ECO_LOGS)/decap.log 2>&1 || { tail -20 $(ECO_LOGS)/decap.log; exit 1; }; \
	  $(ORFS) FLOW_VARIANT=eco do-gds; \
	  echo "$$digest" > $(STAMPS)/eco; \
	fi
	@cat $(FLOW_WORK)/runs/eco.txt

# Release 1.1: the balanced dither reset
# A functional ECO on the eco variant's final database. The patched RTL and
# testbench are a copy under build/eco (eco/dither_reset/dither.mk). The
# patched RTL is synthesized on its own, as the reference of the equivalence
# check, and the ECO stage writes the dither variant, whose GDS the flow
# streams from its DEF.
include eco/dither_reset/dither.mk

DITHER_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pahrump_demod/dither
DITHER_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/pahrump_demod/dither
DITHER_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/pahrump_demod/dither
DITHER_SYNTH_INPUTS = $(DITHER_PATCH) $(sort $(wildcard rtl/*.sv)) constraints/pahrump_demod.sdc flow/config.mk
DITHER_ECO_INPUTS = eco/dither_reset/eco.tcl eco/dither_reset/route.tcl eco/dither_reset/wire_patches.tcl eco/dither_reset/decap_check.tcl flow/extract_corners.tcl flow/fastroute.tcl constraints/pahrump_demod.sdc

.PHONY: synth-dither eco-dither
synth-dither: eco-dither-rtl
	@mkdir -p $(STAMPS)
	@digest=$$(sha256sum $(DITHER_SYNTH_INPUTS) | sha256sum); \
	if [ "$$digest" == "$$(cat $(STAMPS)/synth_dither 2>/dev/null)" ] && [ -f $(DITHER_RESULTS)/1_2_yosys.v ]; then \
	  echo "synth-dither: inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/synth_dither; \
	  $(ORFS) FLOW_VARIANT=dither VERILOG_FILES="$$(LC_ALL=C ls $(DITHER_WORK)/rtl/*.sv | tr '\n' ' ')" \
	    do-yosys-canonicalize do-yosys; \
	  echo "$$digest" > $(STAMPS)/synth_dither; \
	fi

eco-dither: eco
	@mkdir -p $(STAMPS) $(DITHER_LOGS)
	@digest=$$(cat $(STAMPS)/eco | sha256sum; sha256sum $(DITHER_ECO_INPUTS) | sha256sum); \
	if [ "$$digest" == "$$(cat $(STAMPS)/eco_dither 2>/dev/null)" ] && [ -f $(DITHER_RESULTS)/6_final.gds ]; then \
	  echo "eco-dither: inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/eco_dither $(DITHER_RESULTS)/6_final.gds $(DITHER_RESULTS)/6_1_merged.gds; \
	  ECO_DB_IN=$(ECO_RESULTS)/6_final.odb ECO_RESULTS=$(DITHER_RESULTS) ECO_REPORTS=$(DITHER_REPORTS) \
	    openroad -no_init -threads 8 -exit eco/dither_reset/eco.tcl > $(DITHER_LOGS)/eco.log 2>&1 \
	    || { tail -20 $(DITHER_LOGS)/eco.log; exit 1; }; \
	  $(ORFS) FLOW_VARIANT=dither do-gds; \
	  echo "$$digest" > $(STAMPS)/eco_dither; \
	fi
	@grep -E "FLW-09(0[3-9]|[12][0-9]|30)" $(DITHER_LOGS)/eco.log | grep -v FLW-0904

# Shapes within the clock tree's non-default spacing
# 1.1 must list exactly the shapes that 1.0 lists, because the ECO routes no
# clock net and holds the rule's spacing around every net that it routes.
.PHONY: check-ndr-spacing
check-ndr-spacing: eco-dither
	NDR_SPACING_DB=$(ECO_RESULTS)/6_final.odb openroad -no_init -exit eco/dither_reset/ndr_spacing.tcl \
	  > $(DITHER_LOGS)/ndr_spacing_1.0.log 2>&1 || { tail -20 $(DITHER_LOGS)/ndr_spacing_1.0.log; exit 1; }
	NDR_SPACING_DB=$(DITHER_RESULTS)/6_final.odb openroad -no_init -exit eco/dither_reset/ndr_spacing.tcl \
	  > $(DITHER_LOGS)/ndr_spacing_1.1.log 2>&1 || { tail -20 $(DITHER_LOGS)/ndr_spacing_1.1.log; exit 1; }
	@grep -h FLW-0957 $(DITHER_LOGS)/ndr_spacing_1.0.log $(DITHER_LOGS)/ndr_spacing_1.1.log
	diff <(grep FLW-0956 $(DITHER_LOGS)/ndr_spacing_1.0.log | sort) <(grep FLW-0956 $(DITHER_LOGS)/ndr_spacing_1.1.log | sort)

# Hand-off views
include flow/views.mk

# Release 1.2: power recovery
include flow/power/power.mk

# Layout checks and picture
.PHONY: check-layout layout-picture
check-layout: finish
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_REPORTS=$(FLOW_REPORTS) FLOW_LOGS=$(FLOW_LOGS) \
	  openroad -no_init -threads 4 -exit flow/check_route.tcl
	klayout -zz -rd gds=$(FLOW_RESULTS)/6_final.gds -r flow/check_layout.py

layout-picture: eco-dither
	openroad -python -no_init -threads 1 -exit flow/layout_picture.py $(DITHER_RESULTS)/6_final.odb doc/layout.png

# Synthesized cells by unit and what the back end adds, by kind
.PHONY: cell-census
cell-census: eco
	@mkdir -p $(FLOW_WORK)/runs
	FLOW_RESULTS=$(FLOW_RESULTS) ECO_RESULTS=$(ECO_RESULTS) openroad -no_init -threads 1 -exit flow/cell_census.tcl \
	  > $(FLOW_WORK)/runs/cell_census.txt
	@cat $(FLOW_WORK)/runs/cell_census.txt

# Decap capacitance
# The kit's decap cells in ngspice at each corner, with the counts that
# flow/decap.tcl logged. Not part of sign-off.
.PHONY: decap-capacitance
decap-capacitance: eco
	python3 flow/decap_capacitance/decap_capacitance.py --corner all --decap-log $(ECO_LOGS)/decap.log

# Checks
include checks/checks.mk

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

# The ECO keeps 1.0's floorplan, so its final database is held to the same
# targets against 1.0's floorplan database
.PHONY: check-floorplan-dither
check-floorplan-dither: gp eco-dither
	FLOW_RESULTS=$(FLOW_RESULTS) FLOW_DATABASE=../dither/6_final.odb \
	  openroad -python -no_init -exit flow/check_floorplan.py

.PHONY: timing-place
timing-place: place
	FLOW_RESULTS=$(FLOW_RESULTS) REPORT_STAGE=3_place \
	  openroad -no_init -threads 4 -exit flow/report_timing.tcl | tee $(FLOW_WORK)/timing_place.txt

# Sign-off
# Every stage from the committed files, then release 1.0 (the eco variant),
# release 1.1 (the dither ECO on it) and release 1.2 (flow/power), each with
# its views, the sign-off command and the project's own checks. Every step
# runs, so that one miss does not hide the next. SIGNOFF_FLAGS=--record
# writes the run's figures into runs/signoff.csv.
# 1.2's placement starts from 1.0's global placement, so 1.0 is built
# through that stage first. 1.2's flow then runs in the background at
# POWER_THREADS beside 1.0's NUM_CORES, and its log is shown only when it
# fails. The sign-off command runs at SIGNOFF_JOBS while 1.2's flow may
# still be running, so that the two stay within the machine's 15 cores.
SIGNOFF_FLAGS ?=
SIGNOFF_JOBS ?= 8
DITHER_CHECKS = CHECK_RESULTS=$(DITHER_RESULTS) VIEWS=$(DITHER_VIEWS) CHECK_BENCH=$(DITHER_WORK)/tb/pahrump_demod_tb.sv
.PHONY: signoff signoff-dither
signoff:
	status=0; \
	$(MAKE) gp || status=1; \
	mkdir -p $(dir $(POWER_FLOW_LOG)); \
	$(MAKE) power > $(POWER_FLOW_LOG) 2>&1 & power_flow=$$!; \
	$(MAKE) views || status=1; \
	signoff run signoff/pahrump_demod.toml -j $(SIGNOFF_JOBS) --out build/signoff/pahrump_demod $(SIGNOFF_FLAGS) \
	  || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) cell-census || status=1; \
	$(MAKE) decap-capacitance || status=1; \
	$(MAKE) signoff-dither || status=1; \
	$(MAKE) layout-picture || status=1; \
	wait $$power_flow || { status=1; tail -20 $(POWER_FLOW_LOG); }; \
	$(MAKE) signoff-power || status=1; \
	exit $$status

signoff-dither:
	status=0; \
	$(MAKE) synth-dither || status=1; \
	$(MAKE) views-dither || status=1; \
	signoff run signoff/pahrump_demod_dither.toml -j $(SIGNOFF_JOBS) --out build/signoff/pahrump_demod_dither \
	  $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks $(DITHER_CHECKS) || status=1; \
	$(MAKE) check-floorplan-dither || status=1; \
	exit $$status

# Power of release 1.1 by group, unit and cell kind
.PHONY: power-breakdown-dither
power-breakdown-dither: eco-dither
	$(MAKE) power-breakdown $(DITHER_CHECKS) POWER_TABLES=build/checks/power_tables_1_1.txt

# Generated test cases
# The committed cases must be what the generator and the model give now.
.PHONY: check-cases
check-cases: check-cases-dither
	python3 tests/gen_cases.py > /dev/null
	git diff --exit-code --stat -- tests/cases

# Continuous integration
# Every step runs, so that one failure does not hide the next.
.PHONY: ci
ci:
	status=0; \
	$(MAKE) check-cases || status=1; \
	signoff run signoff/pahrump_demod.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci || status=1; \
	$(MAKE) eco-dither-rtl || status=1; \
	signoff run signoff/pahrump_demod_dither.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_dither \
	  || status=1; \
	signoff run signoff/pahrump_demod_power.toml --only lock,design,bench,coverage,mutants --out build/signoff_ci_power \
	  || status=1; \
	$(MAKE) gp || status=1; \
	$(MAKE) check-constraints || status=1; \
	signoff run signoff/pahrump_demod.toml --early $(FLOW_RESULTS)/3_3_place_gp.odb --out build/signoff_early \
	  || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) power-gp || status=1; \
	$(MAKE) check-constraints-power || status=1; \
	signoff run signoff/pahrump_demod_power.toml --early $(POWER_RESULTS)/3_3_place_gp.odb \
	  --out build/signoff_early_power || status=1; \
	$(MAKE) check-floorplan-power-gp || status=1; \
	exit $$status

.PHONY: clean
clean:
	rm -rf $(FLOW_WORK) build/signoff_ci build/signoff_ci_dither build/signoff_early build/eco
