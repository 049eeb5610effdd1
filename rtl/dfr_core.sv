module dfr_core (
    input  logic        core_clk,
    input  logic        rst_n,
    input  logic        dmd_clk,
    input  logic        dmd_valid,
    input  logic [11:0] dmd_data,
    input  logic        spi_sclk,
    input  logic        spi_csn,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        irq,
    output logic        mac_clk,
    output logic [20:0] mac_data,
    output logic        mac_valid,
    output logic        mac_sop,
    input  logic        test_mode,
    input  logic        scan_en
);

    // clocks and resets
    logic [3:0]       clk_core;
    logic             clk_dmd;
    logic             clk_dmd_fall;
    logic             clk_spi;
    logic             clk_mac;
    logic             mac_tick;
    logic             rst_core_n;
    logic             rst_dmd_n;
    logic             rst_mac_n;
    logic             rst_spi_n;

    // input side
    logic             capture_valid;
    logic [23:0]      capture_data;
    logic             input_drop_toggle;
    logic             fifo_valid;
    logic [23:0]      fifo_data;
    logic             fifo_pop;
    logic [3:0]       sym_valid;
    logic             sym_strobe;
    logic [20:0]      sym_data;
    logic [3:0]       reset_drop_pulse;

    // channels
    logic [3:0]       frame_ready;
    logic [3:0]       discard_pulse;
    logic [3:0]       overrun_pulse;
    logic [3:0]       unaligned_drop_pulse;
    logic [3:0]       frame_sent_pulse;
    logic [3:0]       slot_fire;
    logic [3:0]       slot_tag;
    logic [3:0]       slot_last;
    logic [3:0][20:0] tag_data;
    logic [3:0]       read_valid;
    logic [3:0][20:0] read_data;
    logic [3:0][63:0] capture_or;

    // drain
    logic [3:0]       grant;
    logic             credit_ok;
    logic [3:0]       channel_clear;
    logic             output_clear;
    logic             tag_valid;
    logic [20:0]      tag_word;
    logic             output_fifo_empty;
    logic             output_fifo_pop;
    logic             head_valid;
    logic             head_sop;
    logic [20:0]      head_data;

    // configuration
    logic             cmd_req;
    logic             cmd_read;
    logic [6:0]       cmd_addr;
    logic [15:0]      cmd_wdata;
    logic             cmd_ack;
    logic [15:0]      cmd_rdata;
    logic             input_clear;
    logic [3:0]       channel_reset_req;
    logic             output_reset_req;
    logic [4:0]       frame_intervals_m1;
    logic [3:0][4:0]  codes_m1;
    logic [3:0][4:0]  subframe_m1;
    logic [3:0]       trellis;
    logic [3:0]       align_command;
    logic [3:0]       align;

    // bist
    logic             bist_start;
    logic             bist_abort;
    logic [9:0]       bist_last_addr;
    logic [2:0]       bist_en;
    logic [2:0]       bist_men;
    logic             bist_wen;
    logic             bist_ren;
    logic [9:0]       bist_addr;
    logic             bist_data;
    logic             bist_busy;
    logic             bist_done;
    logic             bist_aborted;
    logic             bist_refused;
    logic [3:0][63:0] bist_signature;

    // input reset realigns every channel
    assign align = align_command | {4{input_clear}};

    dfr_clock_reset u_clock_reset (
        .core_clk     (core_clk),
        .dmd_clk      (dmd_clk),
        .spi_sclk     (spi_sclk),
        .rst_n        (rst_n),
        .test_mode    (test_mode),
        .scan_en      (scan_en),
        .input_clear  (input_clear),
        .clk_core     (clk_core),
        .clk_dmd      (clk_dmd),
        .clk_dmd_fall (clk_dmd_fall),
        .clk_spi      (clk_spi),
        .clk_mac      (clk_mac),
        .mac_tick     (mac_tick),
        .rst_core_n   (rst_core_n),
        .rst_dmd_n    (rst_dmd_n),
        .rst_mac_n    (rst_mac_n),
        .rst_spi_n    (rst_spi_n)
    );

    // input side, group 0
    dfr_ddr_capture u_ddr_capture (
        .clk_dmd      (clk_dmd),
        .clk_dmd_fall (clk_dmd_fall),
        .rst_n        (rst_dmd_n),
        .dmd_valid    (dmd_valid),
        .dmd_data     (dmd_data),
        .wr_valid     (capture_valid),
        .wr_data      (capture_data)
    );

    dfr_async_fifo u_input_fifo (
        .wr_clk      (clk_dmd),
        .wr_rst_n    (rst_dmd_n),
        .wr_valid    (capture_valid),
        .wr_data     (capture_data),
        .drop_toggle (input_drop_toggle),
        .rd_clk      (clk_core[0]),
        .rd_rst_n    (rst_core_n),
        .rd_clear    (input_clear),
        .rd_pop      (fifo_pop),
        .rd_valid    (fifo_valid),
        .rd_data     (fifo_data)
    );

    dfr_input_router u_input_router (
        .clk               (clk_core[0]),
        .rst_n             (rst_core_n),
        .clear             (input_clear),
        .fifo_valid        (fifo_valid),
        .fifo_data         (fifo_data),
        .channel_reset_req (channel_reset_req),
        .fifo_pop          (fifo_pop),
        .sym_valid         (sym_valid),
        .sym_strobe        (sym_strobe),
        .sym_data          (sym_data),
        .reset_drop_pulse  (reset_drop_pulse)
    );

    // channel c on group c
    dfr_channel #(.CHANNEL(0)) u_channel_0 (
        .clk                  (clk_core[0]),
        .rst_n                (rst_core_n),
        .clear                (channel_clear[0]),
        .test_mode            (test_mode),
        .frame_intervals_m1   (frame_intervals_m1),
        .codes_m1             (codes_m1[0]),
        .subframe_m1          (subframe_m1[0]),
        .trellis              (trellis[0]),
        .align                (align[0]),
        .sym_valid            (sym_valid[0]),
        .sym_strobe           (sym_strobe),
        .sym_data             (sym_data),
        .grant                (grant[0]),
        .credit_ok            (credit_ok),
        .bist_en              (bist_en),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_data            (bist_data),
        .frame_ready          (frame_ready[0]),
        .discard_pulse        (discard_pulse[0]),
        .overrun_pulse        (overrun_pulse[0]),
        .unaligned_drop_pulse (unaligned_drop_pulse[0]),
        .frame_sent_pulse     (frame_sent_pulse[0]),
        .slot_fire            (slot_fire[0]),
        .slot_tag             (slot_tag[0]),
        .slot_last            (slot_last[0]),
        .tag_data             (tag_data[0]),
        .read_valid           (read_valid[0]),
        .read_data            (read_data[0]),
        .capture_or           (capture_or[0])
    );

    dfr_channel #(.CHANNEL(1)) u_channel_1 (
        .clk                  (clk_core[1]),
        .rst_n                (rst_core_n),
        .clear                (channel_clear[1]),
        .test_mode            (test_mode),
        .frame_intervals_m1   (frame_intervals_m1),
        .codes_m1             (codes_m1[1]),
        .subframe_m1          (subframe_m1[1]),
        .trellis              (trellis[1]),
        .align                (align[1]),
        .sym_valid            (sym_valid[1]),
        .sym_strobe           (sym_strobe),
        .sym_data             (sym_data),
        .grant                (grant[1]),
        .credit_ok            (credit_ok),
        .bist_en              (bist_en),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_data            (bist_data),
        .frame_ready          (frame_ready[1]),
        .discard_pulse        (discard_pulse[1]),
        .overrun_pulse        (overrun_pulse[1]),
        .unaligned_drop_pulse (unaligned_drop_pulse[1]),
        .frame_sent_pulse     (frame_sent_pulse[1]),
        .slot_fire            (slot_fire[1]),
        .slot_tag             (slot_tag[1]),
        .slot_last            (slot_last[1]),
        .tag_data             (tag_data[1]),
        .read_valid           (read_valid[1]),
        .read_data            (read_data[1]),
        .capture_or           (capture_or[1])
    );

    dfr_channel #(.CHANNEL(2)) u_channel_2 (
        .clk                  (clk_core[2]),
        .rst_n                (rst_core_n),
        .clear                (channel_clear[2]),
        .test_mode            (test_mode),
        .frame_intervals_m1   (frame_intervals_m1),
        .codes_m1             (codes_m1[2]),
        .subframe_m1          (subframe_m1[2]),
        .trellis              (trellis[2]),
        .align                (align[2]),
        .sym_valid            (sym_valid[2]),
        .sym_strobe           (sym_strobe),
        .sym_data             (sym_data),
        .grant                (grant[2]),
        .credit_ok            (credit_ok),
        .bist_en              (bist_en),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_data            (bist_data),
        .frame_ready          (frame_ready[2]),
        .discard_pulse        (discard_pulse[2]),
        .overrun_pulse        (overrun_pulse[2]),
        .unaligned_drop_pulse (unaligned_drop_pulse[2]),
        .frame_sent_pulse     (frame_sent_pulse[2]),
        .slot_fire            (slot_fire[2]),
        .slot_tag             (slot_tag[2]),
        .slot_last            (slot_last[2]),
        .tag_data             (tag_data[2]),
        .read_valid           (read_valid[2]),
        .read_data            (read_data[2]),
        .capture_or           (capture_or[2])
    );

    dfr_channel #(.CHANNEL(3)) u_channel_3 (
        .clk                  (clk_core[3]),
        .rst_n                (rst_core_n),
        .clear                (channel_clear[3]),
        .test_mode            (test_mode),
        .frame_intervals_m1   (frame_intervals_m1),
        .codes_m1             (codes_m1[3]),
        .subframe_m1          (subframe_m1[3]),
        .trellis              (trellis[3]),
        .align                (align[3]),
        .sym_valid            (sym_valid[3]),
        .sym_strobe           (sym_strobe),
        .sym_data             (sym_data),
        .grant                (grant[3]),
        .credit_ok            (credit_ok),
        .bist_en              (bist_en),
        .bist_men             (bist_men),
        .bist_wen             (bist_wen),
        .bist_ren             (bist_ren),
        .bist_addr            (bist_addr),
        .bist_data            (bist_data),
        .frame_ready          (frame_ready[3]),
        .discard_pulse        (discard_pulse[3]),
        .overrun_pulse        (overrun_pulse[3]),
        .unaligned_drop_pulse (unaligned_drop_pulse[3]),
        .frame_sent_pulse     (frame_sent_pulse[3]),
        .slot_fire            (slot_fire[3]),
        .slot_tag             (slot_tag[3]),
        .slot_last            (slot_last[3]),
        .tag_data             (tag_data[3]),
        .read_valid           (read_valid[3]),
        .read_data            (read_data[3]),
        .capture_or           (capture_or[3])
    );

    // drain, group 2
    // the formatter has put out its last word once mac_valid is low
    dfr_drain_arbiter u_drain_arbiter (
        .clk               (clk_core[2]),
        .rst_n             (rst_core_n),
        .frame_ready       (frame_ready),
        .slot_fire         (slot_fire),
        .slot_tag          (slot_tag),
        .slot_last         (slot_last),
        .tag_data          (tag_data),
        .channel_reset_req (channel_reset_req),
        .output_reset_req  (output_reset_req),
        .fifo_pop          (output_fifo_pop),
        .fifo_empty        (output_fifo_empty),
        .formatter_idle    (!mac_valid),
        .grant             (grant),
        .credit_ok         (credit_ok),
        .channel_clear     (channel_clear),
        .output_clear      (output_clear),
        .tag_valid         (tag_valid),
        .tag_word          (tag_word)
    );

    dfr_output_fifo u_output_fifo (
        .clk        (clk_core[2]),
        .rst_n      (rst_core_n),
        .clear      (output_clear),
        .read_valid (read_valid),
        .read_data  (read_data),
        .tag_valid  (tag_valid),
        .tag_word   (tag_word),
        .mac_tick   (mac_tick),
        .fifo_empty (output_fifo_empty),
        .fifo_pop   (output_fifo_pop),
        .head_valid (head_valid),
        .head_sop   (head_sop),
        .head_data  (head_data)
    );

    // formatter on mac_div, group 3 in test modes
    dfr_formatter u_formatter (
        .clk        (clk_mac),
        .rst_n      (rst_mac_n),
        .head_valid (head_valid),
        .head_sop   (head_sop),
        .head_data  (head_data),
        .mac_data   (mac_data),
        .mac_valid  (mac_valid),
        .mac_sop    (mac_sop)
    );

    // mac_clk leaves on the same net that clocks the formatter
    assign mac_clk = clk_mac;

    // configuration, group 0
    dfr_spi_slave u_spi_slave (
        .clk       (clk_spi),
        .rst_n     (rst_spi_n),
        .test_mode (test_mode),
        .spi_csn   (spi_csn),
        .spi_mosi  (spi_mosi),
        .spi_miso  (spi_miso),
        .cmd_req   (cmd_req),
        .cmd_read  (cmd_read),
        .cmd_addr  (cmd_addr),
        .cmd_wdata (cmd_wdata),
        .cmd_ack   (cmd_ack),
        .cmd_rdata (cmd_rdata)
    );

    dfr_regs u_regs (
        .clk                  (clk_core[0]),
        .rst_n                (rst_core_n),
        .cmd_req              (cmd_req),
        .cmd_read             (cmd_read),
        .cmd_addr             (cmd_addr),
        .cmd_wdata            (cmd_wdata),
        .cmd_ack              (cmd_ack),
        .cmd_rdata            (cmd_rdata),
        .input_reset_req      (input_clear),
        .channel_reset_req    (channel_reset_req),
        .output_reset_req     (output_reset_req),
        .frame_intervals_m1   (frame_intervals_m1),
        .codes_m1             (codes_m1),
        .subframe_m1          (subframe_m1),
        .trellis              (trellis),
        .align                (align_command),
        .bist_start           (bist_start),
        .bist_abort           (bist_abort),
        .bist_last_addr       (bist_last_addr),
        .input_in_reset       (input_clear),
        .channel_in_reset     (channel_clear),
        .output_in_reset      (output_clear),
        .frame_ready          (frame_ready),
        .input_drop_toggle    (input_drop_toggle),
        .frame_sent_pulse     (frame_sent_pulse),
        .discard_pulse        (discard_pulse),
        .overrun_pulse        (overrun_pulse),
        .unaligned_drop_pulse (unaligned_drop_pulse),
        .reset_drop_pulse     (reset_drop_pulse),
        .bist_busy            (bist_busy),
        .bist_done            (bist_done),
        .bist_aborted         (bist_aborted),
        .bist_refused         (bist_refused),
        .bist_signature       (bist_signature),
        .irq                  (irq)
    );

    // bist controller on group 1, each signature register on its channel's group
    dfr_bist u_bist (
        .clk                   (clk_core[1]),
        .misr_clk              (clk_core),
        .rst_n                 (rst_core_n),
        .start                 (bist_start),
        .abort                 (bist_abort),
        .last_addr             (bist_last_addr),
        .all_channels_in_reset (&channel_clear),
        .capture_or            (capture_or),
        .bist_en               (bist_en),
        .bist_men              (bist_men),
        .bist_wen              (bist_wen),
        .bist_ren              (bist_ren),
        .bist_addr             (bist_addr),
        .bist_data             (bist_data),
        .busy                  (bist_busy),
        .done                  (bist_done),
        .aborted               (bist_aborted),
        .refused               (bist_refused),
        .signature             (bist_signature)
    );

endmodule
