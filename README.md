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

**Release 1.0** is commit 5c9b49c, with the figures of run core-r/chip-r.
`make signoff` passed every step and `make release` (`signoff run
--release` at each level) ends in SIGNOFF PASS at both levels, with `lock`
and `record` included and `signoff/pending` empty.

Run core-r/chip-r was started as `make signoff
SIGNOFF_FLAGS="--record --release"` from an empty build folder on commit
dbd04d8, inside the project folder, eight threads, at 08:31. It built both
levels to GDS (the chip's fill ended at 12:24), and its sign-off steps then
stopped at once, since `signoff` refuses `--record` together with
`--release`. Commit 5c9b49c puts `--record` back into `make signoff` and
adds `make release`. `make -o abstract signoff` then ran every step of the
recipe again on that build, from 12:29 to 13:52, and exited 0. It
rebuilt no database; the chip's GDS merge, seal ring and fill steps ran
again. The two commits differ only in the sign-off
recipe and the new release target, and the simulation scripts' change of
commit 522f06a landed before any simulation step started, so every file
that the run read is that of commit 5c9b49c. The core passes 29 checks
with `lock` compared:
setup +0.104 ns and hold +0.060 ns over both modes and three corners, DRC
with the kit's extra rules and no marker, LVS, power 44.19 mW, IR, gate
simulation, netlist against RTL, mutants and coverage. The chip passes 30:
DRC, LVS 24 of 24 with the core block proven by its own run, levels, power
44.51 mW. The release runs pass 30 checks at the core and 31 at the chip.
`build/signoff/status.txt` of the run:

    scan_shift_sim 0
    bist_netlist_sim 0
    chip_build 0
    veneer_core_shift 0
    veneer_core 0
    chip_bist_sim 0
    veneer_chip_shift 0
    chip_scan_sim 0
    ir_reports 0
    veneer_chip 0
    targets 0

Run core-r repeats run core-q through ECO round four (their routed bases
and clock-tree databases are byte for byte the same) and adds the
tie-cell sharing stage (variant `eco5`), which brought utilisation from
53.02% to 52.78% (`runs/core_closure_r.rst`). Runs core-o to core-q came
before (`runs/core_closure_o.rst` to `runs/core_closure_q.rst`).
`signoff/pending` is empty.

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
measured on run core-r (core) and run chip-r (chip), the release run on
commit 5c9b49c (`runs/core_closure_r.rst`).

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
| Clock insertion from the CLK pad | at most 3.5 ns | 3.076 ns to 3.444 ns slow, 1.243 ns to 1.380 ns fast, every group | `scripts/targets` in `make signoff` | 5c9b49c |
| Skew within each shift group | at most 0.6 ns | 0.350, 0.526, 0.362, 0.384 slow; 0.206 ns at most fast | `scripts/targets` in `make signoff` | 5c9b49c |
| Hold buffers, both modes | under 8% of cell area | 0.85% (704 cells) | `scripts/targets` in `make signoff` | 5c9b49c |
| Utilisation over the core less the keep-out | 53% | 52.78% | `scripts/targets` in `make signoff` | 5c9b49c |
| Die area | at most 1870 um and 2630 um square | 1870 um and 2630 um (`goals` passes at both levels) | core-r, chip-r sign-off | 5c9b49c |
| IR drop of each rail, core, at the measured power | 1% (the core's share) | VSS 0.145%, VDD 0.125% (func); VSS 0.043%, VDD 0.041% (shift) | core-r sign-off | 5c9b49c |
| Power | measured | 44.19 mW func, 38.96 mW shift (typical) | core-r sign-off | 5c9b49c |
| DRC and LVS, core | clean | clean, the kit's extra rules included | core-r sign-off | 5c9b49c |
| Scan shift through all 12 chains, final netlist | every bit | 11,225 bits and 10,414 flop positions, no error | `scripts/scan_shift_sim.sh` in `make signoff` | 5c9b49c |
| Scan shift through the chip's pads, capture between two loads | every bit; group 0 first after SCAN_EN rises | 32,864 bits compared, 10,414 flop positions probed, capture changed 2,115 flops, group 0 first after each SCAN_EN rise | `scripts/chip_scan_sim.sh` in `make signoff` | 5c9b49c |
| Memory BIST on the final netlist | passes, names a faulty SRAM | passes with no fault; 8 of 8 injected faults flagged alone on the core, 8 of 8 through the chip's SPI pads | `scripts/bist_netlist_sim.sh`, `scripts/chip_bist_sim.sh` in `make signoff` | 5c9b49c |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 61,900 (71,119 placed) | core-r sign-off | 5c9b49c |
| Chip sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (DRC, LVS 24 of 24, levels, slack +1.717 ns setup and +0.545 ns hold through the core's views) | chip-r sign-off | 5c9b49c |
| Flat timing, chip with the core | 0 ns | setup +0.104 ns func slow, +0.153 ns shift slow; hold +0.060 ns func fast, +0.060 ns shift fast | `scripts/targets` in `make signoff` | 5c9b49c |
| IR drop at 1.25 times the power, per rail and mode | 2% | func 0.217% VDD (10.8% of the limit), shift 0.105% VDD (5.2%), core and chip combined | `make ir-reports` in `make signoff` | 5c9b49c |

## Open items

Nothing is open in `signoff/pending`. These weaknesses stand:

- The release run was not one uninterrupted `make signoff`: the first
  invocation built both levels from an empty folder and stopped at the
  flag error, and a second one ran the sign-off steps on that build
  (`runs/core_closure_r.rst`, section 3).
- The core's release run ended five minutes before the core's `--record`
  run rewrote `runs/signoff.csv`, so its `record` check compared the
  figures with run core-q's record (within the tool's 2%).
- Round two's power recovery sizes buffers down past their load limits
  (19 drivers over, up to 480 fF, on run core-q, which run core-r
  repeats). The limit step after it sizes them up again; the recovery
  itself does not respect the limits.
- The ECO's closing "after" figures in the flow log come from the flow's
  own extraction, not sign-off's: on run core-q round two they read
  +0.11 ns where sign-off's SPEF gave -0.07 ns.
- The flat timing script leaves the pad-to-core boundary nets without
  parasitics (seen while tracing a hold path on run core-m); no path in
  that trace depended on them.
- The chip-level simulations use zero-delay models and check no timing.
- The bad-input runs of the core's scan and BIST simulations used the
  `-Os` build; only the chip scan simulation's bad-input run used the
  `-O0` build that `make signoff` now uses.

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
| `make final`, `make abstract` | the routed core and its Liberty views per mode and corner, from sign-off's parasitics |
| `make chip` | the routed chip with seal ring and fill |
| `make eco` ... `make eco4`, `make eco5` | the four ECO rounds, then tie-cell sharing; `eco5` is the final core |
| `make pictures` | layout pictures in `runs/` |
| `make signoff` | both levels to GDS, every `signoff run`, the targets, IR at 1.25 times power and the gate-level simulations of core and chip; fails at the end if any step fails |
| `make release` | `signoff run --release` at each level, after `make signoff` |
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
