# Margay-PQE

Margay-PQE is a PQ HDR encoder with local tone adaptation for a cinema camera
processor. It turns merged scene-linear RGB (20 bits a component) into 12-bit
SMPTE ST 2084 codes at one pixel per cycle, with a gain per pixel taken from
a bilinearly interpolated adaptation map and a set of firmware-loaded local
curves. The block `margay_pqe` is hardened as one flat ASAP7 macro with nine
SRAM macros, at 1.25 GHz (800 ps at SS, 0.63 V, 100 C).

Release 3.0 is a low-power revision of the base layers. It has release
2.2's function, STATUS bit 13 (MAP_STALE) included, now in the RTL itself.
Each of the nine memories is clocked through a clock gate of its own, so
its clock runs only in cycles with an access, and a map bank is read only
when a pixel needs a word that the bank does not already hold on its
output. Release 3.0 takes release 2.2's place on the die with the same
ports, pins, pin order, outline, M9 supply pins and latency of 29 cycles,
and no cycle at the ports moves.

Release 2.2 added MAP_STALE to release 2.1 by changing metal and vias
alone, release 2.1 is release 2.0 with 84 groups of spare cells in its base
layers, and release 2.0 is the 1.25 GHz grade of releases 1.0 and 1.1,
which run at 1.0625 GHz (941 ps). Each earlier release is rebuilt from its
own commit.

![Routed layout of release 3.0: memories outlined and named, spare cells in amber, memory clock gates in yellow](doc/layout.png)

## Targets and results

Release 3.0's figures come from its whole sign-off run 040 on the layout of
commit 0202a58 and from the project's own checks on that layout, release
2.2's from its whole sign-off run 030, repeated by the release runs of run
031. Power, IR drop and the memory paths rest on the memories'
typical-only views and stated power, so they are estimates.

| Target | Limit | Release 3.0 | Release 2.2, runs 030 and 031 | Source |
|---|---|---|---|---|
| Setup at SS | slack >= 0 at 800 ps (`func`), 5 ns (`shift`) | +20.2 ps, +242.6 ps (run 040) | +21.7 ps, +223.4 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +20.3 ps (SS), +7.6 ps (FF) (run 040) | +16.3 ps (SS), +5.8 ps (FF) | sign-off `slack` |
| Latency, pixel-in to code-out | exactly 29 cycles | 29 cycles, spread 0 (run 040) | 29 cycles, spread 0 | bench, sign-off `goals` |
| Throughput | >= 1,195 Mpix/s at 800 ps | 1,247.7 Mpix/s (run 040) | 1,247.7 Mpix/s | bench `workload` |
| Function | bit-exact against the model; the locked bench (release 2.2's) on the RTL and the final netlist; `equiv`, `rtl` | 12 runs pass on the RTL and both netlists; `equiv` and `rtl` pass, `rtl` with 694 of 14,941 points on random cycles (run 040) | 12 runs pass on the RTL and both netlists; `equiv`, `rtl` pass | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Map word reuse | the reuse bench on the RTL and the final netlist; a planted fault for each condition that reads a bank again, caught | 13 cases pass on the RTL and the final netlist (run 040); the faults of the address, the beat, the reset and the line end caught (runs 037 and 040); the table access's fault and the two mutants' faults caught by the memory clock check (runs 038 and 040) | (no reuse) | `make reuse-bench`, `make reuse-bench-netlist`, memory clock check, sign-off `faults` |
| Drop-in | ports, pins, pin order, outline and M9 as release 2.2's final DEF (8a4e8b56) | unchanged, 5 of 5 items (run 040) | (metal only against release 2.1: 0 cells added, removed, moved or resized) | sign-off `frozen` |
| Power at TT on the workload | at most 57.0 mW (sign-off `power_mw`) | 50.58 mW, the memories 33.33 mW of it (kit views 13.29, stated figures 20.04) (run 040) | 68.87 mW, the memories 51.51 mW | sign-off `power`, `goals` |
| Power with each memory counted once | report | 30.54 mW with the kit views, 26.05 mW with the stated figures scaled by clock share (run 040) | 48.83 mW with the kit views (run 036), 37.40 mW with the stated figures (run 030) | `make memory-power` |
| Memory clocks | edges per memory as a share of the workload's cycles; map banks at most 5% | map banks 0.45% each, curve banks 71.84%, PQ tables 71.32% (runs 036 and 040) | every cycle (ungated `clk`) | `make memory-clocks` |
| Memory clocks in blanking | every memory's clock idle in vertical blanking with no beat and no table access | idle in all 369 rises, on the RTL and the final netlist (run 040) | (ungated) | `make gating` |
| Repeated curve and PQ addresses | share of pixel reads that repeat the previous read's address, reported | workload: curve banks 90.6% and 90.4%, PQ tables 67.0% to 67.7%; not used (see Status) | | count on the RTL (run 036) |
| Static IR drop per rail | <= 3% | 2.10% (14.7 mV) (run 040) | 2.62% (18.3 mV) | sign-off `ir` |
| SLVT, RVT share of cells | <= 32%, >= 35% of the function's cells | 17.66%, 38.30% (run 040) | 20.12%, 36.95% | `make vt-mix` |
| TT leakage, standard cells | before and after recovery; after at most 83.8 uW plus the added cells' | met: 129.4 uW before, 76.1 uW after (memories 1.16 mW) (run 040); the first layout, 87.9 uW after (run 037) | 123.9 uW before, 83.8 uW after (memories 1.16 mW) | `make leakage` |
| Size, outline | at most 100,000 cells; 167.40 x 83.70 um | 35,356 placed cells, 58.8% of the core (run 040); 167.40 x 83.70 um | 35,680 placed cells, 58.8% of the core | sign-off `size`, `placement`, `frozen` |
| Scan | full scan, every function flop in a chain | 4,785 flops in 9 chains (run 040) | 4,781 flops in 9 chains | `make scan-shift` |
| Spare cells | 84 groups at release 2.1's places; gates within 17 um, flops within 60 um of every function cell | 84 groups; gates within 16.0 um, flops within 43.9 um (run 040) | 84 groups; gates within 16.2 um, flops within 58.3 um | `make spare-check` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 19 of 20 (run 040) | 100% and 100%; 30 of 30, 20 of 20 | sign-off `coverage`, `mutants` |
| DRC, LVS, routing | clean | clean, DRC on 36 of 153 windows (run 040) | clean (DRC on 36 of 153 windows a draw) | sign-off `drc`, `lvs`, `routing` |
| Own checks planted with faults | each caught | 25 of 25 (run 040) | 11 of 11 | sign-off `faults` |
| Clock skew, port skew | reported to the top level | 25.77 ps, 16.08 ps (run 040) | 13.95 ps, 8.96 ps | sign-off `clocks` |
| Hand-off views read back | Liberty within 2 ps of flat timing | pass (run 040) | pass | `make handoff-check` |

## Status

Release 3.0 is commit f631fb5; later commits record runs only. `signoff
run signoff/margay_pqe.toml --release` on it gave SIGNOFF PASS with 31
checks and nothing open, all 25 planted faults caught and the record of
run 040 repeated (run 041). A clean clone of that commit rebuilt release
2.2's final DEF and release 3.0's final DEF and netlist bit for bit with
`make signoff` and `make handoff`, passed the sign-off and every own check
(run 041), and CI passed 8 of 8 checks in 7 min 22 s. Every target of the
release is met: the power goal (50.58 mW against 57.0 mW) and the cells'
leakage after the Vt recovery (76.1 uW against 83.8 uW) among them.

Release 3.0's first layout (commit 7eb2d7c, runs 036 to 038) passed the
sign-off but left the cells leaking 87.9 uW after the Vt recovery, over
the target, and is replaced.
The Vt recovery now puts back only the current round's cells on a path
that falls under its floor, in rounds of 500 (commit 5ecf758), which takes
the cells' leakage after the recovery to 76.1 uW, and a leaf takes no more
spare flops than keep its registers above the recovery's 15 ps floor
(commit 0202a58). The whole sign-off run 040 on that layout gave SIGNOFF
PASS with 30 checks, the record written and all 25 planted faults caught,
and every own check passed on that layout.

Done for release 3.0:
- Release 2.2's change is folded into the RTL, the model, the testbench and
  the four-state reset bench, so the tree's testbench equals the locked
  one. On the folded sources the lock, design and bench checks, coverage
  and mutants passed (30 of 30, 20 of 20), with 66 model tests (run 033).
- Each memory's clock gate is fed from the tree two nets above the nearest
  ungated leaf net (`memory_gate_levels 2`, commit 403446c) and drives its
  memory through a buffer of the leaf buffer's size. The memories then
  arrive with the registers that drive them, -11 to +1 ps from their mean
  at SS and FF, every memory clock pin has 44.9 ps of slew or less, and
  hold repair at the tree inserts 2,038 buffers (run 035). Fed one net
  above the leaf, the gates put the memories 40 to 47 ps behind their
  registers at SS, took 2,766 hold buffers and left the cells leaking
  93.8 uW after the recovery, so that layout was left (run 035).
- The cells' TT leakage after the Vt recovery is 76.1 uW against the
  target of release 2.2's 83.8 uW plus the cells that the change adds
  (run 040), with 6,020 SLVT cells (17.66%) against release 2.2's 6,926.
  With rounds of 3,000 cells the recovery put back every moved cell on a
  path under its floor, earlier rounds' too, and release 3.0's first
  layout kept 7,260 SLVT cells (run 039). `make leakage` now fails above
  83.8 uW, and a planted fault (every fourth LVT cell made SLVT) must fail
  it.
- The first stage of the core reset synchronizer and the inverter in front
  of it are placed beside `rst_n` (commit 5aefcae), and the worst setup
  path of `shift` keeps +242.6 ps (run 040).
- The spare stage puts its 84 groups at release 2.1's places, and the spare
  check passes with every function cell within 16.0 um of a spare gate and
  43.9 um of a spare flop (run 040). With the recovery's new rounds, the
  flat bar of 20 ps on a leaf's setup slack left the bottom left corner
  without a spare flop within 60 um (83.8 um), and a flat bar of 10 ps let
  three flops take the worst setup on the flow's extraction to 9.1 ps,
  which the hand-off check failed (run 039). A leaf now takes no more
  spare flops than keep its registers above 15 ps at 2.4 ps a flop.
- `make release-2.2` rebuilt release 2.2 from its commit against its own
  lock, both of its sign-offs passing and its final DEF bit for bit
  (8a4e8b56, run 032). Release 3.0's drop-in check against that DEF passed
  (run 040).
- Release 2.2's chain from RTL to layout is closed. `make
  release-2.2-proof` proves release 2.2's patched RTL EQUIVALENT to the
  incremental reference in 49 s, and NOT-EQUIVALENT with one gate of the
  reference changed (run 032), and the sign-off's `equiv` proved the ECO
  netlist against that reference (run 030). The direct proof of the
  patched RTL against the ECO netlist stays INCONCLUSIVE on one point
  (`core_rdata[13]`), and is not needed.
- The map word reuse bench and the memory clock check run in CI on the RTL
  and in `make own-checks` on the RTL and the final netlist, and passed on
  both (run 040).

Open, and not hidden by the figures above:
- The curve banks and PQ tables do not reuse a held word. On the workload
  their pixel reads repeat the previous read's address in 90.6% and 90.4%
  (curve) and 67.0% to 67.7% (PQ) of cases, which would take about 9 mW
  more off the kit views. This is not taken in release 3.0, because the
  power target is met without it and because the PQ tables' read address
  is formed in a cycle with only about 84 ps of slack, where a comparison
  in the same cycle costs about three gate levels. A reuse in the curve
  banks alone (about 4 mW), whose address cycle has about 235 ps, is the
  first candidate for a later revision (implementation plan, section
  Release 3.0).
- The clock skew grew from 13.95 to 25.77 ps and the port skew from 8.96
  to 16.08 ps, and the mean register arrival at SS moved from 199.27 to
  193.92 ps on `clk` and from 209.41 to 196.67 ps on `axi_clk` (run 040),
  so the top level must balance its clocks again. Timing closes with it.
  The cause is traced (run 039): each memory clock gate sits beside its
  memory and is fed from a third-level net of the tree, which then runs up
  to about 70 um further and makes whole groups of ungated leaves 18 to
  22 ps later. A tap buffer at each feed halved the spread (18.1 ps at SS
  on the flow's extraction, port skew 6.1 ps), but the spare stage then
  found room for only 59 of the 82 spare flops of `clk`, since a leaf
  takes spare flops only within the block's own spread; that change waits
  for a spare leaf rule that does not depend on the spread.
- Two mutants of the reuse logic survive the locked bench (10 and 101, run
  040). Each only makes the map banks read more often, which no port
  shows. The memory clock check fails on each, and both stand as planted
  faults (`keep_map_word_unread.patch`, `clear_map_word_off_table.patch`).
- The kit's memory views carry clock-pin power, and the sign-off adds the
  specification's stated figures on top whatever the memories do, so its
  power and IR drop count the memories twice. The stated figures
  (20.04 mW) cannot move.
- No grid of spare cells meets the rule that a spare serve a control path
  with 47 ps of slack. The kit's RVT AND2, OR2 and buffer add 43 to 46 ps
  before any wire (`make spare-reach`), so the tightest paths can take
  only an inverting spare close to the net that a fix cuts. The spare
  flops' bound of 60 um is a measured spread, not a derived reach.
- The sign-off's `rtl` check covers 694 of 14,941 compare points, in the
  curve's blend, by 20,000 random cycles rather than proof (run 040). The
  equivalence check of the placed netlist in CI is a full proof.
- The DRC deck samples 36 of the die's 153 windows a draw. The memories
  have no layout in the kit, so the GDS holds them as empty cells.

Release 2.2's own limits (its equivalence reference and the one port of
its views that moved) stay with it in the release notes.

## Releases

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.0 | a126cda | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 011, 012, 013, 025 |
| 1.1 | 6f05d28 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 014, 015, 025 |
| 2.0 | 782ee69 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 016 to 022, 025 |
| 2.1 | baebb12 | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF | 023 to 026 |
| 2.2 | 6cf1367 | SIGNOFF PASS with `--release` for release 2.2 and release 2.1, nothing open; final DEF 8a4e8b56 rebuilt by `make release-2.2` | 027 to 032 |
| 3.0 | f631fb5 | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF (5872c5d0). The first layout, commit 7eb2d7c, missed the cell leakage target and is replaced | 033 to 041 |

Each release hands over the GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, constraints by mode, timing reports at SS and FF, and the
Vt mix and leakage before and after the recovery, with the spare list, the
delays of the spare kinds and the scan chain list. `make handoff` writes
release 3.0's into `build/handoff/`. `make release-1.0` to `make
release-2.2` write the earlier releases' into their own trees under
`build/`. `doc/integration.rst` tells firmware and the top level what
release 3.0 changes and what it keeps, and `doc/release_notes.rst` lists
the views, how each was made and checked, and the known limits.

## Using the repository

You build release 3.0 with `make signoff`. It first rebuilds release 2.2's
layout from its commit and checks its final DEF by SHA-256, because the
drop-in check compares release 3.0 with it, then builds release 3.0's
layout from a clean checkout, runs the whole sign-off and the project's
own checks.

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's properties, the four-state reset check, the testbench with coverage and mutants through the sign-off command, the flow through placement with equivalence and the floorplan check, the early sign-off of the placed design, the clock gating check, the map word reuse bench and the memory clock check on the RTL |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock trees with the memory clock gates, routing, Vt recovery and ECO, GDS, the spare stage and the hand-off views |
| `make signoff` | release 2.2's layout for the drop-in check, release 3.0's layout, the whole sign-off run and `make own-checks` |
| `make release-2.2-layout` | release 2.2's layout alone from its commit, with its SHA-256 check |
| `make release-2.2-proof` | the proof of release 2.2's patched RTL against the incremental reference of its sign-off's `equiv`, and the same with one gate of the reference changed, which must fail |
| `make spare-places` | `flow/spare_places.txt` from release 2.1's spare list, as release 2.2's rebuilt tree holds it |
| `make reuse-bench`, `make reuse-bench-netlist` | the map word reuse bench on the RTL and on the final netlist |
| `make memory-clocks`, `make memory-clocks-netlist` | the memory clock check on the RTL and on the final netlist: each memory's clock pulses against the accesses that the model needs, on the 12 runs of the locked bench and on the reuse bench, with each memory's share of the workload's cycles |
| `make handoff` | release 3.0's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, reports, spare and scan chain lists) in `build/handoff/` |
| `make handoff-check` | the hand-off views read back as the integrator reads them, against the layout and the last sign-off run's parasitics |
| `make spare-check` | the spare cells of the final layout against the spare list, with the distance map |
| `make spare-reach`, `make spare-timing` | the reach of each spare kind on the tightest control paths, and the delays of the spare kinds at SS and FF |
| `make memory-power` | the last whole sign-off run's power with each memory counted once |
| `make release-1.0`, `make release-1.1`, `make release-2.0`, `make release-2.1`, `make release-2.2` | the earlier releases from their commits against their own locks: layout, sign-off, own checks and hand-off views, and their final DEFs against the recorded ones |
| `make bench`, `make function` | the testbench alone through the sign-off command, and with coverage and mutants |
| `make bench-runs` | the testbench runs in Verilator, or those named in `RUNS` (for example `RUNS="smoke resets"`) |
| `make own-checks` | the project's own checks on the final layout, the reuse bench and the memory clock check on the RTL and the final netlist, and the memory power |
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
| `flow/` | floorplan, pin file, power grid, scan, placement, clock tree, routing, Vt recovery, ECO, spare and GDS stages, and the spare group places |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `scripts/` | the project's own checks (Vt mix, leakage, floorplan, scan chains, flops behind the clock gates, gating power, hand-off views, spare cells), the spare places, reach and delays, the memory power, the endpoint table and the rebuild of earlier releases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
