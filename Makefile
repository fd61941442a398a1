# Margay-PQE build

# Kit location
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

CONFIG := signoff/margay_pqe.toml
SIGNOFF_OUT := build/signoff

# Earlier releases, rebuilt from their own commits
RELEASE_1_0 := a126cda
RELEASE_1_1 := 6f05d28
RELEASE_2_0 := 782ee69
RELEASE_1_1_DEF := build/release-1.1/src/build/eco/final.def

.PHONY: all test model-test cases bench bench-runs function xprop scan-shift gating gating-rtl gating-netlist gating-power \
  floorplan-check vt-mix leakage handoff-check early signoff own-checks release-1.0 release-1.1 release-2.0 release-1.1-layout clean

all: test

include tools/flow.mk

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
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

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
	SPEF=$(HANDOFF_DIR)/margay_pqe.spef tools/gating_check.sh power $(FLOW_DIR)/final.v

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
# parasitics of the last whole sign-off run
handoff-check:
	scripts/check_handoff.sh

# Constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run $(CONFIG) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_OUT)/early

# Release 1.1's layout alone, which the drop-in check compares against
$(RELEASE_1_1_DEF):
	scripts/release.sh 1.1 $(RELEASE_1_1) layout

release-1.1-layout: $(RELEASE_1_1_DEF)

# Earlier releases from their commits: layout, sign-off and hand-off,
# each judged against the lock in force at its release
release-1.0:
	scripts/release.sh 1.0 $(RELEASE_1_0)

release-1.1:
	scripts/release.sh 1.1 $(RELEASE_1_1)

release-2.0:
	scripts/release.sh 2.0 $(RELEASE_2_0)

# The whole sign-off: release 1.1's layout for the drop-in check, release
# 2.0's layout from a clean checkout, the command, then the project's own
# checks of what the command does not measure
signoff: $(RELEASE_1_1_DEF) layout
	signoff run $(CONFIG) -j 8
	$(MAKE) own-checks

own-checks:
	tools/xprop.sh
	tools/scan_shift.sh $(FLOW_DIR)/final.v
	tools/gating_check.sh rtl
	tools/gating_check.sh netlist $(FLOW_DIR)/final.v
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --start $(FLOW_DIR)/scan_swap.def --settings flow/settings.tcl
	python3 scripts/vt_mix.py $(FLOW_DIR)/final.def
	python3 scripts/leakage.py $(FLOW_DIR)/final.v --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery
	scripts/check_handoff.sh

# Every check that CI runs, with a closing count
test:
	scripts/run_checks.sh

clean:
	rm -rf build/*
