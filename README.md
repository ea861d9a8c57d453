# Veneer-Demod

Veneer-Demod is a differentially coherent Galileo E5 AltBOC demodulator chip
in IHP SG13G2. It takes 4-bit complex samples at 61.38 Msps from a separate RF
front end, correlates them in six channels against the eight-phase AltBOC
replica or a single E5a/E5b component, keeps 32 epochs of tap history per
channel in SRAM, forms differentially coherent products at four programmable
lags, decides data symbols and runs a frequency loop per channel. A host
reads products and symbols over SPI. The core runs at 137 MHz (7.30 ns). The
design has two levels, `veneer_core` (all logic and eight SRAMs, hardened as a
block) and `veneer_chip` (66 pads around the block). The channel count is six:
the specification allows six to eight, and six comes nearest the estimate of
about 32,000 instances (eight channels synthesized to about 96,000 cells).

![Chip](runs/veneer_chip.png)

The chip of run chip-r: 66 pads with corners, fill and bond pads, the
core ring and pad straps, and the core block of run core-r in the middle,
with its history SRAMs in the north and south rows, the two product banks
with the product unit between them, and the keep-out in the north-east
corner.

**Status.** Release 1.0 is commit 5c9b49c (runs core-r and chip-r): its
`make signoff` passed every step and `make release` ends in SIGNOFF PASS at
both levels. Read again as chip integration would, its records measured the
clock insertion from the `CLK` pad alone, and its flat scripts dropped the
core's half of every pad-to-core net. Measured with both halves and from
every clock pad, release 1.0 misses the 3.5 ns insertion target from `CLK`
(3.582 ns) and `TEST_CLK` (3.875 ns) at the slow corner, so that target is
listed in `signoff/pending`.

Release 1.1 is in preparation on main and is not signed off. Landed since
release 1.0: a buffer at each of the two clock pins and one beside each
group gate; insertion measured from every clock pad, per group, mode and
corner; the flat scripts' parasitics joined across the core boundary and
held to 0.1%; the shift workload loading every chain fully before its power
window; the core's IR fed where the chip's ring joins its straps; the core's
Liberty views per mode and corner from sign-off's parasitics; port budgets
derived from the measured clock arrival; ECO steps that carry on or stop
with an error; and `make signoff` passing a step only on `SIGNOFF PASS`
(`runs/core_closure_s.rst`). The release candidate, runs core-t and chip-t
(one clean `make signoff` of commit 4a1ded8, `runs/core_closure_t.rst`),
failed sign-off on three points: one flop's clock slew at the typical corner
(153 ps against 150 ps), the chip's crossings check in shift mode, which
reads the block from its func view alone, and the shift configurations'
missing record rows. Commits 7b7d168 and 3c114f5 fix them (a tighter ECO
clock slew bound, a merged typical view for the chip, shift runs with
`--record`). On the candidate, insertion from the pad is 3.253 ns from
`CLK` and 3.267 ns from `TEST_CLK` (slow), under the 3.5 ns target, with
+0.105 ns setup and +0.066 ns hold. Release 1.1 is to be declared from one
`make signoff` and `make release` of a clean checkout of the fixed commit.

**RTL freeze.** The RTL is frozen at commit 2a42d0e. That commit changed
the frequency loop alone, with run core-p's path report as its reason
(design review DR-28): stage 3 reads the stepped channel's integrator, so
stage 4 adds from a register. A PDR proof shows the loop's ports unchanged
(`scripts/frequency_loop_equiv.sh`). On run core-r the netlist matches the
RTL register by register (`rtl` passes), the bench passes at both levels,
and coverage and both mutant draws meet their bars. A later change to
`rtl/` needs a reason from a sign-off report, a design review finding or a
failing test, named in its commit.

## Targets and results

The table gives each target of the specification against the figure
measured on run core-r (core) and run chip-r (chip), the release 1.0 run on
commit 5c9b49c (`runs/core_closure_r.rst`). Rows measured again since on
those databases with later scripts or workloads name the commit of the
script; run core-s's routed base is given where it was measured.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sample throughput | at least 61.38 Msps | 61.386 Msps | core-r sign-off, bench | 5c9b49c |
| Bench runs, core and chip | all pass | 18 of 18 items at the core, 18 of 18 items at the chip | core-r, chip-r sign-off | 5c9b49c |
| Mutants caught, core | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | core-r sign-off | 5c9b49c |
| Coverage, lines and branches | 90% | 98.65% and 98.77% | core-r sign-off | 5c9b49c |
| Gate simulation, core | all runs, all starts | 24 of 24 | core-r sign-off | 5c9b49c |
| Netlist against the RTL | every register | matched, `rtl` passes (10,556 registers) | core-r sign-off | 5c9b49c |
| Setup, all modes and corners | 0 ns | +0.104 ns func slow, +1.850 ns shift slow | core-r sign-off | 5c9b49c |
| Hold, all modes and corners | 0 ns | +0.060 ns func fast, +0.060 ns shift fast | core-r sign-off | 5c9b49c |
| Slew, load, fanout limits; clock slew | none over | none over (19 of 19); clocks 25 of 25 | core-r sign-off | 5c9b49c |
| Clock insertion from every clock pad | at most 3.5 ns | missed: 3.582 ns from CLK, 3.875 ns from TEST_CLK (slow, from the pad pin); run core-s's routed base 3.253 and 3.332 ns | `scripts/targets`, core-r/chip-r and core-s base | e6b1da6 |
| Skew within each shift group | at most 0.6 ns | 0.350, 0.526, 0.362, 0.384 slow; 0.206 ns at most fast | `scripts/targets` in `make signoff` | 5c9b49c |
| Hold buffers, both modes | under 8% of cell area | 0.85% (704 cells) | `scripts/targets` in `make signoff` | 5c9b49c |
| Utilisation over the core less the keep-out | 53% | 52.78% | `scripts/targets` in `make signoff` | 5c9b49c |
| Die area | at most 1870 um and 2630 um square | 1870 um and 2630 um (`goals` passes at both levels) | core-r, chip-r sign-off | 5c9b49c |
| IR drop of each rail, core, at the measured power | 1% (the core's share) | fed at the ring's joins: VSS 0.233%, VDD 0.219% (func); VSS 0.122%, VDD 0.121% (shift) | core-r, `--only power,ir` | 4e859d4 |
| Power | measured | 44.19 mW func, 44.02 mW shift with full chain loads (typical) | core-r sign-off; shift `--only power,ir` | 4c56c7d |
| DRC and LVS, core | clean | clean, the kit's extra rules included | core-r sign-off | 5c9b49c |
| Scan shift through all 12 chains, final netlist | every bit | 11,225 bits and 10,414 flop positions, no error | `scripts/scan_shift_sim.sh` in `make signoff` | 5c9b49c |
| Scan shift through the chip's pads, capture between two loads | every bit; group 0 first after SCAN_EN rises | 32,864 bits compared, 10,414 flop positions probed, capture changed 2,115 flops, group 0 first after each SCAN_EN rise | `scripts/chip_scan_sim.sh` in `make signoff` | 5c9b49c |
| Memory BIST on the final netlist | passes, names a faulty SRAM | passes with no fault; 8 of 8 injected faults flagged alone on the core, 8 of 8 through the chip's SPI pads | `scripts/bist_netlist_sim.sh`, `scripts/chip_bist_sim.sh` in `make signoff` | 5c9b49c |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 61,900 (71,119 placed) | core-r sign-off | 5c9b49c |
| Chip sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (DRC, LVS 24 of 24, levels, slack +1.717 ns setup and +0.545 ns hold through the core's views) | chip-r sign-off | 5c9b49c |
| Flat timing, chip with the core | 0 ns | setup +0.104 ns func slow, +1.850 ns shift slow; hold +0.060 ns func fast, +0.060 ns shift fast, pad-to-core nets annotated | `scripts/targets` on core-r/chip-r | af3c9de |
| IR drop at 1.25 times the power, per rail and mode | 2% | func 0.334% VDD (16.7% of the limit), shift 0.211% VDD (10.6%), core and chip combined, core fed at the ring's joins | `scripts/targets/ir_targets.py` on core-r/chip-r | 4e859d4 |

## Open items

`signoff/pending` lists the insertion target, missed on release 1.0 and
met on the candidate core-t, until a release measures it. These
weaknesses stand:

- Release 1.1 has had no passing clean run: the candidate, runs core-t
  and chip-t, failed sign-off (`runs/core_closure_t.rst`); its fixes have
  been tried on its own database and views only.
- The port budgets use run core-s's routed base's clock arrivals (mean
  3.037 ns from `CLK`, 3.06 ns to 3.16 ns from `TEST_CLK`, slow); run
  core-t's are later by up to 0.07 ns (`runs/core_closure_t.rst`,
  section 4).
- The ECO's clock slew bound (0.18 ns at the slow corner for sign-off's
  150 ps at the typical one) rests on one pin's ratio of the two; the
  flow does not time the typical corner.
- The chip's sign-off reads a typical view merged from the func and
  shift views, because sign-off takes a block's structure from that
  corner's view alone; `make handoff` ships the two views, not the merge.
- The chip flow and sign-off with the per-mode views ran on run core-t's
  core; the merged typical view was tried there with partial sign-off
  runs only (`runs/core_closure_t.rst`, section 2).
- The views lose the 5% derates on check arcs, so the chip's scan-input
  hold through them reads about 0.57 ns better than flat timing.
- The chip's IR counts the core block as one load at its own run's power,
  and the core holds its 190 feed points at the ideal supply; the two
  worst drops are added.
- The Metal2 notch rule of the ECO reads routed wires only, not SRAM pin
  shapes; on run core-r's base it finds no net, and it was seen to find
  run core-o's net only on a rebuilt copy.
- The chip-level simulations use zero-delay models and check no timing.

## Tools

The project needs the installed tools and kit: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with OpenROAD and Yosys (with `read_slang`), Verilator, Icarus Verilog,
KLayout and the IHP SG13G2 kit with its SRAM and I/O libraries. Python 3 with
NumPy runs the reference model.

## Use

The test command that CI runs is:

    make ci

It runs the model tests, checks the committed vectors against their
generator, runs `signoff --only lock,design,bench,mutants` on the core and
`--only lock,design,bench` on the chip, the four-state Icarus check, the core
flow through global placement with its floorplan and scan check, and
`signoff run --early` on both levels. Other targets:

| Target | What it does |
|---|---|
| `make synth`, `make floorplan`, `make place` | core stages in `build/veneer_core/` |
| `make timing` | placed slack per mode and corner |
| `make final`, `make abstract` | the routed core and its Liberty views per mode and corner, from sign-off's parasitics, and the typical views of both modes merged for the chip's sign-off |
| `make chip` | the routed chip with seal ring and fill |
| `make eco` ... `make eco4`, `make eco5` | the four ECO rounds, then tie-cell sharing; `eco5` is the final core |
| `make pictures` | layout pictures in `runs/` |
| `make signoff` | both levels to GDS, every `signoff run` (functional and shift configurations), the targets, IR at 1.25 times power and the gate-level simulations of core and chip; fails at the end if any step fails or any sign-off run ends other than in SIGNOFF PASS |
| `make release` | `signoff run --release` of both levels in both configurations (functional and shift workload), side by side, after `make signoff`; fails unless all four end in SIGNOFF PASS |
| `make ir-reports` | IR drop of both modes at 1.25 times power, reports in `build/ir_reports/`, maps in `runs/` |
| `make handoff` | hand-off views in `build/handoff/` and the pinout and scan chain tables |
| `make targets` | the target scripts and flat timing on views that sign-off has written |
| `make all` | every result from the committed files |

`build/` is a scratch folder and is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `veneer_core.sv`, `veneer_chip.sv` |
| `tb/` | self-checking testbench and its reference arithmetic |
| `model/` | bit-exact Python reference model and vector generator |
| `tests/` | model tests; `tests/cases/` vectors written by `model.gen_cases` |
| `constraints/` | SDC per level and mode |
| `flow/` | ORFS configuration and hook scripts per level |
| `scripts/` | project checks (CI, four-state and netlist simulations, floorplan, targets, the frequency loop's equivalence proof) |
| `signoff/` | sign-off configuration, specification limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
