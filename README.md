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

The picture shows the routed core of run core-q after its fourth ECO round
(variant `eco4`, the final core of the Makefile): history SRAMs in the north
and south rows beside the central channel, each pair 10 um apart, the two
product banks with the product unit between them, and the keep-out in the
north-east corner; the block's metal fill covers the rest.

![Chip](runs/veneer_chip.png)

The chip (run chip-q): 66 pads with corners, fill and bond pads, the core
ring and pad straps, the core block in the middle.

**Sign-off state.** Run core-q is `make signoff` from an empty build
folder on commit 2a42d0e, inside the project folder, eight threads (312
minutes). Both levels end in SIGNOFF PASS with `lock` compared. The core
passes 29 checks: setup +0.104 ns and hold +0.060 ns over both modes and
three corners, DRC with the kit's extra rules and no marker, LVS, power
44.19 mW, IR, gate simulation, netlist against RTL, mutants and coverage.
The chip (run chip-q) passes 30: DRC, LVS 24 of 24 with the core block
proven by its own run, levels, power 44.51 mW. The shift workload's power
and IR pass at both levels, and the scan shift, the memory BIST on the core
and through the chip's pads, and the IR reports at 1.25 times power pass.

`make signoff` still exited with an error, for three reasons, so **the
design is not signed off** and release 1.0 is not declared:

- Its targets step failed on a fault of the project's flat annotation
  check, which passed a chip port to `get_nets -of_objects` (run core-p's
  step failed the same way). Fixed in commit a5058dd; run again on run
  core-q's databases, flat timing and clock insertion pass in both modes
  and corners.
- Utilisation reads 53.02% against 53%. The frequency loop's new stage-3
  register added about 1,500 um2 of cells over run core-p (52.97%).
- The chip-level scan simulation's C++ compile was killed for memory:
  Verilator built the model in two groups, each compiler took 24 GB, and
  a second try alone was killed the same way. Built in eight groups (at
  most 4.4 GB a compiler), it passes on the same netlists.

Runs core-o and core-p came before (`runs/core_closure_o.rst`,
`runs/core_closure_p.rst`): run core-p's final core missed setup by
0.0004 ns on the frequency loop's integrator add and one load by 0.3 fF,
and run core-q fixes both causes (`runs/core_closure_q.rst`).
`signoff/pending` lists each open item with its figure.

**RTL freeze.** The RTL is frozen at commit 2a42d0e. That commit changed
the frequency loop alone, with run core-p's path report as its reason
(design review DR-28): stage 3 reads the stepped channel's integrator, so
stage 4 adds from a register. A PDR proof shows the loop's ports unchanged
(`scripts/frequency_loop_equiv.sh`). On run core-q the netlist matches the
RTL register by register (`rtl` passes), the bench passes at both levels,
and coverage and both mutant draws meet their bars. A later change to
`rtl/` needs a reason from a sign-off report, a design review finding or a
failing test, named in its commit.

## Targets and results

The table gives each target of the specification against the figure
measured on run core-q (core) and run chip-q (chip), `make signoff` on
commit 2a42d0e (`runs/core_closure_q.rst`). Rows marked a5058dd were
measured by the project's scripts of that commit on the same databases,
after the step of `make signoff` had failed on a fault of the script.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sample throughput | at least 61.38 Msps | 61.386 Msps | core-q sign-off, bench | 2a42d0e |
| Bench runs, core and chip | all pass | 18 of 18 items at each level | core-q, chip-q sign-off | 2a42d0e |
| Mutants caught, core | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | core-q sign-off | 2a42d0e |
| Coverage, lines and branches | 90% | 98.65% and 98.77% | core-q sign-off | 2a42d0e |
| Gate simulation, core | all runs, all starts | 24 of 24 | core-q sign-off | 2a42d0e |
| Netlist against the RTL | every register | matched, `rtl` passes (10,556 registers) | core-q sign-off | 2a42d0e |
| Setup, all modes and corners | 0 ns | +0.104 ns func slow, +1.849 ns shift slow | core-q sign-off | 2a42d0e |
| Hold, all modes and corners | 0 ns | +0.060 ns func fast, +0.060 ns shift fast | core-q sign-off | 2a42d0e |
| Slew, load, fanout limits; clock slew | none over | none over (19 of 19); clocks 25 of 25 | core-q sign-off | 2a42d0e |
| Clock insertion from the CLK pad | at most 3.5 ns | 3.075 to 3.441 ns slow, 1.243 to 1.379 ns fast, every group | `scripts/targets` on core-q, chip-q | a5058dd |
| Skew within each shift group | at most 0.6 ns | 0.349, 0.526, 0.360, 0.382 ns slow, at most 0.206 ns fast | `scripts/targets` in core-q's `make signoff` | 2a42d0e |
| Hold buffers, both modes | under 8% of cell area | 0.85% (704 cells) | `scripts/targets` in core-q's `make signoff` | 2a42d0e |
| Utilisation over the core less the keep-out | 53% | 53.02% (missed by 0.02 points) | `scripts/targets` in core-q's `make signoff` | 2a42d0e |
| Die area | at most 1870 um and 2630 um square | 1870 um and 2630 um (`goals` passes at both levels) | core-q, chip-q sign-off | 2a42d0e |
| IR drop of each rail, core, at the measured power | 1% (the core's share) | VSS 0.145%, VDD 0.125% (func); shift 0.043% | core-q sign-off | 2a42d0e |
| Power | measured | 44.19 mW func, 38.96 mW shift (typical) | core-q sign-off | 2a42d0e |
| DRC and LVS, core | clean | clean, the kit's extra rules included | core-q sign-off | 2a42d0e |
| Scan shift through all 12 chains, final netlist | every bit | 11,225 bits and 10,414 flop positions, no error | `scripts/scan_shift_sim.sh` in core-q's `make signoff` | 2a42d0e |
| Scan shift through the chip's pads, capture between two loads | every bit; group 0 first after SCAN_EN rises | 32,864 bits compared, 10,414 flop positions probed, capture changed 2,115 flops, group 0 first after each SCAN_EN rise | `scripts/chip_scan_sim.sh` on chip-q with core-q, run again in eight compile groups | 43e815a |
| Memory BIST on the final netlist | passes, names a faulty SRAM | passes with no fault; 8 of 8 injected faults flagged alone, on the core and through the chip's SPI pads | `scripts/bist_netlist_sim.sh`, `scripts/chip_bist_sim.sh` in core-q's `make signoff` | 2a42d0e |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 61,900 (72,212 placed) | core-q sign-off | 2a42d0e |
| Chip sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (DRC, LVS 24 of 24, levels, slack +1.722 ns setup and +0.545 ns hold through the core's views) | chip-q sign-off | 2a42d0e |
| Flat timing, chip with the core | 0 ns | setup +0.104 ns func slow, +0.153 ns shift slow; hold +0.060 ns func fast, +0.060 ns shift fast | `scripts/targets` on core-q, chip-q | a5058dd |
| IR drop at 1.25 times the power, per rail and mode | 2% | func 0.217% VDD (10.8% of the limit), shift 0.105% VDD (5.2%), core and chip combined | `make ir-reports` in core-q's `make signoff` | 2a42d0e |

## Open items

- No `make signoff` on one commit has yet exited without an error, so
  release 1.0 is not declared. Run core-q's failed on utilisation
  (53.02% against 53%), on the flat annotation check's fault (fixed in
  a5058dd) and on the chip-level scan simulation's compile, killed for
  memory (built in eight groups since). The next run must start from an
  empty `build/` on a commit that fixes all three.
- Utilisation needs about 700 um2 less cell area than run core-q has.
  The frequency loop's stage-3 register costs about 1,500 um2; run
  core-p's final core, without it, read 52.97% and missed setup.
- The netlist simulations' build in eight groups was run on the chip
  scan simulation only; the core's scan and BIST simulations and the
  bad-input runs of both were not run again with it.
- Round two's power recovery sizes buffers down past their load limits
  (19 drivers over, up to 480 fF, on run core-q). The limit step after it
  sizes them up again; the recovery itself does not respect the limits.
- The ECO's closing "after" figures in the flow log come from the flow's
  own extraction, not sign-off's: on run core-q round two they read
  +0.11 ns where sign-off's SPEF gave -0.07 ns.
- The flat timing script leaves the pad-to-core boundary nets without
  parasitics (seen while tracing a hold path on run core-m); no path in
  that trace depended on them.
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
| `make final`, `make abstract` | the routed core and its views per corner |
| `make chip` | the routed chip with seal ring and fill |
| `make eco` ... `make eco4` | the four ECO rounds; `eco4` is the final core |
| `make pictures` | layout pictures in `runs/` |
| `make signoff` | both levels to GDS, every `signoff run`, the targets, IR at 1.25 times power and the gate-level simulations of core and chip; fails at the end if any step fails |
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
