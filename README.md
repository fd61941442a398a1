# Margay-PQE

Margay-PQE is a PQ HDR encoder with local tone adaptation for a cinema camera
processor. It turns merged scene-linear RGB (20 bits a component) into 12-bit
SMPTE ST 2084 codes at one pixel per cycle, with a gain per pixel taken from
a bilinearly interpolated adaptation map and a set of firmware-loaded local
curves. The block `margay_pqe` is hardened as one flat ASAP7 macro at
1.0625 GHz (941 ps at SS, 0.63 V, 100 C) with nine SRAM macros.

![Routed layout](doc/layout.png)

## Targets and results

Figures of release 1.1, from its whole sign-off run 014 (commit bc67ea7,
the ECO layout on release 1.0's database, RTL of commit ac31f07 with
`POLY_ARG_WIDTH` 18 and the patches in `eco/`), unless the row names
another run. Release 1.0's own figures (runs 011 and 013) are the same
where the last column gives no other value. Power, IR drop and memory paths
rest on the memories' typical-only views and stated power, so they are
estimates.

| Target | Limit | Release 1.1 | Release 1.0, where it differs | Source |
|---|---|---|---|---|
| Setup at SS, 1.0625 GHz | slack >= 0 | +21.2 ps (`func`), +212.6 ps (`shift`) | | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +21.1 ps (SS), +6.6 ps (FF) | | sign-off `slack` |
| Latency, pixel-in to code-out | constant, <= 40 cycles | 29 cycles, spread 0 | | bench, sign-off `goals` |
| Throughput | >= 995 Mpix/s | 1,060.8 Mpix/s | | bench `workload` |
| Pixel outputs without a pixel | 0 from the first edge in reset (release 1.1) | 0 in every idle cycle of every run (12,395 to 100,679 a run) | unspecified, not checked | bench, run 014 |
| Static IR drop per rail | <= 3% | VDD 2.22%, VSS 1.66% | | sign-off `ir` |
| SLVT share of cells | <= 32% | 7.27% | 7.26% | `scripts/vt_mix.py` on the final DEF |
| RVT share of cells | >= 35% | 39.00% | 39.24% | `scripts/vt_mix.py` on the final DEF |
| TT leakage, standard cells | report before and after recovery | 84.6 uW before, 41.7 uW after (memories 1.16 mW) | | `scripts/leakage.py`, runs 007 and 014 |
| Starting utilization | 53% | 52.9% at the floorplan, 55.6% routed | 55.7% routed | run 005, sign-off `placement` |
| Outline | 2:1, long axis east-west | 167.40 x 83.70 um, die = core | | sign-off `placement` |
| Die area, fixed at RTL freeze | <= 14,012 um2 | 14,011 um2 | | sign-off `goals` |
| Memories | nine, 3,013 um2 | nine, 3,013.2 um2 | | sign-off `goals` |
| Size | about 50,000 cells (estimate) | 27,538 synthesized, 31,363 placed | 27,385 and 31,407 | sign-off `size`, `placement` |
| ECO bounds | cells moved 0, added <= 120, nets rerouted <= 220 | 0 moved, 47 added, 91 removed, 188 nets rerouted | | sign-off `frozen`, `goals`, run 014 |
| Coverage | 90% of lines and branches | 100% and 100% (two unreachable branches excluded) | | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | 29 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS, routing | clean | clean (DRC on 36 of 153 windows) | | sign-off `drc`, `lvs`, `routing` |
| Power at TT on the workload | | 57.6 mW | | sign-off `power` |
| Scan | full scan, 9 chains | 4,779 flops, 9 chains, shift passes | | `tools/scan_shift.sh`, runs 006, 011 and 014 |
| Clock gates idle the datapath in blanking | no gated pulse once drained | every due pulse seen, none while drained, 74.5% of flops behind a gate | | `make gating`, runs 010 and 014 |
| Power, drained blanking against full-rate lines, TT | | 29.3 mW against 48.4 mW (memories 26.9 mW in both) | | `make gating-power`, runs 010 and 014 |
| Own checks planted with faults | each caught | 8 of 8, the bench on the reverted change among them | 7 of 7 | sign-off `faults`, runs 011 and 014 |
| Hand-off views read back | Liberty within a few ps of the layout | 1.3 ps on the hand-off parasitics (three AXI hold arcs up to 6.3 ps pessimistic), 4.6 ps (FF) to 11.3 ps (SS) on the sign-off parasitics; abstract and constraints pass | | `make handoff-check`, runs 012 and 014 |

## Status

Release 1.1, commit 6f05d28, is signed off. It is an ECO on release 1.0's
routed database: `pix_out_data`, `pix_out_sof` and `pix_out_eol` are now 0
in every cycle in which `pix_out_valid` is 0. Release 1.0 has no spare
cells, so the ECO is an all-layer ECO. It added 47 cells, removed 91, moved
none, and left the ports, pins, outline and clock tree as they were (run
014). Its sign-off configuration `signoff/margay_pqe_eco.toml` passed the
whole run with 30 checks and eight planted faults caught, and release 1.0's
configuration still passes on the same commit. `signoff run --release` on
commit 6f05d28 gave SIGNOFF PASS with nothing open (31 checks), and a fresh
clone of it rebuilt with `make signoff` and `make handoff` gave both
layouts bit for bit (release 1.1's final DEF SHA-256 f453c8fa), SIGNOFF
PASS for both releases and every own check of both passing (run 015). CI
(`.ci/run` with an empty HOME) passed on a clean clone of 6f05d28, 15
checks in 19 minutes.

Release 1.0, commit a126cda, is signed off. `signoff run --release` on
that commit gave SIGNOFF PASS with nothing open, and a fresh clone of it
rebuilt with `make signoff` and `make handoff` gave the same layout (final
DEF SHA-256 364a01a1) and passed again (run 013). Its RTL and layout
scripts are unchanged since, and `make` still rebuilds its database bit for
bit.

The RTL is frozen at commit ac31f07, with `POLY_ARG_WIDTH` 18, and every
later change stands as a patch in `eco/`. The outline that 53% starting
utilization fixes is 167.40 x 83.70 um for both die and core (14,011 um2).

Open, and not hidden by the figures above:
- The design is smaller than planned. At the largest allowed argument width
  it places about 31,400 cells against the estimate of about 50,000, so the
  planned size is corrected to about 31,000 placed cells. Nothing was added
  to reach the estimate.
- The kit's memory views carry clock-pin power (26.9 mW for the nine at TT
  on the workload, about 3.0 mW each), and the sign-off command adds the
  specification's estimates (17.0 mW) on top, so power and IR drop count
  the memories at 43.9 mW and the block at 57.6 mW, where the
  specification says the memory models carry no power. The grid was sized
  for the larger figure.
- The hand-off parasitics come from the layout flow's extraction, which
  gives up to 11.3 ps later clock-to-output times at SS (4.6 ps at FF) than
  the sign-off's own extraction. The integration notes give the margin.
- Release 1.0's testbench leaves the pixel outputs unchecked while
  `pix_out_valid` is 0, and two clock-gate mutants survive it; these are
  the three rows of `tb/pending`, which stay for release 1.0. Release 1.1's
  bench checks every idle cycle, its two gate mutants are proved
  equivalent, and its `tb/pending` is empty.
- The ECO removed the hold buffers of the old output cones, so the changed
  registers' hold slack at FF fell from 31.2 to 15.0 ps (run 014).
- The DRC deck samples 36 of the die's 153 windows, and the memories have
  no layout in the kit, so the GDS holds them as empty cells.

## Releases

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.0 | a126cda | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce its figures | 011, 012, 013 |
| 1.1 | 6f05d28 | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce the figures above and release 1.0's | 014, 015 |

Each release hands over the GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, constraints by mode, timing reports at SS and FF, and the
Vt mix and leakage before and after the recovery. `make handoff` writes
release 1.1's into `build/handoff/` and `make handoff-1.0` writes release
1.0's into `build/handoff-1.0/`. `doc/integration.rst` tells the top level
how to place, power, clock and time two copies, and `doc/release_notes.rst`
lists the views, how each was made and checked, what release 1.1 changed,
and the known limits.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's properties, the four-state reset check, the testbench, coverage and mutants through the sign-off command, the flow through placement with equivalence and the floorplan check, the early sign-off of the placed design, then both releases' layouts and the clock gating check on the RTL and the final netlist, and release 1.1's model, four-state, testbench, coverage, mutants, floorplan and clock gating checks on its patched sources and ECO layout |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, Vt recovery and ECO, GDS |
| `make signoff` | both releases' layouts from a clean checkout, the whole sign-off run of each, then the project's own checks of each |
| `make handoff`, `make handoff-1.0` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, reports) of release 1.1 in `build/handoff/`, of release 1.0 in `build/handoff-1.0/` |
| `make handoff-check`, `make handoff-check-1.0` | the hand-off views read back as the integrator reads them, against the layout and the last sign-off run's parasitics |
| `make eco-sources`, `make eco-layout` | release 1.1's patched sources in `build/eco/src`, and its ECO on release 1.0's routed database |
| `make eco-own-checks`, `make eco-timing`, `make eco-picture` | the own checks on release 1.1, the timing of the changed registers and pixel outputs in both releases, and the picture of the ECO's cells |
| `make bench` | the testbench alone, through the sign-off command |
| `make bench-runs` | the testbench runs in Verilator, or those named in `RUNS` (for example `RUNS="smoke resets"`) |
| `make own-checks` | the project's own checks on release 1.0's layout |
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
| `doc/` | specification, interface, implementation plan, integration notes, verification plan, design review record, release notes; `doc/interface.rst` describes release 1.0, and `eco/interface.patch` turns it into release 1.1's (`build/eco/src/doc/interface.rst`) |
| `rtl/` | the SystemVerilog of the block, one module per file, as frozen for release 1.0 |
| `eco/` | release 1.1's change as patches (RTL, model, testbench, interface description) and the registers that it changes |
| `model/` | the bit-exact reference model and the generator of the constant tables |
| `tb/`, `tests/` | the top-level testbench, unit benches, vectors (`tests/cases/`, generated by `tests/gen_cases.py`), the four-state, scan shift and clock gating benches, and the faults planted in the own checks (`tests/faults/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, Vt recovery, ECO and GDS stages, and release 1.1's functional ECO |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `scripts/` | the project's own checks: Vt mix, leakage, floorplan, scan chains, flops behind the clock gates, gating power |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
