module dfr_formatter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        head_valid,
    input  logic        head_sop,
    input  logic [20:0] head_data,
    output logic [20:0] mac_data,
    output logic        mac_valid,
    output logic        mac_sop
);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mac_valid <= 1'b0;
            mac_sop <= 1'b0;
            mac_data <= '0;
        end else begin
            mac_valid <= head_valid;
            mac_sop <= head_valid && head_sop;
            if (head_valid) begin
                mac_data <= head_data;
            end
        end
    end

endmodule
