#!/usr/bin/env python3
import json
import sys


def escaped(name):
    return "\\" + name + " "


def main():
    description = json.load(open(sys.argv[1]))
    chains = description["chains"]
    longest = max(chain["length"] for chain in chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    protocol = description["protocol"]

    samples = []
    for index, chain in enumerate(chains):
        for cell in chain["cells"]:
            if cell["kind"] != "flop":
                continue
            instance = "dut." + escaped(cell["instance"])
            position = cell["position"]
            samples.append(f"        check_load({index}, {position}, {instance}.Q);")
            enable = cell.get("enable")
            if enable == "scan_enable":
                samples.append(f"        check_enable({index}, {position}, 1'b0, {instance}.SCE, {instance}.SCD);")
                samples.append(f"        capture_bits[{index}][{position}] = {instance}.D;")
            elif enable == "test_mode":
                samples.append(f"        check_enable({index}, {position}, 1'b1, {instance}.SCE, {instance}.SCD);")
                samples.append(f"        capture_bits[{index}][{position}] = shifted_bit({index}, {position});")
            else:
                sys.exit(f"gen_bench: {cell['instance']} has no known scan enable ({enable})")

    sram_pins = []
    for channel in range(4):
        for bank in range(3):
            macro = f"u_core/u_channel_{channel}/u_bank_{bank}/u_sram"
            for pin in ("A_MEN", "A_BIST_EN", "A_BIST_MEN"):
                sram_pins.append(f"dut.{escaped(macro)}.{pin}")

    gates = [f"dut.{escaped(f'u_core/u_clock_reset/u_gate_{group}/u_cell')}.GCLK" for group in range(4)]

    text = TEMPLATE
    for key, value in {
        "LONGEST": str(longest),
        "LENGTHS": lengths,
        "PERIOD": str(protocol["core_period_ns"]),
        "INPUT_CHANGE": str(protocol["input_change_ns"]),
        "STROBE": str(protocol["output_strobe_ns"]),
        "FIRST_EDGE": str(protocol["first_cycle_edge_after_reset"]),
        "SAMPLES": "\n".join(samples),
        "SRAM_ENABLES": " |\n            ".join(f"({pin} !== 1'b0)" for pin in sram_pins),
        "RESET_NET": "dut." + escaped("u_pad_rst_n") + ".p2c",
        "GATE_0": gates[0],
        "GATE_1": gates[1],
        "GATE_2": gates[2],
        "GATE_3": gates[3],
    }.items():
        text = text.replace("@" + key + "@", value)
    open(sys.argv[2], "w").write(text)


TEMPLATE = r"""`timescale 1ns/10ps
module shift_bench;

    localparam int CHAINS = 8;
    localparam int LONGEST = @LONGEST@;
    int LENGTH [CHAINS];
    localparam real PERIOD = @PERIOD@;
    localparam real INPUT_CHANGE = @INPUT_CHANGE@;
    localparam real STROBE = @STROBE@;

    localparam int IDLE = 0;
    localparam int SHIFT = 1;
    localparam int CAPTURE = 2;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b0;
    logic [11:0] dmd_data = '0;
    wire  [20:0] mac_data;
    wire         spi_miso;
    wire         irq;
    wire         mac_clk;
    wire         mac_valid;
    wire         mac_sop;

    gavdos_dfr dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .dmd_clk   (1'b0),
        .dmd_valid (1'b0),
        .dmd_data  (dmd_data),
        .spi_sclk  (1'b0),
        .spi_csn   (1'b1),
        .spi_mosi  (1'b0),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .mac_clk   (mac_clk),
        .mac_data  (mac_data),
        .mac_valid (mac_valid),
        .mac_sop   (mac_sop),
        .test_mode (test_mode),
        .scan_en   (scan_en)
    );

    always #(PERIOD / 2) core_clk = !core_clk;

    logic load_bits [CHAINS][LONGEST + 1];
    logic flush_bits [CHAINS][LONGEST + 1];
    logic capture_bits [CHAINS][LONGEST + 1];
    logic capture_scd [CHAINS][LONGEST + 1];
    logic shifts_in_capture [CHAINS][LONGEST + 1];
    logic [7:0] strobe;
    integer seed = 32'h5eed;
    integer errors = 0;
    integer reset_checked = 0;
    integer flush_checked = 0;
    integer capture_checked = 0;
    integer test_mode_checked = 0;
    integer unknown = 0;
    integer enable_errors = 0;
    integer load_checked = 0;
    integer load_errors [CHAINS];
    integer pulse_errors = 0;
    integer sram_errors = 0;
    integer reset_errors = 0;
    integer cycle = 0;
    logic   protocol = 1'b0;

    // group pulses
    wire [3:0] group_clock = {@GATE_3@, @GATE_2@, @GATE_1@, @GATE_0@};
    integer pulse_count [4];
    real    pulse_time [4];
    real    edge_time [5];
    int     previous_kind = IDLE;

    for (genvar g = 0; g < 4; g++) begin : g_pulse
        always @(posedge group_clock[g]) begin
            pulse_count[g] = pulse_count[g] + 1;
            pulse_time[g] = $realtime;
        end
    end

    // a group pulses once per shift cycle, at edge g + 1, and every group at edge 1 of a capture cycle
    task automatic check_pulses();
        for (int g = 0; g < 4; g++) begin
            int  expected_count;
            real expected_time;
            expected_count = previous_kind == IDLE ? 0 : 1;
            expected_time = edge_time[previous_kind == SHIFT ? g + 1 : 1];
            if (pulse_count[g] != expected_count
                || (expected_count == 1 && (pulse_time[g] < expected_time - 0.01 || pulse_time[g] > expected_time + 0.01))) begin
                pulse_errors++;
                if (pulse_errors <= 10)
                    $display("ERROR cycle %0d: group %0d pulsed %0d times, last at %0.3f ns, expected %0d at %0.3f ns",
                             cycle - 1, g, pulse_count[g], pulse_time[g], expected_count, expected_time);
            end
            pulse_count[g] = 0;
        end
    endtask

    // SRAM enables stay low in test mode
    always @(core_clk) begin
        if (rst_n && (
            @SRAM_ENABLES@)) begin
            sram_errors++;
            if (sram_errors <= 10)
                $display("ERROR %0.3f ns: an SRAM enable is not low in test mode", $realtime);
        end
    end

    // rst_n is held inactive from before the first shift to after the last unload
    always @(posedge core_clk) begin
        if (protocol && (rst_n !== 1'b1 || @RESET_NET@ !== 1'b1)) begin
            reset_errors++;
            if (reset_errors <= 10)
                $display("ERROR %0.3f ns: rst_n is not high inside the scan protocol", $realtime);
        end
    end

    // one tester cycle from the edge that sets the phase counter to 3
    // With last set, scan_en falls after the third edge, as late as the
    // scan-enable register allows, so that groups 0 to 2 still shift.
    task automatic tester_cycle(input int kind, input logic enable, input logic [7:0] scan_in, input logic last = 1'b0);
        #1;
        check_pulses();
        previous_kind = kind;
        #(INPUT_CHANGE - 1);
        scan_en = last ? scan_en : enable;
        dmd_data[7:0] = scan_in;
        #(STROBE - INPUT_CHANGE);
        strobe = mac_data[7:0];
        cycle++;
        for (int e = 1; e <= 4; e++) begin
            @(posedge core_clk);
            edge_time[e] = $realtime;
            if (last && e == 3) begin
                #(INPUT_CHANGE);
                scan_en = 1'b0;
            end
        end
    endtask

    // unknown read or expected bits are errors, counted apart
    task automatic compare(input string what, input int chain, input int position, input logic expected);
        string detail;
        detail = "";
        if (what == "capture" && shifts_in_capture[chain][position])
            detail = $sformatf(", SCD was %b", capture_scd[chain][position]);
        if ($isunknown(expected) || $isunknown(strobe[chain])) begin
            unknown++;
            if (unknown <= 20)
                $display("ERROR %s: chain %0d position %0d read %b, expected %b, unknown%s", what, chain, position, strobe[chain], expected, detail);
        end else if (strobe[chain] !== expected) begin
            errors++;
            if (errors <= 20)
                $display("ERROR %s: chain %0d position %0d read %b, expected %b%s", what, chain, position, strobe[chain], expected, detail);
        end
    endtask

    // the state before capture must be the second pattern
    task automatic check_load(input int chain, input int position, input logic value);
        logic expected;
        expected = flush_bits[chain][LONGEST + 1 - position];
        load_checked++;
        if (value !== expected) begin
            load_errors[chain]++;
            errors++;
            if (errors <= 20)
                $display("ERROR load: chain %0d position %0d holds %b, expected %b", chain, position, value, expected);
        end
    endtask

    // SCE in capture, 1 with enable test_mode and 0 with scan_enable
    task automatic check_enable(input int chain, input int position, input logic expected, input logic sce, input logic scd);
        shifts_in_capture[chain][position] = expected;
        capture_scd[chain][position] = scd;
        if (sce !== expected) begin
            enable_errors++;
            if (enable_errors <= 20)
                $display("ERROR capture: chain %0d position %0d has SCE %b, expected %b", chain, position, sce, expected);
        end
    endtask

    // what a flop that shifts at the capture pulse takes, from the pattern alone
    function automatic logic shifted_bit(input int chain, input int position);
        return position == 1 ? dmd_data[chain] : flush_bits[chain][LONGEST + 2 - position];
    endfunction

    task automatic sample_capture();
@SAMPLES@
    endtask

    initial begin
        real started;
        logic [7:0] scan_in;
        LENGTH = '{@LENGTHS@};
        for (int g = 0; g < 4; g++)
            pulse_count[g] = 0;
        for (int c = 0; c < CHAINS; c++)
            load_errors[c] = 0;
        for (int c = 0; c < CHAINS; c++) begin
            for (int s = 1; s <= LONGEST; s++) begin
                load_bits[c][s] = $random(seed);
                flush_bits[c][s] = $random(seed);
            end
        end

        // reset in test mode, then align to the phase counter
        repeat (4) @(negedge core_clk);
        rst_n = 1'b1;
        repeat (@FIRST_EDGE@) @(posedge core_clk);
        started = $realtime;
        protocol = 1'b1;

        tester_cycle(IDLE, 1'b1, 8'h00);

        // load, reading the reset state
        for (int j = 1; j <= LONGEST; j++) begin
            for (int c = 0; c < CHAINS; c++)
                scan_in[c] = load_bits[c][j];
            tester_cycle(SHIFT, 1'b1, scan_in);
            for (int c = 0; c < CHAINS; c++) begin
                if (j <= LENGTH[c]) begin
                    compare("reset", c, LENGTH[c] + 1 - j, 1'b0);
                    reset_checked++;
                end
            end
        end

        // flush
        for (int j = 1; j <= LONGEST; j++) begin
            for (int c = 0; c < CHAINS; c++)
                scan_in[c] = flush_bits[c][j];
            tester_cycle(SHIFT, 1'b1, scan_in, j == LONGEST);
            // a protocol fault on demand, to see the reset check fail
            if (j == 2 && $test$plusargs("reset_pulse")) begin
                rst_n = 1'b0;
                #(PERIOD);
                rst_n = 1'b1;
            end
            for (int c = 0; c < CHAINS; c++) begin
                if (j <= LENGTH[c]) begin
                    compare("flush", c, LENGTH[c] + 1 - j, load_bits[c][LONGEST - LENGTH[c] + j]);
                    flush_checked++;
                end
            end
        end

        // capture
        // Sampled a nanosecond before the capture edge, after the scan inputs have
        // settled for the capture cycle.
        tester_cycle(IDLE, 1'b0, 8'h00);
        fork
            tester_cycle(CAPTURE, 1'b0, 8'h00);
            begin
                #(PERIOD - 1);
                sample_capture();
            end
        join
        tester_cycle(IDLE, 1'b1, 8'h00);

        // unload
        for (int j = 1; j <= LONGEST; j++) begin
            tester_cycle(SHIFT, j < LONGEST, 8'h00);
            for (int c = 0; c < CHAINS; c++) begin
                if (j <= LENGTH[c]) begin
                    compare("capture", c, LENGTH[c] + 1 - j, capture_bits[c][LENGTH[c] + 1 - j]);
                    capture_checked++;
                    if (shifts_in_capture[c][LENGTH[c] + 1 - j])
                        test_mode_checked++;
                end
            end
        end
        tester_cycle(IDLE, 1'b0, 8'h00);
        #1;
        check_pulses();
        protocol = 1'b0;

        $display("shift_sim: %0d tester cycles in %0.1f us", cycle, ($realtime - started) / 1000.0);
        $display("shift_sim: reset %0d bits, flush %0d bits, load %0d bits, capture %0d bits, %0d of them with SCE on test_mode",
                 reset_checked, flush_checked, load_checked, capture_checked, test_mode_checked);
        for (int c = 0; c < CHAINS; c++)
            if (load_errors[c] > 0)
                $display("shift_sim: chain %0d holds %0d wrong bits before capture", c, load_errors[c]);
        $display("shift_sim: %0d bit errors, %0d unknown bits, %0d SCE errors, %0d pulse errors, %0d SRAM enable errors, %0d reset errors",
                 errors, unknown, enable_errors, pulse_errors, sram_errors, reset_errors);
        if (errors == 0 && unknown == 0 && enable_errors == 0 && pulse_errors == 0 && sram_errors == 0 && reset_errors == 0
            && flush_checked > 0 && load_checked > 0 && capture_checked > 0)
            $display("SHIFT_SIM PASSED");
        else
            $display("SHIFT_SIM FAILED");
        $finish;
    end

endmodule
"""


if __name__ == "__main__":
    main()
