module dfr_channel
  import dfr_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       clear,
  input  logic       test_mode,

  input  logic [4:0] frame_intervals_m1,
  input  logic [4:0] codes_m1,
  input  logic [4:0] subframe_m1,
  input  logic       trellis,
  input  logic       align,

  input  logic       sym_valid,
  input  logic       sym_strobe,
  input  symbol_t    sym_data,

  input  logic       grant,
  input  logic       credit_ok,

  input  logic [2:0] bist_en,
  input  logic [2:0] bist_men,
  input  logic       bist_wen,
  input  logic       bist_ren,
  input  row_t       bist_addr,
  input  logic       bist_data,

  output logic       frame_ready,
  output logic       discard_pulse,
  output logic       overrun_pulse,
  output logic       unaligned_drop_pulse,
  output logic       frame_sent_pulse,

  output logic       slot_fire,
  output logic       slot_tag,
  output logic       slot_last,
  output symbol_t    tag_data,

  output logic       read_valid,
  output symbol_t    read_data,
  output word_t      capture_or
);

  // frame state to packer
  logic    pack_write;
  logic    pack_first;
  logic    pack_last;
  logic    pack_region;
  symbol_t pack_data;

  // packer to write buffers
  logic       word_valid;
  logic [1:0] word_bank;
  row_t       word_row;
  word_t      word_data;
  logic       word_accept;

  logic [BANKS-1:0] buffer_push;
  logic [BANKS-1:0] buffer_pop;
  logic [BANKS-1:0] buffer_full;
  logic [BANKS-1:0] buffer_empty;
  row_t             buffer_row [BANKS];
  word_t            buffer_data [BANKS];

  // draining frame
  logic       drain_region;
  logic [4:0] drain_intervals_m1;
  logic [4:0] drain_codes_m1;
  logic [4:0] drain_subframe_m1;
  logic       drain_trellis;
  logic [4:0] drain_sequence;
  logic       frame_done;

  // walker to banks
  logic       read_request;
  logic [1:0] read_bank;
  row_t       read_row;
  logic [1:0] read_lane;
  logic       read_grant;

  logic [BANKS-1:0] bank_read;
  logic [BANKS-1:0] bank_write;
  row_t             bank_addr [BANKS];
  word_t            capture [BANKS];
  logic [BANKS-1:0] capture_valid;
  logic [BANKS-1:0] lane_valid;
  symbol_t          lane_symbol [BANKS];

  dfr_frame_state u_frame_state (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear                (clear),
    .frame_intervals_m1   (frame_intervals_m1),
    .codes_m1             (codes_m1),
    .subframe_m1          (subframe_m1),
    .trellis              (trellis),
    .align                (align),
    .sym_valid            (sym_valid),
    .sym_strobe           (sym_strobe),
    .sym_data             (sym_data),
    .pack_write           (pack_write),
    .pack_first           (pack_first),
    .pack_last            (pack_last),
    .pack_region          (pack_region),
    .pack_data            (pack_data),
    .packer_busy          (word_valid),
    .buffers_empty        (&buffer_empty),
    .drain_region         (drain_region),
    .drain_intervals_m1   (drain_intervals_m1),
    .drain_codes_m1       (drain_codes_m1),
    .drain_subframe_m1    (drain_subframe_m1),
    .drain_trellis        (drain_trellis),
    .drain_sequence       (drain_sequence),
    .frame_done           (frame_done),
    .frame_ready          (frame_ready),
    .discard_pulse        (discard_pulse),
    .overrun_pulse        (overrun_pulse),
    .unaligned_drop_pulse (unaligned_drop_pulse),
    .frame_sent_pulse     (frame_sent_pulse)
  );

  dfr_packer u_packer (
    .clk           (clk),
    .rst_n         (rst_n),
    .clear         (clear),
    .symbol_write  (pack_write),
    .symbol_first  (pack_first),
    .symbol_last   (pack_last),
    .symbol_region (pack_region),
    .symbol_data   (pack_data),
    .word_valid    (word_valid),
    .word_bank     (word_bank),
    .word_row      (word_row),
    .word_data     (word_data),
    .word_accept   (word_accept)
  );

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      buffer_push[b] = word_valid && word_bank == 2'(b) && !buffer_full[b];
    end
  end

  assign word_accept = |buffer_push;

  dfr_write_buffer u_write_buffer_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .push      (buffer_push[0]),
    .push_row  (word_row),
    .push_data (word_data),
    .pop       (buffer_pop[0]),
    .full      (buffer_full[0]),
    .empty     (buffer_empty[0]),
    .head_row  (buffer_row[0]),
    .head_data (buffer_data[0])
  );

  dfr_write_buffer u_write_buffer_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .push      (buffer_push[1]),
    .push_row  (word_row),
    .push_data (word_data),
    .pop       (buffer_pop[1]),
    .full      (buffer_full[1]),
    .empty     (buffer_empty[1]),
    .head_row  (buffer_row[1]),
    .head_data (buffer_data[1])
  );

  dfr_write_buffer u_write_buffer_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (clear),
    .push      (buffer_push[2]),
    .push_row  (word_row),
    .push_data (word_data),
    .pop       (buffer_pop[2]),
    .full      (buffer_full[2]),
    .empty     (buffer_empty[2]),
    .head_row  (buffer_row[2]),
    .head_data (buffer_data[2])
  );

  dfr_read_walker #(
    .CHANNEL (CHANNEL)
  ) u_walker (
    .clk                (clk),
    .rst_n              (rst_n),
    .clear              (clear),
    .grant              (grant),
    .credit_ok          (credit_ok),
    .drain_region       (drain_region),
    .drain_intervals_m1 (drain_intervals_m1),
    .drain_codes_m1     (drain_codes_m1),
    .drain_subframe_m1  (drain_subframe_m1),
    .drain_trellis      (drain_trellis),
    .drain_sequence     (drain_sequence),
    .read_request       (read_request),
    .read_bank          (read_bank),
    .read_row           (read_row),
    .read_lane          (read_lane),
    .read_grant         (read_grant),
    .slot_fire          (slot_fire),
    .slot_tag           (slot_tag),
    .slot_last          (slot_last),
    .tag_data           (tag_data),
    .frame_done         (frame_done)
  );

  dfr_bank_scheduler u_scheduler (
    .read_request (read_request),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_grant   (read_grant),
    .word_valid   (word_valid),
    .word_bank    (word_bank),
    .buffer_full  (buffer_full),
    .buffer_empty (buffer_empty),
    .buffer_row   (buffer_row),
    .buffer_pop   (buffer_pop),
    .bank_read    (bank_read),
    .bank_write   (bank_write),
    .bank_addr    (bank_addr)
  );

  dfr_sram_bank u_bank_0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .req_read      (bank_read[0]),
    .req_write     (bank_write[0]),
    .req_addr      (bank_addr[0]),
    .req_data      (buffer_data[0]),
    .bist_en       (bist_en[0]),
    .bist_men      (bist_men[0]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .capture       (capture[0]),
    .capture_valid (capture_valid[0])
  );

  dfr_sram_bank u_bank_1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .req_read      (bank_read[1]),
    .req_write     (bank_write[1]),
    .req_addr      (bank_addr[1]),
    .req_data      (buffer_data[1]),
    .bist_en       (bist_en[1]),
    .bist_men      (bist_men[1]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .capture       (capture[1]),
    .capture_valid (capture_valid[1])
  );

  dfr_sram_bank u_bank_2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .req_read      (bank_read[2]),
    .req_write     (bank_write[2]),
    .req_addr      (bank_addr[2]),
    .req_data      (buffer_data[2]),
    .bist_en       (bist_en[2]),
    .bist_men      (bist_men[2]),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .capture       (capture[2]),
    .capture_valid (capture_valid[2])
  );

  dfr_bank_read u_bank_read_0 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .issue        (bank_read[0]),
    .issue_lane   (read_lane),
    .capture      (capture[0][62:0]),
    .symbol_valid (lane_valid[0]),
    .symbol       (lane_symbol[0])
  );

  dfr_bank_read u_bank_read_1 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .issue        (bank_read[1]),
    .issue_lane   (read_lane),
    .capture      (capture[1][62:0]),
    .symbol_valid (lane_valid[1]),
    .symbol       (lane_symbol[1])
  );

  dfr_bank_read u_bank_read_2 (
    .clk          (clk),
    .rst_n        (rst_n),
    .clear        (clear),
    .issue        (bank_read[2]),
    .issue_lane   (read_lane),
    .capture      (capture[2][62:0]),
    .symbol_valid (lane_valid[2]),
    .symbol       (lane_symbol[2])
  );

  // channel register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end
    else if (clear) begin
      read_valid <= 1'b0;
      read_data <= '0;
    end
    else begin
      read_valid <= |lane_valid;
      read_data <= lane_symbol[0] | lane_symbol[1] | lane_symbol[2];
    end
  end

  assign capture_or = (capture_valid[0] ? capture[0] : '0)
                    | (capture_valid[1] ? capture[1] : '0)
                    | (capture_valid[2] ? capture[2] : '0);

endmodule
