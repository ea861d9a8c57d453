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

![Placed core](runs/veneer_core.png)

The picture shows the core after placement (run core-e): history SRAMs in the
north and south rows beside the central channel, the two product banks with
the product unit between them, and the keep-out in the north-east corner.

**The design is not signed off.** It has been taken to placement at both
levels; clock tree, routing, GDS and the full sign-off are the next work.

## Targets and results

The table gives each target of the specification against the figure measured
so far, with the run and commit that produced it.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sample throughput | at least 61.38 Msps | 61.39 Msps | bench `+test=workload`, `signoff --only bench` | 266a978 |
| Bench runs (core) | all pass | 12 of 12 | `signoff --only design,bench` | 266a978 |
| Bench runs (chip) | all pass | 12 of 12 | `signoff --only design,bench` | 266a978 |
| Mutants caught | 85% of 30, 70% of 20 | 83.3% (25 of 30, missed), 95% (19 of 20) | `signoff --only mutants` | 266a978 |
| Placed setup slack, slow corner | -0.37 ns at placement, 0 at sign-off | -0.05 ns (TNS -0.46 ns) | core-e | 266a978 |
| Utilization over the core less the keep-out | 53% | 53.1% projected after tree and repair (47.2% as placed) | CI global placement | 266a978 |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 70,009 (10,355 flops) | core-e | 266a978 |
| Scan groups (flops per group) | within 10% | 2,478 to 2,638 (6.5%) | core-e | 266a978 |
| Setup and hold at both corners, both modes | met | not yet run (no clock tree) | | |
| Static IR drop per rail, each mode | 2% at 1.25 x peak | not yet run | | |
| Skew within each shift group | at most 0.6 ns | not yet run | | |
| Clock insertion from the CLK pad | at most 3.5 ns | not yet run | | |
| Hold buffers, both modes | under 8% of cell area | not yet run | | |
| Coverage | 90% lines and branches | not yet run | | |
| DRC, LVS, seal ring and fill | clean | not yet run | | |

Figures that rest on the SRAMs come from the kit's Liberty views at each
corner. Placed slack uses placement parasitics and ideal clocks.

## Open items

- Clock trees, routing, GDS and a complete `signoff run` at both levels.
- Mutants: the survivors listed in `signoff/pending` need better tests.
- The chip's power grid does not yet join the core block to the core ring.
- The staggered shift simulation through every chain on the final netlist,
  BIST on the final netlist with an injected fault, flat timing across the
  hierarchy, and the target scripts for skew, insertion, hold buffers and IR.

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
| `make chip` | chip floorplan with the pad ring and the core block |
| `make pictures` | layout pictures in `runs/` |
| `make signoff` | every level to GDS and the full sign-off (not yet complete) |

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
| `scripts/` | project checks (CI, four-state simulation, floorplan) |
| `signoff/` | sign-off configuration, specification limits, open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
