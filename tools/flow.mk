# Tool commands of the margay_pqe flow

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 4
POLY_ARG_WIDTH ?=
SYNTHESIS = gatesyn
ROUTER = laypnr -threads $(FLOW_THREADS) -no_splash -exit
EQUIVALENCE = eqcheck
TIMER = sta -no_init -exit

# RTL in reading order, from design.json once it names the files
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null || \
  echo rtl/margay_pkg.sv rtl/margay_tables_pkg.sv $(filter-out rtl/margay_pkg.sv rtl/margay_tables_pkg.sv,$(sort $(wildcard rtl/*.sv))))
SDC_FILES = constraints/margay_pqe_func.sdc constraints/margay_pqe_shift.sdc constraints/margay_pqe_ports.sdc

.PHONY: synth floorplan place cts route vt-recovery eco final gds ci-flow clock-figures eqcheck pictures layout-picture handoff layout feed-points \
  bench-four-state flow-clean FORCE

# Write the sums of the inputs, touching the file only when they change
define hash_inputs
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Synthesis
$(FLOW_DIR)/synth.sha: FORCE
	$(call hash_inputs,$(RTL_FILES) tools/synth.tcl $(SDC_FILES),width=$(POLY_ARG_WIDTH))

$(FLOW_DIR)/synth/margay_pqe.v: $(FLOW_DIR)/synth.sha
	@echo "== synthesis"
	@mkdir -p $(FLOW_DIR)/synth
	@$(SYNTHESIS) tools/synth.tcl $(FLOW_DIR)/synth "$(POLY_ARG_WIDTH)" $(FLOW_THREADS) $(RTL_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }
	@grep -h "FLOW-040" $(FLOW_DIR)/synth/synth.log

synth: $(FLOW_DIR)/synth/margay_pqe.v

# Layout stages, each from the one before
LAYOUT_COMMON = flow/settings.tcl $(SDC_FILES)

define layout_stage
$(FLOW_DIR)/$(1).sha: $(FLOW_DIR)/$(2) FORCE
	$$(call hash_inputs,$(FLOW_DIR)/$(3) flow/$(4).tcl $(LAYOUT_COMMON) $(5),$(1))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@echo "== $(1)"
	@FLOW_DIR=$(FLOW_DIR) $(ROUTER) -log $(FLOW_DIR)/$(1).log flow/$(4).tcl > /dev/null || { tail -20 $(FLOW_DIR)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,synth/margay_pqe.v,synth.sha,floorplan))
$(eval $(call layout_stage,pdn,floorplan.odb,floorplan.sha,pdn))
$(eval $(call layout_stage,scan_swap,pdn.odb,pdn.sha,scan_swap))
$(eval $(call layout_stage,global_place,scan_swap.odb,scan_swap.sha,place,flow/pins.tcl))
$(eval $(call layout_stage,spares,global_place.odb,global_place.sha,spares,flow/spare_settings.tcl flow/spare_places.txt))
$(eval $(call layout_stage,scan_stitch,spares.odb,spares.sha,scan_stitch))
$(eval $(call layout_stage,placed,scan_stitch.odb,scan_stitch.sha,detail))
$(eval $(call layout_stage,cts,placed.odb,placed.sha,cts))

# Routing and the ECO run on twice the threads, as the long steps of the
# flow. The ECO reads sign-off parasitics from ECO_PARASITICS when given.
ECO_PARASITICS ?=
export ECO_PARASITICS
$(eval $(call layout_stage,closed,cts.odb,cts.sha,route))
$(eval $(call layout_stage,recovered,closed.odb,closed.sha,vt_recovery))
$(eval $(call layout_stage,final,recovered.odb,recovered.sha,eco,$(wildcard $(ECO_PARASITICS)/SS.spef $(ECO_PARASITICS)/FF.spef)))
$(FLOW_DIR)/closed.odb $(FLOW_DIR)/final.odb: FLOW_THREADS = 8

# Every layout stage writes its DEF beside its database, and routing and
# the ECO their netlists
$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb
	@test -f $@
$(FLOW_DIR)/closed.v: $(FLOW_DIR)/closed.odb
	@test -f $@
$(FLOW_DIR)/final.v: $(FLOW_DIR)/final.odb
	@test -f $@

# The spare list, written when the groups are placed, with the flops'
# clock leaves filled in once the tree is built
$(FLOW_DIR)/spares.csv: $(FLOW_DIR)/cts.odb
	@test -f $@

# GDS with the kit's cell layouts, merged by KLayout
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds_merge.py
	@echo "== gds"
	@python3 flow/gds_merge.py --def $(FLOW_DIR)/final.def --gds $@ > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }

# Clock figures of the final layout on the flow's extraction: spread and
# port skew of each clock at SS, TT and FF, and each register's arrival
$(FLOW_DIR)/clock_figures.txt: $(FLOW_DIR)/final.odb flow/clock_figures.tcl
	@echo "== clock figures"
	@FLOW_DIR=$(FLOW_DIR) CLOCK_DB=$(FLOW_DIR)/final.odb CLOCK_OUT=$@ $(ROUTER) -log $(FLOW_DIR)/clock_figures.log flow/clock_figures.tcl > /dev/null || { tail -20 $(FLOW_DIR)/clock_figures.log; exit 1; }
	@grep "^Clock figures:" $(FLOW_DIR)/clock_figures.log

clock-figures: $(FLOW_DIR)/clock_figures.txt

floorplan: $(FLOW_DIR)/pdn.odb
place: $(FLOW_DIR)/placed.odb
cts: $(FLOW_DIR)/cts.odb
route: $(FLOW_DIR)/closed.odb
vt-recovery: $(FLOW_DIR)/recovered.odb
eco: $(FLOW_DIR)/final.odb
final: $(FLOW_DIR)/final.v
gds: $(FLOW_DIR)/final.gds

# Placement checks in both modes
$(FLOW_DIR)/checks.done: $(FLOW_DIR)/placed.odb flow/checks.tcl
	@echo "== placement checks"
	@for mode in func shift; do \
	  FLOW_DIR=$(FLOW_DIR) FLOW_MODE=$$mode $(ROUTER) -log $(FLOW_DIR)/checks_$$mode.log flow/checks.tcl > /dev/null || { grep "Checks:" $(FLOW_DIR)/checks_$$mode.log; exit 1; }; \
	  grep "Checks:" $(FLOW_DIR)/checks_$$mode.log; \
	done
	@touch $@

# Netlists of the placed design
$(FLOW_DIR)/placed.v: $(FLOW_DIR)/placed.odb flow/netlist.tcl
	@echo "== netlists"
	@FLOW_DIR=$(FLOW_DIR) $(ROUTER) -log $(FLOW_DIR)/netlist.log flow/netlist.tcl > /dev/null || { tail -20 $(FLOW_DIR)/netlist.log; exit 1; }

# Equivalence of the placed netlist and the RTL. The checker refuses paths
# through links and inputs in its own folder, so it runs in the real folder
# with its inputs one level down.
EQ_LIBERTY = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*) \
  $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram7_256x32.lib fakeram_256x64.lib fakeram_32x46.lib)
$(FLOW_DIR)/equivalence/pass: $(FLOW_DIR)/placed.v tools/eqcheck.yaml
	@echo "== equivalence check"
	@mkdir -p $(FLOW_DIR)/equivalence/in
	@set -e; dir=$$(realpath $(FLOW_DIR))/equivalence; \
	rm -rf $$dir/in/stages $$dir/in/ref.v* $$dir/report.json $$dir/eqcheck.log $@; \
	cp -r $(FLOW_DIR)/synth/stages $$dir/in/stages; \
	$(SYNTHESIS) ref --top margay_pqe $(if $(POLY_ARG_WIDTH),-G POLY_ARG_WIDTH=$(POLY_ARG_WIDTH)) \
	  $(addprefix --lib ,$(EQ_LIBERTY)) --remove-port scan_out --findings $$dir/in/ref.findings \
	  -o $$dir/in/ref.v $(RTL_FILES) > $(FLOW_DIR)/eqcheck_ref.log 2>&1 || { tail -20 $(FLOW_DIR)/eqcheck_ref.log; exit 1; }; \
	sed -e 's|@LIBERTY@|$(shell echo $(EQ_LIBERTY) | sed "s/ /, /g")|' -e 's|@THREADS@|$(FLOW_THREADS)|' tools/eqcheck.yaml > $$dir/job.yaml; \
	cd $$dir; status=0; $(EQUIVALENCE) --config job.yaml > run.log 2>&1 || status=$$?; tail -5 run.log; \
	if [ $$status -ne 0 ]; then echo "equivalence check: exit $$status, no pass"; exit 1; fi
	@touch $@

eqcheck: $(FLOW_DIR)/equivalence/pass

# Floorplan and scan targets
$(FLOW_DIR)/floorplan_check.done: $(FLOW_DIR)/placed.odb scripts/check_floorplan.py
	@echo "== floorplan check"
	@python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --start $(FLOW_DIR)/scan_swap.def --settings flow/settings.tcl
	@touch $@

# Placement picture and congestion map, drawn by the open tools
pictures: $(FLOW_DIR)/placed.odb flow/picture.tcl flow/congestion_map.py
	@mkdir -p $(FLOW_DIR)/pictures
	@QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) PICTURE_DIR=$(FLOW_DIR)/pictures openroad -no_init -no_splash -threads $(FLOW_THREADS) -exit flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1 || { tail -20 $(FLOW_DIR)/picture.log; exit 1; }
	@python3 flow/congestion_map.py --guides $(FLOW_DIR)/route.guide --def $(FLOW_DIR)/placed.def --png $(FLOW_DIR)/pictures/congestion.png

# Supply feed points for the sign-off configuration, from the power grid
feed-points: $(FLOW_DIR)/pdn.odb flow/feed_points.tcl
	@FLOW_DIR=$(FLOW_DIR) FEED_POINTS=flow/power_sources.toml $(ROUTER) -log $(FLOW_DIR)/feed_points.log flow/feed_points.tcl > /dev/null || { tail -20 $(FLOW_DIR)/feed_points.log; exit 1; }
	@grep "Feed points:" $(FLOW_DIR)/feed_points.log

# Picture of release 4.0 for the README, drawn by KLayout from the GDS:
# memories, rows, the spare cells, the memories' clock branch and the
# signal pins by interface
layout-picture: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.def $(FLOW_DIR)/spares.csv flow/layout_picture.py
	@QT_QPA_PLATFORM=offscreen python3 flow/layout_picture.py --gds $(FLOW_DIR)/final.gds --def $(FLOW_DIR)/final.def \
	  --spares $(FLOW_DIR)/spares.csv --memory-gates --pins --title "release 4.1" --png doc/layout.png
	@for png in doc/layout.png; do size=$$(stat -c %s $$png); echo "$$png: $$size bytes"; [ $$size -lt 300000 ] || exit 1; done

# Hand-off views: each timing view in a session with its corner alone,
# reports at SS and FF in both modes, and the Vt mix and leakage before and
# after the recovery.
HANDOFF_DIR ?= build/handoff
HANDOFF_LAYOUT ?= $(FLOW_DIR)
HANDOFF_EXTRA ?= $(FLOW_DIR)/scan_chains.txt
HANDOFF_BEFORE ?= $(FLOW_DIR)
HANDOFF_VIEWS = margay_pqe.gds margay_pqe.lef margay_pqe_SS.lib margay_pqe_TT.lib margay_pqe_FF.lib \
  margay_pqe.v margay_pqe.spef margay_pqe_func.sdc margay_pqe_shift.sdc margay_pqe_spares.csv
HANDOFF_INPUTS = $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_LAYOUT)/final.v $(HANDOFF_LAYOUT)/spares.csv $(HANDOFF_BEFORE)/closed.v $(HANDOFF_BEFORE)/closed.def \
  tools/timing_view.tcl flow/timing_view.tcl flow/timing_reports.tcl flow/handoff_sdc.tcl flow/abstract_supply.py \
  scripts/vt_mix.py scripts/leakage.py scripts/leakage.tcl scripts/spare_timing.tcl $(HANDOFF_EXTRA) $(LAYOUT_COMMON)
$(HANDOFF_LAYOUT)/handoff.sha: $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_LAYOUT)/spares.csv $(HANDOFF_EXTRA) FORCE
	$(call hash_inputs,$(HANDOFF_INPUTS),handoff)

$(HANDOFF_DIR)/done: $(HANDOFF_LAYOUT)/handoff.sha
	@echo "== hand-off views of $(HANDOFF_LAYOUT)"
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)/reports $(HANDOFF_DIR)/logs
	@cp $(HANDOFF_LAYOUT)/final.gds $(HANDOFF_DIR)/margay_pqe.gds
	@cp $(HANDOFF_LAYOUT)/final.v $(HANDOFF_DIR)/margay_pqe.v
	@cp $(HANDOFF_LAYOUT)/spares.csv $(HANDOFF_DIR)/margay_pqe_spares.csv
	@for list in $(HANDOFF_EXTRA); do cp $$list $(HANDOFF_DIR)/margay_pqe_$$(basename $$list); done
	@for corner in SS TT FF; do \
	  echo "timing view at $$corner"; \
	  FLOW_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) VIEW_CORNER=$$corner $(ROUTER) -log $(HANDOFF_DIR)/logs/view_$$corner.log \
	    tools/timing_view.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/logs/view_$$corner.log; exit 1; }; \
	done
	@python3 flow/abstract_supply.py $(HANDOFF_DIR)/margay_pqe.lef --layer M9
	@for mode in func shift; do \
	  echo "constraints of $$mode"; \
	  FLOW_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) REPORT_MODE=$$mode $(ROUTER) -log $(HANDOFF_DIR)/logs/sdc_$$mode.log \
	    flow/handoff_sdc.tcl > /dev/null || { tail -20 $(HANDOFF_DIR)/logs/sdc_$$mode.log; exit 1; }; \
	done
	@for corner in SS FF; do for mode in func shift; do \
	  echo "timing reports of $$mode at $$corner"; \
	  FLOW_DIR=$(HANDOFF_LAYOUT) HANDOFF_DIR=$(HANDOFF_DIR) REPORT_CORNER=$$corner REPORT_MODE=$$mode $(TIMER) \
	    flow/timing_reports.tcl > $(HANDOFF_DIR)/logs/reports_$${mode}_$$corner.log 2>&1; \
	  for name in setup hold; do \
	    grep -q "^worst slack" $(HANDOFF_DIR)/reports/timing_$${mode}_$${corner}_$$name.txt 2> /dev/null || \
	      { grep -v "^Warning" $(HANDOFF_DIR)/logs/reports_$${mode}_$$corner.log | tail -20; exit 1; }; \
	  done; \
	  if [ $$mode = shift ]; then \
	    grep -q "slack" $(HANDOFF_DIR)/reports/timing_shift_$${corner}_scan_en.txt 2> /dev/null || \
	      { grep -v "^Warning" $(HANDOFF_DIR)/logs/reports_shift_$$corner.log | tail -20; exit 1; }; \
	  fi; \
	done; done
	@echo "Vt mix and leakage before and after the recovery"
	@{ python3 scripts/vt_mix.py $(HANDOFF_BEFORE)/closed.def || true; } > $(HANDOFF_DIR)/reports/vt_mix_before.txt
	@grep -q "^FIGURE vt_rvt_pct" $(HANDOFF_DIR)/reports/vt_mix_before.txt
	@python3 scripts/vt_mix.py $(HANDOFF_LAYOUT)/final.def > $(HANDOFF_DIR)/reports/vt_mix_after.txt || { cat $(HANDOFF_DIR)/reports/vt_mix_after.txt; exit 1; }
	@python3 scripts/leakage.py --label leakage_before $(HANDOFF_BEFORE)/closed.v > $(HANDOFF_DIR)/reports/leakage_before.txt
	@python3 scripts/leakage.py --spares --label leakage_after $(HANDOFF_LAYOUT)/final.v > $(HANDOFF_DIR)/reports/leakage_after.txt
	@cat $(HANDOFF_DIR)/reports/vt_mix_before.txt $(HANDOFF_DIR)/reports/vt_mix_after.txt $(HANDOFF_DIR)/reports/leakage_*.txt | grep FIGURE
	@echo "delays of the spare kinds at SS and FF"
	@SPARE_TIMING=$(HANDOFF_DIR)/reports/spare_timing.txt $(TIMER) scripts/spare_timing.tcl > $(HANDOFF_DIR)/logs/spare_timing.log 2>&1 || \
	  { grep -v "^Warning" $(HANDOFF_DIR)/logs/spare_timing.log | tail -20; exit 1; }
	@cd $(HANDOFF_DIR) && for view in $(HANDOFF_VIEWS); do [ -s $$view ] || { echo "hand-off: no $$view"; exit 1; }; done
	@touch $@

handoff: $(HANDOFF_DIR)/done

# Everything from synthesis to the final layout, its GDS, clock figures and
# hand-off views
layout: ci-flow gds $(FLOW_DIR)/spares.csv clock-figures handoff

ci-flow: $(FLOW_DIR)/checks.done $(FLOW_DIR)/equivalence/pass $(FLOW_DIR)/floorplan_check.done

# Testbench runs in Poppy, four-state, all or those named in RUNS
bench-four-state:
	tools/run_poppy.sh $(RUNS)

flow-clean:
	rm -rf $(FLOW_DIR)
