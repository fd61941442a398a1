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
RELEASE_2_2 := 6cf1367
RELEASE_3_0 := f631fb5
RELEASE_3_1 := 4dc377c
RELEASE_4_0 := 3b37d0f

# Release 2.2's final layout, against which the proof of its patched RTL
# runs: rebuilt from its commit, then checked by its SHA-256 (runs 030 and
# 031)
RELEASE_2_2_DEF := build/release-2.2/src/build/eco/final.def
RELEASE_2_2_DEF_SHA256 := 8a4e8b56baa870d8b6f18e198b12cd6cdf885d487edc2c3376a9125550fb7f9b
RELEASE_2_2_CHECKED := build/release-2.2/final_def.checked

# Release 3.0's final layout, rebuilt from its commit, then checked by its
# SHA-256 (runs 040 and 041)
RELEASE_3_0_DEF := build/release-3.0/src/build/spares/final.def
RELEASE_3_0_DEF_SHA256 := 5872c5d0fcd800a36df0f9ddb7cb2448c7df89ed900bcd5be340dd412c82c58b
RELEASE_3_0_CHECKED := build/release-3.0/final_def.checked

# Release 3.1's final layout, from which the pins take their edges and
# order (make pin-places): rebuilt from its commit, then checked by its
# SHA-256 (runs 045 and 046)
RELEASE_3_1_DEF := build/release-3.1/src/build/flow/final.def
RELEASE_3_1_DEF_SHA256 := 94ee12594eb7694a72f69af2d3f73b0f0fb033d4096aa8108ecb0c039d73b60f
RELEASE_3_1_CHECKED := build/release-3.1/final_def.checked

# Release 4.0's final layout, in whose place this release drops: its sign-off
# compares ports, pins, outline and M9 with it. Rebuilt from its commit, then
# checked by its SHA-256 (runs 050 and 051 give the first eight digits, run
# 052 the whole sum)
RELEASE_4_0_DEF := build/release-4.0/src/build/flow/final.def
RELEASE_4_0_DEF_SHA256 := 9871176a67215e47c26ab16c95bab4d9fcf07c94a138df13ce45fce5bf0ee69f
RELEASE_4_0_CHECKED := build/release-4.0/final_def.checked

ALL_PHONY := all test model-test cases bench bench-runs function xprop scan-shift gating gating-rtl gating-netlist gating-power \
  floorplan-check vt-mix leakage handoff-check early signoff own-checks release-1.0 release-1.1 release-2.0 release-2.1 release-2.2 release-3.0 release-3.1 \
  release-2.2-layout release-3.0-layout release-3.1-layout release-4.0-layout release-2.2-proof pin-places pin-table spare-grid ir-trial memory-clocks memory-clocks-netlist memory-arrival reuse-bench reuse-bench-netlist spare-reach spare-check memory-power spare-timing clean
.PHONY: $(ALL_PHONY)

all: test

include tools/flow.mk

# Release 2.2's layout alone, then its sum
$(RELEASE_2_2_DEF):
	scripts/release.sh 2.2 $(RELEASE_2_2) layout

$(RELEASE_2_2_CHECKED): $(RELEASE_2_2_DEF)
	@echo "== release 2.2's final DEF"
	@sum=$$(sha256sum $< | cut -d' ' -f1); echo "$$sum  $<"; \
	if [ "$$sum" != "$(RELEASE_2_2_DEF_SHA256)" ]; then echo "this is not release 2.2's final DEF, whose SHA-256 is $(RELEASE_2_2_DEF_SHA256)"; exit 1; fi
	@touch $@

release-2.2-layout: $(RELEASE_2_2_CHECKED)

# Release 3.0's layout alone, then its sum
$(RELEASE_3_0_DEF):
	scripts/release.sh 3.0 $(RELEASE_3_0) layout

$(RELEASE_3_0_CHECKED): $(RELEASE_3_0_DEF)
	@echo "== release 3.0's final DEF"
	@sum=$$(sha256sum $< | cut -d' ' -f1); echo "$$sum  $<"; \
	if [ "$$sum" != "$(RELEASE_3_0_DEF_SHA256)" ]; then echo "this is not release 3.0's final DEF, whose SHA-256 is $(RELEASE_3_0_DEF_SHA256)"; exit 1; fi
	@touch $@

release-3.0-layout: $(RELEASE_3_0_CHECKED)

# Release 3.1's layout alone, then its sum
$(RELEASE_3_1_DEF):
	scripts/release.sh 3.1 $(RELEASE_3_1) layout

$(RELEASE_3_1_CHECKED): $(RELEASE_3_1_DEF)
	@echo "== release 3.1's final DEF"
	@sum=$$(sha256sum $< | cut -d' ' -f1); echo "$$sum  $<"; \
	if [ "$$sum" != "$(RELEASE_3_1_DEF_SHA256)" ]; then echo "this is not release 3.1's final DEF, whose SHA-256 is $(RELEASE_3_1_DEF_SHA256)"; exit 1; fi
	@touch $@

release-3.1-layout: $(RELEASE_3_1_CHECKED)

# Release 4.0's layout alone, then its sum
$(RELEASE_4_0_DEF):
	scripts/release.sh 4.0 $(RELEASE_4_0) layout

$(RELEASE_4_0_CHECKED): $(RELEASE_4_0_DEF)
	@echo "== release 4.0's final DEF"
	@sum=$$(sha256sum $< | cut -d' ' -f1); echo "$$sum  $<"; \
	if [ "$$sum" != "$(RELEASE_4_0_DEF_SHA256)" ]; then echo "this is not release 4.0's final DEF, whose SHA-256 is $(RELEASE_4_0_DEF_SHA256)"; exit 1; fi
	@touch $@

release-4.0-layout: $(RELEASE_4_0_CHECKED)

# Equivalence of release 2.2's patched RTL with the incremental reference
# that its sign-off's equiv compared the ECO netlist against
release-2.2-proof: $(RELEASE_2_2_CHECKED)
	tools/eqcheck_release22.sh

# Signal pins on release 3.1's edges and in its order, spread for this
# floorplan, for placement to source
pin-places: $(RELEASE_3_1_CHECKED) $(FLOW_DIR)/floorplan.odb
	python3 flow/pin_places.py --reference $(RELEASE_3_1_DEF) --source "release 3.1's final DEF" \
	  --floorplan $(FLOW_DIR)/floorplan.def -o flow/pins.tcl

# Signal pin table of the final layout for the integration notes
pin-table: $(FLOW_DIR)/final.def
	python3 scripts/pin_table.py $(FLOW_DIR)/final.def -o doc/pins.rst

# Places and clocks of the spare groups on the grid of this outline, from
# its global placement
spare-grid: $(FLOW_DIR)/global_place.odb
	python3 scripts/spare_grid.py --placement $(FLOW_DIR)/global_place.def --halo 2.0 -o flow/spare_places.txt

# Static IR drop of the placed design on its grid and feed points, with each
# instance's power from the sign-off run in IR_POWER and the stated memory
# power of the limits
IR_POWER ?= $(SIGNOFF_OUT)/margay_pqe/power/instances.tsv
IR_MEMORY_MW = fakeram_256x64 3.53 fakeram7_256x32 2.36 fakeram_32x46 1.18
ir-trial: $(FLOW_DIR)/placed.odb
	@mkdir -p $(FLOW_DIR)/ir
	@IR_DB=$(FLOW_DIR)/placed.odb IR_POWER=$(IR_POWER) IR_MEMORY_MW="$(IR_MEMORY_MW)" FEED_POINTS=flow/power_sources.toml \
	  IR_OUT=$(FLOW_DIR)/ir FLOW_DIR=$(FLOW_DIR) $(ROUTER) -log $(FLOW_DIR)/ir/ir.log flow/ir_trial.tcl > /dev/null \
	  || { tail -20 $(FLOW_DIR)/ir/ir.log; exit 1; }
	@grep -E "^IR trial|Percentage drop" $(FLOW_DIR)/ir/ir.log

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

# Map word reuse bench in the simulator, on the RTL and on the final
# netlist
reuse-bench:
	tools/reuse_bench.sh rtl

reuse-bench-netlist:
	tools/reuse_bench.sh netlist $(FLOW_DIR)/final.v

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

# Ceiling on the cells' TT leakage after the Vt recovery: release 2.2's
# 83.8 uW (run 030). The cells that releases 3.0 and 3.1 add, nine clock
# gates and their clock buffers, leak about 0.003 uW and are not added.
LEAKAGE_CEILING_UW = 83.8

# Vt mix and typical leakage of the final layout, whose spares are left
# out of the mix that is judged and given apart in the leakage
vt-mix:
	python3 scripts/vt_mix.py $(FLOW_DIR)/final.def

leakage:
	python3 scripts/leakage.py $(FLOW_DIR)/final.v --spares --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery --ceiling-uw $(LEAKAGE_CEILING_UW)

# Reach of each spare kind on the tightest control paths, from the kit's
# SS tables
spare-reach:
	@mkdir -p $(FLOW_DIR)/reach
	REACH_DIR=$(FLOW_DIR)/reach LAYOUT_DEF=$(FLOW_DIR)/final.def $(TIMER) scripts/spare_reach.tcl > $(FLOW_DIR)/reach/reach.log 2>&1
	@grep "^Reach:" $(FLOW_DIR)/reach/reach.log

# Delays of the spare kinds at SS and FF
spare-timing:
	@mkdir -p $(FLOW_DIR)
	SPARE_TIMING=$(FLOW_DIR)/spare_timing.txt $(TIMER) scripts/spare_timing.tcl > $(FLOW_DIR)/spare_timing.log 2>&1
	@cat $(FLOW_DIR)/spare_timing.txt

# Memory clocks against the accesses that the model needs, on every run
# of the testbench and on the map word reuse bench, on the RTL and on the
# final netlist
MEMCLOCK_DIR := build/memclock

memory-clocks:
	BUILD_DIR=$(MEMCLOCK_DIR) tools/memory_clock_check.sh rtl

memory-clocks-netlist:
	BUILD_DIR=$(MEMCLOCK_DIR) LABEL=netlist tools/memory_clock_check.sh netlist $(FLOW_DIR)/final.v

# Memory clock arrival against the registers that drive each memory, on
# the final netlist and the parasitics of the last whole sign-off run
MEMARRIVAL_DIR := build/memory_arrival
MEMARRIVAL_PARASITICS ?= $(SIGNOFF_OUT)/margay_pqe/parasitics

memory-arrival:
	scripts/memory_arrival.sh $(FLOW_DIR)/final.v $(MEMARRIVAL_PARASITICS) $(MEMARRIVAL_DIR)

# Workload power of the last whole sign-off run with each memory counted
# once, in the kit views' form and in the stated figures' form scaled by
# each memory's clock share on the final netlist
memory-power:
	python3 scripts/memory_power.py --run $(SIGNOFF_OUT)/margay_pqe --shares $(MEMCLOCK_DIR)/netlist/shares.tsv

# Spare cells of the final layout against the spare list
spare-check:
	python3 scripts/check_spares.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	  --list $(FLOW_DIR)/spares.csv --places flow/spare_places.txt --settings flow/settings.tcl --settings flow/spare_settings.tcl \
	  --map $(FLOW_DIR)/distance.png

# Hand-off views as the integrator reads them, against the layout and the
# parasitics of the last whole sign-off run
handoff-check:
	FLOW_DIR=$(FLOW_DIR) scripts/check_handoff.sh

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

release-2.2:
	scripts/release.sh 2.2 $(RELEASE_2_2)

release-3.0:
	scripts/release.sh 3.0 $(RELEASE_3_0)

release-3.1:
	scripts/release.sh 3.1 $(RELEASE_3_1)

# The whole sign-off: release 4.0's layout for the drop-in comparison, this
# release's layout from a clean checkout, the command, then the project's
# own checks of what the command does not measure
signoff: $(RELEASE_4_0_CHECKED) layout
	signoff run $(CONFIG) -j 8
	$(MAKE) own-checks

own-checks:
	tools/xprop.sh
	tools/scan_shift.sh $(FLOW_DIR)/final.v
	tools/gating_check.sh rtl
	tools/gating_check.sh netlist $(FLOW_DIR)/final.v
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --start $(FLOW_DIR)/scan_swap.def --settings flow/settings.tcl
	python3 scripts/vt_mix.py $(FLOW_DIR)/final.def
	python3 scripts/leakage.py $(FLOW_DIR)/final.v --spares --label leakage_after_recovery \
	  --before $(FLOW_DIR)/closed.v --before-label leakage_before_recovery --ceiling-uw $(LEAKAGE_CEILING_UW)
	python3 scripts/check_spares.py --def $(FLOW_DIR)/final.def --netlist $(FLOW_DIR)/final.v \
	  --list $(FLOW_DIR)/spares.csv --places flow/spare_places.txt --settings flow/settings.tcl --settings flow/spare_settings.tcl \
	  --map $(FLOW_DIR)/distance.png
	FLOW_DIR=$(FLOW_DIR) scripts/check_handoff.sh
	tools/reuse_bench.sh rtl
	tools/reuse_bench.sh netlist $(FLOW_DIR)/final.v
	BUILD_DIR=$(MEMCLOCK_DIR) tools/memory_clock_check.sh rtl
	BUILD_DIR=$(MEMCLOCK_DIR) LABEL=netlist tools/memory_clock_check.sh netlist $(FLOW_DIR)/final.v
	scripts/memory_arrival.sh $(FLOW_DIR)/final.v $(MEMARRIVAL_PARASITICS) $(MEMARRIVAL_DIR)
	python3 scripts/memory_power.py --run $(SIGNOFF_OUT)/margay_pqe --shares $(MEMCLOCK_DIR)/netlist/shares.tsv

# Every check that CI runs, with a closing count
test:
	scripts/run_checks.sh

clean:
	rm -rf build/*
