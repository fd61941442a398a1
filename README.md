# Margay-PQE

Margay-PQE is a PQ HDR encoder with local tone adaptation for a cinema camera
processor. It turns merged scene-linear RGB (20 bits a component) into 12-bit
SMPTE ST 2084 codes at one pixel per cycle, with a gain per pixel taken from
a bilinearly interpolated adaptation map and a set of firmware-loaded local
curves. The block `margay_pqe` is hardened as one flat ASAP7 macro with nine
SRAM macros, at 1.25 GHz (800 ps at SS, 0.63 V, 100 C).

Release 4.0 is release 3.1 in an outline 15% smaller, for a processor
floorplan that gives each of its two instances a smaller slot: 153.90 x
76.95 um (285 rows of 2,850 sites, 11,842.6 um2) against 167.40 x 83.70 um.
The RTL, function, bench, clocks, port budgets, latency of 29 cycles and
targets are release 3.1's, and the pins stay on the same edges in the same
order. It is not a drop-in replacement: the top level gets a new abstract,
new pin places and a new supply pattern (`doc/integration.rst`). The
memories keep their row on the north edge, with the two map channels
narrowed to 15.47 um, and the spare groups stand on a grid of the new
outline. Requirement 9's starting utilization of 53% is missed by design,
at 64.9%.

Release 3.1 is a layout revision of release 3.0 with its spare cells
built into the clock tree and the memories' clock gates fed from a branch
of their own. Release 3.0 is the low-power revision of the base layers,
with each memory clocked through a clock gate of its own. Release 2.2 added
MAP_STALE to release 2.1 by changing metal and vias alone, release 2.1 is
release 2.0 with spare cells in its base layers, and release 2.0 is the
1.25 GHz grade of releases 1.0 and 1.1, which run at 1.0625 GHz (941 ps).
Each earlier release is rebuilt from its own commit.

![Routed layout of release 4.0: memories outlined and named, spare cells in amber, memory clock gates in yellow, the memory clock branch in cyan, and the signal pins on their edges coloured by interface](doc/layout.png)

## Targets and results

Release 4.0's figures come from its whole sign-off run 050 on the layout of
commit e69f897 and from the flow's reports and the project's own checks on
that layout (runs 048 to 050), release 3.1's from its whole sign-off run
045 and the own checks on it. Where a figure rests on the RTL alone,
release 4.0 reads "same RTL" and release 3.1's figure holds for it. Power,
IR drop and the memory paths rest on the memories' typical-only views and
stated power, so they are estimates.

| Target | Limit | Release 4.0 | Release 3.1 | Source |
|---|---|---|---|---|
| Outline | 2:1, long axis east-west; at most 11,910 um2 (`die_area_um2`) for release 4.0 | 153.90 x 76.95 um, 11,842.6 um2 (run 050) | 167.40 x 83.70 um, 14,011.4 um2 | sign-off `goals`, floorplan check |
| Starting utilization | 53% (requirement 9) | missed: 64.9%, by the smaller outline (run 048); listed in `signoff/pending` | 55.0% | floorplan check |
| Setup at SS | slack >= 0 at 800 ps (`func`), 5 ns (`shift`) | +20.5 ps, +242.8 ps (run 050) | +20.9 ps, +244.5 ps (run 045) | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +20.3 ps (SS), +7.2 ps (FF) (run 050) | +20.4 ps (SS), +6.4 ps (FF) (run 045) | sign-off `slack` |
| Latency, pixel-in to code-out | exactly 29 cycles | 29 cycles (run 050) | 29 cycles (run 045) | bench, sign-off `goals` |
| Throughput | >= 1,195 Mpix/s at 800 ps | 1,247.7 Mpix/s (run 050) | 1,247.7 Mpix/s (run 045) | bench `workload` |
| Function | bit-exact against the model; the locked bench on the RTL and the final netlist; `equiv`, `rtl` | 12 runs pass on the RTL and both netlists; `equiv` and `rtl` pass, `rtl` with 695 of 14,941 points on random cycles (run 050) | 12 runs pass on the RTL and both netlists; `equiv` and `rtl` pass, `rtl` with 696 of 14,941 points on random cycles (run 045) | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Map word reuse | the reuse bench on the RTL and the final netlist; the planted faults caught | 13 cases pass on the RTL and the final netlist (run 049); the planted faults caught (run 050) | 13 cases pass; the planted faults caught (run 045) | `make reuse-bench`, `make reuse-bench-netlist`, sign-off `faults` |
| Pins | release 3.1's ports, and the same order along each edge as its final DEF (94ee1259); no pin where a memory meets an edge; pixel-in controls just north of `pix_in_data` | ports and pin order unchanged, 2 of 2 items (run 050); floorplan check passes (run 049) | drop-in: ports, pins, pin order, outline and M9 as release 3.0's (run 046) | sign-off `frozen`, floorplan check |
| Power at TT on the workload | at most 57.0 mW (sign-off `power_mw`) | 51.10 mW, the memories 33.34 mW and the clock tree 3.42 mW of it (run 050) | 51.06 mW, the memories 33.33 mW and the clock tree 3.41 mW of it (run 045) | sign-off `power`, `goals` |
| Power with each memory counted once | report | 31.06 mW with the kit views, 26.56 mW with the stated figures scaled by clock share (run 050) | 31.02 mW with the kit views, 26.52 mW with the stated figures scaled by clock share (run 045) | `make memory-power` |
| Memory clocks | edges per memory as a share of the workload's cycles; map banks at most 5% | same RTL; the check passes on the RTL and the final netlist (run 049) | map banks 0.45% each, curve banks 71.84%, PQ tables 71.32% (run 045) | `make memory-clocks` |
| Memory clocks in blanking | every memory's clock idle in vertical blanking with no beat and no table access | idle, on the RTL and the final netlist (run 049) | idle in all 369 rises (run 045) | `make gating` |
| Memory clock arrival | at FF no memory clock pin later than its earliest driving register; at SS at most 10 ps after their mean; slew within 60 ps | 6.58 to 17.58 ps ahead of the earliest driver at FF, 20.44 to 30.29 ps ahead of the mean at SS, slew at most 27.58 ps, on the sign-off's parasitics (run 050) | 11.64 to 19.74 ps ahead at FF, 31.91 to 36.63 ps ahead of the mean at SS, slew at most 27.75 ps (run 045) | `make memory-arrival` |
| Static IR drop per rail | <= 3%, with the feed points derived from the outline | 2.50% (17.5 mV) on VDD, 1.04% on VSS (run 050); 2.57% on VDD and 1.35% on VSS in the floorplan trial (run 048) | 2.10% (14.7 mV) on VDD, 1.57% on VSS (run 045) | sign-off `ir`, `make ir-trial` |
| SLVT, RVT share of cells | <= 32%, >= 35% of the function's cells | 15.92%, 38.62% of 34,691 (run 049) | 16.71%, 38.23% of 34,231 (run 045) | `make vt-mix` |
| TT leakage, standard cells | before and after recovery; after at most 83.8 uW | met: 133.4 uW before, 72.0 uW after (run 049) | met: 117.7 uW before, 71.4 uW after (run 045) | `make leakage` |
| Size | at most 100,000 cells | 35,591 placed cells (34,691 function, 900 spare) (run 049) | 35,491 placed cells (34,231 function, 1,260 spare) (run 045) | sign-off `size`, `placement` |
| Scan | full scan, every function flop in a chain | 4,785 flops in 9 chains, no spare flop among them; shift passes on every chain (run 049) | 4,785 flops in 9 chains (run 045) | scan chain list, `make scan-shift` |
| Spare cells | groups at committed places with committed clock domains, middles within 2 um of the places; gates and flops within 17 um of every function cell; every spare flop a sink of an ungated leaf | 60 groups on a grid of the outline (3 on `axi_clk`); gates within 15.20 um, flops within 13.28 um; 60 flops on 26 ungated leaves (run 049) | 84 groups at release 2.1's places; gates within 16.39 um, flops within 14.53 um (run 045) | `make spare-check` |
| Clock skew | at most 13.95 ps | 12.08 ps (run 050) | 11.57 ps (run 045) | sign-off `clocks`, `goals` |
| Port skew | at most 8.96 ps | 6.39 ps; `clk` 4.95, 6.16, 6.39 ps at SS, TT, FF (run 050) | 5.77 ps (run 045) | sign-off `clocks`, `goals` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 19 of 20 (run 050) | 100% and 100%; 29 of 30, 19 of 20 (run 045) | sign-off `coverage`, `mutants` |
| DRC, LVS, routing | clean | clean, DRC on 36 of the die's 128 windows (run 050) | clean, DRC on a sample of windows (run 045) | sign-off `drc`, `lvs`, `routing` |
| Own checks planted with faults | each caught | 30 of 30 (run 050) | 28 of 28 (run 046) | sign-off `faults` |
| Hand-off views read back | Liberty within 2 ps of flat timing | pass (run 050) | pass (run 045) | `make handoff-check` |

## Status

The whole sign-off run 050 with `--record` on release 4.0's layout
(commit e69f897) gave SIGNOFF PASS with 30 checks, the record written and
all 30 planted faults caught. The layout kept release 3.1's ports and the
order of the pins along each edge (2 of 2 items against release 3.1's
final DEF, rebuilt by run 047), fits the outline goal (11,843 of
11,910 um2) and met all 9 goals, the power (51.10 mW against 57.0 mW) and
the clock and port skew (12.08 and 6.39 ps against 13.95 and 8.96 ps)
among them. The memory arrival check, the hand-off check and every other
own check passed on that layout (runs 049 and 050). Release 4.0 is commit
3b37d0f, and later commits record runs only. `signoff run
signoff/margay_pqe.toml --release` on it gave SIGNOFF PASS with 31 checks
and the record of run 050 repeated, and a clean clone of it rebuilt
release 3.1's final DEF and release 4.0's final DEF and netlist bit for bit
with `make signoff` and `make handoff` and passed every own check (run
051). `make release-3.1`
rebuilt release 3.1 from its commit against its own lock, with its final
DEF bit for bit (run 047). The one target that release 4.0 misses is the
53% starting utilization, by design (below).

Done for release 4.0:
- `make release-3.1` rebuilds release 3.1 from commit 4dc377c against its
  own lock, with its final DEF (94ee1259) bit for bit (run 047), and
  `make signoff` rebuilds that layout first (`make release-3.1-layout`) and
  checks its SHA-256, because the pin comparison and the pin file read it.
- The floorplan keeps the memory row on the north edge in data-flow order.
  At release 3.1's rules the row would need 158.96 um; the two map
  channels give up the 5.06 um (18 to 15.47 um), and the curve channel,
  whose mouth is the busiest, keeps 18 um (run 048). Three floorplans were
  tried at global placement and global route. The chosen one has no
  overflow, 28 tiles over 60% of their tracks (release 3.1: 20) and its
  busiest tile at 86%, against a forecast of 80 to 150 tiles and about
  90%.
- `flow/pin_places.py` writes the pin file from release 3.1's final DEF and
  the new power grid: each pin on its edge and layer, in order, the north
  pins in the free stretch between memories that held them, none within
  2 um of a memory's side, the pixel-in controls just north of
  `pix_in_data`, and every pin clear of the supply straps and via stacks at
  the edge. The first version put pins on the supply, and routing left 123
  violations at them (run 048). `doc/pins.rst` lists every pin's place.
- `flow/feed_points.tcl` derives the bump pattern from the outline:
  columns every 30 um with the rails in turn, rows 60 um apart starting
  with the other rail, centred and shifted so that three straps of its own
  rail lie under each pad. Each rail has a bump in every quarter of the
  block. The floorplan trials read 2.57% on VDD. Release 3.1's fixed
  origins would leave the east 55 um of this outline without a VSS bump
  (design review, finding AR1).
- `scripts/spare_grid.py` puts 60 groups on a grid of the outline, clear of
  the memories and their halos, with every free point of the core within
  9.76 um of a group, and gives the AXI clock 3 groups in proportion to
  its flops. They go in before the tree and are built into it as in
  release 3.1.
- The clock tree keeps release 3.1's structure. The memory branch now
  takes two delay buffers, so the memories lead their drivers by less
  (run 049).

Open, and not hidden by the figures above:
- The starting utilization is 64.9% against requirement 9's 53%, because
  release 3.1's cells, taps and memories (7,682 um2) must fit into the
  outline of at most 11,910 um2 that the processor gives. It stands in
  `signoff/pending` as the project's row `floorplan:start_utilization`.
- The `clk` tree is one level deeper than release 3.1's (8 against 7), and
  the mean register arrival at SS is about 21 ps later (239.1 against
  218.0 ps on the flow's extraction, run 049). The top level balances its
  clocks again for the new abstract.
- The tree and routing put in 3,215 hold buffers against release 3.1's
  2,697, and the cells leak 133.4 uW before the recovery against 117.7 uW;
  the causes were not split up (run 049).
- The memories still lead their drivers' mean at SS, by 20 to 30 ps on
  the flow's estimate (run 049), so they are not centred.
- The curve banks and PQ tables do not reuse a held word (about 9 mW on
  the kit views), as in release 3.1: the power target is met without it,
  and the PQ tables' address cycle has about 84 ps of slack.
- Two mutants of the reuse logic survive the locked bench (10 and 101).
  Each only makes the map banks read more often, which no port shows. The
  memory clock check fails on each, and both stand as planted faults.
- The kit's memory views carry clock-pin power, and the sign-off adds the
  specification's stated figures on top whatever the memories do, so its
  power and IR drop count the memories twice. The stated figures
  (20.04 mW) cannot move.
- No grid of spare cells meets the rule that a spare serve a control path
  with 47 ps of slack (`make spare-reach`); the 17 um bound of the spare
  check is not a reach derived from timing.
- The sign-off's `rtl` check covers about 700 of 14,941 compare points, in
  the curve's blend, by random cycles rather than proof. The equivalence
  check of the placed netlist in CI is a full proof.
- The DRC deck samples a part of the die's windows a draw. The memories
  have no layout in the kit, so the GDS holds them as empty cells.

## Releases

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.0 | a126cda | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 011, 012, 013, 025 |
| 1.1 | 6f05d28 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 014, 015, 025 |
| 2.0 | 782ee69 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 016 to 022, 025 |
| 2.1 | baebb12 | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF | 023 to 026 |
| 2.2 | 6cf1367 | SIGNOFF PASS with `--release` for release 2.2 and release 2.1, nothing open; final DEF 8a4e8b56 rebuilt by `make release-2.2` | 027 to 032 |
| 3.0 | f631fb5 | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF (5872c5d0), which `make release-3.0` rebuilds bit for bit (run 042). The first layout, commit 7eb2d7c, missed the cell leakage target and is replaced | 033 to 041 |
| 3.1 | 4dc377c | SIGNOFF PASS with `--release`, nothing open, the skew goals met (11.57 and 5.77 ps); clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF (94ee1259), which `make release-3.1` rebuilds bit for bit (run 047) | 042 to 047 |
| 4.0 | 3b37d0f | SIGNOFF PASS with `--release`, nothing open but the project's own row for the 53% starting utilization, missed by design (64.9%); the outline goal met (11,843 of 11,910 um2), clock skew 12.08 ps and port skew 6.39 ps; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF (9871176a) | 047 to 051 |

Each release hands over the GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, constraints by mode, timing reports at SS and FF, and the
Vt mix and leakage before and after the recovery, with the spare list, the
delays of the spare kinds and the scan chain list. `make handoff` writes
release 4.0's into `build/handoff/`. `make release-1.0` to `make
release-3.1` write the earlier releases' into their own trees under
`build/`. `doc/integration.rst` tells firmware and the top level what
release 4.0 changes and what it keeps, with the pin table and the supply
pattern, and `doc/release_notes.rst` lists the views, how each was made and
checked, and the known limits.

## Using the repository

You build release 4.0 with `make signoff`. It first rebuilds release 3.1's
layout from its commit (`make release-3.1-layout`) and checks its final
DEF by SHA-256 (94ee1259...), because the pin comparison keeps its ports
and pin order, then builds release 4.0's layout from a clean checkout, runs
the whole sign-off and the project's own checks.

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's properties, the four-state reset check, the testbench with coverage and mutants through the sign-off command, the flow through placement with equivalence and the floorplan check, the early sign-off of the placed design, the clock gating check, the map word reuse bench and the memory clock check on the RTL |
| `make layout` | synthesis, floorplan, power grid, scan swap, global placement, the spare groups at their committed places, scan stitch, detailed placement, clock trees with the memory clock branch and the spare flops, routing, Vt recovery and ECO, GDS, the clock figures and the hand-off views |
| `make signoff` | release 3.1's layout for the pin comparison, release 4.0's layout, the whole sign-off run and `make own-checks` |
| `make release-3.1-layout`, `make release-3.0-layout`, `make release-2.2-layout` | release 3.1's, 3.0's or 2.2's layout alone from its commit, with its SHA-256 check |
| `make release-2.2-proof` | the proof of release 2.2's patched RTL against the incremental reference of its sign-off's `equiv`, and the same with one gate of the reference changed, which must fail |
| `make pin-places` | `flow/pins.tcl`, the signal pins on release 3.1's edges and in its order, placed for this floorplan and power grid |
| `make pin-table` | `doc/pins.rst`, every signal pin's edge, layer and place in the final layout |
| `make spare-grid` | `flow/spare_places.txt`, each group's place on the grid of the outline and its clock domain, from the global placement |
| `make feed-points`, `make ir-trial` | `flow/power_sources.toml`, the bumps' feed points derived from the outline, and the static IR drop of the placed design on them |
| `make pictures` | the placement picture and the congestion map of the placed design |
| `make clock-figures` | the spread and port skew of each clock on the flow's extraction of the final layout, at SS, TT and FF |
| `make reuse-bench`, `make reuse-bench-netlist` | the map word reuse bench on the RTL and on the final netlist |
| `make memory-clocks`, `make memory-clocks-netlist` | the memory clock check on the RTL and on the final netlist: each memory's clock pulses against the accesses that the model needs, on the 12 runs of the locked bench and on the reuse bench, with each memory's share of the workload's cycles |
| `make memory-arrival` | each memory's clock pin against the registers that drive its pins, at SS, TT and FF on the final netlist and the last whole sign-off run's parasitics (or those in `MEMARRIVAL_PARASITICS`), with the clock slew and the hold at the memory inputs |
| `make handoff` | release 4.0's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, reports, spare and scan chain lists) in `build/handoff/` |
| `make handoff-check` | the hand-off views read back as the integrator reads them, against the layout and the last sign-off run's parasitics |
| `make spare-check` | the spare cells of the final layout against the spare list and the committed places and domains, with the distance map |
| `make spare-reach`, `make spare-timing` | the reach of each spare kind on the tightest control paths, and the delays of the spare kinds at SS and FF |
| `make memory-power` | the last whole sign-off run's power with each memory counted once |
| `make release-1.0`, `make release-1.1`, `make release-2.0`, `make release-2.1`, `make release-2.2`, `make release-3.0`, `make release-3.1` | the earlier releases from their commits against their own locks: layout, sign-off, own checks and hand-off views, and their final DEFs against the recorded ones |
| `make bench`, `make function` | the testbench alone through the sign-off command, and with coverage and mutants |
| `make bench-runs` | the testbench runs in Verilator, or those named in `RUNS` (for example `RUNS="smoke resets"`) |
| `make own-checks` | the project's own checks on the final layout, the reuse bench and the memory clock check on the RTL and the final netlist, the memory arrival check and the memory power |
| `make gating`, `make gating-power` | the clock gating check, with the memories' clocks in blanking, and the power estimate of blanking against active lines |

CI runs `.ci/run`, which installs what it needs and calls `make test`.

The ASAP7 kit is the platform of the installed flow. The Makefile sets its
location once, as `PLATFORM_DIR`, and passes it to every script, so you
start the scripts through their make targets. You move the kit with
`make PLATFORM_DIR=...` or by setting `FLOW_HOME`, as `tools/README.rst`
describes.

The project needs the machine's `signoff` command, which is its sign-off,
and the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`. Every file that names those tools or holds their commands
is in `tools/`. Verilator, Yosys, OpenROAD, OpenSTA and KLayout serve the
rest, and Python 3 runs the reference model.

## Where things are

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, implementation plan, integration notes, verification plan, design review record, release notes |
| `rtl/` | the SystemVerilog of the block, one module per file |
| `model/` | the bit-exact reference model and the generator of the constant tables |
| `tb/`, `tests/` | the top-level testbench, the map word reuse bench, unit benches, vectors (`tests/cases/`, generated by `tests/gen_cases.py` and `tests/gen_reuse_cases.py`), the four-state, scan shift, clock gating and memory clock benches, and the faults planted in the own checks (`tests/faults/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pin places and pin file, power grid and feed points, spare groups, scan, placement, clock tree, routing, Vt recovery, ECO and GDS stages, the clock figures, the IR estimate of a placement, and the spare group places and domains |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `scripts/` | the project's own checks (Vt mix, leakage, floorplan, scan chains, flops behind the clock gates, gating power, memory clock arrival, hand-off views, spare cells), the spare grid, reach and delays, the pin table, the memory power, the endpoint table and the rebuild of earlier releases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
