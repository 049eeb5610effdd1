module dfr_output_fifo (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic [3:0]       read_valid,
    input  logic [3:0][20:0] read_data,
    input  logic             tag_valid,
    input  logic [20:0]      tag_word,
    input  logic             mac_tick,
    output logic             fifo_empty,
    output logic             fifo_pop,
    output logic             head_valid,
    output logic             head_sop,
    output logic [20:0]      head_data
);

    logic        arriving;
    logic        transport_valid;
    logic        transport_sop;
    logic [20:0] transport_data;
    logic [21:0] entries [16];
    logic [4:0]  write_pointer;
    logic [4:0]  read_pointer;
    logic        stored;

    // transport register
    assign arriving = |read_valid || tag_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            transport_valid <= 1'b0;
            transport_sop <= 1'b0;
            transport_data <= '0;
        end else if (clear) begin
            transport_valid <= 1'b0;
        end else begin
            transport_valid <= arriving;
            if (arriving) begin
                transport_sop <= tag_valid;
                transport_data <= read_data[0] | read_data[1] | read_data[2] | read_data[3] | tag_word;
            end
        end
    end

    // storage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                entries[i] <= '0;
            end
        end else if (transport_valid && !clear) begin
            entries[write_pointer[3:0]] <= {transport_sop, transport_data};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
        end else if (clear) begin
            write_pointer <= '0;
        end else if (transport_valid) begin
            write_pointer <= write_pointer + 5'd1;
        end
    end

    // head register
    // the head moves on the core edge where mac_div falls and is held over the next mac_div
    // rise, so the formatter never samples a value that changes on its own clock edge
    assign stored = write_pointer != read_pointer;
    assign fifo_pop = !mac_tick && stored && !clear;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            head_valid <= 1'b0;
            head_sop <= 1'b0;
            head_data <= '0;
        end else if (clear) begin
            read_pointer <= '0;
            head_valid <= 1'b0;
            head_sop <= 1'b0;
        end else if (!mac_tick) begin
            head_valid <= stored;
            if (stored) begin
                read_pointer <= read_pointer + 5'd1;
                head_sop <= entries[read_pointer[3:0]][21];
                head_data <= entries[read_pointer[3:0]][20:0];
            end
        end
    end

    assign fifo_empty = !stored && !head_valid;

endmodule
