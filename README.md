# Gavdos-DFR

Gavdos-DFR is a four-channel S-CDMA upstream deframer chip in IHP SG13G2 at 102.4 MHz. It
takes despread symbols from the demodulator on a DDR bus at the west edge, stores two frames
per channel in twelve 1024x64 SRAMs, and sends each frame to the MAC FPGA on the east edge
as tagged mini-slots on a 21-bit bus. It is configured over SPI, has full scan in four
staggered shift groups and a March C- BIST, and is implemented flat with its 75-pad ring as
one level, `gavdos_dfr`. Since the chip has a single level, flat timing across a hierarchy
does not apply.

![layout](runs/layout.png)

The chip is taken to a GDS with seal ring and fill by `make gds`, and `make signoff` runs
`signoff` and the project's own measurements on it. It is not signed off. On run 11, after
the repair rounds, every hold and test-mode check passes, and what stays open is func setup on two long nets (0.32 ns), the
irq budget (15 ps), slew and capacitance on long nets, the clock tree's insertion and skew
against the specification's limits, and LVS and DRC on the fill, which the fill script now
keeps off the row fillers again. Every open item stands in `signoff/pending` with its figure.

RTL freeze: the RTL (`rtl/`) is frozen at commit 34bb67e, its last change. The routed runs
since then have called for no RTL change. A later change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures from run 11 after the repair rounds (runs/007_repair_rounds), from a whole `signoff
run` whose DRC had not finished its extra rules when the figures were taken, and from the
project's own measurements on the same database.

| Target (the specification's) | Limit | Measured | Check |
|---|---|---|---|
| Core clock, func setup | 102.4 MHz (9.766 ns), no negative slack | -0.318 ns on 2 endpoints (drain credit loop), irq output -0.015 ns; every other setup path meets | `signoff` slack |
| Hold, recovery, removal, all modes and corners | no negative slack | met | `signoff` slack |
| Shift and capture setup | no negative slack | met | `signoff` slack |
| Clock slew and port skew | 150 ps at typical; 2% or 300 ps | met | `signoff` clocks |
| Slew and capacitance | Liberty limits | 67 pins over slew and 41 over capacitance at the slow corner, 9 over capacitance at typical | `signoff` electrical |
| Clock insertion / skew | 3.5 ns / 0.6 ns at the slow corner | `core_clk` 3.63 ns and 1.16 ns, `mac_div` 4.73 ns | `make clock-tree` |
| Drain rate on the MAC bus | 500 words per 1,000 core cycles | 500 over the full-drain window | `signoff` goals, in CI |
| Standard cells | about 31,000 (plan, at `WB_DEPTH` 2) | 27,601 synthesized at `WB_DEPTH` 1, 39,314 placed with scan, tree, repair and hold cells | `signoff` size, `make utilization` |
| Utilization | 52% | 51.4% (the SRAM row width sets the core) | `make utilization` |
| Hold buffers | under 10% of cell area | 6.14% | `make hold-buffers` |
| Scan chains | 8, lengths within 5%, groups within 2% | 730 to 731 flops, groups within 0.05%; flush, load and capture pass on all chains | `make chain_check`, `scripts/shift_sim` |
| BIST | full range, signature checked | March C- over all 1,024 rows of the 12 SRAMs on the final netlist, four signatures equal to the model | `make bist-sim` |
| Static IR, shift | 2% at 1.25 times | 1.52% VDD, 1.93% VSS (worst core period of a random-fill shift) | `make shift-ir` |
| Static IR, functional | 1.6% on the workload | 0.40% VDD, 0.36% VSS over the full-drain window, fed at the supply pads | `signoff` ir |
| Reset | no unknown control output | passes | `make reset-x` |
| Mutants | 85% of 30, 70% of 20 in control | passes | `signoff` mutants |
| Coverage | 90% of lines and branches | passes (99.3% of lines and 98.0% of branches at c1232c0) | `signoff` coverage |
| Gate-level simulation, equivalence | every run, proof | every bench run on both netlists; final netlist proved equal to the synthesized one and to the RTL | `signoff` gatesim, equiv, rtl |
| Routing | no violation, Metal1 to Metal5 | 0 router violations, 0 antenna violations; `top_layer` counts the pads' bond pins (tool) | `signoff` routing, antenna |
| DRC, LVS | clean | LVS: 21,251 shorts and 89,613 devices outside cells, all from Activ and GatPoly fill laid over the row fillers; DRC: density, well and top-metal fill rules clean, 1.05 million fill-spacing markers in the front-end rules from the same fill, the extra rules unfinished. The fill now stays off every cell, as on run 10, whose GDS passed LVS | `signoff` drc, lvs |

## Status

Closed: the specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table
(`doc/design_review.rst`), scan specification (`doc/scan.rst`), integration notes and
bank-sharing model check (`doc/model_check.rst`); the full RTL; the bench with mutants and
coverage above their bars; constraints by mode with every exception reasoned; the crossings
listed by scheme; the flow to a GDS with stitched chains, repair rounds after routing, seal
ring and fill; the project's own measurements.

Open: see `signoff/pending`, which lists every item that is not met with its figure.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off on lock, design, bench, goals, mutants and coverage, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and chain checks, and the four-state reset simulation |
| `make bench`, `make coverage` | The bench on the RTL through `signoff`, with coverage |
| `make place` | Synthesis to detailed placement under `build/orfs` |
| `make route` | Clock tree, global and detailed routing |
| `make eco` | Repair rounds on the routed database, one mode and corner each (`scripts/eco.sh`), written as the flow variant `eco` |
| `make gds` | The final stage of the variant `eco`, its GDS, then seal ring and fill (`flow/scripts/seal_fill.py`) |
| `make signoff` | All of the above as needed, then `signoff run` and the project's own measurements (`scripts/signoff.sh`) |
| `make chain_check`, `make shift_sim` | Scan chain check and shift simulation |
| `make reset-x`, `make clock-tree`, `make hold-buffers`, `make utilization`, `make shift-ir`, `make bist-sim` | The project's own measurements of what `signoff` does not measure |
| `make model` | The Murphi models (needs the Debian package `rumur`) |

The whole flow takes about two hours at eight threads, and a whole `signoff run` about one
and a half hours more, most of it DRC and LVS.

Tools the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator, Icarus
Verilog, KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and Rumur for `make model`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `gavdos_dfr.sv` is the chip top with its pads |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `murphi/` | Model check of the bank sharing |
| `flow/` | ORFS configuration, SDC by mode and the flow's Tcl hooks |
| `scripts/` | The repair rounds, the project's own checks and measurements |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, scan, integration notes, design review, model check |
| `runs/` | Table of runs, a record of each run that decided something, and `signoff.csv` |
