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
base layers, for later fixes in metal and vias alone, and changes nothing
that the top level sees. Releases 1.0 and 1.1 run at 1.0625 GHz (941 ps).

![Routed layout of release 2.1, spare cells in yellow](doc/layout.png)

## Targets and results

Release 2.1's figures come from its whole sign-off run 024 (commit e8504e3,
repeated by the release run and a clean checkout of commit baebb12 in run
026) and the spare stage's run 023, release 2.0's from run 021 (repeated by a
clean checkout in run 022), and release 1.1's from run 014. Power, IR drop
and memory paths rest on the memories' typical-only views and stated
power, so they are estimates.

| Target | Limit | Release 2.1, runs 023 and 024 | Release 2.0, run 021 | Release 1.1, run 014 | Source |
|---|---|---|---|---|---|
| Setup at SS | slack >= 0 at 800 ps (`func`), 5 ns (`shift`) | +21.7 ps, +223.4 ps | +21.5 ps, +222.7 ps | +21.2 ps, +212.6 ps at 941 ps | sign-off `slack` |
| Hold at SS and FF | slack >= 0 | +16.9 ps (SS), +5.9 ps (FF) | +19.7 ps, +5.9 ps | +21.1 ps, +6.6 ps | sign-off `slack` |
| Latency, pixel-in to code-out | exactly 29 cycles | 29 cycles, spread 0 | the same | 29 cycles (limit 40) | bench, sign-off `goals` |
| Throughput | >= 1,195 Mpix/s at 800 ps | 1,247.7 Mpix/s | 1,247.7 Mpix/s | 1,060.8 Mpix/s at 941 ps (limit 995) | bench `workload` |
| Pixel outputs without a pixel | 0 from the first edge in reset | 0 in every idle cycle of every run | the same | the same | locked bench |
| Drop-in | 2.1: ports, pins, pin order, outline, M9, placement and clock tree as release 2.0's final DEF; 2.0: the first five as release 1.1's | unchanged, 7 of 7 items; 1,260 cells added, none moved or removed, 303 nets rerouted | unchanged, 5 of 5 items | | sign-off `frozen` |
| Clock arrival | 2.1: mean register arrival and skew within 1 ps of release 2.0's | `clk` 199.3 ps, `axi_clk` 208.8 ps at SS (+0.3, +0.1); clock skew 14.0 ps, port skew 9.0 ps | 199.0 ps, 208.7 ps; 14.0 ps, 9.2 ps | | sign-off `clocks`, `make handoff-check` |
| Spare cells | groups at the derived pitch, every function cell within reach of each kind, inputs tied, flops on ungated leaves, RVT but LVT XOR2 | 84 groups on a 12 um grid; gates within 16.2 um and flops within 58.3 um of every cell (bounds 17 and 60 um); the 47 ps reach is not met (see Open) | none | none | `make spare-check`, `make spare-reach` |
| Static IR drop per rail | <= 3%, memories at 3.53, 2.36, 1.18 mW | 2.62% (18.3 mV) | 2.61% (18.3 mV) | 2.22% (memories at 3.0, 2.0, 1.0 mW) | sign-off `ir` |
| SLVT share of cells | <= 32% of the function's cells | 20.12% (19.41% with the spares) | 20.12% | 7.27% | `scripts/vt_mix.py` on the final DEF |
| RVT share of cells | >= 35% of the function's cells | 36.95% (38.94% with the spares) | 36.95% | 39.00% | `scripts/vt_mix.py` on the final DEF |
| TT leakage, standard cells | report before and after recovery | 123.9 uW before, 83.8 uW after, spares 0.27 uW of it (memories 1.16 mW) | 123.9 uW, 83.5 uW | 84.6 uW, 41.7 uW | `scripts/leakage.py` |
| Starting utilization | reported against the 53% that fixed the outline | 54.9% at the floorplan, 55.6% placed, 58.8% with spares and routed (57.8% without) | 54.9%, 55.6%, 57.8% | 52.9%, 55.6% routed | floorplan check, sign-off `placement` |
| Outline | 167.40 x 83.70 um, die = core | 167.40 x 83.70 um | the same | the same | sign-off `placement`, `frozen` |
| Die area | <= 14,012 um2 | 14,011 um2 | 14,011 um2 | 14,011 um2 | sign-off `goals` |
| Memories | nine, 3,013 um2 | nine, 3,013.2 um2 | the same | the same | sign-off `goals` |
| Size | at most 100,000 cells | 30,215 synthesized, 35,680 placed (34,420 without the spares), 5,157.4 um2 of cells (5,020.3 without) | 30,215, 34,420 | 27,538, 31,363 | sign-off `size`, `placement` |
| Coverage | 90% of lines and branches | 100% and 100% (three unreachable points excluded) | the same | the same | sign-off `coverage` |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | the same | the same | sign-off `mutants` |
| DRC, LVS, routing | clean | clean (DRC on 36 of 153 windows) | the same | clean | sign-off `drc`, `lvs`, `routing` |
| Power at TT on the workload | | 68.9 mW counted by the sign-off (51.5 mW in the memories); 37.4 mW with each memory once at its stated figure | 68.7 mW; 37.2 mW | 57.6 mW | sign-off `power`, `make memory-power` |
| Scan | full scan, 9 chains | 4,779 flops, 9 chains, shift passes; 84 spare flops out of the chains | 4,779 flops | the same | `tools/scan_shift.sh` |
| Clock gates idle the datapath in blanking | each gate pulses exactly when its enable is due | every due pulse seen, none with the enable 0 in 1,373 rises, 74.5% of the function's flops behind a gate | the same | every due pulse, none while drained | `make gating` |
| Own checks planted with faults | each caught | 12 of 12 | 10 of 10 | 8 of 8 | sign-off `faults` |
| Hand-off views read back | Liberty within a few ps of the layout | within 1.32 ps of flat timing on the hand-off parasitics; flat timing repeats the sign-off; up to 4.5 ps from release 2.0's views at some ports (see Open) | within 1.32 ps | within 1.3 ps | `make handoff-check` |

## Status

Release 2.1, commit baebb12, is signed off. `signoff run --release` on
that commit gave SIGNOFF PASS with 31 checks and nothing open, 12 planted
faults caught, and every own check passed on its layout, the spare check
among them (runs 024 and 026). A fresh clone of that commit rebuilt
release 2.0's final DEF (SHA-256 d4b0a2a9) and release 2.1's (ae6f5675)
with `make signoff` in 32 minutes and passed again, and CI (`.ci/run` with
an empty HOME) passed on a clean clone in under 6 minutes.

The spares were added by a stage of their own on release 2.0's routed
database, so release 2.0's placement, clock tree, Vt assignment and routing
stay as they were (runs 023 and 024). Release 2.0, commit 782ee69, is
signed off at 1.25 GHz with the same figures (runs 021 and 022).

Releases 1.0 (commit a126cda), 1.1 (commit 6f05d28) and 2.0 (commit
782ee69) are rebuilt from their own commits by `make release-1.0`,
`make release-1.1` and `make release-2.0`, each against the lock in force
at its release, and each gave its recorded final DEF bit for bit with
every sign-off run and own check passing (run 025).

Open, and not hidden by the figures above:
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
- The DRC deck samples 36 of the die's 153 windows, and the memories have
  no layout in the kit, so the GDS holds them as empty cells.

## Releases

| Release | Commit | Signed off | Runs |
|---|---|---|---|
| 1.0 | a126cda | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 011, 012, 013, 025 |
| 1.1 | 6f05d28 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 014, 015, 025 |
| 2.0 | 782ee69 | SIGNOFF PASS with `--release`, nothing open; rebuilt from this checkout bit for bit against its own lock, every check passing | 016 to 022, 025 |
| 2.1 | baebb12 | SIGNOFF PASS with `--release`, nothing open; clean-checkout `make signoff` and `make handoff` reproduce its figures and final DEF | 023 to 026 |

Each release hands over the GDS, abstract LEF, Liberty at SS, TT and FF,
netlist, SPEF, constraints by mode, timing reports at SS and FF, and the
Vt mix and leakage before and after the recovery; release 2.1 also hands
over its spare list and the delays of the spare kinds. `make handoff`
writes release 2.1's into `build/handoff/`, and `make release-1.0`,
`make release-1.1` and `make release-2.0` write the earlier releases' into
their own trees under `build/`. `doc/integration.rst` tells the top level
what release 2.1 changes and what it keeps, and `doc/release_notes.rst`
lists the views, how each was made and checked, and the known limits.

## Using the repository

| Command | What it does |
|---|---|
| `make test` | what CI runs: the model's properties, the four-state reset check, the testbench, coverage and mutants through the sign-off command, the flow through placement with equivalence and the floorplan check, the early sign-off of the placed design, and the clock gating check on the RTL |
| `make layout` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, Vt recovery and ECO (release 2.0's layout), GDS, the spare stage (release 2.1's layout), hand-off views |
| `make spares` | the spare stage alone on release 2.0's final layout, with the clock figures before and after |
| `make signoff` | the layout from a clean checkout, the whole sign-off run, then the project's own checks |
| `make handoff` | the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, reports, spare list) in `build/handoff/` |
| `make handoff-check` | the hand-off views read back as the integrator reads them, against the layout and the last sign-off run's parasitics |
| `make spare-check` | the spare cells of the final layout against the spare list, with the distance map |
| `make spare-reach`, `make spare-timing` | the reach of each spare kind on the tightest control paths, and the delays of the spare kinds at SS and FF |
| `make memory-power` | the last whole sign-off run's power with each memory counted once |
| `make release-1.0`, `make release-1.1`, `make release-2.0` | the earlier releases from their commits against their own locks: layout, sign-off, own checks and hand-off views, and their final DEFs against the recorded ones |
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
| `model/` | the bit-exact reference model and the generator of the constant tables |
| `tb/`, `tests/` | the top-level testbench, unit benches, vectors (`tests/cases/`, generated by `tests/gen_cases.py`), the four-state, scan shift and clock gating benches, and the faults planted in the own checks (`tests/faults/`) |
| `constraints/` | SDC by mode |
| `flow/` | floorplan, pin file, power grid, scan, placement, clock tree, routing, Vt recovery, ECO, spare and GDS stages |
| `signoff/` | the sign-off configuration, its locked limits and the open items |
| `scripts/` | the project's own checks (Vt mix, leakage, floorplan, scan chains, flops behind the clock gates, gating power, hand-off views, spare cells), the spare reach and delays, the memory power, the endpoint table and the rebuild of earlier releases |
| `runs/` | the table of runs and a record of each run that decided something |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
