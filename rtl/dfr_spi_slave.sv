module dfr_spi_slave (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_mode,
    input  logic        spi_csn,
    input  logic        spi_mosi,
    output logic        spi_miso,
    output logic        cmd_req,
    output logic        cmd_read,
    output logic [6:0]  cmd_addr,
    output logic [15:0] cmd_wdata,
    input  logic        cmd_ack,
    input  logic [15:0] cmd_rdata
);

    logic        count_rst_n;
    logic [5:0]  bit_count;
    logic        shifting;
    logic [15:0] shift_in;
    logic [14:0] shift_out;
    logic        ack_sync;

    // bit counter
    // csn high clears the count at once, so a cut transaction never reaches rise 8 or 32.
    // the clear is masked in test mode to keep the counter shiftable
    assign count_rst_n = rst_n && !(spi_csn && !test_mode);

    always_ff @(posedge clk or negedge count_rst_n) begin
        if (!count_rst_n) begin
            bit_count <= '0;
        end else if (bit_count != 6'd32) begin
            bit_count <= bit_count + 6'd1;
        end
    end

    // mosi shift register
    assign shifting = !spi_csn && bit_count != 6'd32;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_in <= '0;
        end else if (shifting) begin
            shift_in <= {shift_in[14:0], spi_mosi};
        end
    end

    // the data bytes stay in shift_in until the next transaction, which covers the crossing
    // of the write request
    assign cmd_wdata = shift_in;

    // command and request toggle
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_read <= 1'b0;
            cmd_addr <= '0;
            cmd_req <= 1'b0;
        end else if (bit_count == 6'd7) begin
            cmd_read <= shift_in[6];
            cmd_addr <= {shift_in[5:0], spi_mosi};
            if (shift_in[6]) begin
                cmd_req <= !cmd_req;
            end
        end else if (bit_count == 6'd31 && !cmd_read) begin
            cmd_req <= !cmd_req;
        end
    end

    dfr_sync2 u_sync_ack (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (cmd_ack),
        .q     (ack_sync)
    );

    // miso
    // read data is taken at rise 16 only when the acknowledge of this request has crossed back.
    // csn high clears the output with the counter, so a cut read leaves miso low.
    always_ff @(posedge clk or negedge count_rst_n) begin
        if (!count_rst_n) begin
            spi_miso <= 1'b0;
            shift_out <= '0;
        end else if (bit_count < 6'd15) begin
            spi_miso <= 1'b0;
            shift_out <= '0;
        end else if (bit_count == 6'd15) begin
            if (cmd_read && ack_sync == cmd_req) begin
                spi_miso <= cmd_rdata[15];
                shift_out <= cmd_rdata[14:0];
            end else begin
                spi_miso <= 1'b0;
                shift_out <= '0;
            end
        end else begin
            spi_miso <= shift_out[14];
            shift_out <= {shift_out[13:0], 1'b0};
        end
    end

endmodule
