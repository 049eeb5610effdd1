# Gavdos-DFR

Gavdos-DFR is a four-channel S-CDMA upstream deframer chip in IHP SG13G2 at 102.4 MHz. It
takes despread symbols from the demodulator on a DDR bus at the west edge, stores two frames
per channel in twelve 1024x64 SRAMs, and sends each frame to the MAC FPGA on the east edge
as tagged mini-slots on a 21-bit bus. It is configured over SPI, has full scan in four
staggered shift groups and a March C- BIST, and is implemented flat with its 75-pad ring as
one level, `gavdos_dfr`. Since the chip has a single level, flat timing across a hierarchy
does not apply.

![layout](runs/layout.png)

`make signoff` takes a clean checkout to a GDS with seal ring and fill and runs `signoff` and
the project's own measurements on it. The chip is not signed off. On run 12b (runs/008, commit
255f909) LVS, DRC, functional IR, every setup, hold and output check and every slew and
capacitance limit pass in all three modes and corners. What stays open is recovery from the
`rst_n` pin at the slow corner (1.64 ns in the test modes, 1.38 ns at the demodulator and SPI
reset synchronizers in func), the clock tree's insertion and skew against the specification's
limits (4.57 ns and 2.01 ns), which share one cause (the routed tree spreads its sinks over
2 ns), and the port skew of the core reset synchronizer, which the repair rounds clock late
(0.596 ns against 0.5 ns). The `routing` check's top-layer item counts the pads' bond pins (a tool
row). Every open item stands in `signoff/pending` with its figure.

RTL freeze: the RTL (`rtl/`) is frozen at commit 34bb67e, its last change. The routed runs
since then have called for no RTL change. A later change needs a reason from a report, a
review or a failing test.

## Targets and results

Figures from run 12b: run 12 by `make signoff` from a clean checkout through the first ten
repair rounds, then rounds 11 to 17 (`ECO_FROM=11 scripts/eco.sh`), the final stage and the
GDS by `make`, a whole `signoff run --record`, which wrote `runs/signoff.csv`, and the
project's measurements with the commands of `scripts/signoff.sh`.

| Target (the specification's) | Limit | Measured | Check |
|---|---|---|---|
| Core clock, func setup | 102.4 MHz (9.766 ns), no negative slack | met in every mode and corner, irq output included | `signoff` slack |
| Hold and removal, all modes and corners | no negative slack | met | `signoff` slack |
| Recovery | no negative slack | -1.64 ns from `rst_n` at 3,429 endpoints in shift and capture, -1.38 ns at 4 reset synchronizer stages in func | `signoff` slack |
| Clock slew and port skew | 150 ps at typical; 2% or 300 ps | slew met; port skew 0.596 ns against 0.5 ns at the late-clocked core reset synchronizer | `signoff` clocks |
| Slew and capacitance | Liberty limits | met at every corner | `signoff` electrical |
| Clock insertion / skew | 3.5 ns / 0.6 ns at the slow corner | `core_clk` 4.57 ns and 2.01 ns, `mac_div` 4.85 ns | `make clock-tree` |
| Drain rate on the MAC bus | 500 words per 1,000 core cycles | 500 over the full-drain window | `signoff` goals, whole run |
| Standard cells | about 31,000 (plan, at `WB_DEPTH` 2) | 27,601 synthesized at `WB_DEPTH` 1 | `signoff` size |
| Utilization | 52% | 51.6% (the SRAM row width sets the core) | `make utilization` |
| Hold buffers | under 10% of cell area | 6.69% | `make hold-buffers` |
| Scan chains | 8, lengths within 5%, groups within 2% | 730 to 731 flops, groups within 0.05%; reset, flush, load and capture of 5,843 bits with no error | `make chain_check`, `scripts/shift_sim` |
| BIST | full range, signature checked | March C- over all 1,024 rows of the 12 SRAMs on the final netlist, four signatures equal to the model | `make bist-sim` |
| Static IR, shift | 2% at 1.25 times | 1.43% VDD, 1.18% VSS (worst core period of a random-fill shift) | `make shift-ir` |
| Static IR, functional | 1.6% on the workload | 0.39% VDD, 0.37% VSS over the full-drain window, fed at the supply pads | `signoff` ir |
| Reset | no unknown control output | passes | `make reset-x` |
| Mutants | 85% of 30, 70% of 20 in control | passes; five survivors studied and found to change nothing at the ports (runs/008) | `signoff` mutants |
| Coverage | 90% of lines and branches | passes | `signoff` coverage |
| Gate-level simulation, equivalence | every run, proof | every bench run on both netlists; final netlist proved equal to the synthesized one and to the RTL | `signoff` gatesim, equiv, rtl |
| Routing | no violation, Metal1 to Metal5 | 0 router violations, 0 antenna violations; `top_layer` counts the pads' bond pins (tool) | `signoff` routing, antenna |
| DRC, LVS | clean | both pass; DRC runs the kit's main rules, as a release does above 10,000 cells (the extra rules had not ended after an hour on run 11) | `signoff` drc, lvs |

## Status

Closed: the specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table
(`doc/design_review.rst`), scan specification (`doc/scan.rst`), integration notes and
bank-sharing model check (`doc/model_check.rst`); the full RTL; the bench with mutants and
coverage above their bars; constraints by mode with every exception reasoned; the crossings
listed by scheme; the flow from a clean checkout to a GDS with stitched chains, repair rounds
after routing, seal ring and fill; LVS and DRC; the project's own measurements.

Open: see `signoff/pending`, which lists every item that is not met with its figure. The next
work is the clock tree across the SRAM rows, whose spread also sets the `rst_n` recovery
misses (runs/008).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off on lock, design, bench, mutants and coverage, the flow through placement with its checks, `signoff run --early` on the placed database, the floorplan and chain checks, and the four-state reset simulation |
| `make bench`, `make coverage` | The bench on the RTL through `signoff`, with coverage |
| `make place` | Synthesis to detailed placement under `build/orfs` |
| `make route` | Clock tree, global and detailed routing |
| `make eco` | Seventeen repair rounds on the routed database, one mode and corner each, with two routing rounds (`scripts/eco.sh`; `ECO_FROM=N` resumes at round N), written as the flow variant `eco` |
| `make gds` | The final stage of the variant `eco`, its GDS, then seal ring and fill (`flow/scripts/seal_fill.py`) |
| `make signoff` | All of the above as needed, then `signoff run` and the project's own measurements (`scripts/signoff.sh`) |
| `make chain_check`, `make shift_sim` | Scan chain check and shift simulation |
| `make reset-x`, `make clock-tree`, `make hold-buffers`, `make utilization`, `make shift-ir`, `make bist-sim` | The project's own measurements of what `signoff` does not measure |
| `make model` | The Murphi models (needs the Debian package `rumur`) |

From a clean checkout at eight threads, the flow took 110 minutes to the routed database
(run 12), the repair rounds about 80, the final stage with fill 20, and a whole `signoff run`
72 minutes, most of it LVS and DRC. The project's own measurements take 20 minutes more.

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
