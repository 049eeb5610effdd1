module dfr_bank_read
  import dfr_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  input  logic        issue,
  input  logic [1:0]  issue_lane,
  input  logic [62:0] capture,

  output logic        symbol_valid,
  output symbol_t     symbol
);

  // issue, input register, macro access, capture
  logic [2:0] valid_pipe;
  logic [1:0] lane_pipe [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      for (int i = 0; i < 3; i++) begin
        lane_pipe[i] <= '0;
      end
    end
    else if (clear) begin
      valid_pipe <= '0;
      for (int i = 0; i < 3; i++) begin
        lane_pipe[i] <= '0;
      end
    end
    else begin
      valid_pipe <= {valid_pipe[1:0], issue};
      lane_pipe[0] <= issue_lane;
      lane_pipe[1] <= lane_pipe[0];
      lane_pipe[2] <= lane_pipe[1];
    end
  end

  assign symbol_valid = valid_pipe[2];

  always_comb begin
    symbol = '0;
    if (valid_pipe[2]) begin
      case (lane_pipe[2])
        2'd0: symbol = capture[20:0];
        2'd1: symbol = capture[41:21];
        default: symbol = capture[62:42];
      endcase
    end
  end

endmodule
