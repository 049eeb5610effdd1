package dfr_pkg;

  localparam int WB_DEPTH = 1;

  localparam int BANKS = 3;
  localparam int SYMBOL_BITS = 21;
  localparam int WORD_BITS = 64;
  localparam int ROW_BITS = 10;

  typedef logic [SYMBOL_BITS-1:0] symbol_t;
  typedef logic [WORD_BITS-1:0] word_t;
  typedef logic [ROW_BITS-1:0] row_t;

  // symbol index 128 t + c held as 9 row + 3 bank + lane, region in row bit 9
  typedef struct packed {
    row_t row;
    logic [1:0] bank;
    logic [1:0] lane;
  } store_pointer_t;

  function automatic store_pointer_t pointer_add(store_pointer_t base, store_pointer_t step);
    logic [2:0] lane_sum;
    logic lane_carry;
    logic [2:0] bank_sum;
    logic bank_carry;
    store_pointer_t result;
    lane_sum = {1'b0, base.lane} + {1'b0, step.lane};
    lane_carry = lane_sum >= 3'd3;
    result.lane = lane_carry ? 2'(lane_sum - 3'd3) : lane_sum[1:0];
    bank_sum = {1'b0, base.bank} + {1'b0, step.bank} + {2'b00, lane_carry};
    bank_carry = bank_sum >= 3'd3;
    result.bank = bank_carry ? 2'(bank_sum - 3'd3) : bank_sum[1:0];
    result.row = base.row + step.row + {{(ROW_BITS-1){1'b0}}, bank_carry};
    return result;
  endfunction

  // linear symbol offset below 128 split into base-3 digits
  function automatic store_pointer_t pointer_of(logic [6:0] offset);
    logic [6:0] remainder;
    store_pointer_t result;
    result.row = ROW_BITS'(offset / 7'd9);
    remainder = offset % 7'd9;
    result.bank = 2'(remainder / 7'd3);
    result.lane = 2'(remainder % 7'd3);
    return result;
  endfunction

endpackage
