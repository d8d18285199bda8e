-- List bank cycle model

const
  -- sizes
  TILES : 3;
  ENTRIES : 2;
  APPENDS : 3;
  WORDS : 2;
  ROW_WORDS : 1;
  ROWS : (WORDS + ROW_WORDS - 1) / ROW_WORDS;
  LINKS : 3;
  BLOCKS : TILES + LINKS;
  WINDOW : 4;
  QUEUE : 2;
  LATENCY : 3;
  MARKER : 0;
  NO_LINK : BLOCKS;
  NONE : TILES;

  -- Fault to inject: 0 none, 1 no forwarding, 2 oldest match forwarded,
  -- 3 forwarding window of three, 4 no row stall, 5 forwarding table
  -- shifts on stalled cycles, 6 flush strobes from word 0, 7 flushes wait
  -- while a miss is open, 8 flush reads the last row first
  FAULT : 0;

type
  tile_t : 0..TILES-1;
  choice_t : 0..TILES;
  entry_t : 0..ENTRIES-1;
  block_t : 0..BLOCKS-1;
  link_t : 0..BLOCKS;
  word_t : 0..WORDS;
  fill_t : 0..WORDS;
  row_t : 0..ROWS-1;
  count_t : 0..APPENDS;
  value_t : 0..TILES*APPENDS + BLOCKS;
  phase_t : enum { Binning, FlushAll, Draining, Done };
  miss_t : enum { Hit, Asked, Opened };
  engine_t : enum { Empty, Reading, Arriving, Ready };

  tag_t : record
    valid : boolean;
    tile : tile_t;
    fill : fill_t;
    open : fill_t;
    block : block_t;
    count : count_t;
  end;

  tail_t : record
    valid : boolean;
    block : block_t;
    fill : fill_t;
    count : count_t;
  end;

  slot_t : record
    valid : boolean;
    tile : tile_t;
    value : value_t;
    seen : tag_t;
  end;

  forward_t : record
    valid : boolean;
    index : entry_t;
    entry : tag_t;
  end;

  write_t : record
    valid : boolean;
    index : entry_t;
    entry : tag_t;
    data : boolean;
    word : 0..WORDS-1;
    value : value_t;
    filled : boolean;
  end;

  flush_t : record
    valid : boolean;
    index : entry_t;
    tile : tile_t;
    block : block_t;
    open : fill_t;
    fill : fill_t;
    link : link_t;
  end;

  beat_t : record
    state : engine_t;
    flush : flush_t;
    rows : 0..ROWS;
    delay : 0..LATENCY;
    data : array [word_t] of value_t;
  end;

  request_t : record
    write : boolean;
    tile : tile_t;
    entry : tail_t;
  end;

var
  phase : phase_t;
  ended : boolean;

  -- lane
  lane : slot_t;
  sent : array [tile_t] of count_t;

  -- tag pipeline and forwarding table
  stage : array [1..3] of slot_t;
  forward : array [0..WINDOW-1] of forward_t;
  write : write_t;
  miss : miss_t;
  opened : tag_t;

  -- macros
  tagMacro : array [entry_t] of tag_t;
  dataMacro : array [entry_t] of array [0..WORDS-1] of value_t;

  -- flush queue and beat register
  queue : array [0..QUEUE-1] of flush_t;
  beat : beat_t;
  links : 0..LINKS;
  overflow : boolean;
  sweep : 0..ENTRIES;

  -- tail table
  requests : array [0..1] of request_t;
  requestCount : 0..2;
  tails : array [tile_t] of tail_t;
  tailWait : 0..LATENCY;
  tailData : tail_t;

  -- write channel and memory
  memory : array [block_t] of array [word_t] of value_t;
  tailArray : array [tile_t] of tail_t;

  -- ideal lists
  kept : array [tile_t] of count_t;
  dropped : array [tile_t] of boolean;
  owner : array [block_t] of tile_t;
  position : array [block_t] of 0..APPENDS;
  next : array [block_t] of block_t;
  last : array [tile_t] of block_t;
  idealLinks : 0..LINKS;

-- Tile mapping

function Index(t : tile_t) : entry_t;
begin
  if t = TILES - 1 then
    return 1;
  endif;
  return 0;
end;

function Appends(t : tile_t) : count_t;
begin
  if t = TILES - 1 then
    return APPENDS - 1;
  endif;
  return APPENDS;
end;

function Origin(t : tile_t) : fill_t;
begin
  return t % WORDS;
end;

function Pointer(t : tile_t; k : count_t) : value_t;
begin
  return 1 + t * APPENDS + k;
end;

function Link(b : block_t) : value_t;
begin
  return 1 + TILES * APPENDS + b;
end;

function Row(w : word_t) : row_t;
begin
  return w / ROW_WORDS;
end;

-- Ideal lists

procedure IdealAppend(t : tile_t);
var
  p : 0..WORDS + APPENDS;
  b : block_t;
begin
  if dropped[t] then
    return;
  endif;

  -- take the next word of the list
  p := Origin(t) + kept[t];
  kept[t] := kept[t] + 1;
  if p % WORDS != WORDS - 1 then
    return;
  endif;

  -- link the block that this word fills
  b := last[t];
  if idealLinks < LINKS then
    owner[TILES + idealLinks] := t;
    position[TILES + idealLinks] := position[b] + 1;
    next[b] := TILES + idealLinks;
    last[t] := TILES + idealLinks;
    idealLinks := idealLinks + 1;
  else
    dropped[t] := true;
  endif;
end;

function Writable(b : block_t; w : word_t) : boolean;
var
  t : tile_t;
  p : 0..WORDS * (APPENDS + 1);
begin
  if isundefined(owner[b]) then
    return false;
  endif;
  t := owner[b];
  if w = WORDS then
    return !isundefined(next[b]);
  endif;
  p := position[b] * WORDS + w;
  if p < Origin(t) then
    return true;
  endif;
  return p - Origin(t) < kept[t];
end;

function Expected(b : block_t; w : word_t) : value_t;
var
  t : tile_t;
  p : 0..WORDS * (APPENDS + 1);
begin
  t := owner[b];
  if w = WORDS then
    return Link(next[b]);
  endif;
  p := position[b] * WORDS + w;
  if p < Origin(t) then
    return MARKER;
  endif;
  return Pointer(t, p - Origin(t));
end;

-- Flush queue and beat register

function FirstStrobe(f : flush_t) : fill_t;
begin
  if FAULT = 6 then
    return 0;
  endif;
  return f.open;
end;

function Strobed(f : flush_t; w : word_t) : boolean;
begin
  if w = WORDS then
    return f.link != NO_LINK;
  endif;
  return FirstStrobe(f) <= w & w < f.fill;
end;

function QueueCount() : 0..QUEUE;
var
  n : 0..QUEUE;
begin
  n := 0;
  for i := 0 to QUEUE - 1 do
    if queue[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure Enqueue(e : entry_t; x : tag_t; link : link_t);
var
  n : 0..QUEUE;
begin
  n := QueueCount();
  if n = QUEUE then
    error "model: flush queue overrun";
  endif;
  queue[n].valid := true;
  queue[n].index := e;
  queue[n].tile := x.tile;
  queue[n].block := x.block;
  queue[n].open := x.open;
  queue[n].fill := x.fill;
  queue[n].link := link;
end;

function NextRow() : row_t;
begin
  if FAULT = 8 then
    return ROWS - 1 - beat.rows;
  endif;
  return beat.rows;
end;

function Unread(r : row_t) : boolean;
begin
  if FAULT = 8 then
    return r <= ROWS - 1 - beat.rows;
  endif;
  return r >= beat.rows;
end;

function RowPending(e : entry_t; r : row_t) : boolean;
begin
  if FAULT = 4 then
    return false;
  endif;
  for i := 0 to QUEUE - 1 do
    if queue[i].valid & queue[i].index = e then
      return true;
    endif;
  endfor;
  return beat.state = Reading & beat.flush.index = e & Unread(r);
end;

function FillPending(e : entry_t; r : row_t) : boolean;
begin
  for i := 0 to QUEUE - 1 do
    if queue[i].valid & queue[i].index = e & queue[i].fill = WORDS then
      return true;
    endif;
  endfor;
  return beat.state = Reading & beat.flush.index = e & Unread(r)
    & beat.flush.fill = WORDS;
end;

procedure ReadRow();
var
  f : flush_t;
  r : row_t;
begin
  f := beat.flush;
  r := NextRow();
  for w := 0 to WORDS - 1 do
    if Row(w) = r & Strobed(f, w) then
      if f.block = f.tile & w < Origin(f.tile) then
        beat.data[w] := MARKER;
      elsif !isundefined(dataMacro[f.index][w]) then
        beat.data[w] := dataMacro[f.index][w];
      endif;
    endif;
  endfor;
  beat.rows := beat.rows + 1;
  if beat.rows = ROWS then
    beat.state := Arriving;
    beat.delay := LATENCY;
  endif;
end;

procedure StepEngine();
begin
  switch beat.state
  case Empty:
    -- take the oldest flush and read its first row
    if queue[0].valid & (FAULT != 7 | miss = Hit) then
      beat.state := Reading;
      beat.flush := queue[0];
      beat.rows := 0;
      for i := 0 to QUEUE - 2 do
        queue[i] := queue[i + 1];
      endfor;
      undefine queue[QUEUE - 1];
      queue[QUEUE - 1].valid := false;
      ReadRow();
    endif;
  case Reading:
    ReadRow();
  case Arriving:
    beat.delay := beat.delay - 1;
    if beat.delay = 0 then
      beat.state := Ready;
      if beat.flush.link != NO_LINK then
        beat.data[WORDS] := Link(beat.flush.link);
      endif;
    endif;
  case Ready:
  endswitch;
end;

procedure CheckBeat();
var
  f : flush_t;
begin
  f := beat.flush;
  if isundefined(owner[f.block]) then
    error "ownership: flush to a block that is not allocated";
  endif;
  if owner[f.block] != f.tile then
    error "ownership: flush to another tile's block";
  endif;
  for w : word_t do
    if Strobed(f, w) then
      if isundefined(beat.data[w]) then
        error "data: flush of a word that holds no pointer";
      endif;
      if !Writable(f.block, w) then
        error "data: flush of a word outside the list";
      endif;
      if beat.data[w] != Expected(f.block, w) then
        error "data: flushed word differs from the ideal list";
      endif;
    endif;
  endfor;
end;

procedure SendBeat();
var
  f : flush_t;
begin
  CheckBeat();
  f := beat.flush;
  for w : word_t do
    if Strobed(f, w) then
      if !isundefined(memory[f.block][w]) then
        if memory[f.block][w] != beat.data[w] then
          error "data: written word overwritten with a different value";
        endif;
        error "data: word written twice in the pass";
      endif;
      memory[f.block][w] := beat.data[w];
    endif;
  endfor;
  undefine beat;
  beat.state := Empty;
end;

-- Tail requests

procedure Request(writeBack : boolean; t : tile_t; x : tag_t);
begin
  if requestCount = 2 then
    error "model: tail request overrun";
  endif;
  requests[requestCount].write := writeBack;
  requests[requestCount].tile := t;
  if writeBack then
    requests[requestCount].entry.valid := true;
    requests[requestCount].entry.block := x.block;
    requests[requestCount].entry.fill := x.fill;
    requests[requestCount].entry.count := x.count;
  endif;
  requestCount := requestCount + 1;
end;

procedure ServeRequest();
begin
  if requests[0].write then
    tails[requests[0].tile] := requests[0].entry;
  else
    if tailWait != 0 then
      error "model: second tail read in flight";
    endif;
    tailData := tails[requests[0].tile];
    tailWait := LATENCY;
  endif;
  requests[0] := requests[1];
  undefine requests[1];
  requestCount := requestCount - 1;
end;

-- Tag pipeline

function Tile(d : 1..WINDOW; w : write_t) : choice_t;
begin
  if d < WINDOW then
    if stage[d].valid then
      return stage[d].tile;
    endif;
  elsif w.valid then
    return w.entry.tile;
  endif;
  return NONE;
end;

function Culled(t : tile_t; d : 1..WINDOW; w : write_t) : boolean;
begin
  if Tile(d, w) != t then
    return false;
  endif;
  for i := 1 to WINDOW - 1 do
    if i < d & Tile(i, w) != NONE then
      return false;
    endif;
  endfor;
  return true;
end;

function Between(t : tile_t; d : 1..WINDOW; w : write_t) : boolean;
begin
  if Tile(d, w) != t then
    return false;
  endif;
  for i := 1 to WINDOW - 1 do
    if i < d & Tile(i, w) != NONE then
      if Tile(i, w) != t & Index(Tile(i, w)) = Index(t) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

procedure CoverSpacing(t : tile_t; w : write_t);
begin
  cover "T, T at spacing 1" Culled(t, 1, w);
  cover "T, culled, T at spacing 2" Culled(t, 2, w);
  cover "T, culled, T at spacing 3" Culled(t, 3, w);
  cover "T, culled, T at spacing 4" Culled(t, 4, w);
  cover "T, U, T at spacing 2" Between(t, 2, w);
  cover "T, U, T at spacing 3" Between(t, 3, w);
  cover "T, U, T at spacing 4" Between(t, 4, w);
end;

function Forwarded(a : slot_t) : tag_t;
var
  x : tag_t;
  depth : 0..WINDOW;
begin
  x := a.seen;
  if FAULT = 1 then
    return x;
  endif;
  depth := WINDOW;
  if FAULT = 3 then
    depth := WINDOW - 1;
  endif;

  -- take the youngest matching write since the tag read
  for i := WINDOW - 1 to 0 by -1 do
    if i < depth & forward[i].valid & forward[i].index = Index(a.tile) then
      x := forward[i].entry;
      if FAULT = 2 then
        return x;
      endif;
    endif;
  endfor;
  return x;
end;

procedure Shift(x : forward_t);
begin
  for i := WINDOW - 1 to 1 by -1 do
    forward[i] := forward[i - 1];
  endfor;
  forward[0] := x;
end;

procedure Clock(choice : choice_t; writeReady : boolean; tailReady : boolean);
var
  a : slot_t;
  e : entry_t;
  x : tag_t;
  stall : boolean;
  result : forward_t;
  nextWrite : write_t;
  oldWrite : write_t;
  deliver : boolean;
  victim : boolean;
  fills : boolean;
  seen : tag_t;
begin
  -- present a new append
  if choice != NONE then
    lane.valid := true;
    lane.tile := choice;
    lane.value := Pointer(choice, sent[choice]);
    sent[choice] := sent[choice] + 1;
  endif;

  -- read the tag macro and the data macro
  undefine seen;
  if lane.valid then
    seen := tagMacro[Index(lane.tile)];
  endif;
  StepEngine();

  oldWrite := write;
  undefine nextWrite;
  nextWrite.valid := false;
  undefine result;
  result.valid := false;
  stall := false;

  -- compute the append whose tag has arrived
  a := stage[3];
  if a.valid then
    e := Index(a.tile);
    if miss = Opened then
      x := opened;
    else
      x := Forwarded(a);
    endif;

    if miss = Asked then
      stall := true;
    elsif !(x.valid & x.tile = a.tile) then
      -- start a miss once the queues have room
      victim := x.valid & x.fill > x.open;
      if requestCount = 0 & (!victim | QueueCount() < QUEUE) then
        cover "double miss on consecutive cycles"
          stage[2].valid & stage[2].tile = a.tile;
        Request(false, a.tile, x);
        if x.valid then
          Request(true, x.tile, x);
          if victim then
            Enqueue(e, x, NO_LINK);
          endif;
        endif;
        miss := Asked;
      endif;
      stall := true;
    elsif x.fill = WORDS then
      -- drop after a link overflow
      result.valid := true;
      result.index := e;
      result.entry := x;
      nextWrite.valid := true;
      nextWrite.index := e;
      nextWrite.entry := x;
      nextWrite.data := false;
    elsif RowPending(e, Row(x.fill)) then
      cover "append waits for a flush read" true;
      cover "append waits for a fill flush read" FillPending(e, Row(x.fill));
      stall := true;
    else
      fills := x.fill = WORDS - 1;
      if fills & QueueCount() = QUEUE then
        stall := true;
      else
        -- write the pointer word
        nextWrite.valid := true;
        nextWrite.index := e;
        nextWrite.data := true;
        nextWrite.word := x.fill;
        nextWrite.value := a.value;
        nextWrite.filled := fills;
        x.fill := x.fill + 1;
        x.count := x.count + 1;

        -- allocate the link and queue the full block
        if fills then
          cover "two tiles fill on consecutive cycles"
            oldWrite.valid & oldWrite.filled & oldWrite.index != e;
          if links < LINKS then
            Enqueue(e, x, TILES + links);
            x.block := TILES + links;
            x.fill := 0;
            x.open := 0;
            links := links + 1;
          else
            cover "link overflow" true;
            Enqueue(e, x, NO_LINK);
            x.open := WORDS;
            overflow := true;
          endif;
        endif;
        nextWrite.entry := x;
        result.valid := true;
        result.index := e;
        result.entry := x;
      endif;
    endif;
    if !stall then
      miss := Hit;
      undefine opened;
    endif;
  endif;

  -- sweep the tags at pass end
  if phase = FlushAll & sweep < ENTRIES & requestCount = 0 & QueueCount() < QUEUE then
    x := tagMacro[sweep];
    if x.valid then
      if x.fill > x.open then
        Enqueue(sweep, x, NO_LINK);
      endif;
      Request(true, x.tile, x);
      undefine tagMacro[sweep];
      tagMacro[sweep].valid := false;
    endif;
    sweep := sweep + 1;
  endif;

  -- present the tag and data write
  if oldWrite.valid then
    tagMacro[oldWrite.index] := oldWrite.entry;
    if oldWrite.data then
      dataMacro[oldWrite.index][oldWrite.word] := oldWrite.value;
    endif;
  endif;
  write := nextWrite;

  -- return a tail entry
  deliver := tailWait = 1;
  if tailWait > 0 then
    tailWait := tailWait - 1;
  endif;
  if deliver then
    if miss != Asked then
      error "message: tail entry that the bank did not ask for";
    endif;
    opened.valid := true;
    opened.tile := stage[3].tile;
    if tailData.valid then
      cover "reopen inside a block" tailData.fill > 0 & tailData.fill < WORDS;
      cover "reopen at an empty link block" tailData.fill = 0;
      opened.block := tailData.block;
      opened.fill := tailData.fill;
      opened.open := tailData.fill;
      opened.count := tailData.count;
    else
      opened.block := stage[3].tile;
      opened.fill := Origin(stage[3].tile);
      opened.open := 0;
      opened.count := 0;
    endif;
    undefine tailData;
    miss := Opened;
  endif;
  if tailReady then
    ServeRequest();
  endif;

  -- hand the beat to the write channel
  if writeReady then
    SendBeat();
  endif;

  -- advance the pipeline
  if stall then
    if FAULT = 5 then
      undefine result;
      result.valid := false;
      Shift(result);
    endif;
  else
    if lane.valid then
      CoverSpacing(lane.tile, oldWrite);
      lane.seen := seen;
      IdealAppend(lane.tile);
    endif;
    Shift(result);
    stage[3] := stage[2];
    stage[2] := stage[1];
    stage[1] := lane;
    undefine lane;
    lane.valid := false;
  endif;
end;

-- Pass end

function BankIdle() : boolean;
begin
  return !lane.valid & !stage[1].valid & !stage[2].valid & !stage[3].valid
    & !write.valid & miss = Hit & !queue[0].valid & beat.state = Empty
    & requestCount = 0 & tailWait = 0;
end;

procedure FinalCheck();
var
  b : block_t;
  w : word_t;
  k : count_t;
  steps : 0..BLOCKS * (WORDS + 1) + 1;
begin
  for t : tile_t do
    if kept[t] = 0 then
      if tailArray[t].valid then
        error "pass end: tail entry for a tile without appends";
      endif;
    else
      if !tailArray[t].valid then
        error "pass end: tail entry missing";
      endif;
      if tailArray[t].count != kept[t] then
        error "pass end: tail count differs from the pointers kept";
      endif;

      -- check the head block's markers
      for m := 0 to WORDS - 1 do
        if m < Origin(t) then
          if isundefined(memory[t][m]) then
            error "list: empty marker not written";
          endif;
          if memory[t][m] != MARKER then
            error "list: empty marker overwritten";
          endif;
        endif;
      endfor;

      -- walk the list to the tail entry's block and fill
      b := t;
      w := Origin(t);
      k := 0;
      steps := 0;
      while !(b = tailArray[t].block & w = tailArray[t].fill) do
        steps := steps + 1;
        if steps > BLOCKS * (WORDS + 1) then
          error "list: walk does not reach the tail entry";
        endif;
        if w = WORDS then
          if isundefined(memory[b][WORDS]) then
            error "list: link word not written";
          endif;
          if memory[b][WORDS] < Link(0) then
            error "list: link word holds no block";
          endif;
          b := memory[b][WORDS] - Link(0);
          w := 0;
        else
          if k >= kept[t] then
            error "list: more words than appends";
          endif;
          if isundefined(memory[b][w]) then
            error "list: pointer word not written";
          endif;
          if memory[b][w] != Pointer(t, k) then
            error "list: pointer out of order";
          endif;
          k := k + 1;
          w := w + 1;
        endif;
      endwhile;
      if k != kept[t] then
        error "list: pointers lost";
      endif;
    endif;
  endfor;

  -- check that no word outside the lists was written
  for x : block_t do
    for y : word_t do
      if !isundefined(memory[x][y]) then
        if !Writable(x, y) then
          error "list: word written outside the list";
        endif;
      endif;
    endfor;
  endfor;

  if links != idealLinks then
    error "pass end: link count differs";
  endif;
  if overflow != (exists t : tile_t do dropped[t] endexists) then
    error "pass end: overflow flag differs";
  endif;
end;

startstate "reset"
begin
  phase := Binning;
  ended := false;
  undefine lane;
  lane.valid := false;
  undefine stage;
  undefine forward;
  for i := 1 to 3 do
    stage[i].valid := false;
  endfor;
  for i := 0 to WINDOW - 1 do
    forward[i].valid := false;
  endfor;
  undefine write;
  write.valid := false;
  miss := Hit;
  undefine opened;

  undefine tagMacro;
  undefine dataMacro;
  for e : entry_t do
    tagMacro[e].valid := false;
  endfor;
  undefine queue;
  for i := 0 to QUEUE - 1 do
    queue[i].valid := false;
  endfor;
  undefine beat;
  beat.state := Empty;
  links := 0;
  overflow := false;
  sweep := 0;

  undefine requests;
  requestCount := 0;
  undefine tails;
  tailWait := 0;
  undefine tailData;

  undefine memory;
  undefine tailArray;

  undefine owner;
  undefine position;
  undefine next;
  for t : tile_t do
    sent[t] := 0;
    tails[t].valid := false;
    kept[t] := 0;
    dropped[t] := false;
    owner[t] := t;
    position[t] := 0;
    last[t] := t;
  endfor;
  idealLinks := 0;
end;

ruleset choice : choice_t do
  ruleset writeReady : boolean do
    ruleset tailReady : boolean do
      rule "clock"
        phase != Done
        & (choice = NONE | (phase = Binning & !lane.valid & sent[choice] < Appends(choice)))
        & (!writeReady | beat.state = Ready)
        & (!tailReady | requestCount > 0)
      ==>
      begin
        Clock(choice, writeReady, tailReady);
      end;
    endruleset;
  endruleset;
endruleset;

rule "config starts pass end"
  phase = Binning & BankIdle()
  & (forall t : tile_t do sent[t] = Appends(t) endforall)
==>
begin
  phase := FlushAll;
end;

rule "tail table drains"
  phase = FlushAll & sweep = ENTRIES & BankIdle()
==>
begin
  for t : tile_t do
    tailArray[t] := tails[t];
    undefine tails[t];
    tails[t].valid := false;
  endfor;
  phase := Draining;
end;

rule "config writes completion record"
  phase = Draining
==>
begin
  cover "pass ends" true;
  phase := Done;
  FinalCheck();
end;

-- Toggle a bit after the completion record, so that only a stalled pass
-- shows up as a state whose every transition leaves it unchanged.
rule "pass ended"
  phase = Done
==>
begin
  ended := !ended;
end;
