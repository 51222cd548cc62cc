# Release 1.2: power recovery, included from the Makefile
#
# The patched RTL of 1.1 (build/eco/dither_reset) through every stage again
# in the flow variant power, with the settings of flow/power/config.mk, then
# the timing ECO rounds and the decaps of 1.0 in the variant power_eco. The
# stamps are those of 1.0's stages with a power_ prefix, so that 1.0's and
# 1.1's stages and results are never touched.

POWER_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pahrump_demod/power
POWER_ECO_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/pahrump_demod/power_eco
POWER_ECO_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/pahrump_demod/power_eco
POWER_ECO_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/pahrump_demod/power_eco
POWER_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/pahrump_demod/power
POWER_VIEWS := $(CURDIR)/build/views_power
# make signoff runs this flow beside 1.0's, which takes NUM_CORES = 8 from
# flow/config.mk, so the two together stay within the machine's 15 cores
POWER_THREADS ?= 6
# Log of the flow when make signoff runs it in the background
POWER_FLOW_LOG = $(FLOW_WORK)/logs/power_flow.log

# With a variable given twice on make's command line the first one holds,
# so each call names its variant once.
POWER_ORFS_VARIANT = $(MAKE) --no-print-directory -C $(FLOW_WORK) -f $(ORFS_FLOW)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/power/config.mk WORK_HOME=$(FLOW_WORK) FLOW_HOME=$(ORFS_FLOW) \
  NUM_CORES=$(POWER_THREADS)
POWER_ORFS = $(POWER_ORFS_VARIANT) FLOW_VARIANT=power

POWER_SYNTH_INPUTS = $(DITHER_PATCH) $(sort $(wildcard rtl/*.sv)) constraints/pahrump_demod.sdc flow/config.mk \
  flow/power/config.mk
POWER_FLOORPLAN_INPUTS = $(filter-out flow/floorplan.tcl,$(FLOORPLAN_INPUTS)) flow/power/floorplan.tcl
POWER_CTS_INPUTS = $(CTS_INPUTS) flow/power/clock_tree.tcl flow/power/clock_gates.tcl
POWER_ECO_INPUTS = $(ECO_INPUTS) eco/dither_reset/wire_patches.tcl eco/dither_reset/decap_check.tcl

.PHONY: power power-synth power-floorplan power-gp power-place power-cts power-route power-finish power-eco
power: views-power

power-synth: eco-dither-rtl
	$(call run_stage,power_synth,,$(POWER_SYNTH_INPUTS),do-yosys-canonicalize do-yosys do-1_synth,$(POWER_RESULTS)/1_synth.odb,$(POWER_ORFS))

power-floorplan: power-synth
	$(call run_stage,power_floorplan,$(STAMPS)/power_synth,$(POWER_FLOORPLAN_INPUTS),do-floorplan,$(POWER_RESULTS)/2_floorplan.odb,$(POWER_ORFS))

# The placement starts from 1.0's global placement
power-gp: power-floorplan gp
	$(call run_stage,power_gp,$(STAMPS)/power_floorplan $(STAMPS)/gp,$(GP_INPUTS) flow/power/seed_placement.tcl,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp,$(POWER_RESULTS)/3_3_place_gp.odb,$(POWER_ORFS))

power-place: power-gp
	$(call run_stage,power_place,$(STAMPS)/power_gp,$(PLACE_INPUTS),do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc,$(POWER_RESULTS)/3_place.odb,$(POWER_ORFS))

power-cts: power-place
	$(call run_stage,power_cts,$(STAMPS)/power_place,$(POWER_CTS_INPUTS),do-4_1_cts do-4_cts,$(POWER_RESULTS)/4_cts.odb,$(POWER_ORFS))
	$(call stage_figures,4_cts,power)

power-route: power-cts
	$(call run_stage,power_route,$(STAMPS)/power_cts,$(ROUTE_INPUTS),do-5_1_grt,$(POWER_RESULTS)/5_1_grt.odb,$(POWER_ORFS))
	$(call stage_figures,5_1_grt,power)
	$(call run_stage,power_detail_route,$(STAMPS)/power_route,$(DETAIL_ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,$(POWER_RESULTS)/5_route.odb,$(POWER_ORFS))
	$(call stage_figures,5_route,power)

power-finish: power-route
	$(call run_stage,power_finish,$(STAMPS)/power_detail_route,$(FINISH_INPUTS),do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,$(POWER_RESULTS)/6_final.gds,$(POWER_ORFS))
	$(call stage_figures,6_final,power)

# Timing and antenna rounds of flow/eco.tcl, as for 1.0, then decaps that
# keep clear of the router's patches too. The rounds repair setup without
# the unbuffer move, which crashed the resizer on 1.2's first round, and
# without buffering, which then strung 15 sg13g2_buf_1 on one CORDIC carry
# and took setup from -0.167 to -0.693 ns.
POWER_ECO_MOVES = sizeup,swap,clone
# The targeted round moves a buffer on a failing path that stands over 50 um
# from its driver next to it, because sizing cannot mend the CORDIC's
# first-stage carry: its gates have no larger size, and its fanout buffer
# stood 147 um from the sg13g2_nand2_2 that drives it. The round's useful
# skew keeps 0.3 ns, not 0.4, on the paths that a register launches, so that
# u_atan/g_stage[1].g_carry.y_reg[22], with 0.33 ns into stage 2, can take a
# second clock buffer.
POWER_ECO_BUFFER_DISTANCE = 50
POWER_ECO_LAUNCH_RESERVE = 0.3
power-eco: power-finish
	@mkdir -p $(STAMPS) $(POWER_ECO_LOGS) $(FLOW_WORK)/power/runs
	@digest=$$(cat $(STAMPS)/power_finish | sha256sum; sha256sum $(POWER_ECO_INPUTS) | sha256sum; \
	  echo $(ECO_ROUNDS) $(POWER_ECO_MOVES) $(POWER_ECO_BUFFER_DISTANCE) $(POWER_ECO_LAUNCH_RESERVE)); \
	if [ "$$digest" == "$$(cat $(STAMPS)/power_eco 2>/dev/null)" ] && [ -f $(POWER_ECO_RESULTS)/6_final.gds ]; then \
	  echo "power-eco: inputs unchanged, kept"; \
	else \
	  rm -f $(STAMPS)/power_eco $(POWER_ECO_RESULTS)/6_final.gds $(POWER_ECO_RESULTS)/6_1_merged.gds; \
	  for round in $(ECO_ROUNDS); do \
	    ECO_ROUND=$$round ECO_SETUP_MOVES=$(POWER_ECO_MOVES) ECO_BUFFER_DISTANCE=$(POWER_ECO_BUFFER_DISTANCE) \
	      ECO_SKEW_LAUNCH_RESERVE=$(POWER_ECO_LAUNCH_RESERVE) \
	      FLOW_RESULTS=$(POWER_RESULTS) ECO_RESULTS=$(POWER_ECO_RESULTS) ECO_REPORTS=$(POWER_ECO_REPORTS) \
	      FLOW_WORK=$(FLOW_WORK)/power openroad -no_init -threads $(POWER_THREADS) -exit flow/eco.tcl \
	      > $(POWER_ECO_LOGS)/eco$$round.log 2>&1 || { tail -20 $(POWER_ECO_LOGS)/eco$$round.log; exit 1; }; \
	  done; \
	  DECAP_DB_IN=$(POWER_ECO_RESULTS)/6_final.odb DECAP_DB_OUT=$(POWER_ECO_RESULTS)/6_final.odb DECAP_PATCHES=1 \
	    DECAP_DEF_OUT=$(POWER_ECO_RESULTS)/6_final.def openroad -no_init -threads 4 -exit flow/decap.tcl \
	    > $(POWER_ECO_LOGS)/decap.log 2>&1 || { tail -20 $(POWER_ECO_LOGS)/decap.log; exit 1; }; \
	  DECAP_CHECK_DB=$(POWER_ECO_RESULTS)/6_final.odb openroad -no_init -exit eco/dither_reset/decap_check.tcl \
	    > $(POWER_ECO_LOGS)/decap_check.log 2>&1 || { tail -20 $(POWER_ECO_LOGS)/decap_check.log; exit 1; }; \
	  $(POWER_ORFS_VARIANT) FLOW_VARIANT=power_eco do-gds; \
	  echo "$$digest" > $(STAMPS)/power_eco; \
	fi
	@cat $(FLOW_WORK)/power/runs/eco.txt

.PHONY: views-power
# 1.1's views and, for the chip's timing at typical and in shift mode, three
# further models, and the pins' partial antenna areas in the LEF
views-power: export VIEW_PARTIAL_ANTENNA := 1
views-power: power-eco
	$(call write_views,$(POWER_ECO_RESULTS),$(POWER_VIEWS),typ shift_slow shift_fast)

# Checks before routing, for CI
.PHONY: check-constraints-power check-floorplan-power-gp
check-constraints-power: power-gp
	status=0; \
	for mode in flow func shift; do \
	  CHECK_MODE=$$mode FLOW_RESULTS=$(POWER_RESULTS) FLOW_DATABASE=3_3_place_gp.odb FLOW_LOGS=$(POWER_LOGS) \
	    openroad -no_init -exit flow/check_constraints.tcl || status=1; \
	done; \
	exit $$status

# The settings are read from flow/config.mk, because flow/check_floorplan.py
# cannot follow the include of flow/power/config.mk, which changes no
# setting that it checks
check-floorplan-power-gp: power-gp
	FLOW_RESULTS=$(POWER_RESULTS) FLOW_DATABASE=3_3_place_gp.odb \
	  openroad -python -no_init -exit flow/check_floorplan.py

# Sign-off of 1.2
# Every step runs, so that one miss does not hide the next. The timing
# models and supply pins of 1.2 are compared with 1.1's.
# The project's aim for 1.2: full-load standard-cell power at least 10% below
# 1.1's 59.6 mW (run 08), by check-power
POWER_AIM_MW = 53.6
POWER_CHECKS = CHECK_RESULTS=$(POWER_ECO_RESULTS) VIEWS=$(POWER_VIEWS) CHECK_BENCH=$(DITHER_WORK)/tb/pahrump_demod_tb.sv \
  CHECK_POWER_ARGS="--full-load-max $(POWER_AIM_MW)"
.PHONY: signoff-power check-floorplan-power check-models-power power-breakdown-power check-power-power
signoff-power:
	status=0; \
	$(MAKE) power || status=1; \
	signoff run signoff/pahrump_demod_power.toml --out build/signoff/pahrump_demod_power $(SIGNOFF_FLAGS) \
	  || status=1; \
	$(MAKE) checks $(POWER_CHECKS) || status=1; \
	$(MAKE) check-floorplan-power || status=1; \
	$(MAKE) check-models-power || status=1; \
	$(MAKE) power-breakdown-dither || status=1; \
	$(MAKE) power-breakdown-power || status=1; \
	exit $$status

check-floorplan-power: power-eco
	FLOW_RESULTS=$(POWER_RESULTS) FLOW_DATABASE=../power_eco/6_final.odb \
	  openroad -python -no_init -exit flow/check_floorplan.py

check-models-power: views-power views-dither
	status=0; \
	python3 checks/model_compare.py $(DITHER_VIEWS) $(POWER_VIEWS) || status=1; \
	$(CHECK_PYTHON) checks/views.py $(POWER_VIEWS) --models typ shift_slow shift_fast --partial-antenna || status=1; \
	exit $$status

# Power of 1.2 by group, unit and cell kind, beside 1.1's tables
power-breakdown-power: power-eco
	$(MAKE) power-breakdown $(POWER_CHECKS) POWER_TABLES=build/checks/power_tables_1_2.txt

# Power ratios and the aim on 1.2's final database, as built
check-power-power:
	$(MAKE) check-power $(POWER_CHECKS)
