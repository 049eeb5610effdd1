module dfr_regs (
    input  logic             clk,
    input  logic             rst_n,

    input  logic             cmd_req,
    input  logic             cmd_read,
    input  logic [6:0]       cmd_addr,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [15:0]      cmd_wdata,
    // verilator lint_on UNUSEDSIGNAL
    output logic             cmd_ack,
    output logic [15:0]      cmd_rdata,

    output logic             input_reset_req,
    output logic [3:0]       channel_reset_req,
    output logic             output_reset_req,
    output logic [4:0]       frame_intervals_m1,
    output logic [3:0][4:0]  codes_m1,
    output logic [3:0][4:0]  subframe_m1,
    output logic [3:0]       trellis,
    output logic [3:0]       align,
    output logic             bist_start,
    output logic             bist_abort,
    output logic [9:0]       bist_last_addr,

    input  logic             input_in_reset,
    input  logic [3:0]       channel_in_reset,
    input  logic             output_in_reset,
    input  logic [3:0]       frame_ready,
    input  logic             input_drop_toggle,
    input  logic [3:0]       frame_sent_pulse,
    input  logic [3:0]       discard_pulse,
    input  logic [3:0]       overrun_pulse,
    input  logic [3:0]       unaligned_drop_pulse,
    input  logic [3:0]       reset_drop_pulse,
    input  logic             bist_busy,
    input  logic             bist_done,
    input  logic             bist_aborted,
    input  logic             bist_refused,
    input  logic [3:0][63:0] bist_signature,

    output logic             irq
);

    localparam logic [6:0] ADDR_ID = 7'h00;
    localparam logic [6:0] ADDR_CONTROL = 7'h01;
    localparam logic [6:0] ADDR_FRAME = 7'h02;
    localparam logic [6:0] ADDR_ALIGN = 7'h03;
    localparam logic [6:0] ADDR_STATUS = 7'h08;
    localparam logic [6:0] ADDR_IRQ_STATUS = 7'h09;
    localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h0A;
    localparam logic [6:0] ADDR_INPUT_DROPS = 7'h0B;
    localparam logic [6:0] ADDR_BIST_CONTROL = 7'h20;
    localparam logic [6:0] ADDR_BIST_LAST_ADDR = 7'h21;
    localparam logic [6:0] ADDR_BIST_STATUS = 7'h22;

    localparam logic [4:0] BLOCK_CHANNEL_CONFIG = 5'h01;
    localparam logic [4:0] BLOCK_FRAMES_SENT = 5'h04;
    localparam logic [4:0] BLOCK_FRAMES_DISCARDED = 5'h05;
    localparam logic [4:0] BLOCK_FRAMES_OVERRUN = 5'h06;
    localparam logic [4:0] BLOCK_SYMBOLS_DISCARDED = 5'h07;

    logic        request_sync;
    logic        request_seen;
    logic        command;
    logic        write;
    logic [4:0]  block;
    logic [1:0]  index;
    logic        drop_sync;
    logic        drop_seen;
    logic        input_drop;
    logic        bist_end;
    logic        bist_end_seen;
    logic        frame_accept;
    logic [9:0]  irq_events;
    logic [9:0]  irq_status;
    logic [9:0]  irq_enable;
    logic [15:0] input_drops;
    logic [15:0] frames_sent [4];
    logic [15:0] frames_discarded [4];
    logic [15:0] frames_overrun [4];
    logic [15:0] symbols_discarded [4];
    logic [15:0] read_value;

    function automatic logic [15:0] count_next(
        input logic [15:0] value,
        input logic [1:0]  increment,
        input logic        clear
    );
        logic [16:0] sum;
        sum = (clear ? 17'd0 : {1'b0, value}) + {15'd0, increment};
        return sum[16] ? 16'hFFFF : sum[15:0];
    endfunction

    // command from the spi domain
    // address and data are held by the spi slave from its toggle on, so they are used only
    // after the toggle has been through the synchronizer
    dfr_sync2 u_sync_request (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cmd_req),
        .q     (request_sync)
    );

    assign command = request_sync != request_seen;
    assign write = command && !cmd_read;
    assign block = cmd_addr[6:2];
    assign index = cmd_addr[1:0];
    assign cmd_ack = request_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_seen <= 1'b0;
            cmd_rdata <= '0;
        end else if (command) begin
            request_seen <= request_sync;
            if (cmd_read) begin
                cmd_rdata <= read_value;
            end
        end
    end

    // event capture
    // the drop toggle returns to zero when the dmd side is reset, so an edge during
    // INPUT_RESET is not a drop
    dfr_sync2 u_sync_drop (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (input_drop_toggle),
        .q     (drop_sync)
    );

    assign input_drop = drop_sync != drop_seen && !input_reset_req && !input_in_reset;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drop_seen <= 1'b0;
            bist_end_seen <= 1'b0;
        end else begin
            drop_seen <= drop_sync;
            bist_end_seen <= bist_end;
        end
    end

    // done or aborted holds until the next accepted start, so each run gives one edge
    assign bist_end = bist_done || bist_aborted;
    assign irq_events = {bist_end && !bist_end_seen, overrun_pulse, discard_pulse, input_drop};

    // frame length
    // A lower K is taken only while every channel is in reset.  Frames of the new K would
    // otherwise arrive faster than the longer frames still waiting could drain, and find no
    // free region.  K resets to 1, so the write that sets K after rst_n is always taken.
    assign frame_accept = cmd_wdata[4:0] >= frame_intervals_m1 || &channel_in_reset;

    // configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_reset_req <= 1'b0;
            channel_reset_req <= '0;
            output_reset_req <= 1'b0;
            frame_intervals_m1 <= 5'd0;
            codes_m1 <= {4{5'd1}};
            subframe_m1 <= {4{5'd31}};
            trellis <= '0;
            irq_enable <= '0;
            bist_last_addr <= 10'd1023;
        end else if (write) begin
            if (cmd_addr == ADDR_CONTROL) begin
                input_reset_req <= cmd_wdata[0];
                channel_reset_req <= cmd_wdata[4:1];
                output_reset_req <= cmd_wdata[5];
            end
            if (cmd_addr == ADDR_FRAME && frame_accept) begin
                frame_intervals_m1 <= cmd_wdata[4:0];
            end
            if (block == BLOCK_CHANNEL_CONFIG) begin
                codes_m1[index] <= cmd_wdata[4:0];
                subframe_m1[index] <= cmd_wdata[9:5];
                trellis[index] <= cmd_wdata[10];
            end
            if (cmd_addr == ADDR_IRQ_ENABLE) begin
                irq_enable <= cmd_wdata[9:0];
            end
            if (cmd_addr == ADDR_BIST_LAST_ADDR) begin
                bist_last_addr <= cmd_wdata[9:0];
            end
        end
    end

    // command pulses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            align <= '0;
            bist_start <= 1'b0;
            bist_abort <= 1'b0;
        end else begin
            align <= write && cmd_addr == ADDR_ALIGN ? cmd_wdata[3:0] : 4'd0;
            bist_start <= write && cmd_addr == ADDR_BIST_CONTROL && cmd_wdata[0];
            bist_abort <= write && cmd_addr == ADDR_BIST_CONTROL && cmd_wdata[1];
        end
    end

    // interrupt
    // an event in the cycle of a clearing write stays set
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= '0;
            irq <= 1'b0;
        end else begin
            if (write && cmd_addr == ADDR_IRQ_STATUS) begin
                irq_status <= (irq_status & ~cmd_wdata[9:0]) | irq_events;
            end else begin
                irq_status <= irq_status | irq_events;
            end
            irq <= |(irq_status & irq_enable);
        end
    end

    // counters
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_drops <= '0;
            for (int c = 0; c < 4; c++) begin
                frames_sent[c] <= '0;
                frames_discarded[c] <= '0;
                frames_overrun[c] <= '0;
                symbols_discarded[c] <= '0;
            end
        end else begin
            input_drops <= count_next(input_drops, {1'b0, input_drop}, write && cmd_addr == ADDR_INPUT_DROPS);
            for (int c = 0; c < 4; c++) begin
                frames_sent[c] <= count_next(frames_sent[c], {1'b0, frame_sent_pulse[c]},
                    write && block == BLOCK_FRAMES_SENT && index == 2'(c));
                frames_discarded[c] <= count_next(frames_discarded[c], {1'b0, discard_pulse[c]},
                    write && block == BLOCK_FRAMES_DISCARDED && index == 2'(c));
                frames_overrun[c] <= count_next(frames_overrun[c], {1'b0, overrun_pulse[c]},
                    write && block == BLOCK_FRAMES_OVERRUN && index == 2'(c));
                symbols_discarded[c] <= count_next(symbols_discarded[c],
                    {1'b0, unaligned_drop_pulse[c]} + {1'b0, reset_drop_pulse[c]},
                    write && block == BLOCK_SYMBOLS_DISCARDED && index == 2'(c));
            end
        end
    end

    // read mux
    always_comb begin
        read_value = '0;
        case (cmd_addr)
            ADDR_ID: read_value = 16'hDF05;
            ADDR_CONTROL: read_value = {10'd0, output_reset_req, channel_reset_req, input_reset_req};
            ADDR_FRAME: read_value = {11'd0, frame_intervals_m1};
            ADDR_STATUS: read_value = {5'd0, bist_busy, frame_ready, output_in_reset, channel_in_reset, input_in_reset};
            ADDR_IRQ_STATUS: read_value = {6'd0, irq_status};
            ADDR_IRQ_ENABLE: read_value = {6'd0, irq_enable};
            ADDR_INPUT_DROPS: read_value = input_drops;
            ADDR_BIST_LAST_ADDR: read_value = {6'd0, bist_last_addr};
            ADDR_BIST_STATUS: read_value = {12'd0, bist_refused, bist_aborted, bist_done, bist_busy};
            default: begin
                case (block)
                    BLOCK_CHANNEL_CONFIG: read_value = {5'd0, trellis[index], subframe_m1[index], codes_m1[index]};
                    BLOCK_FRAMES_SENT: read_value = frames_sent[index];
                    BLOCK_FRAMES_DISCARDED: read_value = frames_discarded[index];
                    BLOCK_FRAMES_OVERRUN: read_value = frames_overrun[index];
                    BLOCK_SYMBOLS_DISCARDED: read_value = symbols_discarded[index];
                    5'h0C, 5'h0D, 5'h0E, 5'h0F: read_value = bist_signature[cmd_addr[3:2]][16 * index +: 16];
                    default: read_value = '0;
                endcase
            end
        endcase
    end

endmodule
