# Margay-PQE build

# Kit location
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

CONFIG := signoff/margay_pqe.toml
SIGNOFF_OUT := build/signoff

# Release 1.1 is an ECO on release 1.0. The change stands as patches in
# eco/, which are applied to a copy of the sources in build/eco/src.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/margay_pqe_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/gen_cases.py tests/cases doc/interface.rst doc/constant_tables.rst

.PHONY: all test model-test eco-sources eco-picture eco-xprop eco-scan-shift eco-gating-rtl eco-gating-netlist eco-gating-power \
  eco-floorplan-check eco-vt-mix eco-leakage eco-own-checks cases bench bench-runs function xprop scan-shift gating gating-rtl gating-netlist gating-power \
  floorplan-check vt-mix leakage handoff-check handoff-check-1.0 early signoff own-checks clean

all: test

include tools/flow.mk

# Patched copy of the sources, and the design description that names it
$(ECO_DIR)/src.sha: FORCE
	$(call hash_inputs,$(ECO_PATCHES) design.json scripts/eco_design.py $(shell find $(ECO_COPIED) -type f -not -path '*__pycache__*' | sort),sources)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha
	@echo "== release 1.1 sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/model/__pycache__ $(ECO_SRC)/model/.pytest_cache
	@for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 scripts/eco_design.py design.json $(ECO_SRC) > $@

eco-sources: $(ECO_DIR)/design.json

# Reference model and vectors
model-test:
	python3 -m pytest -q model

cases:
	python3 tests/gen_cases.py

# Testbench, coverage and mutants through the sign-off command
bench:
	signoff run $(CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

# Testbench runs in Verilator, all or those named in RUNS
bench-runs:
	scripts/run_bench.sh $(RUNS)

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# Four-state reset check
xprop:
	tools/xprop.sh

# Scan shift through every chain of the final netlist
scan-shift:
	tools/scan_shift.sh $(FLOW_DIR)/final.v

# Clock gating on the RTL and the final netlist, and its power estimate
gating: gating-rtl gating-netlist

gating-rtl:
	tools/gating_check.sh rtl

gating-netlist:
	tools/gating_check.sh netlist $(FLOW_DIR)/final.v

gating-power:
	SPEF=build/handoff-1.0/margay_pqe.spef tools/gating_check.sh power $(FLOW_DIR)/final.v

# Floorplan and scan targets of the placed design, without rebuilding it
floorplan-check:
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --start $(FLOW_DIR)/scan_swap.def --settings flow/settings.tcl

# Vt mix and typical leakage of the final layout
vt-mix:
	python3 scripts/vt_mix.py $(FLOW_DIR)/final.def

leakage:
	python3 scripts/leakage.py $(FLOW_DIR)/final.v --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery

# Hand-off views as the integrator reads them, against the layout and the
# parasitics of the last whole sign-off run, of release 1.1 and of 1.0
handoff-check:
	HANDOFF_DIR=build/handoff FLOW_DIR=$(ECO_DIR) SIGNOFF_DIR=$(SIGNOFF_OUT)/margay_pqe_eco CHECK_DIR=build/handoff_check-eco \
	  scripts/check_handoff.sh

handoff-check-1.0:
	HANDOFF_DIR=build/handoff-1.0 scripts/check_handoff.sh

# Constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run $(CONFIG) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_OUT)/early

# The whole sign-off: layout from a clean checkout, the command, then the
# project's own checks of what the command does not measure
signoff: layout
	signoff run $(CONFIG) -j 8
	$(MAKE) handoff-1.0
	$(MAKE) own-checks
	signoff run $(ECO_CONFIG) -j 8
	$(MAKE) eco-own-checks

own-checks:
	tools/xprop.sh
	tools/scan_shift.sh $(FLOW_DIR)/final.v
	tools/gating_check.sh rtl
	tools/gating_check.sh netlist $(FLOW_DIR)/final.v
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --start $(FLOW_DIR)/scan_swap.def --settings flow/settings.tcl
	python3 scripts/vt_mix.py $(FLOW_DIR)/final.def
	python3 scripts/leakage.py $(FLOW_DIR)/final.v --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery
	HANDOFF_DIR=build/handoff-1.0 scripts/check_handoff.sh

# Own checks of release 1.1, on the patched sources and the ECO layout
eco-xprop:
	RTL_ROOT=$(ECO_SRC) BUILD_DIR=build/xprop-eco tools/xprop.sh

eco-scan-shift:
	tools/scan_shift.sh $(ECO_DIR)/final.v

eco-gating-rtl:
	RTL_ROOT=$(ECO_SRC) LABEL=rtl-eco tools/gating_check.sh rtl

eco-gating-netlist:
	LABEL=netlist-eco tools/gating_check.sh netlist $(ECO_DIR)/final.v

# Picture of the cells that the ECO added and removed, drawn by KLayout
eco-picture:
	python3 flow/eco_picture.py --start $(FLOW_DIR)/final.def --final $(ECO_DIR)/final.def --registers eco/registers.txt \
	  --png runs/014-eco-cells.png

eco-gating-power:
	SPEF=build/handoff/margay_pqe.spef LABEL=power-eco tools/gating_check.sh power $(ECO_DIR)/final.v

eco-floorplan-check:
	python3 scripts/check_floorplan.py --def $(ECO_DIR)/placed.def --start $(FLOW_DIR)/scan_swap.def --settings flow/settings.tcl

eco-vt-mix:
	python3 scripts/vt_mix.py $(ECO_DIR)/final.def

eco-leakage:
	python3 scripts/leakage.py $(ECO_DIR)/final.v --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery

eco-own-checks:
	RTL_ROOT=$(ECO_SRC) BUILD_DIR=build/xprop-eco tools/xprop.sh
	tools/scan_shift.sh $(ECO_DIR)/final.v
	RTL_ROOT=$(ECO_SRC) LABEL=rtl-eco tools/gating_check.sh rtl
	LABEL=netlist-eco tools/gating_check.sh netlist $(ECO_DIR)/final.v
	python3 scripts/check_floorplan.py --def $(ECO_DIR)/placed.def --start $(FLOW_DIR)/scan_swap.def --settings flow/settings.tcl
	python3 scripts/vt_mix.py $(ECO_DIR)/final.def
	python3 scripts/leakage.py $(ECO_DIR)/final.v --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery
	HANDOFF_DIR=build/handoff FLOW_DIR=$(ECO_DIR) SIGNOFF_DIR=$(SIGNOFF_OUT)/margay_pqe_eco CHECK_DIR=build/handoff_check-eco \
	  scripts/check_handoff.sh

# Every check that CI runs, with a closing count
test:
	scripts/run_checks.sh

clean:
	rm -rf build/*
