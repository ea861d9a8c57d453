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

The picture shows the routed core of run core-m after its ECO (variant
`eco`): history SRAMs in the north and south rows beside the central
channel, the two product banks with the product unit between them, and the
keep-out in the north-east corner; the block's metal fill covers the rest.

![Chip](runs/veneer_chip.png)

The chip (run chip-m): 66 pads with corners, fill and bond pads, the core
ring and pad straps, the core block in the middle.

**The design is not signed off.** The final core is run core-m: the core
built again from the committed files on a new machine (`make route`), with
a timing ECO in two sessions on sign-off's own parasitics
(`runs/core_rebuild.rst`). Its full `signoff run` ends in SIGNOFF FAIL
with 25 checks passing, DRC (extra rules included) and LVS among them. It
misses setup by 0.236 ns at 49 endpoints (bank port to bank update, against
0.58 ns of clock skew between two group branches), hold by 0.093 ns at six
SPI input endpoints (fast corner), the slew limit at six pins of one net
and the load limit at one buffer, and clock slew at one pin (179 ps against
150 ps); `record` stays open. The chip around it (run chip-m) passes
timing through the core's views, electrical, routing, power, IR and gate
simulation (SIGNOFF FAIL, 27 checks passed); its DRC fails where two of
the core's SRAMs abut and on Metal1 pin off-grid markers inside the core,
and its LVS counts the core as unproven until the core's own run passes
(`runs/chip_signoff.rst`). `signoff/pending` lists each miss with
its figure.

**RTL freeze.** The RTL is frozen at commit d012c6b. On the routed core the
netlist matches it register by register (`rtl` passes), the bench passes at
both levels, and coverage and both mutant draws meet their bars. A later
change to `rtl/` needs a reason from a sign-off report, a design review
finding or a failing test, named in its commit.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run and the commit. Run core-m is the core of the frozen
RTL (commit d012c6b) built from synthesis to the routed database with the
flow of commit ecf0926 on a new machine, and its ECO with the scripts of
commit e53a77a and the fill of commit bcc6acf; its full `signoff run` used
the configuration of commit c42d9f7 (`runs/core_rebuild.rst`). Run chip-m
is the chip built around the views and GDS of run core-m
(`runs/chip_signoff.rst`). Runs core-k and chip-k are the earlier records.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sample throughput | at least 61.38 Msps | 61.386 Msps | core-m ECO sign-off, bench | c42d9f7 |
| Bench runs, core and chip | all pass | 18 of 18 items at both levels | core-m ECO, chip-m sign-off | c42d9f7 |
| Mutants caught, core | 85% of 30, 70% of 20 | 87% (26 of 30), 95% (19 of 20) | core-m ECO sign-off | c42d9f7 |
| Mutants caught, chip | 85% of 30, 70% of 20 | 90% (27 of 30), 100% (20 of 20) | chip-m sign-off | c42d9f7 |
| Coverage, lines and branches | 90% | 98.6% and 98.8% | core-m ECO sign-off | c42d9f7 |
| Gate simulation, core and chip | all runs, all starts | 24 of 24 at both levels | core-m ECO, chip-m sign-off | c42d9f7 |
| Netlist against the RTL | every register | matched, `rtl` passes (10,384 registers) | core-m ECO sign-off | c42d9f7 |
| Setup, all modes and corners | 0 ns | -0.236 ns func slow (49 endpoints, TNS -7.25 ns); shift +2.226 ns | core-m ECO sign-off | c42d9f7 |
| Hold, all modes and corners | 0 ns | -0.093 ns func fast (6 SPI input endpoints); shift met at all corners | core-m ECO sign-off | c42d9f7 |
| Slew, load, fanout limits | none over | 6 slew pins on one net (2.795 ns against 2.507 ns), 1 buffer at 329 fF against 300 fF | core-m ECO sign-off | c42d9f7 |
| Chip slack through the core's views | 0 ns | met in both modes at three corners (+2.594 ns setup, +0.340 ns hold) | chip-m sign-off | c42d9f7 |
| Flat timing, chip with the core | 0 ns | setup -0.236 ns func slow (the core's own miss), shift met; hold -0.017 ns func fast (2 endpoints, bank SRAM A_DIN), shift met | `scripts/targets` on core-m ECO, chip-m | 43aa622 |
| Clock insertion from the CLK pad | at most 3.5 ns | 3.29 to 3.40 ns slow, 1.34 to 1.42 ns fast, every group | `scripts/targets` on core-m ECO, chip-m | 43aa622 |
| Skew within each shift group | at most 0.6 ns | 0.554, 0.645, 0.616, 0.646 ns slow (three groups missed); at most 0.307 ns fast | `scripts/targets` on core-m ECO | 43aa622 |
| Hold buffers, both modes | under 8% of cell area | 1.18% (976 cells) | `scripts/targets` on core-m ECO | 43aa622 |
| Utilisation over the core less the keep-out | 53% | 52.81% | `scripts/targets` on core-m ECO | 43aa622 |
| IR drop of each rail in each mode, at 1.25 times the power, chip and core | 2% | VDD 0.250%, VSS 0.180% (func); VDD 0.241%, VSS 0.177% (shift) | `scripts/targets` on core-m ECO, chip-m | 43aa622 |
| DRC and LVS, core | clean | clean, the kit's extra rules included (0 markers) | core-m ECO sign-off | c42d9f7 |
| DRC and LVS, chip | clean | DRC: 303 M1.b markers where two history SRAMs abut inside the core, 4,608 Metal1 pin off-grid markers inside the core; LVS 24 of 25 items, the core block unproven until its own run passes | chip-m sign-off | c42d9f7 |
| Scan shift through all 12 chains, final netlist | every bit | 10,993 bits and 10,382 flop positions, no error | `scripts/scan_shift_sim.sh` on core-m ECO | c42d9f7 |
| Memory BIST on the final netlist | passes, names a faulty SRAM | passes with no fault; 8 of 8 injected faults flagged alone | `scripts/bist_netlist_sim.sh` on core-m ECO | c42d9f7 |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 70,452 (82,812 placed, 10,384 registers) | core-m | ecf0926 |

Slack of the chip through the core's views leaves out the paths inside
the block; the core's own sign-off and the flat run cover them.

## Open items

- Core setup: -0.236 ns at 49 endpoints (bank port to bank update) on
  run core-m's ECO. The path is a 20-stage chain launched on group 1's
  register branch, which the tree builder delayed by six balancing
  buffers, 0.58 ns after the capture flop's group 3 branch; making that
  branch earlier costs hold inside group 1 (about 0.09 ns per buffer, an
  OpenSTA what-if on the base). A balanced tree across the groups, with
  hold buffers, is the next step.
- Core hold: -0.093 ns at six SPI input endpoints (fast corner); the
  ECO repaired hold on the global route's estimate and found none.
- Six pins over the slow corner's slew limit on one symbol decision net,
  one buffer over its load limit, and one clock pin at 179 ps (typical
  corner) on a 1,076 um branch net of the clock tree.
- The chip's DRC: 303 M1.b markers where the core's north history SRAMs
  4 and 5 stand edge to edge (the core's own run does not count markers
  inside the SRAMs' outlines; the pairs need a gap in the floorplan), and
  4,608 Metal1 pin off-grid markers, every one inside the outline of one
  of the kit's SRAMs within the core. The core's own run treats those
  SRAMs as the kit's black boxes; the chip's run checks them once they are
  nested in the core. That item stands as a `tool:` row in
  `signoff/pending`. No own check stands in for it yet: the count inside
  the outlines was read once from the chip's DRC report with a KLayout
  query that is not in the repository.
- The chip's LVS counts the core block as unproven, and `levels` fails,
  until the core's own run passes.
- Skew inside the shift groups: 0.554 to 0.646 ns against 0.6 ns at the
  slow corner (three of four groups), with the `sg13g2_buf_8` trees.
- Flat hold: -0.017 ns at two bank SRAM data inputs, fast corner, in the
  chip with the core.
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
| `make eco2`, `make signoff-eco2` | a second ECO round on the final core (trial, variant `eco2`) and its sign-off |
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
