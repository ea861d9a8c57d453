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

The picture shows the routed core of run core-h: history SRAMs in the north
and south rows beside the central channel, the two product banks with the
product unit between them, and the keep-out in the north-east corner.

**The design is not signed off.** Both levels are routed to GDS and have a
complete `signoff run`. The core ends in SIGNOFF FAIL on timing, electrical
limits, clock slew and the netlist-to-RTL comparison; the chip on its gate
simulation from random starts and its mutant score. `signoff/pending` lists
each miss with its figure. RTL freeze is not declared yet, because these
runs call for RTL changes (section on open items).

## Targets and results

The table gives each target of the specification against the figure
measured, with the run and the commit. Run core-h is the routed core of
commit fa62568 (RTL of commit 266a978); its sign-off used the bench of
commit 48c836b and, for timing, the constraints of commit 7a25e2a. Run
chip-b is the chip around that core.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sample throughput | at least 61.38 Msps | 61.39 Msps | core-h sign-off, bench | 48c836b |
| Bench runs, core and chip | all pass | 12 of 12 at both levels | core-h, chip-b sign-off | 48c836b |
| Mutants caught, core | 85% of 30, 70% of 20 | 90% (27 of 30), 95% (19 of 20) | core-h sign-off | 48c836b |
| Mutants caught, chip | 85% of 30, 70% of 20 | 80% (24 of 30), missed | chip-b sign-off | 48c836b |
| Coverage, lines and branches | 90% | 98.5% and 98.6% | `signoff --only coverage` | 48c836b |
| Gate simulation, core | all runs, all starts | 24 of 24 | core-h sign-off | 48c836b |
| Gate simulation, chip | all runs, all starts | 0 of 24 (first read after reset from two random starts) | chip-b sign-off | 48c836b |
| Setup, all modes and corners | 0 ns | -1.906 ns, func slow (core register decode) | core-h sign-off | 7a25e2a |
| Hold, all modes and corners | 0 ns | -0.021 ns func fast, -0.020 ns shift fast | core-h sign-off | 7a25e2a |
| Chip slack through the core's views | 0 ns | met in both modes at three corners | chip-b sign-off | 48c836b |
| Flat timing, chip with the core | 0 ns | hold -1.09 ns func slow; see open items | `scripts/targets` on core-h, chip-b | 7a25e2a |
| Clock insertion from the CLK pad | at most 3.5 ns | 2.87 to 3.06 ns slow, 1.24 to 1.39 ns fast | `scripts/targets` on core-h, chip-b | 7a25e2a |
| Skew within each shift group | at most 0.6 ns | 0.43, 0.63, 0.51, 0.53 ns slow (group 1 missed); at most 0.34 ns fast | `scripts/targets` on core-h | 7a25e2a |
| Hold buffers, both modes | under 8% of cell area | 0.71% (603 cells) | `scripts/targets` on core-h | 7a25e2a |
| Utilisation over the core less the keep-out | 53% | 54.06%, missed | `scripts/targets` on core-h | 7a25e2a |
| Static IR drop, core's share | 1.0% (2% at 1.25 x shared with the chip) | 0.21% func (57.8 mW), 0.06% shift (45.1 mW) | core-h sign-off | 48c836b |
| DRC and LVS, core | clean | clean | core-h sign-off | 48c836b |
| LVS, chip | clean | clean | chip-b sign-off | 48c836b |
| Scan shift through all 12 chains, final netlist | every bit | 10,974 bits and 10,353 flop positions, no error | `scripts/scan_shift_sim.sh` on core-h | 7a25e2a |
| Memory BIST on the final netlist | passes, names a faulty SRAM | passes; 8 of 8 injected faults flagged alone | `scripts/bist_netlist_sim.sh` on core-h | 7a25e2a |
| Cells (synthesis) | 64,000 planned (96,000 bar) | 70,001 (10,355 flops) | core-h | 266a978 |

Slack of the chip through the core's views leaves out the paths inside
the block; the core's own sign-off and the flat run cover them.

## Open items

- Core setup: the register read decode from the SPI address to `bus_rdata`
  routes far longer than global routing estimated (-1.9 ns, 718 endpoints),
  with the slew and capacitance misses on the same nets. No repair runs
  after detailed routing yet: the ECO stage (`make eco`) did not converge.
- The `rtl` check cannot pair 1,960 registers: synthesis recodes the
  register block's state machine, renames the multiplier's unpacked arrays
  and merges equal registers. The RTL changes that keep the names
  (`fsm_encoding = "none"`, packed arrays, no duplicate `rot_q`) need a new
  synthesis and layout.
- Chip gate simulation fails from two random starts at the first SPI read
  after reset, and the RTL assertion `a_bist_en_guard` fires from the all-ones
  start before reset.
- Chip mutants: 24 of 30 against the chip's own draw.
- Utilisation: the clock tree's `sg13g2_buf_16` take 136,000 um2. A tree of
  `sg13g2_buf_8` (run core-i, routed with no marker) brings the estimate
  to about 52%; it is not signed off.
- Skew of shift group 1 (0.63 ns) and the flat timing script, whose hold and
  setup figures disagree with the core's own sign-off; the core's parasitics
  may not be annotated there.
- `runs/signoff.csv` (the `record` check) is written once the core closes.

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
