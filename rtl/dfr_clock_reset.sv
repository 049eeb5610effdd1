module dfr_clock_reset (
    input  logic       core_clk,
    input  logic       dmd_clk,
    input  logic       spi_sclk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       scan_en,
    input  logic       input_clear,
    output logic [3:0] clk_core,
    output logic       clk_dmd,
    output logic       clk_dmd_fall,
    output logic       clk_spi,
    output logic       clk_mac,
    output logic       mac_tick,
    output logic       rst_core_n,
    output logic       rst_dmd_n,
    output logic       rst_mac_n,
    output logic       rst_spi_n
);

    typedef enum logic [1:0] {
        SCAN_HOLD,
        SCAN_SHIFT,
        SCAN_IDLE,
        SCAN_CAPTURE
    } scan_state_t;

    logic [1:0]  phase;
    scan_state_t scan_state;
    logic [3:0]  gate_enable;
    logic        shift;
    logic        scan_enable;
    logic        mac_div_q;
    logic        dmd_clk_n;
    logic        dmd_reset_n;
    logic        mac_reset_n;

    // shift phase and scan-enable sequencing
    // these registers stay off the scan chains and sit on the ungated root, so they are
    // reset by the pad rst_n, which the tester holds high through shift and capture
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else if (!test_mode) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // scan_en is sampled one core cycle before edge 4n, because the enable of group 0 for
    // edge 4n is latched by its gate during that cycle
    always_ff @(posedge core_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_state <= SCAN_HOLD;
        end else if (!test_mode) begin
            scan_state <= SCAN_HOLD;
        end else if (phase == 2'd2) begin
            case (scan_state)
                SCAN_SHIFT:   scan_state <= scan_en ? SCAN_SHIFT : SCAN_IDLE;
                SCAN_IDLE:    scan_state <= SCAN_CAPTURE;
                SCAN_CAPTURE: scan_state <= SCAN_HOLD;
                default:      scan_state <= scan_en ? SCAN_SHIFT : SCAN_HOLD;
            endcase
        end
    end

    // scan enable of the flops
    // The stitch connects every SCE pin to this buffer, which also feeds the group enables
    // so that it is never swept as unloaded.  It follows the registered shift state rather
    // than the scan_en pin, because the pin is sampled on the edge that is group 3's last
    // shift pulse and would turn that pulse into a capture.
    assign shift = scan_state == SCAN_SHIFT;

    dfr_scan_enable u_scan_enable (
        .shift       (shift),
        .scan_enable (scan_enable)
    );

    // group enables
    always_comb begin
        for (int g = 0; g < 4; g++) begin
            gate_enable[g] = !test_mode
                || (scan_enable && phase == 2'(g + 3))
                || (scan_state == SCAN_CAPTURE && phase == 2'd3);
        end
    end

    // group clock gates
    dfr_clock_gate u_gate_0 (
        .clk    (core_clk),
        .enable (gate_enable[0]),
        .gclk   (clk_core[0])
    );

    dfr_clock_gate u_gate_1 (
        .clk    (core_clk),
        .enable (gate_enable[1]),
        .gclk   (clk_core[1])
    );

    dfr_clock_gate u_gate_2 (
        .clk    (core_clk),
        .enable (gate_enable[2]),
        .gclk   (clk_core[2])
    );

    dfr_clock_gate u_gate_3 (
        .clk    (core_clk),
        .enable (gate_enable[3]),
        .gclk   (clk_core[3])
    );

    // mac_div divider
    always_ff @(posedge clk_core[3] or negedge rst_core_n) begin
        if (!rst_core_n) begin
            mac_div_q <= 1'b0;
        end else begin
            mac_div_q <= !mac_div_q;
        end
    end

    assign mac_tick = !mac_div_q;

    // test clock muxes
    dfr_clock_inv u_inv_dmd (
        .clk   (dmd_clk),
        .clk_n (dmd_clk_n)
    );

    dfr_clock_mux u_mux_dmd (
        .clk0    (dmd_clk),
        .clk1    (clk_core[0]),
        .select  (test_mode),
        .clk_out (clk_dmd)
    );

    dfr_clock_mux u_mux_dmd_fall (
        .clk0    (dmd_clk_n),
        .clk1    (clk_core[0]),
        .select  (test_mode),
        .clk_out (clk_dmd_fall)
    );

    dfr_clock_mux u_mux_spi (
        .clk0    (spi_sclk),
        .clk1    (clk_core[0]),
        .select  (test_mode),
        .clk_out (clk_spi)
    );

    dfr_clock_mux u_mux_mac (
        .clk0    (mac_div_q),
        .clk1    (clk_core[3]),
        .select  (test_mode),
        .clk_out (clk_mac)
    );

    // reset synchronizers
    // the input clear comes from a core register that is a scan flop, so it is masked in
    // test mode to leave rst_n alone on the dmd reset net.  OUTPUT_RESET does not reach the
    // mac domain: the formatter is idle by the time the clear applies, and mac_data keeps its
    // last word.
    assign dmd_reset_n = rst_n && !(input_clear && !test_mode);
    assign mac_reset_n = rst_n;

    dfr_reset_sync u_reset_core (
        .clk       (clk_core[0]),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_core_n)
    );

    dfr_reset_sync u_reset_dmd (
        .clk       (clk_dmd),
        .rst_n_in  (dmd_reset_n),
        .test_mode (test_mode),
        .rst_n_out (rst_dmd_n)
    );

    dfr_reset_sync u_reset_mac (
        .clk       (clk_mac),
        .rst_n_in  (mac_reset_n),
        .test_mode (test_mode),
        .rst_n_out (rst_mac_n)
    );

    dfr_reset_sync u_reset_spi (
        .clk       (clk_spi),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_spi_n)
    );

endmodule
