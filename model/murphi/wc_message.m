-- List writer message model

const
  -- sizes
  TILES : 3;
  ENTRIES : 2;
  APPENDS : 4;
  WORDS : 3;
  LINKS : 2;
  BLOCKS : TILES + LINKS;
  OUTSTANDING : 2;
  MARKER : 0;
  NO_LINK : BLOCKS;

  -- Fault to inject: 0 none, 1 flush strobes from word 0, 2 idle ignores
  -- the tail request register, 3 outstanding count ignores the master
  -- register, 4 reopened entry keeps open at 0, 5 full head block flush
  -- always writes the markers, 6 write-backs wait in their own register
  -- and the tail table serves either register first
  FAULT : 0;

type
  tile_t : 0..TILES-1;
  entry_t : 0..ENTRIES-1;
  block_t : 0..BLOCKS-1;
  link_t : 0..BLOCKS;
  word_t : 0..WORDS;
  fill_t : 0..WORDS;
  count_t : 0..APPENDS;
  value_t : 0..TILES*APPENDS + BLOCKS;
  phase_t : enum { Binning, FlushAll, Drain, Closing, Done };
  kind_t : enum { ListBeat, TailBeat, RecordBeat };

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

  beat_t : record
    full : boolean;
    kind : kind_t;
    tile : tile_t;
    block : block_t;
    strobe : array [word_t] of boolean;
    data : array [word_t] of value_t;
    tails : array [tile_t] of tail_t;
  end;

  append_t : record
    full : boolean;
    tile : tile_t;
    value : value_t;
  end;

  pending_t : record
    valid : boolean;
    tile : tile_t;
    value : value_t;
    evict : boolean;
    miss : boolean;
    asked : boolean;
    answered : boolean;
    entry : tail_t;
  end;

  request_t : record
    full : boolean;
    write : boolean;
    tile : tile_t;
    entry : tail_t;
  end;

  response_t : record
    full : boolean;
    entry : tail_t;
  end;

var
  phase : phase_t;

  -- lane
  lane : append_t;
  sent : array [tile_t] of count_t;

  -- list bank
  tags : array [entry_t] of tag_t;
  rows : array [entry_t] of array [0..WORDS-1] of value_t;
  pending : pending_t;
  beat : beat_t;
  request : request_t;
  writeBack : request_t;
  links : 0..LINKS;
  overflow : boolean;

  -- tail table
  tails : array [tile_t] of tail_t;
  response : response_t;
  draining : boolean;
  drained : 0..TILES;
  drainBeat : beat_t;
  drainDone : boolean;

  -- write master and memory
  completion : boolean;
  master : beat_t;
  inflight : 0..OUTSTANDING;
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
  unacked : 0..6;

-- Tile mapping

function Index(t : tile_t) : entry_t;
begin
  if t = TILES - 1 then
    return 1;
  endif;
  return 0;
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

procedure CheckListBeat(x : beat_t);
begin
  if isundefined(owner[x.block]) then
    error "ownership: flush to a block that is not allocated";
  endif;
  if owner[x.block] != x.tile then
    error "ownership: flush to another tile's block";
  endif;
  for w : word_t do
    if x.strobe[w] then
      if isundefined(x.data[w]) then
        error "data: flush of a word that holds no pointer";
      endif;
      if !Writable(x.block, w) then
        error "data: flush of a word outside the list";
      endif;
      if x.data[w] != Expected(x.block, w) then
        error "data: flushed word differs from the ideal list";
      endif;
    endif;
  endfor;
end;

-- List bank

function BankIdle() : boolean;
begin
  if FAULT = 2 then
    return !pending.valid & !beat.full;
  endif;
  return !pending.valid & !beat.full & !request.full & !writeBack.full;
end;

function FirstStrobe(e : entry_t) : fill_t;
begin
  if FAULT = 1 then
    return 0;
  endif;
  return tags[e].open;
end;

function Fills(e : entry_t) : boolean;
begin
  return tags[e].fill = WORDS - 1;
end;

procedure Flush(e : entry_t; link : link_t);
var
  t : tile_t;
begin
  t := tags[e].tile;
  beat.full := true;
  beat.kind := ListBeat;
  beat.tile := t;
  beat.block := tags[e].block;
  for w : word_t do
    beat.strobe[w] := false;
  endfor;

  -- take the words added since open, with markers in a head block
  for w := 0 to WORDS - 1 do
    if (FirstStrobe(e) <= w & w < tags[e].fill)
       | (FAULT = 5 & link != NO_LINK & tags[e].block = t & w < Origin(t)) then
      beat.strobe[w] := true;
      if tags[e].block = t & w < Origin(t) then
        beat.data[w] := MARKER;
      elsif !isundefined(rows[e][w]) then
        beat.data[w] := rows[e][w];
      endif;
    endif;
  endfor;

  -- add the link word of a full block
  if link != NO_LINK then
    beat.strobe[WORDS] := true;
    beat.data[WORDS] := Link(link);
  endif;

  unacked := unacked + 1;
  CheckListBeat(beat);
end;

procedure Evict(e : entry_t);
begin
  cover "evict a head block with markers" tags[e].block = tags[e].tile
    & tags[e].open = 0 & Origin(tags[e].tile) > 0 & tags[e].fill > Origin(tags[e].tile);
  cover "evict with nothing to flush" tags[e].fill = tags[e].open;

  -- flush the partial block
  if tags[e].fill > tags[e].open then
    Flush(e, NO_LINK);
  endif;

  -- write the tail entry back
  if FAULT = 6 then
    writeBack.full := true;
    writeBack.write := true;
    writeBack.tile := tags[e].tile;
    writeBack.entry.valid := true;
    writeBack.entry.block := tags[e].block;
    writeBack.entry.fill := tags[e].fill;
    writeBack.entry.count := tags[e].count;
  else
    request.full := true;
    request.write := true;
    request.tile := tags[e].tile;
    request.entry.valid := true;
    request.entry.block := tags[e].block;
    request.entry.fill := tags[e].fill;
    request.entry.count := tags[e].count;
  endif;

  undefine tags[e];
  tags[e].valid := false;
  undefine rows[e];
end;

procedure Open(e : entry_t; t : tile_t; x : tail_t);
begin
  cover "reopen inside a block" x.valid & x.fill > 0 & x.fill < WORDS;
  cover "reopen at an empty link block" x.valid & x.fill = 0;
  cover "reopen after a link overflow" x.valid & x.fill = WORDS;

  tags[e].valid := true;
  tags[e].tile := t;
  if x.valid then
    tags[e].block := x.block;
    tags[e].fill := x.fill;
    tags[e].count := x.count;
    if FAULT = 4 then
      tags[e].open := 0;
    else
      tags[e].open := x.fill;
    endif;
  else
    tags[e].block := t;
    tags[e].fill := Origin(t);
    tags[e].open := 0;
    tags[e].count := 0;
  endif;
end;

procedure Append(e : entry_t; v : value_t);
begin
  -- drop after a link overflow
  if tags[e].fill = WORDS then
    return;
  endif;

  rows[e][tags[e].fill] := v;
  tags[e].fill := tags[e].fill + 1;
  tags[e].count := tags[e].count + 1;
  if tags[e].fill < WORDS then
    return;
  endif;

  -- allocate the link and flush the full block
  if links < LINKS then
    Flush(e, TILES + links);
    tags[e].block := TILES + links;
    tags[e].fill := 0;
    tags[e].open := 0;
    links := links + 1;
  else
    -- Keep the full block with fill and open at WORDS, so that nothing
    -- is flushed twice and later appends to the tile are dropped.
    cover "link overflow" true;
    overflow := true;
    Flush(e, NO_LINK);
    tags[e].open := WORDS;
  endif;
  undefine rows[e];
end;

-- Memory

procedure FinalCheck();
var
  b : block_t;
  w : word_t;
  k : count_t;
  steps : 0..BLOCKS * (WORDS + 1) + 1;
begin
  for t : tile_t do
    -- check that the next pass starts empty
    if tails[t].valid then
      error "pass end: tail entry left for the next pass";
    endif;
    if isundefined(tailArray[t].valid) then
      error "pass end: tail array entry not written";
    endif;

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

  for e : entry_t do
    if tags[e].valid then
      error "pass end: tag left open";
    endif;
  endfor;
  if links != idealLinks then
    error "pass end: link count differs";
  endif;
  if overflow != (exists t : tile_t do dropped[t] endexists) then
    error "pass end: overflow flag differs";
  endif;
end;

procedure Write(x : beat_t);
begin
  if phase = Done then
    error "order: write after the completion record";
  endif;

  switch x.kind
  case ListBeat:
    for w : word_t do
      if x.strobe[w] then
        if !isundefined(memory[x.block][w]) then
          if memory[x.block][w] != x.data[w] then
            error "data: written word overwritten with a different value";
          endif;
          error "data: word written twice in the pass";
        endif;
        memory[x.block][w] := x.data[w];
      endif;
    endfor;
  case TailBeat:
    for t : tile_t do
      tailArray[t] := x.tails[t];
    endfor;
  case RecordBeat:
    phase := Done;
    FinalCheck();
  endswitch;
end;

startstate "reset"
begin
  phase := Binning;
  undefine lane;
  lane.full := false;

  undefine tags;
  undefine rows;
  for e : entry_t do
    tags[e].valid := false;
  endfor;
  undefine pending;
  pending.valid := false;
  undefine beat;
  beat.full := false;
  undefine request;
  request.full := false;
  undefine writeBack;
  writeBack.full := false;
  links := 0;
  overflow := false;

  undefine tails;
  undefine response;
  response.full := false;
  draining := false;
  drained := 0;
  undefine drainBeat;
  drainBeat.full := false;
  drainDone := false;

  completion := false;
  undefine master;
  master.full := false;
  inflight := 0;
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
  unacked := 0;
end;

-- Lane

ruleset t : tile_t do
  rule "lane sends append"
    phase = Binning & !lane.full & sent[t] < APPENDS
  ==>
  begin
    lane.full := true;
    lane.tile := t;
    lane.value := Pointer(t, sent[t]);
    sent[t] := sent[t] + 1;
  end;
endruleset;

-- List bank

rule "bank takes append"
  lane.full & !pending.valid
==>
var
  e : entry_t;
begin
  if phase != Binning then
    error "message: append after pass end";
  endif;

  e := Index(lane.tile);
  pending.valid := true;
  pending.tile := lane.tile;
  pending.value := lane.value;
  pending.evict := tags[e].valid & tags[e].tile != lane.tile;
  pending.miss := !(tags[e].valid & tags[e].tile = lane.tile);
  pending.asked := false;
  pending.answered := false;
  IdealAppend(lane.tile);
  undefine lane;
  lane.full := false;
end;

rule "bank evicts victim"
  pending.valid & pending.evict & !request.full & !writeBack.full
  & (tags[Index(pending.tile)].fill = tags[Index(pending.tile)].open | !beat.full)
==>
begin
  cover "tail read before the eviction" pending.asked;
  Evict(Index(pending.tile));
  pending.evict := false;
end;

rule "bank reads tail entry"
  pending.valid & pending.miss & !pending.asked & !request.full
==>
begin
  request.full := true;
  request.write := false;
  request.tile := pending.tile;
  pending.asked := true;
end;

rule "bank receives tail entry"
  response.full
==>
begin
  if !(pending.valid & pending.miss & pending.asked & !pending.answered) then
    error "message: tail entry that the bank did not ask for";
  endif;
  pending.entry := response.entry;
  pending.answered := true;
  undefine response;
  response.full := false;
end;

rule "bank opens entry"
  pending.valid & pending.miss & pending.answered & !pending.evict
==>
begin
  Open(Index(pending.tile), pending.tile, pending.entry);
  pending.miss := false;
  undefine pending.entry;
end;

rule "bank appends"
  pending.valid & !pending.miss & !pending.evict
  & (!Fills(Index(pending.tile)) | !beat.full)
==>
var
  e : entry_t;
begin
  e := Index(pending.tile);
  if !(tags[e].valid & tags[e].tile = pending.tile) then
    error "ownership: append to an entry that another tile owns";
  endif;
  Append(e, pending.value);
  undefine pending;
  pending.valid := false;
end;

ruleset e : entry_t do
  rule "bank flushes entry at pass end"
    phase = FlushAll & tags[e].valid & !request.full & !writeBack.full
    & (tags[e].fill = tags[e].open | !beat.full)
  ==>
  begin
    Evict(e);
  end;
endruleset;

-- Tail table

rule "tail table serves request"
  request.full & !response.full
==>
begin
  if draining then
    error "message: tail request during the drain";
  endif;
  if request.write then
    tails[request.tile] := request.entry;
  else
    response.full := true;
    response.entry := tails[request.tile];
  endif;
  undefine request;
  request.full := false;
end;

rule "tail table serves write-back"
  writeBack.full
==>
begin
  if draining then
    error "message: tail request during the drain";
  endif;
  tails[writeBack.tile] := writeBack.entry;
  undefine writeBack;
  writeBack.full := false;
end;

rule "tail table drains entry"
  draining & drained < TILES
==>
begin
  drainBeat.tails[drained] := tails[drained];
  undefine tails[drained];
  tails[drained].valid := false;
  drained := drained + 1;
  if drained = TILES then
    drainBeat.full := true;
    drainBeat.kind := TailBeat;
    unacked := unacked + 1;
  endif;
end;

rule "tail table ends drain"
  draining & drained = TILES & !drainBeat.full
==>
begin
  draining := false;
  drainDone := true;
end;

-- Write master

rule "write master takes list beat"
  beat.full & !master.full
==>
begin
  master := beat;
  undefine beat;
  beat.full := false;
end;

rule "write master takes tail beat"
  drainBeat.full & !master.full
==>
begin
  master := drainBeat;
  undefine drainBeat;
  drainBeat.full := false;
end;

rule "write master takes completion record"
  completion & !master.full
==>
begin
  master.full := true;
  master.kind := RecordBeat;
  completion := false;
end;

rule "write channel accepts beat"
  master.full & inflight < OUTSTANDING
==>
begin
  Write(master);
  if master.kind != RecordBeat then
    inflight := inflight + 1;
  endif;
  undefine master;
  master.full := false;
end;

rule "write response returns"
  inflight > 0
==>
begin
  cover "write channel full" inflight = OUTSTANDING;
  inflight := inflight - 1;
  unacked := unacked - 1;
end;

-- Pass control

rule "config starts pass end"
  phase = Binning & !lane.full & BankIdle()
  & (forall t : tile_t do sent[t] = APPENDS endforall)
==>
begin
  phase := FlushAll;
end;

rule "config starts drain"
  phase = FlushAll & BankIdle()
  & (forall e : entry_t do !tags[e].valid endforall)
==>
begin
  phase := Drain;
  draining := true;
end;

rule "config issues completion record"
  phase = Drain & drainDone & inflight = 0 & (FAULT = 3 | !master.full)
==>
begin
  if unacked != 0 then
    error "order: completion record before every write was acknowledged";
  endif;
  phase := Closing;
  completion := true;
end;

rule "pass ended"
  phase = Done
==>
begin
end;

liveness "every pass ends with the completion record" phase = Done;
