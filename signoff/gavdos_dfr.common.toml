# pads are kit cells outside the standard-cell library
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# budgets of the project's own for ports that the specification leaves open
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 1.0]

[[timing.port]]
name = "irq"
output_ns = [0.0, 1.0]
modes = ["func"]

# tester pins in the test modes, against the core clock
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
modes = ["shift", "capture"]

# the board's 10 pF is beyond the pads' Liberty limits, though inside their tables
[[timing.macro_pin]]
name = ["u_pad_mac_clk/pad", "u_pad_mac_valid/pad", "u_pad_mac_sop/pad", "u_pad_mac_data_*/pad", "u_pad_spi_miso/pad", "u_pad_irq/pad"]
reason = "the output pads' Liberty gives 0.7 to 2.6 pF and 1.2 ns as limits, below the specification's 10 pF board load, while their delay tables reach 10 to 30 pF; the pad pins are held to the SDC's load and the tables' range"

[[allow]]
what = "latch"
names = ["u_scan_lockup_*"]
reason = "lockup latches between clock subtrees of one scan group, open while the source clock is low"

[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["mac_data[0]", "mac_data[1]", "mac_data[2]", "mac_data[3]", "mac_data[4]", "mac_data[5]", "mac_data[6]", "mac_data[7]", "dmd_data[0]", "dmd_data[1]", "dmd_data[2]", "dmd_data[3]", "dmd_data[4]", "dmd_data[5]", "dmd_data[6]", "dmd_data[7]"]
stage = "layout"
reason = "the chains, their lockup latches and the scan-out muxes on mac_data[7:0] are stitched after global placement; dmd_data[7:0] gain the scan inputs"

[[coverage.exclude]]
module = "dfr_async_fifo"
text = ["if (full) begin"]
reason = "in functional operation the read side pops an entry in every core cycle, four times the fastest dmd_clk write rate, and INPUT_RESET holds both sides, so the eight entries never fill"

[[coverage.exclude]]
module = "dfr_frame_state"
text = ["default: begin"]
reason = "no assignment gives a region state one of the two unused codes"

[[coverage.exclude]]
module = "dfr_frame_state"
text = ["else if (discards_total > 3'd3) begin"]
reason = "at most two discard events share a cycle and symbols of one channel arrive at least three core cycles apart, so no more than one discard is ever owed"

# clock-domain crossings (Gavdos-DFR specification, sections Clocks and crossings, and Resets)
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_input_fifo.write_gray", "u_core.u_input_fifo.write_binary[3]", "u_core.u_input_fifo.read_gray", "u_core.u_input_fifo.read_binary[3]", "u_core.u_input_fifo.drop_toggle", "u_core.u_spi_slave.cmd_req", "u_core.u_regs.cmd_ack"]
reason = "the input FIFO's Gray pointers (synthesis keeps one register for the equal top bits of the binary and Gray counts), the drop toggle, and the SPI request and acknowledge toggles each pass a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
to = ["u_core.u_clock_reset.u_reset_core.stage1", "u_core.u_clock_reset.u_reset_core.stage2", "u_core.u_clock_reset.u_reset_mac.stage1", "u_core.u_clock_reset.u_reset_mac.stage2", "u_core.u_clock_reset.u_reset_dmd.stage1", "u_core.u_clock_reset.u_reset_dmd.stage2", "u_core.u_clock_reset.u_reset_spi.stage1", "u_core.u_clock_reset.u_reset_spi.stage2"]
reason = "rst_n asserts asynchronously and is released in each domain by its own two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
to = ["u_core.u_clock_reset.phase", "u_core.u_clock_reset.scan_state"]
reason = "the shift-phase and scan-state registers are reset by rst_n directly and load their reset values as data while test_mode is low, so a release next to a core_clk edge leaves them unchanged"

[[crossing]]
scheme = "reset"
from = ["u_core.u_regs.input_reset_req"]
reason = "INPUT_RESET joins rst_n ahead of the dmd_clk reset synchronizer, which releases the demodulator side in its own domain"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_input_fifo.entries"]
reason = "FIFO words: the core side reads an entry only after the synchronized write pointer has passed it, and the entry holds until the read pointer returns"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_slave.cmd_addr", "u_core.u_spi_slave.cmd_read", "u_core.u_spi_slave.cmd_wdata"]
reason = "the SPI command holds from its request toggle until the acknowledge returns, and the core reads it only while the synchronized request differs from the acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_regs.cmd_rdata"]
reason = "the read word holds from the acknowledge toggle until the next command, and the SPI side loads it only once the synchronized acknowledge equals its request"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/capture.sdc"]

[power]
workload = "test=workload"
from_ns = "full_drain_start_ns"
to_ns = "full_drain_end_ns"

# the kit's main rules, as a release runs them above 10,000 cells: on the 3.45 mm die of
# run 11 the extra rules (extra0, extra4) ran over an hour without an end in the whole run
[decks]
extra_rules = false
