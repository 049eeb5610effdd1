module dfr_ddr_capture (
    input  logic        clk_dmd,
    input  logic        clk_dmd_fall,
    input  logic        rst_n,
    input  logic        dmd_valid,
    input  logic [11:0] dmd_data,
    output logic        wr_valid,
    output logic [23:0] wr_data
);

    logic        rise_valid;
    logic [11:0] rise_data;
    logic [11:0] fall_data;

    // rising phase
    always_ff @(posedge clk_dmd or negedge rst_n) begin
        if (!rst_n) begin
            rise_valid <= 1'b0;
            rise_data <= '0;
        end else begin
            rise_valid <= dmd_valid;
            if (dmd_valid) begin
                rise_data <= dmd_data;
            end
        end
    end

    // falling phase
    always_ff @(posedge clk_dmd_fall or negedge rst_n) begin
        if (!rst_n) begin
            fall_data <= '0;
        end else if (rise_valid) begin
            fall_data <= dmd_data;
        end
    end

    // pair to the fifo at the next rising edge
    assign wr_valid = rise_valid;
    assign wr_data = {rise_data, fall_data};

endmodule
