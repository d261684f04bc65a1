-- Half interlock and status queue

const
  HALF_COUNT: 2;
  WORD_COUNT: 2;
  SLICE_COUNT: 2;
  QUEUE_SIZE: 2;
  HOST_RULE: true;

  -- Weaken one rule on purpose; 0 is the specified design.
  FAULT: 0;

type
  half_t: 0..HALF_COUNT - 1;
  word_t: 0..WORD_COUNT - 1;
  position_t: 0..WORD_COUNT;
  slice_t: 0..SLICE_COUNT - 1;
  epoch_t: 0..1;
  generation_t: 0..3;
  ticket_t: 0..QUEUE_SIZE - 1;
  count_t: 0..QUEUE_SIZE;
  reader_t: 0..QUEUE_SIZE * SLICE_COUNT;
  balance_t: -1..4;
  code_t: 0..2;
  beat_kind_t: enum { WEIGHT, READBACK };
  record_kind_t: enum { COMPLETION, READBACK_DATA };

  fill_beat_t: record
    kind: beat_kind_t;
    half: half_t;
    word: word_t;
    publish: boolean;
    generation: generation_t;
  end;

  descriptor_t: record
    half: half_t;
    epoch: epoch_t;
    release: boolean;
    release_only: boolean;
    field_error: boolean;
    slices: array[slice_t] of boolean;
    ticket: ticket_t;
    expected_code: code_t;
    expected_generation: generation_t;
  end;

  ticket_entry_t: record
    done: boolean;
    placed: boolean;
    waiting: array[slice_t] of boolean;
  end;

  tile_t: record
    half: half_t;
    generation: generation_t;
    ticket: ticket_t;
    next: position_t;
  end;

  status_record_t: record
    kind: record_kind_t;
    ticket: ticket_t;
  end;

var
  -- interlock. A stored word is tagged with its fill's generation, whose
  -- low bit is the epoch that the fill publishes.
  published: array[half_t] of boolean;
  epoch: array[half_t] of epoch_t;
  readers: array[half_t] of reader_t;
  published_generation: array[half_t] of generation_t;
  store: array[half_t] of array[word_t] of generation_t;

  -- fill port, write stage and publish
  fill_held: boolean;
  fill_hold: fill_beat_t;
  write_held: boolean;
  write_stage: fill_beat_t;
  publish_pending: array[half_t] of boolean;
  publish_generation: array[half_t] of generation_t;

  -- descriptor port and completion order
  descriptor_held: boolean;
  descriptor_hold: descriptor_t;
  tickets: array[ticket_t] of ticket_entry_t;
  ticket_head: ticket_t;
  ticket_count: count_t;

  -- slices, one command register and one tile each
  command_held: array[slice_t] of boolean;
  command: array[slice_t] of tile_t;
  busy: array[slice_t] of boolean;
  tile: array[slice_t] of tile_t;

  -- status queue, entry 0 at the head
  status_count: count_t;
  status: array[ticket_t] of status_record_t;

  -- host's own view, from the order of its own beats
  host_fill_generation: array[half_t] of generation_t;
  host_fill_word: array[half_t] of word_t;
  host_accept_generation: array[half_t] of generation_t;
  host_balance: array[half_t] of balance_t;
  host_waiting: array[half_t] of boolean;
  host_completion_ticket: ticket_t;
  host_draining: boolean;

function room(): count_t;
begin
  return QUEUE_SIZE - status_count - ticket_count;
end;

function slice_total(slices: array[slice_t] of boolean): reader_t;
var total: reader_t;
begin
  total := 0;
  for s: slice_t do
    if slices[s] then
      total := total + 1;
    end;
  end;
  return total;
end;

-- A fill word waits until no reader, no publish and no publishing word
-- on its way to the bank can still see the half.
function fill_open(half: half_t): boolean;
begin
  if published[half] then
    return false;
  end;
  if readers[half] != 0 & FAULT != 1 then
    return false;
  end;
  if FAULT = 8 then
    return true;
  end;
  if write_held then
    if write_stage.publish & write_stage.half = half then
      return false;
    end;
  end;
  return !publish_pending[half];
end;

procedure push_status(kind: record_kind_t; ticket: ticket_t);
begin
  assert status_count < QUEUE_SIZE "status queue overflow";
  status[status_count].kind := kind;
  if kind = COMPLETION then
    status[status_count].ticket := ticket;
  end;
  status_count := status_count + 1;
end;

procedure complete_ticket(ticket: ticket_t);
begin
  assert !tickets[ticket].done "second completion for one descriptor";
  tickets[ticket].done := true;
end;

-- Capture a descriptor, reserve its completion and predict its outcome.
procedure capture_descriptor(half: half_t; epoch_bit: epoch_t; release: boolean;
                             release_only: boolean; field_error: boolean;
                             slice_mask: 0..3);
var slot: ticket_t;
begin
  slot := (ticket_head + ticket_count) % QUEUE_SIZE;
  descriptor_held := true;
  descriptor_hold.half := half;
  descriptor_hold.epoch := epoch_bit;
  descriptor_hold.release := release;
  descriptor_hold.release_only := release_only;
  descriptor_hold.field_error := field_error;
  for s: slice_t do
    descriptor_hold.slices[s] := !release_only & !field_error & ((slice_mask / (s + 1)) % 2 = 1);
  end;
  descriptor_hold.ticket := slot;

  if field_error & !release_only then
    descriptor_hold.expected_code := 1;
  elsif epoch_bit = host_accept_generation[half] % 2 then
    descriptor_hold.expected_code := 0;
    descriptor_hold.expected_generation := host_accept_generation[half];
    if host_accept_generation[half] = host_fill_generation[half] then
      host_waiting[half] := true;
    end;
    if release | release_only then
      host_accept_generation[half] := (host_accept_generation[half] + 1) % 4;
      host_balance[half] := host_balance[half] - 1;
    end;
  else
    descriptor_hold.expected_code := 2;
  end;

  tickets[slot].done := false;
  tickets[slot].placed := false;
  for s: slice_t do
    tickets[slot].waiting[s] := descriptor_hold.slices[s];
  end;
  ticket_count := ticket_count + 1;
end;

procedure send_fill_word(half: half_t);
begin
  fill_held := true;
  fill_hold.kind := WEIGHT;
  fill_hold.half := half;
  fill_hold.word := host_fill_word[half];
  fill_hold.publish := host_fill_word[half] = WORD_COUNT - 1;
  fill_hold.generation := host_fill_generation[half];
  if host_fill_word[half] = WORD_COUNT - 1 then
    host_fill_word[half] := 0;
    host_fill_generation[half] := (host_fill_generation[half] + 1) % 4;
    host_balance[half] := host_balance[half] + 1;
    host_waiting[half] := false;
  else
    host_fill_word[half] := host_fill_word[half] + 1;
  end;
end;

procedure place_readback();
begin
  push_status(READBACK_DATA, 0);
  fill_held := false;
  undefine fill_hold;
end;

procedure clear_descriptor();
begin
  descriptor_held := false;
  undefine descriptor_hold;
end;

function accept_blocked(): boolean;
begin
  for s: slice_t do
    if descriptor_hold.slices[s] & command_held[s] then
      return true;
    end;
  end;
  return false;
end;

startstate "reset"
begin
  for h: half_t do
    published[h] := false;
    epoch[h] := 0;
    readers[h] := 0;
    published_generation[h] := 0;
    for w: word_t do
      store[h][w] := 0;
    end;
    publish_pending[h] := false;
    undefine publish_generation[h];
    host_fill_generation[h] := 1;
    host_fill_word[h] := 0;
    host_accept_generation[h] := 1;
    host_balance[h] := 0;
    host_waiting[h] := false;
  end;

  fill_held := false;
  undefine fill_hold;
  write_held := false;
  undefine write_stage;

  descriptor_held := false;
  undefine descriptor_hold;
  undefine tickets;
  ticket_head := 0;
  ticket_count := 0;

  for s: slice_t do
    command_held[s] := false;
    undefine command[s];
    busy[s] := false;
    undefine tile[s];
  end;

  status_count := 0;
  undefine status;

  host_completion_ticket := 0;
  host_draining := false;
end;

-- Host: fill port

ruleset half: half_t do
  rule "host sends fill word"
    !fill_held & !host_draining & (!HOST_RULE | host_balance[half] <= 0)
  ==>
  begin
    send_fill_word(half);
  end;

  -- A draining host still sends the fill that a captured descriptor waits for.
  rule "draining host sends awaited fill word"
    !fill_held & host_draining & host_waiting[half]
  ==>
  begin
    send_fill_word(half);
  end;

  -- A draining host still releases a half that one of its fill words waits for.
  rule "draining host sends awaited release"
    !descriptor_held & room() > 0 & host_draining
    & (host_balance[half] >= 2 | (host_balance[half] = 1 & host_fill_word[half] > 0))
  ==>
  begin
    capture_descriptor(half, host_accept_generation[half] % 2, false, true, false, 0);
  end;
end;

rule "host sends readback request"
  !fill_held & !host_draining
==>
begin
  fill_held := true;
  fill_hold.kind := READBACK;
end;

-- Host: descriptor port. Variant 0 is release_only, 1 a field error,
-- 2 to 4 a tile for slice mask 1 to 3.

ruleset half: half_t; epoch_bit: epoch_t; release: boolean; variant: 0..4 do
  rule "host sends descriptor"
    !descriptor_held & room() > 0 & !host_draining & (variant != 0 | !release)
  ==>
  begin
    capture_descriptor(half, epoch_bit, release, variant = 0, variant = 1,
                       (variant >= 2) ? variant - 1 : 0);
  end;

  -- The readback's room check counts the descriptor taken in the same cycle.
  rule "host sends descriptor while a readback is placed"
    !descriptor_held & fill_held & !host_draining & (variant != 0 | !release)
    & fill_hold.kind = READBACK
    & (room() >= 2 | (FAULT = 6 & room() >= 1))
  ==>
  begin
    capture_descriptor(half, epoch_bit, release, variant = 0, variant = 1,
                       (variant >= 2) ? variant - 1 : 0);
    place_readback();
  end;
end;

rule "host stops sending"
  !host_draining
==>
begin
  host_draining := true;
end;

-- Host: status port, with stat_ready free to stall

rule "host takes status record"
  status_count > 0
==>
begin
  if status[0].kind = COMPLETION then
    assert status[0].ticket = host_completion_ticket "completion out of capture order";
    host_completion_ticket := (host_completion_ticket + 1) % QUEUE_SIZE;
  end;
  for i: ticket_t do
    if i < QUEUE_SIZE - 1 then
      status[i] := status[i + 1];
    end;
  end;
  undefine status[QUEUE_SIZE - 1];
  status_count := status_count - 1;
end;

-- Fill holding register and bank write

procedure fill_leaves_hold();
begin
  write_held := true;
  write_stage := fill_hold;
  if FAULT = 3 & fill_hold.publish then
    publish_pending[fill_hold.half] := true;
    publish_generation[fill_hold.half] := fill_hold.generation;
  end;
  fill_held := false;
  undefine fill_hold;
end;

procedure write_fill();
begin
  alias half: write_stage.half do
    assert !published[half] "fill write into a published half";
    assert readers[half] = 0 "fill write into a half with readers";
    store[half][write_stage.word] := write_stage.generation;
    if write_stage.publish & FAULT != 3 then
      assert !publish_pending[half] "second publish before the first took effect";
      publish_pending[half] := true;
      publish_generation[half] := write_stage.generation;
    end;
  end;
  write_held := false;
  undefine write_stage;
end;

-- Each guard holds only when its step makes progress, so a blocked state is stuck.
function fill_can_leave(): boolean;
begin
  if !fill_held then
    return false;
  end;
  if fill_hold.kind = WEIGHT then
    return fill_open(fill_hold.half);
  end;
  return room() > 0 | (FAULT = 5 & status_count < QUEUE_SIZE);
end;

procedure fill_decided();
begin
  if fill_hold.kind = WEIGHT then
    fill_leaves_hold();
  else
    place_readback();
  end;
end;

rule "fill beat leaves holding register"
  !write_held & fill_can_leave()
==>
begin
  fill_decided();
end;

rule "fill word written"
  write_held
==>
begin
  write_fill();
end;

-- Both decisions read the state from before the write.
rule "fill word written while the next beat leaves holding register"
  write_held & fill_can_leave()
==>
begin
  write_fill();
  fill_decided();
end;

ruleset half: half_t do
  rule "half published"
    publish_pending[half]
  ==>
  begin
    assert !published[half] "publish of a published half";
    published[half] := true;
    epoch[half] := 1 - epoch[half];
    published_generation[half] := publish_generation[half];
    assert publish_generation[half] % 2 = epoch[half] "epoch and fill disagree";
    publish_pending[half] := false;
    undefine publish_generation[half];
  end;
end;

-- Descriptor holding register

function descriptor_can_decide(): boolean;
begin
  if !descriptor_held then
    return false;
  end;
  alias d: descriptor_hold do
    if d.field_error & !d.release_only then
      return true;
    end;
    if published[d.half] != (d.epoch = epoch[d.half]) then
      return true;
    end;
    return published[d.half] & !accept_blocked();
  end;
end;

rule "descriptor decided"
  descriptor_can_decide()
==>
begin
  alias d: descriptor_hold do
    if d.field_error & !d.release_only then
      assert d.expected_code = 1 "field error not predicted";
      complete_ticket(d.ticket);
      if FAULT = 4 & d.release & published[d.half] & d.epoch = epoch[d.half] then
        published[d.half] := false;
      end;
      if FAULT = 7 then
        push_status(COMPLETION, d.ticket);
        tickets[d.ticket].placed := true;
      end;
      clear_descriptor();

    elsif published[d.half] != (d.epoch = epoch[d.half]) then
      assert d.expected_code = 2 "epoch error not predicted";
      complete_ticket(d.ticket);
      if FAULT = 7 then
        push_status(COMPLETION, d.ticket);
        tickets[d.ticket].placed := true;
      end;
      clear_descriptor();

    elsif published[d.half] & !accept_blocked() then
      assert d.expected_code = 0 "acceptance not predicted";
      assert published_generation[d.half] = d.expected_generation "accepted on another fill than the host named";
      readers[d.half] := readers[d.half] + slice_total(d.slices);
      for s: slice_t do
        if d.slices[s] then
          command_held[s] := true;
          command[s].half := d.half;
          command[s].generation := published_generation[d.half];
          command[s].ticket := d.ticket;
          command[s].next := 0;
        end;
      end;
      if d.release | d.release_only then
        published[d.half] := false;
      end;
      if d.release_only then
        complete_ticket(d.ticket);
      end;
      clear_descriptor();
    end;
  end;
end;

-- Slices

ruleset s: slice_t do
  rule "slice starts tile"
    command_held[s] & !busy[s]
  ==>
  begin
    busy[s] := true;
    tile[s] := command[s];
    command_held[s] := false;
    undefine command[s];
  end;

  rule "slice reads word"
    busy[s] & tile[s].next < WORD_COUNT
  ==>
  begin
    alias t: tile[s] do
      assert store[t.half][t.next] = t.generation "slice read a word of another fill";
      t.next := t.next + 1;
      if (FAULT = 2 & t.next = 1) | (FAULT != 2 & t.next = WORD_COUNT) then
        assert readers[t.half] > 0 "reader removed twice";
        readers[t.half] := readers[t.half] - 1;
      end;
    end;
  end;

  rule "slice ends tile"
    busy[s] & tile[s].next = WORD_COUNT
  ==>
  begin
    alias t: tile[s] do
      assert tickets[t.ticket].waiting[s] "tile end for a slice not selected";
      tickets[t.ticket].waiting[s] := false;
      if forall x: slice_t do !tickets[t.ticket].waiting[x] end then
        complete_ticket(t.ticket);
      end;
    end;
    busy[s] := false;
    undefine tile[s];
  end;
end;

-- Completion order

rule "completion placed"
  ticket_count > 0 & tickets[ticket_head].done
==>
begin
  if !tickets[ticket_head].placed then
    push_status(COMPLETION, ticket_head);
  end;
  undefine tickets[ticket_head];
  ticket_head := (ticket_head + 1) % QUEUE_SIZE;
  ticket_count := ticket_count - 1;
end;

-- Properties

function idle(): boolean;
begin
  return !fill_held & !write_held & !descriptor_held & ticket_count = 0
    & status_count = 0
    & (forall h: half_t do !publish_pending[h] & readers[h] = 0 end)
    & (forall s: slice_t do !command_held[s] & !busy[s] end);
end;

-- Give a drained state a step of its own so that only a blocked state is stuck.
rule "drained"
  host_draining & idle()
==>
begin
end;

function tiles_reading(half: half_t): reader_t;
var total: reader_t;
begin
  total := 0;
  for s: slice_t do
    if command_held[s] then
      if command[s].half = half then
        total := total + 1;
      end;
    end;
    if busy[s] then
      if tile[s].half = half & tile[s].next < WORD_COUNT then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

invariant "status queue within its size"
  status_count + ticket_count <= QUEUE_SIZE | FAULT = 7;

invariant "reader count matches the tiles in flight"
  FAULT = 2 | forall h: half_t do readers[h] = tiles_reading(h) end;

function descriptor_waits(): boolean;
begin
  if !descriptor_held then
    return false;
  end;
  alias d: descriptor_hold do
    if d.field_error & !d.release_only then
      return false;
    end;
    return !published[d.half] & d.epoch != epoch[d.half];
  end;
end;

function rejected_release(): boolean;
begin
  if !descriptor_held then
    return false;
  end;
  return descriptor_hold.release & descriptor_hold.field_error & !descriptor_hold.release_only;
end;

function acceptance_blocked(): boolean;
begin
  if !descriptor_held then
    return false;
  end;
  alias d: descriptor_hold do
    if d.field_error | d.release_only then
      return false;
    end;
    return published[d.half] & d.epoch = epoch[d.half] & accept_blocked();
  end;
end;

function fill_behind_publish(): boolean;
begin
  if !fill_held then
    return false;
  end;
  if fill_hold.kind != WEIGHT then
    return false;
  end;
  return publish_pending[fill_hold.half];
end;

cover "descriptor waits for its half to be published"
  descriptor_waits();

cover "descriptor with release and a field error"
  rejected_release();

cover "acceptance waits for a command register"
  acceptance_blocked();

cover "fill word waits behind a publish"
  fill_behind_publish();

cover "status queue full of records"
  status_count = QUEUE_SIZE;

cover "descriptor port held by reserved completions"
  !descriptor_held & ticket_count > 0 & room() = 0;

cover "both slices read one half"
  busy[0] & busy[1] & tile[0].half = tile[1].half;
