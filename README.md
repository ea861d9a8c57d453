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

The picture shows the routed core of run core-n after its third ECO round
(variant `eco3`): history SRAMs in the north and south rows beside the
central channel, each pair 10 um apart, the two product banks with the
product unit between them, and the keep-out in the north-east corner; the
block's metal fill covers the rest.

![Chip](runs/veneer_chip.png)

The chip (run chip-n): 66 pads with corners, fill and bond pads, the core
ring and pad straps, the core block in the middle.

**Sign-off state.** The signed-off pair is run core-n (final core, ECO
round three) and run chip-n around it. Both end in SIGNOFF PASS: the core
with 29 checks (setup +0.119 ns and hold +0.033 ns over both modes and
three corners, DRC with the kit's extra rules, LVS, power 44.01 mW, IR,
gate simulation, netlist against RTL, mutants and coverage), the chip with
30 (DRC, LVS 24 of 24 with the core block proven by its own run, levels,
power 44.51 mW). The shift workload's power and IR pass at both levels.
Of the project's own targets on that pair, utilisation misses by 0.05
points (53.05%), so **the design is not signed off**. The skew figures
that missed before were a fault of the skew script, which read sign-off's
SPEF so that every gated clock tree went without parasitics; read as
written, every group meets 0.6 ns (`runs/core_closure_o.rst`).

Run core-o rebuilt the core from synthesis with the skew and area changes;
its fourth ECO round missed setup by 0.014 ns at one endpoint and had one
M2.b marker. Both causes are found and fixed (`runs/core_closure_p.rst`):
the sizing rounds' pin swaps were judged by the timer without their wires
on sign-off's SPEF, and the marker sat on one net of the routed base,
5 nm off its vias' track. A trial fifth round on run core-o, sizing alone
with that net routed again (variant `eco9`), passes the core's full
sign-off (SIGNOFF PASS, 29 checks: setup +0.030 ns, hold +0.059 ns, DRC
clean, LVS, power 43.94 mW) and every target of the project's script
(skew at most 0.412 ns, utilisation 52.88%, hold buffers 0.86%).
The chip built around it (the views of that core, one session a corner)
first passed every check but `record`: its setup slack of +1.437 ns (func,
slow, core clock to the `IRQ` pad) had moved from the +2.363 ns that run
chip-n recorded. Run again with `--record` (in the scratch folder, whose
`runs/signoff.csv` it wrote), it ends in SIGNOFF PASS with 29 checks: DRC,
LVS 24 of 24 with the core proven by the core's own run, levels, hold
+0.508 ns. This pair is signed off by `signoff` at both levels, but it is
a trial that the Makefile does not rebuild, and the project's own scripts
(flat timing, IR at 1.25 times power, the chip-level simulations) were
not run on it, so it does not close the design.

Run core-p is `make signoff` from an empty build folder with both fixes
in the flow (commit 2b03173). It stopped in ECO round two on a fault of
the ECO script (ODB-0370 on a dont_touch port buffer, fixed in commit
7fc4a7c) and was continued from round two in the same folder, so it is
not a clean run of one commit. After round two the timer on sign-off's SPEF read
+0.001 ns, and sizing found nothing more in rounds three and four. Its
final core's sign-off misses setup by 0.0004 ns at one frequency-loop
endpoint and one load by 0.3 fF (300.3 fF against 300 fF); every other
check passes, DRC with no marker among them (SIGNOFF FAIL, 26 passed).
The chip's sign-off had not ended when this was written.
`signoff/pending` lists each open item with its figure.

**RTL freeze.** The RTL is frozen at commit d012c6b. On the routed core the
netlist matches it register by register (`rtl` passes), the bench passes at
both levels, and coverage and both mutant draws meet their bars. A later
change to `rtl/` needs a reason from a sign-off report, a design review
finding or a failing test, named in its commit.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run and the commit. Run core-n is the core of the frozen
RTL built from synthesis with the flow of commit 287671b, its ECO rounds one
and two with the same scripts and round three with those of commit 5238928;
its full `signoff run` used the configuration of commit 5238928
(`runs/core_closure_n.rst`). Run chip-n is the chip built around the views
and GDS of run core-n.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sample throughput | at least 61.38 Msps | 61.386 Msps | core-n sign-off, bench | 5238928 |
| Bench runs, core | all pass | 18 of 18 items | core-n sign-off | 5238928 |
| Mutants caught, core | 85% of 30, 70% of 20 | 86.7% (26 of 30), 95% (19 of 20) | core-n sign-off | 5238928 |
| Coverage, lines and branches | 90% | 98.6% and 98.8% | core-n sign-off | 5238928 |
| Gate simulation, core | all runs, all starts | 24 of 24 | core-n sign-off | 5238928 |
| Netlist against the RTL | every register | matched, `rtl` passes (10,524 registers) | core-n sign-off | 5238928 |
| Setup, all modes and corners | 0 ns | core-n: +0.119 ns func slow, shift +2.330 ns; trial eco9: +0.030 ns func slow, shift +1.923 ns | core-n sign-off; eco9 sign-off | 5238928; 4e176d6 configuration, 2b03173 ECO script |
| Hold, all modes and corners | 0 ns | core-n: +0.033 ns func fast, shift +0.048 ns fast; trial eco9: +0.059 ns func fast, shift +0.059 ns fast | core-n sign-off; eco9 sign-off | 5238928; 4e176d6 configuration, 2b03173 ECO script |
| Slew, load, fanout limits; clock slew | none over | none over (19 of 19); clocks 25 of 25 | core-n sign-off | 5238928 |
| Clock insertion from the CLK pad | at most 3.5 ns | 2.995 to 3.388 ns slow, every group | `scripts/targets` on core-n, chip-n | 5238928 |
| Skew within each shift group | at most 0.6 ns | core-n: 0.336, 0.570, 0.399, 0.420 ns slow, at most 0.211 ns fast; trial eco9 (as core-o round four): 0.354, 0.412, 0.391, 0.393 ns slow, at most 0.189 ns fast | `scripts/targets/clock_skew.tcl` on core-n and eco9 | 1fe3719, 4e176d6 |
| Hold buffers, both modes | under 8% of cell area | 0.94% (778 cells) on core-n; 0.86% (712 cells) on trial eco9 | `scripts/targets` on core-n and eco9 | 5238928, 4e176d6 |
| Utilisation over the core less the keep-out | 53% | 53.05% on core-n (missed by 0.05 points); 52.88% on trial eco9 (met) | `scripts/targets` on core-n and eco9 | 5238928, 4e176d6 |
| Die area | at most 1870 um and 2630 um square | 1870 um (core, `goals` passes) | core-n sign-off | 5238928 |
| IR drop of each rail, core, at the measured power | 1% (the core's share) | VSS 0.13%, VDD 0.11% (func); shift passes | core-n sign-off | 5238928 |
| Power | measured | 44.01 mW func, 38.88 mW shift (typical) | core-n sign-off | 5238928 |
| DRC and LVS, core | clean | clean, the kit's extra rules included (core-n; trial eco9) | core-n sign-off; eco9 sign-off | 5238928; 4e176d6 configuration |
| Scan shift through all 12 chains, final netlist | every bit | 10,993 bits and 10,382 flop positions, no error | `scripts/scan_shift_sim.sh` on core-n | 5238928 |
| Scan shift through the chip's pads, capture between two loads | every bit; group 0 first after SCAN_EN rises | 32,368 bits compared, 10,382 flop positions probed, capture changed 1,732 flops, group 0 first | `scripts/chip_scan_sim.sh` on chip-n with core-n | 3de3ddc |
| Memory BIST on the final netlist | passes, names a faulty SRAM | passes with no fault; 8 of 8 injected faults flagged alone, on the core and through the chip's SPI pads | `scripts/bist_netlist_sim.sh` on core-n; `scripts/chip_bist_sim.sh` on chip-n | 5238928, 3de3ddc |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 61,198 (71,908 placed) | core-n | 287671b |
| Chip sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks (DRC, LVS 24 of 24, levels, slack +2.363 ns setup and +0.513 ns hold through the core's views) | chip-n sign-off | 5238928 |
| Flat timing, chip with the core | 0 ns | setup +0.119 ns func slow, +0.127 ns shift slow; hold +0.033 ns func fast, +0.048 ns shift fast | `scripts/targets` on core-n, chip-n | 5238928 |
| IR drop at 1.25 times the power, per rail and mode | 2% | core-n/chip-n: func 0.200% VSS (10.0% of the limit), shift 0.106% VDD (5.3%); core-o round four: func 0.197% (9.9%), shift 0.105% (5.3%), core and chip combined | `make ir-reports` | bbe87af, 4e176d6 |

## Open items

- No `make signoff` from an empty `build/` on one commit has passed at
  both levels, so release 1.0 is not declared. Run core-p, the latest
  attempt, stopped in ECO round two (ODB-0370) and was continued on the
  fixed commit (`runs/core_closure_p.rst`).
- The signed-off core that meets every target (variant `eco9`) is a
  trial: run core-o's four ECO rounds ran with older ECO scripts, and the
  fifth round was run by hand. It does not come from the Makefile.
- Sign-off runs outside the project's parent folder (the trial folders of
  runs core-o and core-p) report `lock` as N/A: nothing was compared
  there. CI compares the lock on every landing.
- Utilisation on the signed-off core-n is 53.05% against 53%.
- The ECO's closing "after" figures in the flow log come from the flow's
  own extraction, not sign-off's: on run core-o round three they read
  +0.11 ns where sign-off read -0.053 ns.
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
| `scripts/` | project checks (CI, four-state and netlist simulations, floorplan, targets) |
| `signoff/` | sign-off configuration, specification limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
