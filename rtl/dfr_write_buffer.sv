module dfr_write_buffer
  import dfr_pkg::*;
#(
  parameter int DEPTH = WB_DEPTH
) (
  input  logic  clk,
  input  logic  rst_n,
  input  logic  clear,

  input  logic  push,
  input  row_t  push_row,
  input  word_t push_data,

  input  logic  pop,
  output logic  full,
  output logic  empty,
  output row_t  head_row,
  output word_t head_data
);

  logic [DEPTH-1:0] valid;
  row_t             entry_row [DEPTH];
  word_t            entry_data [DEPTH];

  // entries after the pop, one zero entry past the end
  logic [DEPTH:0] valid_extended;
  row_t           row_extended [DEPTH+1];
  word_t          data_extended [DEPTH+1];

  logic [DEPTH-1:0] shifted_valid;
  row_t             shifted_row [DEPTH];
  word_t            shifted_data [DEPTH];
  logic [DEPTH:0]   filled_below;
  logic [DEPTH-1:0] load;

  always_comb begin
    valid_extended = {1'b0, valid};
    for (int i = 0; i < DEPTH; i++) begin
      row_extended[i] = entry_row[i];
      data_extended[i] = entry_data[i];
    end
    row_extended[DEPTH] = '0;
    data_extended[DEPTH] = '0;

    for (int i = 0; i < DEPTH; i++) begin
      shifted_valid[i] = pop ? valid_extended[i+1] : valid_extended[i];
      shifted_row[i] = pop ? row_extended[i+1] : row_extended[i];
      shifted_data[i] = pop ? data_extended[i+1] : data_extended[i];
    end

    filled_below = {shifted_valid, 1'b1};
    for (int i = 0; i < DEPTH; i++) begin
      load[i] = push && !shifted_valid[i] && filled_below[i];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_row[i] <= '0;
        entry_data[i] <= '0;
      end
    end
    else if (clear) begin
      valid <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        entry_row[i] <= '0;
        entry_data[i] <= '0;
      end
    end
    else begin
      for (int i = 0; i < DEPTH; i++) begin
        valid[i] <= shifted_valid[i] || load[i];
        entry_row[i] <= load[i] ? push_row : shifted_row[i];
        entry_data[i] <= load[i] ? push_data : shifted_data[i];
      end
    end
  end

  assign full = valid[DEPTH-1];
  assign empty = !valid[0];
  assign head_row = entry_row[0];
  assign head_data = entry_data[0];

endmodule
