-- Fetch pipeline, word credits and FIFO bypass

const
  HALF_COUNT: 2;
  BANK_COUNT: 2;
  SLICE_COUNT: 2;
  CREDIT_COUNT: 2;
  TILE_DEPTH: 2;
  BUS_STAGES: 3;

  -- Force a waiting fill write after one cycle, not four. With two credits
  -- a slice reads at most two words a loop, so no bank is read for more
  -- than two cycles in a row and a longer wait is never reached.
  FORCE_WAIT: 1;

  -- Send one descriptor per epoch and stall only the first aligner. Either
  -- one alone takes the run well past five minutes.
  REUSE: false;
  STALLING_SLICES: 1;

  -- Weaken one rule on purpose; 0 is the specified design.
  FAULT: 0;

type
  half_t: 0..HALF_COUNT - 1;
  bank_t: 0..BANK_COUNT - 1;
  slice_t: 0..SLICE_COUNT - 1;
  epoch_t: 0..1;
  credit_t: 0..CREDIT_COUNT;
  fifo_index_t: 0..CREDIT_COUNT - 1;
  tile_index_t: 0..TILE_DEPTH - 1;
  tile_count_t: 0..TILE_DEPTH;
  stage_t: 1..BUS_STAGES;
  wait_t: 0..FORCE_WAIT;
  reader_t: 0..SLICE_COUNT * TILE_DEPTH;
  balance_t: -1..2;

  -- A word is named by its bank within the half, so a tile of one half
  -- reads bank 0 and then bank 1.
  word_t: record
    bank: bank_t;
    epoch: epoch_t;
  end;

  slot_t: record
    full: boolean;
    word: word_t;
  end;

  tile_t: record
    half: half_t;
    epoch: epoch_t;
  end;

  bank_operation_t: enum { IDLE, READ, WRITE };

  bank_register_t: record
    operation: bank_operation_t;
    half: half_t;
    epoch: epoch_t;
    publish: boolean;
    readers: array[slice_t] of boolean;
    last: array[slice_t] of boolean;
  end;

  fill_beat_t: record
    half: half_t;
    bank: bank_t;
    epoch: epoch_t;
    publish: boolean;
  end;

  descriptor_t: record
    half: half_t;
    epoch: epoch_t;
    release: boolean;
    slices: array[slice_t] of boolean;
  end;

var
  -- interlock and store
  published: array[half_t] of boolean;
  epoch: array[half_t] of epoch_t;
  readers: array[half_t] of reader_t;
  store: array[half_t] of array[bank_t] of epoch_t;

  -- top: descriptor and fill holding registers
  descriptor_held: boolean;
  descriptor_hold: descriptor_t;
  fill_held: boolean;
  fill_hold: fill_beat_t;
  write_held: boolean;
  write_register: fill_beat_t;
  fill_wait: wait_t;

  -- top: per-slice tiles, fetch position and credits
  tile_count: array[slice_t] of tile_count_t;
  tiles: array[slice_t] of array[tile_index_t] of tile_t;
  fetch_tile: array[slice_t] of tile_count_t;
  fetch_bank: array[slice_t] of bank_t;
  credits: array[slice_t] of credit_t;
  round_robin: slice_t;

  -- bank address registers
  bank_register: array[bank_t] of bank_register_t;

  -- crossbar, station and slice input registers
  bus: array[slice_t] of array[stage_t] of slot_t;

  -- slice: FIFO, read stage, credit return and aligner
  fifo_count: array[slice_t] of credit_t;
  fifo: array[slice_t] of array[fifo_index_t] of word_t;
  read_stage: array[slice_t] of slot_t;
  credit_return: array[slice_t] of boolean;
  aligner_bank: array[slice_t] of bank_t;

  -- host's own view
  host_fill_bank: array[half_t] of bank_t;
  host_fill_epoch: array[half_t] of epoch_t;
  host_accept_epoch: array[half_t] of epoch_t;
  host_balance: array[half_t] of balance_t;
  host_waiting: array[half_t] of boolean;
  host_draining: boolean;

function wants_word(s: slice_t): boolean;
begin
  return fetch_tile[s] < tile_count[s] & credits[s] > 0;
end;

-- The slice's next word is the word that bank b reads for slice r.
function next_word_is(s: slice_t; b: bank_t; r: slice_t): boolean;
begin
  return fetch_tile[s] < tile_count[s] & fetch_bank[s] = b
    & tiles[s][fetch_tile[s]].half = tiles[r][fetch_tile[r]].half;
end;

-- A fill word waits until no reader, no publish and no publishing word
-- on its way to a bank can still see the half.
function fill_open(h: half_t): boolean;
begin
  if published[h] then
    return false;
  end;
  if readers[h] != 0 & FAULT != 8 then
    return false;
  end;
  if FAULT = 7 then
    return true;
  end;
  if write_held then
    if write_register.publish & write_register.half = h then
      return false;
    end;
  end;
  for b: bank_t do
    if bank_register[b].operation = WRITE then
      if bank_register[b].publish & bank_register[b].half = h then
        return false;
      end;
    end;
  end;
  return true;
end;

function words_in_flight(s: slice_t): credit_t;
var total: credit_t;
begin
  total := fifo_count[s];
  for b: bank_t do
    if bank_register[b].operation = READ then
      if bank_register[b].readers[s] then
        total := total + 1;
      end;
    end;
  end;
  for i: stage_t do
    if bus[s][i].full then
      total := total + 1;
    end;
  end;
  if credit_return[s] then
    total := total + 1;
  end;
  return total;
end;

function idle(): boolean;
begin
  return !descriptor_held & !fill_held & !write_held
    & (forall h: half_t do readers[h] = 0 end)
    & (forall b: bank_t do bank_register[b].operation = IDLE end)
    & (forall s: slice_t do
         tile_count[s] = 0 & fifo_count[s] = 0 & !read_stage[s].full
         & !credit_return[s]
         & (forall i: stage_t do !bus[s][i].full end)
       end);
end;

procedure clear_bank(var register: bank_register_t);
begin
  register.operation := IDLE;
  undefine register.half;
  undefine register.epoch;
  undefine register.publish;
  undefine register.readers;
  undefine register.last;
end;

-- One clock cycle. Decisions read the registered state of the cycle's
-- start, so the steps below run from the slices back to the host ports.
procedure clock(send_fill: 0..HALF_COUNT; send_tile: 0..3; tile_half: half_t;
                tile_release: boolean; aligner_ready: array[slice_t] of boolean);
var
  old_published: array[half_t] of boolean;
  old_epoch: array[half_t] of epoch_t;
  old_readers: array[half_t] of reader_t;
  old_return: array[slice_t] of boolean;
  open: array[half_t] of boolean;
  granted: array[slice_t] of boolean;
  bank_busy: array[bank_t] of boolean;
  reader_drop: array[half_t] of reader_t;
  chosen: slice_t;
  forced: boolean;
  free: boolean;
  incoming: slot_t;
  count: reader_t;
begin
  for h: half_t do
    old_published[h] := published[h];
    old_epoch[h] := epoch[h];
    old_readers[h] := readers[h];
    open[h] := fill_open(h);
    reader_drop[h] := 0;
  end;
  for s: slice_t do
    granted[s] := false;
    old_return[s] := credit_return[s];
    credit_return[s] := false;
  end;

  for s: slice_t do
    -- aligner takes the read stage
    if read_stage[s].full & aligner_ready[s] then
      assert tile_count[s] > 0 "word without a tile";
      assert read_stage[s].word.bank = aligner_bank[s] "word out of order";
      assert read_stage[s].word.epoch = tiles[s][0].epoch "slice read a word of another fill";
      read_stage[s].full := false;
      undefine read_stage[s].word;
      if aligner_bank[s] = BANK_COUNT - 1 then
        assert fetch_tile[s] > 0 "tile ended before its words were read";
        aligner_bank[s] := 0;
        for i: tile_index_t do
          if i < TILE_DEPTH - 1 then
            tiles[s][i] := tiles[s][i + 1];
          end;
        end;
        undefine tiles[s][TILE_DEPTH - 1];
        tile_count[s] := tile_count[s] - 1;
        fetch_tile[s] := fetch_tile[s] - 1;
      else
        aligner_bank[s] := aligner_bank[s] + 1;
      end;
    end;

    -- FIFO read, or bypass when the FIFO is empty
    free := !read_stage[s].full | FAULT = 9;
    incoming := bus[s][BUS_STAGES];
    if free & incoming.full & (fifo_count[s] = 0 | FAULT = 5) then
      read_stage[s].full := true;
      read_stage[s].word := incoming.word;
      incoming.full := false;
      credit_return[s] := FAULT != 4 & FAULT != 11;
    elsif free & fifo_count[s] > 0 then
      read_stage[s].full := true;
      read_stage[s].word := fifo[s][0];
      for i: fifo_index_t do
        if i < CREDIT_COUNT - 1 then
          fifo[s][i] := fifo[s][i + 1];
        end;
      end;
      undefine fifo[s][CREDIT_COUNT - 1];
      fifo_count[s] := fifo_count[s] - 1;
      credit_return[s] := FAULT != 10;
    end;
    if incoming.full then
      assert fifo_count[s] < CREDIT_COUNT "FIFO overflow";
      fifo[s][fifo_count[s]] := incoming.word;
      fifo_count[s] := fifo_count[s] + 1;
      if FAULT = 10 then
        credit_return[s] := true;
      end;
    end;

    -- crossbar to station to slice input
    for i: stage_t do
      if BUS_STAGES - i >= 1 then
        bus[s][BUS_STAGES - i + 1] := bus[s][BUS_STAGES - i];
      end;
    end;
    bus[s][1].full := false;
    undefine bus[s][1].word;
  end;

  -- bank operations registered last cycle
  for b: bank_t do
    alias register: bank_register[b] do
      if register.operation = READ then
        for s: slice_t do
          if register.readers[s] then
            bus[s][1].full := true;
            bus[s][1].word.bank := b;
            bus[s][1].word.epoch := store[register.half][b];
            if register.last[s] & FAULT != 2 then
              reader_drop[register.half] := reader_drop[register.half] + 1;
            end;
          end;
        end;
      elsif register.operation = WRITE then
        assert !published[register.half] "fill write into a published half";
        assert readers[register.half] = 0 "fill write into a half with readers";
        store[register.half][b] := register.epoch;
        if register.publish & FAULT != 3 then
          published[register.half] := true;
          epoch[register.half] := register.epoch;
        end;
      end;
      clear_bank(register);
    end;
  end;

  -- arbiter: a waiting fill write is forced, otherwise reads come first
  for b: bank_t do
    bank_busy[b] := false;
  end;
  forced := write_held & fill_wait = FORCE_WAIT & FAULT != 1;
  if forced then
    bank_busy[write_register.bank] := true;
  end;
  for b: bank_t do
    if !bank_busy[b] & exists s: slice_t do wants_word(s) & fetch_bank[s] = b end then
      chosen := round_robin;
      if !(wants_word(chosen) & fetch_bank[chosen] = b) then
        chosen := 1 - chosen;
      elsif wants_word(1 - chosen) & fetch_bank[1 - chosen] = b
            & !next_word_is(1 - chosen, b, chosen) then
        round_robin := 1 - chosen;
      end;
      alias register: bank_register[b] do
        register.operation := READ;
        register.half := tiles[chosen][fetch_tile[chosen]].half;
        for s: slice_t do
          register.readers[s] := false;
          register.last[s] := false;
          if s = chosen
             | (next_word_is(s, b, chosen) & (credits[s] > 0 | FAULT = 6)) then
            register.readers[s] := true;
            register.last[s] := fetch_bank[s] = BANK_COUNT - 1;
            granted[s] := true;
          end;
        end;
      end;
      bank_busy[b] := true;
    end;
  end;

  -- fetch position and credits of the granted slices
  for s: slice_t do
    if granted[s] then
      if FAULT = 2 & fetch_bank[s] = 0 then
        reader_drop[tiles[s][fetch_tile[s]].half] := reader_drop[tiles[s][fetch_tile[s]].half] + 1;
      end;
      assert credits[s] > 0 "read without a credit";
      credits[s] := credits[s] - 1;
      if fetch_bank[s] = BANK_COUNT - 1 then
        fetch_bank[s] := 0;
        fetch_tile[s] := fetch_tile[s] + 1;
      else
        fetch_bank[s] := fetch_bank[s] + 1;
      end;
    end;
    if old_return[s] then
      assert credits[s] < CREDIT_COUNT "credit returned beyond the full count";
      credits[s] := credits[s] + 1;
    end;
  end;

  -- write register takes its bank when no read holds it
  if write_held then
    if forced | !bank_busy[write_register.bank] then
      alias register: bank_register[write_register.bank] do
        register.operation := WRITE;
        register.half := write_register.half;
        register.epoch := write_register.epoch;
        register.publish := write_register.publish;
      end;
      write_held := false;
      undefine write_register;
      fill_wait := 0;
    else
      assert fill_wait < FORCE_WAIT "fill word waited past the forced write";
      fill_wait := fill_wait + 1;
    end;
  end;

  -- fill holding register, decided on the state of the cycle's start
  if fill_held & !write_held then
    if open[fill_hold.half] then
      write_held := true;
      write_register := fill_hold;
      fill_wait := 0;
      if FAULT = 3 & fill_hold.publish then
        published[fill_hold.half] := true;
        epoch[fill_hold.half] := fill_hold.epoch;
      end;
      fill_held := false;
      undefine fill_hold;
    end;
  end;

  -- descriptor holding register
  if descriptor_held then
    alias d: descriptor_hold do
      if old_published[d.half] & old_epoch[d.half] = d.epoch
         & (forall s: slice_t do !d.slices[s] | tile_count[s] < TILE_DEPTH end) then
        count := 0;
        for s: slice_t do
          if d.slices[s] then
            tiles[s][tile_count[s]].half := d.half;
            tiles[s][tile_count[s]].epoch := d.epoch;
            tile_count[s] := tile_count[s] + 1;
            count := count + 1;
          end;
        end;
        readers[d.half] := readers[d.half] + count;
        if d.release then
          published[d.half] := false;
        end;
        descriptor_held := false;
        undefine descriptor_hold;
      end;
    end;
  end;

  for h: half_t do
    assert readers[h] >= reader_drop[h] "reader removed twice";
    readers[h] := readers[h] - reader_drop[h];
  end;

  -- host beats, captured only into an empty holding register
  if send_fill > 0 then
    alias h: send_fill - 1 do
      assert !fill_held "fill beat without fill_ready";
      fill_held := true;
      fill_hold.half := h;
      fill_hold.bank := host_fill_bank[h];
      fill_hold.epoch := host_fill_epoch[h];
      fill_hold.publish := host_fill_bank[h] = BANK_COUNT - 1;
      if host_fill_bank[h] = BANK_COUNT - 1 then
        host_fill_bank[h] := 0;
        host_fill_epoch[h] := 1 - host_fill_epoch[h];
        host_balance[h] := host_balance[h] + 1;
        host_waiting[h] := false;
      else
        host_fill_bank[h] := host_fill_bank[h] + 1;
      end;
    end;
  end;
  if send_tile > 0 then
    assert !descriptor_held "descriptor without desc_ready";
    descriptor_held := true;
    descriptor_hold.half := tile_half;
    descriptor_hold.epoch := host_accept_epoch[tile_half];
    descriptor_hold.release := tile_release;
    for s: slice_t do
      descriptor_hold.slices[s] := (send_tile / (s + 1)) % 2 = 1;
    end;
    if host_accept_epoch[tile_half] = host_fill_epoch[tile_half] then
      host_waiting[tile_half] := true;
    end;
    if tile_release then
      host_accept_epoch[tile_half] := 1 - host_accept_epoch[tile_half];
      host_balance[tile_half] := host_balance[tile_half] - 1;
    end;
  end;
end;

-- The host refills a half only after sending the release of its epoch.
function may_send_fill(send_fill: 0..HALF_COUNT): boolean;
begin
  if send_fill = 0 then
    return true;
  end;
  return !fill_held & host_balance[send_fill - 1] <= 0;
end;

startstate "reset"
begin
  for h: half_t do
    published[h] := false;
    epoch[h] := 0;
    readers[h] := 0;
    for b: bank_t do
      store[h][b] := 0;
    end;
    host_fill_bank[h] := 0;
    host_fill_epoch[h] := 1;
    host_accept_epoch[h] := 1;
    host_balance[h] := 0;
    host_waiting[h] := false;
  end;

  descriptor_held := false;
  undefine descriptor_hold;
  fill_held := false;
  undefine fill_hold;
  write_held := false;
  undefine write_register;
  fill_wait := 0;

  for s: slice_t do
    tile_count[s] := 0;
    undefine tiles[s];
    fetch_tile[s] := 0;
    fetch_bank[s] := 0;
    credits[s] := CREDIT_COUNT;
    for i: stage_t do
      bus[s][i].full := false;
      undefine bus[s][i].word;
    end;
    fifo_count[s] := 0;
    undefine fifo[s];
    read_stage[s].full := false;
    undefine read_stage[s].word;
    credit_return[s] := false;
    aligner_bank[s] := 0;
  end;
  for b: bank_t do
    clear_bank(bank_register[b]);
  end;
  round_robin := 0;
  host_draining := false;
end;

-- Host and aligner inputs of one cycle. send_fill 0 sends nothing and
-- h + 1 the next word of half h; send_tile is the slice mask of a tile.

ruleset send_fill: 0..HALF_COUNT; send_tile: 0..3; tile_half: half_t;
        tile_release: boolean; ready_0: boolean; ready_1: boolean do
  rule "cycle"
    !host_draining & may_send_fill(send_fill)
    & (send_tile = 0 | !descriptor_held)
    & (send_tile > 0 | (tile_half = 0 & !tile_release))
    & (send_tile = 0 | tile_release | REUSE)
    & (ready_1 | STALLING_SLICES = 2)
  ==>
  var ready: array[slice_t] of boolean;
  begin
    ready[0] := ready_0;
    ready[1] := ready_1;
    clock(send_fill, send_tile, tile_half, tile_release, ready);
  end;
end;

-- After the host stops, it sends only the fill that a captured descriptor
-- waits for, and the aligners take every word.
rule "host stops sending"
  !host_draining
==>
begin
  host_draining := true;
end;

rule "draining cycle"
  host_draining & !idle()
==>
var
  ready: array[slice_t] of boolean;
  send_fill: 0..HALF_COUNT;
begin
  ready[0] := true;
  ready[1] := true;
  send_fill := 0;
  if !fill_held then
    for h: half_t do
      if host_waiting[h] then
        send_fill := h + 1;
      end;
    end;
  end;
  clock(send_fill, 0, 0, false, ready);
end;

rule "host resumes"
  host_draining & idle()
==>
begin
  host_draining := false;
end;

-- Properties

invariant "credits return to the full count when idle"
  FAULT = 11 | !idle() | forall s: slice_t do credits[s] = CREDIT_COUNT end;

invariant "credits and words in flight add up to the full count"
  FAULT = 4 | FAULT = 10 | FAULT = 11 | forall s: slice_t do
    credits[s] + words_in_flight(s) = CREDIT_COUNT
  end;

function write_forced_over_read(): boolean;
begin
  if !write_held then
    return false;
  end;
  return fill_wait = FORCE_WAIT
    & exists s: slice_t do wants_word(s) & fetch_bank[s] = write_register.bank end;
end;

function out_of_step(): boolean;
begin
  return fetch_tile[0] < tile_count[0] & fetch_tile[1] < tile_count[1]
    & tiles[0][fetch_tile[0]].half = tiles[1][fetch_tile[1]].half
    & fetch_bank[0] != fetch_bank[1];
end;

cover "fill write forced while a read wants its bank"
  write_forced_over_read();

cover "one read shared by both slices"
  exists b: bank_t do
    bank_register[b].operation = READ
    & forall s: slice_t do bank_register[b].readers[s] end
  end;

cover "slices fetch one half out of step"
  out_of_step();

cover "word takes the bypass"
  exists s: slice_t do
    bus[s][BUS_STAGES].full & fifo_count[s] = 0 & !read_stage[s].full
  end;

cover "word written behind a waiting word"
  exists s: slice_t do bus[s][BUS_STAGES].full & fifo_count[s] > 0 end;

cover "FIFO full"
  exists s: slice_t do fifo_count[s] = CREDIT_COUNT end;
