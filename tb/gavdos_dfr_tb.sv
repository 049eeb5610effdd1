module gavdos_dfr_tb;

  import dfr_model_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // dmd_clk runs 0.1% slow, so that its phase sweeps slowly across the core clock edges
  localparam realtime DMD_PERIOD = 39.0625 * 1.001;
  localparam realtime SPI_PERIOD = 100.0;
  localparam realtime WATCHDOG_NS = 8_000_000.0;
  localparam int MAX_ERRORS = 25;
  localparam int MARGIN_CYCLES = 80;
  localparam realtime EDGE_MARGIN = 1.5;
  localparam realtime HOLD_NS = 1_000_000.0;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_FRAME = 7'h02;
  localparam logic [6:0] ADDR_ALIGN = 7'h03;
  localparam logic [6:0] ADDR_CONFIG = 7'h04;
  localparam logic [6:0] ADDR_STATUS = 7'h08;
  localparam logic [6:0] ADDR_IRQ_STATUS = 7'h09;
  localparam logic [6:0] ADDR_IRQ_ENABLE = 7'h0A;
  localparam logic [6:0] ADDR_INPUT_DROPS = 7'h0B;
  localparam logic [6:0] ADDR_FRAMES_SENT = 7'h10;
  localparam logic [6:0] ADDR_FRAMES_DISCARDED = 7'h14;
  localparam logic [6:0] ADDR_FRAMES_OVERRUN = 7'h18;
  localparam logic [6:0] ADDR_SYMBOLS_DISCARDED = 7'h1C;
  localparam logic [6:0] ADDR_BIST_CONTROL = 7'h20;
  localparam logic [6:0] ADDR_BIST_LAST = 7'h21;
  localparam logic [6:0] ADDR_BIST_STATUS = 7'h22;
  localparam logic [6:0] ADDR_SIGNATURE = 7'h30;

  localparam logic [15:0] CONFIG_RESET = 16'h03E1;

  // ID of release 3.0, whose FRAME resets to K 1
  localparam logic [15:0] ID_VALUE = 16'hDF05;
  localparam logic [15:0] FRAME_RESET = 16'h0000;

  // core edges after rise 32 at which a write reaches its register and a BIST_CONTROL write
  // reaches the controller
  localparam int WRITE_EDGE = 3;
  localparam int BIST_EDGE = 4;

  typedef struct packed {
    bit strobe;
    logic [20:0] data;
  } input_symbol_t;

  // symbol that meets a cut, in frames of three intervals
  typedef enum {
    LONG_LAST,
    LATE_STROBE,
    MISSING_STROBE,
    SHORT_INTERVAL,
    STROBE_ON_TIME,
    NO_STROBE
  } meeting_t;

  // pins

  logic core_clk = 1'b0;
  logic rst_n = 1'b0;
  logic dmd_clk = 1'b0;
  logic dmd_valid = 1'b0;
  logic [11:0] dmd_data = 12'h000;
  logic spi_sclk = 1'b0;
  logic spi_csn = 1'b1;
  logic spi_mosi = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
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
    .dmd_valid (dmd_valid),
    .dmd_data (dmd_data),
    .spi_sclk (spi_sclk),
    .spi_csn (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso),
    .irq (irq),
    .mac_clk (mac_clk),
    .mac_data (mac_data),
    .mac_valid (mac_valid),
    .mac_sop (mac_sop),
    .test_mode (test_mode),
    .scan_en (scan_en)
  );

  // bench state

  dfr_channel_model model [CHANNELS];
  string test_name = "";
  realtime core_period = 9.765625;
  longint core_cycle = 0;
  realtime core_rise_time = 0.0;

  logic [15:0] reg_control = 16'h0000;
  logic [15:0] reg_frame = FRAME_RESET;
  logic [15:0] reg_config [CHANNELS];
  logic [15:0] reg_irq_enable = 16'h0000;
  int counter_base [128];
  int discards_at_clear [CHANNELS];
  int overruns_at_clear [CHANNELS];
  bit bist_end_flag = 1'b0;

  bit input_reset_requested = 1'b0;
  bit channel_reset_requested [CHANNELS];
  bit channel_resets_shown = 1'b0;
  realtime channel_reset_time [CHANNELS];
  bit output_hold = 1'b0;
  realtime output_hold_time = 0.0;
  int strobes_in_input_reset = 0;
  bit irq_quiet = 1'b0;
  bit [CHANNELS-1:0] align_given = '0;

  // input side
  class symbol_source;
    input_symbol_t queue [CHANNELS][$];
    int unsigned random_state [CHANNELS + 1];
    int stream_interval [CHANNELS];
    int stream_intervals;
    bit random_payload;

    function new();
      for (int ch = 0; ch <= CHANNELS; ch++)
        random_state[ch] = 32'h1234_5678 + 32'h9E37_79B9 * (ch + 1);
      for (int ch = 0; ch < CHANNELS; ch++)
        stream_interval[ch] = 0;
      stream_intervals = 32;
      random_payload = 1'b0;
    endfunction

    function int unsigned next_random(int stream);
      int unsigned x;
      x = random_state[stream];
      x = x ^ (x << 13);
      x = x ^ (x >> 17);
      x = x ^ (x << 5);
      random_state[stream] = x;
      return x;
    endfunction

    function void push_interval(int ch, int count, int strobe_at, int interval_field);
      input_symbol_t symbol;
      int unsigned r;
      for (int k = 0; k < count; k++) begin
        r = next_random(ch);
        symbol.strobe = (k == strobe_at);
        if (random_payload)
          symbol.data = r[20:0];
        else
          symbol.data = symbol_word(r[0], {r[5:1], 5'(interval_field)}, {r[8:6], 7'(k)});
        queue[ch].push_back(symbol);
      end
    endfunction

    function void push_stream(int ch, int intervals);
      for (int i = 0; i < intervals; i++) begin
        push_interval(ch, CODES, 0, stream_interval[ch] % stream_intervals);
        stream_interval[ch]++;
      end
    endfunction

    function bit empty();
      for (int ch = 0; ch < CHANNELS; ch++)
        if (queue[ch].size() > 0)
          return 1'b0;
      return 1'b1;
    endfunction
  endclass

  symbol_source source;
  int pattern [$];
  int slot = 0;
  int slot_sample_index = 0;
  realtime slot_sample_time = 0.0;
  bit input_enabled = 1'b0;
  int sent_count [CHANNELS];
  realtime pause_start [CHANNELS];
  realtime pause_end [CHANNELS];
  realtime strobe_hold_start [CHANNELS];
  realtime strobe_hold_end [CHANNELS];
  int dmd_rises_after_reset = 0;
  logic [11:0] falling_word = 12'h000;
  bit dmd_clock_stopped = 1'b0;
  bit spi_clock_stopped = 1'b0;

  // scan clocking reference
  typedef enum {
    CYCLE_HOLD,
    CYCLE_SHIFT,
    CYCLE_IDLE,
    CYCLE_CAPTURE,
    CYCLE_AFTER
  } tester_cycle_t;

  tester_cycle_t tester_state = CYCLE_HOLD;
  int scan_edge = 0;
  bit scan_checking = 1'b0;

  // MAC receiver
  bit monitor_enabled = 1'b0;
  bit slot_open = 1'b0;
  bit slot_junk = 1'b0;
  int slot_index = 0;
  int slot_mismatches = 0;
  dfr_minislot slot_expected;
  logic [20:0] last_mac_data = 21'h0;
  bit last_mac_known = 1'b0;
  longint mac_words = 0;
  int tags_seen = 0;
  int last_tag_channel = 0;
  int last_tag_sequence = 0;
  int last_tag_index = 0;
  int previous_tag_channel = -1;

  // full-drain window of the workload
  bit window_wanted = 1'b0;
  bit window_started = 1'b0;
  bit window_ended = 1'b0;
  longint all_ready_cycle = 0;
  realtime window_first = 0.0;
  realtime window_last = 0.0;
  longint window_first_cycle = 0;
  longint window_last_cycle = 0;
  longint window_words = 0;

  function automatic void error(string text);
    fail(text);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL (%0d errors, stopped)", errors);
      $finish;
    end
  endfunction

  function automatic frame_config_t register_config(int ch);
    frame_config_t configuration;
    configuration.intervals = int'(reg_frame[4:0]) + 1;
    configuration.codes = int'(reg_config[ch][4:0]) + 1;
    configuration.subframe = int'(reg_config[ch][9:5]) + 1;
    configuration.trellis = reg_config[ch][10];
    return configuration;
  endfunction

  function automatic void reset_bench_model();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model[ch].reset();
      reg_config[ch] = CONFIG_RESET;
      channel_reset_requested[ch] = 1'b0;
      discards_at_clear[ch] = 0;
      overruns_at_clear[ch] = 0;
    end
    for (int a = 0; a < 128; a++)
      counter_base[a] = 0;
    reg_control = 16'h0000;
    reg_frame = FRAME_RESET;
    reg_irq_enable = 16'h0000;
    bist_end_flag = 1'b0;
    input_reset_requested = 1'b0;
    channel_resets_shown = 1'b0;
    output_hold = 1'b0;
  endfunction

  // clocks

  initial begin
    realtime edge_time;
    void'($value$plusargs("period_ns=%f", core_period));
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 7.3;
    #(edge_time);
    forever begin
      if (spi_clock_stopped) begin
        while (spi_clock_stopped)
          #(SPI_PERIOD);
        edge_time = $realtime;
      end
      spi_sclk = 1'b1;
      edge_time = edge_time + SPI_PERIOD / 2.0;
      #(edge_time - $realtime);
      spi_sclk = 1'b0;
      edge_time = edge_time + SPI_PERIOD / 2.0;
      #(edge_time - $realtime);
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_rise_time = $realtime;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (!channel_reset_requested[ch])
        model[ch].tick(core_cycle);
    if (window_wanted && all_ready_cycle == 0 && model[0].frames_ready > 0 && model[1].frames_ready > 0 &&
        model[2].frames_ready > 0 && model[3].frames_ready > 0)
      all_ready_cycle <= core_cycle;
  end

  // DDR source, with the rising phase driven a quarter period before its edge and the falling phase after it

  initial begin
    realtime edge_time;
    edge_time = 3.1;
    #(edge_time);
    forever begin
      if (dmd_clock_stopped) begin
        while (dmd_clock_stopped)
          #(DMD_PERIOD);
        edge_time = $realtime;
      end
      dmd_clk = 1'b1;
      if (rst_n)
        dmd_rises_after_reset = dmd_rises_after_reset + 1;
      else
        dmd_rises_after_reset = 0;
      edge_time = edge_time + DMD_PERIOD / 4.0;
      #(edge_time - $realtime);
      dmd_data = falling_word;
      edge_time = edge_time + DMD_PERIOD / 4.0;
      #(edge_time - $realtime);
      dmd_clk = 1'b0;
      edge_time = edge_time + DMD_PERIOD / 4.0;
      #(edge_time - $realtime);
      drive_slot(edge_time + DMD_PERIOD / 4.0);
      edge_time = edge_time + DMD_PERIOD / 4.0;
      #(edge_time - $realtime);
    end
  end

  function automatic bit in_window(realtime t, realtime start, realtime stop);
    return t >= start && t <= stop;
  endfunction

  function automatic void drive_slot(realtime sample_time);
    int ch;
    bit send;
    input_symbol_t symbol;
    int unsigned junk;
    ch = -1;
    if (pattern.size() > 0) begin
      ch = pattern[slot % pattern.size()];
      slot_sample_index = slot;
      slot_sample_time = sample_time;
      slot++;
    end
    send = input_enabled && ch >= 0;
    if (send)
      send = source.queue[ch].size() > 0 && !in_window(sample_time, pause_start[ch], pause_end[ch]);
    if (send)
      send = !(source.queue[ch][0].strobe && in_window(sample_time, strobe_hold_start[ch], strobe_hold_end[ch]));
    if (!send) begin
      junk = source.next_random(CHANNELS);
      dmd_valid = 1'b0;
      dmd_data = junk[11:0];
      falling_word = junk[23:12];
      return;
    end
    symbol = source.queue[ch].pop_front();
    dmd_valid = 1'b1;
    dmd_data = {symbol.strobe, symbol.data[20:10]};
    falling_word = {2'(ch), symbol.data[9:0]};
    sent_count[ch]++;
    accept_symbol(ch, symbol);
  endfunction

  // the first two dmd_clk rises after rst_n rises belong to the synchronizer, the third is the first sampled
  function automatic void accept_symbol(int ch, input_symbol_t symbol);
    if (!rst_n || dmd_rises_after_reset < 2)
      return;
    if (input_reset_requested) begin
      if (symbol.strobe)
        strobes_in_input_reset++;
      return;
    end
    if (channel_reset_requested[ch]) begin
      model[ch].reset_drop();
      return;
    end
    model[ch].symbol(symbol.strobe, symbol.data, core_cycle, register_config(ch));
  endfunction

  // SPI host, mode 0, on a free-running SCLK

  // one host process serves every transfer, so that its body is built once
  bit spi_request_read = 1'b0;
  logic [6:0] spi_request_address = 7'h00;
  logic [15:0] spi_request_data = 16'h0000;
  int spi_request_cut = 32;
  bit [3:0] spi_request_pause = 4'h0;
  bit [3:0] spi_request_hold = 4'h0;
  realtime spi_request_resume = 1000.0;
  logic [15:0] spi_result = 16'h0000;
  int spi_requests = 0;
  int spi_completed = 0;
  realtime spi_write_time = 0.0;

  initial begin
    logic [31:0] frame;
    realtime rise_32;
    forever begin
      wait (spi_requests != spi_completed);
      frame = {spi_request_read, spi_request_address, 8'h00, spi_request_data};
      spi_result = 16'h0000;
      @(negedge spi_sclk);
      rise_32 = $realtime + SPI_PERIOD / 2.0 + 31.0 * SPI_PERIOD;
      for (int ch = 0; ch < CHANNELS; ch++) begin
        if (spi_request_pause[ch]) begin
          pause_start[ch] = rise_32 - 600.0;
          pause_end[ch] = rise_32 + spi_request_resume;
        end
        if (spi_request_hold[ch]) begin
          strobe_hold_start[ch] = rise_32 - 1500.0;
          strobe_hold_end[ch] = rise_32 + 1500.0;
        end
      end
      spi_csn = 1'b0;
      spi_mosi = frame[31];
      for (int i = 1; i <= 32; i++) begin
        #(SPI_PERIOD / 2.0 - 5.0);
        if (i >= 17)
          spi_result[32 - i] = spi_miso;
        @(posedge spi_sclk);
        if (i == 32 && !spi_request_read) begin
          spi_write_time = $realtime;
          write_applied(spi_request_address, spi_request_data);
        end
        @(negedge spi_sclk);
        if (i == spi_request_cut)
          break;
        if (i < 32)
          spi_mosi = frame[31 - i];
      end
      spi_csn = 1'b1;
      spi_mosi = 1'b0;
      if (spi_request_read && spi_request_address == ADDR_STATUS && spi_request_cut == 32)
        status_read(spi_result);
      repeat (3) @(posedge spi_sclk);
      spi_completed++;
    end
  end

  task automatic spi_transfer(input bit read, input logic [6:0] address, input logic [15:0] data,
                              input int cut, input bit [3:0] pause_mask, input bit [3:0] hold_mask,
                              input realtime resume, output logic [15:0] result);
    spi_request_read = read;
    spi_request_address = address;
    spi_request_data = data;
    spi_request_cut = cut;
    spi_request_pause = pause_mask;
    spi_request_hold = hold_mask;
    spi_request_resume = resume;
    spi_requests++;
    wait (spi_completed == spi_requests);
    result = spi_result;
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data, input bit [3:0] pause_mask = 4'h0,
                           input bit [3:0] hold_mask = 4'h0, input realtime resume = 1000.0);
    logic [15:0] unused;
    spi_transfer(1'b0, address, data, 32, pause_mask, hold_mask, resume, unused);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    spi_transfer(1'b1, address, 16'h0000, 32, 4'h0, 4'h0, 0.0, data);
  endtask

  task automatic read_check(input logic [6:0] address, input logic [15:0] expected, input string name);
    logic [15:0] data;
    spi_read(address, data);
    if (data !== expected)
      error($sformatf("register %s (0x%02h): expected 0x%04h, read 0x%04h", name, address, expected, data));
  endtask

  // register effects, applied at the 32nd SCLK rise of a write
  function automatic void write_applied(logic [6:0] address, logic [15:0] data);
    logic [15:0] previous;
    int ch;
    case (address)
      ADDR_CONTROL: begin
        previous = reg_control;
        reg_control = {10'h000, data[5:0]};
        if (data[0] && !previous[0]) begin
          input_reset_requested = 1'b1;
          strobes_in_input_reset = 0;
          for (int c = 0; c < CHANNELS; c++)
            model[c].unalign();
        end
        if (!data[0])
          input_reset_requested = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (data[c + 1] && !previous[c + 1]) begin
            channel_reset_requested[c] = 1'b1;
            channel_reset_time[c] = $realtime;
          end
          if (!data[c + 1] && previous[c + 1]) begin
            channel_reset_requested[c] = 1'b0;
            channel_resets_shown = 1'b0;
            model[c].channel_reset(slot_open && !slot_junk && slot_expected.channel == c);
          end
        end
        if (data[5] && !previous[5]) begin
          output_hold = 1'b1;
          output_hold_time = $realtime;
        end
        if (!data[5])
          output_hold = 1'b0;
        if (data[5] != previous[5])
          hold_changed_time = $realtime;
      end
      ADDR_FRAME:
        if (frame_write_taken(reg_frame[4:0], data[4:0], channel_resets_shown))
          reg_frame = {11'h000, data[4:0]};
        else if (all_channel_resets_requested() && !channel_reset_held_by_slot())
          error($sformatf("FRAME 0x%04h written with every channel reset requested but not yet shown in STATUS", data));
      ADDR_ALIGN: begin
        for (int c = 0; c < CHANNELS; c++)
          if (data[c] && !align_given[c])
            model[c].unalign();
        align_given = '0;
      end
      ADDR_CONFIG, ADDR_CONFIG + 7'd1, ADDR_CONFIG + 7'd2, ADDR_CONFIG + 7'd3: begin
        ch = int'(address - ADDR_CONFIG);
        reg_config[ch] = {5'h00, data[10:0]};
      end
      ADDR_IRQ_ENABLE:
        reg_irq_enable = {6'h00, data[9:0]};
      ADDR_IRQ_STATUS: begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (data[1 + c])
            discards_at_clear[c] = model[c].frames_discarded;
          if (data[5 + c])
            overruns_at_clear[c] = model[c].frames_overrun;
        end
        if (data[9])
          bist_end_flag = 1'b0;
      end
      default:
        if (address == ADDR_INPUT_DROPS || (address >= ADDR_FRAMES_SENT && address < ADDR_SYMBOLS_DISCARDED + 7'd4))
          counter_base[address] = model_count(address);
    endcase
  endfunction

  function automatic bit all_channel_resets_requested();
    for (int c = 0; c < CHANNELS; c++)
      if (!channel_reset_requested[c])
        return 1'b0;
    return 1'b1;
  endfunction

  // a channel enters reset only once its current mini-slot has issued, and a mini-slot with
  // this many words still to come on the bus has not issued yet
  localparam int SLOT_WORDS_IN_FLIGHT = 64;

  function automatic bit channel_reset_held_by_slot();
    return slot_open && !slot_junk && channel_reset_requested[slot_expected.channel] &&
           slot_expected.words.size() - slot_index > SLOT_WORDS_IN_FLIGHT;
  endfunction

  // every channel reset shown in STATUS holds until one of them is cleared
  function automatic void status_read(logic [15:0] data);
    if (data[4:1] === 4'hF && all_channel_resets_requested())
      channel_resets_shown = 1'b1;
  endfunction

  function automatic int model_count(logic [6:0] address);
    int ch;
    ch = int'(address[1:0]);
    if (address >= ADDR_SYMBOLS_DISCARDED && address < ADDR_SYMBOLS_DISCARDED + 7'd4)
      return model[ch].symbols_discarded;
    if (address >= ADDR_FRAMES_OVERRUN && address < ADDR_FRAMES_OVERRUN + 7'd4)
      return model[ch].frames_overrun;
    if (address >= ADDR_FRAMES_DISCARDED && address < ADDR_FRAMES_DISCARDED + 7'd4)
      return model[ch].frames_discarded;
    if (address >= ADDR_FRAMES_SENT && address < ADDR_FRAMES_SENT + 7'd4)
      return model[ch].frames_sent;
    return 0;
  endfunction

  function automatic logic [15:0] expected_counter(logic [6:0] address);
    int value;
    value = model_count(address) - counter_base[address];
    if (value > 65535)
      value = 65535;
    return 16'(value);
  endfunction

  function automatic logic [15:0] expected_irq_status();
    logic [15:0] bits;
    bits = 16'h0000;
    for (int c = 0; c < CHANNELS; c++) begin
      bits[1 + c] = model[c].frames_discarded > discards_at_clear[c];
      bits[5 + c] = model[c].frames_overrun > overruns_at_clear[c];
    end
    bits[9] = bist_end_flag;
    return bits;
  endfunction

  task automatic check_resets_clear(input string when);
    logic [15:0] data;
    spi_read(ADDR_STATUS, data);
    if (data[5:0] !== 6'h00)
      error($sformatf("STATUS 0x%04h %s", data, when));
  endtask

  task automatic check_counters();
    read_check(ADDR_INPUT_DROPS, 16'h0000, "INPUT_DROPS");
    for (int c = 0; c < CHANNELS; c++) begin
      read_check(ADDR_FRAMES_SENT + 7'(c), expected_counter(ADDR_FRAMES_SENT + 7'(c)), $sformatf("FRAMES_SENT[%0d]", c));
      read_check(ADDR_FRAMES_DISCARDED + 7'(c), expected_counter(ADDR_FRAMES_DISCARDED + 7'(c)),
                 $sformatf("FRAMES_DISCARDED[%0d]", c));
      read_check(ADDR_FRAMES_OVERRUN + 7'(c), expected_counter(ADDR_FRAMES_OVERRUN + 7'(c)),
                 $sformatf("FRAMES_OVERRUN[%0d]", c));
      read_check(ADDR_SYMBOLS_DISCARDED + 7'(c), expected_counter(ADDR_SYMBOLS_DISCARDED + 7'(c)),
                 $sformatf("SYMBOLS_DISCARDED[%0d]", c));
    end
  endtask

  task automatic check_interrupts(input string when);
    logic [15:0] expected;
    expected = expected_irq_status();
    read_check(ADDR_IRQ_STATUS, expected, $sformatf("IRQ_STATUS %s", when));
    if (irq !== |(expected & reg_irq_enable))
      error($sformatf("irq %b %s, with IRQ_STATUS 0x%04h and IRQ_ENABLE 0x%04h", irq, when, expected, reg_irq_enable));
  endtask

  // counters that traffic does not move while the checks run
  task automatic check_discards(input string when);
    for (int c = 0; c < CHANNELS; c++)
      read_check(ADDR_FRAMES_DISCARDED + 7'(c), expected_counter(ADDR_FRAMES_DISCARDED + 7'(c)),
                 $sformatf("FRAMES_DISCARDED[%0d] %s", c, when));
    check_interrupts(when);
  endtask

  always @(posedge irq)
    if (irq_quiet)
      error("irq rose with no interrupt due");

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input realtime limit, input string what);
    logic [15:0] data;
    realtime give_up;
    give_up = $realtime + limit;
    forever begin
      spi_read(ADDR_STATUS, data);
      if ((data & mask) == value)
        return;
      if ($realtime > give_up) begin
        error($sformatf("STATUS 0x%04h never showed %s", data, what));
        return;
      end
    end
  endtask

  // write landing next to a symbol

  function automatic realtime core_rise_after(realtime t);
    return core_rise_time + core_period * $floor((t - core_rise_time) / core_period + 1.0);
  endfunction

  function automatic bit clear_of_core_rise(realtime t);
    realtime next;
    next = core_rise_after(t);
    return next - t >= EDGE_MARGIN && t - (next - core_period) >= EDGE_MARGIN;
  endfunction

  function automatic void hold_channel(int ch);
    pause_start[ch] = $realtime;
    pause_end[ch] = $realtime + HOLD_NS;
  endfunction

  // holds each channel of the mask once it has sent symbol target - 2
  task automatic hold_before(input int target [CHANNELS], input bit [CHANNELS-1:0] mask);
    bit [CHANNELS-1:0] held;
    held = '0;
    while (held != mask) begin
      @(posedge core_clk);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (mask[ch] && !held[ch] && sent_count[ch] >= target[ch] - 2) begin
          hold_channel(ch);
          held[ch] = 1'b1;
        end
    end
  endtask

  // a write and a symbol reach the frame state in the same cycle when SCLK rise 32 and the
  // dmd_clk rise that writes the symbol into the input FIFO fall in one core period, because
  // each then passes a two-flop synchronizer and one register.
  // the channel is held before symbol target - 1, and that symbol and the target are sent in
  // two slots of the channel chosen so that the target reaches the frame state offset cycles
  // after the write (0 or -1)
  task automatic write_at_symbol(input int ch, input int target, input int offset, input logic [6:0] address,
                                 input logic [15:0] data, input bit [3:0] pause_mask, input bit hold_after);
    int spacing;
    int found;
    realtime fifo_write;
    realtime write_edge;
    realtime rise_32;
    realtime start;
    spacing = pattern.size();
    found = -1;
    for (int j = slot_sample_index + 2 * spacing; j < slot_sample_index + 4000 && found < 0; j++) begin
      if (pattern[j % spacing] != ch)
        continue;
      fifo_write = slot_sample_time + real'(j - slot_sample_index + 1) * DMD_PERIOD;
      write_edge = core_rise_after(fifo_write) - real'(offset) * core_period;
      rise_32 = sclk_rise_time + SPI_PERIOD * $ceil((write_edge - core_period - sclk_rise_time) / SPI_PERIOD);
      start = rise_32 - 31.5 * SPI_PERIOD;
      if (rise_32 < write_edge && clear_of_core_rise(fifo_write) && clear_of_core_rise(rise_32) &&
          start - 30.0 > $realtime + 10.0)
        found = j;
    end
    if (found < 0) begin
      error($sformatf("no slot of channel %0d meets an SPI write", ch));
      return;
    end

    pause_end[ch] = slot_sample_time + real'(found - spacing - slot_sample_index) * DMD_PERIOD - 1.0;
    wait_until(start - 30.0);
    fork
      spi_write(address, data, pause_mask);
      begin
        wait_sent(ch, target - 1);
        // the model takes a write at rise 32, after the target, so a write in the target's own
        // cycle is given to it here
        if (offset == 0) begin
          model[ch].unalign_with_symbol(source.queue[ch][0].strobe);
          align_given[ch] = address == ADDR_ALIGN;
        end
        if (hold_after) begin
          wait_sent(ch, target);
          hold_channel(ch);
        end
      end
    join
  endtask

  // pushes the symbols up to the target of a meeting and a whole frame after them, and returns
  // the target's index
  function automatic int push_meeting(int ch, meeting_t kind);
    int target;
    target = sent_count[ch] + source.queue[ch].size();
    source.push_interval(ch, CODES, 0, 0);
    case (kind)
      LONG_LAST: begin
        source.push_interval(ch, CODES, 0, 1);
        source.push_interval(ch, CODES + 1, 0, 2);
        target = target + 3 * CODES + 1;
      end
      LATE_STROBE: begin
        source.push_interval(ch, 5, 0, 1);
        target = target + CODES + 6;
      end
      MISSING_STROBE: begin
        source.push_interval(ch, CODES, -1, 1);
        target = target + CODES + 1;
      end
      SHORT_INTERVAL: begin
        source.push_interval(ch, 100, 0, 1);
        target = target + CODES + 101;
      end
      STROBE_ON_TIME:
        target = target + CODES + 1;
      default: begin
        source.push_interval(ch, CODES, 0, 1);
        target = target + CODES + 51;
      end
    endcase
    for (int t = 0; t < 3; t++)
      source.push_interval(ch, CODES, 0, t);
    return target;
  endfunction

  // a lower K is written with every channel in reset, which loses the frames the channels hold.
  // a raise stays a single transfer, because several runs plan their traffic on that timing
  task automatic set_frame(input int intervals);
    logic [15:0] control;
    control = reg_control;
    if (intervals - 1 >= int'(reg_frame[4:0])) begin
      spi_write(ADDR_FRAME, 16'(intervals - 1), 4'h0, 4'hF);
      frame_planned(intervals, "after its write");
      return;
    end
    spi_write(ADDR_CONTROL, control | 16'h001E, 4'hF);
    wait_status(16'h001E, 16'h001E, 60_000.0, "every channel in reset");
    spi_write(ADDR_FRAME, 16'(intervals - 1), 4'h0, 4'hF);
    frame_check(intervals, "after its write in channel reset");
    spi_write(ADDR_CONTROL, control, 4'h0, 4'hF);
  endtask

  function automatic void frame_planned(int intervals, string when);
    if (int'(reg_frame[4:0]) + 1 != intervals)
      error($sformatf("the test meant FRAME to hold K %0d %s, the model holds K %0d", intervals, when,
                      int'(reg_frame[4:0]) + 1));
  endfunction

  task automatic frame_check(input int intervals, input string when);
    frame_planned(intervals, when);
    read_check(ADDR_FRAME, reg_frame, $sformatf("FRAME %s", when));
  endtask

  task automatic set_channel(input int ch, input int codes, input int subframe, input bit trellis);
    spi_write(ADDR_CONFIG + 7'(ch), {5'h00, trellis, 5'(subframe - 1), 5'(codes - 1)}, 4'h0, 4'hF);
  endtask

  // MAC receiver, which takes the value held before each mac_clk rise because outputs change just after it
  int chip_resets = 0;

  // a value held across a chip reset is stale, because mac_clk may stop low while the loop waits for its rise
  initial begin
    logic held_valid;
    logic held_sop;
    logic [20:0] held_data;
    bit held_live;
    int held_resets;
    held_valid = 1'b0;
    held_sop = 1'b0;
    held_data = 21'h0;
    held_live = 1'b0;
    held_resets = 0;
    forever begin
      @(negedge mac_clk);
      held_valid = mac_valid;
      held_sop = mac_sop;
      held_data = mac_data;
      held_live = rst_n && monitor_enabled;
      held_resets = chip_resets;
      @(posedge mac_clk);
      if (held_live && rst_n && monitor_enabled && held_resets == chip_resets)
        mac_sample(held_valid, held_sop, held_data);
    end
  end

  realtime mac_rise_time = -1.0;
  realtime hold_changed_time = 0.0;
  realtime sclk_rise_time = -1.0;
  realtime csn_fall_time = -1.0;

  always @(posedge mac_clk) begin
    if (rst_n && monitor_enabled && mac_rise_time >= 0.0 && !output_hold && hold_changed_time < mac_rise_time &&
        ($realtime - mac_rise_time > 2.0 * core_period + 0.01 || $realtime - mac_rise_time < 2.0 * core_period - 0.01))
      error($sformatf("mac_clk period %0.3f ns", $realtime - mac_rise_time));
    mac_rise_time = rst_n ? $realtime : -1.0;
  end

  always @(negedge rst_n) begin
    mac_rise_time = -1.0;
    chip_resets++;
  end

  always @(mac_valid or mac_sop or mac_data)
    if (rst_n && monitor_enabled && $realtime != mac_rise_time)
      error("MAC outputs changed away from a mac_clk rise");

  always @(posedge spi_sclk)
    sclk_rise_time = $realtime;

  always @(negedge spi_csn)
    csn_fall_time = $realtime;

  always @(spi_miso)
    if (rst_n && monitor_enabled && !spi_csn && $realtime != sclk_rise_time && $realtime != csn_fall_time)
      error("spi_miso changed away from an SCLK rise");

  function automatic void mac_sample(logic valid, logic sop, logic [20:0] data);
    if (^{valid, sop, data} === 1'bx) begin
      error($sformatf("MAC outputs unknown: valid %b sop %b data %h", valid, sop, data));
      return;
    end
    if (!valid) begin
      if (sop)
        error("mac_sop high without mac_valid");
      if (last_mac_known && data !== last_mac_data)
        error($sformatf("mac_data changed from %06h to %06h without mac_valid", last_mac_data, data));
      return;
    end
    last_mac_data = data;
    last_mac_known = 1'b1;
    mac_words++;
    if (window_started && !window_ended)
      window_words++;
    if (window_wanted && !window_started && all_ready_cycle > 0 && core_cycle >= all_ready_cycle + 40) begin
      window_started = 1'b1;
      window_first = $realtime;
      window_first_cycle = core_cycle;
      window_words = 1;
    end
    if (sop)
      open_slot(data);
    else if (!slot_open)
      error($sformatf("symbol word %06h outside a mini-slot", data));
    else if (!slot_junk)
      slot_word(data);
  endfunction

  function automatic void open_slot(logic [20:0] tag);
    int ch;
    realtime margin;
    if (slot_open && !slot_junk)
      error($sformatf("tag %06h cuts the mini-slot of channel %0d sequence %0d minislot %0d after %0d of %0d words",
                      tag, slot_expected.channel, slot_expected.frame_sequence, slot_expected.index, slot_index,
                      slot_expected.words.size()));
    ch = int'(tag[20:19]);
    margin = MARGIN_CYCLES * core_period;
    slot_open = 1'b1;
    slot_junk = 1'b0;
    slot_index = 1;
    slot_mismatches = 0;
    tags_seen++;
    last_tag_channel = ch;
    last_tag_sequence = int'(tag[18:14]);
    last_tag_index = int'(tag[13:7]);
    if (!tag_parity_ok(tag))
      error($sformatf("tag %06h has bad parity", tag));
    if (output_hold && $realtime > output_hold_time + margin)
      error($sformatf("%s starts while OUTPUT_RESET is held", tag_text(tag)));
    if (channel_reset_requested[ch] && $realtime > channel_reset_time[ch] + margin)
      error($sformatf("%s starts while CHANNEL_RESET[%0d] is held", tag_text(tag), ch));
    if (window_started && !window_ended) begin
      if (previous_tag_channel >= 0 && ch != (previous_tag_channel + 1) % CHANNELS)
        error($sformatf("round robin: channel %0d follows channel %0d while all channels wait", ch,
                        previous_tag_channel));
      previous_tag_channel = ch;
    end
    if (model[ch].expected.size() == 0) begin
      error($sformatf("unexpected %s", tag_text(tag)));
      slot_junk = 1'b1;
      return;
    end
    slot_expected = model[ch].expected[0];
    if (slot_expected.words[0] !== tag)
      error($sformatf("expected %s, received %s", tag_text(slot_expected.words[0]), tag_text(tag)));
  endfunction

  function automatic void slot_word(logic [20:0] data);
    logic [20:0] expected;
    int t;
    int c;
    expected = slot_expected.words[slot_index];
    t = slot_expected.intervals[slot_index];
    c = slot_expected.codes[slot_index];
    if (data !== expected) begin
      if (slot_mismatches == 0)
        error($sformatf("channel %0d sequence %0d minislot %0d word %0d (interval %0d code %0d): expected %06h, received %06h",
                        slot_expected.channel, slot_expected.frame_sequence, slot_expected.index, slot_index, t, c,
                        expected, data));
      slot_mismatches++;
    end else if (!source.random_payload) begin
      if (int'(data[6:0]) != c)
        error($sformatf("channel %0d symbol of code %0d drained as code %0d", slot_expected.channel, data[6:0], c));
      if (slot_expected.phase_check && int'(data[14:10]) != t)
        error($sformatf("channel %0d symbol of interval %0d drained as interval %0d", slot_expected.channel,
                        data[14:10], t));
    end
    slot_index++;
    if (slot_index == slot_expected.words.size())
      close_slot();
  endfunction

  function automatic void close_slot();
    int ch;
    ch = slot_expected.channel;
    slot_open = 1'b0;
    if (slot_mismatches > 1)
      $display("  %0d of %0d words of that mini-slot differ", slot_mismatches, slot_expected.words.size());
    if (model[ch].expected.size() == 0 || model[ch].expected[0] != slot_expected) begin
      error($sformatf("channel %0d mini-slot %0d finished after the model dropped it", ch, slot_expected.index));
      return;
    end
    void'(model[ch].expected.pop_front());
    model[ch].minislot_sent(slot_expected);
    if (slot_expected.last && window_started && !window_ended) begin
      window_ended = 1'b1;
      window_last = $realtime;
      window_last_cycle = core_cycle;
    end
  endfunction

  function automatic void monitor_reset();
    slot_open = 1'b0;
    slot_junk = 1'b0;
    last_mac_known = 1'b0;
  endfunction

  function automatic bit drained();
    if (slot_open)
      return 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model[ch].expected.size() > 0 || model[ch].waiting)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained(input realtime limit, input string what);
    realtime give_up;
    give_up = $realtime + limit;
    while (!(source.empty() && drained())) begin
      if ($realtime > give_up) begin
        for (int ch = 0; ch < CHANNELS; ch++)
          if (model[ch].expected.size() > 0 || source.queue[ch].size() > 0)
            error($sformatf("%s: channel %0d still has %0d symbols to send and %0d mini-slots to drain", what, ch,
                            source.queue[ch].size(), model[ch].expected.size()));
        if (slot_open)
          error($sformatf("%s: a mini-slot of channel %0d is open", what, slot_expected.channel));
        return;
      end
      repeat (64) @(posedge core_clk);
    end
  endtask

  task automatic wait_until(input realtime t);
    if (t > $realtime)
      #(t - $realtime);
  endtask

  task automatic wait_tag(input int ch, input int max_index, input realtime limit);
    int seen;
    realtime give_up;
    seen = tags_seen;
    give_up = $realtime + limit;
    forever begin
      @(posedge core_clk);
      if (tags_seen != seen) begin
        seen = tags_seen;
        if ((ch < 0 || last_tag_channel == ch) && last_tag_index <= max_index)
          return;
      end
      if ($realtime > give_up) begin
        error($sformatf("no mini-slot of channel %0d came", ch));
        return;
      end
    end
  endtask

  task automatic wait_sent(input int ch, input int count);
    while (sent_count[ch] < count)
      @(posedge core_clk);
  endtask

  function automatic void expect_model(int ch, int sent, int discarded, int overrun, int symbols);
    if (model[ch].frames_sent != sent || model[ch].frames_discarded != discarded ||
        model[ch].frames_overrun != overrun || model[ch].symbols_discarded != symbols)
      error($sformatf("channel %0d model counts sent %0d discarded %0d overrun %0d symbols %0d, the test plans %0d %0d %0d %0d",
                      ch, model[ch].frames_sent, model[ch].frames_discarded, model[ch].frames_overrun,
                      model[ch].symbols_discarded, sent, discarded, overrun, symbols));
  endfunction

  // reset and start-up

  task automatic boot();
    rst_n = 1'b0;
    monitor_enabled = 1'b0;
    reset_bench_model();
    #(200.0);
    release_reset();
  endtask

  task automatic release_reset();
    @(posedge dmd_clk);
    #(DMD_PERIOD / 4.0);
    rst_n = 1'b1;
    monitor_reset();
    monitor_enabled = 1'b1;
    repeat (2) @(posedge spi_sclk);
  endtask

  task automatic finish_run();
    int frames;
    frames = 0;
    for (int ch = 0; ch < CHANNELS; ch++)
      frames = frames + model[ch].frames_ready;
    $display("%s: %0d MAC words, %0d mini-slots, %0d frames ready, %0d SPI transfers", test_name, mac_words,
             tags_seen, frames, spi_completed);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // runs

  task automatic run_workload();
    realtime mac_period;
    real words_per_kcycle;
    source.random_payload = 1'b1;
    boot();
    set_frame(32);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, 2, 32, 1'b0);
    pattern = '{0, 1, 2, 3, -1};
    source.stream_intervals = 32;
    for (int ch = 0; ch < CHANNELS; ch++)
      source.push_stream(ch, 48);
    window_wanted = 1'b1;
    input_enabled = 1'b1;
    while (!window_ended && $realtime < 1_600_000.0)
      repeat (256) @(posedge core_clk);
    if (!window_ended)
      error("the full-drain window never closed");
    input_enabled = 1'b0;
    for (int ch = 0; ch < CHANNELS; ch++)
      source.queue[ch].delete();
    wait_drained(200_000.0, "workload drain");

    mac_period = 2.0 * core_period;
    // core cycles are counted, not derived from time, since the period is not a whole
    // number of picoseconds
    words_per_kcycle = 1000.0 * real'(window_words) / real'(window_last_cycle - window_first_cycle + 2);
    $display("FIGURE drain_words_per_kcycle %0.1f", words_per_kcycle);
    $display("FIGURE full_drain_start_ns %0.1f", window_first - mac_period);
    $display("FIGURE full_drain_end_ns %0.1f", window_last);
    if (words_per_kcycle < 500.0)
      error($sformatf("drain rate %0.1f words per 1000 core cycles is below a full bus", words_per_kcycle));
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_model(ch, 1, 0, 0, 0);
    check_counters();
  endtask

  task automatic run_orderings();
    int codes [3][CHANNELS] = '{'{2, 3, 5, 7}, '{1, 32, 6, 9}, '{4, 31, 1, 32}};
    int subframes [3][CHANNELS] = '{'{5, 5, 8, 32}, '{2, 5, 4, 1}, '{32, 1, 1, 2}};
    bit trellis [3][CHANNELS] = '{'{1'b0, 1'b1, 1'b1, 1'b0}, '{1'b1, 1'b0, 1'b0, 1'b1}, '{1'b1, 1'b0, 1'b0, 1'b1}};
    int intervals [3] = '{32, 5, 1};
    int frames [3] = '{1, 2, 2};
    int sent;
    boot();
    pattern = '{0, 1, 2, 3};
    sent = 0;
    for (int phase = 0; phase < 3; phase++) begin
      set_frame(intervals[phase]);
      for (int ch = 0; ch < CHANNELS; ch++)
        set_channel(ch, codes[phase][ch], subframes[phase][ch], trellis[phase][ch]);
      source.stream_intervals = intervals[phase];
      for (int ch = 0; ch < CHANNELS; ch++) begin
        source.stream_interval[ch] = 0;
        model[ch].phase_check = 1'b1;
        source.push_stream(ch, intervals[phase] * frames[phase]);
      end
      input_enabled = 1'b1;
      wait_drained(1_500_000.0, $sformatf("orderings phase %0d", phase));
      sent = sent + frames[phase];
      for (int ch = 0; ch < CHANNELS; ch++)
        expect_model(ch, sent, 0, 0, 0);
    end
    check_counters();
  endtask

  task automatic run_minislot_mix();
    boot();
    set_frame(32);
    set_channel(0, 1, 32, 1'b0);
    set_channel(1, 32, 32, 1'b1);
    set_channel(2, 32, 8, 1'b0);
    set_channel(3, 32, 32, 1'b0);
    pattern = '{0, 1, 2, 3, -1};
    source.stream_intervals = 32;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model[ch].phase_check = 1'b1;
      source.push_stream(ch, 66);
    end
    input_enabled = 1'b1;
    wait_drained(3_000_000.0, "minislot_mix");
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_model(ch, 2, 0, 0, 0);
    check_counters();
  endtask

  task automatic run_framing();
    int target [CHANNELS];
    meeting_t meetings [2][CHANNELS] = '{'{LONG_LAST, LONG_LAST, LATE_STROBE, MISSING_STROBE},
                                          '{SHORT_INTERVAL, STROBE_ON_TIME, NO_STROBE, LONG_LAST}};
    boot();
    spi_write(ADDR_IRQ_ENABLE, 16'h001E);
    set_frame(3);
    set_channel(0, 4, 2, 1'b0);
    set_channel(1, 4, 2, 1'b1);
    set_channel(2, 5, 3, 1'b0);
    set_channel(3, 4, 1, 1'b1);
    pattern = '{0, 1, 2, 3, -1};
    source.stream_intervals = 3;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model[ch].phase_check = 1'b1;
      source.push_interval(ch, 5 + ch, -1, 31);
      source.push_stream(ch, 3);
    end

    // missing strobe, then one lost symbol
    source.push_interval(0, 128, 0, 0);
    source.push_interval(0, 128, -1, 1);
    source.push_interval(0, 128, 0, 2);
    source.push_stream(0, 3);
    source.push_interval(0, 128, 0, 0);
    source.push_interval(0, 127, 0, 1);
    source.push_interval(0, 128, 0, 2);
    source.push_stream(0, 6);

    // one extra symbol, then a strobe late by 63 codes
    source.push_interval(1, 129, 0, 0);
    source.push_interval(1, 128, 0, 1);
    source.push_interval(1, 128, 0, 2);
    source.push_stream(1, 3);
    source.push_interval(1, 128, 0, 0);
    source.push_interval(1, 191, 0, 1);
    source.push_interval(1, 128, 0, 2);
    source.push_stream(1, 6);

    // interval cut to 64 codes, then a short last interval
    source.push_interval(2, 128, 0, 0);
    source.push_interval(2, 64, 0, 1);
    source.push_interval(2, 128, 0, 2);
    source.push_stream(2, 3);
    source.push_interval(2, 128, 0, 0);
    source.push_interval(2, 128, 0, 1);
    source.push_interval(2, 100, 0, 2);
    source.push_stream(2, 6);

    // long last interval loses two frames, then a strobe misplaced by three codes
    source.push_interval(3, 128, 0, 0);
    source.push_interval(3, 128, 0, 1);
    source.push_interval(3, 133, 0, 2);
    source.push_stream(3, 6);
    source.push_interval(3, 128, 0, 0);
    source.push_interval(3, 128, 3, 1);
    source.push_interval(3, 128, 0, 2);
    source.push_stream(3, 3);

    input_enabled = 1'b1;
    wait_drained(1_500_000.0, "framing");
    expect_model(0, 4, 2, 0, 5);
    expect_model(1, 4, 2, 0, 6);
    expect_model(2, 4, 2, 0, 7);
    expect_model(3, 3, 3, 0, 8);
    check_counters();

    read_check(ADDR_IRQ_STATUS, expected_irq_status(), "IRQ_STATUS");
    if (irq !== 1'b1)
      error("irq low with frame-discarded interrupts pending and enabled");
    spi_write(ADDR_IRQ_STATUS, 16'h0002);
    read_check(ADDR_IRQ_STATUS, expected_irq_status(), "IRQ_STATUS after clearing bit 1");
    if (irq !== 1'b1)
      error("irq low with three interrupts still pending");
    spi_write(ADDR_IRQ_ENABLE, 16'h0002);
    repeat (8) @(posedge core_clk);
    if (irq !== 1'b0)
      error("irq high with only a cleared interrupt enabled");
    spi_write(ADDR_IRQ_STATUS, 16'h001C);
    read_check(ADDR_IRQ_STATUS, 16'h0000, "IRQ_STATUS after clearing");

    // ALIGN in the cycle of a symbol
    // the long last intervals meet no cut, because no frame is filling while a completed one
    // waits. channel 0 takes its extra symbol a cycle before ALIGN, which then acts while a
    // discard is owed, and channel 1 in the cycle of ALIGN, so the two differing outcomes
    // also show where the writes land
    spi_write(ADDR_IRQ_ENABLE, 16'h001E);
    for (int round = 0; round < 2; round++) begin
      for (int ch = 0; ch < CHANNELS - round; ch++)
        target[ch] = push_meeting(ch, meetings[round][ch]);
      hold_before(target, round == 0 ? 4'hF : 4'h7);
      for (int ch = 0; ch < CHANNELS - round; ch++)
        write_at_symbol(ch, target[ch], round == 0 && ch == 0 ? -1 : 0, ADDR_ALIGN, 16'(1 << ch), 4'h0, 1'b0);
      wait_drained(1_000_000.0, $sformatf("framing with ALIGN, round %0d", round));
    end

    // ALIGN in the cycle of a strobe on time while the drain is held
    // the cut frame's region is still taken when the strobe starts a frame, which overruns
    spi_write(ADDR_IRQ_ENABLE, 16'h011E);
    for (int t = 0; t < 3; t++)
      source.push_interval(3, CODES, 0, t);
    target[3] = push_meeting(3, STROBE_ON_TIME);
    for (int t = 0; t < 3; t++)
      source.push_interval(3, CODES, 0, t);
    spi_write(ADDR_CONTROL, 16'h0020);
    wait_status(16'h0020, 16'h0020, 50_000.0, "OUTPUT_RESET effective");
    hold_before(target, 4'h8);
    write_at_symbol(3, target[3], 0, ADDR_ALIGN, 16'h0008, 4'h0, 1'b0);
    if (model[3].frames_overrun != 1)
      error("channel 3: the test meant the frame started in the cycle of ALIGN to overrun");
    check_interrupts("after ALIGN met a strobe with no region free");
    spi_write(ADDR_CONTROL, 16'h0000);
    check_resets_clear("right after OUTPUT_RESET ends");
    wait_drained(1_000_000.0, "framing with ALIGN and the drain held");

    expect_model(0, 6, 5, 0, 5);
    expect_model(1, 6, 3, 0, 7);
    expect_model(2, 6, 3, 0, 85);
    expect_model(3, 6, 4, 1, 136);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model[ch].frames_cut != int'(ch > 0))
        error($sformatf("channel %0d: the test meant ALIGN to cut %0d frames without a count, the model cut %0d", ch,
                        int'(ch > 0), model[ch].frames_cut));
    check_counters();
    check_interrupts("after ALIGN met symbols");
  endtask

  task automatic run_overrun_config();
    logic [15:0] data;
    boot();
    set_frame(2);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, 4, 2, 1'b0);
    pattern = '{0, 1, 2, 3, -1};
    for (int ch = 0; ch < CHANNELS; ch++) begin
      source.stream_intervals = 2;
      source.stream_interval[ch] = 0;
      source.push_stream(ch, 8);
      source.stream_intervals = 3;
      source.stream_interval[ch] = 0;
      source.push_stream(ch, 9);
    end
    input_enabled = 1'b1;

    // hold the drain from the middle of the second frame until the fourth has started
    wait_tag(-1, 127, 400_000.0);
    while (last_tag_sequence != 1)
      wait_tag(-1, 127, 400_000.0);
    spi_write(ADDR_CONTROL, 16'h0020);
    wait_status(16'h0020, 16'h0020, 50_000.0, "OUTPUT_RESET effective");
    for (int ch = 0; ch < CHANNELS; ch++)
      while (model[ch].frames_started < 4)
        @(posedge core_clk);
    spi_read(ADDR_STATUS, data);
    if (data[9:5] !== {model[3].has_ready(), model[2].has_ready(), model[1].has_ready(), model[0].has_ready(), 1'b1})
      error($sformatf("STATUS 0x%04h while the drain is held with frames ready", data));
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model[ch].frames_overrun != 1)
        error($sformatf("channel %0d: the test meant its fourth frame to overrun", ch));
    spi_write(ADDR_CONTROL, 16'h0000);
    check_resets_clear("right after OUTPUT_RESET ends");

    // the fifth frame and later take the new configuration
    set_frame(3);
    set_channel(0, 2, 3, 1'b1);
    set_channel(1, 8, 1, 1'b0);
    set_channel(2, 3, 2, 1'b1);
    set_channel(3, 16, 3, 1'b0);
    for (int ch = 0; ch < CHANNELS; ch++)
      model[ch].phase_check = 1'b1;
    wait_drained(1_000_000.0, "overrun_config");
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_model(ch, 6, 0, 1, 0);
    check_counters();
    read_check(ADDR_IRQ_STATUS, expected_irq_status(), "IRQ_STATUS");
  endtask

  // K lowered in traffic, lowered in channel reset and raised in traffic, at the nominal load
  task automatic run_frame_length();
    logic [15:0] data;
    int target;
    int start;
    int started [CHANNELS];
    boot();
    set_frame(32);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, 1, 1, 1'b0);
    spi_write(ADDR_IRQ_ENABLE, 16'h01E0);
    irq_quiet = 1'b1;
    pattern = '{0, 1, 2, 3, -1};
    source.stream_intervals = 32;
    start = sent_count[3];
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model[ch].phase_check = 1'b1;
      source.stream_interval[ch] = 0;
      source.push_stream(ch, 4 * 32);
    end
    input_enabled = 1'b1;

    // K 1 in the middle of the third frame, without channel reset
    // rise 32 comes about 16 symbols of a channel after the transfer starts
    wait_sent(3, start + 2 * 32 * CODES + 16 * CODES + CODES / 2 - 16);
    spi_write(ADDR_FRAME, 16'h0000);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model[ch].frames_started != 3 || model[ch].interval != 16)
        error($sformatf("channel %0d: the test meant K 1 to be written in interval 16 of frame 3, not interval %0d of frame %0d",
                        ch, model[ch].interval, model[ch].frames_started));
    frame_check(32, "after K 1 was written in traffic");

    // overrun counters polled while the third frames drain
    target = start + 4 * 32 * CODES;
    while (sent_count[3] < target) begin
      wait_sent(3, sent_count[3] + 4 * CODES < target ? sent_count[3] + 4 * CODES : target);
      for (int c = 0; c < CHANNELS; c++)
        read_check(ADDR_FRAMES_OVERRUN + 7'(c), expected_counter(ADDR_FRAMES_OVERRUN + 7'(c)),
                   $sformatf("FRAMES_OVERRUN[%0d] after K 1 was written in traffic", c));
    end
    wait_drained(1_000_000.0, "frame_length with K 32 kept");
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_model(ch, 4, 0, 0, 0);
    check_counters();
    check_interrupts("after K 1 was written in traffic");

    // K 1 under channel reset, first while channel 0 drains a mini-slot of 1025 words
    // its reset is not effective until the mini-slot has issued, so FRAME keeps K 32
    set_channel(0, 32, 32, 1'b0);
    for (int ch = 0; ch < CHANNELS; ch++)
      source.push_stream(ch, 32 + 2);
    wait_tag(0, 0, 1_000_000.0);
    spi_write(ADDR_CONTROL, 16'h001E, 4'hF);
    spi_write(ADDR_FRAME, 16'h0000);
    spi_read(ADDR_STATUS, data);
    if (data[4:1] !== 4'b1110)
      error($sformatf("STATUS 0x%04h with channel 0 in its reset still draining a mini-slot", data));
    frame_check(32, "after K 1 was written before channel 0 entered reset");
    wait_status(16'h001E, 16'h001E, 60_000.0, "every channel in reset");
    spi_write(ADDR_FRAME, 16'h0000);
    frame_check(1, "after K 1 was written with every channel in reset");
    set_channel(0, 1, 1, 1'b0);
    for (int ch = 0; ch < CHANNELS; ch++)
      source.queue[ch].delete();
    spi_write(ADDR_CONTROL, 16'h0000, 4'h0, 4'hF);
    check_resets_clear("right after K 1 was set");

    // frames of K 1 at the nominal load, then K 8 from the middle of the 24th
    start = sent_count[3];
    for (int ch = 0; ch < CHANNELS; ch++)
      started[ch] = model[ch].frames_started;
    source.stream_intervals = 1;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      source.stream_interval[ch] = 0;
      source.push_stream(ch, 24);
    end
    source.stream_intervals = 8;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      source.stream_interval[ch] = 0;
      source.push_stream(ch, 2 * 8);
    end
    wait_sent(3, start + 23 * CODES + CODES / 2 - 16);
    set_frame(8);
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model[ch].frames_started - started[ch] != 24 || model[ch].frame_config.intervals != 1)
        error($sformatf("channel %0d: the test meant K 8 to be written in frame 24 of K 1, not frame %0d of K %0d",
                        ch, model[ch].frames_started - started[ch], model[ch].frame_config.intervals));
    wait_drained(1_000_000.0, "frame_length with K 1 and K 8");
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_model(ch, 4 + 24 + 2, 0, 0, model[ch].symbols_discarded);
    check_counters();
    check_interrupts("after K 1 and K 8");
    irq_quiet = 1'b0;
  endtask

  task automatic run_reset_chip();
    boot();
    spi_write(ADDR_IRQ_ENABLE, 16'h03FF);
    spi_write(ADDR_BIST_LAST, 16'h0005);
    set_frame(2);
    set_channel(0, 8, 1, 1'b1);
    set_channel(1, 8, 1, 1'b1);
    set_channel(2, 8, 1, 1'b0);
    set_channel(3, 8, 1, 1'b0);
    pattern = '{0, 1, 2, 3, -1};
    source.stream_intervals = 2;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model[ch].phase_check = 1'b1;
      source.push_stream(ch, 8);
    end
    input_enabled = 1'b1;
    wait_tag(-1, 127, 400_000.0);
    while (last_tag_sequence != 1)
      wait_tag(-1, 127, 400_000.0);
    #(2000.0);

    // chip reset in mid-traffic; the source keeps sending throughout
    @(posedge dmd_clk);
    #(DMD_PERIOD / 4.0);
    rst_n = 1'b0;
    monitor_enabled = 1'b0;
    reset_bench_model();
    for (int ch = 0; ch < CHANNELS; ch++) begin
      source.queue[ch].delete();
      source.push_interval(ch, 150 + 7 * ch, -1, 31);
      source.stream_interval[ch] = 0;
      model[ch].phase_check = 1'b1;
      source.push_stream(ch, 6);
    end
    repeat (3) begin
      #(150.0);
      if (mac_valid !== 1'b0 || mac_sop !== 1'b0 || irq !== 1'b0)
        error($sformatf("outputs in reset: mac_valid %b mac_sop %b irq %b", mac_valid, mac_sop, irq));
    end
    release_reset();

    // first SPI transfer right after the SPI domain leaves reset
    set_frame(2);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, 4, 2, ch[0]);
    read_check(ADDR_ID, ID_VALUE, "ID");
    read_check(ADDR_FRAME, 16'h0001, "FRAME");
    read_check(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE after reset");
    read_check(ADDR_BIST_LAST, 16'h03FF, "BIST_LAST_ADDR after reset");
    read_check(ADDR_CONTROL, 16'h0000, "CONTROL after reset");
    wait_drained(1_000_000.0, "reset_chip");
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_model(ch, 3, 0, 0, model[ch].symbols_discarded);
    check_counters();
  endtask

  task automatic run_reset_input();
    int target;
    int other;
    int cuts [CHANNELS];
    int ready;
    int frames [CHANNELS] = '{16, 16, 17, 17};
    meeting_t meetings [3] = '{LONG_LAST, LONG_LAST, LATE_STROBE};
    int offsets [3] = '{0, -1, 0};
    boot();
    set_frame(3);
    set_channel(0, 2, 3, 1'b0);
    set_channel(1, 2, 3, 1'b1);
    set_channel(2, 4, 2, 1'b0);
    set_channel(3, 2, 3, 1'b0);
    spi_write(ADDR_IRQ_ENABLE, 16'h01FE);
    irq_quiet = 1'b1;
    pattern = '{0, 1, 2, 3, -1};
    source.stream_intervals = 3;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model[ch].phase_check = 1'b1;
      source.push_stream(ch, 21);
    end
    input_enabled = 1'b1;

    // INPUT_RESET across the strobe of the second interval of the second frame
    // the reset write lands about 17 symbols of a channel after this point and the clearing
    // write about 17 later, so the strobe of symbol 4 * CODES falls inside
    wait_sent(3, 4 * CODES - 25);
    spi_write(ADDR_CONTROL, 16'h0001, 4'hF);
    for (int ch = 0; ch < CHANNELS; ch++)
      model[ch].phase_check = 1'b0;
    spi_write(ADDR_CONTROL, 16'h0000, 4'hF, 4'h0, 300.0);
    check_resets_clear("right after INPUT_RESET ends");
    if (strobes_in_input_reset != CHANNELS)
      error($sformatf("the test meant %0d strobes to fall in INPUT_RESET, %0d did", CHANNELS, strobes_in_input_reset));
    check_discards("after INPUT_RESET in mid-frame");

    // realign channels 0 to 2 during the last interval of the fourth frame, channel 3 one frame later
    wait_sent(2, 11 * CODES + 10);
    spi_write(ADDR_ALIGN, 16'h0007, 4'h7);
    read_check(ADDR_ALIGN, 16'h0000, "ALIGN");
    for (int ch = 0; ch < 3; ch++)
      model[ch].phase_check = 1'b1;
    check_discards("after ALIGN of channels 0 to 2");
    wait_sent(3, 14 * CODES + 10);
    spi_write(ADDR_ALIGN, 16'h0008, 4'h8);
    model[3].phase_check = 1'b1;
    check_discards("after ALIGN of channel 3");
    wait_drained(1_000_000.0, "reset_input");

    // the frames cut by INPUT_RESET and ALIGN are no longer counted from release 1.1
    for (int ch = 0; ch < CHANNELS; ch++) begin
      expect_model(ch, 6, 0, 0, model[ch].symbols_discarded);
      if (model[ch].frames_cut != 2)
        error($sformatf("channel %0d: the test meant two frames to be cut, the model cut %0d", ch,
                        model[ch].frames_cut));
    end
    check_counters();
    check_interrupts("after the realignments");

    // INPUT_RESET while a completed frame of channel 1 waits for confirmation
    // its extra symbol is held past the reset, which outlasts the confirmation time-out, so
    // the frame is sent and the symbol is dropped as unaligned
    for (int ch = 0; ch < CHANNELS; ch++) begin
      source.push_stream(ch, 3);
      if (ch == 1)
        target = push_meeting(ch, LONG_LAST);
      else
        source.push_stream(ch, 6);
    end
    wait_sent(1, target - 1);
    hold_channel(1);
    ready = model[1].frames_ready;
    spi_write(ADDR_CONTROL, 16'h0001, 4'b1101);
    for (int ch = 0; ch < CHANNELS; ch++)
      model[ch].phase_check = ch == 1;
    wait_status(16'h0001, 16'h0001, 20_000.0, "INPUT_RESET effective");
    check_discards("in INPUT_RESET with a frame of channel 1 waiting");
    if (model[1].frames_ready != ready + 1)
      error("channel 1: the test meant the waiting frame to be confirmed in INPUT_RESET");
    spi_write(ADDR_CONTROL, 16'h0000, 4'b1101, 4'h0, 300.0);
    pause_end[1] = $realtime;
    check_resets_clear("right after INPUT_RESET ends");

    // INPUT_RESET set and cleared at once, a cycle after the last symbol of a frame of channel 1
    // the reset is shorter than the confirmation time-out, so the first symbol after it, which
    // has no strobe, finds the frame waiting and makes its last interval long
    target = push_meeting(1, LONG_LAST) - 1;
    for (int ch = 0; ch < CHANNELS; ch++)
      if (ch != 1)
        source.push_stream(ch, 6);
    wait_sent(1, target - 2);
    hold_channel(1);
    irq_quiet = 1'b0;
    write_at_symbol(1, target, -1, ADDR_CONTROL, 16'h0001, 4'b1101, 1'b1);
    spi_write(ADDR_CONTROL, 16'h0000, 4'b1101, 4'h0, 300.0);
    pause_end[1] = $realtime;
    check_resets_clear("right after a short INPUT_RESET ends");
    check_discards("after a short INPUT_RESET with a frame of channel 1 waiting");
    spi_write(ADDR_IRQ_STATUS, 16'h0004);
    check_interrupts("after clearing bit 2");
    irq_quiet = 1'b1;

    // INPUT_RESET next to a symbol of channel 1
    // the extra symbol of a long last interval comes in the first cycle of the reset, then a
    // cycle before it, where the reset acts while the second discard of that cycle is owed. a
    // late strobe in the first cycle then counts the cut frame once and starts a frame that
    // the reset cuts a cycle later. the symbol after each is held past the reset
    foreach (meetings[i]) begin
      target = push_meeting(1, meetings[i]);
      for (int ch = 0; ch < CHANNELS; ch++)
        if (ch != 1)
          source.push_stream(ch, 6);
      wait_sent(1, target - 2);
      hold_channel(1);
      irq_quiet = 1'b0;
      write_at_symbol(1, target, offsets[i], ADDR_CONTROL, 16'h0001, 4'b1101, 1'b1);
      wait_status(16'h0001, 16'h0001, 20_000.0, "INPUT_RESET effective");
      spi_write(ADDR_CONTROL, 16'h0000, 4'b1101, 4'h0, 300.0);
      pause_end[1] = $realtime;
      check_resets_clear("right after INPUT_RESET ends");
      check_discards($sformatf("after INPUT_RESET met symbol %0d of channel 1", target));
      spi_write(ADDR_IRQ_STATUS, 16'h0004);
      check_interrupts("after clearing bit 2");
      irq_quiet = 1'b1;
    end
    model[1].phase_check = 1'b0;

    // ALIGN on each channel in mid-frame while another channel drains
    // the write starts early in an interval, so that it lands well clear of a strobe
    for (int ch = 0; ch < CHANNELS; ch++)
      source.push_stream(ch, 12);
    for (int ch = 0; ch < CHANNELS; ch++) begin
      for (int c = 0; c < CHANNELS; c++)
        cuts[c] = model[c].frames_cut;
      other = -1;
      while (other < 0) begin
        @(posedge core_clk);
        if (model[ch].filling && model[ch].code >= 8 && model[ch].code <= 80)
          for (int c = 0; c < CHANNELS; c++)
            if (c != ch && model[c].expected.size() >= 16)
              other = c;
      end
      spi_write(ADDR_ALIGN, 16'(1 << ch), 4'(1 << ch));
      model[ch].phase_check = 1'b0;
      if (!model[other].has_ready())
        error($sformatf("channel %0d: the test meant it to drain across the ALIGN of channel %0d", other, ch));
      for (int c = 0; c < CHANNELS; c++)
        if (model[c].frames_cut != cuts[c] + (c == ch))
          error($sformatf("channel %0d: the test meant ALIGN of channel %0d to cut a frame of that channel only", c, ch));
      read_check(ADDR_FRAMES_DISCARDED + 7'(ch), expected_counter(ADDR_FRAMES_DISCARDED + 7'(ch)),
                 $sformatf("FRAMES_DISCARDED[%0d] after its ALIGN", ch));
      check_interrupts($sformatf("after ALIGN of channel %0d", ch));
    end
    wait_drained(1_000_000.0, "reset_input after the realignments");
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_model(ch, frames[ch], ch == 1 ? 5 : 0, 0, model[ch].symbols_discarded);
    check_counters();
    check_interrupts("at the end");
  endtask

  task automatic reset_one_channel(input int ch);
    wait_tag(ch, 2, 400_000.0);
    spi_write(ADDR_CONTROL, 16'(1 << (ch + 1)), 4'(1 << ch));
    wait_status(16'(1 << (ch + 1)), 16'(1 << (ch + 1)), 60_000.0, $sformatf("CHANNEL_RESET[%0d] effective", ch));
    #(2000.0);
    spi_write(ADDR_CONTROL, 16'h0000, 4'h0, 4'(1 << ch));
    check_resets_clear($sformatf("right after CHANNEL_RESET[%0d] ends", ch));
    model[ch].phase_check = 1'b0;
  endtask

  task automatic run_reset_channel();
    boot();
    set_frame(8);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, 32, 8 >> ch[0], ch[0]);
    pattern = '{0, 1, 2, 3};
    source.stream_intervals = 8;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model[ch].phase_check = 1'b1;
      source.push_stream(ch, 16);
    end
    input_enabled = 1'b1;
    reset_one_channel(0);
    reset_one_channel(2);
    for (int ch = 0; ch < CHANNELS; ch++)
      source.push_stream(ch, 10);
    reset_one_channel(1);
    reset_one_channel(3);
    for (int ch = 0; ch < CHANNELS; ch++)
      source.push_stream(ch, 10);
    wait_drained(1_000_000.0, "reset_channel");
    for (int ch = 0; ch < CHANNELS; ch++)
      if (model[ch].frames_sent < 2)
        error($sformatf("channel %0d: the test meant a frame to drain after its reset", ch));
    check_counters();
  endtask

  task automatic run_reset_output();
    boot();
    set_frame(4);
    for (int ch = 0; ch < CHANNELS; ch++)
      set_channel(ch, 32, 4, ch[0]);
    pattern = '{0, 1, 2, 3, -1};
    source.stream_intervals = 4;
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model[ch].phase_check = 1'b1;
      source.push_stream(ch, 12);
    end
    input_enabled = 1'b1;
    for (int round = 0; round < 2; round++) begin
      wait_tag(-1, 127, 400_000.0);
      while (last_tag_sequence != round)
        wait_tag(-1, 127, 400_000.0);
      #(2000.0);
      spi_write(ADDR_CONTROL, 16'h0020);
      wait_status(16'h0020, 16'h0020, 50_000.0, "OUTPUT_RESET effective");
      #(10_000.0 * (round + 1));
      spi_write(ADDR_CONTROL, 16'h0000);
      check_resets_clear("right after OUTPUT_RESET ends");
    end
    wait_drained(1_000_000.0, "reset_output");
    for (int ch = 0; ch < CHANNELS; ch++)
      expect_model(ch, 3, 0, 0, 0);
    check_counters();
  endtask

  task automatic run_spi();
    logic [15:0] data;
    logic [6:0] unlisted [10] = '{7'h0C, 7'h0D, 7'h0F, 7'h23, 7'h2F, 7'h40, 7'h41, 7'h48, 7'h61, 7'h7F};
    boot();

    // reset values
    read_check(ADDR_ID, ID_VALUE, "ID");
    read_check(ADDR_CONTROL, 16'h0000, "CONTROL");
    read_check(ADDR_FRAME, FRAME_RESET, "FRAME");
    read_check(ADDR_ALIGN, 16'h0000, "ALIGN");
    for (int c = 0; c < CHANNELS; c++)
      read_check(ADDR_CONFIG + 7'(c), CONFIG_RESET, $sformatf("CHANNEL_CONFIG[%0d]", c));
    read_check(ADDR_STATUS, 16'h0000, "STATUS");
    read_check(ADDR_IRQ_STATUS, 16'h0000, "IRQ_STATUS");
    read_check(ADDR_IRQ_ENABLE, 16'h0000, "IRQ_ENABLE");
    read_check(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS");
    read_check(ADDR_BIST_LAST, 16'h03FF, "BIST_LAST_ADDR");
    check_counters();

    // read and write, unused bits read zero
    for (int c = 0; c < CHANNELS; c++) begin
      spi_write(ADDR_CONFIG + 7'(c), 16'hFAAA >> c);
      read_check(ADDR_CONFIG + 7'(c), (16'hFAAA >> c) & 16'h07FF, $sformatf("CHANNEL_CONFIG[%0d]", c));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      spi_write(ADDR_CONFIG + 7'(c), 16'h0555 << c);
      read_check(ADDR_CONFIG + 7'(c), (16'h0555 << c) & 16'h07FF, $sformatf("CHANNEL_CONFIG[%0d]", c));
    end

    // FRAME takes a lower K only with all four channel resets shown in STATUS
    spi_write(ADDR_FRAME, 16'hFFEA);
    frame_check(11, "after a higher K");
    spi_write(ADDR_FRAME, 16'hFFF5);
    frame_check(22, "after a second higher K");
    spi_write(ADDR_FRAME, 16'h000A);
    frame_check(22, "after a lower K with no channel in reset");
    for (int c = 0; c < CHANNELS; c++) begin
      spi_write(ADDR_CONTROL, 16'h001E & ~16'(2 << c));
      wait_status(16'h001E, 16'h001E & ~16'(2 << c), 20_000.0, $sformatf("every channel but %0d in reset", c));
      spi_write(ADDR_FRAME, 16'h000A);
      frame_check(22, $sformatf("after a lower K with channel %0d out of reset", c));
    end
    spi_write(ADDR_CONTROL, 16'h001E);
    wait_status(16'h001E, 16'h001E, 20_000.0, "every channel in reset");
    spi_write(ADDR_FRAME, 16'hFFEA);
    frame_check(11, "after a lower K in channel reset");
    spi_write(ADDR_FRAME, 16'h0004);
    frame_check(5, "after a second lower K in channel reset");
    spi_write(ADDR_CONTROL, 16'h0000);
    spi_write(ADDR_FRAME, 16'h0003);
    frame_check(5, "after K lowered by one with no channel in reset");
    spi_write(ADDR_FRAME, 16'h0004);
    frame_check(5, "after an equal K");
    spi_write(ADDR_FRAME, 16'h0005);
    frame_check(6, "after K raised by one");
    spi_write(ADDR_FRAME, 16'hFFF5);
    frame_check(22, "after a higher K with no channel in reset");
    spi_write(ADDR_IRQ_ENABLE, 16'hFD55);
    read_check(ADDR_IRQ_ENABLE, 16'h0155, "IRQ_ENABLE");
    spi_write(ADDR_IRQ_ENABLE, 16'h02AA);
    read_check(ADDR_IRQ_ENABLE, 16'h02AA, "IRQ_ENABLE");
    spi_write(ADDR_BIST_LAST, 16'hFEAA);
    read_check(ADDR_BIST_LAST, 16'h02AA, "BIST_LAST_ADDR");
    spi_write(ADDR_BIST_LAST, 16'h0155);
    read_check(ADDR_BIST_LAST, 16'h0155, "BIST_LAST_ADDR");

    // every reset bit at once, then released
    spi_write(ADDR_CONTROL, 16'hFFFF);
    read_check(ADDR_CONTROL, 16'h003F, "CONTROL");
    wait_status(16'h003F, 16'h003F, 20_000.0, "every reset effective");
    spi_write(ADDR_CONTROL, 16'h0000);
    read_check(ADDR_STATUS, 16'h0000, "STATUS after the resets");

    // read-only and write-only registers
    spi_write(ADDR_ID, 16'h0000);
    read_check(ADDR_ID, ID_VALUE, "ID after a write");
    spi_write(ADDR_STATUS, 16'hFFFF);
    read_check(ADDR_STATUS, 16'h0000, "STATUS after a write");
    spi_write(ADDR_BIST_STATUS, 16'hFFFF);
    read_check(ADDR_BIST_STATUS, 16'h0000, "BIST_STATUS after a write");
    spi_write(ADDR_ALIGN, 16'h0000);
    read_check(ADDR_ALIGN, 16'h0000, "ALIGN");

    // unlisted addresses
    foreach (unlisted[i]) begin
      spi_write(unlisted[i], 16'hFFFF);
      read_check(unlisted[i], 16'h0000, $sformatf("unlisted 0x%02h", unlisted[i]));
    end
    read_check(ADDR_CONTROL, 16'h0000, "CONTROL after unlisted writes");
    read_check(ADDR_FRAME, 16'h0015, "FRAME after unlisted writes");
    read_check(ADDR_IRQ_ENABLE, 16'h02AA, "IRQ_ENABLE after unlisted writes");
    read_check(ADDR_STATUS, 16'h0000, "STATUS after unlisted writes");

    // transfers cut short by CSN, writing a K that FRAME would take
    spi_transfer(1'b0, ADDR_FRAME, 16'h001A, 20, 4'h0, 4'h0, 0.0, data);
    spi_transfer(1'b0, ADDR_FRAME, 16'h001A, 31, 4'h0, 4'h0, 0.0, data);
    spi_transfer(1'b1, ADDR_FRAME, 16'h0000, 12, 4'h0, 4'h0, 0.0, data);
    read_check(ADDR_FRAME, 16'h0015, "FRAME after cut transfers");
    spi_transfer(1'b0, ADDR_CONTROL, 16'h0001, 4, 4'h0, 4'h0, 0.0, data);
    read_check(ADDR_CONTROL, 16'h0000, "CONTROL after a cut transfer");

    // reads cut by spi_csn at both ends of its window after rise 17, with SCLK stopped while
    // spi_csn is high and running on
    cut_read(0.0, 1'b1, 16'h0123);
    cut_read(45.0, 1'b1, 16'h0321);
    cut_read(0.0, 1'b0, 16'h0231);
    cut_read(45.0, 1'b0, 16'h0132);

    // rises after the 32nd
    long_write(16'h0099, 16'h0155);

    // counters and interrupts from one-interval frames
    set_frame(1);
    for (int c = 0; c < CHANNELS; c++)
      set_channel(c, 32, 1, 1'b0);
    spi_write(ADDR_IRQ_ENABLE, 16'h0000);
    pattern = '{0, 1, 2, 3};
    source.stream_intervals = 1;
    source.push_interval(0, 300, -1, 0);
    source.push_stream(0, 1);
    repeat (4)
      source.push_interval(0, 64, 0, 0);
    source.push_interval(1, 7, -1, 0);
    source.push_interval(1, 128, 0, 0);
    source.push_interval(1, 100, 0, 0);
    source.push_stream(1, 2);
    source.push_interval(2, 17, -1, 0);
    source.push_stream(2, 1);
    repeat (2)
      source.push_interval(2, 64, 0, 0);
    source.push_stream(2, 1);
    source.push_interval(3, 9, -1, 0);
    repeat (3)
      source.push_interval(3, 64, 0, 0);
    input_enabled = 1'b1;
    wait_drained(200_000.0, "spi traffic");

    // overruns while the drain is held
    spi_write(ADDR_CONTROL, 16'h0020);
    wait_status(16'h0020, 16'h0020, 20_000.0, "OUTPUT_RESET effective");
    for (int c = 0; c < CHANNELS; c++)
      source.push_stream(c, 3 + c);
    while (!source.empty())
      @(posedge core_clk);
    #(2000.0);
    spi_write(ADDR_CONTROL, 16'h0000);
    wait_drained(200_000.0, "spi overrun traffic");
    expect_model(0, 3, 4, 1, 300);
    expect_model(1, 5, 1, 2, 7);
    expect_model(2, 4, 2, 3, 17);
    expect_model(3, 2, 3, 4, 9);
    check_counters();

    read_check(ADDR_IRQ_STATUS, 16'h01FE, "IRQ_STATUS");
    if (irq !== 1'b0)
      error("irq high with every interrupt disabled");
    spi_write(ADDR_IRQ_ENABLE, 16'h0100);
    repeat (8) @(posedge core_clk);
    if (irq !== 1'b1)
      error("irq low with the overrun interrupt pending and enabled");
    spi_write(ADDR_IRQ_STATUS, 16'h02FB);
    read_check(ADDR_IRQ_STATUS, 16'h0104, "IRQ_STATUS after clearing other bits");
    spi_write(ADDR_IRQ_STATUS, 16'h0100);
    read_check(ADDR_IRQ_STATUS, 16'h0004, "IRQ_STATUS after clearing bit 8");
    repeat (8) @(posedge core_clk);
    if (irq !== 1'b0)
      error("irq high after its interrupt was cleared");

    // each counter cleared alone, the others hold distinct counts
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      spi_write(ADDR_SYMBOLS_DISCARDED + 7'(c), 16'h1234);
      check_counters();
      spi_write(ADDR_FRAMES_OVERRUN + 7'(c), 16'hFFFF);
      check_counters();
      spi_write(ADDR_FRAMES_DISCARDED + 7'(c), 16'h0000);
      check_counters();
      spi_write(ADDR_FRAMES_SENT + 7'(c), 16'h00FF);
      check_counters();
    end
    spi_write(ADDR_INPUT_DROPS, 16'h0000);
    check_counters();

    // counter saturation, one unaligned symbol every dmd_clk cycle
    spi_write(ADDR_ALIGN, 16'h0001);
    pattern = '{0};
    source.push_interval(0, 65_540, -1, 0);
    wait_drained(3_000_000.0, "saturation traffic");
    read_check(ADDR_SYMBOLS_DISCARDED, 16'hFFFF, "SYMBOLS_DISCARDED[0] after 65540 symbols");
    spi_write(ADDR_SYMBOLS_DISCARDED, 16'h0000);
    check_counters();
  endtask

  // read of ID cut after rise 17, then a whole write of BIST_LAST_ADDR.
  // the pins are driven here rather than by the host process, so that spi_csn can rise inside
  // its window and SCLK can stop while it is high. spi_csn falls again 45 ns after the time of
  // rise 19, which keeps it high 200 ns at least and low 55 ns before rise 1
  task automatic cut_read(input realtime cut_delay, input bit stop_sclk, input logic [15:0] data);
    logic [31:0] command;
    realtime csn_rise;
    string when;
    bit miso_high;
    when = $sformatf("spi_csn rose %0.0f ns after rise 17 of a read, SCLK %s", cut_delay,
                     stop_sclk ? "stopped" : "running");
    command = {1'b1, ADDR_ID, 8'h00, 16'h0000};

    // read up to rise 17
    @(posedge spi_sclk);
    #(30.0);
    spi_csn = 1'b0;
    for (int i = 1; i <= 17; i++) begin
      spi_mosi = command[32 - i];
      #(SPI_PERIOD - 35.0);
      if (i == 17 && spi_miso !== 1'b1)
        error($sformatf("bit 15 of ID is %b on spi_miso before rise 17", spi_miso));
      @(posedge spi_sclk);
      if (i < 17)
        #(30.0);
    end

    // cut
    spi_clock_stopped = stop_sclk;
    #(cut_delay);
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    csn_rise = $realtime;
    miso_high = 1'b0;
    while ($realtime < csn_rise + 245.0 - cut_delay - 1.0) begin
      #(1.0);
      if (spi_miso !== 1'b0 && !miso_high) begin
        error($sformatf("spi_miso %b %0.0f ns after %s", spi_miso, $realtime - csn_rise, when));
        miso_high = 1'b1;
      end
    end
    wait_until(csn_rise + 245.0 - cut_delay);

    // whole write
    command = {1'b0, ADDR_BIST_LAST, 8'h00, data};
    spi_clock_stopped = 1'b0;
    spi_csn = 1'b0;
    spi_mosi = command[31];
    #(SPI_PERIOD - 46.0);
    for (int i = 1; i <= 32; i++) begin
      if (spi_miso !== 1'b0)
        error($sformatf("spi_miso %b at rise %0d of a write after %s", spi_miso, i, when));
      @(posedge spi_sclk);
      if (i == 32)
        write_applied(ADDR_BIST_LAST, data);
      #(30.0);
      if (i < 32) begin
        spi_mosi = command[31 - i];
        #(SPI_PERIOD - 31.0);
      end
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    repeat (3) @(posedge spi_sclk);
    read_check(ADDR_BIST_LAST, data, $sformatf("BIST_LAST_ADDR written after %s", when));
    read_check(ADDR_ID, ID_VALUE, $sformatf("ID after %s", when));
  endtask

  // write of BIST_LAST_ADDR with 64 more SCLK rises before spi_csn rises, each 32 of them
  // carrying a write of IRQ_ENABLE, which a counter that ran on past 32 would take
  task automatic long_write(input logic [15:0] data, input logic [15:0] other);
    logic [95:0] bits;
    bits = {1'b0, ADDR_BIST_LAST, 8'h00, data, {2{1'b0, ADDR_IRQ_ENABLE, 8'h00, other}}};
    @(posedge spi_sclk);
    #(30.0);
    spi_csn = 1'b0;
    for (int i = 1; i <= 96; i++) begin
      spi_mosi = bits[96 - i];
      #(SPI_PERIOD - 31.0);
      if (spi_miso !== 1'b0)
        error($sformatf("spi_miso %b at rise %0d of a write with 96 SCLK rises", spi_miso, i));
      @(posedge spi_sclk);
      if (i == 32)
        write_applied(ADDR_BIST_LAST, data);
      #(30.0);
    end
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    repeat (3) @(posedge spi_sclk);
    read_check(ADDR_BIST_LAST, data, "BIST_LAST_ADDR after a write with 96 SCLK rises");
    read_check(ADDR_IRQ_ENABLE, reg_irq_enable, "IRQ_ENABLE after a write with 96 SCLK rises");
  endtask

  // edges count from rst_n or test_mode rising, and mac_clk carries the group 3 clock
  // forked by the test-mode run alone, so that the functional runs carry no process woken on every edge
  task automatic watch_scan_clock();
    bit mac_due;
    forever begin
      @(posedge core_clk);
      if (!test_mode || !rst_n) begin
        scan_edge = 0;
        tester_state = CYCLE_HOLD;
      end else begin
        scan_edge++;
        mac_due = (tester_state == CYCLE_SHIFT && scan_edge % 4 == 3) ||
                  (tester_state == CYCLE_CAPTURE && scan_edge % 4 == 0);

        // scan_en is registered at the last edge of each tester cycle
        if (scan_edge % 4 == 3) begin
          case (tester_state)
            CYCLE_SHIFT: tester_state = scan_en ? CYCLE_SHIFT : CYCLE_IDLE;
            CYCLE_IDLE: tester_state = CYCLE_CAPTURE;
            CYCLE_CAPTURE: tester_state = CYCLE_AFTER;
            default: tester_state = scan_en ? CYCLE_SHIFT : CYCLE_HOLD;
          endcase
        end

        #(core_period / 4.0);
        if (scan_checking && mac_clk !== mac_due)
          error($sformatf("test mode edge %0d: mac_clk %b, the group 3 clock %b", scan_edge, mac_clk, mac_due));
        #(core_period / 2.0);
        if (scan_checking && mac_clk !== 1'b0)
          error($sformatf("test mode edge %0d: mac_clk high while core_clk is low", scan_edge));
      end
    end
  endtask

  task automatic next_tester_cycle();
    do begin
      @(posedge core_clk);
      #(2.0);
    end while (scan_edge % 4 != 3);
  endtask

  task automatic check_outputs_low(input string when);
    if (mac_valid !== 1'b0 || mac_sop !== 1'b0 || mac_data !== 21'h0 || irq !== 1'b0 || spi_miso !== 1'b0)
      error($sformatf("%s: mac_valid %b mac_sop %b mac_data %06h irq %b spi_miso %b", when, mac_valid, mac_sop,
                      mac_data, irq, spi_miso));
  endtask

  // only what the scan chains leave alone is checked in test mode, because the final netlist
  // shifts every scan flop where the RTL clocks it functionally
  task automatic run_test_mode();
    logic [15:0] command;
    boot();
    fork
      watch_scan_clock();
    join_none

    // stop the chip in mid-drain with bit 15 of ID on spi_miso
    set_frame(1);
    set_channel(0, 32, 1, 1'b0);
    pattern = '{0};
    source.stream_intervals = 1;
    source.push_stream(0, 2);
    input_enabled = 1'b1;
    wait_tag(0, 0, 100_000.0);
    input_enabled = 1'b0;
    monitor_enabled = 1'b0;
    dmd_clock_stopped = 1'b1;
    spi_clock_stopped = 1'b1;
    #(SPI_PERIOD + 10.0);
    dmd_valid = 1'b0;
    dmd_data = 12'h000;
    command = {1'b1, ADDR_ID, 8'h00};
    spi_csn = 1'b0;
    for (int i = 15; i >= 0; i--) begin
      spi_mosi = command[i];
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b1;
      #(SPI_PERIOD / 2.0);
      spi_sclk = 1'b0;
    end
    if (spi_miso !== 1'b1)
      error("bit 15 of ID is not on spi_miso after the 16th SCLK rise");
    @(negedge core_clk);
    for (int cycle = 0; cycle < 4000 && mac_valid !== 1'b1; cycle++)
      @(negedge core_clk);
    if (mac_valid !== 1'b1)
      error("mac_valid never rose in the drain");
    #(1.0);
    test_mode = 1'b1;
    scan_checking = 1'b1;
    repeat (12) @(posedge core_clk);
    if (mac_valid !== 1'b1 || spi_miso !== 1'b1)
      error($sformatf("mac_valid %b spi_miso %b moved in test mode before any shift", mac_valid, spi_miso));

    // spi_csn clears nothing in test mode
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(SPI_PERIOD);
    if (spi_miso !== 1'b1)
      error("spi_csn high cleared spi_miso in test mode");

    // rst_n reaches the reset nets without a clock
    #(3.0);
    rst_n = 1'b0;
    #(1.0);
    check_outputs_low("right after rst_n fell in test mode");
    spi_csn = 1'b1;
    spi_mosi = 1'b0;
    #(40.0);
    @(negedge core_clk);
    #(2.0);
    rst_n = 1'b1;

    // loads of six, two and one shift cycles, the second raised in the cycle after a capture
    for (int cycle = 0; cycle < 26; cycle++) begin
      next_tester_cycle();
      scan_en = (cycle >= 1 && cycle <= 6) || cycle == 10 || cycle == 11 || cycle == 18;
    end
    rst_n = 1'b0;
    #(1.0);
    check_outputs_low("right after rst_n fell in test mode after the loads");

    // back to functional operation through a chip reset
    #(40.0);
    scan_checking = 1'b0;
    test_mode = 1'b0;
    dmd_clock_stopped = 1'b0;
    spi_clock_stopped = 1'b0;
    reset_bench_model();
    #(200.0);
    release_reset();
    read_check(ADDR_ID, ID_VALUE, "ID after test mode");
    set_frame(1);
    set_channel(0, 32, 1, 1'b0);
    source.queue[0].delete();
    source.push_stream(0, 2);
    input_enabled = 1'b1;
    wait_drained(200_000.0, "traffic after test mode");
    expect_model(0, 2, 0, 0, 0);
    check_counters();
  endtask

  // BIST runs timed against the core clock

  // the write reaches the controller in cycle offset + rows * (L + 1) from the first opening
  // cycle of a bank, where bank 3 stands for the drain
  typedef struct {
    int bank;
    int offset;
    int rows;
    logic [15:0] write;
    bit done;
    string name;
  } bist_meeting_t;

  int irq_rises = 0;
  realtime irq_rise_time = 0.0;

  always @(posedge irq) begin
    irq_rises++;
    irq_rise_time = $realtime;
  end

  // edge 1 is the first core_clk rise after t
  function automatic realtime core_edge(realtime t, int n);
    return core_rise_after(t) + real'(n - 1) * core_period;
  endfunction

  function automatic int cycles_between(realtime from, realtime to);
    return int'($floor((to - from) / core_period + 0.5));
  endfunction

  // rise 32 of a start, after room for one more write, and of a later write whose edge
  // `stage` comes `apart` core cycles after busy rises. both are kept clear of a core edge,
  // and 36 SCLK periods apart at least, because one transfer must end before the next begins.
  // writes n SCLK periods apart meet only two neighbouring values of apart, so the caller
  // also varies the run length
  function automatic void plan_writes(input int apart, input int stage, output realtime first,
                                      output realtime second);
    realtime base;
    int closest;
    base = sclk_rise_time + 70.0 * SPI_PERIOD;
    closest = int'(real'(apart) * core_period / SPI_PERIOD);
    for (int j = 0; j < 25; j++) begin
      first = base + real'(j) * SPI_PERIOD;
      if (!clear_of_core_rise(first))
        continue;
      for (int n = closest - 2; n <= closest + 2; n++) begin
        if (n < 36)
          continue;
        second = first + real'(n) * SPI_PERIOD;
        if (clear_of_core_rise(second) &&
            cycles_between(core_edge(first, BIST_EDGE), core_edge(second, stage)) == apart)
          return;
      end
    end
    first = -1.0;
  endfunction

  task automatic spi_write_at(input realtime rise_32, input logic [6:0] address, input logic [15:0] data);
    wait_until(rise_32 - 31.5 * SPI_PERIOD - 30.0);
    spi_write(address, data);
    if (spi_write_time < rise_32 - 1.0 || spi_write_time > rise_32 + 1.0)
      error($sformatf("write to 0x%02h planned at %0.1f ns reached rise 32 at %0.1f ns", address, rise_32,
                      spi_write_time));
  endtask

  task automatic wait_irq(input int rises, input string what);
    realtime give_up;
    give_up = $realtime + 100_000.0;
    while (irq_rises == rises && $realtime < give_up)
      @(posedge core_clk);
    if (irq_rises == rises)
      error($sformatf("irq never rose %s", what));
  endtask

  task automatic check_signature(input int ch, input int last_row, input int reads, input string when);
    logic [63:0] signature;
    signature = bist_signature(last_row, reads);
    for (int k = 0; k < 4; k++)
      read_check(ADDR_SIGNATURE + 7'(4 * ch + k), signature[16 * k +: 16],
                 $sformatf("BIST_SIGNATURE[%0d][%0d] %s", ch, k, when));
  endtask

  // a run with a BIST_CONTROL write that reaches the controller in a chosen cycle of the run
  task automatic bist_meeting(input bist_meeting_t meeting, input int ch);
    realtime start_rise;
    realtime write_rise;
    realtime busy_edge;
    int last_row;
    int cycle;
    int rises;
    int end_cycle;
    string when;
    when = $sformatf("after a write in the %s", meeting.name);
    start_rise = -1.0;
    for (last_row = 35; last_row < 100 && start_rise < 0.0; last_row++) begin
      cycle = bist_bank_cycle(last_row, meeting.bank) + meeting.offset + meeting.rows * (last_row + 1);
      plan_writes(cycle + 1, BIST_EDGE, start_rise, write_rise);
    end
    last_row--;
    if (start_rise < 0.0) begin
      error($sformatf("no SPI timing meets the %s", meeting.name));
      return;
    end
    spi_write(ADDR_BIST_LAST, 16'(last_row));
    rises = irq_rises;
    spi_write_at(start_rise, ADDR_BIST_CONTROL, 16'h0001);
    spi_write_at(write_rise, ADDR_BIST_CONTROL, meeting.write);
    busy_edge = core_edge(start_rise, BIST_EDGE);
    wait_irq(rises, when);

    // busy falls two cycles before irq rises
    if (irq_rises > rises) begin
      end_cycle = cycles_between(busy_edge, irq_rise_time) - 2;
      if (meeting.done && end_cycle != bist_busy_cycles(last_row))
        error($sformatf("busy fell %0d cycles after it rose %s, not %0d", end_cycle, when,
                        bist_busy_cycles(last_row)));
      if (!meeting.done && (end_cycle < cycle + 3 || end_cycle > cycle + 5))
        error($sformatf("busy fell %0d cycles after it rose %s in cycle %0d", end_cycle, when, cycle));
    end

    read_check(ADDR_BIST_STATUS, meeting.done ? 16'h0002 : {12'h000, meeting.write[0], 3'b100},
               $sformatf("BIST_STATUS %s", when));
    bist_end_flag = 1'b1;
    check_interrupts(when);
    check_signature(ch, last_row, meeting.done ? -1 : bist_reads(last_row, cycle), when);
    spi_write(ADDR_IRQ_STATUS, 16'h0200);
    check_interrupts($sformatf("cleared %s", when));
    if (irq_rises != rises + 1)
      error($sformatf("irq rose %0d times %s", irq_rises - rises, when));
  endtask

  // a completed run whose end sets IRQ_STATUS[9] offset cycles after the write that clears it
  // the bit is set at the edge after busy falls, and an end in the cycle of the clearing write
  // leaves it set
  task automatic bist_clear_meeting(input int offset);
    realtime start_rise;
    realtime clear_rise;
    realtime busy_edge;
    int last_row;
    int rises;
    string when;
    when = offset == 0 ? "with the run ending in the cycle of the clearing write" :
           $sformatf("with the run ending a cycle %s the clearing write", offset < 0 ? "before" : "after");
    start_rise = -1.0;
    for (last_row = 12; last_row < 80 && start_rise < 0.0; last_row++)
      plan_writes(bist_busy_cycles(last_row) + 1 - offset, WRITE_EDGE, start_rise, clear_rise);
    last_row--;
    if (start_rise < 0.0) begin
      error($sformatf("no SPI timing meets the end of a run %s", when));
      return;
    end
    spi_write(ADDR_BIST_LAST, 16'(last_row));
    rises = irq_rises;
    spi_write_at(start_rise, ADDR_BIST_CONTROL, 16'h0001);
    spi_write_at(clear_rise, ADDR_IRQ_STATUS, 16'h0200);
    busy_edge = core_edge(start_rise, BIST_EDGE);
    wait_until(busy_edge + real'(bist_busy_cycles(last_row) + 8) * core_period);
    bist_end_flag = offset >= 0;
    read_check(ADDR_BIST_STATUS, 16'h0002, $sformatf("BIST_STATUS %s", when));
    check_interrupts(when);
    if (irq_rises != rises + 1)
      error($sformatf("irq rose %0d times %s", irq_rises - rises, when));
    else if (cycles_between(busy_edge, irq_rise_time) != bist_busy_cycles(last_row) + 2)
      error($sformatf("irq rose %0d cycles after busy %s", cycles_between(busy_edge, irq_rise_time), when));
    if (bist_end_flag) begin
      spi_write(ADDR_IRQ_STATUS, 16'h0200);
      check_interrupts($sformatf("cleared %s", when));
    end
  endtask

  task automatic run_bist();
    logic [15:0] data;
    logic [63:0] signature;
    int last_rows [2] = '{15, 15};
    int rises;
    bist_meeting_t meetings [12] = '{
      '{0, 2, 10, 16'h0002, 1'b0, "closing cycle of bank 0"},
      '{1, 0, 0, 16'h0002, 1'b0, "first opening cycle of bank 1"},
      '{1, 1, 0, 16'h0002, 1'b0, "second opening cycle of bank 1"},
      '{1, 2, 0, 16'h0002, 1'b0, "first march cycle of bank 1"},
      '{1, 24, 1, 16'h0002, 1'b0, "read of element 1 in bank 1"},
      '{1, 25, 1, 16'h0002, 1'b0, "write of element 1 in bank 1"},
      '{1, 8, 7, 16'h0002, 1'b0, "read of element 4 in bank 1"},
      '{2, 7, 9, 16'h0003, 1'b0, "read of element 5 in bank 2, with start and abort together"},
      '{2, 2, 10, 16'h0002, 1'b0, "closing cycle of bank 2"},
      '{3, 0, 0, 16'h0002, 1'b1, "first drain cycle"},
      '{3, 2, 0, 16'h0002, 1'b1, "last drain cycle, in which the run completes"},
      '{3, 3, 0, 16'h0002, 1'b1, "first idle cycle after the run"}};
    boot();
    set_frame(1);
    spi_write(ADDR_IRQ_ENABLE, 16'h0200);
    pattern = '{0, 1, 2, 3};
    source.stream_intervals = 1;
    source.push_stream(0, 2);
    input_enabled = 1'b1;

    // refused while the channels run
    rises = irq_rises;
    spi_write(ADDR_BIST_LAST, 16'h000F);
    spi_write(ADDR_BIST_CONTROL, 16'h0001);
    spi_read(ADDR_BIST_STATUS, data);
    if (data[3:0] !== 4'b1000)
      error($sformatf("BIST_STATUS 0x%04h after a start with the channels running", data));
    check_interrupts("after a refused start");
    if (irq_rises != rises)
      error("irq rose after a refused start");
    wait_drained(200_000.0, "bist traffic");

    spi_write(ADDR_CONTROL, 16'h001E);
    wait_status(16'h001E, 16'h001E, 20_000.0, "every channel in reset");
    for (int run = 0; run < 2; run++) begin
      spi_write(ADDR_BIST_LAST, 16'(last_rows[run]));
      rises = irq_rises;
      spi_write(ADDR_BIST_CONTROL, 16'h0001);
      spi_read(ADDR_BIST_STATUS, data);
      if (data[0] !== 1'b1)
        error($sformatf("BIST_STATUS 0x%04h right after start", data));
      do
        spi_read(ADDR_BIST_STATUS, data);
      while (data[0] === 1'b1 && $realtime < 2_000_000.0);
      if (data[1:0] !== 2'b10)
        error($sformatf("BIST_STATUS 0x%04h at the end of a run", data));
      bist_end_flag = 1'b1;
      read_check(ADDR_IRQ_STATUS, expected_irq_status(), "IRQ_STATUS after BIST");
      if (irq !== 1'b1)
        error("irq low after BIST done");
      spi_write(ADDR_IRQ_STATUS, 16'h0200);
      read_check(ADDR_IRQ_STATUS, 16'h0000, "IRQ_STATUS after clearing BIST done");
      if (irq_rises != rises + 1)
        error($sformatf("irq rose %0d times in a completed run", irq_rises - rises));
      signature = bist_signature(last_rows[run]);
      for (int c = 0; c < CHANNELS; c++)
        for (int k = 0; k < 4; k++)
          read_check(ADDR_SIGNATURE + 7'(4 * c + k), signature[16 * k +: 16],
                     $sformatf("BIST_SIGNATURE[%0d][%0d]", c, k));
      if (run == 0) begin
        spi_write(ADDR_BIST_LAST, 16'h03FF);
        spi_write(ADDR_BIST_CONTROL, 16'h0001);
        spi_read(ADDR_STATUS, data);
        if (data[10] !== 1'b1)
          error($sformatf("STATUS 0x%04h while BIST runs", data));
        rises = irq_rises;
        spi_write(ADDR_BIST_CONTROL, 16'h0002);
        spi_read(ADDR_BIST_STATUS, data);
        if (data[0] !== 1'b0 || data[2] !== 1'b1)
          error($sformatf("BIST_STATUS 0x%04h after abort", data));
        read_check(ADDR_STATUS, 16'h001E, "STATUS after abort");
        bist_end_flag = 1'b1;
        check_interrupts("after abort");
        spi_write(ADDR_IRQ_STATUS, 16'h0200);
        check_interrupts("after clearing the aborted run");
        if (irq_rises != rises + 1)
          error($sformatf("irq rose %0d times in an aborted run", irq_rises - rises));
      end
    end

    // abort while idle
    rises = irq_rises;
    spi_write(ADDR_BIST_CONTROL, 16'h0002);
    read_check(ADDR_BIST_STATUS, 16'h0002, "BIST_STATUS after an abort while idle");
    check_interrupts("after an abort while idle");

    // start and abort together on an idle controller, with the interrupt disabled
    spi_write(ADDR_IRQ_ENABLE, 16'h0000);
    spi_write(ADDR_BIST_LAST, 16'h0007);
    spi_write(ADDR_BIST_CONTROL, 16'h0003);
    read_check(ADDR_BIST_STATUS, 16'h0001, "BIST_STATUS after start and abort while idle");
    do
      spi_read(ADDR_BIST_STATUS, data);
    while (data[0] === 1'b1 && $realtime < 2_000_000.0);
    if (data !== 16'h0002)
      error($sformatf("BIST_STATUS 0x%04h at the end of a run started with an abort", data));
    bist_end_flag = 1'b1;
    check_interrupts("at the end of a run with the interrupt disabled");
    check_signature(0, 7, -1, "after a run started with an abort");
    if (irq_rises != rises)
      error("irq rose with its enable clear");
    spi_write(ADDR_IRQ_ENABLE, 16'h0200);
    check_interrupts("once the interrupt is enabled");
    spi_write(ADDR_IRQ_STATUS, 16'h0200);
    check_interrupts("after clearing the run started with an abort");
    if (irq_rises != rises + 1)
      error($sformatf("irq rose %0d times for one run", irq_rises - rises));

    // start refused during a run
    spi_write(ADDR_BIST_LAST, 16'h001F);
    rises = irq_rises;
    spi_write(ADDR_BIST_CONTROL, 16'h0001);
    spi_write(ADDR_BIST_CONTROL, 16'h0001);
    read_check(ADDR_BIST_STATUS, 16'h0009, "BIST_STATUS after a start during a run");
    wait_irq(rises, "after a start refused during a run");
    read_check(ADDR_BIST_STATUS, 16'h000A, "BIST_STATUS at the end of a run with a refused start");
    bist_end_flag = 1'b1;
    check_interrupts("at the end of a run with a refused start");
    check_signature(1, 31, -1, "after a run with a refused start");
    spi_write(ADDR_IRQ_STATUS, 16'h0200);
    check_interrupts("after clearing the run with a refused start");
    if (irq_rises != rises + 1)
      error($sformatf("irq rose %0d times in a run with a refused start", irq_rises - rises));

    // BIST_CONTROL writes that reach the controller in chosen cycles of a run
    // bank 0 opens too early for a second write, so the opening cycles are met on bank 1
    foreach (meetings[i]) begin
      bist_meeting(meetings[i], i % CHANNELS);
      if (!meetings[i].done) begin
        spi_write(ADDR_BIST_CONTROL, 16'h0002);
        read_check(ADDR_BIST_STATUS, meetings[i].write[0] ? 16'h000C : 16'h0004,
                   $sformatf("BIST_STATUS after an abort while idle, %s", meetings[i].name));
        check_interrupts($sformatf("after an abort while idle, %s", meetings[i].name));
      end
    end

    // end of a run next to the write that clears IRQ_STATUS[9]
    for (int offset = -1; offset <= 1; offset++)
      bist_clear_meeting(offset);

    // the datapath works again after the test
    spi_write(ADDR_CONTROL, 16'h0000);
    for (int ch = 0; ch < CHANNELS; ch++)
      source.push_stream(ch, 2);
    wait_drained(200_000.0, "traffic after BIST");
    check_counters();

    // start refused after a completed run
    rises = irq_rises;
    spi_write(ADDR_BIST_CONTROL, 16'h0001);
    read_check(ADDR_BIST_STATUS, 16'h000A, "BIST_STATUS after a start with the channels running");
    check_interrupts("after a start refused after a completed run");
    if (irq_rises != rises)
      error("irq rose after a start refused after a completed run");
  endtask

  initial begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      model[ch] = new(ch);
      reg_config[ch] = CONFIG_RESET;
      channel_reset_requested[ch] = 1'b0;
      channel_reset_time[ch] = 0.0;
      discards_at_clear[ch] = 0;
      overruns_at_clear[ch] = 0;
      sent_count[ch] = 0;
      pause_start[ch] = -1.0;
      pause_end[ch] = -1.0;
      strobe_hold_start[ch] = -1.0;
      strobe_hold_end[ch] = -1.0;
    end
    source = new();
    for (int a = 0; a < 128; a++)
      counter_base[a] = 0;
    errors = 0;
    slot_expected = null;

    if (!$value$plusargs("test=%s", test_name))
      error("no +test= given");
    case (test_name)
      "workload": run_workload();
      "orderings": run_orderings();
      "minislot_mix": run_minislot_mix();
      "framing": run_framing();
      "overrun_config": begin
        run_overrun_config();
        run_frame_length();
      end
      "reset_chip": run_reset_chip();
      "reset_input": run_reset_input();
      "reset_channel": run_reset_channel();
      "reset_output": run_reset_output();
      "spi": run_spi();
      "bist": run_bist();
      "test_mode": run_test_mode();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(WATCHDOG_NS);
    error("watchdog expired");
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
