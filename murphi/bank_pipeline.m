const
  WB_DEPTH: 1;
  BANKS: 3;
  REGIONS: 2;
  CODES: 6;
  INTERVALS: 2;
  CODES_PER_SLOT: 3;
  SUBFRAME: 2;
  TRELLIS: 0;
  FIFO_DEPTH: 4;
  -- words may come on every cycle, faster than the ddr limit allows, so that
  -- full buffers are reached
  WORD_GAP: 1;
  TAGS: 4;
  SEQUENCES: 4;

  SYMBOLS: CODES * INTERVALS;
  WORDS: (SYMBOLS + 2) / 3;
  ROWS: (WORDS + BANKS - 1) / BANKS;
  MINISLOTS: CODES / CODES_PER_SLOT;
  SLOT_SYMBOLS: CODES_PER_SLOT * INTERVALS;
  TAG_STAGES: 4;
  LATENCY: 5;

type
  bank_t: 0..BANKS-1;
  region_t: 0..REGIONS-1;
  word_t: 0..WORDS-1;
  word_count_t: 0..WORDS;
  row_t: 0..ROWS-1;
  frame_tag_t: 0..TAGS-1;
  sequence_t: 0..SEQUENCES-1;
  minislot_t: 0..MINISLOTS-1;
  slot_t: 0..SLOT_SYMBOLS;
  credit_t: 0..FIFO_DEPTH;
  depth_t: 0..WB_DEPTH;
  age_t: 0..LATENCY;

  word_data_t: record
    frame: frame_tag_t;
    word: word_t;
  end;

  write_entry_t: record
    region: region_t;
    data: word_data_t;
  end;

  write_buffer_t: record
    count: depth_t;
    entry: array [0..WB_DEPTH-1] of write_entry_t;
  end;

  slot_item_t: record
    valid: boolean;
    tag: boolean;
    region: region_t;
    frame: frame_tag_t;
    sequence: sequence_t;
    minislot: minislot_t;
    slot: slot_t;
    age: age_t;
  end;

  access_t: enum { IDLE, READ, WRITE };

  bank_register_t: record
    access: access_t;
    write: write_entry_t;
    read: slot_item_t;
  end;

  region_state_t: enum { FREE, FILLING, COMPLETE, READY, DRAINING };

  region_info_t: record
    state: region_state_t;
    frame: frame_tag_t;
    confirmed: boolean;
    sequence: sequence_t;
  end;

  input_state_t: enum { WAITING, RUNNING, OVERRUN };

var
  input_state: input_state_t;
  filling: region_t;
  next_word: word_count_t;
  gap: 0..WORD_GAP;

  packer_valid: boolean;
  packer_word: write_entry_t;

  buffers: array [bank_t] of write_buffer_t;
  bank_registers: array [bank_t] of bank_register_t;
  memory: array [bank_t] of array [region_t] of array [row_t] of word_data_t;
  sram_out: array [bank_t] of slot_item_t;
  capture: array [bank_t] of slot_item_t;
  channel_register: slot_item_t;
  tag_pipe: array [1..TAG_STAGES] of slot_item_t;
  transport: slot_item_t;
  fifo_count: 0..FIFO_DEPTH;
  credit: credit_t;
  mac_tick: boolean;

  regions: array [region_t] of region_info_t;
  ready_count: sequence_t;
  ready_queue: array [0..REGIONS-1] of region_t;
  ready_length: 0..REGIONS;

  walker_active: boolean;
  walker_region: region_t;
  walker_minislot: minislot_t;
  walker_slot: slot_t;

  expected_sequence: sequence_t;
  expected_minislot: minislot_t;
  expected_slot: slot_t;

-- walk order
function walk_symbol(minislot: minislot_t; slot: slot_t): 0..SYMBOLS-1;
var
  i: 0..SLOT_SYMBOLS;
  first: 0..INTERVALS;
  length: 0..INTERVALS;
  interval: 0..INTERVALS-1;
  code: 0..CODES-1;
begin
  assert slot >= 1 "walk called for the tag slot";
  i := slot - 1;
  first := 0;
  while first < INTERVALS do
    if SUBFRAME < INTERVALS - first then
      length := SUBFRAME;
    else
      length := INTERVALS - first;
    end;
    if i < length * CODES_PER_SLOT then
      if TRELLIS = 0 then
        interval := first + i / CODES_PER_SLOT;
        code := minislot * CODES_PER_SLOT + i % CODES_PER_SLOT;
      else
        interval := first + i % length;
        code := minislot * CODES_PER_SLOT + i / length;
      end;
      return interval * CODES + code;
    end;
    i := i - length * CODES_PER_SLOT;
    first := first + length;
  end;
  error "walk ran past the mini-slot";
  return 0;
end;

function walk_word(minislot: minislot_t; slot: slot_t): word_t;
begin
  return walk_symbol(minislot, slot) / 3;
end;

function word_bank(word: word_t): bank_t;
begin
  return word % BANKS;
end;

function word_row(word: word_t): row_t;
begin
  return word / BANKS;
end;

function buffers_empty(): boolean;
begin
  for b: bank_t do
    if buffers[b].count > 0 then
      return false;
    end;
  end;
  return true;
end;

function packer_due(b: bank_t): boolean;
begin
  return packer_valid & word_bank(packer_word.data.word) = b;
end;

function in_flight(): 0..FIFO_DEPTH + 2 * BANKS + TAG_STAGES + 2;
var
  count: 0..FIFO_DEPTH + 2 * BANKS + TAG_STAGES + 2;
begin
  count := 0;
  for b: bank_t do
    if bank_registers[b].access = READ then
      count := count + 1;
    end;
    if sram_out[b].valid then
      count := count + 1;
    end;
    if capture[b].valid then
      count := count + 1;
    end;
  end;
  for i: 1..TAG_STAGES do
    if tag_pipe[i].valid then
      count := count + 1;
    end;
  end;
  if channel_register.valid then
    count := count + 1;
  end;
  if transport.valid then
    count := count + 1;
  end;
  return count;
end;

function read_meets_write(): boolean;
var
  b: bank_t;
begin
  if !walker_active | walker_slot = 0 | credit = 0 then
    return false;
  end;
  b := word_bank(walk_word(walker_minislot, walker_slot));
  return buffers[b].count > 0;
end;

procedure clear_item(var item: slot_item_t);
begin
  undefine item;
  item.valid := false;
end;

procedure advance_item(var item: slot_item_t; source: slot_item_t);
begin
  if source.valid then
    item := source;
    item.age := source.age + 1;
  else
    clear_item(item);
  end;
end;

-- frame tags
-- a new frame takes the lowest tag that nothing live still carries, so that a
-- stale word can never pass for a current one with only four tags
function tag_in_use(tag: frame_tag_t): boolean;
begin
  for r: region_t do
    if regions[r].state != FREE & regions[r].frame = tag then
      return true;
    end;
  end;
  for b: bank_t do
    for j: 0..WB_DEPTH-1 do
      if j < buffers[b].count & buffers[b].entry[j].data.frame = tag then
        return true;
      end;
    end;
    if bank_registers[b].access = WRITE & bank_registers[b].write.data.frame = tag then
      return true;
    end;
  end;
  return packer_valid & packer_word.data.frame = tag;
end;

function tag_in_region(tag: frame_tag_t; r: region_t): boolean;
begin
  for b: bank_t do
    for row: row_t do
      if !isundefined(memory[b][r][row].frame) & memory[b][r][row].frame = tag then
        return true;
      end;
    end;
  end;
  return false;
end;

function free_tag(r: region_t): frame_tag_t;
begin
  for tag: frame_tag_t do
    if !tag_in_use(tag) & !tag_in_region(tag, r) then
      return tag;
    end;
  end;
  error "every frame tag is still in use";
  return 0;
end;

-- frame start
procedure start_frame();
var
  chosen: region_t;
begin
  if regions[0].state = FREE | regions[1].state = FREE then
    if regions[0].state = FREE then
      chosen := 0;
    else
      chosen := 1;
    end;
    regions[chosen].frame := free_tag(chosen);
    regions[chosen].state := FILLING;
    regions[chosen].confirmed := false;
    undefine regions[chosen].sequence;
    filling := chosen;
    input_state := RUNNING;
  else
    undefine filling;
    input_state := OVERRUN;
  end;
  next_word := 0;
end;

startstate
  input_state := WAITING;
  undefine filling;
  undefine next_word;
  gap := 0;
  packer_valid := false;
  undefine packer_word;
  for b: bank_t do
    buffers[b].count := 0;
    undefine buffers[b].entry;
    undefine bank_registers[b];
    bank_registers[b].access := IDLE;
    clear_item(sram_out[b]);
    clear_item(capture[b]);
  end;
  undefine memory;
  clear_item(channel_register);
  for i: 1..TAG_STAGES do
    clear_item(tag_pipe[i]);
  end;
  clear_item(transport);
  fifo_count := 0;
  credit := FIFO_DEPTH;
  mac_tick := false;
  for r: region_t do
    regions[r].state := FREE;
    undefine regions[r].frame;
    regions[r].confirmed := false;
    undefine regions[r].sequence;
  end;
  ready_count := 0;
  undefine ready_queue;
  ready_length := 0;
  walker_active := false;
  undefine walker_region;
  undefine walker_minislot;
  undefine walker_slot;
  expected_sequence := 0;
  expected_minislot := 0;
  expected_slot := 0;
end;

-- one core cycle
ruleset word_arrives: boolean; timeout: boolean do
  rule "core clock"
    (!word_arrives | gap = 0)
    & (!timeout | (!word_arrives & input_state = WAITING & !isundefined(filling)))
  ==>
  var
    pop: boolean;
    issue: boolean;
    issue_bank: bank_t;
    read_grant: array [bank_t] of boolean;
    write_grant: array [bank_t] of boolean;
    grant_region: region_t;
    grant: boolean;
    becomes_ready: array [region_t] of boolean;
    issued: slot_item_t;
    head: write_entry_t;
    word: word_t;
    valid_count: 0..BANKS + 1;
    r: region_t;
  begin
    -- decisions from the current state
    pop := mac_tick & fifo_count > 0;

    issue := false;
    undefine issue_bank;
    if walker_active & credit > 0 then
      if walker_slot = 0 then
        issue := true;
      else
        issue_bank := word_bank(walk_word(walker_minislot, walker_slot));
        issue := !(buffers[issue_bank].count = WB_DEPTH & packer_due(issue_bank));
      end;
    end;

    for b: bank_t do
      read_grant[b] := issue & walker_slot > 0 & issue_bank = b;
      write_grant[b] := buffers[b].count > 0 & !read_grant[b];
      if read_grant[b] & write_grant[b] then
        error "bank granted to a read and a write in one cycle";
      end;
      if buffers[b].count = WB_DEPTH & packer_due(b) & !write_grant[b] then
        error "full buffer with its next word due did not take the bank";
      end;
    end;

    grant := !walker_active & ready_length > 0;
    if grant then
      grant_region := ready_queue[0];
    else
      undefine grant_region;
    end;

    for rr: region_t do
      becomes_ready[rr] := regions[rr].state = COMPLETE & regions[rr].confirmed
                           & buffers_empty()
                           & !(packer_valid & packer_word.region = rr);
    end;

    -- registers are updated from the fifo backwards, so that every stage
    -- still sees the value its source held at the start of the cycle
    -- output fifo
    if transport.valid then
      if transport.age != LATENCY then
        error "slot reached the fifo later than six cycles after issue";
      end;
      if fifo_count = FIFO_DEPTH & !pop then
        error "fifo written while full";
      end;
      if transport.tag != (expected_slot = 0)
         | transport.sequence != expected_sequence
         | transport.minislot != expected_minislot
         | transport.slot != expected_slot then
        error "slot landed out of walk order";
      end;
      if expected_slot = SLOT_SYMBOLS then
        expected_slot := 0;
        if expected_minislot = MINISLOTS - 1 then
          expected_minislot := 0;
          expected_sequence := (expected_sequence + 1) % SEQUENCES;
        else
          expected_minislot := expected_minislot + 1;
        end;
      else
        expected_slot := expected_slot + 1;
      end;
      fifo_count := fifo_count + 1;
    end;
    if pop then
      fifo_count := fifo_count - 1;
    end;

    -- transport register
    if channel_register.valid & tag_pipe[TAG_STAGES].valid then
      error "tag and symbol in the transport register at once";
    end;
    if tag_pipe[TAG_STAGES].valid then
      advance_item(transport, tag_pipe[TAG_STAGES]);
    else
      advance_item(transport, channel_register);
    end;

    -- channel register
    valid_count := 0;
    clear_item(channel_register);
    for b: bank_t do
      if capture[b].valid then
        valid_count := valid_count + 1;
        advance_item(channel_register, capture[b]);
      end;
    end;
    if valid_count > 1 then
      error "two capture registers valid in one cycle";
    end;

    -- capture registers
    for b: bank_t do
      advance_item(capture[b], sram_out[b]);
    end;

    -- sram access
    for b: bank_t do
      clear_item(sram_out[b]);
      switch bank_registers[b].access
      case READ:
        r := bank_registers[b].read.region;
        word := walk_word(bank_registers[b].read.minislot, bank_registers[b].read.slot);
        if isundefined(memory[b][r][word_row(word)].frame) then
          error "read of a word that was never written";
        end;
        if memory[b][r][word_row(word)].frame != bank_registers[b].read.frame
           | memory[b][r][word_row(word)].word != word then
          error "read returned a word of another frame or address";
        end;
        advance_item(sram_out[b], bank_registers[b].read);
      case WRITE:
        r := bank_registers[b].write.region;
        if (regions[r].state != FILLING & regions[r].state != COMPLETE)
           | regions[r].frame != bank_registers[b].write.data.frame then
          error "write into a region that its frame does not own";
        end;
        if !isundefined(memory[b][r][word_row(bank_registers[b].write.data.word)].frame)
           & memory[b][r][word_row(bank_registers[b].write.data.word)].frame = regions[r].frame then
          error "word written twice";
        end;
        memory[b][r][word_row(bank_registers[b].write.data.word)] := bank_registers[b].write.data;
      else
      end;
    end;

    -- tag delay pipe
    for i := TAG_STAGES to 2 by -1 do
      advance_item(tag_pipe[i], tag_pipe[i - 1]);
    end;
    clear_item(tag_pipe[1]);

    -- issue
    if issue then
      issued.valid := true;
      issued.tag := walker_slot = 0;
      issued.region := walker_region;
      issued.frame := regions[walker_region].frame;
      issued.sequence := regions[walker_region].sequence;
      issued.minislot := walker_minislot;
      issued.slot := walker_slot;
      issued.age := 1;
      if regions[walker_region].state != DRAINING then
        error "read of a region that is not draining";
      end;
      if walker_slot = 0 then
        tag_pipe[1] := issued;
      else
        word := walk_word(walker_minislot, walker_slot);
        for b: bank_t do
          for j: 0..WB_DEPTH-1 do
            if j < buffers[b].count & buffers[b].entry[j].region = walker_region
               & buffers[b].entry[j].data.word = word then
              error "read of a word still in a write buffer";
            end;
          end;
        end;
        if packer_valid & packer_word.region = walker_region & packer_word.data.word = word then
          error "read of a word still in the packer";
        end;
      end;
    end;

    -- bank input registers and write buffers
    for b: bank_t do
      undefine bank_registers[b];
      bank_registers[b].access := IDLE;
      if read_grant[b] then
        bank_registers[b].access := READ;
        bank_registers[b].read := issued;
      end;
      if write_grant[b] then
        head := buffers[b].entry[0];
        for i: 0..WB_DEPTH-1 do
          if i + 1 < buffers[b].count then
            buffers[b].entry[i] := buffers[b].entry[i + 1];
          else
            undefine buffers[b].entry[i];
          end;
        end;
        buffers[b].count := buffers[b].count - 1;
        bank_registers[b].access := WRITE;
        bank_registers[b].write := head;
      end;
      if packer_due(b) then
        if buffers[b].count = WB_DEPTH then
          error "word lost at a full write buffer";
        end;
        buffers[b].entry[buffers[b].count] := packer_word;
        buffers[b].count := buffers[b].count + 1;
      end;
    end;

    -- credits
    if issue then
      if credit = 0 then
        error "credit below zero";
      end;
      credit := credit - 1;
    end;
    if pop then
      if credit = FIFO_DEPTH then
        error "credit above the fifo depth";
      end;
      credit := credit + 1;
    end;
    mac_tick := !mac_tick;

    -- walker
    if issue then
      if walker_slot = SLOT_SYMBOLS then
        walker_active := false;
        undefine walker_slot;
        if walker_minislot = MINISLOTS - 1 then
          regions[walker_region].state := FREE;
          undefine regions[walker_region].frame;
          undefine regions[walker_region].sequence;
          regions[walker_region].confirmed := false;
          for i: 0..REGIONS-1 do
            if i + 1 < ready_length then
              ready_queue[i] := ready_queue[i + 1];
            else
              undefine ready_queue[i];
            end;
          end;
          ready_length := ready_length - 1;
          undefine walker_region;
          undefine walker_minislot;
        else
          walker_minislot := walker_minislot + 1;
        end;
      else
        walker_slot := walker_slot + 1;
      end;
    end;

    -- drain arbiter
    if grant then
      if regions[grant_region].state = READY then
        regions[grant_region].state := DRAINING;
        walker_region := grant_region;
        walker_minislot := 0;
      end;
      walker_active := true;
      walker_slot := 0;
    end;

    -- frame state
    for rr: region_t do
      if becomes_ready[rr] then
        for b: bank_t do
          for row: row_t do
            if row * BANKS + b < WORDS
               & (isundefined(memory[b][rr][row].frame) | memory[b][rr][row].frame != regions[rr].frame) then
              error "frame ready with a word missing";
            end;
          end;
        end;
        regions[rr].state := READY;
        regions[rr].sequence := ready_count;
        ready_count := (ready_count + 1) % SEQUENCES;
        ready_queue[ready_length] := rr;
        ready_length := ready_length + 1;
      end;
    end;

    -- packer and frame counters
    packer_valid := false;
    undefine packer_word;
    if gap > 0 then
      gap := gap - 1;
    end;
    if timeout then
      regions[filling].confirmed := true;
      undefine filling;
    end;
    if word_arrives then
      gap := WORD_GAP - 1;
      if input_state = WAITING then
        if !isundefined(filling) then
          regions[filling].confirmed := true;
        end;
        start_frame();
      end;
      if input_state = RUNNING then
        packer_valid := true;
        packer_word.region := filling;
        packer_word.data.frame := regions[filling].frame;
        packer_word.data.word := next_word;
      end;
      next_word := next_word + 1;
      if next_word = WORDS then
        if input_state = RUNNING then
          regions[filling].state := COMPLETE;
        else
          undefine filling;
        end;
        input_state := WAITING;
        undefine next_word;
      end;
    end;
  end;
end;

-- credit accounting
invariant "credits match the slots in flight"
  credit + in_flight() + fifo_count = FIFO_DEPTH;

-- ownership
invariant "region written and read at once"
  forall r: region_t do
    (regions[r].state = READY | regions[r].state = DRAINING)
    ->
    (forall b: bank_t do
       (forall j: 0..WB_DEPTH-1 do
          j >= buffers[b].count | buffers[b].entry[j].region != r
        end)
       & !(bank_registers[b].access = WRITE & bank_registers[b].write.region = r)
     end
     & !(packer_valid & packer_word.region = r))
  end;

cover "a read meets a buffered write on its bank"
  read_meets_write();

cover "a write buffer is full"
  exists b: bank_t do
    buffers[b].count = WB_DEPTH
  end;

cover "words of both regions in flight"
  walker_active
  & exists b: bank_t do
      buffers[b].count > 0 & buffers[b].entry[0].region != walker_region
    end;

-- progress
liveness "every ready frame can drain"
  ready_length = 0 & !walker_active & in_flight() = 0;

liveness "write buffers can empty"
  buffers_empty() & !packer_valid;
