const
  PARTS: 2;
  WORDS: 3;                 -- word columns, one freed per block
  BLOCKS: 3;                -- blocks per block row, equal to WORDS
  BLOCK_ROWS: 2;
  CUR_ROWS: 2;              -- block height, one CUR beat a row
  OFFSETS: 2;               -- vertical offsets per partition
  BAND_ROWS: OFFSETS + CUR_ROWS - 1;
  SHIFT: 3;                 -- one row to the spare slot, two replace rows in use
  SLOTS: BAND_ROWS + 1;
  WORD_STEPS: OFFSETS * CUR_ROWS;
  SKID_DEPTH: 2;
  FRAME_BLOCKS: BLOCKS * BLOCK_ROWS;
  FRAME_ROWS: BAND_ROWS + SHIFT * (BLOCK_ROWS - 1);

  -- protocol rules, each cleared alone by make model-bad
  BAND_WAITS_FOR_BEGIN: true;
  RESET_PENDING_FLOP: true;
  FINAL_MINIMUM_DRAINS: true;

type
  Part: 0..PARTS - 1;
  Word: 0..WORDS - 1;
  Slot: 0..SLOTS - 1;
  Row: 0..FRAME_ROWS - 1;
  CurRow: 0..CUR_ROWS - 1;
  Register: 0..1;
  FrameParity: 0..1;
  BlockIndex: 0..FRAME_BLOCKS - 1;
  Block: 0..2 * FRAME_BLOCKS - 1;       -- frame parity and block index
  Version: 0..2 * FRAME_ROWS;           -- 0 for a word written before the last core reset
  Step: 0..2 * WORD_STEPS - 1;
  Kind: enum { CUR, START, BAND };
  ReadyMask: 0..(1 << PARTS) - 1;       -- one rslt_ready bit per partition

  Beat: record
    kind: Kind;
    row: CurRow;
    block: Block;
    slot: Slot;
    word: Word;
    version: Version;
  end;

  Result: record
    valid: boolean;
    block: Block;
    stale: boolean;                     -- block began before the last core reset
  end;

  Partition: record
    -- link side, free clock
    ready: boolean;
    skid: array [0..SKID_DEPTH - 1] of Beat;
    count: 0..SKID_DEPTH;
    start_valid: boolean;               -- START taken, its block not yet begun
    start_block: Block;
    start_register: Register;
    fill: Register;
    fill_rows: 0..CUR_ROWS;
    busy: array [Register] of boolean;
    tags: array [Register] of array [CurRow] of Block;
    band: array [Slot] of array [Word] of Version;
    output: Result;
    reset_pending: boolean;

    -- array, gated clock
    active: boolean;
    block: Block;
    register: Register;
    step: Step;
    stale: boolean;
    tail: Result;                       -- final minimum register
    holding: Result;
    next_block: Block;
  end;

  SendPhase: enum { SEND_LOAD, SEND_CUR, SEND_START, SEND_WRITE, SEND_WAIT };

var
  part: array [Part] of Partition;
  stop: boolean;                        -- stop_q, array_edge is its inverse
  reset_allowed: boolean;

  bus: Beat;
  bus_valid: array [Part] of boolean;

  send_phase: SendPhase;
  send_block: BlockIndex;
  send_part: Part;
  send_row: 0..BAND_ROWS - 1;
  send_word: Word;
  send_cur_row: CurRow;
  frame: FrameParity;

  merge: array [Part] of Result;
  merged: 0..FRAME_BLOCKS;

-- GEOMETRY

function block_id(f: FrameParity; index: BlockIndex): Block;
begin
  return f * FRAME_BLOCKS + index;
end;

function block_frame(b: Block): FrameParity;
begin
  return b / FRAME_BLOCKS;
end;

function block_row(b: Block): 0..BLOCK_ROWS - 1;
begin
  return (b % FRAME_BLOCKS) / BLOCKS;
end;

function block_column(b: Block): 0..BLOCKS - 1;
begin
  return b % BLOCKS;
end;

function row_slot(r: Row): Slot;
begin
  return r % SLOTS;
end;

-- Frame parity is enough to tell frames apart, because every row that a frame
-- reads is written again in that frame.
function row_version(f: FrameParity; r: Row): Version;
begin
  return f * FRAME_ROWS + r + 1;
end;

-- A block reads its own word column and the one to the right. Each word is
-- read for every offset and block row, so a band row is read at several steps.
function block_steps(b: Block): 1..2 * WORD_STEPS;
begin
  return (block_column(b) + 1 < WORDS ? 2 : 1) * WORD_STEPS;
end;

function read_word(b: Block; s: Step): Word;
begin
  return block_column(b) + s / WORD_STEPS;
end;

function read_offset(s: Step): 0..OFFSETS - 1;
begin
  return (s / CUR_ROWS) % OFFSETS;
end;

function read_row(b: Block; s: Step): Row;
begin
  return block_row(b) * SHIFT + read_offset(s) + s % CUR_ROWS;
end;

-- Word w is last read by block column w, so its new rows follow START of
-- column w + 1, and the last word follows START of the next row's first block.
function freed_word(b: Block): 0..WORDS;
begin
  if block_column(b) > 0 & block_row(b) < BLOCK_ROWS - 1 then
    return block_column(b) - 1;
  end;
  if block_column(b) = 0 & block_row(b) > 0 then
    return WORDS - 1;
  end;
  return WORDS;
end;

function new_row(b: Block; n: 0..SHIFT - 1): Row;
var
  target: 0..BLOCK_ROWS;
begin
  target := block_row(b) + (block_column(b) > 0 ? 1 : 0);
  return target * SHIFT + BAND_ROWS - SHIFT + n;
end;

-- TOP SENDER

procedure next_block();
begin
  undefine send_part;
  undefine send_row;
  if send_block < FRAME_BLOCKS - 1 then
    send_block := send_block + 1;
    send_cur_row := 0;
    send_phase := SEND_CUR;
  else
    undefine send_block;
    send_phase := SEND_WAIT;
  end;
end;

procedure send_beat();
var
  b: Block;
  r: Row;
begin
  switch send_phase
  case SEND_WAIT:
    if merged = FRAME_BLOCKS then
      frame := 1 - frame;
      merged := 0;
      send_part := 0;
      send_row := 0;
      send_word := 0;
      send_phase := SEND_LOAD;
    end;

  -- full band load
  case SEND_LOAD:
    bus.kind := BAND;
    bus.slot := row_slot(send_row);
    bus.word := send_word;
    bus.version := row_version(frame, send_row);
    bus_valid[send_part] := true;
    if send_word < WORDS - 1 then
      send_word := send_word + 1;
    elsif send_row < BAND_ROWS - 1 then
      send_row := send_row + 1;
      send_word := 0;
    elsif send_part < PARTS - 1 then
      send_part := send_part + 1;
      send_row := 0;
      send_word := 0;
    else
      undefine send_part;
      undefine send_row;
      undefine send_word;
      send_block := 0;
      send_cur_row := 0;
      send_phase := SEND_CUR;
    end;

  case SEND_CUR:
    bus.kind := CUR;
    bus.row := send_cur_row;
    bus.block := block_id(frame, send_block);
    for p: Part do
      bus_valid[p] := true;
    end;
    if send_cur_row < CUR_ROWS - 1 then
      send_cur_row := send_cur_row + 1;
    else
      undefine send_cur_row;
      send_part := 0;
      send_phase := SEND_START;
    end;

  case SEND_START:
    b := block_id(frame, send_block);
    bus.kind := START;
    bus.block := b;
    bus_valid[send_part] := true;
    if send_part < PARTS - 1 then
      send_part := send_part + 1;
    elsif freed_word(b) < WORDS then
      send_part := 0;
      send_row := 0;
      send_phase := SEND_WRITE;
    else
      next_block();
    end;

  -- band writes freed by this block
  case SEND_WRITE:
    b := block_id(frame, send_block);
    r := new_row(b, send_row);
    bus.kind := BAND;
    bus.slot := row_slot(r);
    bus.word := freed_word(b);
    bus.version := row_version(frame, r);
    bus_valid[send_part] := true;
    if send_row < SHIFT - 1 then
      send_row := send_row + 1;
    elsif send_part < PARTS - 1 then
      send_part := send_part + 1;
      send_row := 0;
    else
      next_block();
    end;
  end;
end;

-- PARTITION

procedure clear_result(var r: Result);
begin
  r.valid := false;
  undefine r.block;
  undefine r.stale;
end;

procedure array_reset(p: Part);
begin
  alias q: part[p] do
    q.active := false;
    undefine q.block;
    undefine q.register;
    undefine q.step;
    undefine q.stale;
    clear_result(q.tail);
    clear_result(q.holding);
  end;
end;

procedure link_reset(p: Part);
begin
  alias q: part[p] do
    q.ready := false;
    q.count := 0;
    undefine q.skid;
    q.start_valid := false;
    undefine q.start_block;
    undefine q.start_register;
    q.fill := 0;
    q.fill_rows := 0;
    for r: Register do
      q.busy[r] := false;
    end;
    undefine q.tags;
    clear_result(q.output);
  end;
end;

procedure pop_beat(p: Part);
begin
  alias q: part[p] do
    for i: 0..SKID_DEPTH - 2 do
      q.skid[i] := q.skid[i + 1];
    end;
    undefine q.skid[SKID_DEPTH - 1];
    q.count := q.count - 1;
  end;
end;

procedure array_cycle(p: Part; start_waiting: boolean; output_full: boolean;
                      var reading: boolean; var read_slot: Slot; var read_at: Word);
var
  holding_full: boolean;
  tail_full: boolean;
  r: Row;
begin
  alias q: part[p] do
    holding_full := q.holding.valid;
    tail_full := q.tail.valid;

    -- holding register to link output
    if holding_full & !output_full then
      q.output := q.holding;
      clear_result(q.holding);
    end;

    -- The final minimum keeps its result while the holding register is full,
    -- which is safe because the next block cannot begin in the meantime. It
    -- must not wait for the next block, because after the last block of a
    -- frame the top sends nothing until that result is back.
    if tail_full & !holding_full & (FINAL_MINIMUM_DRAINS | (!q.active & start_waiting)) then
      q.holding := q.tail;
      clear_result(q.tail);
    end;

    -- block begin
    if !q.active & start_waiting & !holding_full then
      assert q.start_block = q.next_block "blocks begin out of order";
      q.active := true;
      q.block := q.start_block;
      q.register := q.start_register;
      q.step := 0;
      q.stale := false;
      q.next_block := (q.start_block + 1) % (2 * FRAME_BLOCKS);
      q.start_valid := false;
      undefine q.start_block;
      undefine q.start_register;
    end;

    -- address cycle
    if q.active then
      r := read_row(q.block, q.step);
      read_slot := row_slot(r);
      read_at := read_word(q.block, q.step);
      reading := true;
      assert q.band[read_slot][read_at] = row_version(block_frame(q.block), r)
        "block reads a band word of another row or frame";
      assert !isundefined(q.tags[q.register][q.step % CUR_ROWS])
        "block reads a block register row that was not written";
      assert q.tags[q.register][q.step % CUR_ROWS] = q.block
        "block reads another block's register row";

      if q.step = block_steps(q.block) - 1 then
        assert !q.tail.valid "final minimum register still full";
        q.tail.valid := true;
        q.tail.block := q.block;
        q.tail.stale := q.stale;
        q.busy[q.register] := false;
        undefine q.tags[q.register];
        q.active := false;
        undefine q.block;
        undefine q.register;
        undefine q.step;
        undefine q.stale;
      else
        q.step := q.step + 1;
      end;
    end;
  end;
end;

procedure partition_cycle(p: Part; edge: boolean);
var
  start_waiting: boolean;
  output_full: boolean;
  reading: boolean;
  read_slot: Slot;
  read_at: Word;
  head: Beat;
  f: Register;
begin
  alias q: part[p] do
    start_waiting := q.start_valid;
    output_full := q.output.valid;
    reading := false;

    -- array edge
    if edge then
      if q.reset_pending then
        array_reset(p);
        q.reset_pending := false;
      else
        array_cycle(p, start_waiting, output_full, reading, read_slot, read_at);
      end;
    end;

    -- skid buffer output
    if q.count > 0 then
      head := q.skid[0];
      if head.kind = BAND & (!start_waiting | !BAND_WAITS_FOR_BEGIN) then
        assert !(reading & head.slot = read_slot & head.word = read_at)
          "band word written in the cycle it is read";
        q.band[head.slot][head.word] := head.version;
        pop_beat(p);
      elsif head.kind = CUR & !start_waiting then
        f := q.fill;
        assert !q.busy[f] "CUR beat for a block register in use";
        assert head.row = q.fill_rows "CUR beat out of order";
        q.tags[f][head.row] := head.block;
        q.fill_rows := q.fill_rows + 1;
        pop_beat(p);
      elsif head.kind = START & !start_waiting then
        f := q.fill;
        assert q.fill_rows = CUR_ROWS "START before the block's CUR beats";
        for i: CurRow do
          assert q.tags[f][i] = head.block "START closes CUR beats of another block";
        end;
        q.busy[f] := true;
        q.start_valid := true;
        q.start_block := head.block;
        q.start_register := f;
        q.fill := 1 - f;
        q.fill_rows := 0;
        pop_beat(p);
      end;
    end;

    -- skid buffer input
    if bus_valid[p] & q.ready then
      assert q.count < SKID_DEPTH "skid buffer overflow";
      q.skid[q.count] := bus;
      q.count := q.count + 1;
      bus_valid[p] := false;
    end;

    -- bcast_ready falls at the edge that takes START, so only the beat that
    -- came in on that edge can wait in the skid buffer.
    q.ready := q.count < SKID_DEPTH & !q.reset_pending & !(q.start_valid & BAND_WAITS_FOR_BEGIN);
  end;
end;

-- TOP RESULT MERGE

function ready_bit(mask: ReadyMask; p: Part): boolean;
begin
  return ((mask >> p) & 1) = 1;
end;

procedure merge_cycle(ready_mask: ReadyMask);
var
  all_full: boolean;
  slot_full: array [Part] of boolean;
begin
  all_full := true;
  for p: Part do
    slot_full[p] := merge[p].valid;
    all_full := all_full & merge[p].valid;
  end;

  -- 4-way minimum
  if all_full then
    merged := merged + 1;
    for p: Part do
      clear_result(merge[p]);
    end;
  end;

  -- result link
  for p: Part do
    if part[p].output.valid & !slot_full[p] & ready_bit(ready_mask, p) then
      assert !part[p].output.stale "result of a block from before the core reset";
      assert merged < FRAME_BLOCKS "result with no block left in the frame";
      assert part[p].output.block = block_id(frame, merged) "result out of order";
      merge[p] := part[p].output;
      clear_result(part[p].output);
    end;
  end;
end;

-- CORE RESET

procedure core_reset(edge: boolean);
begin
  frame := 1 - frame;
  merged := 0;
  send_phase := SEND_LOAD;
  send_part := 0;
  send_row := 0;
  send_word := 0;
  undefine send_block;
  undefine send_cur_row;
  undefine bus;

  for p: Part do
    bus_valid[p] := false;
    clear_result(merge[p]);

    -- ghost marks for everything the reset must not let through
    alias q: part[p] do
      for s: Slot do
        for w: Word do
          q.band[s][w] := 0;
        end;
      end;
      if q.active then
        q.stale := true;
      end;
      if q.tail.valid then
        q.tail.stale := true;
      end;
      if q.holding.valid then
        q.holding.stale := true;
      end;
      q.next_block := block_id(frame, 0);
      q.reset_pending := RESET_PENDING_FLOP;
    end;

    link_reset(p);
    if edge then
      array_reset(p);
    end;
  end;
end;

-- CLOCK

startstate
begin
  stop := false;
  reset_allowed := true;
  undefine bus;
  frame := 0;
  merged := 0;
  send_phase := SEND_LOAD;
  send_part := 0;
  send_row := 0;
  send_word := 0;
  undefine send_block;
  undefine send_cur_row;
  for p: Part do
    bus_valid[p] := false;
    clear_result(merge[p]);
    for s: Slot do
      for w: Word do
        part[p].band[s][w] := 0;
      end;
    end;
    part[p].next_block := 0;
    part[p].reset_pending := false;
    link_reset(p);
    array_reset(p);
    part[p].ready := true;
  end;
end;

ruleset alarm: boolean; reset_in: boolean; ready_mask: ReadyMask do
  rule "clock"
    reset_allowed | !reset_in
  ==>
  var
    idle: boolean;
  begin
    if reset_in then
      core_reset(!stop);
    else
      merge_cycle(ready_mask);

      for p: Part do
        partition_cycle(p, !stop);
      end;

      idle := true;
      for p: Part do
        idle := idle & !bus_valid[p];
      end;
      if idle then
        undefine bus;
        send_beat();
      end;
    end;

    stop := alarm;
  end;
end;

-- Clearing this flag leaves a copy of every state in which only the normal
-- rules run, so the liveness check below cannot pass by a core reset.
rule "no more core resets"
  reset_allowed
==>
begin
  reset_allowed := false;
end;

-- PROPERTIES

invariant "start pending only with its register in use"
  forall p: Part do
    part[p].start_valid -> part[p].busy[part[p].start_register]
  end;

invariant "a running block holds its block register"
  forall p: Part do
    part[p].active & !part[p].reset_pending -> part[p].busy[part[p].register]
  end;

invariant "bcast_ready low while reset is pending"
  forall p: Part do
    part[p].reset_pending -> !part[p].ready
  end;

invariant "no result leaves while reset is pending"
  forall p: Part do
    part[p].reset_pending -> !part[p].output.valid
  end;

-- COVERAGE

cover "START taken while the block before runs"
  exists p: Part do part[p].start_valid & part[p].active end;

cover "band write waits while the block before runs"
  exists p: Part do
    part[p].start_valid & part[p].active &
    (bus_valid[p] & bus.kind = BAND | part[p].count > 0 & part[p].skid[0].kind = BAND)
  end;

cover "array stopped during a block"
  stop & exists p: Part do part[p].active end;

cover "core reset while an array is stopped in a block"
  exists p: Part do part[p].reset_pending & part[p].active end;

cover "result held in the array across a core reset"
  exists p: Part do part[p].reset_pending & (part[p].holding.valid | part[p].tail.valid) end;

cover "three results waiting in one partition"
  exists p: Part do part[p].output.valid & part[p].holding.valid & part[p].tail.valid end;

cover "both block registers in use"
  exists p: Part do part[p].busy[0] & part[p].busy[1] end;

cover "CUR beat taken by one partition and held for the other"
  (exists p: Part do bus_valid[p] end) & bus.kind = CUR & (exists p: Part do !bus_valid[p] end);

cover "one partition's result waits in the merge"
  exists p: Part do merge[p].valid end & exists p: Part do !merge[p].valid end;

-- The sender stands at the first beat of a frame only at reset or after every
-- result of the frame before has been merged.
liveness "every frame can finish and the next one start"
  send_phase = SEND_LOAD & send_part = 0 & send_row = 0 & send_word = 0;
