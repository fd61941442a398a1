# Margay-PQE

Margay-PQE is a PQ HDR encoder with local tone adaptation for a cinema camera
processor. It turns merged scene-linear RGB (20 bits a component) into 12-bit
SMPTE ST 2084 codes at one pixel per cycle, with a gain per pixel taken from
a bilinearly interpolated adaptation map and a set of firmware-loaded local
curves. The block `margay_pqe` is hardened as one flat ASAP7 macro with nine
SRAM macros. Release 2.0 runs at 1.25 GHz (800 ps at SS, 0.63 V, 100 C) and
takes release 1.1's place on the die unchanged at the top level: the same
function, ports, pins, pin order, outline, M9 supply pins and latency of 29
cycles. Releases 1.0 and 1.1 run at 1.0625 GHz (941 ps).

![Routed layout of release 2.0](doc/layout.png)

## Targets and results

Release 2.0's figures come from its whole sign-off run 021 (layout of the
RTL at commit b5f8a44, sign-off configuration and flow as at commit
2d29e27), which a clean checkout of the release commit repeated (run 022),
and release 1.1's from its run 014. Power, IR drop and memory paths
rest on the memories' typical-only views and stated power, so they are
estimates.

| Target | Limit (release 2.0) | Release 2.0, run 021 | Release 1.1, run 014 | Source |
|---|---|---|---|---|
| Setup at SS | slack >= 0 at 800 ps (`func`), 5 ns (`shift`) | +21.5 ps (`func`), +222.7 ps (`shift`) | +21.2 ps, +212.6 ps at 941 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +19.7 ps (SS), +5.9 ps (FF) | +21.1 ps, +6.6 ps | sign-off `slack` |
| Latency, pixel-in to code-out | exactly 29 cycles | 29 cycles, spread 0 | 29 cycles (limit 40) | bench, sign-off `goals` |
| Throughput | >= 1,195 Mpix/s at 800 ps | 1,247.7 Mpix/s | 1,060.8 Mpix/s at 941 ps (limit 995) | bench `workload` |
| Pixel outputs without a pixel | 0 from the first edge in reset | 0 in every idle cycle of every run | the same | locked bench |
| Drop-in | ports, pins, pin order, outline and M9 as release 1.1's final DEF | unchanged, 5 of 5 items | | sign-off `frozen` |
| Static IR drop per rail | <= 3%, memories at 3.53, 2.36, 1.18 mW | 2.61% (18.3 mV) | 2.22% (memories at 3.0, 2.0, 1.0 mW) | sign-off `ir` |
| SLVT share of cells | <= 32% | 20.12% | 7.27% | `scripts/vt_mix.py` on the final DEF |
| RVT share of cells | >= 35% | 36.95% | 39.00% | `scripts/vt_mix.py` on the final DEF |
| TT leakage, standard cells | report before and after recovery | 123.9 uW before, 83.5 uW after (memories 1.16 mW) | 84.6 uW, 41.7 uW | `scripts/leakage.py` |
| Starting utilization | reported against the 53% that fixed the outline | 54.9% at the floorplan (bound 57.2%), 55.6% placed (bound 58.4%), 57.8% routed | 52.9%, 55.6% routed | floorplan check, sign-off `placement` |
| Outline | 167.40 x 83.70 um, die = core | 167.40 x 83.70 um | the same | sign-off `placement`, `frozen` |
| Die area | <= 14,012 um2 | 14,011 um2 | 14,011 um2 | sign-off `goals` |
| Memories | nine, 3,013 um2 | nine, 3,013.2 um2 | the same | sign-off `goals` |
| Size | at most 100,000 cells | 30,215 synthesized, 34,420 placed | 27,538 and 31,363 | sign-off `size`, `placement` |
| Coverage | 90% of lines and branches | 100% and 100% (three unreachable points excluded) | 100% and 100% | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 30 of 30, 20 of 20 | sign-off `mutants` |
| DRC, LVS, routing | clean | clean (DRC on 36 of 153 windows) | clean | sign-off `drc`, `lvs`, `routing` |
| Power at TT on the workload | | 68.7 mW (51.5 mW of it in the memories) | 57.6 mW | sign-off `power` |
| Scan | full scan, 9 chains | 4,779 flops, 9 chains, shift passes | the same | `tools/scan_shift.sh` |
| Clock gates idle the datapath in blanking | each gate pulses exactly when its enable is due | every due pulse seen, none with the enable 0 in 1,373 rises, 74.5% of flops behind a gate | every due pulse, none while drained | `make gating` |
| Power, drained blanking against full-rate lines, TT | | 34.4 mW against 58.6 mW (memories 31.4 mW in both) | 29.3 mW against 48.4 mW | `make gating-power` on run 021's layout |
| Own checks planted with faults | each caught | 10 of 10 | 8 of 8 | sign-off `faults` |
| Hand-off views read back | Liberty within a few ps of the layout | within 1.32 ps of flat timing on the hand-off parasitics; flat timing repeats the sign-off to 0.01 ps | within 1.3 ps (AXI hold arcs 6.3 ps pessimistic) | `make handoff-check` |

## Status

Release 2.0, commit 782ee69, is signed off. `signoff run --release` on
that commit gave SIGNOFF PASS with 31 checks and nothing open, 10 planted
faults caught, and every own check passed on its layout (runs 021 and
022). A fresh clone of that commit rebuilt the same final DEF (SHA-256
d4b0a2a9) with `make signoff` in 25 minutes and passed again, and CI
(`.ci/run` with an empty HOME) passed on a clean clone in under 6 minutes.

Release 2.0 keeps every stage of the schedule. Synthesized against 800 ps,
the datapath's products are built as compressor trees with parallel-prefix
adders, and the map interpolator's products are hand-written Booth and
Dadda trees kept in carry-save form across their registers (runs 016, 019
and 021). The RTL is frozen at commit b5f8a44.

Releases 1.0 (commit a126cda) and 1.1 (commit 6f05d28) are rebuilt from
their own commits by `make release-1.0` and `make release-1.1`, and both
gave their recorded final DEFs bit for bit (run 017).

Open, and not hidden by the figures above:
- An old release's own sign-off cannot pass from this checkout. Its `lock`
  check compares its locked files, at 941 ps, with the locked files of the
  release in force, which hold the 800 ps grade. In run 017 every other
  check of both releases' configurations passed (29 and 30 checks), and
  every own check of both. `make release-1.0` and `make release-1.1`
  therefore end with the lock named as their one failure.
- The kit's memory views carry clock-pin power, and the sign-off command
  adds the specification's stated figures on top, so power and IR drop
  count the memories twice (51.5 mW of the block's 68.7 mW).
- The sign-off's `rtl` check proves all but 690 of 14,914 compare points
  of the final netlist against the RTL and covers those, in the curve's
  blend, by 20,000 random cycles. The equivalence check of the placed
  netlist in CI is a full proof.
- The layout with the hand-written map products ends with more SLVT cells
  (20.1% against 17.8%) and more cell leakage after the recovery (83.5
  against 72.1 uW at TT) than run 020's layout of synthesis's own products
  (runs 020 and 021).
- The DRC deck samples 36 of the die's 153 windows, and the memories have
  no layout in the kit, so the GDS holds them as empty cells.

## Releases

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.0 | a126cda | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit, with every check but `lock` passing | 011, 012, 013, 017 |
| 1.1 | 6f05d28 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit, with every check but `lock` passing | 014, 015, 017 |
| 2.0 | 782ee69 | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF | 016 to 022 |

Each release hands over the GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, constraints by mode, timing reports at SS and FF, and the
Vt mix and leakage before and after the recovery. `make handoff` writes
release 2.0's into `build/handoff/`, and `make release-1.0` and
`make release-1.1` write the older releases' into their own trees under
`build/`. `doc/integration.rst` tells the top level what release 2.0
changes and what it keeps, and `doc/release_notes.rst` lists the views,
how each was made and checked, and the known limits.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's properties, the four-state reset check, the testbench, coverage and mutants through the sign-off command, the flow through placement with equivalence and the floorplan check, the early sign-off of the placed design, and the clock gating check on the RTL |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, Vt recovery and ECO, GDS, hand-off views |
| `make signoff` | release 1.1's final DEF for the drop-in check, release 2.0's layout from a clean checkout, the whole sign-off run, then the project's own checks |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, reports) in `build/handoff/` |
| `make handoff-check` | the hand-off views read back as the integrator reads them, against the layout and the last sign-off run's parasitics |
| `make release-1.0`, `make release-1.1` | the older releases from their commits: layout, sign-off, own checks and hand-off views, and their final DEFs against the recorded ones |
| `make release-1.1-layout` | release 1.1's final DEF alone |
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
| `rtl/` | the SystemVerilog of the block, one module per file, as frozen for release 2.0 |
| `model/` | the bit-exact reference model and the generator of the constant tables |
| `tb/`, `tests/` | the top-level testbench, unit benches, vectors (`tests/cases/`, generated by `tests/gen_cases.py`), the four-state, scan shift and clock gating benches, and the faults planted in the own checks (`tests/faults/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pin file, power grid, scan, placement, clock tree, routing, Vt recovery, ECO and GDS stages |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `scripts/` | the project's own checks (Vt mix, leakage, floorplan, scan chains, flops behind the clock gates, gating power, hand-off views), the endpoint table and the rebuild of older releases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
