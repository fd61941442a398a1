# Margay-PQE

Margay-PQE is a PQ HDR encoder with local tone adaptation for a cinema camera
processor. It turns merged scene-linear RGB (20 bits a component) into 12-bit
SMPTE ST 2084 codes at one pixel per cycle, with a gain per pixel taken from
a bilinearly interpolated adaptation map and a set of firmware-loaded local
curves. The block `margay_pqe` is hardened as one flat ASAP7 macro with nine
SRAM macros. Release 2.0 runs at 1.25 GHz (800 ps at SS, 0.63 V, 100 C) and
takes release 1.1's place on the die unchanged at the top level: the same
function, ports, pins, pin order, outline, M9 supply pins and latency of 29
cycles. Release 2.1 is release 2.0 with 84 groups of spare cells in its
base layers, for later fixes in metal and vias alone. Release 2.2 is the
first such fix: STATUS bit 13, MAP_STALE, which tells firmware that a frame
was adapted without a new map, made from 13 of those spares by changing
metal and vias alone, so the processor's base masks stay as they are.
Releases 1.0 and 1.1 run at 1.0625 GHz (941 ps).

![Routed layout of release 2.2: memories outlined, spare cells in amber, the patch's used spares in pink and its nets in cyan and green](doc/layout.png)

The close-up `doc/layout_patch.png` shows the region of the patch.

## Targets and results

Release 2.2's figures come from its whole sign-off run 030 (ECO layout of
run 028) and the DRC draws of run 029, release 2.1's from run 024 (repeated
by the release run and a clean checkout of commit baebb12 in run 026, and
rebuilt against its own lock in run 027), release 2.0's from run 021. Power,
IR drop and memory paths rest on the memories' typical-only views and
stated power, so they are estimates.

| Target | Limit | Release 2.2, runs 028 to 030 | Release 2.1, runs 023 and 024 | Release 2.0, run 021 | Source |
|---|---|---|---|---|---|
| Setup at SS | slack >= 0 at 800 ps (`func`), 5 ns (`shift`) | +21.7 ps, +223.4 ps | +21.7 ps, +223.4 ps | +21.5 ps, +222.7 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +16.3 ps (SS), +5.8 ps (FF) | +16.9 ps, +5.9 ps | +19.7 ps, +5.9 ps | sign-off `slack` |
| Latency, pixel-in to code-out | exactly 29 cycles | 29 cycles, spread 0 | the same | the same | bench, sign-off `goals` |
| Throughput | >= 1,195 Mpix/s at 800 ps | 1,247.7 Mpix/s | 1,247.7 Mpix/s | 1,247.7 Mpix/s | bench `workload` |
| Function | bit-exact against the model; 2.2: the new bit's tests on RTL and netlist, `equiv` and `rtl` | 12 runs pass on the patched RTL and on both netlists; `equiv` 4,785 of 4,785 registers against the incremental reference; `rtl` passes (687 of 14,920 points on random runs, as in 2.1) | 12 runs; `equiv`, `rtl` pass | the same | sign-off `bench`, `gatesim`, `equiv`, `rtl` |
| Metal only (2.2) | base layers, clock tree, ports, pins, pin order, outline, M9 as release 2.1's final DEF; 0 cells added, removed, moved or resized | unchanged, 7 of 7 items; 0, 0, 0, 0; 41 nets routed anew, 13 of them new | (2.1 against 2.0: placement and clock tree kept, 1,260 cells added) | | sign-off `frozen`, `goals` |
| Clock arrival | 2.2: mean register arrival and skew of both clocks at SS and FF within 1 ps of release 2.1's | `clk` 199.3, 113.4 ps (-0.02, -0.01); `axi_clk` 209.4, 121.8 ps (+0.57, +0.29); clock skew 13.95 ps, port skew 8.96 ps | 199.3, 113.4; 208.8, 121.5; 13.97, 8.97 ps | 199.0; 208.7; 14.03, 9.18 ps | sign-off `clocks` |
| Scan | full scan, every function flop in a chain | 4,781 flops in 9 chains, the two new flops included; chains 4 and 6 from 563 to 564; shift passes | 4,779 flops | 4,779 flops | `make eco-scan-shift` |
| Spare cells | 2.2: used spares as the patch list, the rest as release 2.1 | 13 of 1,092 used (5 groups), none other loaded; gates still within 16.2 um and flops within 58.3 um of every cell | 84 groups, gates within 16.2 um, flops within 58.3 um | none | `make eco-spare-check` |
| Timing views | within the read-back check's 2 ps of release 2.1's at every port, or explained | 588 figures a corner; only `s_axi_rdata[13]` moved more (+4.5 ps late at SS), from coupling to a rerouted decode, explained in `eco/view_differences.txt` | up to 4.5 ps from release 2.0's at the pixel outputs and map ports | | `make eco-views` |
| Static IR drop per rail | <= 3% | 2.62% (18.3 mV) | 2.62% | 2.61% | sign-off `ir` |
| SLVT, RVT share of cells | <= 32%, >= 35% of the function's cells | 20.12%, 36.95% | the same | the same | `scripts/vt_mix.py` on the final DEF |
| TT leakage, standard cells | report before and after recovery | 123.9 uW before, 83.8 uW after (memories 1.16 mW) | the same | 123.9 uW, 83.5 uW | `scripts/leakage.py` |
| Size, outline | at most 100,000 cells; 167.40 x 83.70 um, die <= 14,012 um2 | 35,680 placed cells, 5,157.4 um2, 58.8% of the core; 14,011 um2 | the same | 34,420 cells | sign-off `size`, `placement`, `goals` |
| Coverage, mutants | 90%; 26 of 30, 14 of 20 | 100% and 100%; 30 of 30, 20 of 20 on the patched RTL | the same on release 2.1's | the same | sign-off `coverage`, `mutants` |
| DRC, LVS, routing | clean | clean; DRC on 36 of 153 windows a draw; five draws cover 23 of the 27 windows that hold wiring of a changed net, and no seed draws the other four, over memories (c05r8, c09r6, c12r8, c13r8; run 029) | clean (36 of 153 windows) | clean | sign-off `drc`, `lvs`, `routing` |
| Power at TT on the workload | | 68.9 mW counted by the sign-off; 37.4 mW with each memory once | 68.9 mW; 37.4 mW | 68.7 mW; 37.2 mW | sign-off `power`, `make memory-power` |
| Own checks planted with faults | each caught | 11 of 11 (release 2.2), 12 of 12 (release 2.1) | 12 of 12 | 10 of 10 | sign-off `faults` |
| Hand-off views read back | Liberty within a few ps of the layout | pass on release 2.2's views and parasitics | within 1.32 ps | within 1.32 ps | `make eco-handoff-check` |

## Status

Release 2.2, commit 6cf1367, adds MAP_STALE to release 2.1 as a change of
metal and vias. `signoff run --release` on that commit gave SIGNOFF PASS
with 31 checks and nothing open for both configurations: release 2.2's
(`signoff/margay_pqe_eco.toml`), whose frozen check holds base layers and
clock tree against release 2.1's final DEF, and release 2.1's, which the
same tree still builds (run 031). The whole sign-off run 030 wrote release
2.2's record, caught its 11 planted faults, and every own check passed on
the patched sources and the ECO layout. A fresh clone of that commit
rebuilt release 2.0's, 2.1's and 2.2's final DEFs (d4b0a2a9, ae6f5675,
8a4e8b56) and netlists bit for bit with `make signoff`, passed both
sign-offs with their records repeated and every own check, and `make
handoff` was up to date (run 031). CI (`.ci/run` with an empty HOME)
passed on a clean clone in 559 s. The
patch rewires 13 spares (`eco/patch.csv`), each chosen by a timed trial
before the detailed route (`eco/patch_timing.txt`, run 028), and adds no,
removes no, moves no and resizes no cell.

Release 2.1, commit baebb12, is signed off (runs 024 and 026), and `make
release-2.1` rebuilt it from its commit against its own lock with its
final DEF (ae6f5675) bit for bit and every check passing (run 027). `make
signoff` in this tree still builds and signs off release 2.1 beside
release 2.2.

Releases 1.0 (commit a126cda), 1.1 (commit 6f05d28) and 2.0 (commit
782ee69) are rebuilt from their own commits by `make release-1.0`,
`make release-1.1` and `make release-2.0`, each against the lock in force
at its release, and each gave its recorded final DEF bit for bit with
every sign-off run and own check passing (run 025).

Open, and not hidden by the figures above:
- The sign-off's `equiv` compares release 2.2's layout with an incremental
  reference, release 2.1's synthesis with the patched RTL's cones of the
  three registers that the patch adds or changes, not with a full
  synthesis of the patched RTL: against the full synthesis the solver left
  the next state of 97 registers of the curve's products undecided (run
  028). The `rtl` check compares the layout with the patched RTL itself.
- The equivalence checker proves the patched netlist before its detailed
  route against that reference, but against the patched RTL itself it
  stayed INCONCLUSIVE in four job variants, while the same job proves
  release 2.1's netlist against release 2.1's RTL in a minute; the cause
  was not found (run 028).
- One port of release 2.2's views moved more than 2 ps from release 2.1's:
  `s_axi_rdata[13]`, +4.5 ps late at SS, from coupling to the rerouted
  STATUS decode (`eco/view_differences.txt`). The top level should time
  with release 2.2's views.
- The bench cannot make a map beat wait in the buffer across a sof
  pixel's read, which the interface's rules rule out; that case of the
  plan is shown by an assertion and a directed attempt.
- No grid of spare cells meets the rule that a spare serve a control path
  with 47 ps of slack. The kit's RVT AND2, OR2 and buffer add 43 to 46 ps
  before any wire, and a NAND2 reaches 6.7 um, an inverter 8.8 um
  (`make spare-reach`). The groups keep a 12 um pitch, every function cell
  lies within 16.2 um of a spare gate, where a spare needs 69 to 91 ps of
  slack, and the tightest paths can take only an inverting spare close to
  the net that a fix cuts.
- The spare flops sit only on the 38 ungated leaves with room for them
  within the clock skew and port skew, so they lie up to 58.3 um from a
  function cell. Their bound of 60 um is the measured spread, not a
  derived reach.
- Release 2.1's timing views differ from release 2.0's by up to 4.5 ps at
  SS at the pixel outputs and map ports, more than the read-back check's
  2 ps, because port registers on leaves with spare flops arrive up to
  2.5 ps later; the port skew stays within release 2.0's (run 025). The
  top level must be timed again with release 2.1's views.
- Hold at SS fell by 2.8 ps in release 2.1, on a scan input path whose
  capturing register's leaf carries three spare flops and arrives 1.4 ps
  later; the rest of the loss was not traced. The block's worst hold is at
  FF and unchanged.
- The kit's memory views carry clock-pin power, and the sign-off command
  adds the specification's stated figures on top, so its power and IR drop
  count the memories twice (51.5 mW of the block's 68.9 mW). The
  integration notes give the block's power with each memory counted once
  (37.4 mW), derived from the same run.
- The sign-off's `rtl` check proves all but 690 of 14,914 compare points
  of the final netlist against the RTL and covers those, in the curve's
  blend, by 20,000 random cycles. The equivalence check of the placed
  netlist in CI is a full proof.
- The layout with the hand-written map products ends with more SLVT cells
  (20.1% against 17.8%) and more cell leakage after the recovery (83.5
  against 72.1 uW at TT) than run 020's layout of synthesis's own products
  (runs 020 and 021).
- The DRC deck samples 36 of the die's 153 windows a draw, and 17 windows,
  14 of them over memories, were drawn by none of 62 seeds. Release 2.2's
  changed nets lie in 27 windows; five draws (seeds 0, 11, 20, 22, 41)
  checked 23 of them clean, and four, c05r8, c09r6, c12r8 and c13r8, which
  hold only straight M6 segments of `net361`, `net405` and
  `u_map.sof_s2_n` over memories, no draw covered (run 029). The memories
  have no layout in the kit, so the GDS holds them as empty cells.

## Releases

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.0 | a126cda | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 011, 012, 013, 025 |
| 1.1 | 6f05d28 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 014, 015, 025 |
| 2.0 | 782ee69 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 016 to 022, 025 |
| 2.1 | baebb12 | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF | 023 to 026 |
| 2.2 | 6cf1367 | SIGNOFF PASS with `--release` for release 2.2 and release 2.1, nothing open | 027 to 031 |

Each release hands over the GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, constraints by mode, timing reports at SS and FF, and the
Vt mix and leakage before and after the recovery; release 2.1 also hands
over its spare list and the delays of the spare kinds, and release 2.2 the
spare list with the used spares marked, the patch list and the scan chain
list. `make handoff` writes release 2.2's into `build/handoff/` and `make
handoff-2.1` release 2.1's into `build/handoff-2.1/`, and `make
release-1.0`, `make release-1.1`, `make release-2.0` and `make
release-2.1` write the earlier releases' into their own trees under
`build/`. `doc/integration.rst` tells firmware and the top level what
release 2.2 changes and what it keeps, and `doc/release_notes.rst` lists
the views, how each was made and checked, and the known limits.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's properties, the four-state reset check, the testbench, coverage and mutants through the sign-off command, the flow through placement with equivalence and the floorplan check, the early sign-off of the placed design, and the clock gating check on the RTL; then the same on release 2.2's patched sources (model, four-state reset, bench with coverage and mutants, clock gating) |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, Vt recovery and ECO (release 2.0's layout), GDS, the spare stage (release 2.1's layout), the metal-only patch (release 2.2's layout), the synthesis of the patched RTL, both releases' hand-off views |
| `make eco-sources`, `make eco-layout`, `make eco-reference`, `make eco-equivalence` | release 2.2: the patched copy of the sources in `build/eco/src`; the patch of `eco/patch.csv` on release 2.1's routed layout with its trial timing, detailed route and GDS; the incremental reference of the equivalence checks; the proof of the patched netlist against it |
| `make eco-own-checks`, `make eco-views` | the own checks on release 2.2's patched sources and layout; its timing views against release 2.1's, port by port |
| `make spares` | the spare stage alone on release 2.0's final layout, with the clock figures before and after |
| `make signoff` | the layouts from a clean checkout, then for release 2.1 and release 2.2 the whole sign-off run and the project's own checks |
| `make handoff`, `make handoff-2.1` | release 2.2's hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, reports, spare, patch and chain lists) in `build/handoff/`, and release 2.1's in `build/handoff-2.1/` |
| `make handoff-check` | the hand-off views read back as the integrator reads them, against the layout and the last sign-off run's parasitics |
| `make spare-check` | the spare cells of the final layout against the spare list, with the distance map |
| `make spare-reach`, `make spare-timing` | the reach of each spare kind on the tightest control paths, and the delays of the spare kinds at SS and FF |
| `make memory-power` | the last whole sign-off run's power with each memory counted once |
| `make release-1.0`, `make release-1.1`, `make release-2.0`, `make release-2.1` | the earlier releases from their commits against their own locks: layout, sign-off, own checks and hand-off views, and their final DEFs against the recorded ones |
| `make bench` | the testbench alone, through the sign-off command |
| `make bench-runs` | the testbench runs in Verilator, or those named in `RUNS` (for example `RUNS="smoke resets"`) |
| `make own-checks` | the project's own checks on the final layout |
| `make gating`, `make gating-power` | the clock gating check, and the power estimate of blanking against active lines |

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
| `rtl/` | the SystemVerilog of the block, one module per file, as frozen for release 2.0 and kept in release 2.1 |
| `eco/` | release 2.2's change: patches of the RTL, model, bench and four-state bench, the gate-level patch list with its trial timing, the registers it changes, and the explained view differences |
| `model/` | the bit-exact reference model and the generator of the constant tables |
| `tb/`, `tests/` | the top-level testbench, unit benches, vectors (`tests/cases/`, generated by `tests/gen_cases.py`), the four-state, scan shift and clock gating benches, and the faults planted in the own checks (`tests/faults/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pin file, power grid, scan, placement, clock tree, routing, Vt recovery, ECO, spare and GDS stages |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `scripts/` | the project's own checks (Vt mix, leakage, floorplan, scan chains, flops behind the clock gates, gating power, hand-off views, spare cells), the spare reach and delays, the memory power, the endpoint table and the rebuild of earlier releases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
