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

![Routed core](runs/veneer_core.png)

The picture shows the routed core of run core-l after its ECO (variant
`eco`): history SRAMs in the north and south rows beside the central
channel, the two product banks with the product unit between them, and the
keep-out in the north-east corner; the block's metal fill covers the rest.

**The design is not signed off.** The complete `signoff run` on record is
that of run core-k (SIGNOFF FAIL on setup -0.720 ns and hold -0.123 ns,
with DRC, LVS, power and IR passing) and the chip around it (run chip-k:
LVS passes, DRC failed on metal density, TopMetal slits and doubled
TopVia2 arrays, all changed since). The final core is run core-l, placed
again with the fitted wire estimates, with a timing ECO on sign-off's own
parasitics: its sign-off timing reads setup -0.051 ns at 10 endpoints and
hold met in every mode and corner, with four pins over the slew limit
(`runs/core_eco.rst`). Its full sign-off passes function, equivalence, `rtl`, LVS, routing, power, IR,
gate simulation and mutants, and fails on that setup, the slew pins, clock
slew at two pins, and fill too near the block's edge pins (its only DRC
fault; SIGNOFF FAIL, 25 checks passed). The chip around
it passes timing through the core's views, electrical, density, routing,
power, IR and gate simulation; its DRC had not ended. `signoff/pending` lists each miss with its figure.

**RTL freeze.** The RTL is frozen at commit d012c6b. On the routed core the
netlist matches it register by register (`rtl` passes), the bench passes at
both levels, and coverage and both mutant draws meet their bars. A later
change to `rtl/` needs a reason from a sign-off report, a design review
finding or a failing test, named in its commit.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run and the commit. Run core-k is the core of commit
d012c6b (RTL and flow to the clock tree) routed again with the wire
estimates of commit 12b2434, and signed off with the configuration of
commit 262eefe. Run chip-k is the chip of run chip-c with the GDS and
views of run core-k merged in (`runs/chip_signoff.rst`). Run core-l is the
same synthesis from the floorplan on with the fitted estimates, and its ECO
(variant `eco`, with `flow/scripts/eco_fix.tcl`) the final core
(`runs/core_eco.rst`); its figures come from the checks of its full
sign-off that had ended when these records were written.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sample throughput | at least 61.38 Msps | 61.39 Msps | core-k sign-off, bench | 37477f8 |
| Bench runs, core and chip | all pass | 18 of 18 items at both levels | core-k, chip-c sign-off | 37477f8 |
| Mutants caught, core | 85% of 30, 70% of 20 | 87% (26 of 30), 95% (19 of 20) | core-k sign-off | 37477f8 |
| Mutants caught, chip | 85% of 30, 70% of 20 | 90% (27 of 30), 100% (20 of 20) | chip-c sign-off | 37477f8 |
| Coverage, lines and branches | 90% | 98.6% and 98.8% | `signoff --only coverage` | 37477f8 |
| Gate simulation, core and chip | all runs, all starts | 24 of 24 at both levels | core-k, chip-c sign-off | 4b31404 |
| Netlist against the RTL | every register | matched, `rtl` passes | core-j, core-k sign-off | d012c6b |
| Setup, all modes and corners | 0 ns | -0.051 ns func slow (10 endpoints); -0.720 ns on core-k | core-l ECO sign-off (full run, timing part) | f2806b2 |
| Hold, all modes and corners | 0 ns | met in both modes at three corners; -0.123 ns on core-k | core-l ECO sign-off (full run, timing part) | f2806b2 |
| Slew, load, fanout limits | none over | 4 slew pins on one net (3.265 ns against 2.507 ns); load and port buffers pass | core-l ECO sign-off (full run) | f2806b2 |
| Chip slack through the core's views | 0 ns | met in both modes at three corners | chip-c, chip-k sign-off | 65e9e29 |
| Flat timing, chip with the core | 0 ns | setup -0.720 ns func slow, -0.126 ns shift slow; hold -0.016 ns func fast | `scripts/targets` on core-k, chip-k | 0bae166 |
| Clock insertion from the CLK pad | at most 3.5 ns | 3.28 to 3.66 ns slow (groups 1 and 3 missed), 1.33 to 1.52 ns fast | `scripts/targets` on core-k, chip-k | 0bae166 |
| Skew within each shift group | at most 0.6 ns | 0.58, 0.89, 0.70, 0.81 ns slow (three groups missed); at most 0.37 ns fast | `scripts/targets` on core-k | 0bae166 |
| Hold buffers, both modes | under 8% of cell area | 1.15% (948 cells) | `scripts/targets` on core-k | 0bae166 |
| Utilisation over the core less the keep-out | 53% | 52.79% | `scripts/targets` on core-k | 0bae166 |
| DRC and LVS, core | clean | clean on core-k (extra rules included); the final core's run had not ended | core-k sign-off | 262eefe |
| DRC and LVS, chip | clean | LVS clean; DRC: density, slits and TopVia2 faults on chip-k, fixed since, final run not ended | chip-k2, chip-l | a330527 |
| Scan shift through all 12 chains, final netlist | every bit | 10,993 bits and 10,382 flop positions, no error | `scripts/scan_shift_sim.sh` on core-k and the final core (core-l ECO) | f2806b2 |
| Memory BIST on the final netlist | passes, names a faulty SRAM | passes; 8 of 8 injected faults flagged alone | `scripts/bist_netlist_sim.sh` on core-k and the final core (core-l ECO) | f2806b2 |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 70,460 (10,384 flops after layout) | core-j | d012c6b |

Slack of the chip through the core's views leaves out the paths inside
the block; the core's own sign-off and the flat run cover them.

## Open items

- Core setup: -0.051 ns at 10 endpoints (bank port to bank update) on the
  ECO of run core-l; the ECO's sizing met it in the timer on sign-off's
  parasitics (+0.006 ns) and the rerouted nets lost it. A second ECO round
  is the next step.
- Four pins over the slow corner's slew limit on one frequency-loop net
  with an antenna diode.
- Clock slew of 209 ps at two register clock pins (typical corner), and
  fill 0.37 um from the block's Metal3 edge pins (11 M3Fil.c markers):
  fill near the pins is to be removed after the flow's fill.
- The chip's DRC on the final core had not ended (its density rules pass
  now). Its LVS passes 24 of 25 items: the core block counts as unproven
  inside it while the core's own DRC fails (the fill markers above), and
  `levels` fails while the core's run ends in SIGNOFF FAIL.
- Skew inside the shift groups (0.58 to 0.89 ns against 0.6 ns) and the
  insertion of groups 1 and 3 (3.54 and 3.66 ns against 3.5 ns) at the
  slow corner, measured on run core-k, since the clock trees use
  `sg13g2_buf_8` to meet the utilisation target. The target scripts and
  flat timing have not yet run on the final core.
- `runs/signoff.csv` (the `record` check) is written with the first
  sign-off that closes each level.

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
| `make final`, `make abstract` | the routed core and its views per corner |
| `make chip` | the routed chip with seal ring and fill |
| `make pictures` | layout pictures in `runs/` |
| `make signoff` | both levels to GDS and `signoff run` in both modes, with the shift workload's power and IR |
| `make targets` | the target scripts, flat timing, and the gate-level shift and BIST simulations |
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
| `scripts/` | project checks (CI, four-state and netlist simulations, floorplan, targets) |
| `signoff/` | sign-off configuration, specification limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
