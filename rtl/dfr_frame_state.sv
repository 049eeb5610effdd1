module dfr_frame_state
  import dfr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,

  input  logic [4:0] frame_intervals_m1,
  input  logic [4:0] codes_m1,
  input  logic [4:0] subframe_m1,
  input  logic       trellis,
  input  logic       align,

  input  logic       sym_valid,
  input  logic       sym_strobe,
  input  symbol_t    sym_data,

  output logic       pack_write,
  output logic       pack_first,
  output logic       pack_last,
  output logic       pack_region,
  output symbol_t    pack_data,
  input  logic       packer_busy,
  input  logic       buffers_empty,

  output logic       drain_region,
  output logic [4:0] drain_intervals_m1,
  output logic [4:0] drain_codes_m1,
  output logic [4:0] drain_subframe_m1,
  output logic       drain_trellis,
  output logic [4:0] drain_sequence,
  input  logic       frame_done,

  output logic       frame_ready,
  output logic       discard_pulse,
  output logic       overrun_pulse,
  output logic       unaligned_drop_pulse,
  output logic       frame_sent_pulse
);

  typedef enum logic [2:0] {
    REGION_FREE,
    REGION_FILLING,
    REGION_COMPLETE,
    REGION_CONFIRMED,
    REGION_READY,
    REGION_RELEASE
  } region_state_t;

  typedef enum logic [1:0] {
    FILL_IDLE,
    FILL_WRITING,
    FILL_DROPPING
  } fill_state_t;

  typedef struct packed {
    logic [4:0] intervals_m1;
    logic [4:0] codes_m1;
    logic [4:0] subframe_m1;
    logic       trellis;
  } frame_config_t;

  region_state_t region_state [2];
  frame_config_t region_config [2];
  logic [4:0]    region_sequence [2];

  fill_state_t fill_state;
  logic        fill_region;
  logic        aligned;
  logic [6:0]  code;
  logic [4:0]  interval;
  logic [4:0]  intervals_m1;
  logic [8:0]  idle_count;
  logic [4:0]  ready_count;
  logic        head;
  logic [1:0]  discards_owed;
  logic        flush_pending;

  // symbol position
  logic       aligned_now;
  logic       accepted;
  logic       late_strobe;
  logic       short_interval;
  logic       missing_strobe;
  logic [4:0] symbol_interval;
  logic [6:0] symbol_code;
  logic       frame_start;
  logic       frame_end;
  logic [4:0] next_intervals_m1;

  assign aligned_now = aligned && !align;
  assign accepted = sym_valid && (aligned_now || sym_strobe);

  assign late_strobe = aligned_now && sym_strobe && code != 7'd0 && !code[6];
  assign short_interval = aligned_now && sym_strobe && code[6];
  assign missing_strobe = aligned_now && !sym_strobe && code == 7'd0;

  always_comb begin
    symbol_interval = interval;
    symbol_code = sym_strobe ? 7'd0 : code;
    if (!aligned_now) begin
      symbol_interval = '0;
    end
    else if (short_interval) begin
      symbol_interval = interval == intervals_m1 ? 5'd0 : interval + 5'd1;
    end
  end

  assign frame_start = accepted && !late_strobe && symbol_interval == 5'd0 && symbol_code == 7'd0;
  assign frame_end = accepted && symbol_interval == intervals_m1 && symbol_code == 7'd127;
  assign next_intervals_m1 = frame_start ? frame_intervals_m1 : intervals_m1;

  // filling frame decisions, in symbol order
  logic        drop_on_align;
  logic        drop_previous;
  logic        claim;
  logic        claim_region;
  logic        overrun;
  fill_state_t state_after_start;
  logic        region_after_start;
  logic        drop_current;
  logic        write;
  logic        complete;

  assign drop_on_align = align && fill_state == FILL_WRITING;
  assign drop_previous = accepted && short_interval && fill_state == FILL_WRITING;

  assign claim = frame_start && (region_state[0] == REGION_FREE || region_state[1] == REGION_FREE);
  assign claim_region = region_state[0] != REGION_FREE;
  assign overrun = frame_start && !claim;

  always_comb begin
    state_after_start = fill_state;
    region_after_start = fill_region;
    if (align) begin
      state_after_start = FILL_IDLE;
    end
    else if (drop_previous) begin
      state_after_start = FILL_DROPPING;
    end
    if (claim) begin
      state_after_start = FILL_WRITING;
      region_after_start = claim_region;
    end
    else if (overrun) begin
      state_after_start = FILL_DROPPING;
    end
  end

  assign drop_current = (late_strobe || missing_strobe) && accepted && state_after_start == FILL_WRITING;
  assign write = accepted && state_after_start == FILL_WRITING && !drop_current;
  assign complete = write && frame_end;

  // completed frame confirmation
  logic waiting;
  logic confirm;
  logic long_last;

  assign waiting = region_state[0] == REGION_COMPLETE || region_state[1] == REGION_COMPLETE;
  assign confirm = waiting && (sym_valid ? sym_strobe : idle_count == 9'd511);
  assign long_last = waiting && sym_valid && !sym_strobe;

  // region transitions
  logic          busy;
  logic [1:0]    release_fill;
  logic [1:0]    becomes_ready;
  region_state_t state_next [2];
  logic          head_next;

  assign busy = packer_busy || !buffers_empty;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      release_fill[r] = fill_region == 1'(r) && (drop_on_align || drop_previous);
    end
    if (drop_current) begin
      release_fill[region_after_start] = 1'b1;
    end

    for (int r = 0; r < 2; r++) begin
      state_next[r] = region_state[r];
      becomes_ready[r] = 1'b0;
      case (region_state[r])
        REGION_FREE: begin
          if (claim && claim_region == 1'(r) && drop_current) begin
            state_next[r] = REGION_RELEASE;
          end
          else if (claim && claim_region == 1'(r)) begin
            state_next[r] = REGION_FILLING;
          end
        end
        REGION_FILLING: begin
          if (release_fill[r]) begin
            state_next[r] = REGION_RELEASE;
          end
          else if (complete && fill_region == 1'(r)) begin
            state_next[r] = REGION_COMPLETE;
          end
        end
        REGION_COMPLETE: begin
          if (long_last) begin
            state_next[r] = REGION_RELEASE;
          end
          else if (confirm) begin
            state_next[r] = REGION_CONFIRMED;
          end
        end
        REGION_CONFIRMED: begin
          // one region turns ready a cycle, so the sequence numbers stay in order
          if (!busy && !flush_pending && !(r == 1 && becomes_ready[0])) begin
            state_next[r] = REGION_READY;
            becomes_ready[r] = 1'b1;
          end
        end
        REGION_READY: begin
          if (frame_done && head == 1'(r)) begin
            state_next[r] = REGION_FREE;
          end
        end
        REGION_RELEASE: begin
          if (!busy) begin
            state_next[r] = REGION_FREE;
          end
        end
        default: begin
          state_next[r] = REGION_FREE;
        end
      endcase
    end

    head_next = head;
    if (state_next[head] != REGION_READY && state_next[!head] == REGION_READY) begin
      head_next = !head;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        region_state[r] <= REGION_FREE;
        region_config[r] <= '0;
        region_sequence[r] <= '0;
      end
      ready_count <= '0;
      head <= 1'b0;
    end
    else if (clear) begin
      for (int r = 0; r < 2; r++) begin
        region_state[r] <= REGION_FREE;
        region_config[r] <= '0;
        region_sequence[r] <= '0;
      end
      ready_count <= '0;
      head <= 1'b0;
    end
    else begin
      for (int r = 0; r < 2; r++) begin
        region_state[r] <= state_next[r];
        if (claim && claim_region == 1'(r)) begin
          region_config[r] <= {frame_intervals_m1, codes_m1, subframe_m1, trellis};
        end
        if (becomes_ready[r]) begin
          region_sequence[r] <= ready_count;
        end
      end
      if (|becomes_ready) begin
        ready_count <= ready_count + 5'd1;
      end
      head <= head_next;
    end
  end

  // phase counters and filling frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      code <= '0;
      interval <= '0;
      intervals_m1 <= '0;
      fill_state <= FILL_IDLE;
      fill_region <= 1'b0;
    end
    else if (clear) begin
      aligned <= 1'b0;
      code <= '0;
      interval <= '0;
      intervals_m1 <= '0;
      fill_state <= FILL_IDLE;
      fill_region <= 1'b0;
    end
    else begin
      if (align) begin
        aligned <= 1'b0;
      end
      if (accepted) begin
        aligned <= 1'b1;
        code <= symbol_code + 7'd1;
        if (symbol_code == 7'd127) begin
          interval <= symbol_interval == next_intervals_m1 ? 5'd0 : symbol_interval + 5'd1;
        end
        else begin
          interval <= symbol_interval;
        end
        intervals_m1 <= next_intervals_m1;
      end

      fill_region <= region_after_start;
      if (frame_end) begin
        fill_state <= FILL_IDLE;
      end
      else if (drop_current) begin
        fill_state <= FILL_DROPPING;
      end
      else begin
        fill_state <= state_after_start;
      end
    end
  end

  // last word of a completed frame until it leaves the packer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flush_pending <= 1'b0;
    end
    else if (clear) begin
      flush_pending <= 1'b0;
    end
    else if (complete) begin
      flush_pending <= 1'b1;
    end
    else if (!pack_last && !packer_busy) begin
      flush_pending <= 1'b0;
    end
  end

  // symbol idle time for the confirmation
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end
    else if (clear || sym_valid) begin
      idle_count <= '0;
    end
    else if (idle_count != 9'd511) begin
      idle_count <= idle_count + 9'd1;
    end
  end

  // packer command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pack_write <= 1'b0;
      pack_first <= 1'b0;
      pack_last <= 1'b0;
      pack_region <= 1'b0;
      pack_data <= '0;
    end
    else if (clear) begin
      pack_write <= 1'b0;
      pack_first <= 1'b0;
      pack_last <= 1'b0;
      pack_region <= 1'b0;
      pack_data <= '0;
    end
    else begin
      pack_write <= write;
      pack_first <= write && frame_start;
      pack_last <= complete;
      pack_region <= region_after_start;
      if (write) begin
        pack_data <= sym_data;
      end
    end
  end

  // counter pulses, a second discard in one cycle is given in the next
  logic [1:0] discard_events;
  logic [2:0] discards_total;
  logic       cut_error;

  // A frame cut by ALIGN or INPUT_RESET releases its region without a count, so that a
  // realignment raises no line alarm. A framing error that the cut masks in its own cycle
  // still counts the frame once.
  assign cut_error = drop_on_align && sym_valid && (sym_strobe ? code != 7'd0 : code == 7'd0);
  assign discard_events = 2'(cut_error) + 2'(drop_previous) + 2'(drop_current) + 2'(long_last);
  assign discards_total = {1'b0, discards_owed} + {1'b0, discard_events};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      discard_pulse <= 1'b0;
      discards_owed <= '0;
      overrun_pulse <= 1'b0;
      unaligned_drop_pulse <= 1'b0;
      frame_sent_pulse <= 1'b0;
    end
    else if (clear) begin
      discard_pulse <= 1'b0;
      discards_owed <= '0;
      overrun_pulse <= 1'b0;
      unaligned_drop_pulse <= 1'b0;
      frame_sent_pulse <= 1'b0;
    end
    else begin
      discard_pulse <= discards_total != 3'd0;
      if (discards_total == 3'd0) begin
        discards_owed <= 2'd0;
      end
      else if (discards_total > 3'd3) begin
        discards_owed <= 2'd3;
      end
      else begin
        discards_owed <= 2'(discards_total - 3'd1);
      end
      overrun_pulse <= overrun;
      unaligned_drop_pulse <= sym_valid && !accepted;
      frame_sent_pulse <= frame_done;
    end
  end

  // oldest ready frame
  assign frame_ready = region_state[head] == REGION_READY;
  assign drain_region = head;
  frame_config_t drain_config;

  assign drain_config = region_config[head];
  assign drain_intervals_m1 = drain_config.intervals_m1;
  assign drain_codes_m1 = drain_config.codes_m1;
  assign drain_subframe_m1 = drain_config.subframe_m1;
  assign drain_trellis = drain_config.trellis;
  assign drain_sequence = region_sequence[head];

endmodule
