# Gavdos-DFR

Gavdos-DFR is a four-channel S-CDMA upstream deframer chip in IHP SG13G2 at 102.4 MHz. It
takes despread symbols from the demodulator on a DDR bus at the west edge, stores two frames
per channel in twelve 1024x64 SRAMs, and sends each frame to the MAC FPGA on the east edge
as tagged mini-slots on a 21-bit bus. It is configured over SPI, has full scan in four
staggered shift groups and a March C- BIST, and is implemented flat with its 75-pad ring as
one level, `gavdos_dfr`, on a 3,436 um die. Since the chip has a single level, flat timing
across a hierarchy does not apply.

![layout](runs/layout.png)

*Release 1.0's final database, run 16 (`make pictures`: `scripts/dump_boxes.tcl` and
`scripts/layout_picture.py`): the four SRAM rows, the standard cells between them, the pad
ring. `runs/clock_tree.png` shows the clock distribution (`scripts/clock_picture.tcl` and
`scripts/clock_picture.py`). Release 1.1 adds 16 cells to it and reroutes 75 nets.*

`make signoff` takes a clean checkout to release 1.0's GDS with seal ring and fill, makes the
functional ECO of release 1.1 on that database, and runs `signoff` and the project's own
measurements on both. **Both releases are signed off.**

| Release | ID | What it is | Commit | Run | Sign-off |
|---|---|---|---|---|---|
| 1.0 | 0xDF01 | The chip | df5e635 (tag 1.0) | Run 16, `make signoff` from a clean checkout, 133 minutes at eight threads | SIGNOFF PASS at `gavdos_dfr` (28 checks passed) and all eight own measurements; `signoff run --release` SIGNOFF PASS (30 checks) |
| 1.1 | 0xDF02 | Functional ECO `realign` on release 1.0's final database: a frame cut by ALIGN or INPUT_RESET is no longer counted as discarded (`doc/interface.rst`, section Releases) | bf2a4d0 (tag 1.1) | Run 17, `make signoff` from a clean checkout, rebuilding release 1.0 and the ECO, 140 minutes at eight threads | SIGNOFF PASS at `gavdos_dfr_realign` (30 checks passed, frozen and lock among them) and all eight own measurements; in the same run SIGNOFF PASS at `gavdos_dfr` (29 checks) and its eight; `signoff run --release` on the ECO's configuration SIGNOFF PASS (31 checks, record among them) |

The ECO (`eco/realign`, record in `runs/011_realign_eco.rst`) keeps release 1.0's RTL, bench
and flow as they are and patches a copy. It resynthesizes the patched RTL, compares the
patched modules' register cones with the routed netlist by simulation (14 of 847 registers
change), and adds 16 cells beside their cones in filler sites. No other cell moves, the
clock tree, pins and outline are kept, and only the nets whose pins change are routed
again, with the 61 wide-wire clock nets. It is not metal-only: no routed net carries the new
values, and the layout has no spare cells. The targets table gives release 1.1's figures
(run 17); release 1.0's are in `runs/010_closure_run.rst`. Run 17's release 1.0 database is
bit-identical to run 16's. Commits after bf2a4d0 add the run's record, figures and documents,
and let `make views` build both releases' views; none changes what either database is built
from; `runs/signoff.csv` holds run 17's figures of both
configurations.
`signoff/pending` is empty.

RTL freeze: release 1.0's RTL (`rtl/`) is frozen at commit 34bb67e, its last change. Release
1.1's change is the patch `eco/realign/rtl.patch`, made as an ECO.

## Targets and results

| Target (the specification's) | Limit | Release 1.1, run 17 | Check |
|---|---|---|---|
| Core clock, setup in every mode and corner | 102.4 MHz (9.766 ns), no negative slack | worst +0.264 ns (func, slow); `irq` output +0.731 ns; every mode and corner within 4.8 ps of release 1.0 | `signoff` slack, goals |
| Hold and removal, all modes and corners | no negative slack | worst hold +0.050 ns (`mac_data[3]` output, func, fast); removal +0.249 ns | `signoff` slack |
| Recovery | no negative slack | worst +2.423 ns (func, slow); `rst_n` is timed only into the reset synchronizers in func and is a constant in shift and capture | `signoff` slack, constrained |
| Clock slew and port skew | 150 ps at typical; 3% of the period or 500 ps with macros | slew 105 ps; port skew at most 0.345 ns (`dmd_clk`), 0.050 ns at `core_clk` | `signoff` clocks |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner in every mode | `signoff` electrical |
| Clock insertion and skew, every `core_clk` sink with the SRAM clock pins | 3.5 ns and 0.6 ns at the slow corner | 2.080 to 2.407 ns, skew 0.327 ns; `mac_div` divider 1.289 ns; `dmd_clk` 2.096 ns, `spi_sclk` 1.730 ns | `make clock-tree` |
| Scan group skew in shift and capture | 0.6 ns | 0.222 to 0.383 ns per group, 0.383 ns over all groups in capture | `make clock-tree` |
| Drain rate on the MAC bus | 500 words per 1,000 core cycles | 500 over the full-drain window | `signoff` goals |
| Outline | 11,830,000 um2 | 3,436 um square, 11,806,096 um2 | `signoff` goals |
| Signal wires | Metal1 to Metal5 | no wire on TopMetal1 or TopMetal2; 0 router violations, 0 antenna violations, no open or short | `signoff` goals, routing, antenna |
| Standard cells | about 31,000 (plan, at `WB_DEPTH` 2) | 27,601 logic cells synthesized for release 1.0 at `WB_DEPTH` 1 (30,430 with buffers and ties), 38,268 placed after scan, tree and repair, and 38,284 with the ECO's 16 | `signoff` size, placement |
| Utilization | 52% | 51.4% (0.675 mm2 of cells and 3.167 mm2 of SRAM in a 7.476 mm2 core) | `make utilization` |
| Hold buffers | under 10% of cell area | 4.48% (1,851 delay cells) | `make hold-buffers` |
| Scan chains | 8, lengths within 5%, groups within 2% | 730 to 731 flops, groups within 0.05%; reset, flush, load and capture of 5,843 bits with no bit, pulse, SRAM-enable or `rst_n` error | `make chain_check`, `scripts/shift_sim` |
| BIST | full range, signature checked | March C- over all 1,024 rows of the 12 SRAMs on the final netlist, four signatures equal to the model, 30,738 core cycles | `make bist-sim` |
| Static IR, shift | 2% at 1.25 times | 1.31% VDD, 1.32% VSS (worst core period of a random-fill shift, at 1.25 times) | `make shift-ir` |
| Static IR, functional | 1.6% on the workload | 0.30% VDD, 0.24% VSS over the full-drain window, fed at the supply pads; 64.8 mW at the slow corner | `signoff` ir, power |
| Reset | no unknown control output | passes | `make reset-x` |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90%, on the patched RTL and bench | `signoff` mutants |
| Coverage | 90% of lines and branches | 100% of lines, 98.7% of branches, on the patched RTL | `signoff` coverage |
| Gate-level simulation, equivalence | every run, proof | every run of the patched bench on both netlists from four starts; final netlist proved equal to the resynthesized patched RTL and to the patched RTL | `signoff` gatesim, equiv, rtl |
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
and fill; sign-off; the project's own measurements; the views and reports; release 1.1 as an ECO on
release 1.0's final database, with its patches, cone comparison, edit, sign-off
configuration, review rows (EC-1 to EC-5) and views.

Open: nothing in `signoff/pending`. Not checked by the project: the kit's extra DRC rules
(a release above 10,000 cells leaves them out; they had not ended after an hour on run 11),
and timing of the hand-off views in a package or board flow (`doc/integration.rst`,
Readback). The reports under `runs/reports` and the pictures are release 1.0's (run 16);
they were not made again for release 1.1.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off on lock, design, bench, mutants and coverage, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and chain checks, the four-state reset simulation, and the ECO's patches applied to a copy with its sign-off on lock, design and bench |
| `make bench`, `make mutants`, `make coverage` | The bench on the RTL through `signoff`, with mutants or coverage |
| `make place` | Synthesis to detailed placement under `build/orfs`, scan stitched |
| `make route` | Clock distribution (`flow/scripts/clock_distribution.tcl`), global and detailed routing |
| `make eco` | Seventeen rounds on the routed database (`scripts/eco.sh`, `flow/scripts/eco.tcl`): fourteen repair rounds of one mode and corner each and three routing rounds, written as the flow variant `eco` |
| `make gds` | The final stage of the variant `eco`, its GDS, then seal ring and fill (`flow/scripts/seal_fill.py`) |
| `make realign-src`, `make realign-synth`, `make realign-plan` | The ECO `realign` (release 1.1): its patches on a copy under `build/realign/src`, the patched RTL resynthesized as the flow variant `realign`, and the patch from the cone comparison (`eco/realign/compare.tcl`, report in `build/realign/plan.rpt`) |
| `make realign`, `make realign-gds` | The patch applied to release 1.0's final database and routed (`eco/realign/edit.tcl`), then the final stage, GDS, seal ring and fill of the variant `realign` |
| `make signoff` | All of the above as needed, then for release 1.0 (`signoff/gavdos_dfr.toml`) and release 1.1 (`signoff/gavdos_dfr_realign.toml`) `signoff run --record` and the project's own measurements (`scripts/signoff.sh`) |
| `make chain_check`, `make shift_sim` | Scan chain check and shift simulation |
| `make reset-x`, `make clock-tree`, `make hold-buffers`, `make utilization`, `make shift-ir`, `make bist-sim` | The project's own measurements of what `signoff` does not measure |
| `make views`, `make realign-views` | Hand-off views of release 1.0's final database under `build/views` and of release 1.1's under `build/views/realign`, each read back once; `make views` builds both (`doc/integration.rst`) |
| `make reports` | Timing, clock, port, IR and hold-buffer reports by mode and corner under `build/reports`, from a sign-off run and the measurements |
| `make scan_chains` | The chain list `doc/scan_chains.rst` and the full shift order under `build/docs` |
| `make pictures` | `runs/layout.png` and `runs/clock_tree.png` from the final database |
| `make model` | The Murphi models (needs the Debian package `rumur`) |

From a clean checkout at eight threads (run 17): synthesis to detailed placement 2 minutes,
the clock distribution 1, global routing 11, detailed routing 15, the repair rounds 28, the
final stage with seal ring and fill 8; then the ECO 13 (resynthesis 1, cones and patch 1,
edit and routing 3, final stage and GDS with seal ring and fill 8); then `signoff run` 25 and
the own measurements 6 for release 1.0, and 26 and 6 for release 1.1; 140 minutes in all.
`make views` and `make realign-views` take about 12 minutes each at three threads.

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
| `eco/realign/` | The ECO of release 1.1: patches of the RTL, model, bench and two simulation benches, and the scripts that compare cones, write the patch and edit the database |
| `signoff/` | Sign-off configurations of release 1.0 and of the ECO, the description they share, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface, scan description and chain list, BIST description, integration notes with the hand-off views, design review, model check |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts, pictures and `signoff.csv` |
