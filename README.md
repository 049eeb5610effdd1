# Gavdos-DFR

Gavdos-DFR is a four-channel S-CDMA upstream deframer chip in IHP SG13G2 at 102.4 MHz. It
takes despread symbols from the demodulator on a DDR bus at the west edge, stores two frames
per channel in twelve 1024x64 SRAMs, and sends each frame to the MAC FPGA on the east edge
as tagged mini-slots on a 21-bit bus. It is configured over SPI, has full scan in four
staggered shift groups and a March C- BIST, and is implemented flat with its 75-pad ring as
one level, `gavdos_dfr`. Since the chip has a single level, flat timing across a hierarchy
does not apply.

![layout](runs/layout.png)

The chip is routed to a GDS with its scan chains stitched (runs/005_stitched_route), and it is not signed off: timing, clock slew and electrical checks still fail, and DRC, LVS, power and IR have not been run. Every open item stands in `signoff/pending` with its figure.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 102.4 MHz (9.766 ns) | +0.53 ns setup slack at placement, slow corner, ideal clocks | runs/002_placement |
| Drain rate on the MAC bus | 500 words per 1,000 core cycles | 500 over the full-drain window | bench `test=workload` |
| Standard cells | about 31,000 (plan, at `WB_DEPTH` 2) | 27,475 at `WB_DEPTH` 1 (33,428 at 2) | runs/001_trial_synthesis |
| Utilization | 52% | 49.9% at placement (the SRAM row width sets the core), 51.3% after the first clock tree | runs/002_placement, `make utilization` |
| Scan chains | 8, lengths within 5%, groups within 2% | 730 to 731 flops, groups within 0.05%; flush and capture pass on all chains | runs/003_scan |
| Clock insertion / skew | 3.5 ns / 0.6 ns | first trees miss: `mac_div` 3.8 ns, `core_clk` skew 0.68 ns (estimate from placement parasitics); routed clock slew 783 ps at 13 sinks | `make clock-tree`, runs/005_stitched_route |
| Hold buffers | under 10% of cell area | 4.95% after the first clock tree | `make hold-buffers` |
| Setup and hold, func, shift, capture | no negative slack | routed: func setup -7.42 ns and hold -3.75 ns on scan-input paths that func must exclude; -0.44 ns on the credit loop in shift | runs/005_stitched_route |
| Static IR, shift | 2% at 1.25 times | 1.14% VDD, 1.74% VSS, estimate on a clock-tree netlist | `make shift-ir` |
| Static IR, functional | 1.6% on the workload | not run yet | |
| Mutants | 85% of 30, 70% of 20 in control | 27 of 30, 18 of 20 | CI |
| Coverage | 90% of lines and branches | 99.3% of lines, 98.0% of branches | `make coverage` |
| Routing | no violation, Metal1 to Metal5 | 0 router violations, 3.85 m of wire on Metal2 to Metal5 | runs/005_stitched_route |
| DRC, LVS | clean | not run yet on the routed GDS | |

## Status

Closed: the specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table
(`doc/design_review.rst`), scan specification (`doc/scan.rst`), integration notes and
bank-sharing model check (`doc/model_check.rst`); the full RTL; the bench with mutants and
coverage above their bars; constraints by mode; the flow through detailed placement with
stitched chains; `signoff run --early` on the placed database.

Open: see `signoff/pending`, which lists every item that is not met with its figure.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off on lock, design, bench and goals, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | The bench on the RTL through `signoff` |
| `make place` | Synthesis to detailed placement under `build/orfs` |
| `make place_timing` | Placed timing at the slow corner |
| `make chain_check`, `make shift_sim` | Scan chain check and shift simulation on the placed netlist |
| `make reset-x`, `make clock-tree`, `make hold-buffers`, `make utilization`, `make shift-ir` | The project's own measurements of what `signoff` does not measure |
| `make model` | The Murphi models (needs the Debian package `rumur`) |
| `make signoff` | The whole sign-off run |

Tools the project needs: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`read_slang`), Verilator,
KLayout, the IHP SG13G2 PDK under `$PDK_ROOT`, and Rumur for `make model`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `gavdos_dfr.sv` is the chip top with its pads |
| `model/`, `tb/` | Reference model and self-checking testbench |
| `murphi/` | Model check of the bank sharing |
| `flow/` | ORFS configuration, SDC by mode and the flow's Tcl hooks |
| `scripts/` | The project's own checks and measurements |
| `signoff/` | Sign-off configuration, locked limits and the pending list |
| `doc/` | Specification, interface, scan, integration notes, design review, model check |
| `runs/` | Table of runs and a record of each run that decided something |
