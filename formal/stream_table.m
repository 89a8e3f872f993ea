-- ============================================================================
-- stream_table.m : stream table lookup, relocation and reset protocol
-- ============================================================================

-- Table of 2 ways x 2 slots and 4 keys. The hashes below make a chain of two
-- moves reachable (insert K1, K4, K3, then K2 moves K4 and then K3).
const
  NUM_KEYS       : 4;
  NUM_SLOTS      : 2;
  CHAIN_MAX      : 2;
  WRITE_QUEUE    : 2;
  BURST_ATOMIC   : true;
  DRAIN_ON_DONE  : true;
  COPY_FREE      : true;
  CLEAR_HOLDS    : true;

type
  key_t     : 0..NUM_KEYS;
  id_t      : 1..NUM_KEYS;
  way_t     : 0..1;
  slot_t    : 0..NUM_SLOTS-1;
  word_t    : 0..2;
  ver_t     : 0..1;
  chain_t   : 0..CHAIN_MAX;
  plan_t    : 0..CHAIN_MAX;
  count_t   : 0..WRITE_QUEUE;

  -- one 36-bit SRAM word, reduced to the fields that decide a lookup
  word_r : record
    owner   : key_t;
    valid   : boolean;
    blocked : boolean;
    ver     : ver_t;
  end;

  entry_r : record
    key     : key_t;
    valid   : boolean;
    blocked : boolean;
    ver     : ver_t;
  end;

  burst_r : record
    way   : way_t;
    slot  : slot_t;
    first : word_t;
    last  : word_t;
    image : entry_r;
    final : boolean;
  end;

  place_r : record
    way  : way_t;
    slot : slot_t;
  end;

  op_t     : enum { OP_INSERT, OP_DELETE, OP_BLOCK, OP_UNBLOCK, OP_MODIFY };
  status_t : enum { ST_DONE, ST_EXISTS, ST_REFUSED, ST_NOTFOUND, ST_ABORTED };
  engine_t : enum { ENG_IDLE, ENG_POST, ENG_WAIT_ACK, ENG_DRAIN };

  command_r : record
    op  : op_t;
    key : id_t;
    ver : ver_t;
  end;

  frame_r : record
    key   : id_t;
    ver   : ver_t;
    stale : boolean;
  end;

var
  -- SRAM table region
  table : array [way_t] of array [slot_t] of array [word_t] of word_r;
  clearing : boolean;
  card_reset_used : boolean;
  sram_reset_used : boolean;

  -- host command register and status
  host_busy    : boolean;
  host_command : command_r;
  command_full : boolean;
  command      : command_r;
  status_full  : boolean;
  status       : status_t;
  reset_request : boolean;

  -- maintenance engine
  engine      : engine_t;
  engine_op   : op_t;
  engine_key  : id_t;
  plan        : array [plan_t] of burst_r;
  plan_count  : 0..CHAIN_MAX+1;
  plan_next   : plan_t;

  -- posted writes and scheduler
  queue       : array [0..WRITE_QUEUE-1] of burst_r;
  queue_count : count_t;
  writing     : boolean;
  write_word  : word_t;
  ack_full    : boolean;

  -- lane frame in flight
  frame_held  : boolean;
  frame       : frame_r;

  -- ghost copy of what the host was told
  installed : array [id_t] of boolean;
  blocked   : array [id_t] of boolean;
  version   : array [id_t] of ver_t;

-- ============================================================================
-- Hashes and words
-- ============================================================================

function hash(key : id_t; way : way_t) : slot_t;
begin
  if way = 0 then
    if key <= 2 then return 0; else return 1; endif;
  else
    if key = 4 then return 1; else return 0; endif;
  endif;
end;

function word_of(image : entry_r; index : word_t) : word_r;
var result : word_r;
begin
  result.owner   := image.key;
  result.valid   := index = 1 & image.valid;
  result.blocked := index = 2 & image.blocked;
  if index = 0 then result.ver := 0; else result.ver := image.ver; endif;
  return result;
end;

function cleared_word() : word_r;
var result : word_r;
begin
  result.owner   := 0;
  result.valid   := false;
  result.blocked := false;
  result.ver     := 0;
  return result;
end;

function slot_free(way : way_t; slot : slot_t) : boolean;
begin
  return !table[way][slot][1].valid;
end;

function slot_holds(way : way_t; slot : slot_t; key : id_t) : boolean;
begin
  return table[way][slot][0].owner = key
       & table[way][slot][1].owner = key
       & table[way][slot][1].valid;
end;

-- Engine reads are taken straight from the table, because the engine is the
-- only writer and its own writes have drained before it searches.
function image_at(way : way_t; slot : slot_t) : entry_r;
var result : entry_r;
begin
  result.key     := table[way][slot][0].owner;
  result.valid   := true;
  result.blocked := table[way][slot][2].blocked;
  result.ver     := table[way][slot][2].ver;
  return result;
end;

function in_change(key : id_t) : boolean;
begin
  return host_busy & host_command.key = key;
end;

-- ============================================================================
-- Maintenance engine planning
-- ============================================================================

procedure add_burst(way : way_t; slot : slot_t; first : word_t; last : word_t;
                    image : entry_r);
begin
  plan[plan_count].way   := way;
  plan[plan_count].slot  := slot;
  plan[plan_count].first := first;
  plan[plan_count].last  := last;
  plan[plan_count].image := image;
  plan[plan_count].final := false;
  plan_count := plan_count + 1;
end;

-- Follow both chains alternately and plan the moves from the far end.
-- Returns false when both chains are abandoned. A slot that holds the key
-- of the slot before it on the chain is the second copy of an entry that a
-- clk_sram reset left in both ways, and ends the chain as a free slot does.
function plan_insert(key : id_t) : boolean;
var
  path   : array [way_t] of array [chain_t] of place_r;
  length : array [way_t] of chain_t;
  alive  : array [way_t] of boolean;
  found  : boolean;
  chosen : way_t;
  next   : place_r;
  here   : place_r;
  back   : place_r;
  copy   : boolean;
  entry  : entry_r;
  revisit : boolean;
  fresh  : entry_r;
begin
  for c : way_t do
    path[c][0].way  := c;
    path[c][0].slot := hash(key, c);
    length[c] := 0;
    alive[c]  := true;
  endfor;
  found := false;

  while !found & (alive[0] | alive[1]) do
    for c : way_t do
      if !found & alive[c] then
        here := path[c][length[c]];
        copy := false;
        if COPY_FREE & length[c] > 0 then
          back := path[c][length[c]-1];
          copy := slot_holds(here.way, here.slot, table[back.way][back.slot][0].owner);
        endif;
        if slot_free(here.way, here.slot) | copy then
          found  := true;
          chosen := c;
        elsif length[c] = CHAIN_MAX then
          alive[c] := false;
        else
          next.way  := 1 - here.way;
          next.slot := hash(table[here.way][here.slot][0].owner, next.way);
          revisit := false;
          for i : chain_t do
            if i <= length[c] then
              if path[c][i].way = next.way & path[c][i].slot = next.slot then
                revisit := true;
              endif;
            endif;
          endfor;
          if revisit then
            assert !slot_holds(next.way, next.slot, table[here.way][here.slot][0].owner)
                   "chain abandoned at a copy";
            alive[c] := false;
          else
            length[c] := length[c] + 1;
            path[c][length[c]] := next;
          endif;
        endif;
      endif;
    endfor;
  endwhile;

  if !found then return false; endif;

  plan_count := 0;
  for i := CHAIN_MAX to 1 by -1 do
    if i <= length[chosen] then
      entry := image_at(path[chosen][i-1].way, path[chosen][i-1].slot);
      add_burst(path[chosen][i].way, path[chosen][i].slot, 0, 2, entry);
    endif;
  endfor;
  fresh.key := key;
  fresh.valid := true;
  fresh.blocked := false;
  fresh.ver := 0;
  add_burst(path[chosen][0].way, path[chosen][0].slot, 0, 2, fresh);
  return true;
end;

-- Delete, block, unblock and modify write every way that holds the key.
procedure plan_update(op : op_t; key : id_t; ver : ver_t);
var image : entry_r;
begin
  plan_count := 0;
  for w : way_t do
    if slot_holds(w, hash(key, w), key) then
      image := image_at(w, hash(key, w));
      switch op
      case OP_DELETE:
        image.key := 0;
        image.valid := false;
        image.blocked := false;
        image.ver := 0;
        add_burst(w, hash(key, w), 0, 2, image);
      case OP_BLOCK:
        image.blocked := true;
        add_burst(w, hash(key, w), 2, 2, image);
      case OP_UNBLOCK:
        image.blocked := false;
        add_burst(w, hash(key, w), 2, 2, image);
      case OP_MODIFY:
        image.ver := ver;
        add_burst(w, hash(key, w), 1, 2, image);
      else
        error "insert planned as an update";
      endswitch;
    endif;
  endfor;
end;

procedure send_status(code : status_t);
begin
  if status_full then error "status overrun"; endif;
  status_full := true;
  status := code;
end;

procedure engine_release();
begin
  engine := ENG_IDLE;
  undefine engine_op;
  undefine engine_key;
  undefine plan;
  undefine plan_next;
  plan_count := 0;
end;

-- ============================================================================
-- Start state
-- ============================================================================

procedure clear_all();
begin
  host_busy := false;
  undefine host_command;
  command_full := false;
  undefine command;
  status_full := false;
  undefine status;
  reset_request := false;
  engine_release();
  undefine queue;
  queue_count := 0;
  writing := false;
  undefine write_word;
  ack_full := false;
  frame_held := false;
  undefine frame;
  for k : id_t do
    installed[k] := false;
    blocked[k]   := false;
    version[k]   := 0;
  endfor;
end;

startstate "empty table"
begin
  for w : way_t do for s : slot_t do for i : word_t do
    table[w][s][i] := cleared_word();
  endfor; endfor; endfor;
  clearing := false;
  card_reset_used := false;
  sram_reset_used := false;
  clear_all();
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset k : id_t; op : op_t do
  rule "host issues command"
    !host_busy & !command_full & !clearing
    & (op = OP_INSERT
       | (installed[k] & (op = OP_DELETE | op = OP_MODIFY
                          | (op = OP_BLOCK & !blocked[k])
                          | (op = OP_UNBLOCK & blocked[k]))))
  ==>
  begin
    host_busy := true;
    host_command.op  := op;
    host_command.key := k;
    if op = OP_MODIFY then
      host_command.ver := 1 - version[k];
    else
      host_command.ver := 0;
    endif;
    command_full := true;
    command := host_command;
  end;
endruleset;

rule "host takes status"
  status_full
==>
var key : id_t;
begin
  if !host_busy then error "status with no command"; endif;
  key := host_command.key;
  switch status
  case ST_ABORTED:
    command_full := true;
    command := host_command;
  case ST_EXISTS:
    assert host_command.op = OP_INSERT & installed[key] "EXISTS for an absent key";
    host_busy := false;
  case ST_REFUSED:
    assert host_command.op = OP_INSERT & !installed[key] "REFUSED for a present key";
    host_busy := false;
  case ST_NOTFOUND:
    error "NOTFOUND for an installed key";
  case ST_DONE:
    switch host_command.op
    case OP_INSERT:
      installed[key] := true;
      blocked[key] := false;
      version[key] := 0;
    case OP_DELETE:
      installed[key] := false;
      blocked[key] := false;
      version[key] := 0;
    case OP_BLOCK:
      blocked[key] := true;
    case OP_UNBLOCK:
      blocked[key] := false;
    case OP_MODIFY:
      version[key] := 1 - version[key];
    endswitch;
    host_busy := false;
  endswitch;
  if !host_busy then undefine host_command; endif;
  status_full := false;
  undefine status;
end;

rule "host requests clk_sram reset"
  !reset_request & !sram_reset_used
==>
begin
  reset_request := true;
  sram_reset_used := true;
end;

-- ============================================================================
-- Maintenance engine
-- ============================================================================

rule "engine takes command"
  command_full
==>
var command_ver : ver_t;
begin
  if engine != ENG_IDLE then error "command while engine busy"; endif;
  engine_op  := command.op;
  engine_key := command.key;
  command_ver := command.ver;
  command_full := false;
  undefine command;

  if engine_op = OP_INSERT then
    if slot_holds(0, hash(engine_key, 0), engine_key)
       | slot_holds(1, hash(engine_key, 1), engine_key) then
      send_status(ST_EXISTS);
      engine_release();
    elsif plan_insert(engine_key) then
      engine := ENG_POST;
      plan_next := 0;
    else
      send_status(ST_REFUSED);
      engine_release();
    endif;
  else
    plan_update(engine_op, engine_key, command_ver);
    if plan_count = 0 then
      send_status(ST_NOTFOUND);
      engine_release();
    else
      engine := ENG_POST;
      plan_next := 0;
    endif;
  endif;
end;

rule "engine posts burst"
  engine = ENG_POST & queue_count < WRITE_QUEUE
==>
begin
  queue[queue_count] := plan[plan_next];
  if plan_next = plan_count - 1 then
    queue[queue_count].final := true;
    engine := ENG_WAIT_ACK;
  else
    plan_next := plan_next + 1;
  endif;
  queue_count := queue_count + 1;
end;

rule "engine takes write ack"
  ack_full
==>
begin
  if engine != ENG_WAIT_ACK then error "write ack not expected"; endif;
  ack_full := false;
  if engine_op = OP_INSERT then
    send_status(ST_DONE);
    engine_release();
  else
    if frame_held then frame.stale := true; endif;
    engine := ENG_DRAIN;
  endif;
end;

rule "engine reports done after drain"
  engine = ENG_DRAIN & (!DRAIN_ON_DONE | !(frame_held & frame.stale))
==>
begin
  send_status(ST_DONE);
  engine_release();
end;

-- ============================================================================
-- Scheduler and SRAM
-- ============================================================================

rule "scheduler starts write burst"
  !writing & queue_count > 0 & !clearing
==>
begin
  writing := true;
  write_word := queue[0].first;
end;

rule "SRAM writes word"
  writing
==>
var head : burst_r;
begin
  head := queue[0];
  table[head.way][head.slot][write_word] := word_of(head.image, write_word);
  if write_word = head.last then
    for i := 0 to WRITE_QUEUE-2 do
      queue[i] := queue[i+1];
    endfor;
    undefine queue[WRITE_QUEUE-1];
    queue_count := queue_count - 1;
    writing := false;
    undefine write_word;
    if head.final then
      if ack_full then error "write ack overrun"; endif;
      ack_full := true;
    endif;
  else
    write_word := write_word + 1;
  endif;
end;

-- Six reads in one burst, way 0 first. Way 0 wins when both ways hit. Only
-- frames that would be sent are kept in flight.
ruleset key : id_t do
  rule "lane lookup burst"
    !frame_held & !clearing & (!writing | !BURST_ATOMIC)
  ==>
  var
    used : way_t;
    hit  : boolean;
    s    : slot_t;
  begin
    hit := false;
    for w := 1 to 0 by -1 do
      if slot_holds(w, hash(key, w), key) then
        hit := true;
        used := w;
      endif;
    endfor;

    if installed[key] & !(in_change(key) & host_command.op = OP_DELETE) then
      assert hit "installed stream missed";
    endif;

    if hit then
      s := hash(key, used);
      assert table[used][s][2].owner = key
           & table[used][s][1].ver = table[used][s][2].ver "torn entry hit";
      assert installed[key] | (in_change(key) & host_command.op = OP_INSERT)
             "absent stream hit";
      if installed[key] & !in_change(key) then
        assert table[used][s][2].blocked = blocked[key] "blocked stream hit unblocked";
        assert table[used][s][2].ver = version[key] "stale fields hit";
      endif;
      if !table[used][s][2].blocked then
        frame_held := true;
        frame.key := key;
        frame.ver := table[used][s][2].ver;
        frame.stale := false;
      endif;
    endif;
  end;
endruleset;

rule "frame leaves"
  frame_held
==>
var key : id_t;
begin
  key := frame.key;
  assert installed[key] | (in_change(key) & host_command.op = OP_INSERT)
         "deleted stream left after done";
  assert !blocked[key] | (in_change(key) & host_command.op = OP_UNBLOCK)
         "blocked stream left after done";
  assert frame.ver = version[key] | (in_change(key) & host_command.op = OP_MODIFY)
         "stale fields left after done";
  frame_held := false;
  undefine frame;
end;

-- ============================================================================
-- Resets
-- ============================================================================

-- A host reset of clk_sram is taken only between moves with the posted writes
-- drained, and never during the clear after a card reset. Lookups waiting in
-- the clk_core request FIFO are kept. Taken during the clear, the reset
-- restarts the engine without it and the table is reported ready.
rule "clk_sram reset taken"
  reset_request & !writing & queue_count = 0 & !ack_full
  & (engine = ENG_IDLE | engine = ENG_POST) & (!clearing | !CLEAR_HOLDS)
==>
begin
  reset_request := false;
  clearing := false;
  if host_busy & !status_full then
    send_status(ST_ABORTED);
  endif;
  command_full := false;
  undefine command;
  engine_release();
end;

-- A card reset is taken inside a write burst, where it can tear a slot.
-- Lookups stay off until the table region has been cleared. One card reset
-- per trace keeps the liveness check from being met by resetting.
rule "card reset"
  writing & !card_reset_used
==>
begin
  clearing := true;
  card_reset_used := true;
  clear_all();
end;

rule "table region cleared"
  clearing
==>
begin
  for w : way_t do for s : slot_t do for i : word_t do
    table[w][s][i] := cleared_word();
  endfor; endfor; endfor;
  clearing := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "one copy at least of every installed stream"
  forall k : id_t do
    (installed[k] & !in_change(k) & !clearing)
    -> (slot_holds(0, hash(k, 0), k) | slot_holds(1, hash(k, 1), k))
  endforall;

-- A burst in flight leaves its slot half written and a card reset can tear
-- one, so the copies are compared between bursts and outside the clear.
invariant "two copies of a stream are equal"
  forall k : id_t do
    (!writing & !clearing & !in_change(k)
     & slot_holds(0, hash(k, 0), k) & slot_holds(1, hash(k, 1), k))
    -> (table[0][hash(k, 0)][1].ver = table[1][hash(k, 1)][1].ver
        & table[0][hash(k, 0)][2].ver = table[1][hash(k, 1)][2].ver
        & table[0][hash(k, 0)][2].blocked = table[1][hash(k, 1)][2].blocked)
  endforall;

liveness "engine can always return to idle"
  engine = ENG_IDLE & !host_busy & queue_count = 0;

cover "two-move insertion"
  engine = ENG_POST & engine_op = OP_INSERT & plan_count = 3;

cover "reset between moves"
  engine = ENG_POST & engine_op = OP_INSERT & plan_next = 1 & reset_request
  & queue_count = 0 & !writing;

cover "move onto its own copy"
  engine = ENG_POST & engine_op = OP_INSERT & plan_next = 0 & plan_count > 1
  & slot_holds(plan[0].way, plan[0].slot, plan[0].image.key);
