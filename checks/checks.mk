# Project checks of the targets that signoff does not measure
#
# Included from the Makefile. Each target reads the flow's final results unless
# CHECK_DB, CHECK_NETLIST, CHECK_SPEF, CHECK_GDS or CHECK_BENCH name other files, and fails
# the make on FAIL.

CHECK_RESULTS ?= $(CURDIR)/build/flow/results/ihp-sg13g2/pahrump_demod/eco
CHECK_DB ?= $(CHECK_RESULTS)/6_final.odb
CHECK_NETLIST ?= $(CHECK_RESULTS)/6_final.v
CHECK_SPEF ?= $(CHECK_RESULTS)/6_final.spef
CHECK_GDS ?= $(CHECK_RESULTS)/6_final.gds
CHECK_BENCH ?= tb/pahrump_demod_tb.sv
CHECK_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python3)

.PHONY: checks check-power check-reset check-topmetal2 check-gating check-scan check-views

# Every check runs, so that one failure does not hide the next
checks:
	status=0; \
	for check in check-power check-reset check-topmetal2 check-gating check-scan check-views; do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

CHECK_POWER_ARGS ?=
check-power:
	python3 checks/power_ratios.py --db $(CHECK_DB) --spef $(CHECK_SPEF) --bench $(CHECK_BENCH) $(CHECK_POWER_ARGS)

check-reset:
	python3 checks/reset_x.py --netlist $(CHECK_NETLIST)

# Signal layers above TopMetal1 are the sign-off command's routing check
check-topmetal2:
	$(CHECK_PYTHON) checks/topmetal2.py $(CHECK_GDS)

check-gating:
	DB=$(CHECK_DB) openroad -no_init -exit checks/gated_flops.tcl

check-scan:
	python3 tests/scan/scan_shift.py $(CHECK_NETLIST)

# Hand-off views, as make views wrote them
check-views:
	$(CHECK_PYTHON) checks/views.py $(VIEWS)

# Fault inputs, built in build/checks/faults
.PHONY: fault-ungated-db fault-topmetal2-gds fault-open-gates-netlist fault-unreset-netlist
fault-ungated-db:
	DB=$(CHECK_DB) OUT=build/checks/faults/ungated.odb openroad -no_init -exit checks/ungate_flops.tcl

fault-topmetal2-gds:
	$(CHECK_PYTHON) checks/topmetal2.py $(CHECK_GDS) --write-fault build/checks/faults/topmetal2.gds

fault-open-gates-netlist:
	python3 checks/power_ratios.py --netlist $(CHECK_NETLIST) --open-gates --work build/checks/faults/power --write build/checks/faults/open_gates.v

fault-unreset-netlist:
	python3 checks/reset_x.py --netlist $(CHECK_NETLIST) --unreset m_axis_tvalid --work build/checks/faults/reset --write build/checks/faults/unreset.v

# Standard-cell power by group, unit and cell kind, from the same bench
# windows as check-power. Tables for the run record, not a check of a target.
POWER_TABLES ?= build/checks/power_tables.txt
.PHONY: power-breakdown
power-breakdown:
	python3 checks/power_ratios.py --db $(CHECK_DB) --spef $(CHECK_SPEF) --bench $(CHECK_BENCH) \
	  --work build/checks/power_tables --breakdown $(POWER_TABLES)
