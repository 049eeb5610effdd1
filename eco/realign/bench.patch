--- a/tb/gavdos_dfr_tb.sv
+++ b/tb/gavdos_dfr_tb.sv
@@ -11,6 +11,8 @@
   localparam realtime WATCHDOG_NS = 8_000_000.0;
   localparam int MAX_ERRORS = 25;
   localparam int MARGIN_CYCLES = 80;
+  localparam realtime EDGE_MARGIN = 1.5;
+  localparam realtime HOLD_NS = 1_000_000.0;
 
   localparam logic [6:0] ADDR_ID = 7'h00;
   localparam logic [6:0] ADDR_CONTROL = 7'h01;
@@ -32,11 +34,24 @@
 
   localparam logic [15:0] CONFIG_RESET = 16'h03E1;
 
+  // ID of release 1.1, which no longer counts frames cut by ALIGN or INPUT_RESET
+  localparam logic [15:0] ID_VALUE = 16'hDF02;
+
   typedef struct packed {
     bit strobe;
     logic [20:0] data;
   } input_symbol_t;
 
+  // symbol that meets a cut, in frames of three intervals
+  typedef enum {
+    LONG_LAST,
+    LATE_STROBE,
+    MISSING_STROBE,
+    SHORT_INTERVAL,
+    STROBE_ON_TIME,
+    NO_STROBE
+  } meeting_t;
+
   // pins
 
   logic core_clk = 1'b0;
@@ -81,10 +96,12 @@
   string test_name = "";
   realtime core_period = 9.765625;
   longint core_cycle = 0;
+  realtime core_rise_time = 0.0;
 
   logic [15:0] reg_control = 16'h0000;
   logic [15:0] reg_frame = 16'h001F;
   logic [15:0] reg_config [CHANNELS];
+  logic [15:0] reg_irq_enable = 16'h0000;
   int counter_base [128];
   int discards_at_clear [CHANNELS];
   int overruns_at_clear [CHANNELS];
@@ -96,6 +113,8 @@
   bit output_hold = 1'b0;
   realtime output_hold_time = 0.0;
   int strobes_in_input_reset = 0;
+  bit irq_quiet = 1'b0;
+  bit [CHANNELS-1:0] align_given = '0;
 
   // input side
   class symbol_source;
@@ -156,6 +175,8 @@
   symbol_source source;
   int pattern [$];
   int slot = 0;
+  int slot_sample_index = 0;
+  realtime slot_sample_time = 0.0;
   bit input_enabled = 1'b0;
   int sent_count [CHANNELS];
   realtime pause_start [CHANNELS];
@@ -236,6 +257,7 @@
       counter_base[a] = 0;
     reg_control = 16'h0000;
     reg_frame = 16'h001F;
+    reg_irq_enable = 16'h0000;
     bist_done_flag = 1'b0;
     input_reset_requested = 1'b0;
     output_hold = 1'b0;
@@ -275,6 +297,7 @@
 
   always @(posedge core_clk) begin
     core_cycle <= core_cycle + 1;
+    core_rise_time = $realtime;
     for (int ch = 0; ch < CHANNELS; ch++)
       if (!channel_reset_requested[ch])
         model[ch].tick(core_cycle);
@@ -326,6 +349,8 @@
     ch = -1;
     if (pattern.size() > 0) begin
       ch = pattern[slot % pattern.size()];
+      slot_sample_index = slot;
+      slot_sample_time = sample_time;
       slot++;
     end
     send = input_enabled && ch >= 0;
@@ -488,14 +513,18 @@
       end
       ADDR_FRAME:
         reg_frame = {11'h000, data[4:0]};
-      ADDR_ALIGN:
+      ADDR_ALIGN: begin
         for (int c = 0; c < CHANNELS; c++)
-          if (data[c])
+          if (data[c] && !align_given[c])
             model[c].unalign();
+        align_given = '0;
+      end
       ADDR_CONFIG, ADDR_CONFIG + 7'd1, ADDR_CONFIG + 7'd2, ADDR_CONFIG + 7'd3: begin
         ch = int'(address - ADDR_CONFIG);
         reg_config[ch] = {5'h00, data[10:0]};
       end
+      ADDR_IRQ_ENABLE:
+        reg_irq_enable = {6'h00, data[9:0]};
       ADDR_IRQ_STATUS: begin
         for (int c = 0; c < CHANNELS; c++) begin
           if (data[1 + c])
@@ -565,6 +594,26 @@
     end
   endtask
 
+  task automatic check_interrupts(input string when);
+    logic [15:0] expected;
+    expected = expected_irq_status();
+    read_check(ADDR_IRQ_STATUS, expected, $sformatf("IRQ_STATUS %s", when));
+    if (irq !== |(expected & reg_irq_enable))
+      error($sformatf("irq %b %s, with IRQ_STATUS 0x%04h and IRQ_ENABLE 0x%04h", irq, when, expected, reg_irq_enable));
+  endtask
+
+  // counters that traffic does not move while the checks run
+  task automatic check_discards(input string when);
+    for (int c = 0; c < CHANNELS; c++)
+      read_check(ADDR_FRAMES_DISCARDED + 7'(c), expected_counter(ADDR_FRAMES_DISCARDED + 7'(c)),
+                 $sformatf("FRAMES_DISCARDED[%0d] %s", c, when));
+    check_interrupts(when);
+  endtask
+
+  always @(posedge irq)
+    if (irq_quiet)
+      error("irq rose with no interrupt due");
+
   task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input realtime limit, input string what);
     logic [15:0] data;
     realtime give_up;
@@ -580,6 +629,125 @@
     end
   endtask
 
+  // write landing next to a symbol
+
+  function automatic realtime core_rise_after(realtime t);
+    return core_rise_time + core_period * $floor((t - core_rise_time) / core_period + 1.0);
+  endfunction
+
+  function automatic bit clear_of_core_rise(realtime t);
+    realtime next;
+    next = core_rise_after(t);
+    return next - t >= EDGE_MARGIN && t - (next - core_period) >= EDGE_MARGIN;
+  endfunction
+
+  function automatic void hold_channel(int ch);
+    pause_start[ch] = $realtime;
+    pause_end[ch] = $realtime + HOLD_NS;
+  endfunction
+
+  // holds each channel of the mask once it has sent symbol target - 2
+  task automatic hold_before(input int target [CHANNELS], input bit [CHANNELS-1:0] mask);
+    bit [CHANNELS-1:0] held;
+    held = '0;
+    while (held != mask) begin
+      @(posedge core_clk);
+      for (int ch = 0; ch < CHANNELS; ch++)
+        if (mask[ch] && !held[ch] && sent_count[ch] >= target[ch] - 2) begin
+          hold_channel(ch);
+          held[ch] = 1'b1;
+        end
+    end
+  endtask
+
+  // a write and a symbol reach the frame state in the same cycle when SCLK rise 32 and the
+  // dmd_clk rise that writes the symbol into the input FIFO fall in one core period, because
+  // each then passes a two-flop synchronizer and one register.
+  // the channel is held before symbol target - 1, and that symbol and the target are sent in
+  // two slots of the channel chosen so that the target reaches the frame state offset cycles
+  // after the write (0 or -1)
+  task automatic write_at_symbol(input int ch, input int target, input int offset, input logic [6:0] address,
+                                 input logic [15:0] data, input bit [3:0] pause_mask, input bit hold_after);
+    int spacing;
+    int found;
+    realtime fifo_write;
+    realtime write_edge;
+    realtime rise_32;
+    realtime start;
+    spacing = pattern.size();
+    found = -1;
+    for (int j = slot_sample_index + 2 * spacing; j < slot_sample_index + 4000 && found < 0; j++) begin
+      if (pattern[j % spacing] != ch)
+        continue;
+      fifo_write = slot_sample_time + real'(j - slot_sample_index + 1) * DMD_PERIOD;
+      write_edge = core_rise_after(fifo_write) - real'(offset) * core_period;
+      rise_32 = sclk_rise_time + SPI_PERIOD * $ceil((write_edge - core_period - sclk_rise_time) / SPI_PERIOD);
+      start = rise_32 - 31.5 * SPI_PERIOD;
+      if (rise_32 < write_edge && clear_of_core_rise(fifo_write) && clear_of_core_rise(rise_32) &&
+          start - 30.0 > $realtime + 10.0)
+        found = j;
+    end
+    if (found < 0) begin
+      error($sformatf("no slot of channel %0d meets an SPI write", ch));
+      return;
+    end
+
+    pause_end[ch] = slot_sample_time + real'(found - spacing - slot_sample_index) * DMD_PERIOD - 1.0;
+    wait_until(start - 30.0);
+    fork
+      spi_write(address, data, pause_mask);
+      begin
+        wait_sent(ch, target - 1);
+        // the model takes a write at rise 32, after the target, so a write in the target's own
+        // cycle is given to it here
+        if (offset == 0) begin
+          model[ch].unalign_with_symbol(source.queue[ch][0].strobe);
+          align_given[ch] = address == ADDR_ALIGN;
+        end
+        if (hold_after) begin
+          wait_sent(ch, target);
+          hold_channel(ch);
+        end
+      end
+    join
+  endtask
+
+  // pushes the symbols up to the target of a meeting and a whole frame after them, and returns
+  // the target's index
+  function automatic int push_meeting(int ch, meeting_t kind);
+    int target;
+    target = sent_count[ch] + source.queue[ch].size();
+    source.push_interval(ch, CODES, 0, 0);
+    case (kind)
+      LONG_LAST: begin
+        source.push_interval(ch, CODES, 0, 1);
+        source.push_interval(ch, CODES + 1, 0, 2);
+        target = target + 3 * CODES + 1;
+      end
+      LATE_STROBE: begin
+        source.push_interval(ch, 5, 0, 1);
+        target = target + CODES + 6;
+      end
+      MISSING_STROBE: begin
+        source.push_interval(ch, CODES, -1, 1);
+        target = target + CODES + 1;
+      end
+      SHORT_INTERVAL: begin
+        source.push_interval(ch, 100, 0, 1);
+        target = target + CODES + 101;
+      end
+      STROBE_ON_TIME:
+        target = target + CODES + 1;
+      default: begin
+        source.push_interval(ch, CODES, 0, 1);
+        target = target + CODES + 51;
+      end
+    endcase
+    for (int t = 0; t < 3; t++)
+      source.push_interval(ch, CODES, 0, t);
+    return target;
+  endfunction
+
   task automatic set_frame(input int intervals);
     spi_write(ADDR_FRAME, 16'(intervals - 1), 4'h0, 4'hF);
   endtask
@@ -952,6 +1120,9 @@
   endtask
 
   task automatic run_framing();
+    int target [CHANNELS];
+    meeting_t meetings [2][CHANNELS] = '{'{LONG_LAST, LONG_LAST, LATE_STROBE, MISSING_STROBE},
+                                          '{SHORT_INTERVAL, STROBE_ON_TIME, NO_STROBE, LONG_LAST}};
     boot();
     spi_write(ADDR_IRQ_ENABLE, 16'h001E);
     set_frame(3);
@@ -1028,6 +1199,51 @@
       error("irq high with only a cleared interrupt enabled");
     spi_write(ADDR_IRQ_STATUS, 16'h001C);
     read_check(ADDR_IRQ_STATUS, 16'h0000, "IRQ_STATUS after clearing");
+
+    // ALIGN in the cycle of a symbol
+    // the long last intervals meet no cut, because no frame is filling while a completed one
+    // waits. channel 0 takes its extra symbol a cycle before ALIGN, which then acts while a
+    // discard is owed, and channel 1 in the cycle of ALIGN, so the two differing outcomes
+    // also show where the writes land
+    spi_write(ADDR_IRQ_ENABLE, 16'h001E);
+    for (int round = 0; round < 2; round++) begin
+      for (int ch = 0; ch < CHANNELS - round; ch++)
+        target[ch] = push_meeting(ch, meetings[round][ch]);
+      hold_before(target, round == 0 ? 4'hF : 4'h7);
+      for (int ch = 0; ch < CHANNELS - round; ch++)
+        write_at_symbol(ch, target[ch], round == 0 && ch == 0 ? -1 : 0, ADDR_ALIGN, 16'(1 << ch), 4'h0, 1'b0);
+      wait_drained(1_000_000.0, $sformatf("framing with ALIGN, round %0d", round));
+    end
+
+    // ALIGN in the cycle of a strobe on time while the drain is held
+    // the cut frame's region is still taken when the strobe starts a frame, which overruns
+    spi_write(ADDR_IRQ_ENABLE, 16'h011E);
+    for (int t = 0; t < 3; t++)
+      source.push_interval(3, CODES, 0, t);
+    target[3] = push_meeting(3, STROBE_ON_TIME);
+    for (int t = 0; t < 3; t++)
+      source.push_interval(3, CODES, 0, t);
+    spi_write(ADDR_CONTROL, 16'h0020);
+    wait_status(16'h0020, 16'h0020, 50_000.0, "OUTPUT_RESET effective");
+    hold_before(target, 4'h8);
+    write_at_symbol(3, target[3], 0, ADDR_ALIGN, 16'h0008, 4'h0, 1'b0);
+    if (model[3].frames_overrun != 1)
+      error("channel 3: the test meant the frame started in the cycle of ALIGN to overrun");
+    check_interrupts("after ALIGN met a strobe with no region free");
+    spi_write(ADDR_CONTROL, 16'h0000);
+    check_resets_clear("right after OUTPUT_RESET ends");
+    wait_drained(1_000_000.0, "framing with ALIGN and the drain held");
+
+    expect_model(0, 6, 5, 0, 5);
+    expect_model(1, 6, 3, 0, 7);
+    expect_model(2, 6, 3, 0, 85);
+    expect_model(3, 6, 4, 1, 136);
+    for (int ch = 0; ch < CHANNELS; ch++)
+      if (model[ch].frames_cut != int'(ch > 0))
+        error($sformatf("channel %0d: the test meant ALIGN to cut %0d frames without a count, the model cut %0d", ch,
+                        int'(ch > 0), model[ch].frames_cut));
+    check_counters();
+    check_interrupts("after ALIGN met symbols");
   endtask
 
   task automatic run_overrun_config();
@@ -1125,7 +1341,7 @@
     set_frame(2);
     for (int ch = 0; ch < CHANNELS; ch++)
       set_channel(ch, 4, 2, ch[0]);
-    read_check(ADDR_ID, 16'hDF01, "ID");
+    read_check(ADDR_ID, ID_VALUE, "ID");
     read_check(ADDR_FRAME, 16'h0001, "FRAME");
     read_check(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after reset");
     read_check(ADDR_BIST_LAST, 16'h03FF, "BIST_LAST_ADDR after reset");
@@ -1137,12 +1353,21 @@
   endtask
 
   task automatic run_reset_input();
+    int target;
+    int other;
+    int cuts [CHANNELS];
+    int ready;
+    int frames [CHANNELS] = '{16, 16, 17, 17};
+    meeting_t meetings [3] = '{LONG_LAST, LONG_LAST, LATE_STROBE};
+    int offsets [3] = '{0, -1, 0};
     boot();
     set_frame(3);
     set_channel(0, 2, 3, 1'b0);
     set_channel(1, 2, 3, 1'b1);
     set_channel(2, 4, 2, 1'b0);
     set_channel(3, 2, 3, 1'b0);
+    spi_write(ADDR_IRQ_ENABLE, 16'h01FE);
+    irq_quiet = 1'b1;
     pattern = '{0, 1, 2, 3, -1};
     source.stream_intervals = 3;
     for (int ch = 0; ch < CHANNELS; ch++) begin
@@ -1162,6 +1387,7 @@
     check_resets_clear("right after INPUT_RESET ends");
     if (strobes_in_input_reset != CHANNELS)
       error($sformatf("the test meant %0d strobes to fall in INPUT_RESET, %0d did", CHANNELS, strobes_in_input_reset));
+    check_discards("after INPUT_RESET in mid-frame");
 
     // realign channels 0 to 2 during the last interval of the fourth frame, channel 3 one frame later
     wait_sent(2, 11 * CODES + 10);
@@ -1169,14 +1395,122 @@
     read_check(ADDR_ALIGN, 16'h0000, "ALIGN");
     for (int ch = 0; ch < 3; ch++)
       model[ch].phase_check = 1'b1;
+    check_discards("after ALIGN of channels 0 to 2");
     wait_sent(3, 14 * CODES + 10);
     spi_write(ADDR_ALIGN, 16'h0008, 4'h8);
     model[3].phase_check = 1'b1;
+    check_discards("after ALIGN of channel 3");
     wait_drained(1_000_000.0, "reset_input");
-    for (int ch = 0; ch < 3; ch++)
-      expect_model(ch, 6, 2, 0, model[ch].symbols_discarded);
-    expect_model(3, 6, 2, 0, model[3].symbols_discarded);
+
+    // the frames cut by INPUT_RESET and ALIGN are no longer counted from release 1.1
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      expect_model(ch, 6, 0, 0, model[ch].symbols_discarded);
+      if (model[ch].frames_cut != 2)
+        error($sformatf("channel %0d: the test meant two frames to be cut, the model cut %0d", ch,
+                        model[ch].frames_cut));
+    end
+    check_counters();
+    check_interrupts("after the realignments");
+
+    // INPUT_RESET while a completed frame of channel 1 waits for confirmation
+    // its extra symbol is held past the reset, which outlasts the confirmation time-out, so
+    // the frame is sent and the symbol is dropped as unaligned
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      source.push_stream(ch, 3);
+      if (ch == 1)
+        target = push_meeting(ch, LONG_LAST);
+      else
+        source.push_stream(ch, 6);
+    end
+    wait_sent(1, target - 1);
+    hold_channel(1);
+    ready = model[1].frames_ready;
+    spi_write(ADDR_CONTROL, 16'h0001, 4'b1101);
+    for (int ch = 0; ch < CHANNELS; ch++)
+      model[ch].phase_check = ch == 1;
+    wait_status(16'h0001, 16'h0001, 20_000.0, "INPUT_RESET effective");
+    check_discards("in INPUT_RESET with a frame of channel 1 waiting");
+    if (model[1].frames_ready != ready + 1)
+      error("channel 1: the test meant the waiting frame to be confirmed in INPUT_RESET");
+    spi_write(ADDR_CONTROL, 16'h0000, 4'b1101, 4'h0, 300.0);
+    pause_end[1] = $realtime;
+    check_resets_clear("right after INPUT_RESET ends");
+
+    // INPUT_RESET set and cleared at once, a cycle after the last symbol of a frame of channel 1
+    // the reset is shorter than the confirmation time-out, so the first symbol after it, which
+    // has no strobe, finds the frame waiting and makes its last interval long
+    target = push_meeting(1, LONG_LAST) - 1;
+    for (int ch = 0; ch < CHANNELS; ch++)
+      if (ch != 1)
+        source.push_stream(ch, 6);
+    wait_sent(1, target - 2);
+    hold_channel(1);
+    irq_quiet = 1'b0;
+    write_at_symbol(1, target, -1, ADDR_CONTROL, 16'h0001, 4'b1101, 1'b1);
+    spi_write(ADDR_CONTROL, 16'h0000, 4'b1101, 4'h0, 300.0);
+    pause_end[1] = $realtime;
+    check_resets_clear("right after a short INPUT_RESET ends");
+    check_discards("after a short INPUT_RESET with a frame of channel 1 waiting");
+    spi_write(ADDR_IRQ_STATUS, 16'h0004);
+    check_interrupts("after clearing bit 2");
+    irq_quiet = 1'b1;
+
+    // INPUT_RESET next to a symbol of channel 1
+    // the extra symbol of a long last interval comes in the first cycle of the reset, then a
+    // cycle before it, where the reset acts while the second discard of that cycle is owed. a
+    // late strobe in the first cycle then counts the cut frame once and starts a frame that
+    // the reset cuts a cycle later. the symbol after each is held past the reset
+    foreach (meetings[i]) begin
+      target = push_meeting(1, meetings[i]);
+      for (int ch = 0; ch < CHANNELS; ch++)
+        if (ch != 1)
+          source.push_stream(ch, 6);
+      wait_sent(1, target - 2);
+      hold_channel(1);
+      irq_quiet = 1'b0;
+      write_at_symbol(1, target, offsets[i], ADDR_CONTROL, 16'h0001, 4'b1101, 1'b1);
+      wait_status(16'h0001, 16'h0001, 20_000.0, "INPUT_RESET effective");
+      spi_write(ADDR_CONTROL, 16'h0000, 4'b1101, 4'h0, 300.0);
+      pause_end[1] = $realtime;
+      check_resets_clear("right after INPUT_RESET ends");
+      check_discards($sformatf("after INPUT_RESET met symbol %0d of channel 1", target));
+      spi_write(ADDR_IRQ_STATUS, 16'h0004);
+      check_interrupts("after clearing bit 2");
+      irq_quiet = 1'b1;
+    end
+    model[1].phase_check = 1'b0;
+
+    // ALIGN on each channel in mid-frame while another channel drains
+    // the write starts early in an interval, so that it lands well clear of a strobe
+    for (int ch = 0; ch < CHANNELS; ch++)
+      source.push_stream(ch, 12);
+    for (int ch = 0; ch < CHANNELS; ch++) begin
+      for (int c = 0; c < CHANNELS; c++)
+        cuts[c] = model[c].frames_cut;
+      other = -1;
+      while (other < 0) begin
+        @(posedge core_clk);
+        if (model[ch].filling && model[ch].code >= 8 && model[ch].code <= 80)
+          for (int c = 0; c < CHANNELS; c++)
+            if (c != ch && model[c].expected.size() >= 16)
+              other = c;
+      end
+      spi_write(ADDR_ALIGN, 16'(1 << ch), 4'(1 << ch));
+      model[ch].phase_check = 1'b0;
+      if (!model[other].has_ready())
+        error($sformatf("channel %0d: the test meant it to drain across the ALIGN of channel %0d", other, ch));
+      for (int c = 0; c < CHANNELS; c++)
+        if (model[c].frames_cut != cuts[c] + (c == ch))
+          error($sformatf("channel %0d: the test meant ALIGN of channel %0d to cut a frame of that channel only", c, ch));
+      read_check(ADDR_FRAMES_DISCARDED + 7'(ch), expected_counter(ADDR_FRAMES_DISCARDED + 7'(ch)),
+                 $sformatf("FRAMES_DISCARDED[%0d] after its ALIGN", ch));
+      check_interrupts($sformatf("after ALIGN of channel %0d", ch));
+    end
+    wait_drained(1_000_000.0, "reset_input after the realignments");
+    for (int ch = 0; ch < CHANNELS; ch++)
+      expect_model(ch, frames[ch], ch == 1 ? 5 : 0, 0, model[ch].symbols_discarded);
     check_counters();
+    check_interrupts("at the end");
   endtask
 
   task automatic reset_one_channel(input int ch);
@@ -1251,7 +1585,7 @@
     boot();
 
     // reset values
-    read_check(ADDR_ID, 16'hDF01, "ID");
+    read_check(ADDR_ID, ID_VALUE, "ID");
     read_check(ADDR_CONTROL, 16'h0000, "CONTROL");
     read_check(ADDR_FRAME, 16'h001F, "FRAME");
     read_check(ADDR_ALIGN, 16'h0000, "ALIGN");
@@ -1295,7 +1629,7 @@
 
     // read-only and write-only registers
     spi_write(ADDR_ID, 16'h0000);
-    read_check(ADDR_ID, 16'hDF01, "ID after a write");
+    read_check(ADDR_ID, ID_VALUE, "ID after a write");
     spi_write(ADDR_STATUS, 16'hFFFF);
     read_check(ADDR_STATUS, 16'h0000, "STATUS after a write");
     spi_write(ADDR_BIST_STATUS, 16'hFFFF);
@@ -1526,7 +1860,7 @@
     reset_bench_model();
     #(200.0);
     release_reset();
-    read_check(ADDR_ID, 16'hDF01, "ID after test mode");
+    read_check(ADDR_ID, ID_VALUE, "ID after test mode");
     set_frame(1);
     set_channel(0, 32, 1, 1'b0);
     source.queue[0].delete();
