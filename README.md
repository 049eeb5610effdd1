# Gavdos-DFR

Gavdos-DFR is a four-channel S-CDMA upstream deframer chip in IHP SG13G2 at 102.4 MHz. It
takes despread symbols from the demodulator on a DDR bus at the west edge, stores two frames
per channel in twelve 1024x64 SRAMs, and sends each frame to the MAC FPGA on the east edge
as tagged mini-slots on a 21-bit bus. It is configured over SPI, has full scan in four
staggered shift groups and a March C- BIST, and is implemented flat with its 75-pad ring as
one level, `gavdos_dfr`. Since the chip has a single level, flat timing across a hierarchy
does not apply.

![placement](runs/placement.png)

The chip is placed but not yet routed, and it is not signed off.

## Targets and results

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 102.4 MHz (9.766 ns) | +0.53 ns setup slack at placement, slow corner, ideal clocks | runs/002_placement |
| Drain rate on the MAC bus | 500 words per 1,000 core cycles | bench `test=workload`, see status | bench |
| Standard cells | about 31,000 (plan, at `WB_DEPTH` 2) | 27,475 at `WB_DEPTH` 1 | runs/001_trial_synthesis |
| Utilization | 52% | 49.9% (the SRAM row width sets the core) | runs/002_placement |
| Clock insertion / skew | 3.5 ns / 0.6 ns | not measured yet (no clock tree) | |
| Hold buffers | under 10% of cell area | not measured yet | |
| Setup and hold, func, shift, capture | no negative slack | not measured yet | |
| Static IR, functional and shift | 2% at 1.25 times (1.6% on the workload) | not measured yet | |
| Scan chains | 8, lengths within 5% | not stitched yet | |
| DRC, LVS | clean | no GDS yet | |

## Status

Closed: the specification (`doc/plan.rst`), interface (`doc/interface.rst`), review table
(`doc/design_review.rst`) and bank-sharing model check (`doc/model_check.rst`); the full RTL;
constraints by mode; the flow through detailed placement; `signoff run --early` on the placed
database.

Open: see `signoff/pending`, which lists every item that is not met with its figure.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | The CI test: sign-off on lock, design, bench and goals, the flow through global placement with its checks, `signoff run --early` on the placed database, and the floorplan check |
| `make bench` | The bench on the RTL through `signoff` |
| `make place` | Synthesis to detailed placement under `build/orfs` |
| `make place_timing` | Placed timing at the slow corner |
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
| `doc/` | Specification, interface, design review, model check |
| `runs/` | Table of runs and a record of each run that decided something |
