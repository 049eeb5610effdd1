module dfr_packer
  import dfr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic       symbol_write,
  input  logic       symbol_first,
  input  logic       symbol_last,
  input  logic       symbol_region,
  input  symbol_t    symbol_data,

  output logic       word_valid,
  output logic [1:0] word_bank,
  output row_t       word_row,
  output word_t      word_data,
  input  logic       word_accept
);

  symbol_t    lane_data [2];
  logic [1:0] lane;
  logic [1:0] bank;
  row_t       row;

  // position of this symbol
  logic [1:0] lane_now;
  logic [1:0] bank_now;
  row_t       row_now;
  logic       word_done;

  assign lane_now = symbol_first ? 2'd0 : lane;
  assign bank_now = symbol_first ? 2'd0 : bank;
  assign row_now = symbol_first ? {symbol_region, 9'd0} : row;
  assign word_done = lane_now == 2'd2 || symbol_last;

  // word assembly, unused lanes of a last word stay zero
  symbol_t    word_lane [3];
  logic [62:0] word_body;

  always_comb begin
    word_lane[0] = lane_now == 2'd0 ? symbol_data : lane_data[0];
    word_lane[1] = '0;
    word_lane[2] = '0;
    if (lane_now == 2'd1) begin
      word_lane[1] = symbol_data;
    end
    else if (lane_now == 2'd2) begin
      word_lane[1] = lane_data[1];
      word_lane[2] = symbol_data;
    end
  end

  assign word_body = {word_lane[2], word_lane[1], word_lane[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data[0] <= '0;
      lane_data[1] <= '0;
      lane <= '0;
      bank <= '0;
      row <= '0;
    end
    else if (clear) begin
      lane_data[0] <= '0;
      lane_data[1] <= '0;
      lane <= '0;
      bank <= '0;
      row <= '0;
    end
    else if (symbol_write) begin
      if (lane_now == 2'd0) begin
        lane_data[0] <= symbol_data;
      end
      if (lane_now == 2'd1) begin
        lane_data[1] <= symbol_data;
      end

      if (word_done) begin
        lane <= 2'd0;
        bank <= bank_now == 2'd2 ? 2'd0 : bank_now + 2'd1;
        row <= bank_now == 2'd2 ? row_now + ROW_BITS'(1) : row_now;
      end
      else begin
        lane <= lane_now + 2'd1;
        bank <= bank_now;
        row <= row_now;
      end
    end
  end

  // output word, held until its write buffer takes it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_bank <= '0;
      word_row <= '0;
      word_data <= '0;
    end
    else if (clear) begin
      word_valid <= 1'b0;
      word_bank <= '0;
      word_row <= '0;
      word_data <= '0;
    end
    else if (symbol_write && word_done) begin
      word_valid <= 1'b1;
      word_bank <= bank_now;
      word_row <= row_now;
      word_data <= {^word_body, word_body};
    end
    else if (word_accept) begin
      word_valid <= 1'b0;
    end
  end

endmodule
