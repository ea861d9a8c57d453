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

The chip of run chip-w, whose layout run chip-x repeats: 66 pads with
corners, fill and bond pads, the core ring and pad straps, and the core
block of run core-w in the middle, with its history SRAMs in the north and
south rows, the two product banks with the product unit between them, and
the keep-out in the north-east corner.

**Status.** Release 1.3 is commit 532bcbc, laid out in runs core-z and
chip-z (`runs/core_closure_z.rst`). Its flow places diodes beside the SRAM
and block inputs (from commit 753ff15), and its last ECO round buffers
each SRAM output within 5% of its load limit. `make signoff NUM_CORES=12`
ran on that commit to its end with status 0: SIGNOFF PASS at both levels
in both configurations, no marker from the strict antenna deck on either
level's GDS, and every scan, BIST, IR, window-proof and target step
passing. The run used run core-y's build folder, in which synthesis to ECO
round four had been made by the same scripts, and redid the stages from
the last ECO round on. `make release` on the same build folder gave
SIGNOFF PASS in all four configurations (30 checks at the core, 31 at the
chip, `record` and `lock` included), and `make handoff` wrote the
hand-off views. Release 1.2 (commit 9a3e808, runs
core-x and chip-x) breaks the kit's cumulative antenna ratio (200) on
three SRAM address nets, at 231 to 242 on Metal4, once a diode or driver
is counted on a layer only where the metal up to that layer joins the
gate. Release 1.1 (commit 860135f, runs core-u and chip-u) has the three
faults that 5cf758e and f204f4f mend.

**RTL freeze.** The RTL was frozen at commit 2a42d0e and has changed twice
since: in 5cf758e, for a `CARR_FREQ` write against a dump in its history
write and a disable in the done-pulse cycle, which the bench checks in its
loop and registers runs, and in f204f4f, for the soft-reset assertion
through the clear arcs, which `scripts/targets/clear_arcs.tcl` times and
`scripts/soft_reset_proof.sh` proves the window of. A change to `rtl/`
needs a reason from a sign-off report, a design review finding or a
failing test, named in its commit.

## Targets and results

The table gives each target of the specification against the figure
measured on run core-z (core) and run chip-z (chip): `make signoff
NUM_CORES=12` of commit 532bcbc (`runs/core_closure_z.rst`). Every figure
comes from that run's sign-off reports or from the project's scripts in
it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sample throughput | at least 61.38 Msps | 61.386 Msps | core-z sign-off, bench | 532bcbc |
| Bench runs, core and chip | all pass | 18 of 18 items at the core, 18 of 18 items at the chip | core-z, chip-z sign-off | 532bcbc |
| Mutants caught, core | 85% of 30, 70% of 20 | 86.7% (26 of 30), 100% (20 of 20) | core-z sign-off | 532bcbc |
| Coverage, lines and branches | 90% | 98.66% and 98.65% | core-z sign-off | 532bcbc |
| Gate simulation, core and chip | all runs, all starts | 24 of 24 at the core, 24 of 24 at the chip | core-z, chip-z sign-off | 532bcbc |
| Netlist against the RTL | every register | matched, `rtl` passes (10,424 registers) | core-z sign-off | 532bcbc |
| Setup, all modes and corners | 0 ns | +0.095 ns func slow, +1.864 ns shift slow | core-z sign-off | 532bcbc |
| Hold, all modes and corners | 0 ns | +0.031 ns func fast, +0.072 ns shift fast | core-z sign-off | 532bcbc |
| Soft-reset assertion through clear arcs | 0 ns | met: with the quiet flag held, no kept register reached through the datapath reset (802 with it free), and the sample-path reset's 5 FIFO pointer synchronizer inputs at +2.840 ns slow, +5.630 ns fast; hold met | `scripts/targets/clear_arcs.tcl` in `make signoff` | 532bcbc |
| Slew, load, fanout limits; clock slew | none over | none over (worst load 297.9 fF against 300 fF, a flop; worst SRAM output 53.89 fF at the typical corner); worst clock slew 102.19 ps at the typical corner (150 ps) | core-z sign-off | 532bcbc |
| Clock insertion from every clock pad | at most 3.5 ns | 3.137 ns from CLK, 3.216 ns from TEST_CLK, 0.840 ns from SAMP_CLK, 1.426 ns from SPI_SCK (slow, from the pad); 1.351 ns and 1.397 ns from CLK and TEST_CLK fast | `scripts/targets` in `make signoff` | 532bcbc |
| Skew within each shift group | at most 0.6 ns | 0.351, 0.382, 0.291, 0.414 ns slow; 0.215 ns at most fast | `scripts/targets` in `make signoff` | 532bcbc |
| Hold buffers, both modes | under 8% of cell area | 0.89% (733 cells) | `scripts/targets` in `make signoff` | 532bcbc |
| Utilisation over the core less the keep-out | 53% | 52.74% | `scripts/targets` in `make signoff` | 532bcbc |
| Die area | at most 1870 um and 2630 um square | 1870 um at the core (`goals` passes), 2630 um at the chip (`goals` passes at both levels) | core-z, chip-z sign-off | 532bcbc |
| IR drop of each rail, core, at the measured power | 1% (the core's share) | fed at the ring's joins: VSS 0.213%, VDD 0.199% (func); VSS 0.124%, VDD 0.125% (shift) | core-z sign-off, both configurations | 532bcbc |
| Power | measured | 43.78 mW func, 43.99 mW shift with full chain loads (core, typical); chip 44.14 mW func, 43.87 mW shift | core-z, chip-z sign-off | 532bcbc |
| DRC and LVS, core | clean | clean, the kit's extra rules included | core-z sign-off | 532bcbc |
| Scan shift through all 12 chains, final netlist | every bit | 11,217 bits and 10,422 flop positions, no error | `scripts/scan_shift_sim.sh` in `make signoff` | 532bcbc |
| Scan shift through the chip's pads, capture between two loads | every bit; group 0 first after SCAN_EN rises | 32,856 bits compared, 10,422 flop positions probed, capture changed 1,956 flops, group 0 first after each SCAN_EN rise | `scripts/chip_scan_sim.sh` in `make signoff` | 532bcbc |
| Memory BIST on the final netlist | passes, names a faulty SRAM | passes with no fault; 8 of 8 injected faults flagged alone on the core, 8 of 8 through the chip's SPI pads | `scripts/bist_netlist_sim.sh`, `scripts/chip_bist_sim.sh` in `make signoff` | 532bcbc |
| Antenna ratio on the final GDS, a diode counted only from the metal that joins it | 200 (Ant.b) | no marker on the core's or the chip's GDS (release 1.2, run core-x: 231 to 242 on Metal4 at three SRAM address pins) | `scripts/antenna_gds.py` in `make signoff` | 532bcbc |
| Soft-reset quiet window | proved | PDR proof passes for any request sequence | `scripts/soft_reset_proof.sh` in `make signoff` | 532bcbc |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 61,492 (71,473 placed) | core-z sign-off | 532bcbc |
| Chip sign-off | SIGNOFF PASS | SIGNOFF PASS in both configurations, 30 checks (DRC, LVS 24 of 24, levels, slack +2.098 ns setup and +0.588 ns hold through the core's views) | chip-z sign-off | 532bcbc |
| Flat timing, chip with the core | 0 ns | setup +0.095 ns func, +1.864 ns shift (slow); hold +0.036 ns func, +0.072 ns shift (fast) | `scripts/targets` in `make signoff` | 532bcbc |
| IR drop at 1.25 times the power, per rail and mode | 2% | func 0.309% VDD, 0.301% VSS (15.4% of the limit), shift 0.217% VDD (10.8%), core and chip combined, core fed at the ring's joins | `make ir-reports` in `make signoff` | 532bcbc |

## Open items

`signoff/pending` lists no open item. These weaknesses stand:

- `report_check_types -violators` lists no max_capacitance pin in this
  OpenROAD (seen on run core-y's round three with sign-off's parasitics,
  where `A_DOUT[1]` read 65.0 fF against 64 fF). `eco_edit.tcl`'s list of
  drivers to buffer and `eco.tcl`'s size-back after power recovery still
  read that report, so they act on slew alone. Cell drivers near a load
  limit are sized up from the worst-pin report (`limit_drivers.tcl`)
  ahead of each round's hold repair, and SRAM outputs get the last
  round's buffers; a load pushed over a limit by round four's hold
  buffers is found by sign-off alone.
- SRAM inputs held by a tie cell get no diode of their own and rely on
  the tie cell's output diffusion on the same net. The strict antenna
  deck passes them on runs core-y and core-z.

- The soft-reset target leaves out, and counts, registers without a
  reset, clock gates that clock only cleared or resetless registers, SRAM
  data pins where no other pin of the same SRAM is reached, and scan pins.
  The first two rest on the specification's rule that a register without
  a reset is read only behind a valid bit or after it has been written,
  which the four-state simulation checks after `RST_N` and nothing checks
  after a soft reset. The sample-path reset still reaches the FIFO's five
  read-pointer synchronizer inputs in the write domain, which the same
  request clears through the write side's synchronizer, at +2.840 ns
  (run core-z, slow).
- The quiet flag holds the kept registers' view of a domain at its reset
  values from one edge after the request, one edge before the clear, and
  a request must last three core cycles to assert the clear for one.
- Mutant 30 of the first draw (the sample-path soft reset's window
  restarting at every cycle of the request, `rtl/vd_soft_reset.sv`)
  survives the bench (runs core-x and core-z), since it only keeps the flag three
  edges longer after the release. `scripts/soft_reset_proof.sh` fails on
  it. A bench
  check on the flags inside the core is refused by sign-off's design
  check, which allows no bench to reach inside the design, so the bench
  still misses it.
- Three mutants of the first draw survive with no test that catches
  them: the bank update's write pointer inverted at a granted write, the
  sample-path reset synchronizer's clock inverted at a FIFO
  synchronizer, and an SRAM wrapper's `check_s4` stuck at 0.
- ECO round one's sizing of late clock tree buffers uses two limits
  (0.15 ns behind the group's median, 0.12 ns of output slew) set on run
  core-v's layout and seen to work on the layouts of runs core-w,
  core-x and core-y alone (run core-z keeps run core-y's rounds one to
  four).
- The port budgets use run core-s's routed base's clock arrivals (mean
  3.037 ns from `CLK`, 3.06 ns to 3.16 ns from `TEST_CLK`, slow). Run
  core-x's are up to 0.10 ns earlier (2.956 ns; 3.010 ns to 3.145 ns),
  and the budgets were not set again from them; sign-off's port checks and
  the flat timing through the pads pass with the budgets as they stand.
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
- The carrier-word hold reaches the dump it is meant for only while each
  pass starts before its channel's next dump loads, which the minimum
  epoch gives. No assertion checks it.
- The symbol unit's fetched-shift count is not cleared at enable, so a
  `SYMBOLS` fetch before an enable and its commit after it may start from
  stale state. That was not checked further.
- Release 1.3's layout reuses run core-y's synthesis to ECO round four,
  made by the same scripts; no run of 532bcbc started from an empty
  build folder. `make handoff` ran in the run's clone with the run's new
  rows of `runs/signoff.csv` and pictures not yet committed, so its
  manifest names `532bcbc-dirty`.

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
generator, runs the antenna deck's self-test on two small layouts, runs `signoff --only lock,design,bench,mutants,coverage` on the core and
`--only lock,design,bench` on the chip, the four-state Icarus check, the
soft-reset window proof, the core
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
| `make signoff` | both levels to GDS, every `signoff run` (functional and shift configurations), the targets, IR at 1.25 times power, the gate-level simulations of core and chip, the soft-reset window proof and the antenna deck on both levels' GDS; fails at the end if any step fails or any sign-off run ends other than in SIGNOFF PASS |
| `make release` | `signoff run --release` of both levels in both configurations (functional and shift workload), side by side, after `make signoff`; fails unless all four end in SIGNOFF PASS |
| `make ir-reports` | IR drop of both modes at 1.25 times power, reports in `build/ir_reports/`, maps in `runs/` |
| `make handoff` | hand-off views in `build/handoff/` and the pinout and scan chain tables |
| `make antenna-core`, `make antenna-chip` | the kit's antenna deck on the final GDS of each level, with a diode or driver counted on a layer only where the metal up to that layer joins it to the gate (`scripts/antenna_gds.py`), report in `build/antenna/` |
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
| `scripts/` | project checks (CI, four-state and netlist simulations, floorplan, targets, the frequency loop's equivalence proof, the soft-reset window proof) |
| `signoff/` | sign-off configuration, specification limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

`flow/scripts/eco_fix.tcl` is outside the build and CI. It renamed a net
that kept a port's name, tied port buffers' supply pins and repeated
antenna repair on the routed ECO of run core-l, and it runs at commit
8e4d9ef; the flow's ECO avoids those faults. No other ECO script
or metal patch stands outside the flow's own stages.
