# Gavdos-DFR

Gavdos-DFR is a four-channel S-CDMA upstream deframer chip in IHP SG13G2 at 102.4 MHz. It
takes despread symbols from the demodulator on a DDR bus at the west edge, stores two frames
per channel in twelve 1024x64 SRAMs, and sends each frame to the MAC FPGA on the east edge
as tagged mini-slots on a 21-bit bus. It is configured over SPI, has full scan in four
staggered shift groups and a March C- BIST, and is implemented flat with its 75-pad ring as
one level, `gavdos_dfr`, on a 3,436 um die. Since the chip has a single level, flat timing
across a hierarchy does not apply.

![layout](runs/layout.png)

*Release 3.1's final database, run 22 (`make pictures`: `scripts/dump_boxes.tcl` and
`scripts/layout_picture.py`): the four SRAM rows, the standard cells between them, the pad
ring. `runs/clock_tree.png` shows the clock distribution (`scripts/clock_picture.tcl` and
`scripts/clock_picture.py`), and `runs/spare_cells.png` the 46 spare-cell clusters beside the
tree cells (`make spare-map`).*

`make signoff` takes a clean checkout to release 3.1's GDS with seal ring and fill, and runs
`signoff` and the project's own measurements on it. **Release 3.1 is signed off**, as
releases 1.0 to 3.0 were.

| Release | ID | What it is | Commit | Run | Sign-off |
|---|---|---|---|---|---|
| 1.0 | 0xDF01 | The chip | df5e635 | Run 16, `make signoff` from a clean checkout, 133 minutes at eight threads | SIGNOFF PASS at `gavdos_dfr` (28 checks passed) and all eight own measurements; `signoff run --release` SIGNOFF PASS (30 checks) |
| 1.1 | 0xDF02 | Functional ECO `realign` on release 1.0's final database: a frame cut by ALIGN or INPUT_RESET is no longer counted as discarded (`doc/interface.rst`, section Releases) | bf2a4d0 | Run 17, `make signoff` from a clean checkout, rebuilding release 1.0 and the ECO, 140 minutes at eight threads | SIGNOFF PASS at `gavdos_dfr_realign` (30 checks passed, frozen and lock among them) and all eight own measurements; `signoff run --release` on the ECO's configuration SIGNOFF PASS (31 checks) |
| 2.0 | 0xDF03 | New mask set: release 1.1's function in the RTL, no unknown capture behind the SRAMs in test mode, spare cells for metal-only fixes | 419490b | Run 18, `make signoff` from a clean checkout, 109 minutes at eight threads | SIGNOFF PASS at `gavdos_dfr` (29 checks passed) and all nine own measurements; `signoff run --release` SIGNOFF PASS (30 checks, record among them) |
| 2.1 | 0xDF04 | Metal-only fix `bist_end_irq` on release 2.0's final database: the end of every BIST run, aborted too, sets IRQ_STATUS[9] | b554026 | Run 19, `make signoff` from a clean checkout, rebuilding release 2.0 and the fix, 144 minutes at eight threads | SIGNOFF PASS at `gavdos_dfr_bist_end_irq` (30 checks passed, frozen and lock among them) and all nine own measurements, after SIGNOFF PASS at `gavdos_dfr` for release 2.0; `signoff run --release` on the fix's configuration SIGNOFF PASS (31 checks, record 38 of 38) |
| 3.0 | 0xDF05 | New mask set: release 2.1's function in the RTL; FRAME takes a lower K only while all channels are in reset and resets to K = 1; `spi_csn` clears `spi_miso`; sign-off times the scan enable, `scan_en` and `rst_n` in the test modes and `dmd_valid` at both edges | e6385f3 | Run 21, `make gds` from a clean checkout at 1a2b32d (80 minutes), then `make signoff` at e6385f3, whose later commits touch only the bench, model and documents (31 minutes), at eight threads | SIGNOFF PASS at `gavdos_dfr` (29 checks passed) and all nine own measurements; `signoff run --release` SIGNOFF PASS (30 checks, record 20 of 20). Its core ring breaks the kit's rule TM2.bR at two places, which sign-off does not report; replaced by 3.1 |
| 3.1 | 0xDF05 | New layout of release 3.0's RTL and constraints: the core rings stand 5 um apart, as rule TM2.bR asks on TopMetal2 | 9deec0c | Run 22, `make gds` from a clean checkout at 7ff8188 (90 minutes), then `make signoff` at 9deec0c (38 minutes), at eight threads | SIGNOFF PASS at `gavdos_dfr` (29 checks passed) and all nine own measurements; the new wide-line check passes at 9b0c675, where its report path is mended; `signoff run --release` SIGNOFF PASS (30 checks, record 20 of 20) |

A release is built from its commit. A fresh clone holds branch main and no tags, so check out
the commit (`git checkout 9deec0c`), and make a tag on it where a name is wanted
(`git tag 3.1 9deec0c`). Commits after a release's commit add its record, figures, reports,
pictures, documents and later measurements, and none changes how a database or GDS is built.
Release 1.1's patches, make fragment and sign-off configuration are at bf2a4d0 under
`eco/realign/` and `signoff/`. Release 2.1's patches and sign-off configuration stay in
`eco/bist_end_irq/` and run at f75f422, where `make signoff` builds release 2.0 and then the
fix (`doc/integration.rst`, section Metal-only fixes). They no longer apply to the RTL.

Release 3.1 (record `runs/016_release_3_1.rst`) is release 3.0 laid out again with its core
rings 5 um apart. Rule TM2.bR of the kit asks for 5 um of space beside a TopMetal2 line over
5 um wide along a run of more than 50 um, and release 3.0's 10 um rings stood 3 um apart
along the whole north and south sides. The kit's deck measures that rule as a separation
between TopMetal2 and its own wide part, which reports nothing there, so neither sign-off's
drc nor the kit's table found it. `make wide-space` (a step of `make signoff`) measures the
rule on the whole layer. It fails on release 3.0's GDS with the two markers at
(1718.16, 336.04) and (1718.16, 3099.98), and passes on release 3.1's. The two releases have
the same RTL, constraints, pins, registers and ID, so software cannot tell them apart.

Release 3.0 (record `runs/015_release_3_0.rst`) is built on release 2.0's floorplan, pinout,
clock distribution and grid with a new placement. Three faults of release 2.1 are mended:
lowering K in traffic overran 52 frames at the nominal load (bench run `overrun_config`),
`spi_miso` stayed high after a read cut by `spi_csn` (run `spi`), and three timing checks were
missing from sign-off. Release 2.1, rebuilt bit for bit, fails the new checks on the
`dmd_valid` port budget and on `rst_n` removal at the phase counter (-0.735 ns), and the new
`scan_en` hold and scan-enable setup checks fail on an edited copy of it; release 3.0 meets all
of them. `runs/signoff.csv` holds run 22's figures of release 3.1 and run 19's of release 2.1.
`signoff/pending` is empty.

RTL freeze: the RTL (`rtl/`) is frozen at commit 1a2b32d, release 3.0's change, which release
3.1 keeps. The earlier freezes were at ef187e0 (release 2.0) and 34bb67e.

## Targets and results

| Target (the specification's) | Limit | Release 3.1, run 22 | Check |
|---|---|---|---|
| Core clock, setup in every mode and corner | 102.4 MHz (9.766 ns), no negative slack | worst +0.713 ns (func, slow: channel 0's walker into the drain arbiter); shift and capture +0.815 ns (`dmd_valid`) | `signoff` slack |
| Hold and removal, all modes and corners | no negative slack | worst hold +0.050 ns (`mac_clk` output ports, func, fast), +0.053 ns at SRAM `A_DIN`; shift and capture +0.098 ns; removal +0.135 ns (`rst_n` at the phase counter, shift and capture, fast) | `signoff` slack |
| Recovery | no negative slack | worst +3.871 ns (func, slow); `rst_n` is timed into the reset synchronizers in func and into the phase counter and scan-state register in shift and capture (+3.923 ns) | `signoff` slack, constrained |
| Test-mode sequencing: scan enable, `scan_en`, `rst_n` | no negative slack, tester window 0 to 4 ns | met in shift and capture at every corner (sign-off slack, run 22); the paths' own figures were read for run 21 only: scan-enable tree +2.391 ns setup, +1.917 ns hold, `scan_en` hold +0.363 ns (`runs/015_release_3_0.rst`) | `signoff` slack |
| Input delay | 8 ns per 19.5 ns DDR phase | `dmd_data` and `dmd_valid` at both edges, met (sign-off sdc and slack, run 22); `dmd_clk` ports +5.762 ns setup, +0.549 ns hold (func) | `signoff` sdc, slack |
| Clock slew and port skew | 150 ps at typical; 3% of the period or 500 ps with macros | slew 108.9 ps; port skew at most 0.329 ns (`dmd_clk`, limit 1.172 ns), 0.064 ns at `core_clk` | `signoff` clocks |
| Slew, capacitance, fanout | Liberty and SDC limits | met at every corner in every mode | `signoff` electrical |
| Clock insertion and skew, every `core_clk` sink with the SRAM clock pins | 3.5 ns and 0.6 ns at the slow corner | 2.072 to 2.627 ns, skew 0.554 ns (the plan's budget is 0.45 ns; see Status); `mac_div` divider 1.301 ns; `dmd_clk` 1.586 to 1.950 ns, `spi_sclk` 1.703 to 1.712 ns | `make clock-tree` |
| Scan group skew in shift and capture | 0.6 ns | 0.238 to 0.523 ns per group, 0.554 ns over all groups in capture | `make clock-tree` |
| Drain rate on the MAC bus | 500 words per 1,000 core cycles | 500 over the full-drain window | `signoff` goals |
| Outline | 11,830,000 um2 | 3,436 um square, 11,806,096 um2 | `signoff` goals |
| Signal wires | Metal1 to Metal5 | no wire on TopMetal1 or TopMetal2; 0 router violations, 0 antenna violations, no open or short | `signoff` goals, routing, antenna |
| Standard cells | about 31,000 (plan, at `WB_DEPTH` 2) | 27,508 logic cells synthesized at `WB_DEPTH` 1 (30,300 with buffers and ties); 39,327 placed: 35,574 logic, 1,897 delay, 936 tree and 920 spare (690 spares and 230 ties) | `signoff` size, placement; `make utilization` |
| Utilization | 52% | 51.6%, 51.4% without the spares (0.688 mm2 of cells and 3.167 mm2 of SRAM in a 7.476 mm2 core) | `make utilization` |
| Hold buffers | under 10% of cell area | 4.50% (1,897 delay cells) | `make hold-buffers` |
| Spare cells | about 2% of the logic cells, inputs tied, outputs unloaded, on no chain | 690 in 46 clusters, 1.97% of the layout's logic cells; the only cells with every input tied and no output read | `make spare-cells` |
| Scan chains | 8, lengths within 5%, groups within 2% | 730 to 731 flops, groups within 0.02%; reset, flush, load and capture of 5,843 bits with no bit, unknown, `SCE`, pulse, SRAM-enable or `rst_n` error, and no bit masked | `make chain_check`, `scripts/shift_sim` |
| BIST | full range, signature checked | March C- over all 1,024 rows of the 12 SRAMs on the final netlist, four signatures equal to the model, 30,738 core cycles | `make bist-sim` |
| Static IR, shift | 2% at 1.25 times | 0.90% VDD, 0.86% VSS (worst core period of a random-fill shift, at 1.25 times) | `make shift-ir` |
| Static IR, functional | 1.6% on the workload | 0.29% VDD, 0.25% VSS over the full-drain window, fed at the supply pads; 64.99 mW at the slow corner | `signoff` ir, power |
| Reset | no unknown control output | passes, ID 0xDF05 | `make reset-x` |
| Mutants | 85% of 30, 70% of 20 in control | 90% and 90% | `signoff` mutants |
| Coverage | 90% of lines and branches | 100% of lines, 99.49% of branches | `signoff` coverage |
| Gate-level simulation, equivalence | every run, proof | every bench run on both netlists from four starts; final netlist proved equal to the synthesized netlist and to the RTL | `signoff` gatesim, equiv, rtl |
| DRC, LVS | clean | both pass; DRC runs the kit's main rules with density, as a release does above 10,000 cells | `signoff` drc, lvs |
| TopMetal2 wide-line spacing (kit rule TM2.bR) | 5 um beside a line over 5 um wide, run over 50 um | no marker (6,943 TopMetal2 shapes, 209 wide); release 3.0 has 2 | `make wide-space` |

Against release 3.0 (run 21), release 3.1's worst setup rose from +0.345 to +0.713 ns and its
`core_clk` skew from 0.533 to 0.554 ns on a new placement of the same floorplan. Worst hold
moved by 1 ps, hold cells by 0.03 point and shift IR from 0.88% and 0.85% to 0.90% and 0.86%;
utilization and power are unchanged (`runs/016_release_3_1.rst`).

## Status

Closed: the specification (`doc/plan.rst`) with the clock distribution's structure and
budget, the frame-length rule and the spare cells, interface (`doc/interface.rst`) with every
release, review table (`doc/design_review.rst`, release 3.0's rows R3-1 to R3-8 with the
cases worked), scan description with the test-mode timing and generated chain list
(`doc/scan.rst`, `doc/scan_chains.rst`), BIST description (`doc/bist.rst`), integration notes
with every release's commit, the hand-off views, the ECO tools and the metal-only fix method
(`doc/integration.rst`) and bank-sharing model check (`doc/model_check.rst`); the full RTL;
the bench with mutants and coverage above their bars; constraints by mode with every
exception reasoned; the crossings listed by scheme; the flow from a clean checkout to release
3.1's GDS with the designed clock distribution, stitched chains, spare cells, repair rounds
after routing, seal ring and fill; sign-off; the project's own measurements; the reports and
pictures of release 3.1. These figures come from run 22. TopMetal2's wide-line spacing (rule
TM2.bR) is met, and `make wide-space` measures it, because the kit's deck, which sign-off
runs, reports no marker of that rule on this layout even where it is broken.

Open: nothing in `signoff/pending`. Release 3.1's `core_clk` skew of 0.554 ns is inside the
specification's 0.6 ns but over the plan's budget of 0.45 ns, because the north band's east
feeds of groups 0 and 1 each drive six L2 buffers (`doc/plan.rst`, section Clock
distribution, figures of run 21); splitting those loads is the next change to the
distribution script. A short
last interval at K = 1 with the other region READY costs the next frame as well (review row
R3-7); the interface states it, and no bench run covers it, since the model would predict the
next frame as sent. Not checked by the project: the other rules that the kit's deck measures
as a separation between a layer and a part of itself, which may miss breaks as TM2.bR did;
the kit's extra DRC rules (a release above
10,000 cells leaves them out; they had not ended after an hour on run 11), capture current
and IR in capture mode, crosstalk (sign-off grounds coupling; `make fix-crosstalk` bounds it
for a metal fix only), and timing of the hand-off views in a package or board flow
(`doc/integration.rst`, Readback). A fix made from spares needs a fitting spare within
250 um of its loads, which the clusters give near the register block, frame states,
schedulers and formatter. The spare flip-flops cannot serve a fix without a change of the
clock tree. `signoff`'s structure check finds no spare as a constant output or unread input,
so the configuration lists them in a comment with their reason and `make spare-cells` checks
them; an `[[allow]]` entry would fail as matching nothing.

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
| `make reset-x`, `make clock-tree`, `make hold-buffers`, `make utilization`, `make spare-cells`, `make wide-space`, `make shift-ir`, `make bist-sim` | The project's own measurements of what `signoff` does not measure |
| `make views` | Hand-off views of the final database under `build/views`, each read back once (`doc/integration.rst`) |
| `make reports` | Timing, clock, port, IR and hold-buffer reports by mode and corner under `build/reports`, from a sign-off run and the measurements |
| `make scan_chains`, `make spare-map` | The chain list `doc/scan_chains.rst` with the full shift order under `build/docs`, and the spare-cell table `doc/spare_cells.rst` with `runs/spare_cells.png` |
| `make pictures` | `runs/layout.png` and `runs/clock_tree.png` from the final database |
| `make fix-src` to `make fix-views`, `make fix-masks`, `make fix-crosstalk` | A functional ECO named by `FIX` on the final database, with new cells or from spares in metal only, its views, its changed layers and the crosstalk bound on its changed nets (`eco/fix.mk`, `doc/integration.rst`, section Functional ECOs); release 2.1's fix `bist_end_irq` runs at f75f422 |
| `make model` | The Murphi models (needs the Debian package `rumur`) |

From a clean checkout at eight threads (run 22): `make gds`, synthesis to the sealed GDS
with the repair rounds, 80 to 90 minutes, then `make signoff` 38 minutes, sign-off and the own
measurements. CI (`.ci/run`) takes 15 minutes at four threads. `make views` takes about
3 minutes at three threads.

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
| `eco/` | The functional ECO tools (cone dump and comparison, edit with new cells or from spares, route check, changed layers, crosstalk bound) and their make targets; release 2.1's patches and sign-off configuration in `eco/bist_end_irq/`, which run at f75f422; release 1.1's patches are at bf2a4d0 |
| `signoff/` | Sign-off configuration, the description that a fix's configuration shares with it, locked limits and the pending list |
| `doc/` | Specification (`plan.rst`), interface, scan description and chain list, BIST description, integration notes with the hand-off views, design review, model check |
| `runs/` | Table of runs, a record of each run that decided something, report excerpts, pictures and `signoff.csv` |
