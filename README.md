# Margay-PQE

Margay-PQE is a PQ HDR encoder with local tone adaptation for a cinema camera
processor. It turns merged scene-linear RGB (20 bits a component) into 12-bit
SMPTE ST 2084 codes at one pixel per cycle, with a gain per pixel taken from
a bilinearly interpolated adaptation map and a set of firmware-loaded local
curves. The block `margay_pqe` is hardened as one flat ASAP7 macro at
1.0625 GHz (941 ps at SS, 0.63 V, 100 C) with nine SRAM macros.

![Routed layout](doc/layout.png)

## Targets and results

Figures of the whole sign-off run 011 (commit 0113a27, layout of runs 007
and 008, RTL of commit ac31f07 with `POLY_ARG_WIDTH` 18), read again off the
clean-checkout rebuild of release 1.0 (run 013, commit a126cda), unless the
row names another run. Power, IR drop and memory paths rest on the memories'
typical-only views and stated power, so they are estimates.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup at SS, 1.0625 GHz | slack >= 0 | +21.2 ps (`func`), +212.6 ps (`shift`) | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +21.1 ps (SS), +6.6 ps (FF) | sign-off `slack` |
| Latency, pixel-in to code-out | constant, <= 40 cycles | 29 cycles, spread 0 | bench, sign-off `goals` |
| Throughput | >= 995 Mpix/s | 1,060.8 Mpix/s | bench `workload` |
| Static IR drop per rail | <= 3% | VDD 2.22%, VSS 1.66% | sign-off `ir` |
| SLVT share of cells | <= 32% | 7.26% | `scripts/vt_mix.py` on the final DEF |
| RVT share of cells | >= 35% | 39.24% | `scripts/vt_mix.py` on the final DEF |
| TT leakage, standard cells | report before and after recovery | 84.6 uW before, 41.7 uW after (memories 1.16 mW) | `scripts/leakage.py`, run 007 |
| Starting utilization | 53% | 52.9% at the floorplan, 55.7% routed | run 005, sign-off `placement` |
| Outline | 2:1, long axis east-west | 167.40 x 83.70 um, die = core | sign-off `placement` |
| Die area, fixed at RTL freeze | <= 14,012 um2 | 14,011 um2 | sign-off `goals` |
| Memories | nine, 3,013 um2 | nine, 3,013.2 um2 | sign-off `goals` |
| Size | about 50,000 cells (estimate) | 27,385 synthesized, 31,407 placed | sign-off `size`, `placement` |
| Coverage | 90% of lines and branches | 100% and 100% (two unreachable branches excluded) | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off `mutants` |
| DRC, LVS, routing | clean | clean (DRC on 36 of 153 windows) | sign-off `drc`, `lvs`, `routing` |
| Power at TT on the workload | | 57.6 mW | sign-off `power` |
| Scan | full scan, 9 chains | 4,779 flops, 9 chains, shift passes | `tools/scan_shift.sh`, runs 006 and 011 |
| Clock gates idle the datapath in blanking | no gated pulse once drained | every due pulse seen, none while drained, 74.5% of flops behind a gate | `make gating`, run 010 |
| Power, drained blanking against full-rate lines, TT | | 29.3 mW against 48.4 mW (memories 26.9 mW in both) | `make gating-power`, run 010 |
| Own checks planted with faults | each caught | 7 of 7 | sign-off `faults`, run 011 |
| Hand-off views read back | Liberty within a few ps of the layout | 1.3 ps on the hand-off parasitics (three AXI hold arcs up to 6.3 ps pessimistic), 4.6 ps (FF) to 11.3 ps (SS) on the sign-off parasitics; abstract and constraints pass | `make handoff-check`, run 012 |

## Status

Release 1.0, commit a126cda, is signed off. `signoff run --release` on
that commit gave SIGNOFF PASS with nothing open (30 checks passed, the
seven faults planted in the project's own checks caught), and a fresh clone
of it rebuilt with `make signoff` and `make handoff` gave the same layout
(final DEF SHA-256 364a01a1), SIGNOFF PASS again, and every own check
passing: Vt mix, leakage, scan shift, four-state reset check, clock gating,
floorplan and scan targets, and the hand-off views read back (run 013).
CI (`.ci/run` with an empty HOME) passed on a clean clone of a126cda,
8 checks in 12 minutes.
The figures above are those of run 011 and were read again off that clean
run. No sign-off item is pending, and `tb/pending` lists the known
weaknesses of the testbench.

The RTL is frozen at commit ac31f07, with `POLY_ARG_WIDTH` 18. The outline
that 53% starting utilization fixes is 167.40 x 83.70 um for both die and
core (14,011 um2). Later RTL changes need a reason from a report, a review
or a failing test.

Open, and not hidden by the figures above:
- The design is smaller than planned. At the largest allowed argument width
  it places 31,407 cells against the estimate of about 50,000, so the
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
- Two clock-gate mutants survive the testbench (`tb/pending`), because
  each only keeps a clock running. The clock gating check fails on both.
- The DRC deck samples 36 of the die's 153 windows, and the memories have
  no layout in the kit, so the GDS holds them as empty cells.

## Releases

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.0 | a126cda | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce the figures above | 011, 012, 013 |

Release 1.0 hands over the GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, constraints by mode, timing reports at SS and FF, and the
Vt mix and leakage before and after the recovery, all from `make handoff`.
`doc/integration.rst` tells the top level how to place, power, clock and
time two copies, and `doc/release_notes.rst` lists the views, how each was
made and checked, and the known limits. What stays open in it:
- the three rows of `tb/pending`: outputs not checked while
  `pix_out_valid` is 0, and two clock-gate mutants that only the clock
  gating check catches;
- the DRC deck's sample of 36 of the die's 153 windows;
- the memories' typical-only views, whose timing is derated and whose
  power is an estimate counted twice over, and which have no layout;
- the cell count, 31,407 placed against the estimate of about 50,000;
- the hand-off extraction's gap to the sign-off extraction, up to 11.3 ps
  at SS and 4.6 ps at FF on the block's outputs.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's properties, the four-state reset check, the testbench, coverage and mutants through the sign-off command, the flow through placement with equivalence and the floorplan check, the early sign-off of the placed design, then the whole layout and the clock gating check on the RTL and the final netlist |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, Vt recovery and ECO, GDS |
| `make signoff` | the layout from a clean checkout, the whole sign-off run, then the project's own checks |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, reports) in `build/handoff/` |
| `make handoff-check` | the hand-off views read back as the integrator reads them, against the layout and the last sign-off run's parasitics |
| `make bench` | the testbench alone, through the sign-off command |
| `make bench-runs` | the testbench runs in Verilator, or those named in `RUNS` (for example `RUNS="smoke resets"`) |
| `make own-checks` | the project's own checks on the built layout |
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
| `doc/` | specification, interface, implementation plan, integration notes, verification plan, design review record |
| `rtl/` | the SystemVerilog of the block, one module per file |
| `model/` | the bit-exact reference model and the generator of the constant tables |
| `tb/`, `tests/` | the top-level testbench, unit benches, vectors (`tests/cases/`, generated by `tests/gen_cases.py`), the four-state, scan shift and clock gating benches, and the faults planted in the own checks (`tests/faults/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, Vt recovery, ECO and GDS stages |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `scripts/` | the project's own checks: Vt mix, leakage, floorplan, scan chains, flops behind the clock gates, gating power |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
