const
  WB_DEPTH: 1;
  BANKS: 3;
  REGIONS: 2;
  CODES: 6;
  INTERVALS: 2;
  CODES_PER_SLOT: 2;
  SUBFRAME: 2;
  TRELLIS: 1;
  CREDITS: 3;
  TAGS: 4;
  SEQUENCES: 4;

  SYMBOLS: CODES * INTERVALS;
  WORDS: (SYMBOLS + 2) / 3;
  ROWS: (WORDS + BANKS - 1) / BANKS;
  MINISLOTS: CODES / CODES_PER_SLOT;
  SLOT_SYMBOLS: CODES_PER_SLOT * INTERVALS;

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
  credit_t: 0..CREDITS;
  depth_t: 0..WB_DEPTH;

  word_data_t: record
    frame: frame_tag_t;
    word: word_t;
  end;

  buffer_entry_t: record
    region: region_t;
    data: word_data_t;
  end;

  write_buffer_t: record
    count: depth_t;
    entry: array [0..WB_DEPTH-1] of buffer_entry_t;
  end;

  region_state_t: enum { FREE, FILLING, DISCARDING, COMPLETE, READY, DRAINING };

  region_info_t: record
    state: region_state_t;
    frame: frame_tag_t;
    buffered: word_count_t;
    confirmed: boolean;
    sequence: sequence_t;
  end;

  input_state_t: enum { UNALIGNED, RUNNING, ENDED, WAITING, DAMAGED, OVERRUN, DROPPING, HELD };

  slot_item_t: record
    tag: boolean;
    sequence: sequence_t;
    minislot: minislot_t;
    slot: slot_t;
  end;

var
  input_state: input_state_t;
  filling: region_t;
  next_word: word_count_t;

  packer_valid: boolean;
  packer_word: buffer_entry_t;

  buffers: array [bank_t] of write_buffer_t;
  memory: array [bank_t] of array [region_t] of array [row_t] of word_data_t;

  regions: array [region_t] of region_info_t;
  ready_count: sequence_t;
  ready_queue: array [0..REGIONS-1] of region_t;
  ready_length: 0..REGIONS;

  walker_active: boolean;
  walker_region: region_t;
  walker_minislot: minislot_t;
  walker_slot: slot_t;

  credit: credit_t;
  pipe: array [0..CREDITS-1] of slot_item_t;
  pipe_length: 0..CREDITS;
  fifo_count: 0..CREDITS;

  expected_sequence: sequence_t;
  expected_minislot: minislot_t;
  expected_slot: slot_t;

  reset_requested: boolean;
  resets_left: 0..1;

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

function buffer_full(b: bank_t): boolean;
begin
  return buffers[b].count = WB_DEPTH;
end;

function packer_due(b: bank_t): boolean;
begin
  return packer_valid & word_bank(packer_word.data.word) = b;
end;

function free_region_exists(): boolean;
begin
  for r: region_t do
    if regions[r].state = FREE then
      return true;
    end;
  end;
  return false;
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
  end;
  return packer_valid & packer_word.data.frame = tag;
end;

function free_tag(): frame_tag_t;
begin
  for tag: frame_tag_t do
    if !tag_in_use(tag) then
      return tag;
    end;
  end;
  error "every frame tag is still in use";
  return 0;
end;

-- frame state messages
procedure claim_region();
var
  chosen: region_t;
begin
  if regions[0].state = FREE then
    chosen := 0;
  else
    chosen := 1;
  end;
  assert regions[chosen].state = FREE "frame start without a free region";
  regions[chosen].frame := free_tag();
  regions[chosen].state := FILLING;
  regions[chosen].buffered := 0;
  regions[chosen].confirmed := false;
  undefine regions[chosen].sequence;
  for b: bank_t do
    for row: row_t do
      undefine memory[b][chosen][row];
    end;
  end;
  filling := chosen;
  next_word := 0;
  input_state := RUNNING;
end;

procedure leave_frame(state: input_state_t);
begin
  input_state := state;
  undefine filling;
  undefine next_word;
end;

procedure start_frame();
begin
  if free_region_exists() then
    claim_region();
  else
    leave_frame(OVERRUN);
  end;
end;

procedure discard_region(r: region_t);
begin
  switch regions[r].state
  case FILLING, COMPLETE:
    regions[r].state := DISCARDING;
  else
    error "discard of a region that holds no frame in progress";
  end;
  if packer_valid & packer_word.region = r then
    packer_valid := false;
    undefine packer_word;
  end;
end;

procedure frame_complete(r: region_t);
begin
  if regions[r].state != FILLING then
    error "frame complete for a region that is not filling";
  end;
  regions[r].state := COMPLETE;
end;

procedure word_written(b: bank_t; item: buffer_entry_t);
begin
  if buffer_full(b) then
    error "word written into a full buffer";
  end;
  if regions[item.region].state != FILLING & regions[item.region].state != COMPLETE then
    error "word written for a region that takes no writes";
  end;
  buffers[b].entry[buffers[b].count] := item;
  buffers[b].count := buffers[b].count + 1;
  regions[item.region].buffered := regions[item.region].buffered + 1;
end;

procedure write_retired(item: buffer_entry_t);
var
  r: region_t;
begin
  r := item.region;
  switch regions[r].state
  case FILLING, COMPLETE, DISCARDING:
    if regions[r].frame != item.data.frame then
      error "write retired into a region owned by another frame";
    end;
  else
    error "write retired into a region that is not filling";
  end;
  assert regions[r].buffered > 0 "write retired that was never buffered";
  regions[r].buffered := regions[r].buffered - 1;
end;

procedure region_freed(r: region_t);
begin
  if regions[r].state != DRAINING then
    error "region freed that was not draining";
  end;
  assert ready_length > 0 & ready_queue[0] = r "freed region is not the oldest ready frame";
  regions[r].state := FREE;
  undefine regions[r].frame;
  undefine regions[r].sequence;
  regions[r].buffered := 0;
  regions[r].confirmed := false;
  for i: 0..REGIONS-1 do
    if i + 1 < ready_length then
      ready_queue[i] := ready_queue[i + 1];
    else
      undefine ready_queue[i];
    end;
  end;
  ready_length := ready_length - 1;
end;

-- walker messages
procedure grant(r: region_t);
begin
  if walker_active then
    error "grant while a mini-slot is active";
  end;
  switch regions[r].state
  case READY:
    regions[r].state := DRAINING;
    walker_region := r;
    walker_minislot := 0;
  case DRAINING:
    if walker_region != r then
      error "grant to a second frame before the first has drained";
    end;
  else
    error "grant for a region that is not ready";
  end;
  walker_active := true;
  walker_slot := 0;
end;

procedure slot_issued(item: slot_item_t);
begin
  assert credit > 0 "slot issued without credit";
  assert pipe_length < CREDITS "in-flight pipe overflow";
  credit := credit - 1;
  pipe[pipe_length] := item;
  pipe_length := pipe_length + 1;
end;

-- output fifo messages
procedure read_landed(item: slot_item_t);
begin
  if item.tag != (expected_slot = 0) then
    error "tag and symbol out of place";
  end;
  if item.sequence != expected_sequence | item.minislot != expected_minislot | item.slot != expected_slot then
    error "slot landed out of walk order";
  end;
  fifo_count := fifo_count + 1;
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
end;

procedure channel_reset_effective();
begin
  if walker_active | pipe_length > 0 then
    error "channel reset took effect inside a mini-slot";
  end;
  input_state := HELD;
  undefine filling;
  undefine next_word;
  packer_valid := false;
  undefine packer_word;
  for b: bank_t do
    buffers[b].count := 0;
    undefine buffers[b].entry;
  end;
  for r: region_t do
    regions[r].state := FREE;
    undefine regions[r].frame;
    undefine regions[r].sequence;
    regions[r].buffered := 0;
    regions[r].confirmed := false;
  end;
  ready_count := 0;
  undefine ready_queue;
  ready_length := 0;
  undefine walker_region;
  undefine walker_minislot;
  undefine walker_slot;
  expected_sequence := 0;
  expected_minislot := 0;
  expected_slot := 0;
end;

-- one channel reset at most per run, so that a later reset cannot hide a stuck
-- drain
ruleset resets: 0..1 do
  startstate
    resets_left := resets;
    input_state := UNALIGNED;
    undefine filling;
    undefine next_word;
    packer_valid := false;
    undefine packer_word;
    for b: bank_t do
      buffers[b].count := 0;
      undefine buffers[b].entry;
    end;
    undefine memory;
    for r: region_t do
      regions[r].state := FREE;
      undefine regions[r].frame;
      regions[r].buffered := 0;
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
    credit := CREDITS;
    undefine pipe;
    pipe_length := 0;
    fifo_count := 0;
    expected_sequence := 0;
    expected_minislot := 0;
    expected_slot := 0;
    reset_requested := false;
  end;
end;

-- input side
rule "strobe starts a frame"
  input_state = UNALIGNED | input_state = WAITING | input_state = DAMAGED | input_state = OVERRUN
==>
begin
  start_frame();
end;

rule "missing strobe at a frame start"
  input_state = WAITING | input_state = DAMAGED | input_state = OVERRUN
==>
begin
  start_frame();
  if input_state = RUNNING then
    discard_region(filling);
    leave_frame(DAMAGED);
  end;
end;

rule "packer fills a word"
  input_state = RUNNING & !packer_valid & next_word < WORDS
==>
begin
  packer_valid := true;
  packer_word.region := filling;
  packer_word.data.frame := regions[filling].frame;
  packer_word.data.word := next_word;
  next_word := next_word + 1;
  if next_word = WORDS then
    frame_complete(filling);
    input_state := ENDED;
  end;
end;

rule "framing error"
  input_state = RUNNING
==>
begin
  discard_region(filling);
  leave_frame(DAMAGED);
end;

rule "next frame starts with a strobe"
  input_state = ENDED
==>
begin
  regions[filling].confirmed := true;
  start_frame();
end;

rule "long last interval"
  input_state = ENDED
==>
begin
  discard_region(filling);
  start_frame();
  if input_state = RUNNING then
    discard_region(filling);
  end;
  leave_frame(DAMAGED);
end;

rule "idle timeout confirms the frame"
  input_state = ENDED
==>
begin
  regions[filling].confirmed := true;
  leave_frame(WAITING);
end;

-- packer to write buffers
ruleset b: bank_t do
  rule "word leaves the packer"
    packer_due(b) & !buffer_full(b)
  ==>
  begin
    word_written(b, packer_word);
    packer_valid := false;
    undefine packer_word;
  end;
end;

-- write retire
ruleset b: bank_t do
  rule "write retires"
    buffers[b].count > 0
  ==>
  var
    item: buffer_entry_t;
  begin
    item := buffers[b].entry[0];
    write_retired(item);
    if !isundefined(memory[b][item.region][word_row(item.data.word)].frame) then
      error "word written twice";
    end;
    memory[b][item.region][word_row(item.data.word)] := item.data;
    for i: 0..WB_DEPTH-1 do
      if i + 1 < buffers[b].count then
        buffers[b].entry[i] := buffers[b].entry[i + 1];
      else
        undefine buffers[b].entry[i];
      end;
    end;
    buffers[b].count := buffers[b].count - 1;
  end;
end;

-- frame state
ruleset r: region_t do
  rule "frame becomes ready"
    regions[r].state = COMPLETE & regions[r].confirmed
    & !(packer_valid & packer_word.region = r) & buffers_empty()
  ==>
  begin
    for b: bank_t do
      for row: row_t do
        if row * BANKS + b < WORDS & isundefined(memory[b][r][row].frame) then
          error "frame ready with a word missing";
        end;
      end;
    end;
    regions[r].state := READY;
    regions[r].sequence := ready_count;
    ready_count := (ready_count + 1) % SEQUENCES;
    ready_queue[ready_length] := r;
    ready_length := ready_length + 1;
  end;

  rule "discarded region released"
    regions[r].state = DISCARDING & buffers_empty()
  ==>
  begin
    regions[r].state := FREE;
    undefine regions[r].frame;
    undefine regions[r].sequence;
    regions[r].confirmed := false;
  end;
end;

-- drain arbiter
rule "arbiter grants a mini-slot"
  !reset_requested & !walker_active & ready_length > 0
==>
begin
  grant(ready_queue[0]);
end;

-- walker and scheduler reads
rule "walker issues the tag"
  walker_active & walker_slot = 0 & credit > 0
==>
var
  item: slot_item_t;
begin
  item.tag := true;
  item.sequence := regions[walker_region].sequence;
  item.minislot := walker_minislot;
  item.slot := 0;
  slot_issued(item);
  walker_slot := 1;
end;

ruleset b: bank_t do
  rule "scheduler grants a read"
    walker_active & walker_slot > 0 & credit > 0
    & word_bank(walk_symbol(walker_minislot, walker_slot) / 3) = b
    & !(buffer_full(b) & packer_due(b))
  ==>
  var
    r: region_t;
    word: word_t;
    item: slot_item_t;
  begin
    r := walker_region;
    word := walk_symbol(walker_minislot, walker_slot) / 3;
    if regions[r].state != DRAINING then
      error "read of a region that is not draining";
    end;
    for i: bank_t do
      for j: 0..WB_DEPTH-1 do
        if j < buffers[i].count & buffers[i].entry[j].region = r then
          error "read of a region with a word still in a buffer";
        end;
      end;
    end;
    if packer_valid & packer_word.region = r then
      error "read of a region with a word still in the packer";
    end;
    if isundefined(memory[b][r][word_row(word)].frame) then
      error "read of a word that was never written";
    end;
    if memory[b][r][word_row(word)].frame != regions[r].frame
       | memory[b][r][word_row(word)].word != word then
      error "read returned a word of another frame or address";
    end;
    item.tag := false;
    item.sequence := regions[r].sequence;
    item.minislot := walker_minislot;
    item.slot := walker_slot;
    slot_issued(item);
    if walker_slot = SLOT_SYMBOLS then
      walker_active := false;
      undefine walker_slot;
      if walker_minislot = MINISLOTS - 1 then
        region_freed(r);
        undefine walker_region;
        undefine walker_minislot;
      else
        walker_minislot := walker_minislot + 1;
      end;
    else
      walker_slot := walker_slot + 1;
    end;
  end;
end;

-- read pipe and output fifo
rule "read lands in the fifo"
  pipe_length > 0
==>
begin
  read_landed(pipe[0]);
  for i: 0..CREDITS-1 do
    if i + 1 < pipe_length then
      pipe[i] := pipe[i + 1];
    else
      undefine pipe[i];
    end;
  end;
  pipe_length := pipe_length - 1;
end;

rule "formatter pops the fifo"
  fifo_count > 0
==>
begin
  fifo_count := fifo_count - 1;
  credit := credit + 1;
end;

-- channel reset
rule "channel reset requested"
  resets_left > 0 & !reset_requested
==>
begin
  resets_left := resets_left - 1;
  reset_requested := true;
  leave_frame(DROPPING);
end;

rule "channel reset takes effect"
  reset_requested & input_state = DROPPING & !walker_active & pipe_length = 0
==>
begin
  channel_reset_effective();
end;

rule "channel reset released"
  input_state = HELD
==>
begin
  reset_requested := false;
  input_state := UNALIGNED;
end;

-- ownership
invariant "region written and read at once"
  forall r: region_t do
    (regions[r].state = READY | regions[r].state = DRAINING)
    ->
    (forall b: bank_t do
       forall j: 0..WB_DEPTH-1 do
         j >= buffers[b].count | buffers[b].entry[j].region != r
       end
     end
     & !(packer_valid & packer_word.region = r))
  end;

invariant "one frame per region"
  forall r: region_t do
    regions[r].state != FREE -> !isundefined(regions[r].frame)
  end
  & (regions[0].state = FREE | regions[1].state = FREE
     | regions[0].frame != regions[1].frame);

invariant "credits within the fifo"
  credit + pipe_length + fifo_count = CREDITS;

cover "words of both regions in flight"
  walker_active
  & exists b: bank_t do
      buffers[b].count > 0 & buffers[b].entry[0].region != walker_region
    end;

cover "channel reset waits for a mini-slot"
  reset_requested & walker_active;

-- progress
liveness "every ready frame can drain"
  ready_length = 0 & !walker_active & pipe_length = 0;

liveness "write buffers can empty"
  buffers_empty() & !packer_valid;

liveness "channel reset can take effect"
  !reset_requested | input_state = HELD;
