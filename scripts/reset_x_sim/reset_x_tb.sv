`timescale 1ns/1ps

module reset_x_tb;

    localparam real CORE_PERIOD = 9.765625;
    localparam real DMD_PERIOD = 39.0625;
    localparam real SCLK_HALF = 50.0;
    localparam int FRAME_WORDS = 192;

    logic        core_clk = 1'b0;
    logic        rst_n = 1'bx;
    logic        dmd_clk = 1'b0;
    logic        dmd_valid = 1'b0;
    logic [11:0] dmd_data = 'x;
    logic        spi_sclk = 1'b0;
    logic        spi_csn = 1'b1;
    logic        spi_mosi = 1'bx;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    wire         spi_miso;
    wire         irq;
    wire         mac_clk;
    wire  [20:0] mac_data;
    wire         mac_valid;
    wire         mac_sop;

    gavdos_dfr dut (
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .dmd_clk   (dmd_clk),
        .dmd_valid (dmd_valid),
        .dmd_data  (dmd_data),
        .spi_sclk  (spi_sclk),
        .spi_csn   (spi_csn),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .irq       (irq),
        .mac_clk   (mac_clk),
        .mac_data  (mac_data),
        .mac_valid (mac_valid),
        .mac_sop   (mac_sop),
        .test_mode (test_mode),
        .scan_en   (scan_en)
    );

    // clocks
    always #(CORE_PERIOD / 2) core_clk = !core_clk;

    // dmd_clk is started off the core grid, as it is asynchronous
    initial begin
        #3.1;
        forever #(DMD_PERIOD / 2) dmd_clk = !dmd_clk;
    end

    // X checks
    // an XOR reduction finds the X, because this Icarus gives $isunknown of a concatenation of nets
    // as true with every bit known
    bit checking = 1'b0;
    bit data_known = 1'b0;
    int words = 0;
    int tags = 0;

    always @(core_clk) begin
        #1;
        if (checking && ^{mac_valid, mac_sop, irq, spi_miso, mac_clk} === 1'bx) begin
            $display("RESET-X FAIL at %0.3f ns: mac_valid %b mac_sop %b irq %b spi_miso %b mac_clk %b",
                $realtime, mac_valid, mac_sop, irq, spi_miso, mac_clk);
            $fatal(1);
        end
        if (checking && rst_n && mac_valid === 1'b0) begin
            data_known = 1'b1;
        end
        if (data_known && ^mac_data === 1'bx) begin
            $display("RESET-X FAIL at %0.3f ns: mac_data %h", $realtime, mac_data);
            $fatal(1);
        end
    end

    always @(posedge mac_clk) begin
        if (mac_valid === 1'b1) begin
            words++;
            if (mac_sop === 1'b1) begin
                tags++;
            end
        end
    end

    // SPI, mode 0
    task automatic spi_pulses(input int count);
        repeat (count) begin
            #SCLK_HALF spi_sclk = 1'b1;
            #SCLK_HALF spi_sclk = 1'b0;
        end
    endtask

    task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] write_data,
                                output logic [15:0] read_data);
        logic [31:0] frame;
        frame = {read, address, 8'h00, write_data};
        spi_csn = 1'b0;
        for (int n = 0; n < 32; n++) begin
            spi_mosi = frame[31 - n];
            #SCLK_HALF;
            if (n >= 16) begin
                read_data[31 - n] = spi_miso;
            end
            spi_sclk = 1'b1;
            #SCLK_HALF spi_sclk = 1'b0;
        end
        #SCLK_HALF;
        spi_csn = 1'b1;
        spi_mosi = 1'bx;
        spi_pulses(3);
    endtask

    // demodulator symbols
    task automatic send_symbol(input bit strobe, input logic [1:0] channel, input logic [9:0] in_phase,
                               input logic [9:0] quadrature);
        @(negedge dmd_clk);
        #(DMD_PERIOD / 4);
        dmd_valid = 1'b1;
        dmd_data = {strobe, 1'b0, in_phase};
        @(posedge dmd_clk);
        #(DMD_PERIOD / 4);
        dmd_data = {channel, quadrature};
    endtask

    task automatic stop_symbols();
        @(negedge dmd_clk);
        #(DMD_PERIOD / 4);
        dmd_valid = 1'b0;
        dmd_data = 'x;
    endtask

    logic [15:0] read_data;

    // rst_n falls from unknown, as at power-up, so every asynchronous reset sees its edge
    initial begin
        #5 rst_n = 1'b0;
        #50 checking = 1'b1;
        #250 rst_n = 1'b1;

        // the SPI domain leaves reset on two edges with csn high
        spi_pulses(4);

        // one-interval frames
        spi_transfer(1'b0, 7'h02, 16'h0000, read_data);

        // ID of release 3.0
        spi_transfer(1'b1, 7'h00, 16'h0000, read_data);
        if (read_data !== 16'hDF05) begin
            $display("RESET-X FAIL: ID read %h, not DF05", read_data);
            $fatal(1);
        end

        // one frame on channel 0, confirmed by the next strobe
        for (int code = 0; code < 128; code++) begin
            send_symbol(code == 0, 2'd0, 10'($urandom), 10'($urandom));
        end
        send_symbol(1'b1, 2'd0, 10'($urandom), 10'($urandom));
        stop_symbols();

        fork
            wait (words == FRAME_WORDS);
            #20000;
        join_any
        #500;

        $display("words %0d, tags %0d, ID %h", words, tags, read_data);
        if (words != FRAME_WORDS || tags != FRAME_WORDS / 3) begin
            $display("RESET-X FAIL: the frame was not drained, so mac_data went unchecked");
            $fatal(1);
        end
        $display("RESET-X PASS");
        $finish(0);
    end

endmodule
