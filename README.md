# Gavdos-DFR

Gavdos-DFR is a four-channel S-CDMA upstream deframer chip in IHP SG13G2 at 102.4 MHz. It
takes despread symbols from the demodulator on a DDR bus at the west edge, stores two frames
per channel in twelve 1024x64 SRAMs, and sends each frame to the MAC FPGA on the east edge
as tagged mini-slots on a 21-bit bus. It is configured over SPI, has full scan in four
staggered shift groups and a March C- BIST, and is implemented flat with its 75-pad ring as
one level, `gavdos_dfr`, on a 3,436 um die. Since the chip has a single level, flat timing
across a hierarchy does not apply.

![layout](runs/layout.png)

*The final database of run 16 (`make pictures`: `scripts/dump_boxes.tcl` and
`scripts/layout_picture.py`): the four SRAM rows, the standard cells between them, the pad
ring. `runs/clock_tree.png` shows the clock distribution (`scripts/clock_picture.tcl` and
`scripts/clock_picture.py`).*

`make signoff` takes a clean checkout to a GDS with seal ring and fill and runs `signoff` and
the project's own measurements on it. **The chip is signed off.** Run 16, one uninterrupted
`make signoff` from a clean checkout at commit df5e635 (133 minutes at eight threads), gives
SIGNOFF PASS at `gavdos_dfr` (28 checks passed; lock, frozen, rebuilt, levels, faults and
record not applicable in that checkout), and all nine of the project's own measurements
pass. `signoff run --release` on the same checkout then gave SIGNOFF PASS with 30 checks passed,
lock and record among them (32 minutes at 14 jobs). **Release 1.0 is commit df5e635.** Every figure below is from run 16 (record in `runs/010_closure_run.rst`,
excerpts in `runs/reports/`, sign-off figures in `runs/signoff.csv`). Later commits add the
run's record, reports, pictures and documents and change no file that the flow reads;
`runs/signoff.csv` holds run 16's figures for sign-off's record check. `signoff/pending` is
empty.

RTL freeze: the RTL (`rtl/`) is frozen at commit 34bb67e, its last change. The routed runs
since then have called for no RTL change. A later change needs a reason from a report, a
review or a failing test.

## Targets and results

| Target (the specification's) | Limit | Run 16 | Check |
|---|---|---|---|
| Core clock, setup in every mode and corner | 102.4 MHz (9.766 ns), no negative slack | worst +0.264 ns (func, slow); `irq` output +0.731 ns | `signoff` slack |
| Hold and removal, all modes and corners | no negative slack | worst hold +0.050 ns (`mac_data[3]` output, func, fast); removal +0.249 ns | `signoff` slack |
| Recovery | no negative slack | worst +2.438 ns (func, slow); `rst_n` is timed only into the reset synchronizers in func and is a constant in shift and capture | `signoff` slack, constrained |
| Clock slew and port skew | 150 ps at typical; 3% of the period or 500 ps with macros | slew 105 ps; port skew at most 0.345 ns (`dmd_clk`), 0.050 ns at `core_clk` | `signoff` clocks |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner in every mode | `signoff` electrical |
| Clock insertion and skew, every `core_clk` sink with the SRAM clock pins | 3.5 ns and 0.6 ns at the slow corner | 2.080 to 2.407 ns, skew 0.327 ns; `mac_div` divider 1.289 ns; `dmd_clk` 2.096 ns, `spi_sclk` 1.729 ns | `make clock-tree` |
| Scan group skew in shift and capture | 0.6 ns | 0.223 to 0.378 ns per group, 0.378 ns over all groups in capture | `make clock-tree` |
| Drain rate on the MAC bus | 500 words per 1,000 core cycles | 500 over the full-drain window | `signoff` goals |
| Outline | 11,830,000 um2 | 3,436 um square, 11,806,096 um2 | `signoff` goals |
| Signal wires | Metal1 to Metal5 | no wire on TopMetal1 or TopMetal2; 0 router violations, 0 antenna violations, no open or short | `signoff` goals, routing, antenna |
| Standard cells | about 31,000 (plan, at `WB_DEPTH` 2) | 27,601 logic cells synthesized at `WB_DEPTH` 1 (30,430 with buffers and ties), 38,268 placed after scan, tree and repair | `signoff` size, placement |
| Utilization | 52% | 51.4% (0.675 mm2 of cells and 3.167 mm2 of SRAM in a 7.476 mm2 core) | `make utilization` |
| Hold buffers | under 10% of cell area | 4.48% (1,851 delay cells) | `make hold-buffers` |
| Scan chains | 8, lengths within 5%, groups within 2% | 730 to 731 flops, groups within 0.05%; reset, flush, load and capture of 5,843 bits with no bit, pulse, SRAM-enable or `rst_n` error | `make chain_check`, `scripts/shift_sim` |
| BIST | full range, signature checked | March C- over all 1,024 rows of the 12 SRAMs on the final netlist, four signatures equal to the model, 30,738 core cycles | `make bist-sim` |
| Static IR, shift | 2% at 1.25 times | 1.31% VDD, 1.32% VSS (worst core period of a random-fill shift, at 1.25 times) | `make shift-ir` |
| Static IR, functional | 1.6% on the workload | 0.30% VDD, 0.24% VSS over the full-drain window, fed at the supply pads; 64.8 mW at the slow corner | `signoff` ir, power |
| Reset | no unknown control output | passes | `make reset-x` |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90% | `signoff` mutants |
| Coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | `signoff` coverage |
| Gate-level simulation, equivalence | every run, proof | every bench run on both netlists from four starts; final netlist proved equal to the synthesized one and to the RTL | `signoff` gatesim, equiv, rtl |
| DRC, LVS | clean | both pass; DRC runs the kit's main rules with density, as a release does above 10,000 cells | `signoff` drc, lvs |

## Status

Closed: the specification (`doc/plan.rst`) with the clock distribution's structure and
budget, interface (`doc/interface.rst`), review table (`doc/design_review.rst`), scan
description and generated chain list (`doc/scan.rst`, `doc/scan_chains.rst`), BIST
description (`doc/bist.rst`), integration notes with the hand-off views
(`doc/integration.rst`) and bank-sharing model check (`doc/model_check.rst`); the full RTL;
the bench with mutants and coverage above their bars; constraints by mode with every
exception reasoned; the crossings listed by scheme; the flow from a clean checkout to a GDS
with the designed clock distribution, stitched chains, repair rounds after routing, seal ring
and fill; sign-off; the project's own measurements; the views and reports.

Open: nothing in `signoff/pending`. Not checked by the project: the kit's extra DRC rules
(a release above 10,000 cells leaves them out; they had not ended after an hour on run 11),
and timing of the hand-off views in a package or board flow (`doc/integration.rst`,
Readback).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off on lock, design, bench, mutants and coverage, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and chain checks, and the four-state reset simulation |
| `make bench`, `make mutants`, `make coverage` | The bench on the RTL through `signoff`, with mutants or coverage |
| `make place` | Synthesis to detailed placement under `build/orfs`, scan stitched |
| `make route` | Clock distribution (`flow/scripts/clock_distribution.tcl`), global and detailed routing |
| `make eco` | Seventeen rounds on the routed database (`scripts/eco.sh`, `flow/scripts/eco.tcl`): fourteen repair rounds of one mode and corner each and three routing rounds, written as the flow variant `eco` |
| `make gds` | The final stage of the variant `eco`, its GDS, then seal ring and fill (`flow/scripts/seal_fill.py`) |
| `make signoff` | All of the above as needed, then `signoff run --record` and the project's own measurements (`scripts/signoff.sh`) |
| `make chain_check`, `make shift_sim` | Scan chain check and shift simulation |
| `make reset-x`, `make clock-tree`, `make hold-buffers`, `make utilization`, `make shift-ir`, `make bist-sim` | The project's own measurements of what `signoff` does not measure |
| `make views` | Hand-off views of the final database under `build/views`, each read back once (`doc/integration.rst`) |
| `make reports` | Timing, clock, port, IR and hold-buffer reports by mode and corner under `build/reports`, from a sign-off run and the measurements |
| `make scan_chains` | The chain list `doc/scan_chains.rst` and the full shift order under `build/docs` |
| `make pictures` | `runs/layout.png` and `runs/clock_tree.png` from the final database |
| `make model` | The Murphi models (needs the Debian package `rumur`) |

From a clean checkout at eight threads (run 16): synthesis to detailed placement 3 minutes,
the clock distribution 1, global routing 15, detailed routing 21, the repair rounds 40, the
final stage with seal ring and fill 10, `signoff run` 33 and the project's own measurements
7; 133 minutes in all. `make views` took 12 minutes at three threads on run 16's database,
beside a sign-off run.

Tools the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD, OpenSTA (`sta`) and Yosys (`read_slang`),
Verilator with a C++ compiler, Icarus Verilog, KLayout with its Python module
(`$PYTHON_EXE`), Tcl, the IHP SG13G2 PDK under `$PDK_ROOT`, and Rumur for `make model`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `gavdos_dfr.sv` is the chip top with its pads |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `murphi/` | Model check of the bank sharing |
| `flow/` | ORFS configuration, SDC by mode and the flow's Tcl hooks |
| `scripts/` | The repair rounds, the project's own checks and measurements, views, reports and pictures |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface, scan description and chain list, BIST description, integration notes with the hand-off views, design review, model check |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts, pictures and `signoff.csv` |
