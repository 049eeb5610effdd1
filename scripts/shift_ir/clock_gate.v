// read_liberty gives no model of the clock gate, whose latch is a statetable
module sg13g2_lgcp_1 (GATE, CLK, GCLK);
    input GATE;
    input CLK;
    output GCLK;

    reg enable;

    always @(CLK or GATE) begin
        if (!CLK) begin
            enable = GATE;
        end
    end

    assign GCLK = CLK & enable;
endmodule
