module bist_expected;

  import dfr_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  initial begin
    $display("%016h", bist_signature(1023));
    $finish;
  end

endmodule
