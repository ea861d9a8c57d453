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

The chip of run chip-v: 66 pads with corners, fill and bond
pads, the core ring and pad straps, and the core block of run core-v in the
middle, with its history SRAMs in the north and south rows, the two product
banks with the product unit between them, and the keep-out in the north-east
corner.

**Status.** Main is not signed off. Runs core-v and chip-v
(`runs/core_closure_v.rst`), one `make signoff NUM_CORES=12` of a fresh
clone with an empty build folder, gave SIGNOFF PASS at both levels in both
configurations, and the scan, BIST and IR scripts passed. Two targets of
the project's own miss: the skew of shift group 1 (0.626 ns at the slow
corner, limit 0.6 ns) and the soft-reset assertion through the clear arcs,
which sign-off does not time (up to 4.880 ns short). Both stand in
`signoff/pending`. The run built commit 5cf758e, whose RTL mends two faults
of release 1.1: a `CARR_FREQ` write now wins over the loop update of a dump
that is in its history write, and a disable in the done-pulse cycle
advances the history count with the dump count. No `make release` has run
on this layout. Release 1.1 remains commit 860135f (runs core-u and chip-u,
`runs/core_closure_u.rst`). It has the two RTL faults above, and its
clear-arc paths were not timed.

**RTL freeze.** The RTL was frozen at commit 2a42d0e and has changed once
since, in 5cf758e, for the two faults above, which the bench checks in its
loop and registers runs. A change to `rtl/` needs a reason from a sign-off
report, a design review finding or a failing test, named in its commit.

## Targets and results

The table gives each target of the specification against the figure
measured on run core-v (core) and run chip-v (chip): one `make signoff
NUM_CORES=12` of commit 5cf758e, its sign-off steps on 6de6b71, which
changes no file that the flow reads (`runs/core_closure_v.rst`). Every
figure comes from that run's sign-off reports or from the project's scripts
on its databases.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sample throughput | at least 61.38 Msps | 61.386 Msps | core-v sign-off, bench | 6de6b71 |
| Bench runs, core and chip | all pass | 18 of 18 items at the core, 18 of 18 items at the chip | core-v, chip-v sign-off | 6de6b71 |
| Mutants caught, core | 85% of 30, 70% of 20 | 90% (27 of 30), 100% (20 of 20) | core-v sign-off | 6de6b71 |
| Coverage, lines and branches | 90% | 98.65% and 98.77% | core-v sign-off | 6de6b71 |
| Gate simulation, core and chip | all runs, all starts | 24 of 24 at the core, 24 of 24 at the chip | core-v, chip-v sign-off | 6de6b71 |
| Netlist against the RTL | every register | matched, `rtl` passes (10,556 registers) | core-v sign-off | 6de6b71 |
| Setup, all modes and corners | 0 ns | +0.100 ns func slow, +2.032 ns shift slow | core-v sign-off | 6de6b71 |
| Hold, all modes and corners | 0 ns | +0.048 ns func fast, +0.048 ns shift fast | core-v sign-off | 6de6b71 |
| Soft-reset assertion through clear arcs | 0 ns | missed: -4.880 ns datapath reset, -1.450 ns sample-path reset (setup, slow); hold and fast setup met | `scripts/targets/clear_arcs.tcl` on core-v | 8f31b93 |
| Slew, load, fanout limits; clock slew | none over | none over; worst clock slew 115.73 ps at the typical corner (150 ps) | core-v sign-off | 6de6b71 |
| Clock insertion from every clock pad | at most 3.5 ns | 3.360 ns from CLK, 3.408 ns from TEST_CLK (group 1 in both), 0.865 ns from SAMP_CLK, 1.428 ns from SPI_SCK (slow, from the pad pin); 1.454 ns at most fast | `scripts/targets` on core-v/chip-v | 6de6b71 |
| Skew within each shift group | at most 0.6 ns | missed in group 1: 0.308, 0.626, 0.340, 0.343 ns slow; 0.260 ns at most fast | `scripts/targets` on core-v | 6de6b71 |
| Hold buffers, both modes | under 8% of cell area | 0.88% (727 cells) | `scripts/targets` on core-v | 6de6b71 |
| Utilisation over the core less the keep-out | 53% | 52.84% | `scripts/targets` on core-v | 6de6b71 |
| Die area | at most 1870 um and 2630 um square | 1870 um at the core (`goals` passes), 2630 um at the chip (`goals` passes at both levels) | core-v, chip-v sign-off | 6de6b71 |
| IR drop of each rail, core, at the measured power | 1% (the core's share) | fed at the ring's joins: VSS 0.216%, VDD 0.211% (func); VSS 0.117%, VDD 0.122% (shift) | core-v sign-off, both configurations | 6de6b71 |
| Power | measured | 44.41 mW func, 44.21 mW shift with full chain loads (core, typical); chip 44.77 mW func, 44.50 mW shift | core-v, chip-v sign-off | 6de6b71 |
| DRC and LVS, core | clean | clean, the kit's extra rules included | core-v sign-off | 6de6b71 |
| Scan shift through all 12 chains, final netlist | every bit | 11,225 bits and 10,414 flop positions, no error | `scripts/scan_shift_sim.sh` in `make signoff` | 6de6b71 |
| Scan shift through the chip's pads, capture between two loads | every bit; group 0 first after SCAN_EN rises | 32,864 bits compared, 10,414 flop positions probed, capture changed 2,836 flops, group 0 first after each SCAN_EN rise | `scripts/chip_scan_sim.sh` in `make signoff` | 6de6b71 |
| Memory BIST on the final netlist | passes, names a faulty SRAM | passes with no fault; 8 of 8 injected faults flagged alone on the core, 8 of 8 through the chip's SPI pads | `scripts/bist_netlist_sim.sh`, `scripts/chip_bist_sim.sh` in `make signoff` | 6de6b71 |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 61,879 (71,207 placed) | core-v sign-off | 6de6b71 |
| Chip sign-off | SIGNOFF PASS | SIGNOFF PASS in both configurations, 30 checks (DRC, LVS 24 of 24, levels, slack +1.533 ns setup and +0.553 ns hold through the core's views) | chip-v sign-off | 6de6b71 |
| Flat timing, chip with the core | 0 ns | setup +0.100 ns func slow, +2.032 ns shift slow; hold +0.048 ns func fast, +0.048 ns shift fast; every net annotated, the 29 chip port-to-pad nets allowed bare by rule | `scripts/targets` on core-v/chip-v | 6de6b71 |
| IR drop at 1.25 times the power, per rail and mode | 2% | func 0.324% VDD, 0.305% VSS (16.2% of the limit), shift 0.213% VDD (10.7%), core and chip combined, core fed at the ring's joins | `make ir-reports` in `make signoff` | 6de6b71 |

## Open items

`signoff/pending` lists two open items, both measured on run core-v
(`runs/core_closure_v.rst`):

- The skew of shift group 1 is 0.626 ns at the slow corner against 0.6 ns
  (run core-u read 0.493 ns with the same flow). Its latest sink,
  `u_bank_port/pb_dvalid`, sits behind two `sg13g2_buf_8` of the group's
  tree that each drive 0.26 to 0.27 pF.
- The soft-reset assertion through the clear arcs misses by 4.880 ns for
  the datapath reset and 1.450 ns for the sample-path reset at the slow
  corner (`scripts/targets/clear_arcs.tcl`). Registers that the resets
  keep, `CARR_FREQ` among them, can take a mixture of old and new bits
  when a soft reset is requested in the cycle in which they load. Sign-off
  times no path through a clear or preset arc, so the project's script
  stands in for it. The mend is an RTL change, which needs a new layout.

`make signoff` fails in its targets step until both are mended. These
weaknesses stand:

- The port budgets use run core-s's routed base's clock arrivals (mean
  3.037 ns from `CLK`, 3.06 ns to 3.16 ns from `TEST_CLK`, slow). Run
  core-v's are later by up to 0.059 ns (`CLK` 3.096 ns, `TEST_CLK`
  groups 3.078 ns to 3.197 ns), and sign-off's slack at the ports is
  larger than that (output setup +1.413 ns at `IRQ`, output hold
  +0.243 ns at `SCAN_OUT` fast), but the ports' slack was not read with
  budgets from this run's arrivals.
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
- Three mutants of the first draw survive with no test that catches
  them: the bank update's write pointer inverted at a granted write, the
  sample-path reset synchronizer's clock inverted at a FIFO
  synchronizer, and an SRAM wrapper's `check_s4` stuck at 0.
- The carrier-word hold reaches the dump it is meant for only while each
  pass starts before its channel's next dump loads, which the minimum
  epoch gives. No assertion checks it.
- Found in the documents and not yet changed: the specification's sections
  1 and 6.1 count eight SRAMs and eight BIST bits, true at six channels
  only, and the integration notes' section 3 still says that the insertion
  from `CLK` and `TEST_CLK` misses. The symbol unit's fetched-shift count
  is not cleared at enable, so a `SYMBOLS` fetch before an enable and its
  commit after it may start from stale state. That was not checked
  further.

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
