module dfr_async_fifo (
    input  logic        wr_clk,
    input  logic        wr_rst_n,
    input  logic        wr_valid,
    input  logic [23:0] wr_data,
    output logic        drop_toggle,

    input  logic        rd_clk,
    input  logic        rd_rst_n,
    input  logic        rd_clear,
    input  logic        rd_pop,
    output logic        rd_valid,
    output logic [23:0] rd_data
);

    logic [23:0] entries [8];
    logic [3:0]  write_binary;
    logic [3:0]  write_binary_next;
    logic [3:0]  write_gray;
    logic [3:0]  read_gray_sync;
    logic        full;
    logic [3:0]  read_binary;
    logic [3:0]  read_binary_next;
    logic [3:0]  read_gray;
    logic [3:0]  write_gray_sync;

    // write side
    assign full = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
    assign write_binary_next = write_binary + 4'd1;

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            write_binary <= '0;
            write_gray <= '0;
            drop_toggle <= 1'b0;
        end else if (wr_valid) begin
            if (full) begin
                drop_toggle <= !drop_toggle;
            end else begin
                write_binary <= write_binary_next;
                write_gray <= write_binary_next ^ (write_binary_next >> 1);
            end
        end
    end

    always_ff @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            for (int i = 0; i < 8; i++) begin
                entries[i] <= '0;
            end
        end else if (wr_valid && !full) begin
            entries[write_binary[2:0]] <= wr_data;
        end
    end

    dfr_sync2 #(
        .WIDTH (4)
    ) u_sync_read_pointer (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (read_gray),
        .q     (read_gray_sync)
    );

    // read side
    // the entry is read straight from the write-clock storage, which is safe because its
    // pointer reached this side through the synchronizer after the entry was written
    dfr_sync2 #(
        .WIDTH (4)
    ) u_sync_write_pointer (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (write_gray),
        .q     (write_gray_sync)
    );

    // rd_clear must outlast the write side reset by three read cycles, so that the synchronized
    // write pointer is back at zero when reading resumes
    assign rd_valid = !rd_clear && read_gray != write_gray_sync;
    assign rd_data = entries[read_binary[2:0]];
    assign read_binary_next = read_binary + 4'd1;

    always_ff @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (rd_clear) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (rd_pop && rd_valid) begin
            read_binary <= read_binary_next;
            read_gray <= read_binary_next ^ (read_binary_next >> 1);
        end
    end

endmodule
