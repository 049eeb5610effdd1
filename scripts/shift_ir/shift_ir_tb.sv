`timescale 1ns/1fs

module shift_ir_tb;

    localparam real CORE_PERIOD = 9.765625;
    localparam int FILL_SHIFTS = 1000;
    localparam int WINDOW_PERIODS = 16;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'bx;
    logic [11:0] dmd_data = '0;
    logic        test_mode = 1'b1;
    logic        scan_en = 1'b1;
    wire         spi_miso;
    wire         irq;
    wire         mac_clk;
    wire  [20:0] mac_data;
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

    always #(CORE_PERIOD / 2) core_clk = !core_clk;

    // random fill
    always @(negedge core_clk) begin
        dmd_data[7:0] = 8'($urandom);
    end

    // scan outputs
    // every chain must carry random data out in the last 100 shifts, or the window shows no real shift
    logic [7:0] scan_out_last;
    logic [7:0] scan_out_toggled = '0;
    bit counting = 1'b0;

    always @(negedge core_clk) begin
        if (counting) begin
            if (^mac_data[7:0] === 1'bx) begin
                $display("SHIFT-IR FAIL at %0.3f ns: scan outputs %b", $realtime, mac_data[7:0]);
                $fatal(1);
            end
            scan_out_toggled |= scan_out_last ^ mac_data[7:0];
        end
        scan_out_last = mac_data[7:0];
    end

    string vcd_file;

    // rst_n falls from unknown, so every asynchronous reset sees its edge. the window opens a
    // quarter period before a rising core edge, so each of its periods holds both edges
    initial begin
        #1 rst_n = 1'b0;
        repeat (4) @(posedge core_clk);
        #1 rst_n = 1'b1;

        repeat (4 * (FILL_SHIFTS - 100)) @(posedge core_clk);
        counting = 1'b1;
        repeat (4 * 100 - 1) @(posedge core_clk);

        #(CORE_PERIOD * 3 / 4);
        if (!$value$plusargs("vcd=%s", vcd_file)) begin
            vcd_file = "shift.vcd";
        end
        $display("window %0.0f %0.0f %0d", $realtime * 1.0e6, CORE_PERIOD * 1.0e6, WINDOW_PERIODS);
        $dumpfile(vcd_file);
        $dumpvars(2, dut);
        #(CORE_PERIOD * WINDOW_PERIODS);

        if (scan_out_toggled !== 8'hff) begin
            $display("SHIFT-IR FAIL: scan outputs that never toggled %b", ~scan_out_toggled);
            $fatal(1);
        end
        $display("SHIFT-IR SIMULATION PASS");
        $finish(0);
    end

endmodule
