module dfr_sram_bank
  import dfr_pkg::*;
(
  input  logic  clk,
  input  logic  rst_n,
  input  logic  test_mode,

  input  logic  req_read,
  input  logic  req_write,
  input  row_t  req_addr,
  input  word_t req_data,

  input  logic  bist_en,
  input  logic  bist_men,
  input  logic  bist_wen,
  input  logic  bist_ren,
  input  row_t  bist_addr,
  input  logic  bist_data,

  output word_t capture,
  output logic  capture_valid
);

  // input registers at the macro
  logic  men_q;
  logic  wen_q;
  logic  ren_q;
  row_t  addr_q;
  word_t din_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
      din_q <= '0;
    end
    else begin
      men_q <= req_read || req_write;
      wen_q <= req_write;
      ren_q <= req_read;
      if (req_read || req_write) begin
        addr_q <= req_addr;
      end
      if (req_write) begin
        din_q <= req_data;
      end
    end
  end

  logic bist_en_q;
  logic bist_men_q;
  logic bist_wen_q;
  logic bist_ren_q;
  row_t bist_addr_q;
  logic bist_data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
    end
    else begin
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_data_q <= bist_data;
    end
  end

  // scan shift data must neither write nor enable the macro
  logic  sram_men;
  logic  sram_bist_en;
  logic  sram_bist_men;
  word_t sram_dout;

  assign sram_men = men_q && !test_mode;
  assign sram_bist_en = bist_en_q && !test_mode;
  assign sram_bist_men = bist_men_q && !test_mode;

  RM_IHPSG13_1P_1024x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (sram_men),
    .A_WEN       (wen_q),
    .A_REN       (ren_q),
    .A_ADDR      (addr_q),
    .A_DIN       (din_q),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({WORD_BITS{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (sram_bist_en),
    .A_BIST_MEN  (sram_bist_men),
    .A_BIST_WEN  (bist_wen_q),
    .A_BIST_REN  (bist_ren_q),
    .A_BIST_ADDR (bist_addr_q),
    .A_BIST_DIN  ({WORD_BITS{bist_data_q}}),
    .A_BIST_BM   ({WORD_BITS{1'b1}})
  );

  // capture register
  logic sram_read;
  logic read_done;

  assign sram_read = sram_bist_en ? sram_bist_men && bist_ren_q : sram_men && ren_q;

  // capture loads every cycle so that A_DOUT reaches it without an enable mux,
  // because the macro's clock to output leaves little of the period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
      capture_valid <= 1'b0;
      capture <= '0;
    end
    else begin
      read_done <= sram_read;
      capture_valid <= read_done;
      capture <= sram_dout;
    end
  end

  // bist enable switching rule, checked on the register inputs so that no flop is
  // kept only for the check
  logic bist_en_next;
  logic men_next;
  logic bist_men_next;

  assign bist_en_next = bist_en && !test_mode;
  assign men_next = (req_read || req_write) && !test_mode;
  assign bist_men_next = bist_men && !test_mode;

  always_ff @(posedge clk) begin
    if (bist_en_next != sram_bist_en) begin
      assert (!sram_men && !sram_bist_men && !men_next && !bist_men_next);
    end
  end

endmodule
