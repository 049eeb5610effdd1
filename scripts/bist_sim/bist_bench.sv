`timescale 1ns/1ps

`define SRAM_PIN(c, b, pin) dut.\u_core/u_channel_``c``/u_bank_``b``/u_sram .pin
`define SRAM_PINS(pin) \
  `SRAM_PIN(3, 2, pin), `SRAM_PIN(3, 1, pin), `SRAM_PIN(3, 0, pin), \
  `SRAM_PIN(2, 2, pin), `SRAM_PIN(2, 1, pin), `SRAM_PIN(2, 0, pin), \
  `SRAM_PIN(1, 2, pin), `SRAM_PIN(1, 1, pin), `SRAM_PIN(1, 0, pin), \
  `SRAM_PIN(0, 2, pin), `SRAM_PIN(0, 1, pin), `SRAM_PIN(0, 0, pin)

module bist_bench;

  localparam realtime CORE_PERIOD = 9.765625;
  localparam realtime DMD_PERIOD = 39.0625;
  localparam realtime SPI_PERIOD = 100.0;
  localparam realtime SPI_CHANGE = 20.0;
  localparam realtime RUN_LIMIT = 1_000_000.0;
  localparam realtime WATCHDOG = 2_000_000.0;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h08;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h09;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h0A;
  localparam logic [6:0] ADDR_BIST_CONTROL = 7'h20;
  localparam logic [6:0] ADDR_BIST_LAST = 7'h21;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h22;
  localparam logic [6:0] ADDR_SIGNATURE = 7'h30;

  localparam int CHANNELS = 4;
  localparam int MACROS = 12;
  localparam int LAST_ROW = 1023;
  localparam int ROW_READS = 5;
  localparam int ROW_WRITES = 5;

  // board pins

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic dmd_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire irq;
  wire mac_clk;
  wire [20:0] mac_data;
  wire mac_valid;
  wire mac_sop;

  gavdos_dfr dut (
    .core_clk (core_clk),
    .rst_n (rst_n),
    .dmd_clk (dmd_clk),
    .dmd_valid (1'b0),
    .dmd_data (12'h000),
    .spi_sclk (spi_sclk),
    .spi_csn (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq (irq),
    .mac_clk (mac_clk),
    .mac_data (mac_data),
    .mac_valid (mac_valid),
    .mac_sop (mac_sop),
    .test_mode (1'b0),
    .scan_en (1'b0)
  );

  // the three clocks are free-running and start out of phase, as on the board
  always #(CORE_PERIOD / 2.0) core_clk = !core_clk;

  initial begin
    #3.0;
    forever #(DMD_PERIOD / 2.0) dmd_clk = !dmd_clk;
  end

  initial begin
    #7.0;
    forever #(SPI_PERIOD / 2.0) spi_sclk = !spi_sclk;
  end

  longint cycle = 0;
  longint write_cycle = 0;
  longint irq_cycle = -1;
  int errors = 0;

  always @(posedge core_clk)
    cycle++;

  always @(posedge irq)
    if (irq_cycle < 0)
      irq_cycle = cycle;

  function automatic void error(string text);
    errors++;
    if (errors <= 20)
      $display("BIST_SIM ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  // accesses seen at the macro pins
  wire [MACROS-1:0] sram_clock = {`SRAM_PINS(A_CLK)};
  wire [MACROS-1:0] sram_men = {`SRAM_PINS(A_MEN)};
  wire [MACROS-1:0] sram_bist_en = {`SRAM_PINS(A_BIST_EN)};
  wire [MACROS-1:0] sram_bist_men = {`SRAM_PINS(A_BIST_MEN)};
  wire [MACROS-1:0] sram_bist_wen = {`SRAM_PINS(A_BIST_WEN)};
  wire [MACROS-1:0] sram_bist_ren = {`SRAM_PINS(A_BIST_REN)};

  bit watching = 1'b0;
  int sram_reads [MACROS];
  int sram_writes [MACROS];

  for (genvar m = 0; m < MACROS; m++) begin : g_sram
    logic previous_en = 1'b0;
    logic previous_access = 1'b0;

    initial begin
      sram_reads[m] = 0;
      sram_writes[m] = 0;
    end

    // A_BIST_EN may change only with no access at the edge before and the edge after
    always @(posedge sram_clock[m]) begin
      if (watching) begin
        // Icarus returns 1 from $isunknown of a concatenation, so an xor reduction is tested instead
        if ((^{sram_men[m], sram_bist_en[m], sram_bist_men[m], sram_bist_wen[m], sram_bist_ren[m]}) === 1'bx)
          error($sformatf("unknown enable at channel %0d bank %0d", m / 3, m % 3));
        if (sram_men[m])
          error($sformatf("functional access at channel %0d bank %0d", m / 3, m % 3));
        if (sram_bist_en[m] !== previous_en && (sram_men[m] || sram_bist_men[m] || previous_access))
          error($sformatf("A_BIST_EN changed next to an access at channel %0d bank %0d", m / 3, m % 3));
        if (sram_bist_en[m] && sram_bist_men[m] && sram_bist_wen[m])
          sram_writes[m]++;
        if (sram_bist_en[m] && sram_bist_men[m] && sram_bist_ren[m])
          sram_reads[m]++;
      end
      previous_en = sram_bist_en[m];
      previous_access = sram_men[m] || sram_bist_men[m];
    end
  end

  // spi host, mode 0
  // MOSI and CSN change 20 ns after a rising SCLK edge, and MISO is sampled 5 ns before the next
  task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [15:0] data,
                              output logic [15:0] result);
    logic [31:0] frame;
    frame = {read, address, 8'h00, data};
    result = 16'h0000;
    @(posedge spi_sclk);
    #(SPI_CHANGE);
    spi_csn = 1'b0;
    for (int i = 1; i <= 32; i++) begin
      spi_mosi = frame[32 - i];
      #(SPI_PERIOD - SPI_CHANGE - 5.0);
      if (i >= 17)
        result[32 - i] = spi_miso;
      @(posedge spi_sclk);
      if (i == 32)
        write_cycle = cycle;
      #(SPI_CHANGE);
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    repeat (3) @(posedge spi_sclk);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    spi_transfer(1'b0, address, data, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer(1'b1, address, 16'h0000, data);
  endtask

  task automatic read_check(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] data;
    spi_read(address, data);
    if (data !== expected)
      error($sformatf("%s (0x%02h) read 0x%04h, expected 0x%04h", name, address, data, expected));
  endtask

  initial begin
    logic [15:0] data;
    logic [63:0] expected;
    logic [63:0] signature;
    int flip_bit;
    int polls;
    int mismatches;
    int complete;
    longint start_cycle;
    realtime start_time;

    if (!$value$plusargs("expected=%h", expected)) begin
      error("no +expected= signature given");
      expected = 'x;
    end
    if ($value$plusargs("flip_bit=%d", flip_bit)) begin
      expected[flip_bit] = !expected[flip_bit];
      $display("bist_sim: bit %0d of the expected signature flipped", flip_bit);
    end

    #200.0;
    rst_n = 1'b1;
    repeat (3) @(posedge spi_sclk);
    watching = 1'b1;
    // ID of release 3.0
    read_check(ADDR_ID, 16'hDF05, "ID");

    // every channel held in reset
    spi_write(ADDR_CONTROL, 16'h001E);
    polls = 0;
    do begin
      spi_read(ADDR_STATUS, data);
      polls++;
    end while (data[4:1] !== 4'hF && polls < 20);
    if (data[4:1] !== 4'hF)
      error($sformatf("STATUS 0x%04h, the channels did not enter reset", data));

    spi_write(ADDR_IRQ_ENABLE, 16'h0200);
    spi_write(ADDR_BIST_LAST, 16'(LAST_ROW));
    read_check(ADDR_BIST_LAST, 16'(LAST_ROW), "BIST_LAST_ADDR");

    // full-range run
    spi_write(ADDR_BIST_CONTROL, 16'h0001);
    start_cycle = write_cycle;
    start_time = $realtime;
    polls = 0;
    do begin
      spi_read(ADDR_BIST_STATUS, data);
      if (polls == 0 && data[0] !== 1'b1)
        error($sformatf("BIST_STATUS 0x%04h right after start", data));
      polls++;
    end while (data[0] !== 1'b0 && $realtime - start_time < RUN_LIMIT);
    if (data[0] !== 1'b0)
      error($sformatf("BIST still busy %0.0f ns after start", RUN_LIMIT));
    if (data[3:0] !== 4'b0010)
      error($sformatf("BIST_STATUS 0x%04h at the end of the run", data));
    if (irq !== 1'b1)
      error("irq low after BIST done");
    read_check(ADDR_IRQ_STATUS, 16'h0200, "IRQ_STATUS");

    // signatures
    mismatches = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < 4; k++) begin
        spi_read(ADDR_SIGNATURE + 7'(4 * c + k), data);
        signature[16 * k +: 16] = data;
      end
      $display("bist_sim: channel %0d signature %016h, expected %016h", c, signature, expected);
      if (signature !== expected) begin
        mismatches++;
        error($sformatf("channel %0d signature %016h, expected %016h", c, signature, expected));
      end
    end

    complete = 0;
    for (int m = 0; m < MACROS; m++) begin
      if (sram_reads[m] == ROW_READS * (LAST_ROW + 1) && sram_writes[m] == ROW_WRITES * (LAST_ROW + 1))
        complete++;
      else
        error($sformatf("channel %0d bank %0d saw %0d reads and %0d writes", m / 3, m % 3, sram_reads[m],
                        sram_writes[m]));
    end
    $display("bist_sim: rows 0 to %0d, %0d of %0d macros saw %0d reads and %0d writes", LAST_ROW, complete, MACROS,
             ROW_READS * (LAST_ROW + 1), ROW_WRITES * (LAST_ROW + 1));
    $display("bist_sim: %0d core cycles from the start write to irq, %0d status polls, %0.1f us simulated",
             irq_cycle < 0 ? -1 : irq_cycle - start_cycle, polls, $realtime / 1000.0);
    if (errors == 0)
      $display("BIST_SIM PASSED");
    else
      $display("BIST_SIM FAILED: %0d errors, %0d of %0d signatures wrong", errors, mismatches, CHANNELS);
    $finish;
  end

  initial begin
    #(WATCHDOG);
    error("watchdog expired");
    $display("BIST_SIM FAILED: watchdog at %0.1f us", $realtime / 1000.0);
    $finish;
  end

endmodule
