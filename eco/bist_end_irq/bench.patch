--- a/tb/gavdos_dfr_tb.sv
+++ b/tb/gavdos_dfr_tb.sv
@@ -34,8 +34,13 @@
 
   localparam logic [15:0] CONFIG_RESET = 16'h03E1;
 
-  // ID of release 1.1, which no longer counts frames cut by ALIGN or INPUT_RESET
-  localparam logic [15:0] ID_VALUE = 16'hDF03;
+  // ID of release 2.1, in which an aborted BIST run also sets IRQ_STATUS[9]
+  localparam logic [15:0] ID_VALUE = 16'hDF04;
+
+  // core edges after rise 32 at which a write reaches its register and a BIST_CONTROL write
+  // reaches the controller
+  localparam int WRITE_EDGE = 3;
+  localparam int BIST_EDGE = 4;
 
   typedef struct packed {
     bit strobe;
@@ -105,7 +110,7 @@
   int counter_base [128];
   int discards_at_clear [CHANNELS];
   int overruns_at_clear [CHANNELS];
-  bit bist_done_flag = 1'b0;
+  bit bist_end_flag = 1'b0;
 
   bit input_reset_requested = 1'b0;
   bit channel_reset_requested [CHANNELS];
@@ -258,7 +263,7 @@
     reg_control = 16'h0000;
     reg_frame = 16'h001F;
     reg_irq_enable = 16'h0000;
-    bist_done_flag = 1'b0;
+    bist_end_flag = 1'b0;
     input_reset_requested = 1'b0;
     output_hold = 1'b0;
   endfunction
@@ -402,6 +407,7 @@
   logic [15:0] spi_result = 16'h0000;
   int spi_requests = 0;
   int spi_completed = 0;
+  realtime spi_write_time = 0.0;
 
   initial begin
     logic [31:0] frame;
@@ -429,8 +435,10 @@
         if (i >= 17)
           spi_result[32 - i] = spi_miso;
         @(posedge spi_sclk);
-        if (i == 32 && !spi_request_read)
+        if (i == 32 && !spi_request_read) begin
+          spi_write_time = $realtime;
           write_applied(spi_request_address, spi_request_data);
+        end
         @(negedge spi_sclk);
         if (i == spi_request_cut)
           break;
@@ -533,7 +541,7 @@
             overruns_at_clear[c] = model[c].frames_overrun;
         end
         if (data[9])
-          bist_done_flag = 1'b0;
+          bist_end_flag = 1'b0;
       end
       default:
         if (address == ADDR_INPUT_DROPS || (address >= ADDR_FRAMES_SENT && address < ADDR_SYMBOLS_DISCARDED + 7'd4))
@@ -570,7 +578,7 @@
       bits[1 + c] = model[c].frames_discarded > discards_at_clear[c];
       bits[5 + c] = model[c].frames_overrun > overruns_at_clear[c];
     end
-    bits[9] = bist_done_flag;
+    bits[9] = bist_end_flag;
     return bits;
   endfunction
 
@@ -1871,10 +1879,194 @@
     check_counters();
   endtask
 
+  // BIST runs timed against the core clock
+
+  // the write reaches the controller in cycle offset + rows * (L + 1) from the first opening
+  // cycle of a bank, where bank 3 stands for the drain
+  typedef struct {
+    int bank;
+    int offset;
+    int rows;
+    logic [15:0] write;
+    bit done;
+    string name;
+  } bist_meeting_t;
+
+  int irq_rises = 0;
+  realtime irq_rise_time = 0.0;
+
+  always @(posedge irq) begin
+    irq_rises++;
+    irq_rise_time = $realtime;
+  end
+
+  // edge 1 is the first core_clk rise after t
+  function automatic realtime core_edge(realtime t, int n);
+    return core_rise_after(t) + real'(n - 1) * core_period;
+  endfunction
+
+  function automatic int cycles_between(realtime from, realtime to);
+    return int'($floor((to - from) / core_period + 0.5));
+  endfunction
+
+  // rise 32 of a start, after room for one more write, and of a later write whose edge
+  // `stage` comes `apart` core cycles after busy rises. both are kept clear of a core edge,
+  // and 36 SCLK periods apart at least, because one transfer must end before the next begins.
+  // writes n SCLK periods apart meet only two neighbouring values of apart, so the caller
+  // also varies the run length
+  function automatic void plan_writes(input int apart, input int stage, output realtime first,
+                                      output realtime second);
+    realtime base;
+    int closest;
+    base = sclk_rise_time + 70.0 * SPI_PERIOD;
+    closest = int'(real'(apart) * core_period / SPI_PERIOD);
+    for (int j = 0; j < 25; j++) begin
+      first = base + real'(j) * SPI_PERIOD;
+      if (!clear_of_core_rise(first))
+        continue;
+      for (int n = closest - 2; n <= closest + 2; n++) begin
+        if (n < 36)
+          continue;
+        second = first + real'(n) * SPI_PERIOD;
+        if (clear_of_core_rise(second) &&
+            cycles_between(core_edge(first, BIST_EDGE), core_edge(second, stage)) == apart)
+          return;
+      end
+    end
+    first = -1.0;
+  endfunction
+
+  task automatic spi_write_at(input realtime rise_32, input logic [6:0] address, input logic [15:0] data);
+    wait_until(rise_32 - 31.5 * SPI_PERIOD - 30.0);
+    spi_write(address, data);
+    if (spi_write_time < rise_32 - 1.0 || spi_write_time > rise_32 + 1.0)
+      error($sformatf("write to 0x%02h planned at %0.1f ns reached rise 32 at %0.1f ns", address, rise_32,
+                      spi_write_time));
+  endtask
+
+  task automatic wait_irq(input int rises, input string what);
+    realtime give_up;
+    give_up = $realtime + 100_000.0;
+    while (irq_rises == rises && $realtime < give_up)
+      @(posedge core_clk);
+    if (irq_rises == rises)
+      error($sformatf("irq never rose %s", what));
+  endtask
+
+  task automatic check_signature(input int ch, input int last_row, input int reads, input string when);
+    logic [63:0] signature;
+    signature = bist_signature(last_row, reads);
+    for (int k = 0; k < 4; k++)
+      read_check(ADDR_SIGNATURE + 7'(4 * ch + k), signature[16 * k +: 16],
+                 $sformatf("BIST_SIGNATURE[%0d][%0d] %s", ch, k, when));
+  endtask
+
+  // a run with a BIST_CONTROL write that reaches the controller in a chosen cycle of the run
+  task automatic bist_meeting(input bist_meeting_t meeting, input int ch);
+    realtime start_rise;
+    realtime write_rise;
+    realtime busy_edge;
+    int last_row;
+    int cycle;
+    int rises;
+    int end_cycle;
+    string when;
+    when = $sformatf("after a write in the %s", meeting.name);
+    start_rise = -1.0;
+    for (last_row = 35; last_row < 100 && start_rise < 0.0; last_row++) begin
+      cycle = bist_bank_cycle(last_row, meeting.bank) + meeting.offset + meeting.rows * (last_row + 1);
+      plan_writes(cycle + 1, BIST_EDGE, start_rise, write_rise);
+    end
+    last_row--;
+    if (start_rise < 0.0) begin
+      error($sformatf("no SPI timing meets the %s", meeting.name));
+      return;
+    end
+    spi_write(ADDR_BIST_LAST, 16'(last_row));
+    rises = irq_rises;
+    spi_write_at(start_rise, ADDR_BIST_CONTROL, 16'h0001);
+    spi_write_at(write_rise, ADDR_BIST_CONTROL, meeting.write);
+    busy_edge = core_edge(start_rise, BIST_EDGE);
+    wait_irq(rises, when);
+
+    // busy falls two cycles before irq rises
+    if (irq_rises > rises) begin
+      end_cycle = cycles_between(busy_edge, irq_rise_time) - 2;
+      if (meeting.done && end_cycle != bist_busy_cycles(last_row))
+        error($sformatf("busy fell %0d cycles after it rose %s, not %0d", end_cycle, when,
+                        bist_busy_cycles(last_row)));
+      if (!meeting.done && (end_cycle < cycle + 3 || end_cycle > cycle + 5))
+        error($sformatf("busy fell %0d cycles after it rose %s in cycle %0d", end_cycle, when, cycle));
+    end
+
+    read_check(ADDR_BIST_STATUS, meeting.done ? 16'h0002 : {12'h000, meeting.write[0], 3'b100},
+               $sformatf("BIST_STATUS %s", when));
+    bist_end_flag = 1'b1;
+    check_interrupts(when);
+    check_signature(ch, last_row, meeting.done ? -1 : bist_reads(last_row, cycle), when);
+    spi_write(ADDR_IRQ_STATUS, 16'h0200);
+    check_interrupts($sformatf("cleared %s", when));
+    if (irq_rises != rises + 1)
+      error($sformatf("irq rose %0d times %s", irq_rises - rises, when));
+  endtask
+
+  // a completed run whose end sets IRQ_STATUS[9] offset cycles after the write that clears it
+  // the bit is set at the edge after busy falls, and an end in the cycle of the clearing write
+  // leaves it set
+  task automatic bist_clear_meeting(input int offset);
+    realtime start_rise;
+    realtime clear_rise;
+    realtime busy_edge;
+    int last_row;
+    int rises;
+    string when;
+    when = offset == 0 ? "with the run ending in the cycle of the clearing write" :
+           $sformatf("with the run ending a cycle %s the clearing write", offset < 0 ? "before" : "after");
+    start_rise = -1.0;
+    for (last_row = 12; last_row < 80 && start_rise < 0.0; last_row++)
+      plan_writes(bist_busy_cycles(last_row) + 1 - offset, WRITE_EDGE, start_rise, clear_rise);
+    last_row--;
+    if (start_rise < 0.0) begin
+      error($sformatf("no SPI timing meets the end of a run %s", when));
+      return;
+    end
+    spi_write(ADDR_BIST_LAST, 16'(last_row));
+    rises = irq_rises;
+    spi_write_at(start_rise, ADDR_BIST_CONTROL, 16'h0001);
+    spi_write_at(clear_rise, ADDR_IRQ_STATUS, 16'h0200);
+    busy_edge = core_edge(start_rise, BIST_EDGE);
+    wait_until(busy_edge + real'(bist_busy_cycles(last_row) + 8) * core_period);
+    bist_end_flag = offset >= 0;
+    read_check(ADDR_BIST_STATUS, 16'h0002, $sformatf("BIST_STATUS %s", when));
+    check_interrupts(when);
+    if (irq_rises != rises + 1)
+      error($sformatf("irq rose %0d times %s", irq_rises - rises, when));
+    else if (cycles_between(busy_edge, irq_rise_time) != bist_busy_cycles(last_row) + 2)
+      error($sformatf("irq rose %0d cycles after busy %s", cycles_between(busy_edge, irq_rise_time), when));
+    if (bist_end_flag) begin
+      spi_write(ADDR_IRQ_STATUS, 16'h0200);
+      check_interrupts($sformatf("cleared %s", when));
+    end
+  endtask
+
   task automatic run_bist();
     logic [15:0] data;
     logic [63:0] signature;
     int last_rows [2] = '{15, 15};
+    int rises;
+    bist_meeting_t meetings [12] = '{
+      '{0, 2, 10, 16'h0002, 1'b0, "closing cycle of bank 0"},
+      '{1, 0, 0, 16'h0002, 1'b0, "first opening cycle of bank 1"},
+      '{1, 1, 0, 16'h0002, 1'b0, "second opening cycle of bank 1"},
+      '{1, 2, 0, 16'h0002, 1'b0, "first march cycle of bank 1"},
+      '{1, 24, 1, 16'h0002, 1'b0, "read of element 1 in bank 1"},
+      '{1, 25, 1, 16'h0002, 1'b0, "write of element 1 in bank 1"},
+      '{1, 8, 7, 16'h0002, 1'b0, "read of element 4 in bank 1"},
+      '{2, 7, 9, 16'h0003, 1'b0, "read of element 5 in bank 2, with start and abort together"},
+      '{2, 2, 10, 16'h0002, 1'b0, "closing cycle of bank 2"},
+      '{3, 0, 0, 16'h0002, 1'b1, "first drain cycle"},
+      '{3, 2, 0, 16'h0002, 1'b1, "last drain cycle, in which the run completes"},
+      '{3, 3, 0, 16'h0002, 1'b1, "first idle cycle after the run"}};
     boot();
     set_frame(1);
     spi_write(ADDR_IRQ_ENABLE, 16'h0200);
@@ -1884,17 +2076,22 @@
     input_enabled = 1'b1;
 
     // refused while the channels run
+    rises = irq_rises;
     spi_write(ADDR_BIST_LAST, 16'h000F);
     spi_write(ADDR_BIST_CONTROL, 16'h0001);
     spi_read(ADDR_BIST_STATUS, data);
     if (data[3:0] !== 4'b1000)
       error($sformatf("BIST_STATUS 0x%04h after a start with the channels running", data));
+    check_interrupts("after a refused start");
+    if (irq_rises != rises)
+      error("irq rose after a refused start");
     wait_drained(200_000.0, "bist traffic");
 
     spi_write(ADDR_CONTROL, 16'h001E);
     wait_status(16'h001E, 16'h001E, 20_000.0, "every channel in reset");
     for (int run = 0; run < 2; run++) begin
       spi_write(ADDR_BIST_LAST, 16'(last_rows[run]));
+      rises = irq_rises;
       spi_write(ADDR_BIST_CONTROL, 16'h0001);
       spi_read(ADDR_BIST_STATUS, data);
       if (data[0] !== 1'b1)
@@ -1904,12 +2101,14 @@
       while (data[0] === 1'b1 && $realtime < 2_000_000.0);
       if (data[1:0] !== 2'b10)
         error($sformatf("BIST_STATUS 0x%04h at the end of a run", data));
-      bist_done_flag = 1'b1;
+      bist_end_flag = 1'b1;
       read_check(ADDR_IRQ_STATUS, expected_irq_status(), "IRQ_STATUS after BIST");
       if (irq !== 1'b1)
         error("irq low after BIST done");
       spi_write(ADDR_IRQ_STATUS, 16'h0200);
       read_check(ADDR_IRQ_STATUS, 16'h0000, "IRQ_STATUS after clearing BIST done");
+      if (irq_rises != rises + 1)
+        error($sformatf("irq rose %0d times in a completed run", irq_rises - rises));
       signature = bist_signature(last_rows[run]);
       for (int c = 0; c < CHANNELS; c++)
         for (int k = 0; k < 4; k++)
@@ -1921,20 +2120,95 @@
         spi_read(ADDR_STATUS, data);
         if (data[10] !== 1'b1)
           error($sformatf("STATUS 0x%04h while BIST runs", data));
+        rises = irq_rises;
         spi_write(ADDR_BIST_CONTROL, 16'h0002);
         spi_read(ADDR_BIST_STATUS, data);
         if (data[0] !== 1'b0 || data[2] !== 1'b1)
           error($sformatf("BIST_STATUS 0x%04h after abort", data));
         read_check(ADDR_STATUS, 16'h001E, "STATUS after abort");
+        bist_end_flag = 1'b1;
+        check_interrupts("after abort");
+        spi_write(ADDR_IRQ_STATUS, 16'h0200);
+        check_interrupts("after clearing the aborted run");
+        if (irq_rises != rises + 1)
+          error($sformatf("irq rose %0d times in an aborted run", irq_rises - rises));
       end
     end
 
+    // abort while idle
+    rises = irq_rises;
+    spi_write(ADDR_BIST_CONTROL, 16'h0002);
+    read_check(ADDR_BIST_STATUS, 16'h0002, "BIST_STATUS after an abort while idle");
+    check_interrupts("after an abort while idle");
+
+    // start and abort together on an idle controller, with the interrupt disabled
+    spi_write(ADDR_IRQ_ENABLE, 16'h0000);
+    spi_write(ADDR_BIST_LAST, 16'h0007);
+    spi_write(ADDR_BIST_CONTROL, 16'h0003);
+    read_check(ADDR_BIST_STATUS, 16'h0001, "BIST_STATUS after start and abort while idle");
+    do
+      spi_read(ADDR_BIST_STATUS, data);
+    while (data[0] === 1'b1 && $realtime < 2_000_000.0);
+    if (data !== 16'h0002)
+      error($sformatf("BIST_STATUS 0x%04h at the end of a run started with an abort", data));
+    bist_end_flag = 1'b1;
+    check_interrupts("at the end of a run with the interrupt disabled");
+    check_signature(0, 7, -1, "after a run started with an abort");
+    if (irq_rises != rises)
+      error("irq rose with its enable clear");
+    spi_write(ADDR_IRQ_ENABLE, 16'h0200);
+    check_interrupts("once the interrupt is enabled");
+    spi_write(ADDR_IRQ_STATUS, 16'h0200);
+    check_interrupts("after clearing the run started with an abort");
+    if (irq_rises != rises + 1)
+      error($sformatf("irq rose %0d times for one run", irq_rises - rises));
+
+    // start refused during a run
+    spi_write(ADDR_BIST_LAST, 16'h001F);
+    rises = irq_rises;
+    spi_write(ADDR_BIST_CONTROL, 16'h0001);
+    spi_write(ADDR_BIST_CONTROL, 16'h0001);
+    read_check(ADDR_BIST_STATUS, 16'h0009, "BIST_STATUS after a start during a run");
+    wait_irq(rises, "after a start refused during a run");
+    read_check(ADDR_BIST_STATUS, 16'h000A, "BIST_STATUS at the end of a run with a refused start");
+    bist_end_flag = 1'b1;
+    check_interrupts("at the end of a run with a refused start");
+    check_signature(1, 31, -1, "after a run with a refused start");
+    spi_write(ADDR_IRQ_STATUS, 16'h0200);
+    check_interrupts("after clearing the run with a refused start");
+    if (irq_rises != rises + 1)
+      error($sformatf("irq rose %0d times in a run with a refused start", irq_rises - rises));
+
+    // BIST_CONTROL writes that reach the controller in chosen cycles of a run
+    // bank 0 opens too early for a second write, so the opening cycles are met on bank 1
+    foreach (meetings[i]) begin
+      bist_meeting(meetings[i], i % CHANNELS);
+      if (!meetings[i].done) begin
+        spi_write(ADDR_BIST_CONTROL, 16'h0002);
+        read_check(ADDR_BIST_STATUS, meetings[i].write[0] ? 16'h000C : 16'h0004,
+                   $sformatf("BIST_STATUS after an abort while idle, %s", meetings[i].name));
+        check_interrupts($sformatf("after an abort while idle, %s", meetings[i].name));
+      end
+    end
+
+    // end of a run next to the write that clears IRQ_STATUS[9]
+    for (int offset = -1; offset <= 1; offset++)
+      bist_clear_meeting(offset);
+
     // the datapath works again after the test
     spi_write(ADDR_CONTROL, 16'h0000);
     for (int ch = 0; ch < CHANNELS; ch++)
       source.push_stream(ch, 2);
     wait_drained(200_000.0, "traffic after BIST");
     check_counters();
+
+    // start refused after a completed run
+    rises = irq_rises;
+    spi_write(ADDR_BIST_CONTROL, 16'h0001);
+    read_check(ADDR_BIST_STATUS, 16'h000A, "BIST_STATUS after a start with the channels running");
+    check_interrupts("after a start refused after a completed run");
+    if (irq_rises != rises)
+      error("irq rose after a start refused after a completed run");
   endtask
 
   initial begin
