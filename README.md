# Margay-PQE

Margay-PQE is a PQ HDR encoder with local tone adaptation for a cinema camera
processor. It turns merged scene-linear RGB (20 bits a component) into 12-bit
SMPTE ST 2084 codes at one pixel per cycle, with a gain per pixel taken from
a bilinearly interpolated adaptation map and a set of firmware-loaded local
curves. The block `margay_pqe` is hardened as one flat ASAP7 macro with nine
SRAM macros, at 1.25 GHz (800 ps at SS, 0.63 V, 100 C).

Release 3.1 is a layout revision of release 3.0, with the same RTL,
function, bench, ports, pins, pin order, outline, M9 supply pins and
latency of 29 cycles. Its 84 groups of spare cells go into the layout
before the clock tree, so each spare flop is a sink of an ungated leaf that
the tree builds and balances, and the memories' clock gates are fed from a
branch of the tree of their own at its root. The clock tree is as tight as
release 2.2's again. The sign-off reports a clock skew of 11.57 ps and a
port skew of 5.77 ps (run 045), against release 2.2's 13.95 and 8.96 ps.

Release 3.0 is the low-power revision of the base layers, with release
2.2's function, STATUS bit 13 (MAP_STALE) included. Each of its nine
memories is clocked through a clock gate of its own, only in cycles with an
access, and a map bank is read only when a pixel needs a word that the
bank does not already hold on its output.

Release 2.2 added MAP_STALE to release 2.1 by changing metal and vias
alone, release 2.1 is release 2.0 with 84 groups of spare cells in its base
layers, and release 2.0 is the 1.25 GHz grade of releases 1.0 and 1.1,
which run at 1.0625 GHz (941 ps). Each earlier release is rebuilt from its
own commit.

![Routed layout of release 3.1: memories outlined and named, spare cells in amber, memory clock gates in yellow, the memory clock branch in cyan](doc/layout.png)

## Targets and results

Release 3.1's figures come from its whole sign-off run 045 on the layout of
commit 0295867 and from the flow's reports and the project's own checks on
that layout (`make own-checks`, recorded with run 045), release 3.0's from
its whole sign-off run 040 on the layout of commit 0202a58 and the own
checks on it. Where a figure rests on the RTL alone, release 3.1 reads
"same RTL" and release 3.0's figure holds for it. Power, IR drop and the memory paths rest on the memories'
typical-only views and stated power, so they are estimates.

| Target | Limit | Release 3.1 | Release 3.0 | Source |
|---|---|---|---|---|
| Setup at SS | slack >= 0 at 800 ps (`func`), 5 ns (`shift`) | +20.9 ps, +244.5 ps (run 045) | +20.2 ps, +242.6 ps (run 040) | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +20.4 ps (SS), +6.4 ps (FF) (run 045) | +20.3 ps (SS), +7.6 ps (FF) (run 040) | sign-off `slack` |
| Latency, pixel-in to code-out | exactly 29 cycles | 29 cycles (run 045) | 29 cycles, spread 0 (run 040) | bench, sign-off `goals` |
| Throughput | >= 1,195 Mpix/s at 800 ps | 1,247.7 Mpix/s (run 045) | 1,247.7 Mpix/s (run 040) | bench `workload` |
| Function | bit-exact against the model; the locked bench (release 2.2's) on the RTL and the final netlist; `equiv`, `rtl` | 12 runs pass on the RTL and both netlists; `equiv` and `rtl` pass, `rtl` with 696 of 14,941 points on random cycles (run 045) | 12 runs pass on the RTL and both netlists; `equiv` and `rtl` pass, `rtl` with 694 of 14,941 points on random cycles (run 040) | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Map word reuse | the reuse bench on the RTL and the final netlist; a planted fault for each condition that reads a bank again, caught | 13 cases pass on the RTL and the final netlist; the planted faults caught (run 045) | 13 cases pass on the RTL and the final netlist (run 040); the faults of the address, the beat, the reset and the line end caught (runs 037 and 040); the table access's fault and the two mutants' faults caught by the memory clock check (runs 038 and 040) | `make reuse-bench`, `make reuse-bench-netlist`, memory clock check, sign-off `faults` |
| Drop-in | ports, pins, pin order, outline and M9 as the previous release's final DEF: release 3.0's (5872c5d0) for release 3.1, release 2.2's (8a4e8b56) for release 3.0 | unchanged against release 3.0's final DEF, 5 of 5 items (run 046) | unchanged, 5 of 5 items (run 040) | sign-off `frozen` |
| Power at TT on the workload | at most 57.0 mW (sign-off `power_mw`) | 51.06 mW, the memories 33.33 mW and the clock tree 3.41 mW of it (run 045) | 50.58 mW, the memories 33.33 mW (kit views 13.29, stated figures 20.04) and the clock tree 2.88 mW of it (run 040) | sign-off `power`, `goals` |
| Power with each memory counted once | report | 31.02 mW with the kit views, 26.52 mW with the stated figures scaled by clock share (run 045) | 30.54 mW with the kit views, 26.05 mW with the stated figures scaled by clock share (run 040) | `make memory-power` |
| Memory clocks | edges per memory as a share of the workload's cycles; map banks at most 5% | map banks 0.45% each, curve banks 71.84%, PQ tables 71.32%, on the RTL and the final netlist (run 045) | map banks 0.45% each, curve banks 71.84%, PQ tables 71.32% (runs 036 and 040) | `make memory-clocks` |
| Memory clocks in blanking | every memory's clock idle in vertical blanking with no beat and no table access | idle in all 369 rises, on the RTL and the final netlist (run 045) | idle in all 369 rises, on the RTL and the final netlist (run 040) | `make gating` |
| Memory clock arrival | at FF no memory clock pin later than its earliest driving register; at SS at most 10 ps after their mean; every memory clock pin within the 60 ps clock slew limit | 11.64 to 19.74 ps ahead of the earliest driver at FF, 31.91 to 36.63 ps ahead of the mean at SS, slew at most 27.75 ps, on the sign-off's parasitics (run 045) | fails on release 3.0's sign-off parasitics (run 040): `u_pq_b` 1.18 ps after its earliest driver at FF | `make memory-arrival` |
| Repeated curve and PQ addresses | share of pixel reads that repeat the previous read's address, reported | same RTL | workload: curve banks 90.6% and 90.4%, PQ tables 67.0% to 67.7%; not used (see Status) | count on the RTL (run 036) |
| Static IR drop per rail | <= 3% | 2.10% (14.7 mV) on VDD, 1.57% on VSS (run 045) | 2.10% (14.7 mV) (run 040) | sign-off `ir` |
| SLVT, RVT share of cells | <= 32%, >= 35% of the function's cells | 16.71%, 38.23% of 34,231 (run 045) | 17.66%, 38.30% of 34,096 (run 040) | `make vt-mix` |
| TT leakage, standard cells | before and after recovery; after at most 83.8 uW plus the added cells' | met: 117.7 uW before, 71.4 uW after (run 045) | met: 129.4 uW before, 76.1 uW after (memories 1.16 mW) (run 040) | `make leakage` |
| Size, outline | at most 100,000 cells; 167.40 x 83.70 um | 35,491 placed cells (34,231 function, 1,260 spare), 58.9% of the core (run 045); 167.40 x 83.70 um | 35,356 placed cells, 58.8% of the core (run 040); 167.40 x 83.70 um | sign-off `size`, `placement`, `frozen` |
| Scan | full scan, every function flop in a chain | 4,785 flops in 9 chains, no spare flop among them; shift passes on every chain (run 045) | 4,785 flops in 9 chains (run 040) | scan chain list, `make scan-shift` |
| Spare cells | 84 groups at release 2.1's places with committed clock domains, middles within 2 um of the places; gates and flops within 17 um of every function cell (release 3.0: flops within 60 um); every spare flop a sink of an ungated leaf, built by the tree | 84 groups, middles within 0.93 um; gates within 16.39 um, flops within 14.53 um; 84 flops on 35 ungated leaves (run 045) | 84 groups; gates within 16.0 um, flops within 43.9 um (run 040); fails the committed places, its flops up to 185.5 um from their groups | `make spare-check` |
| Clock skew | at most 13.95 ps (release 2.2's) from release 3.1 on | 11.57 ps (run 045) | 25.77 ps (run 040), reported only | sign-off `clocks`, `goals` |
| Port skew | at most 8.96 ps (release 2.2's) from release 3.1 on | 5.77 ps; `clk` 5.76, 5.77, 4.77 ps at SS, TT, FF (run 045) | 16.08 ps (run 040), reported only | sign-off `clocks`, `goals` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 19 of 20 (run 045) | 100% and 100%; 29 of 30, 19 of 20 (run 040) | sign-off `coverage`, `mutants` |
| DRC, LVS, routing | clean | clean, DRC on a sample of windows as in release 3.0 (run 045) | clean, DRC on 36 of 153 windows (run 040) | sign-off `drc`, `lvs`, `routing` |
| Own checks planted with faults | each caught | 28 of 28 (run 046) | 25 of 25 (run 040) | sign-off `faults` |
| Hand-off views read back | Liberty within 2 ps of flat timing | pass (run 045) | pass (run 040) | `make handoff-check` |

## Status

Release 3.1 is commit 4dc377c; later commits record runs only. `signoff
run signoff/margay_pqe.toml --release` on it gave SIGNOFF PASS with 31
checks and nothing open, all 28 planted faults caught, the drop-in items
unchanged against release 3.0's final DEF and the record of run 045
repeated (run 046). A clean clone of that commit rebuilt release 3.0's
final DEF and release 3.1's final DEF and netlist bit for bit with `make
signoff` and `make handoff`, passed the sign-off and every own check (run
046), and CI passed 8 of 8 checks in 7 min 22 s. Every target of the
release is met, the clock skew and port skew goals among them.

The whole sign-off run 045 with `--record` on the layout of commit 0295867
gave SIGNOFF PASS with 30 checks, the record written and all 27 planted
faults caught. The layout kept release 3.0's ports, pins, pin order,
outline and M9 (5 of 5 items, compared in that run with release 3.0's
routed layout before its spare stage, and in run 046 with its final DEF),
and it met all 9 goals, the power (51.06 mW
against 57.0 mW) and the clock and port skew of release 2.2's tree (11.57
and 5.77 ps against 13.95 and 8.96 ps) among them. The spare check and the
memory arrival check passed on that layout, and so did every other own
check (`make own-checks`, recorded with run 045).
`make release-3.0` rebuilt release 3.0 from commit f631fb5 against its own
lock, with release 2.2's final DEF inside and release 3.0's final DEF and
netlist bit for bit (5872c5d0, bd050f48), and its sign-off and every own
check passed (run 042).

Done for release 3.1:
- The 84 spare groups go into the layout right after global placement, at
  release 2.1's places, each with its clock domain committed beside its
  place in `flow/spare_places.txt` (82 on `clk`, groups 70 and 80 on
  `axi_clk`). Every group's middle lies within 0.93 um of its place and its
  flop in the next row. The 1,260 spare cells cost 1.2 ps of placement
  slack and one point of utilization and moved no congestion, and the scan
  stitch leaves the spare flops out by name (run 043). The post-route spare
  stage and its leaf-room rules are gone, and the final layout is the
  flow's own (`build/flow/final.def`).
- Each spare flop is a sink of an ungated leaf of its domain, built and
  balanced by the tree with the registers (84 flops on 35 leaves, run 045).
  Every function cell lies within 16.39 um of a spare gate of each kind and
  14.53 um of a spare flop, and the spare check's flop bound falls from 60
  to 17 um. The spare list is written when the groups are placed, and only
  the flops' clock nets are filled in after the tree, so the spare check
  holds the layout to it and each group's middle to its committed place.
  Release 3.0's layout fails that check, because its flops sat up to
  185.5 um from their groups.
- The memory clock gates are fed from a branch of their own at the root of
  `clk`, built by the tree builder, with BUFx12f buffers, and the register
  tree is built with a skew bound of 15 ps (run 044). The ungated leaves
  then spread over 3.8 ps at SS on the placement's estimate, against
  22.1 ps in release 3.0. Left on `clk` and balanced by the builder, the
  gates put all nine memories (or seven with the 15 ps bound) after their
  earliest driver at FF, and with BUFx4 at the memories the branch left
  65 ps of slew.
- The clock tree meets release 2.2's figures, with a clock skew of 11.57 ps
  and a port skew of 5.77 ps (run 045). On the flow's extraction the `clk` sinks spread
  over 10.39, 11.58 and 11.35 ps at SS, TT and FF with a port skew of 5.16,
  6.02 and 5.39 ps (release 3.0: 28.2 and 19.0 ps, port skew 13.5 and
  12.8 ps at SS and FF, run 039). `make clock-figures` writes these with
  the layout.
- `make memory-arrival` times every memory's clock pin against the
  registers that drive it at SS, TT and FF. On release 3.1 every memory is
  11.6 to 19.7 ps ahead of its earliest driver at FF and 31.9 to 36.6 ps
  ahead of their mean at SS, with 27.8 ps of slew at most and 26.4 to
  36.0 ps of hold at its inputs after repair at FF (run 045). Release 3.0
  fails it, and so does a planted fault that slows `u_pq_r`'s clock buffer.
- The Vt recovery leaves 5,720 SLVT cells (16.71%) and the cells leaking
  71.4 uW at TT (117.7 uW before it), under the ceiling of 83.8 uW, with
  2,697 hold buffers against release 3.0's 2,580 (run 045).

Open, and not hidden by the figures above:
- The memories lead the mean of the registers that drive them by 31.9 to
  36.6 ps at SS. The delay step that could take the lead back, a buffer
  ahead of the branch, adds about 14 ps at FF, which would leave a memory
  less than 5 ps ahead of its earliest driver there, so none is added.
  Their read and input paths have over 300 ps of setup slack at SS (run
  040), so the lead costs nothing measurable, but the memories are not
  centred.
- The mean register arrival at SS is 22.8 ps later than release 3.0's on
  `clk` and 27.9 ps later on `axi_clk` (run 045), so the top level must
  balance its clocks again, as it had to for release 3.0.
- The clock tree draws 3.41 mW at TT on the workload against release 3.0's
  2.88 mW (run 045), 0.53 mW more.
- The curve banks and PQ tables do not reuse a held word. On the workload
  their pixel reads repeat the previous read's address in 90.6% and 90.4%
  (curve) and 67.0% to 67.7% (PQ) of cases, which would take about 9 mW
  more off the kit views. This is not taken, because the power target is
  met without it and because the PQ tables' read address is formed in a
  cycle with only about 84 ps of slack, where a comparison in the same
  cycle costs about three gate levels. A reuse in the curve banks alone
  (about 4 mW), whose address cycle has about 235 ps, is the first
  candidate for a later revision (implementation plan, section Release
  3.0).
- Two mutants of the reuse logic survive the locked bench (10 and 101, runs
  040 and 045). Each only makes the map banks read more often, which no
  port shows. The memory clock check fails on each, and both stand as
  planted faults (`keep_map_word_unread.patch`,
  `clear_map_word_off_table.patch`).
- The kit's memory views carry clock-pin power, and the sign-off adds the
  specification's stated figures on top whatever the memories do, so its
  power and IR drop count the memories twice. The stated figures
  (20.04 mW) cannot move.
- No grid of spare cells meets the rule that a spare serve a control path
  with 47 ps of slack. The kit's RVT AND2, OR2 and buffer add 43 to 46 ps
  before any wire (`make spare-reach`), so the tightest paths can take
  only an inverting spare close to the net that a fix cuts. The spare
  check's bound of 17 um, for the flops now as for the gates, is not a
  reach derived from timing.
- The sign-off's `rtl` check covers 696 of 14,941 compare points, in the
  curve's blend, by 20,000 random cycles rather than proof (run 045). The
  equivalence check of the placed netlist in CI is a full proof.
- The DRC deck samples a part of the die's windows a draw (36 of 153 in
  run 040). The memories have no layout in the kit, so the GDS holds them
  as empty cells.

Release 2.2's own limits (its equivalence reference and the one port of
its views that moved) and release 3.0's first layout, which missed the
cell leakage target, stay with those releases in the release notes.

## Releases

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.0 | a126cda | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 011, 012, 013, 025 |
| 1.1 | 6f05d28 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 014, 015, 025 |
| 2.0 | 782ee69 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 016 to 022, 025 |
| 2.1 | baebb12 | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF | 023 to 026 |
| 2.2 | 6cf1367 | SIGNOFF PASS with `--release` for release 2.2 and release 2.1, nothing open; final DEF 8a4e8b56 rebuilt by `make release-2.2` | 027 to 032 |
| 3.0 | f631fb5 | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF (5872c5d0), which `make release-3.0` rebuilds bit for bit (run 042). The first layout, commit 7eb2d7c, missed the cell leakage target and is replaced | 033 to 041 |
| 3.1 | 4dc377c | SIGNOFF PASS with `--release`, nothing open, the skew goals met (11.57 and 5.77 ps); clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF (94ee1259) | 042 to 046 |

Each release hands over the GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, constraints by mode, timing reports at SS and FF, and the
Vt mix and leakage before and after the recovery, with the spare list, the
delays of the spare kinds and the scan chain list. `make handoff` writes
release 3.1's into `build/handoff/`. `make release-1.0` to `make
release-3.0` write the earlier releases' into their own trees under
`build/`. `doc/integration.rst` tells firmware and the top level what
release 3.1 changes and what it keeps, and `doc/release_notes.rst` lists
the views, how each was made and checked, and the known limits.

## Using the repository

You build release 3.1 with `make signoff`. It first rebuilds release 3.0's
layout from its commit (`make release-3.0-layout`) and checks its final
DEF by SHA-256 (5872c5d0...), because the drop-in check compares release
3.1 with it, then builds release 3.1's layout from a clean checkout, runs
the whole sign-off and the project's own checks.

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's properties, the four-state reset check, the testbench with coverage and mutants through the sign-off command, the flow through placement with equivalence and the floorplan check, the early sign-off of the placed design, the clock gating check, the map word reuse bench and the memory clock check on the RTL |
| `make layout` | synthesis, floorplan, power grid, scan swap, global placement, the spare groups at their committed places, scan stitch, detailed placement, clock trees with the memory clock branch and the spare flops, routing, Vt recovery and ECO, GDS, the clock figures and the hand-off views |
| `make signoff` | release 3.0's layout for the drop-in check, release 3.1's layout, the whole sign-off run and `make own-checks` |
| `make release-3.0-layout`, `make release-2.2-layout` | release 3.0's or release 2.2's layout alone from its commit, with its SHA-256 check |
| `make release-2.2-proof` | the proof of release 2.2's patched RTL against the incremental reference of its sign-off's `equiv`, and the same with one gate of the reference changed, which must fail |
| `make spare-places` | `flow/spare_places.txt`, each group's place and clock domain, from release 2.1's spare list, as release 2.2's rebuilt tree holds it |
| `make clock-figures` | the spread and port skew of each clock on the flow's extraction of the final layout, at SS, TT and FF |
| `make reuse-bench`, `make reuse-bench-netlist` | the map word reuse bench on the RTL and on the final netlist |
| `make memory-clocks`, `make memory-clocks-netlist` | the memory clock check on the RTL and on the final netlist: each memory's clock pulses against the accesses that the model needs, on the 12 runs of the locked bench and on the reuse bench, with each memory's share of the workload's cycles |
| `make memory-arrival` | each memory's clock pin against the registers that drive its pins, at SS, TT and FF on the final netlist and the last whole sign-off run's parasitics (or those in `MEMARRIVAL_PARASITICS`), with the clock slew and the hold at the memory inputs |
| `make handoff` | release 3.1's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, reports, spare and scan chain lists) in `build/handoff/` |
| `make handoff-check` | the hand-off views read back as the integrator reads them, against the layout and the last sign-off run's parasitics |
| `make spare-check` | the spare cells of the final layout against the spare list and the committed places and domains, with the distance map |
| `make spare-reach`, `make spare-timing` | the reach of each spare kind on the tightest control paths, and the delays of the spare kinds at SS and FF |
| `make memory-power` | the last whole sign-off run's power with each memory counted once |
| `make release-1.0`, `make release-1.1`, `make release-2.0`, `make release-2.1`, `make release-2.2`, `make release-3.0` | the earlier releases from their commits against their own locks: layout, sign-off, own checks and hand-off views, and their final DEFs against the recorded ones |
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
| `flow/` | floorplan, pin file, power grid, spare groups, scan, placement, clock tree, routing, Vt recovery, ECO and GDS stages, the clock figures, and the spare group places and domains |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `scripts/` | the project's own checks (Vt mix, leakage, floorplan, scan chains, flops behind the clock gates, gating power, memory clock arrival, hand-off views, spare cells), the spare places, reach and delays, the memory power, the endpoint table and the rebuild of earlier releases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
