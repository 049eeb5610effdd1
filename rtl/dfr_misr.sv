module dfr_misr (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        seed,
    input  logic        shift,
    input  logic [63:0] data,
    output logic [63:0] signature
);

    // x^64 + x^4 + x^3 + x + 1
    localparam logic [63:0] FEEDBACK = 64'h0000_0000_0000_001B;

    logic [63:0] misr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            misr <= '1;
        end else if (seed) begin
            misr <= '1;
        end else if (shift) begin
            misr <= {misr[62:0], 1'b0} ^ (misr[63] ? FEEDBACK : 64'd0) ^ data;
        end
    end

    assign signature = misr;

endmodule
