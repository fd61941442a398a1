# Margay-PQE

Margay-PQE is a PQ HDR encoder with local tone adaptation for a cinema camera
processor. It turns merged scene-linear RGB (20 bits a component) into 12-bit
SMPTE ST 2084 codes at one pixel per cycle, with a gain per pixel taken from
a bilinearly interpolated adaptation map and a set of firmware-loaded local
curves. The block `margay_pqe` is hardened as one flat ASAP7 macro with nine
SRAM macros, at 1.25 GHz (800 ps at SS, 0.63 V, 100 C).

Release 4.1 mends two faults of release 4.0 and drops into its place, with
the same outline (153.90 x 76.95 um), pins, M9 supply straps and ports. No
ready of the block is 1 in the cycle before the first edge of its domain's
reset any more: `map_ready` and the AXI `awready`, `wready` and `arready`
each pass a gate after their register that holds them at 0 while the
domain's reset synchronizer output is high, so no beat or request is taken
at an edge in reset. The sign-off's shift mode now leaves `scan_en` free and
times its switching into the scan flops and clock gates at the 5 ns shift
clock, where no mode timed it before. Firmware sees release 4.0, apart from
the readys at reset (`doc/interface.rst`, section Resets).

Release 4.0 is release 3.1 in an outline 15% smaller. Release 3.1 is a
layout revision of release 3.0 with its spare cells built into the clock
tree and the memories' clock gates fed from a branch of their own. Release
3.0 is the low-power revision of the base layers, with each memory clocked
through a clock gate of its own. Release 2.2 added MAP_STALE to release 2.1
by changing metal and vias alone, release 2.1 is release 2.0 with spare
cells in its base layers, and release 2.0 is the 1.25 GHz grade of releases
1.0 and 1.1, which run at 1.0625 GHz (941 ps). Each earlier release is
rebuilt from its own commit.

![Routed layout of release 4.1: memories outlined and named, spare cells in amber, memory clock gates in yellow, the memory clock branch in cyan, and the signal pins on their edges coloured by interface](doc/layout.png)

## Targets and results

Release 4.1's figures come from its whole sign-off run 053 on the layout of
commit b07044a and from the flow's reports and the project's own checks on
that layout (run 053), release 4.0's from its whole sign-off run 050 and the
own checks of runs 049 and 050. Power, IR drop and the memory paths rest on
the memories' typical-only views and stated power, so they are estimates.

| Target | Limit | Release 4.1 | Release 4.0 | Source |
|---|---|---|---|---|
| Readys at reset | no port takes a transfer while the logic behind it is in reset; no ready is 1 in the cycle before the first edge in reset | the locked bench's checks pass in all 12 runs on the RTL and both netlists (run 053) | `map_ready` and the AXI readys 1 in that cycle: the `resets` run fails (run 052) | sign-off `bench`, `gatesim` |
| `scan_en` switching | timed for setup and hold at the shift clock against its 470 ps budget | +3,072 ps of setup at SS, +31.2 ps of hold at FF into the scan flops (run 053) | not timed in any sign-off mode | sign-off `slack` (`shift`), hand-off reports |
| Outline | 2:1, long axis east-west; at most 11,910 um2 (`die_area_um2`) | 153.90 x 76.95 um, 11,842.6 um2 (run 053) | the same (run 050) | sign-off `goals`, floorplan check |
| Starting utilization | 53% (requirement 9) | missed: 65.0%, by the smaller outline (run 053); listed in `signoff/pending` | missed: 64.9% (run 048) | floorplan check |
| Setup at SS | slack >= 0 at 800 ps (`func`), 5 ns (`shift`) | +21.9 ps, +240.3 ps (run 053) | +20.5 ps, +242.8 ps (run 050) | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +17.5 ps (SS), +5.4 ps (FF) (run 053) | +20.3 ps (SS), +7.2 ps (FF) (run 050) | sign-off `slack` |
| Latency, pixel-in to code-out | exactly 29 cycles | 29 cycles (run 053) | 29 cycles (run 050) | bench, sign-off `goals` |
| Throughput | >= 1,195 Mpix/s at 800 ps | 1,247.7 Mpix/s (run 053) | 1,247.7 Mpix/s (run 050) | bench `workload` |
| Function | bit-exact against the model; the locked bench on the RTL and the final netlist; `equiv`, `rtl` | 12 runs pass on the RTL and both netlists; `equiv` and `rtl` pass, `rtl` with 692 of 14,941 points on random cycles (run 053) | 12 runs pass on release 4.0's bench; `rtl` with 695 points on random cycles (run 050) | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Map word reuse | the reuse bench on the RTL and the final netlist; the planted faults caught | 13 cases pass on the RTL and the final netlist; the planted faults caught (run 053) | the same (runs 049, 050) | `make reuse-bench`, `make reuse-bench-netlist`, sign-off `faults` |
| Drop-in for release 4.0 | release 4.0's ports, pins, pin order, outline and M9 against its final DEF (9871176a), rebuilt from its commit | 0 changes in 5 of 5 items (run 053) | ports and pin order as release 3.1's (run 050) | sign-off `frozen` |
| Power at TT on the workload | at most 57.0 mW (sign-off `power_mw`) | 51.11 mW, the memories 33.34 mW and the clock tree 3.34 mW of it (run 053) | 51.10 mW, 33.34 and 3.42 mW (run 050) | sign-off `power`, `goals` |
| Power with each memory counted once | report | 31.07 mW with the kit views, 26.56 mW with the stated figures scaled by clock share (run 053) | 31.06 mW with the kit views, 26.56 mW with the stated figures scaled by clock share (run 050) | `make memory-power` |
| Memory clocks | edges per memory as a share of the workload's cycles; map banks at most 5% | map banks 0.45% each, curve banks 71.84%, PQ tables 71.32%, on the RTL and the final netlist (run 053) | the same (run 049) | `make memory-clocks` |
| Memory clocks in blanking | every memory's clock idle in vertical blanking with no beat and no table access | idle in all 369 rises, on the RTL and the final netlist (run 053) | idle (run 049) | `make gating` |
| Memory clock arrival | at FF no memory clock pin later than its earliest driving register; at SS at most 10 ps after their mean; slew within 60 ps | 1.34 to 12.27 ps ahead of the earliest driver at FF, 9.51 to 23.38 ps ahead of the mean at SS, slew at most 27.30 ps, on the sign-off's parasitics (run 053) | 6.58 to 17.58 ps ahead at FF, 20.44 to 30.29 ps ahead of the mean at SS, slew at most 27.58 ps (run 050) | `make memory-arrival` |
| Static IR drop per rail | <= 3%, with the feed points derived from the outline | 2.50% (17.5 mV) on VDD, 1.04% on VSS (run 053) | 2.50% on VDD, 1.04% on VSS (run 050) | sign-off `ir` |
| SLVT, RVT share of cells | <= 32%, >= 35% of the function's cells | 16.02%, 38.64% of 34,701 (run 053) | 15.92%, 38.62% of 34,691 (run 049) | `make vt-mix` |
| TT leakage, standard cells | before and after recovery; after at most 83.8 uW | met: 130.3 uW before, 72.2 uW after (run 053) | met: 133.4 uW before, 72.0 uW after (run 049) | `make leakage` |
| Size | at most 100,000 cells | 35,601 placed cells (34,701 function, 900 spare) (run 053) | 35,591 (34,691 function, 900 spare) (run 049) | sign-off `size`, `placement` |
| Scan | full scan, every function flop in a chain | 4,785 flops in 9 chains, no spare flop among them; shift passes on every chain (run 053) | the same (run 049) | scan chain list, `make scan-shift` |
| Spare cells | groups at committed places with committed clock domains, middles within 2 um of the places; gates and flops within 17 um of every function cell; every spare flop a sink of an ungated leaf | 60 groups at release 4.0's places (3 on `axi_clk`); gates within 15.04 um, flops within 13.28 um (run 053) | 60 groups; gates within 15.20 um, flops within 13.28 um (run 049) | `make spare-check` |
| Clock skew | at most 13.95 ps | 13.05 ps (run 053) | 12.08 ps (run 050) | sign-off `clocks`, `goals` |
| Port skew | at most 8.96 ps | 6.82 ps, from the scan flops behind `scan_en` in shift mode at FF; `func` 5.14, 5.76, 5.77 ps at SS, TT, FF (run 053) | 6.39 ps (run 050) | sign-off `clocks`, `goals` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 29 of 30, 19 of 20 (run 053) | the same (run 050) | sign-off `coverage`, `mutants` |
| DRC, LVS, routing | clean | clean, DRC on 36 of the die's 128 windows (run 053) | clean, DRC on 36 of 128 windows (run 050) | sign-off `drc`, `lvs`, `routing` |
| Own checks planted with faults | each caught | 30 of 30 (run 053) | 30 of 30 (run 050) | sign-off `faults` |
| Hand-off views read back | Liberty within 2 ps of flat timing | pass (run 053) | pass (run 050) | `make handoff-check` |

## Status

The whole sign-off run 053 with `--record` on release 4.1's layout (commit
b07044a) gave SIGNOFF PASS with 30 checks, the record written and all 30
planted faults caught. The layout keeps release 4.0's ports, pins, pin
order, outline and M9 (5 of 5 items against release 4.0's final DEF,
rebuilt from commit 3b37d0f in run 052) and met all 9 goals. The locked
bench, which now checks the readys into the first edge in reset, passes
on the RTL and on both netlists. The shift mode times `scan_en`, and its
worst paths from that port have +3,072 ps of setup at SS and +31.2 ps of
hold at FF on the hand-off netlist and parasitics. Every own check passed
on that layout (run 053). Release 4.1 is commit b322ee2, and later commits
change documents and run records only. `signoff run
signoff/margay_pqe.toml --release` on it gave SIGNOFF PASS with 31 checks
and the record of run 053 repeated, and a clean clone of it rebuilt
release 4.0's final DEF and release 4.1's final DEF and netlist bit for
bit with `make signoff` and `make handoff` and passed every own check
(run 054). The one target that release 4.1 misses is the 53% starting
utilization, by design (below).

Done for release 4.1:
- Each ready leaves its register through a gate with its domain's
  synchronized reset, so it is 0 from the cycle before the first edge in
  reset. The locked bench's run `resets` failed on release 4.0's RTL at
  three core resets and two AXI resets, and passes now (runs 052, 053).
  The interface, the plan's port budgets and the integration notes say
  that these four outputs are gated after their register, and their
  output paths, which now also start at the synchronizer's output stage,
  meet the budgets with +97.2 ps (`map_ready`) and at least +411 ps (AXI)
  of setup at SS on the hand-off netlist (run 053).
- The shift mode's constraints leave `scan_en` free, so the sign-off times
  the shift, capture and `scan_en` paths together at 5 ns. The layout
  flow keeps its setup false path from `scan_en`, whose comment says that
  the shift mode times those paths. The hand-off reports of the shift mode
  list the paths from `scan_en` at SS and FF.
- Synthesis now gives each clock the layout's mean register arrival. With
  the gate after `map_ready`, the synthesis estimate, which counted the
  port budgets from the clock's source, took the ready's path as missed by
  24 ps and built a slower datapath, whose layout leaked 82.0 uW after the
  recovery (run 053, first layout). With the latency the datapath comes out
  as in release 4.0, and the cells leak 72.2 uW.
- The `clk` tree came out with 7 levels, as in release 3.1, where
  release 4.0's had 8, and reaches the registers 28.7 ps earlier at SS
  (208.71 against 237.41 ps, run 053).
- `make signoff` rebuilds release 4.0's layout from its commit (`make
  release-4.0-layout`) and checks its SHA-256, of which runs 050 and 051
  recorded the first eight digits and run 052 the whole sum.
- A review of the changes found that a write of which only AW or only W
  was taken before an AXI reset is dropped, and that the block would pair
  its other half, offered after the reset, with the next write. The
  interface and the integration notes state it and the master's duty
  (design review, finding V1). No committed test offers that half.

Open, and not hidden by the figures above:
- The starting utilization is 65.0% against requirement 9's 53%, because
  the cells, taps and memories (7,698 um2) must fit into the outline of at
  most 11,910 um2 that the processor gives. It stands in `signoff/pending`
  as the project's row `floorplan:start_utilization`.
- The clock skew is 13.05 ps against the goal of 13.95 ps, closer than
  release 4.0's 12.08 ps, and the hold slack at FF is 5.4 ps against 7.2 ps
  (run 053). The tree was built anew with the new netlist, and the causes
  were not split up.
- The memories still lead their drivers' mean at SS, by 9.5 to 23.4 ps
  (run 053), so they are not centred on them.
- The curve banks and PQ tables do not reuse a held word (about 9 mW on
  the kit views), as in release 3.1: the power target is met without it.
- Two mutants of the reuse logic survive the locked bench (10 and 99, the
  latter numbered 101 before the RTL changed). Each only makes the map
  banks read more often, which no port shows. The memory clock check fails
  on each, and both stand as planted faults.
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
| 4.0 | 3b37d0f | SIGNOFF PASS with `--release`, nothing open but the project's own row for the 53% starting utilization, missed by design (64.9%); the outline goal met (11,843 of 11,910 um2), clock skew 12.08 ps and port skew 6.39 ps; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF (9871176a), which `make release-4.0-layout` rebuilds bit for bit (run 052) | 047 to 051 |
| 4.1 | b322ee2 | SIGNOFF PASS with `--release`, nothing open but the project's own row for the 53% starting utilization, missed by design (65.0%); a drop-in for release 4.0 (ports, pins, pin order, outline and M9 unchanged), clock skew 13.05 ps and port skew 6.82 ps; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF (ab101932) | 052 to 054 |

Release 4.1 is a new layout and needs no ECO. The ECO scripts and patches
of release 1.1 (commit 6f05d28) and of release 2.2's metal-only fix (commit
6cf1367) run at those commits, where `make release-1.1` and `make
release-2.2` take them from git history. The present tree holds release
2.2's patches folded into its sources, and neither make nor CI runs an ECO
script of an earlier release.

Each release hands over the GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, constraints by mode, timing reports at SS and FF, and the
Vt mix and leakage before and after the recovery, with the spare list, the
delays of the spare kinds and the scan chain list. `make handoff` writes
release 4.1's into `build/handoff/`. `make release-1.0` to `make
release-3.1` write the earlier releases' into their own trees under
`build/`, and `make release-4.0-layout` release 4.0's layout. `doc/integration.rst` tells firmware and the top level what
release 4.1 changes and what it keeps, with the pin table and the supply
pattern, and `doc/release_notes.rst` lists the views, how each was made and
checked, and the known limits.

## Using the repository

You build release 4.1 with `make signoff`. It first rebuilds release 4.0's
layout from its commit (`make release-4.0-layout`) and checks its final
DEF by SHA-256 (9871176a...), because the drop-in comparison keeps its
ports, pins, outline and M9, then builds release 4.1's layout from a clean
checkout, runs the whole sign-off and the project's own checks.

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's properties, the four-state reset check, the testbench with coverage and mutants through the sign-off command, the flow through placement with equivalence and the floorplan check, the early sign-off of the placed design, the clock gating check, the map word reuse bench and the memory clock check on the RTL |
| `make layout` | synthesis, floorplan, power grid, scan swap, global placement, the spare groups at their committed places, scan stitch, detailed placement, clock trees with the memory clock branch and the spare flops, routing, Vt recovery and ECO, GDS, the clock figures and the hand-off views |
| `make signoff` | release 4.0's layout for the drop-in comparison, release 4.1's layout, the whole sign-off run and `make own-checks` |
| `make release-4.0-layout`, `make release-3.1-layout`, `make release-3.0-layout`, `make release-2.2-layout` | release 4.0's, 3.1's, 3.0's or 2.2's layout alone from its commit, with its SHA-256 check |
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
| `make handoff` | release 4.1's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, reports, spare and scan chain lists) in `build/handoff/` |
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
