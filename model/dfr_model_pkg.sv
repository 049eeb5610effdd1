package dfr_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHANNELS = 4;
  localparam int CODES = 128;
  localparam int LANES = 3;
  localparam int BANKS = 3;
  localparam int ROWS = 1024;
  localparam int REGION_ROWS = 512;
  localparam int REGIONS = 2;
  localparam int CONFIRM_CYCLES = 512;
  localparam int SEQUENCE_MODULO = 32;
  localparam logic [63:0] MISR_SEED = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] MISR_TAPS = 64'h0000_0000_0000_001B;

  // a stimulus that lands this close to the time-out could go either way in the chip
  localparam int CONFIRM_GUARD_BEFORE = 24;
  localparam int CONFIRM_GUARD_AFTER = 64;

  int errors;

  function automatic void fail(string text);
    errors++;
    $display("BENCH ERROR at %0.1f ns: %s", $realtime, text);
  endfunction

  typedef struct packed {
    int intervals;
    int codes;
    int subframe;
    bit trellis;
  } frame_config_t;

  typedef struct packed {
    int row;
    int bank;
    int lane;
  } pointer_t;

  // word formats

  function automatic logic [20:0] symbol_word(logic erasure, logic [9:0] i, logic [9:0] q);
    return {erasure, i, q};
  endfunction

  function automatic logic [20:0] tag_word(int channel, int frame_sequence, int minislot, int codes, bit trellis);
    logic [20:0] word;
    word[20:19] = 2'(channel);
    word[18:14] = 5'(frame_sequence);
    word[13:7] = 7'(minislot);
    word[6:2] = 5'(codes - 1);
    word[1] = trellis;
    word[0] = ^word[20:1];
    return word;
  endfunction

  function automatic bit tag_parity_ok(logic [20:0] word);
    return ^word == 1'b0;
  endfunction

  function automatic string tag_text(logic [20:0] word);
    return $sformatf("tag %06h (channel %0d sequence %0d minislot %0d codes %0d trellis %0d)", word, word[20:19],
                     word[18:14], word[13:7], int'(word[6:2]) + 1, word[1]);
  endfunction

  // memory layout

  function automatic pointer_t symbol_pointer(int region, int interval, int code);
    int s;
    int w;
    pointer_t p;
    s = CODES * interval + code;
    w = s / LANES;
    p.lane = s % LANES;
    p.bank = w % BANKS;
    p.row = w / BANKS + REGION_ROWS * region;
    return p;
  endfunction

  // steps are split into lane, bank and row digits once, as the walker does at frame start
  function automatic pointer_t pointer_add(pointer_t p, int step);
    int lane_step;
    int bank_step;
    int row_step;
    int carry;
    lane_step = step % LANES;
    bank_step = (step / LANES) % BANKS;
    row_step = step / (LANES * BANKS);
    p.lane = p.lane + lane_step;
    carry = p.lane >= LANES;
    if (carry != 0)
      p.lane = p.lane - LANES;
    p.bank = p.bank + bank_step + carry;
    carry = p.bank >= BANKS;
    if (carry != 0)
      p.bank = p.bank - BANKS;
    p.row = p.row + row_step + carry;
    return p;
  endfunction

  function automatic int minislots(int codes);
    return CODES / codes;
  endfunction

  // frame length rule
  function automatic bit frame_write_taken(logic [4:0] current, logic [4:0] written, bit all_channels_in_reset);
    return written >= current || all_channels_in_reset;
  endfunction

  class dfr_frame_store;
    logic [63:0] bank [BANKS][ROWS];

    function new();
      for (int b = 0; b < BANKS; b++)
        for (int r = 0; r < ROWS; r++)
          bank[b][r] = '0;
    endfunction

    // a word is assembled from lane 0, so lanes that a frame never reaches stay zero
    function void write_symbol(int region, int interval, int code, logic [20:0] symbol);
      pointer_t p;
      logic [63:0] word;
      p = symbol_pointer(region, interval, code);
      word = (p.lane == 0) ? 64'h0 : bank[p.bank][p.row];
      word[21 * p.lane +: 21] = symbol;
      word[63] = ^word[62:0];
      bank[p.bank][p.row] = word;
    endfunction

    function logic [20:0] read_symbol(pointer_t p);
      logic [63:0] word;
      word = bank[p.bank][p.row];
      if (word[63] != ^word[62:0])
        fail($sformatf("model store parity at bank %0d row %0d", p.bank, p.row));
      return word[21 * p.lane +: 21];
    endfunction
  endclass

  class dfr_minislot;
    int channel;
    int frame_sequence;
    int index;
    int region;
    bit last;
    bit phase_check;
    logic [20:0] words[$];
    int intervals[$];
    int codes[$];
  endclass

  typedef dfr_minislot minislot_queue_t[$];

  // read walk of one frame in mini-slot order
  function automatic minislot_queue_t walk_frame(dfr_frame_store store, int channel, int frame_sequence, int region,
                                                 frame_config_t configuration);
    minislot_queue_t out;
    pointer_t minislot_base;
    pointer_t subframe_base;
    pointer_t line_base;
    pointer_t p;
    int count;
    int length;
    dfr_minislot slot;
    count = minislots(configuration.codes);
    minislot_base = symbol_pointer(region, 0, 0);
    for (int m = 0; m < count; m++) begin
      slot = new();
      slot.channel = channel;
      slot.frame_sequence = frame_sequence;
      slot.index = m;
      slot.region = region;
      slot.last = (m == count - 1);
      slot.words.push_back(tag_word(channel, frame_sequence, m, configuration.codes, configuration.trellis));
      slot.intervals.push_back(-1);
      slot.codes.push_back(-1);
      subframe_base = minislot_base;
      for (int first = 0; first < configuration.intervals; first += configuration.subframe) begin
        length = configuration.subframe;
        if (configuration.intervals - first < length)
          length = configuration.intervals - first;
        line_base = subframe_base;
        if (!configuration.trellis) begin
          for (int t = first; t < first + length; t++) begin
            p = line_base;
            for (int c = m * configuration.codes; c < (m + 1) * configuration.codes; c++) begin
              push_read(store, slot, region, t, c, p);
              p = pointer_add(p, 1);
            end
            line_base = pointer_add(line_base, CODES);
          end
        end else begin
          for (int c = m * configuration.codes; c < (m + 1) * configuration.codes; c++) begin
            p = line_base;
            for (int t = first; t < first + length; t++) begin
              push_read(store, slot, region, t, c, p);
              p = pointer_add(p, CODES);
            end
            line_base = pointer_add(line_base, 1);
          end
        end
        subframe_base = pointer_add(subframe_base, CODES * configuration.subframe);
      end
      minislot_base = pointer_add(minislot_base, configuration.codes);
      out.push_back(slot);
    end
    return out;
  endfunction

  function automatic void push_read(dfr_frame_store store, dfr_minislot slot, int region, int t, int c,
                                    pointer_t p);
    if (p != symbol_pointer(region, t, c))
      fail($sformatf("model walk pointer %0d/%0d/%0d is not interval %0d code %0d", p.row, p.bank, p.lane, t, c));
    slot.words.push_back(store.read_symbol(p));
    slot.intervals.push_back(t);
    slot.codes.push_back(c);
  endfunction

  // frame decision rules of one channel
  class dfr_channel_model;
    int channel;
    dfr_frame_store store;

    bit aligned;
    bit first_after_align;
    bit frame_due;
    int code;
    int interval;

    bit filling;
    bit frame_error;
    int frame_region;
    frame_config_t frame_config;

    bit waiting;
    int waiting_region;
    frame_config_t waiting_config;
    longint last_symbol_cycle;
    bit timed_out;

    bit region_busy [REGIONS];
    bit cut_pending;
    int cut_region;
    int ready_count;
    dfr_minislot expected[$];
    bit phase_check;

    int symbols_discarded;
    int frames_discarded;
    int frames_overrun;
    int frames_sent;
    int frames_ready;
    int frames_started;
    int frames_cut;

    function new(int channel);
      this.channel = channel;
      store = new();
      reset();
    endfunction

    function void reset();
      aligned = 0;
      first_after_align = 0;
      frame_due = 0;
      code = 0;
      interval = 0;
      filling = 0;
      frame_error = 0;
      frame_region = 0;
      waiting = 0;
      waiting_region = 0;
      last_symbol_cycle = 0;
      timed_out = 0;
      region_busy[0] = 0;
      region_busy[1] = 0;
      cut_pending = 0;
      cut_region = 0;
      ready_count = 0;
      expected.delete();
      symbols_discarded = 0;
      frames_discarded = 0;
      frames_overrun = 0;
      frames_sent = 0;
      frames_ready = 0;
      frames_started = 0;
      frames_cut = 0;
    endfunction

    function void start_frame(frame_config_t configuration);
      frames_started++;
      frame_config = configuration;
      frame_error = 0;
      filling = 0;
      if (!region_busy[0])
        frame_region = 0;
      else if (!region_busy[1])
        frame_region = 1;
      else begin
        frames_overrun++;
        return;
      end
      region_busy[frame_region] = 1;
      filling = 1;
    endfunction

    function void frame_fault();
      if (!filling || frame_error)
        return;
      frame_error = 1;
      filling = 0;
      frames_discarded++;
      region_busy[frame_region] = 0;
    endfunction

    function void confirm();
      minislot_queue_t slots;
      waiting = 0;
      frames_ready++;
      slots = walk_frame(store, channel, ready_count % SEQUENCE_MODULO, waiting_region, waiting_config);
      foreach (slots[i]) begin
        slots[i].phase_check = phase_check;
        expected.push_back(slots[i]);
      end
      ready_count++;
    endfunction

    function void reject_waiting();
      waiting = 0;
      frames_discarded++;
      region_busy[waiting_region] = 0;
    endfunction

    function void check_guard(longint cycle);
      longint gap;
      gap = cycle - last_symbol_cycle;
      if ((waiting || timed_out) && gap >= CONFIRM_CYCLES - CONFIRM_GUARD_BEFORE &&
          gap <= CONFIRM_CYCLES + CONFIRM_GUARD_AFTER)
        fail($sformatf("channel %0d stimulus %0d cycles after the last symbol is too close to the time-out",
                       channel, gap));
      timed_out = 0;
    endfunction

    // the model confirms a little early, so that its frame is expected before the chip can send it
    function void tick(longint cycle);
      if (waiting && cycle - last_symbol_cycle >= CONFIRM_CYCLES - CONFIRM_GUARD_BEFORE) begin
        confirm();
        timed_out = 1;
      end
    endfunction

    function void symbol(bit strobe, logic [20:0] data, longint cycle, frame_config_t configuration);
      check_guard(cycle);

      // a completed frame is judged by the next symbol even on an unaligned channel
      if (waiting) begin
        if (strobe)
          confirm();
        else
          reject_waiting();
      end

      if (!aligned) begin
        if (!strobe) begin
          symbols_discarded++;
          free_cut_region();
          return;
        end
        aligned = 1;
        first_after_align = 1;
        code = 0;
        interval = 0;
        frame_due = 1;
      end

      if (strobe && code >= CODES / 2) begin
        frame_fault();
        code = 0;
        interval++;
        if (interval == frame_config.intervals) begin
          interval = 0;
          frame_due = 1;
        end
      end

      if (frame_due) begin
        frame_due = 0;
        start_frame(configuration);
      end
      free_cut_region();

      if (strobe && code > 0)
        frame_fault();
      if (strobe)
        code = 0;
      if (!strobe && code == 0 && !first_after_align)
        frame_fault();

      if (filling)
        store.write_symbol(frame_region, interval, code, data);
      first_after_align = 0;
      last_symbol_cycle = cycle;

      code++;
      if (code == CODES) begin
        code = 0;
        interval++;
        if (interval == frame_config.intervals) begin
          interval = 0;
          frame_due = 1;
          if (filling) begin
            filling = 0;
            waiting = 1;
            waiting_region = frame_region;
            waiting_config = frame_config;
          end
        end
      end
    endfunction

    // symbol that the router drops while the channel reset is requested
    function void reset_drop();
      symbols_discarded++;
    endfunction

    // INPUT_RESET and ALIGN release the filling frame's region without a count, and leave a
    // completed frame waiting for its confirmation
    function void unalign();
      if (filling) begin
        region_busy[frame_region] = 0;
        frames_cut++;
      end
      filling = 0;
      aligned = 0;
      frame_due = 0;
    endfunction

    // ALIGN or the first cycle of INPUT_RESET together with a symbol. a late or missing strobe
    // or a short interval that the symbol shows under the old phase still counts the cut frame
    // once, and the frame's region stays taken for a frame that the symbol starts, as in the chip
    function void unalign_with_symbol(bit strobe);
      if (filling) begin
        if (strobe ? code != 0 : code == 0)
          frames_discarded++;
        else
          frames_cut++;
        cut_pending = 1;
        cut_region = frame_region;
      end
      filling = 0;
      aligned = 0;
      frame_due = 0;
    endfunction

    function void free_cut_region();
      if (cut_pending)
        region_busy[cut_region] = 0;
      cut_pending = 0;
    endfunction

    // CHANNEL_RESET frees every region without a count and keeps the mini-slot in flight
    function void channel_reset(bit keep_front);
      dfr_minislot front;
      bit keep;
      keep = keep_front && expected.size() > 0;
      if (keep)
        front = expected[0];
      expected.delete();
      if (keep)
        expected.push_back(front);
      aligned = 0;
      frame_due = 0;
      filling = 0;
      frame_error = 0;
      waiting = 0;
      region_busy[0] = 0;
      region_busy[1] = 0;
      cut_pending = 0;
      ready_count = 0;
    endfunction

    function void minislot_sent(dfr_minislot slot);
      if (slot.last) begin
        frames_sent++;
        region_busy[slot.region] = 0;
      end
    endfunction

    function bit has_ready();
      return expected.size() > 0;
    endfunction
  endclass

  // fault-free March C- on rows 0..last_row of the three banks, in access order
  // a run cut short by an abort feeds only its first reads to the MISR, and reads < 0 means all
  function automatic logic [63:0] bist_signature(int last_row, int reads = -1);
    logic [63:0] cells [BANKS][ROWS];
    logic [63:0] misr;
    int fed;
    misr = MISR_SEED;
    fed = 0;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r <= last_row; r++)
        cells[b][r] = '0;
      for (int r = 0; r <= last_row; r++) begin
        misr = bist_feed(misr, cells[b][r], fed, reads);
        cells[b][r] = '1;
      end
      for (int r = 0; r <= last_row; r++) begin
        misr = bist_feed(misr, cells[b][r], fed, reads);
        cells[b][r] = '0;
      end
      for (int r = last_row; r >= 0; r--) begin
        misr = bist_feed(misr, cells[b][r], fed, reads);
        cells[b][r] = '1;
      end
      for (int r = last_row; r >= 0; r--) begin
        misr = bist_feed(misr, cells[b][r], fed, reads);
        cells[b][r] = '0;
      end
      for (int r = last_row; r >= 0; r--)
        misr = bist_feed(misr, cells[b][r], fed, reads);
    end
    return misr;
  endfunction

  function automatic logic [63:0] misr_step(logic [63:0] misr, logic [63:0] data);
    return {misr[62:0], 1'b0} ^ (misr[63] ? MISR_TAPS : 64'h0) ^ data;
  endfunction

  function automatic logic [63:0] bist_feed(logic [63:0] misr, logic [63:0] data, inout int fed, input int reads);
    if (reads >= 0 && fed >= reads)
      return misr;
    fed++;
    return misr_step(misr, data);
  endfunction

  // run schedule in core cycles, counted from the cycle in which busy rises
  function automatic int bist_march_cycles(int last_row);
    return 10 * (last_row + 1);
  endfunction

  function automatic int bist_bank_cycle(int last_row, int bank);
    return bank * (bist_march_cycles(last_row) + 3);
  endfunction

  function automatic int bist_busy_cycles(int last_row);
    return bist_bank_cycle(last_row, BANKS) + 3;
  endfunction

  // reads issued up to and including a cycle of the run
  function automatic int bist_reads(int last_row, int cycle);
    int rows;
    int bank;
    int step;
    int reads;
    rows = last_row + 1;
    bank = cycle / bist_bank_cycle(last_row, 1);
    if (bank >= BANKS)
      return 15 * rows;
    reads = 5 * rows * bank;
    step = cycle - bist_bank_cycle(last_row, bank) - 2;
    if (step < rows)
      return reads;
    if (step < 9 * rows)
      return reads + (step - rows) / 2 + 1;
    if (step < 10 * rows)
      return reads + 4 * rows + step - 9 * rows + 1;
    return reads + 5 * rows;
  endfunction

endpackage
