module dfr_bist (
    input  logic             clk,
    input  logic [3:0]       misr_clk,
    input  logic             rst_n,
    input  logic             start,
    input  logic             abort,
    input  logic [9:0]       last_addr,
    input  logic             all_channels_in_reset,
    input  logic [3:0][63:0] capture_or,
    output logic [2:0]       bist_en,
    output logic [2:0]       bist_men,
    output logic             bist_wen,
    output logic             bist_ren,
    output logic [9:0]       bist_addr,
    output logic             bist_data,
    output logic             busy,
    output logic             done,
    output logic             aborted,
    output logic             refused,
    output logic [3:0][63:0] signature
);

    typedef enum logic [2:0] {
        BIST_IDLE,
        BIST_OPEN,
        BIST_SETTLE,
        BIST_MARCH,
        BIST_CLOSE,
        BIST_DRAIN
    } bist_state_t;

    bist_state_t state;
    logic [1:0]  bank;
    logic [2:0]  element;
    logic        second_access;
    logic [9:0]  address;
    logic [9:0]  last_row;
    logic        abort_pending;
    logic [2:0]  read_pipe;
    logic        accept;
    logic        march_read;
    logic        march_write;
    logic        descending;
    logic        element_end;
    logic        address_end;
    logic        access_end;

    assign accept = start && !busy && all_channels_in_reset;

    // march c- elements
    // 0 up(w0)  1 up(r0,w1)  2 up(r1,w0)  3 down(r0,w1)  4 down(r1,w0)  5 down(r0)
    assign descending = element >= 3'd3;
    assign march_read = element != 3'd0 && !second_access;
    assign march_write = element == 3'd0 || second_access;
    assign address_end = descending ? address == 10'd0 : address == last_row;
    assign access_end = !march_read || element == 3'd5;
    assign element_end = address_end && access_end;

    // sequencer
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= BIST_IDLE;
            bank <= 2'd0;
            element <= 3'd0;
            second_access <= 1'b0;
            address <= 10'd0;
            last_row <= 10'd0;
            abort_pending <= 1'b0;
        end else begin
            case (state)
                BIST_IDLE: begin
                    if (accept) begin
                        state <= BIST_OPEN;
                        bank <= 2'd0;
                        last_row <= last_addr;
                        abort_pending <= 1'b0;
                    end
                end

                BIST_OPEN: begin
                    element <= 3'd0;
                    second_access <= 1'b0;
                    address <= 10'd0;
                    state <= abort ? BIST_CLOSE : BIST_SETTLE;
                end

                BIST_SETTLE: begin
                    state <= abort ? BIST_CLOSE : BIST_MARCH;
                end

                BIST_MARCH: begin
                    if (abort || (element_end && element == 3'd5)) begin
                        state <= BIST_CLOSE;
                    end else if (element_end) begin
                        element <= element + 3'd1;
                        second_access <= 1'b0;
                        address <= element >= 3'd2 ? last_row : 10'd0;
                    end else if (access_end) begin
                        second_access <= 1'b0;
                        address <= descending ? address - 10'd1 : address + 10'd1;
                    end else begin
                        second_access <= 1'b1;
                    end
                end

                BIST_CLOSE: begin
                    if (abort_pending || abort || bank == 2'd2) begin
                        state <= BIST_DRAIN;
                    end else begin
                        state <= BIST_OPEN;
                        bank <= bank + 2'd1;
                    end
                end

                default: begin
                    if (read_pipe == 3'd0) begin
                        state <= BIST_IDLE;
                    end
                end
            endcase

            if (abort && busy && state != BIST_DRAIN) begin
                abort_pending <= 1'b1;
            end
        end
    end

    // status
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done <= 1'b0;
            aborted <= 1'b0;
            refused <= 1'b0;
        end else begin
            if (accept) begin
                done <= 1'b0;
                aborted <= 1'b0;
            end else if (state == BIST_DRAIN && read_pipe == 3'd0) begin
                done <= !abort_pending;
                aborted <= abort_pending;
            end

            if (start) begin
                refused <= !accept;
            end
        end
    end

    assign busy = state != BIST_IDLE;

    // sram bist ports
    // opening and closing a bank take two quiet cycles each, so A_BIST_MEN is low in the cycle
    // before, the cycle of and the cycle after every A_BIST_EN change, one cycle more than the
    // macro rule needs however the cycle after the change is counted
    always_comb begin
        bist_en = 3'b000;
        bist_men = 3'b000;
        if (state == BIST_OPEN || state == BIST_SETTLE || state == BIST_MARCH || state == BIST_CLOSE) begin
            bist_en[bank] = 1'b1;
        end
        if (state == BIST_MARCH) begin
            bist_men[bank] = 1'b1;
        end
    end

    assign bist_wen = state == BIST_MARCH && march_write;
    assign bist_ren = state == BIST_MARCH && march_read;
    assign bist_addr = address;
    assign bist_data = element[0];

    // read data reaches capture_or three cycles after issue
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pipe <= 3'd0;
        end else begin
            read_pipe <= {read_pipe[1:0], bist_ren};
        end
    end

    // signature registers
    dfr_misr u_misr_0 (
        .clk       (misr_clk[0]),
        .rst_n     (rst_n),
        .seed      (accept),
        .shift     (read_pipe[2]),
        .data      (capture_or[0]),
        .signature (signature[0])
    );

    dfr_misr u_misr_1 (
        .clk       (misr_clk[1]),
        .rst_n     (rst_n),
        .seed      (accept),
        .shift     (read_pipe[2]),
        .data      (capture_or[1]),
        .signature (signature[1])
    );

    dfr_misr u_misr_2 (
        .clk       (misr_clk[2]),
        .rst_n     (rst_n),
        .seed      (accept),
        .shift     (read_pipe[2]),
        .data      (capture_or[2]),
        .signature (signature[2])
    );

    dfr_misr u_misr_3 (
        .clk       (misr_clk[3]),
        .rst_n     (rst_n),
        .seed      (accept),
        .shift     (read_pipe[2]),
        .data      (capture_or[3]),
        .signature (signature[3])
    );

endmodule
