module dfr_drain_arbiter (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [3:0]       frame_ready,
    input  logic [3:0]       slot_fire,
    input  logic [3:0]       slot_tag,
    input  logic [3:0]       slot_last,
    input  logic [3:0][20:0] tag_data,
    input  logic [3:0]       channel_reset_req,
    input  logic             output_reset_req,
    input  logic             fifo_pop,
    input  logic             fifo_empty,
    input  logic             formatter_idle,
    output logic [3:0]       grant,
    output logic             credit_ok,
    output logic [3:0]       channel_clear,
    output logic             output_clear,
    output logic             tag_valid,
    output logic [20:0]      tag_word
);

    localparam int FIFO_DEPTH = 16;

    // a slot issued in cycle n is written to the output fifo at the end of n+5
    localparam int LANDING = 5;

    logic                    active;
    logic [1:0]              last_channel;
    logic [3:0]              eligible;
    logic                    candidate_found;
    logic [1:0]              candidate;
    logic [1:0]              next_channel;
    logic                    start;
    logic                    mini_slot_end;
    logic [LANDING-1:0][3:0] fire_history;
    logic [3:0]              in_flight;
    logic [3:0]              channel_drained;
    logic                    output_drained;
    logic [4:0]              outstanding;
    logic [4:0]              outstanding_next;
    logic [20:0]             tag_issued;
    logic [3:0]              tag_valid_pipe;
    logic [3:0][20:0]        tag_pipe;

    // round robin from the channel after the last grant
    assign eligible = frame_ready & ~channel_reset_req & ~channel_clear;

    always_comb begin
        candidate_found = 1'b0;
        next_channel = last_channel;
        for (int k = 4; k >= 1; k--) begin
            candidate = last_channel + 2'(k);
            if (eligible[candidate]) begin
                candidate_found = 1'b1;
                next_channel = candidate;
            end
        end
    end

    assign start = !active && candidate_found && !output_reset_req && !output_clear;
    assign mini_slot_end = |(slot_fire & slot_last);

    // grants of whole mini-slots
    // frame_ready is looked at no earlier than the cycle after a last slot, so the channel
    // has had one edge to retire a frame that just finished
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            last_channel <= 2'd3;
            grant <= '0;
        end else begin
            grant <= '0;
            if (start) begin
                active <= 1'b1;
                last_channel <= next_channel;
                grant <= 4'b0001 << next_channel;
            end else if (mini_slot_end) begin
                active <= 1'b0;
            end
        end
    end

    // slots still on their way to the fifo
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fire_history <= '0;
        end else begin
            fire_history <= {fire_history[LANDING-2:0], slot_fire};
        end
    end

    always_comb begin
        in_flight = slot_fire;
        for (int k = 0; k < LANDING; k++) begin
            in_flight = in_flight | fire_history[k];
        end
    end

    // unit resets at a mini-slot boundary
    always_comb begin
        for (int c = 0; c < 4; c++) begin
            channel_drained[c] = !(active && last_channel == 2'(c)) && !in_flight[c];
        end
    end

    assign output_drained = !active && !(|in_flight) && fifo_empty && formatter_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            channel_clear <= '0;
            output_clear <= 1'b0;
        end else begin
            channel_clear <= channel_reset_req & channel_drained;
            output_clear <= output_reset_req && output_drained;
        end
    end

    // credits
    assign outstanding_next = outstanding + 5'(|slot_fire) - 5'(fifo_pop);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= '0;
            credit_ok <= 1'b1;
        end else if (output_clear) begin
            outstanding <= '0;
            credit_ok <= 1'b1;
        end else begin
            outstanding <= outstanding_next;
            credit_ok <= outstanding_next != 5'(FIFO_DEPTH);
        end
    end

    // tag delay pipe
    always_comb begin
        tag_issued = '0;
        for (int c = 0; c < 4; c++) begin
            if (slot_fire[c] && slot_tag[c]) begin
                tag_issued = tag_issued | tag_data[c];
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid_pipe <= '0;
            tag_pipe <= '0;
        end else begin
            tag_valid_pipe <= {tag_valid_pipe[2:0], |(slot_fire & slot_tag)};
            tag_pipe <= {tag_pipe[2:0], tag_issued};
        end
    end

    assign tag_valid = tag_valid_pipe[3];
    assign tag_word = tag_pipe[3];

endmodule
