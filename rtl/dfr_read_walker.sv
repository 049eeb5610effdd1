module dfr_read_walker
  import dfr_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic       grant,
  input  logic       credit_ok,

  input  logic       drain_region,
  input  logic [4:0] drain_intervals_m1,
  input  logic [4:0] drain_codes_m1,
  input  logic [4:0] drain_subframe_m1,
  input  logic       drain_trellis,
  input  logic [4:0] drain_sequence,

  output logic       read_request,
  output logic [1:0] read_bank,
  output row_t       read_row,
  output logic [1:0] read_lane,
  input  logic       read_grant,

  output logic       slot_fire,
  output logic       slot_tag,
  output logic       slot_last,
  output symbol_t    tag_data,
  output logic       frame_done
);

  localparam store_pointer_t CODE_STEP = {ROW_BITS'(0), 2'd0, 2'd1};
  localparam store_pointer_t INTERVAL_STEP = {ROW_BITS'(14), 2'd0, 2'd2};

  logic active;
  logic tag_pending;
  logic in_frame;

  store_pointer_t pointer;
  store_pointer_t line_base;
  store_pointer_t subframe_base;
  store_pointer_t minislot_base;
  store_pointer_t subframe_step;
  store_pointer_t minislot_step;

  logic [4:0] code_count;
  logic [4:0] interval_count;
  logic [4:0] length_m1;
  logic [5:0] intervals_left;
  logic       last_subframe;
  logic [6:0] minislot;
  logic [7:0] next_code;
  logic       last_minislot;

  // the frame state keeps the draining frame's configuration until its region is
  // released, so only the decomposed steps are registered here
  logic [5:0] intervals;
  logic [5:0] subframe;
  logic [5:0] codes;
  logic [6:0] double_subframe;
  store_pointer_t double_pointer;
  store_pointer_t subframe_step_value;
  store_pointer_t frame_base;

  assign intervals = {1'b0, drain_intervals_m1} + 6'd1;
  assign subframe = {1'b0, drain_subframe_m1} + 6'd1;
  assign codes = {1'b0, drain_codes_m1} + 6'd1;
  assign double_subframe = {subframe, 1'b0};

  // 128 R = 9 (14 R) + 2 R, and 2 R stays below 128
  assign double_pointer = pointer_of(double_subframe);
  assign subframe_step_value.row = double_pointer.row + ROW_BITS'(subframe) * ROW_BITS'(14);
  assign subframe_step_value.bank = double_pointer.bank;
  assign subframe_step_value.lane = double_pointer.lane;
  assign frame_base = {drain_region, 9'd0, 2'd0, 2'd0};

  // loop position
  logic code_end;
  logic interval_end;
  logic inner_end;
  logic outer_end;
  logic minislot_end;

  assign code_end = code_count == drain_codes_m1;
  assign interval_end = interval_count == length_m1;
  assign inner_end = drain_trellis ? interval_end : code_end;
  assign outer_end = drain_trellis ? code_end : interval_end;
  assign minislot_end = inner_end && outer_end && last_subframe;

  // slot issue
  logic tag_fire;
  logic symbol_fire;

  assign read_request = active && !tag_pending && credit_ok;
  assign read_bank = pointer.bank;
  assign read_row = pointer.row;
  assign read_lane = pointer.lane;

  assign tag_fire = active && tag_pending && credit_ok;
  assign symbol_fire = read_request && read_grant;

  assign slot_fire = tag_fire || symbol_fire;
  assign slot_tag = tag_fire;
  assign slot_last = symbol_fire && minislot_end;
  assign frame_done = slot_last && last_minislot;

  logic [19:0] tag_fields;

  assign tag_fields = {2'(CHANNEL), drain_sequence, minislot, drain_codes_m1, drain_trellis};
  assign tag_data = {tag_fields, ^tag_fields};

  // pointer candidates
  store_pointer_t inner_step;
  store_pointer_t outer_step;
  store_pointer_t inner_next;
  store_pointer_t line_next;
  store_pointer_t subframe_next;
  store_pointer_t minislot_next;

  assign inner_step = drain_trellis ? INTERVAL_STEP : CODE_STEP;
  assign outer_step = drain_trellis ? CODE_STEP : INTERVAL_STEP;
  assign inner_next = pointer_add(pointer, inner_step);
  assign line_next = pointer_add(line_base, outer_step);
  assign subframe_next = pointer_add(subframe_base, subframe_step);
  assign minislot_next = pointer_add(minislot_base, minislot_step);

  // next subframe length
  logic [5:0] left_after;
  logic       last_after;

  assign left_after = intervals_left - subframe;
  assign last_after = left_after <= subframe;

  logic [7:0] code_after;

  assign code_after = next_code + {2'b00, codes};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      tag_pending <= 1'b0;
      in_frame <= 1'b0;
    end
    else if (clear) begin
      active <= 1'b0;
      tag_pending <= 1'b0;
      in_frame <= 1'b0;
    end
    else if (grant && !active) begin
      active <= 1'b1;
      tag_pending <= 1'b1;
      in_frame <= 1'b1;
    end
    else begin
      if (tag_fire) begin
        tag_pending <= 1'b0;
      end
      if (slot_last) begin
        active <= 1'b0;
      end
      if (frame_done) begin
        in_frame <= 1'b0;
      end
    end
  end

  // pointers and steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pointer <= '0;
      line_base <= '0;
      subframe_base <= '0;
      minislot_base <= '0;
      subframe_step <= '0;
      minislot_step <= '0;
    end
    else if (clear) begin
      pointer <= '0;
      line_base <= '0;
      subframe_base <= '0;
      minislot_base <= '0;
      subframe_step <= '0;
      minislot_step <= '0;
    end
    else if (grant && !active && !in_frame) begin
      pointer <= frame_base;
      line_base <= frame_base;
      subframe_base <= frame_base;
      minislot_base <= frame_base;
      subframe_step <= subframe_step_value;
      minislot_step <= pointer_of({1'b0, codes});
    end
    else if (symbol_fire) begin
      if (!inner_end) begin
        pointer <= inner_next;
      end
      else if (!outer_end) begin
        pointer <= line_next;
        line_base <= line_next;
      end
      else if (!last_subframe) begin
        pointer <= subframe_next;
        line_base <= subframe_next;
        subframe_base <= subframe_next;
      end
      else begin
        pointer <= minislot_next;
        line_base <= minislot_next;
        subframe_base <= minislot_next;
        minislot_base <= minislot_next;
      end
    end
  end

  // code, interval, subframe and mini-slot counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_count <= '0;
      interval_count <= '0;
      length_m1 <= '0;
      intervals_left <= '0;
      last_subframe <= 1'b0;
      minislot <= '0;
      next_code <= '0;
      last_minislot <= 1'b0;
    end
    else if (clear) begin
      code_count <= '0;
      interval_count <= '0;
      length_m1 <= '0;
      intervals_left <= '0;
      last_subframe <= 1'b0;
      minislot <= '0;
      next_code <= '0;
      last_minislot <= 1'b0;
    end
    else if (grant && !active) begin
      code_count <= '0;
      interval_count <= '0;
      intervals_left <= intervals;
      last_subframe <= intervals <= subframe;
      length_m1 <= (intervals <= subframe) ? drain_intervals_m1 : drain_subframe_m1;
      if (!in_frame) begin
        minislot <= '0;
        next_code <= {2'b00, codes};
        last_minislot <= 1'b0;
      end
    end
    else if (symbol_fire) begin
      if (!inner_end) begin
        if (drain_trellis) begin
          interval_count <= interval_count + 5'd1;
        end
        else begin
          code_count <= code_count + 5'd1;
        end
      end
      else if (!outer_end) begin
        if (drain_trellis) begin
          interval_count <= '0;
          code_count <= code_count + 5'd1;
        end
        else begin
          code_count <= '0;
          interval_count <= interval_count + 5'd1;
        end
      end
      else if (!last_subframe) begin
        code_count <= '0;
        interval_count <= '0;
        intervals_left <= left_after;
        last_subframe <= last_after;
        length_m1 <= last_after ? 5'(left_after - 6'd1) : drain_subframe_m1;
      end
      else begin
        minislot <= minislot + 7'd1;
        next_code <= code_after;
        last_minislot <= {1'b0, code_after} + {3'b000, codes} > 9'd128;
      end
    end
  end

endmodule
