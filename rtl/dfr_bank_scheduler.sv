module dfr_bank_scheduler
  import dfr_pkg::*;
(
  input  logic             read_request,
  input  logic [1:0]       read_bank,
  input  row_t             read_row,
  output logic             read_grant,

  input  logic             word_valid,
  input  logic [1:0]       word_bank,

  input  logic [BANKS-1:0] buffer_full,
  input  logic [BANKS-1:0] buffer_empty,
  input  row_t             buffer_row [BANKS],
  output logic [BANKS-1:0] buffer_pop,

  output logic [BANKS-1:0] bank_read,
  output logic [BANKS-1:0] bank_write,
  output row_t             bank_addr [BANKS]
);

  logic [BANKS-1:0] word_due;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      word_due[b] = word_valid && word_bank == 2'(b) && buffer_full[b];
      bank_read[b] = read_request && read_bank == 2'(b) && !word_due[b];
      bank_write[b] = !buffer_empty[b] && !bank_read[b];
      bank_addr[b] = bank_read[b] ? read_row : buffer_row[b];
    end
  end

  assign read_grant = |bank_read;
  assign buffer_pop = bank_write;

endmodule
