module dfr_input_router (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        clear,
    input  logic        fifo_valid,
    input  logic [23:0] fifo_data,
    input  logic [3:0]  channel_reset_req,
    output logic        fifo_pop,
    output logic [3:0]  sym_valid,
    output logic        sym_strobe,
    output logic [20:0] sym_data,
    output logic [3:0]  reset_drop_pulse
);

    logic        strobe;
    logic        erasure;
    logic [9:0]  in_phase;
    logic [1:0]  channel;
    logic [9:0]  quadrature;
    logic [3:0]  hit;

    // entry fields
    assign strobe = fifo_data[23];
    assign erasure = fifo_data[22];
    assign in_phase = fifo_data[21:12];
    assign channel = fifo_data[11:10];
    assign quadrature = fifo_data[9:0];

    assign fifo_pop = fifo_valid && !clear;

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            hit[c] = fifo_pop && channel == 2'(c);
        end
    end

    // forward or drop
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sym_valid <= '0;
            reset_drop_pulse <= '0;
            sym_strobe <= 1'b0;
            sym_data <= '0;
        end else begin
            sym_valid <= hit & ~channel_reset_req;
            reset_drop_pulse <= hit & channel_reset_req;
            if (fifo_pop) begin
                sym_strobe <= strobe;
                sym_data <= {erasure, in_phase, quadrature};
            end
        end
    end

endmodule
