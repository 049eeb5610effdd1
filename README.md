# Gavdos-DFR

Gavdos-DFR is a four-channel S-CDMA upstream deframer chip in IHP SG13G2 at 102.4 MHz. It
takes despread symbols from the demodulator on a DDR bus at the west edge, stores two frames
per channel in twelve 1024x64 SRAMs, and sends each frame to the MAC FPGA on the east edge
as tagged mini-slots on a 21-bit bus. It is configured over SPI, has full scan in four
staggered shift groups and a March C- BIST, and is implemented flat with its 75-pad ring as
one level, `gavdos_dfr`, on a 3,436 um die. Since the chip has a single level, flat timing
across a hierarchy does not apply.

![layout](runs/layout.png)

*Release 2.0's final database, run 18 (`make pictures`: `scripts/dump_boxes.tcl` and
`scripts/layout_picture.py`): the four SRAM rows, the standard cells between them, the pad
ring. Release 2.1 keeps these base layers. `runs/clock_tree.png` shows the clock distribution
(`scripts/clock_picture.tcl` and `scripts/clock_picture.py`), and `runs/spare_cells.png` the
46 spare-cell clusters beside the tree cells with the four spares that release 2.1 uses
(`make spare-map`).*

`make signoff` takes a clean checkout to release 2.0's GDS with seal ring and fill, then makes
the metal-only fix of release 2.1 on that final database, and runs `signoff` and the project's
own measurements on both. **Release 2.1 is signed off**, as releases 1.0 to 2.0 were.

| Release | ID | What it is | Commit | Run | Sign-off |
|---|---|---|---|---|---|
| 1.0 | 0xDF01 | The chip | df5e635 | Run 16, `make signoff` from a clean checkout, 133 minutes at eight threads | SIGNOFF PASS at `gavdos_dfr` (28 checks passed) and all eight own measurements; `signoff run --release` SIGNOFF PASS (30 checks) |
| 1.1 | 0xDF02 | Functional ECO `realign` on release 1.0's final database: a frame cut by ALIGN or INPUT_RESET is no longer counted as discarded (`doc/interface.rst`, section Releases) | bf2a4d0 | Run 17, `make signoff` from a clean checkout, rebuilding release 1.0 and the ECO, 140 minutes at eight threads | SIGNOFF PASS at `gavdos_dfr_realign` (30 checks passed, frozen and lock among them) and all eight own measurements; `signoff run --release` on the ECO's configuration SIGNOFF PASS (31 checks) |
| 2.0 | 0xDF03 | New mask set: release 1.1's function in the RTL, no unknown capture behind the SRAMs in test mode, spare cells for metal-only fixes | 419490b | Run 18, `make signoff` from a clean checkout, 109 minutes at eight threads | SIGNOFF PASS at `gavdos_dfr` (29 checks passed) and all nine own measurements; `signoff run --release` SIGNOFF PASS (30 checks, record among them) |
| 2.1 | 0xDF04 | Metal-only fix `bist_end_irq` on release 2.0's final database: the end of every BIST run, aborted too, sets IRQ_STATUS[9] (`doc/interface.rst`, section Releases) | b554026 | Run 19, `make signoff` from a clean checkout, rebuilding release 2.0 and the fix, 144 minutes at eight threads | SIGNOFF PASS at `gavdos_dfr_bist_end_irq` (30 checks passed, frozen and lock among them) and all nine own measurements, after SIGNOFF PASS at `gavdos_dfr` for release 2.0; `signoff run --release` on the fix's configuration SIGNOFF PASS (31 checks, record 38 of 38) |

A release is built from its commit. A fresh clone holds branch main and no tags, so check out
the commit (`git checkout b554026`), and make a tag on it where a name is wanted
(`git tag 2.1 b554026`). Commits after a release's commit add its record, figures, reports,
pictures, documents and later measurements, and none changes how a database or GDS is built. Release 1.1's patches,
make fragment and sign-off configuration are at bf2a4d0 under `eco/realign/` and `signoff/`.

Release 2.1 (record in `runs/013_release_2_1.rst`) keeps release 2.0's base layers, clock tree,
placement and pins. Its RTL change is a patch in `eco/bist_end_irq/`, from which the cone
comparison derives five new gates. `eco/spares.tcl` makes them from four spare gates and a
spare tie cell near the register block and routes the nets whose pins change (17 rerouted in
all, two of them held neighbours), with every other signal net held, on Metal1 to Metal4 (`doc/integration.rst`, section Metal-only fixes).
Metal1 to Metal4, Via1 to Via3 and the fill of Metal2 to Metal4 change. Every other mask,
Via4, Metal5 and the grid's TopVia1 to TopMetal2 among them, is release 2.0's. Slack moved by
at most 3 ps in any mode and corner. Release 2.0 (record `runs/012_release_2_0.rst`) is
built on release 1.0's floorplan, pinout, clock distribution, grid and constraints, with
release 1.1's change in its RTL, known capture behind the SRAMs in test mode (`doc/scan.rst`,
section SRAM capture registers) and 46 clusters of 690 spare gates (`doc/plan.rst`, section
Spare cells). The targets table gives release 2.0's figures from run 18 and release 2.1's
from run 19 where they differ. `runs/signoff.csv` holds run 19's figures of both releases,
which run 20 repeated byte for byte from a clean checkout on a replaced machine. The fix's
crosstalk bound (`make fix-crosstalk`, run 20) passes in every mode and corner.
`signoff/pending` is empty.

RTL freeze: the RTL (`rtl/`) is frozen at commit ef187e0, release 2.0's change. Release 2.1's
RTL change is the patch `eco/bist_end_irq/rtl.patch`, applied to a copy, so the frozen RTL
and the flow still rebuild release 2.0's database. The earlier freeze was at 34bb67e.

## Targets and results

| Target (the specification's) | Limit | Release 2.0, run 18 | Release 2.1, run 19 | Check |
|---|---|---|---|---|
| Core clock, setup in every mode and corner | 102.4 MHz (9.766 ns), no negative slack | worst +0.607 ns (func, slow); `irq` output +0.775 ns; shift and capture +0.663 ns | +0.607 ns (func, slow); shift and capture +0.665 ns; every mode and corner within 3 ps of 2.0 | `signoff` slack |
| Hold and removal, all modes and corners | no negative slack | worst hold +0.052 ns (SRAM `A_DIN`, func, fast); removal +0.261 ns | as 2.0 in func; shift and capture at the fast corner +0.091 ns (2.0: +0.092) | `signoff` slack |
| Recovery | no negative slack | worst +4.151 ns (func, slow); `rst_n` is timed only into the reset synchronizers in func and is a constant in shift and capture | +4.148 ns | `signoff` slack, constrained |
| Clock slew and port skew | 150 ps at typical; 3% of the period or 500 ps with macros | slew 109 ps; port skew at most 0.452 ns (`dmd_clk`, limit 1.172 ns), 0.054 ns at `core_clk` | slew 109 ps; port skew as 2.0 | `signoff` clocks |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner in every mode | as 2.0 | `signoff` electrical |
| Clock insertion and skew, every `core_clk` sink with the SRAM clock pins | 3.5 ns and 0.6 ns at the slow corner | 2.090 to 2.442 ns, skew 0.352 ns; `mac_div` divider 1.311 ns; `dmd_clk` 2.181 ns, `spi_sclk` 1.653 ns | 2.090 to 2.443 ns, skew 0.353 ns; `mac_div` divider 1.312 ns; `dmd_clk` and `spi_sclk` as 2.0 | `make clock-tree` |
| Scan group skew in shift and capture | 0.6 ns | 0.216 to 0.362 ns per group, 0.363 ns over all groups in capture | 0.216 to 0.362 ns per group, 0.365 ns over all groups in capture | `make clock-tree` |
| Drain rate on the MAC bus | 500 words per 1,000 core cycles | 500 over the full-drain window | as 2.0 | `signoff` goals |
| Outline | 11,830,000 um2 | 3,436 um square, 11,806,096 um2 | as 2.0 | `signoff` goals |
| Signal wires | Metal1 to Metal5 | no wire on TopMetal1 or TopMetal2; 0 router violations, 0 antenna violations, no open or short | as 2.0; the fix's wires on Metal1 to Metal4 only | `signoff` goals, routing, antenna |
| Standard cells | about 31,000 (plan, at `WB_DEPTH` 2) | 27,528 logic cells synthesized at `WB_DEPTH` 1 (30,322 with buffers and ties); 39,013 placed: 35,282 logic, 1,868 delay, 943 tree and 920 spare (690 spares and 230 ties) | 27,479 logic cells synthesized from the patched RTL; the same 39,013 placed cells, of which 35,286 logic (four spares in use) and 916 spare (686 spares and 230 ties) | `signoff` size, placement; `make utilization` |
| Utilization | 52% | 51.5%, 51.4% without the spares (0.684 mm2 of cells and 3.167 mm2 of SRAM in a 7.476 mm2 core) | as 2.0 | `make utilization` |
| Hold buffers | under 10% of cell area | 4.46% (1,868 delay cells) | as 2.0 | `make hold-buffers` |
| Spare cells | about 2% of the logic cells, inputs tied, outputs unloaded, on no chain | 690 in 46 clusters, 1.98% of the layout's logic cells; the only cells with every input tied and no output read | 686 unused in 46 clusters, 1.97%; four in use and one tie holding a logic input, each pin on the net that the fix's report gives | `make spare-cells` |
| Scan chains | 8, lengths within 5%, groups within 2% | 730 to 731 flops, groups within 0.05%; reset, flush, load and capture of 5,843 bits with no bit, unknown, `SCE`, pulse, SRAM-enable or `rst_n` error, and no bit masked (768 unknown on release 1.1) | as 2.0, chains and order unchanged; shift simulation of 5,843 bits with no error or unknown bit | `make chain_check`, `scripts/shift_sim` |
| BIST | full range, signature checked | March C- over all 1,024 rows of the 12 SRAMs on the final netlist, four signatures equal to the model, 30,738 core cycles | as 2.0 (same signatures, 30,738 core cycles) | `make bist-sim` |
| Static IR, shift | 2% at 1.25 times | 0.95% VDD, 0.81% VSS (worst core period of a random-fill shift, at 1.25 times) | as 2.0 | `make shift-ir` |
| Static IR, functional | 1.6% on the workload | 0.29% VDD, 0.25% VSS over the full-drain window, fed at the supply pads; 64.9 mW at the slow corner | as 2.0; 64.90 mW | `signoff` ir, power |
| Reset | no unknown control output | passes | passes, ID 0xDF04 | `make reset-x` |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90% | 90% and 90% (patched bench) | `signoff` mutants |
| Coverage | 90% of lines and branches | 100% of lines, 98.7% of branches | 100% of lines, 99.2% of branches (patched bench) | `signoff` coverage |
| Gate-level simulation, equivalence | every run, proof | every bench run on both netlists from four starts; final netlist proved equal to the synthesized netlist and to the RTL | as 2.0, against the patched RTL and its synthesis | `signoff` gatesim, equiv, rtl |
| DRC, LVS | clean | both pass; DRC runs the kit's main rules with density, as a release does above 10,000 cells | as 2.0 | `signoff` drc, lvs |
| Crosstalk on a fix's changed nets (the project's bound) | no negative slack | n/a | coupling on the 16 routed nets at twice and at zero its value: worst setup +0.607 ns (func, slow), hold +0.052 ns (func, fast), test modes within 4 ps of the unscaled slack; run 20 | `make fix-crosstalk` |

Against release 1.1, release 2.0's setup gained 0.34 ns in func and in the test modes on a new
placement. Clock insertion rose by 35 ps and skew by 25 ps, and `dmd_clk`'s port skew by
0.107 ns, on the branches that the distribution script placed for the new sinks; three slacks
fell by 3 to 5 ps (`runs/012_release_2_0.rst`). Release 2.1 moved no slack by more than 3 ps
and no clock arrival by more than 4 ps against release 2.0 (`runs/013_release_2_1.rst`).

## Status

Closed: the specification (`doc/plan.rst`) with the clock distribution's structure and
budget and the spare cells, interface (`doc/interface.rst`) with every release, review table
(`doc/design_review.rst`, release 2.1's rows RV-1 to RV-4 with the cases worked), scan
description with the capture registers behind the SRAMs and generated chain list
(`doc/scan.rst`, `doc/scan_chains.rst`), BIST description (`doc/bist.rst`), integration notes
with every release's commit, the hand-off views, the ECO tools and the metal-only fix method
(`doc/integration.rst`) and bank-sharing model check (`doc/model_check.rst`); the full RTL and
release 2.1's patch; the bench with mutants and coverage above their bars, patched for release
2.1; constraints by mode with every exception reasoned; the crossings listed by scheme; the flow
from a clean checkout to release 2.0's GDS with the designed clock distribution, stitched
chains, spare cells, repair rounds after routing, seal ring and fill, and release 2.1's fix
made from spares on it; sign-off of both; the project's own measurements on both; the views,
reports and pictures of both releases. These figures come from run 19 at b554026 (release 2.1)
and run 18 at 419490b (release 2.0), which run 19 rebuilt bit for bit (equal DEF and netlist).
Run 20, `make signoff` at 3c0fd6f on a replaced machine, gave the same figures for both
releases, and the crosstalk bound comes from its release 2.1 database with the tools of
f8dce46 (`runs/014_crosstalk_bound.rst`).

Open: nothing in `signoff/pending`. Not checked by the project: the kit's extra DRC rules
(a release above 10,000 cells leaves them out; they had not ended after an hour on run 11),
capture current and IR in capture mode, crosstalk beyond the bound of `make fix-crosstalk`
(glitches on quiet nets, a data net slowed while its clock speeds up, nets away from a fix),
and timing of the hand-off views in a package or board flow (`doc/integration.rst`, Readback). A
fix made from spares needs a fitting spare within 250 um of its loads, which the clusters give
near the register block, frame states, schedulers and formatter. The spare flip-flops cannot
serve a fix without a change of the clock tree. `signoff`'s structure check finds no spare as
a constant output or unread input, so the configuration lists them in a comment with their
reason and `make spare-cells` checks them; an `[[allow]]` entry would fail as matching
nothing.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off on lock, design, bench, mutants and coverage, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and chain checks and the four-state reset simulation |
| `make bench`, `make mutants`, `make coverage` | The bench on the RTL through `signoff`, with mutants or coverage |
| `make place` | Synthesis to detailed placement under `build/orfs`, scan stitched |
| `make route` | Clock distribution (`flow/scripts/clock_distribution.tcl`), spare cells (`flow/scripts/spare_cells.tcl`), global and detailed routing |
| `make eco` | Nineteen rounds on the routed database (`scripts/eco.sh`, `flow/scripts/eco.tcl`): repair rounds of one mode and corner each and routing rounds, written as the flow variant `eco` |
| `make gds` | The final stage of the variant `eco`, its GDS, then seal ring and fill (`flow/scripts/seal_fill.py`) |
| `make signoff` | All of the above as needed, then `signoff run --record` and the project's own measurements (`scripts/signoff.sh`) |
| `make chain_check`, `make shift_sim` | Scan chain check and shift simulation |
| `make reset-x`, `make clock-tree`, `make hold-buffers`, `make utilization`, `make spare-cells`, `make shift-ir`, `make bist-sim` | The project's own measurements of what `signoff` does not measure |
| `make views` | Hand-off views of the final database under `build/views`, each read back once (`doc/integration.rst`) |
| `make reports` | Timing, clock, port, IR and hold-buffer reports by mode and corner under `build/reports`, from a sign-off run and the measurements |
| `make scan_chains`, `make spare-map` | The chain list `doc/scan_chains.rst` with the full shift order under `build/docs`, and the spare-cell table `doc/spare_cells.rst` with `runs/spare_cells.png` |
| `make pictures` | `runs/layout.png` and `runs/clock_tree.png` from the final database |
| `make fix-src` to `make fix-views`, `make fix-masks`, `make fix-crosstalk` | A functional ECO named by `FIX` on the final database, with new cells or from spares in metal only, its views, its changed layers and the crosstalk bound on its changed nets (`eco/fix.mk`, `doc/integration.rst`, section Functional ECOs) |
| `make release-fix` | Release 2.1: the fix `bist_end_irq` on release 2.0's final database, to its sealed GDS |
| `make model` | The Murphi models (needs the Debian package `rumur`) |

From a clean checkout at eight threads (run 19): synthesis to detailed placement 3 minutes,
the clock distribution with the spares 1, global routing 6, detailed routing 15, the repair
rounds 41, the final stage with seal ring and fill 6, release 2.1's fix to its sealed GDS 10
(the edit itself 3, in two tries), `signoff run` 24 for release 2.0 and 31 for release 2.1,
and the own measurements 6 for each, 144 minutes in all. Run 20 took 130 minutes on a
replaced machine, and `make fix-crosstalk` takes 5 minutes at four threads. `make views` and `make fix-views`
take about 3 minutes each at three threads.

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
| `eco/` | The functional ECO tools (cone dump and comparison, edit with new cells or from spares, route check, changed layers, crosstalk bound) and their make targets; release 2.1's patches in `eco/bist_end_irq/`; release 1.1's patches are at bf2a4d0 |
| `signoff/` | Sign-off configuration, the description that a fix's configuration shares with it, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface, scan description and chain list, BIST description, integration notes with the hand-off views, design review, model check |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts, pictures and `signoff.csv` |
