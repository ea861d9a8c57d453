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

The chip of run chip-u (release 1.1): 66 pads with corners, fill and bond
pads, the core ring and pad straps, and the core block of run core-u in the
middle, with its history SRAMs in the north and south rows, the two product
banks with the product unit between them, and the keep-out in the north-east
corner.

**Status.** Release 1.1 is commit 860135f (runs core-u and chip-u,
`runs/core_closure_u.rst`): one `make signoff NUM_CORES=12` of a fresh
clone with an empty build folder passed every step, and `make release`
ended in SIGNOFF PASS at both levels in both configurations (functional and
shift workload). Against release 1.0 (commit 5c9b49c, runs core-r and
chip-r), it buffers the two clock pins and each group gate, which brings
the clock insertion from every clock pad under the 3.5 ns target (release
1.0 missed it from `CLK` and `TEST_CLK` once measured from every pad); it
joins the flat scripts' parasitics across the core boundary and holds them
to 0.1% bare nets; it loads every scan chain fully before the shift power
window; it feeds the core's IR where the chip's ring joins its straps; it
writes the core's Liberty views per mode and corner from sign-off's
parasitics; it derives the port budgets from the measured clock arrival;
its ECO steps carry on or stop with an error; and `make signoff` passes a
step only on `SIGNOFF PASS`. The release 1.1 candidate, runs core-t and
chip-t (`runs/core_closure_t.rst`), failed on one flop's clock slew, the
chip's crossings check in shift mode and the shift configurations' record
rows; commits 7b7d168 and 3c114f5 are its fixes.

**RTL freeze.** The RTL is frozen at commit 2a42d0e. That commit changed
the frequency loop alone, with run core-p's path report as its reason
(design review DR-28): stage 3 reads the stepped channel's integrator, so
stage 4 adds from a register. A PDR proof shows the loop's ports unchanged
(`scripts/frequency_loop_equiv.sh`). On run core-u the netlist matches the
RTL register by register (`rtl` passes), the bench passes at both levels,
and coverage and both mutant draws meet their bars. A later change to
`rtl/` needs a reason from a sign-off report, a design review finding or a
failing test, named in its commit.

## Targets and results

The table gives each target of the specification against the figure
measured on run core-u (core) and run chip-u (chip), the release 1.1 run:
one `make signoff NUM_CORES=12` and `make release` of commit 860135f
(`runs/core_closure_u.rst`). Every figure comes from that run's sign-off
reports or from the project's scripts within it, except release 1.0's
insertion, which the insertion row gives for comparison.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sample throughput | at least 61.38 Msps | 61.386 Msps | core-u sign-off, bench | 860135f |
| Bench runs, core and chip | all pass | 18 of 18 items at the core, 18 of 18 items at the chip | core-u, chip-u sign-off | 860135f |
| Mutants caught, core | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | core-u sign-off | 860135f |
| Coverage, lines and branches | 90% | 98.65% and 98.77% | core-u sign-off | 860135f |
| Gate simulation, core and chip | all runs, all starts | 24 of 24 at each level | core-u, chip-u sign-off | 860135f |
| Netlist against the RTL | every register | matched, `rtl` passes (10,556 registers) | core-u sign-off | 860135f |
| Setup, all modes and corners | 0 ns | +0.104 ns func slow, +1.977 ns shift slow | core-u sign-off | 860135f |
| Hold, all modes and corners | 0 ns | +0.060 ns func fast, +0.066 ns shift fast | core-u sign-off | 860135f |
| Slew, load, fanout limits; clock slew | none over | none over (19 of 19); clocks 25 of 25, worst clock slew 126.49 ps at the typical corner (150 ps) | core-u sign-off | 860135f |
| Clock insertion from every clock pad | at most 3.5 ns | met: 3.259 ns from CLK, 3.273 ns from TEST_CLK (group 3 in both), 0.849 ns from SAMP_CLK, 1.483 ns from SPI_SCK (slow, from the pad pin); 1.424 ns at most fast. Release 1.0: 3.582 ns and 3.875 ns | `scripts/targets` in `make signoff` | 860135f |
| Skew within each shift group | at most 0.6 ns | 0.339, 0.493, 0.379, 0.350 ns slow; 0.211 ns at most fast | `scripts/targets` in `make signoff` | 860135f |
| Hold buffers, both modes | under 8% of cell area | 0.87% (719 cells) | `scripts/targets` in `make signoff` | 860135f |
| Utilisation over the core less the keep-out | 53% | 52.80% | `scripts/targets` in `make signoff` | 860135f |
| Die area | at most 1870 um and 2630 um square | 1870 um and 2630 um (`goals` passes at both levels) | core-u, chip-u sign-off | 860135f |
| IR drop of each rail, core, at the measured power | 1% (the core's share) | fed at the ring's joins: VSS 0.233%, VDD 0.213% (func); VSS 0.122%, VDD 0.122% (shift) | core-u sign-off, both configurations | 860135f |
| Power | measured | 44.32 mW func, 44.10 mW shift with full chain loads (core, typical); chip 44.67 mW func, 44.40 mW shift | core-u, chip-u sign-off | 860135f |
| DRC and LVS, core | clean | clean, the kit's extra rules included | core-u sign-off | 860135f |
| Scan shift through all 12 chains, final netlist | every bit | 11,225 bits and 10,414 flop positions, no error | `scripts/scan_shift_sim.sh` in `make signoff` | 860135f |
| Scan shift through the chip's pads, capture between two loads | every bit; group 0 first after SCAN_EN rises | 32,864 bits compared, 10,414 flop positions probed, capture changed 2,115 flops, group 0 first after each SCAN_EN rise | `scripts/chip_scan_sim.sh` in `make signoff` | 860135f |
| Memory BIST on the final netlist | passes, names a faulty SRAM | passes with no fault; 8 of 8 injected faults flagged alone on the core, 8 of 8 through the chip's SPI pads | `scripts/bist_netlist_sim.sh`, `scripts/chip_bist_sim.sh` in `make signoff` | 860135f |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 61,900 (71,098 placed) | core-u sign-off | 860135f |
| Chip sign-off | SIGNOFF PASS | SIGNOFF PASS in both configurations, 30 checks (DRC, LVS 24 of 24, levels, slack +1.336 ns setup and +0.546 ns hold through the core's views) | chip-u sign-off and release runs | 860135f |
| Flat timing, chip with the core | 0 ns | setup +0.104 ns func slow, +1.977 ns shift slow; hold +0.060 ns func fast, +0.066 ns shift fast; every net annotated, the 29 chip port-to-pad nets allowed bare by rule | `scripts/targets` in `make signoff` | 860135f |
| IR drop at 1.25 times the power, per rail and mode | 2% | func 0.327% VDD and VSS (16.3% of the limit), shift 0.212% VDD (10.6%), core and chip combined, core fed at the ring's joins | `make ir-reports` in `make signoff` | 860135f |

## Open items

`signoff/pending` lists no open item: the clock insertion target, missed
on release 1.0, is met on release 1.1 (3.259 ns from `CLK` and 3.273 ns
from `TEST_CLK`, from the pad, slow). These weaknesses stand:

- The port budgets use run core-s's routed base's clock arrivals (mean
  3.037 ns from `CLK`, 3.06 ns to 3.16 ns from `TEST_CLK`, slow); run
  core-u's are later by up to 0.069 ns (`CLK` 3.106 ns, `TEST_CLK`
  groups 3.032 ns to 3.224 ns), and the ports' own slack is larger than
  that (`runs/core_closure_u.rst`, section 5).
- The ECO's clock slew bound (0.18 ns at the slow corner for sign-off's
  150 ps at the typical one) rests on one pin's ratio of the two; the
  flow does not time the typical corner.
- The chip's sign-off reads a typical view merged from the func and
  shift views, because sign-off takes a block's structure from that
  corner's view alone; `make handoff` ships the two views, not the merge.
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
generator, runs `signoff --only lock,design,bench,mutants,coverage` on the core and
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
