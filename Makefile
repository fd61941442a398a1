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
RELEASE_2_1 := baebb12

# Release 2.0's final layout, which release 2.1's spare stage starts from
RELEASE_2_0_DEF_SHA256 := d4b0a2a91d933be226506fbd4fc00cca857455ea2fc7917627b024e44f6407b2
SPARE_START = $(FLOW_DIR)/release-2.0.checked

# Release 2.2 is a metal-only change of release 2.1's routed layout. Its
# RTL, model and bench changes stand as patches in eco/, which are applied
# to a copy of the sources in build/eco/src.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/margay_pqe_eco.toml
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests/gen_cases.py tests/cases tests/xprop doc/constant_tables.rst
RELEASE_2_1_DEF_SHA256 := ae6f56757ea2999dc0e1265d4af256c083293dcca8d9cc39502e57f38db1eb1c
ECO_START = $(SPARE_DIR)/release-2.1.checked

ECO_PHONY := eco-sources eco-reference eco-xprop eco-scan-shift eco-gating-rtl eco-gating-netlist eco-floorplan-check eco-vt-mix eco-leakage \
  eco-spare-check eco-handoff-check eco-views eco-own-checks eco-lists
.PHONY: all test model-test $(ECO_PHONY) cases bench bench-runs function xprop scan-shift gating gating-rtl gating-netlist gating-power \
  floorplan-check vt-mix leakage handoff-check early signoff own-checks release-1.0 release-1.1 release-2.0 release-2.1 spare-reach spare-check memory-power spare-timing clean

all: test

include tools/flow.mk

# Check that the layout built here is release 2.0's
$(SPARE_START): $(FLOW_DIR)/final.def
	@echo "== release 2.0's final DEF"
	@sum=$$(sha256sum $< | cut -d' ' -f1); echo "$$sum  $<"; \
	if [ "$$sum" != "$(RELEASE_2_0_DEF_SHA256)" ]; then echo "this is not release 2.0's final DEF, whose SHA-256 is $(RELEASE_2_0_DEF_SHA256)"; exit 1; fi
	@touch $@

# Check that the layout with spares built here is release 2.1's
$(ECO_START): $(SPARE_DIR)/final.def
	@echo "== release 2.1's final DEF"
	@sum=$$(sha256sum $< | cut -d' ' -f1); echo "$$sum  $<"; \
	if [ "$$sum" != "$(RELEASE_2_1_DEF_SHA256)" ]; then echo "this is not release 2.1's final DEF, whose SHA-256 is $(RELEASE_2_1_DEF_SHA256)"; exit 1; fi
	@touch $@

# Patched copy of the sources, and the design description that names it
$(ECO_DIR)/src.sha: FORCE
	$(call hash_inputs,$(ECO_PATCHES) design.json scripts/eco_design.py $(shell find $(ECO_COPIED) -type f -not -path '*__pycache__*' -not -path '*.pytest_cache*' | sort),sources)

$(ECO_DIR)/design.json: $(ECO_DIR)/src.sha
	@echo "== release 2.2 sources"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r --parents $(ECO_COPIED) $(ECO_SRC)/
	@rm -rf $(ECO_SRC)/model/__pycache__ $(ECO_SRC)/model/.pytest_cache
	@for patch in $(ECO_PATCHES); do echo "applying $$patch"; patch -s -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	@python3 scripts/eco_design.py design.json $(ECO_SRC) > $@

eco-sources: $(ECO_DIR)/design.json

# Release 2.2's lists: the spare list with the spares that the patch uses,
# the scan chains with the two spare flops stitched in, and the patch
$(ECO_DIR)/spares.csv: $(SPARE_DIR)/spares.csv eco/patch.csv scripts/eco_spares.py
	python3 scripts/eco_spares.py --list $(SPARE_DIR)/spares.csv --patch eco/patch.csv --out $@

$(ECO_DIR)/scan_chains.txt: $(FLOW_DIR)/scan_chains.txt eco/patch.csv scripts/eco_chains.py
	python3 scripts/eco_chains.py --chains $(FLOW_DIR)/scan_chains.txt --patch eco/patch.csv --out $@

$(ECO_DIR)/patch.csv: eco/patch.csv
	@mkdir -p $(@D)
	cp $< $@

eco-lists: $(ECO_DIR)/spares.csv $(ECO_DIR)/scan_chains.txt $(ECO_DIR)/patch.csv

# Reference of release 2.2's equivalence checks: release 2.1's synthesis
# with the cones of the registers that the patch adds or changes taken from
# the# synthesis of the patched RTL, and a copy without the scan outputs for the
# equivalence proof of the patched netlist before its detailed route
$(ECO_DIR)/reference/margay_pqe.v: $(FLOW_DIR)/synth/margay_pqe.v $(ECO_DIR)/synth/margay_pqe.v eco/registers.txt scripts/eco_reference.py
	@mkdir -p $(@D) $(ECO_DIR)/equivalence/in
	python3 scripts/eco_reference.py --base $(FLOW_DIR)/synth/margay_pqe.v --patched $(ECO_DIR)/synth/margay_pqe.v \
	  --registers eco/registers.txt --out $@ --without-port scan_out $(ECO_DIR)/equivalence/in/reference.v

eco-reference: $(ECO_DIR)/reference/margay_pqe.v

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
	tools/scan_shift.sh $(SPARE_DIR)/final.v

# Clock gating on the RTL and the final netlist, and its power estimate
gating: gating-rtl gating-netlist

gating-rtl:
	tools/gating_check.sh rtl

gating-netlist:
	tools/gating_check.sh netlist $(SPARE_DIR)/final.v

gating-power:
	SPEF=$(HANDOFF_DIR)/margay_pqe.spef tools/gating_check.sh power $(SPARE_DIR)/final.v

# Floorplan and scan targets of the placed design, without rebuilding it
floorplan-check:
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --start $(FLOW_DIR)/scan_swap.def --settings flow/settings.tcl

# Vt mix and typical leakage of the final layout, whose spares are left
# out of the mix that is judged and given apart in the leakage
vt-mix:
	python3 scripts/vt_mix.py $(SPARE_DIR)/final.def

leakage:
	python3 scripts/leakage.py $(SPARE_DIR)/final.v --spares --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery

# Reach of each spare kind on the tightest control paths, from the kit's
# SS tables
spare-reach:
	@mkdir -p $(SPARE_DIR)/reach
	REACH_DIR=$(SPARE_DIR)/reach LAYOUT_DEF=$(FLOW_DIR)/final.def $(TIMER) scripts/spare_reach.tcl > $(SPARE_DIR)/reach/reach.log 2>&1
	@grep "^Reach:" $(SPARE_DIR)/reach/reach.log

# Delays of the spare kinds at SS and FF
spare-timing:
	@mkdir -p $(SPARE_DIR)
	SPARE_TIMING=$(SPARE_DIR)/spare_timing.txt $(TIMER) scripts/spare_timing.tcl > $(SPARE_DIR)/spare_timing.log 2>&1
	@cat $(SPARE_DIR)/spare_timing.txt

# Workload power of the last whole sign-off run with each memory counted
# once, at its stated figure
memory-power:
	python3 scripts/memory_power.py --run $(SIGNOFF_OUT)/margay_pqe

# Spare cells of the final layout against the spare list
spare-check:
	python3 scripts/check_spares.py --def $(SPARE_DIR)/final.def --netlist $(SPARE_DIR)/final.v \
	  --list $(SPARE_DIR)/spares.csv --settings flow/settings.tcl --settings flow/spare_settings.tcl \
	  --map $(SPARE_DIR)/distance.png

# Hand-off views as the integrator reads them, against the layout and the
# parasitics of the last whole sign-off run
handoff-check:
	HANDOFF_DIR=build/handoff-2.1 FLOW_DIR=$(SPARE_DIR) scripts/check_handoff.sh

# Constraints and taps on the placed design
early: $(FLOW_DIR)/placed.def
	signoff run $(CONFIG) --early $(FLOW_DIR)/placed.def --out $(SIGNOFF_OUT)/early

# Earlier releases from their commits: layout, sign-off and hand-off,
# each judged against the lock in force at its release
release-1.0:
	scripts/release.sh 1.0 $(RELEASE_1_0)

release-1.1:
	scripts/release.sh 1.1 $(RELEASE_1_1)

release-2.0:
	scripts/release.sh 2.0 $(RELEASE_2_0)

release-2.1:
	scripts/release.sh 2.1 $(RELEASE_2_1)

# The whole sign-off: release 2.0's layout, its spare stage (release 2.1)
# and the metal-only patch (release 2.2) from a clean checkout, then for
# each release the command and the project's own checks of what the
# command does not measure
signoff: layout eco-reference
	signoff run $(CONFIG) -j 8
	$(MAKE) own-checks
	signoff run $(ECO_CONFIG) -j 8
	$(MAKE) eco-own-checks

own-checks:
	tools/xprop.sh
	tools/scan_shift.sh $(SPARE_DIR)/final.v
	tools/gating_check.sh rtl
	tools/gating_check.sh netlist $(SPARE_DIR)/final.v
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --start $(FLOW_DIR)/scan_swap.def --settings flow/settings.tcl
	python3 scripts/vt_mix.py $(SPARE_DIR)/final.def
	python3 scripts/leakage.py $(SPARE_DIR)/final.v --spares --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery
	python3 scripts/check_spares.py --def $(SPARE_DIR)/final.def --netlist $(SPARE_DIR)/final.v \
	  --list $(SPARE_DIR)/spares.csv --settings flow/settings.tcl --settings flow/spare_settings.tcl \
	  --map $(SPARE_DIR)/distance.png
	HANDOFF_DIR=build/handoff-2.1 FLOW_DIR=$(SPARE_DIR) scripts/check_handoff.sh

# Own checks of release 2.2, on the patched sources and the ECO layout
eco-xprop:
	RTL_ROOT=$(ECO_SRC) XPROP_TB=$(ECO_SRC)/tests/xprop/margay_xprop_tb.sv BUILD_DIR=build/xprop-eco tools/xprop.sh

eco-scan-shift: $(ECO_DIR)/scan_chains.txt
	SCAN_PATCH=eco/patch.csv FLOW_DIR=$(ECO_DIR) BUILD_DIR=build/scan-eco tools/scan_shift.sh $(ECO_DIR)/final.v

eco-gating-rtl:
	RTL_ROOT=$(ECO_SRC) LABEL=rtl-eco tools/gating_check.sh rtl

eco-gating-netlist:
	LABEL=netlist-eco tools/gating_check.sh netlist $(ECO_DIR)/final.v

eco-floorplan-check:
	python3 scripts/check_floorplan.py --def $(ECO_DIR)/final.def --routed --patch eco/patch.csv --start $(FLOW_DIR)/scan_swap.def \
	  --settings flow/settings.tcl

eco-vt-mix:
	python3 scripts/vt_mix.py $(ECO_DIR)/final.def

eco-leakage:
	python3 scripts/leakage.py $(ECO_DIR)/final.v --spares --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery

eco-spare-check:
	python3 scripts/check_spares.py --def $(ECO_DIR)/final.def --netlist $(ECO_DIR)/final.v \
	  --list $(SPARE_DIR)/spares.csv --settings flow/settings.tcl --settings flow/spare_settings.tcl \
	  --patch eco/patch.csv --map $(ECO_DIR)/distance.png

eco-handoff-check:
	FLOW_DIR=$(ECO_DIR) SIGNOFF_DIR=$(SIGNOFF_OUT)/margay_pqe_eco CHECK_DIR=build/handoff_check-eco scripts/check_handoff.sh

# Release 2.2's timing views against release 2.1's, port by port, after
# both hand-off checks
eco-views:
	python3 scripts/compare_releases.py --new build/handoff_check-eco --old build/handoff_check --explained eco/view_differences.txt

eco-own-checks: $(ECO_DIR)/scan_chains.txt
	RTL_ROOT=$(ECO_SRC) XPROP_TB=$(ECO_SRC)/tests/xprop/margay_xprop_tb.sv BUILD_DIR=build/xprop-eco tools/xprop.sh
	SCAN_PATCH=eco/patch.csv FLOW_DIR=$(ECO_DIR) BUILD_DIR=build/scan-eco tools/scan_shift.sh $(ECO_DIR)/final.v
	RTL_ROOT=$(ECO_SRC) LABEL=rtl-eco tools/gating_check.sh rtl
	LABEL=netlist-eco tools/gating_check.sh netlist $(ECO_DIR)/final.v
	python3 scripts/check_floorplan.py --def $(ECO_DIR)/final.def --routed --patch eco/patch.csv --start $(FLOW_DIR)/scan_swap.def \
	  --settings flow/settings.tcl
	python3 scripts/vt_mix.py $(ECO_DIR)/final.def
	python3 scripts/leakage.py $(ECO_DIR)/final.v --spares --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery
	python3 scripts/check_spares.py --def $(ECO_DIR)/final.def --netlist $(ECO_DIR)/final.v \
	  --list $(SPARE_DIR)/spares.csv --settings flow/settings.tcl --settings flow/spare_settings.tcl \
	  --patch eco/patch.csv --map $(ECO_DIR)/distance.png
	FLOW_DIR=$(ECO_DIR) SIGNOFF_DIR=$(SIGNOFF_OUT)/margay_pqe_eco CHECK_DIR=build/handoff_check-eco scripts/check_handoff.sh
	python3 scripts/compare_releases.py --new build/handoff_check-eco --old build/handoff_check --explained eco/view_differences.txt

# Every check that CI runs, with a closing count
test:
	scripts/run_checks.sh

clean:
	rm -rf build/*
