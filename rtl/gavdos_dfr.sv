module gavdos_dfr (
    input  wire        core_clk,
    input  wire        rst_n,
    input  wire        dmd_clk,
    input  wire        dmd_valid,
    input  wire [11:0] dmd_data,
    input  wire        spi_sclk,
    input  wire        spi_csn,
    input  wire        spi_mosi,
    output wire        spi_miso,
    output wire        irq,
    output wire        mac_clk,
    output wire [20:0] mac_data,
    output wire        mac_valid,
    output wire        mac_sop,
    input  wire        test_mode,
    input  wire        scan_en
);

    wire        core_clk_pad;
    wire        rst_n_pad;
    wire        dmd_clk_pad;
    wire        dmd_valid_pad;
    wire [11:0] dmd_data_pad;
    wire        spi_sclk_pad;
    wire        spi_csn_pad;
    wire        spi_mosi_pad;
    wire        test_mode_pad;
    wire        scan_en_pad;

    wire        core_clk_core;
    wire        rst_n_core;
    wire        dmd_clk_core;
    wire        dmd_valid_core;
    wire [11:0] dmd_data_core;
    wire        spi_sclk_core;
    wire        spi_csn_core;
    wire        spi_mosi_core;
    wire        spi_miso_core;
    wire        irq_core;
    wire        mac_clk_core;
    wire [20:0] mac_data_core;
    wire        mac_valid_core;
    wire        mac_sop_core;
    wire        test_mode_core;
    wire        scan_en_core;

    // input pads reach their ports through a plain net, because Verilator rejects a top
    // input tied straight to the inout pad pin
    assign core_clk_pad = core_clk;
    assign rst_n_pad = rst_n;
    assign dmd_clk_pad = dmd_clk;
    assign dmd_valid_pad = dmd_valid;
    assign dmd_data_pad = dmd_data;
    assign spi_sclk_pad = spi_sclk;
    assign spi_csn_pad = spi_csn;
    assign spi_mosi_pad = spi_mosi;
    assign test_mode_pad = test_mode;
    assign scan_en_pad = scan_en;

    // the pad supply pins stay open, because the ring joins them by abutment and the pad
    // Liberty view has no such pins
    // verilator lint_off PINMISSING

    // north side
    sg13g2_IOPadIn u_pad_core_clk (
        .pad (core_clk_pad),
        .p2c (core_clk_core)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_north_1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_north_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_north_1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

    // west side
    sg13g2_IOPadIn u_pad_dmd_clk (
        .pad (dmd_clk_pad),
        .p2c (dmd_clk_core)
    );

    sg13g2_IOPadIn u_pad_dmd_valid (
        .pad (dmd_valid_pad),
        .p2c (dmd_valid_core)
    );

    sg13g2_IOPadIn u_pad_dmd_data_0 (
        .pad (dmd_data_pad[0]),
        .p2c (dmd_data_core[0])
    );

    sg13g2_IOPadIn u_pad_dmd_data_1 (
        .pad (dmd_data_pad[1]),
        .p2c (dmd_data_core[1])
    );

    sg13g2_IOPadIn u_pad_dmd_data_2 (
        .pad (dmd_data_pad[2]),
        .p2c (dmd_data_core[2])
    );

    sg13g2_IOPadIn u_pad_dmd_data_3 (
        .pad (dmd_data_pad[3]),
        .p2c (dmd_data_core[3])
    );

    sg13g2_IOPadIn u_pad_dmd_data_4 (
        .pad (dmd_data_pad[4]),
        .p2c (dmd_data_core[4])
    );

    sg13g2_IOPadIn u_pad_dmd_data_5 (
        .pad (dmd_data_pad[5]),
        .p2c (dmd_data_core[5])
    );

    sg13g2_IOPadIn u_pad_dmd_data_6 (
        .pad (dmd_data_pad[6]),
        .p2c (dmd_data_core[6])
    );

    sg13g2_IOPadIn u_pad_dmd_data_7 (
        .pad (dmd_data_pad[7]),
        .p2c (dmd_data_core[7])
    );

    sg13g2_IOPadIn u_pad_dmd_data_8 (
        .pad (dmd_data_pad[8]),
        .p2c (dmd_data_core[8])
    );

    sg13g2_IOPadIn u_pad_dmd_data_9 (
        .pad (dmd_data_pad[9]),
        .p2c (dmd_data_core[9])
    );

    sg13g2_IOPadIn u_pad_dmd_data_10 (
        .pad (dmd_data_pad[10]),
        .p2c (dmd_data_core[10])
    );

    sg13g2_IOPadIn u_pad_dmd_data_11 (
        .pad (dmd_data_pad[11]),
        .p2c (dmd_data_core[11])
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_0 ();

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_west_1 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_west_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_west_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_west_1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_west_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_west_1 ();

    // east side
    sg13g2_IOPadOut16mA u_pad_mac_clk (
        .pad (mac_clk),
        .c2p (mac_clk_core)
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_0 (
        .pad (mac_data[0]),
        .c2p (mac_data_core[0])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_1 (
        .pad (mac_data[1]),
        .c2p (mac_data_core[1])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_2 (
        .pad (mac_data[2]),
        .c2p (mac_data_core[2])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_3 (
        .pad (mac_data[3]),
        .c2p (mac_data_core[3])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_4 (
        .pad (mac_data[4]),
        .c2p (mac_data_core[4])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_5 (
        .pad (mac_data[5]),
        .c2p (mac_data_core[5])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_6 (
        .pad (mac_data[6]),
        .c2p (mac_data_core[6])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_7 (
        .pad (mac_data[7]),
        .c2p (mac_data_core[7])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_8 (
        .pad (mac_data[8]),
        .c2p (mac_data_core[8])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_9 (
        .pad (mac_data[9]),
        .c2p (mac_data_core[9])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_10 (
        .pad (mac_data[10]),
        .c2p (mac_data_core[10])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_11 (
        .pad (mac_data[11]),
        .c2p (mac_data_core[11])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_12 (
        .pad (mac_data[12]),
        .c2p (mac_data_core[12])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_13 (
        .pad (mac_data[13]),
        .c2p (mac_data_core[13])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_14 (
        .pad (mac_data[14]),
        .c2p (mac_data_core[14])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_15 (
        .pad (mac_data[15]),
        .c2p (mac_data_core[15])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_16 (
        .pad (mac_data[16]),
        .c2p (mac_data_core[16])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_17 (
        .pad (mac_data[17]),
        .c2p (mac_data_core[17])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_18 (
        .pad (mac_data[18]),
        .c2p (mac_data_core[18])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_19 (
        .pad (mac_data[19]),
        .c2p (mac_data_core[19])
    );

    sg13g2_IOPadOut16mA u_pad_mac_data_20 (
        .pad (mac_data[20]),
        .c2p (mac_data_core[20])
    );

    sg13g2_IOPadOut16mA u_pad_mac_valid (
        .pad (mac_valid),
        .c2p (mac_valid_core)
    );

    sg13g2_IOPadOut16mA u_pad_mac_sop (
        .pad (mac_sop),
        .c2p (mac_sop_core)
    );

    (* keep *)
    sg13g2_IOPadVdd u_pad_vdd_east_0 ();

    (* keep *)
    sg13g2_IOPadVss u_pad_vss_east_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_east_2 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_east_2 ();

    // south side
    sg13g2_IOPadIn u_pad_rst_n (
        .pad (rst_n_pad),
        .p2c (rst_n_core)
    );

    sg13g2_IOPadIn u_pad_spi_sclk (
        .pad (spi_sclk_pad),
        .p2c (spi_sclk_core)
    );

    sg13g2_IOPadIn u_pad_spi_csn (
        .pad (spi_csn_pad),
        .p2c (spi_csn_core)
    );

    sg13g2_IOPadIn u_pad_spi_mosi (
        .pad (spi_mosi_pad),
        .p2c (spi_mosi_core)
    );

    sg13g2_IOPadOut16mA u_pad_spi_miso (
        .pad (spi_miso),
        .c2p (spi_miso_core)
    );

    sg13g2_IOPadOut16mA u_pad_irq (
        .pad (irq),
        .c2p (irq_core)
    );

    sg13g2_IOPadIn u_pad_test_mode (
        .pad (test_mode_pad),
        .p2c (test_mode_core)
    );

    sg13g2_IOPadIn u_pad_scan_en (
        .pad (scan_en_pad),
        .p2c (scan_en_core)
    );

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();

    (* keep *)
    sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south_0 ();

    (* keep *)
    sg13g2_IOPadIOVss u_pad_iovss_south_1 ();

    // verilator lint_on PINMISSING

    dfr_core u_core (
        .core_clk  (core_clk_core),
        .rst_n     (rst_n_core),
        .dmd_clk   (dmd_clk_core),
        .dmd_valid (dmd_valid_core),
        .dmd_data  (dmd_data_core),
        .spi_sclk  (spi_sclk_core),
        .spi_csn   (spi_csn_core),
        .spi_mosi  (spi_mosi_core),
        .spi_miso  (spi_miso_core),
        .irq       (irq_core),
        .mac_clk   (mac_clk_core),
        .mac_data  (mac_data_core),
        .mac_valid (mac_valid_core),
        .mac_sop   (mac_sop_core),
        .test_mode (test_mode_core),
        .scan_en   (scan_en_core)
    );

endmodule
