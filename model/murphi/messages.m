-- Messages between the units of rcb: beats from ingress into the banks, evicted and flushed lines
-- through the line buffers to L2, requests and credits on the L2 link, the link reset, and the
-- flush handshake across the two clocks with a reset of either domain at any time.
-- Each line holds a count of the beats added into it, and ghost counts in acceptance order check
-- what reaches L2. A crossing is a level that the other side's synchronizer takes some steps later.

const
  BANKS: 2;
  TAGS: 2;
  DEPTH: 2;                  -- line-buffer entries of a bank
  CREDITS: 2;                -- L2 queue slots for this link
  WRAP: 2;                   -- beat counts are kept modulo this

type
  bank_t: 0..BANKS-1;
  tag_t: scalarset(TAGS);
  count_t: 0..WRAP-1;
  depth_t: 0..DEPTH;
  credit_t: 0..CREDITS;
  flush_t: enum { IDLE, DRAIN, WALK, EMPTY };
  owed_t: enum { NONE, WRITTEN, STARTED };

  beat_t: record
    valid: boolean;
    bank: bank_t;
    tag: tag_t;
  end;

  line_t: record
    valid: boolean;
    tag: tag_t;
    count: count_t;
  end;

var
  -- core domain
  core_reset: boolean;
  init: boolean;             -- tag initialization after the core reset
  held: boolean;             -- flush request that rose during the initialization
  fifo: beat_t;
  line: array[bank_t] of line_t;
  buffer: array[bank_t] of array[0..DEPTH-1] of line_t;
  used: array[bank_t] of depth_t;
  credits: credit_t;
  flush: flush_t;
  flush_again: boolean;
  acknowledge: boolean;
  request_seen: boolean;     -- edge detector, follows the synchronized request through reset
  core_enable: boolean;      -- synchronized copies of fabric levels
  core_request: boolean;

  -- fabric domain
  fabric_reset: boolean;
  enable: boolean;
  request: boolean;
  busy: boolean;
  queued: boolean;
  fabric_acknowledge: boolean;
  fabric_core_reset: boolean;
  waiting_return: boolean;   -- request dropped, acknowledge still to fall

  -- L2
  queue: credit_t;
  outstanding: credit_t;     -- credits given since the last link reset and not yet used

  -- ghosts: beats accepted for each line address and not yet at L2
  unsent: array[bank_t] of array[tag_t] of count_t;
  owed: owed_t;


procedure add(var x: count_t; n: count_t);
begin
  x := (x + n) % WRAP;
end;

procedure push_line(b: bank_t; x: line_t);
begin
  assert used[b] < DEPTH "line buffer overflow";
  buffer[b][used[b]] := x;
  used[b] := used[b] + 1;
end;

procedure clear_line(var x: line_t);
begin
  undefine x;
  x.valid := false;
end;

function all_sent(): boolean;
begin
  return forall b: bank_t do forall t: tag_t do unsent[b][t] = 0 end end;
end;

procedure reset_core();
begin
  core_reset := true;
  init := true;
  held := false;
  undefine fifo;
  fifo.valid := false;
  for b: bank_t do
    clear_line(line[b]);
    for e := 0 to DEPTH - 1 do clear_line(buffer[b][e]); end;
    used[b] := 0;
  end;
  credits := 0;
  flush := IDLE;
  flush_again := false;
  acknowledge := false;
  -- Whatever had not reached L2 is lost
  for b: bank_t do
    for t: tag_t do unsent[b][t] := 0; end;
  end;
  -- l2_link_reset: L2 forgets the credits it had given
  outstanding := 0;
end;

procedure reset_fabric();
begin
  fabric_reset := true;
  enable := false;
  request := false;
  busy := false;
  queued := false;
  waiting_return := false;
  owed := NONE;
end;


startstate "both resets"
begin
  queue := 0;
  outstanding := 0;
  reset_core();
  reset_fabric();
  request_seen := false;
  core_enable := false;
  core_request := false;
  fabric_acknowledge := false;
  fabric_core_reset := true;
end;


-- Resets. Each ends only after its minimum length: the core's once the fabric has seen it, the
-- fabric's once the core has seen the enable and the request low and the acknowledge is back at zero.

rule "core reset" !core_reset ==> reset_core(); end;

rule "core reset ends"
  core_reset & fabric_core_reset
==>
  core_reset := false;
end;

rule "fabric reset" !fabric_reset ==> reset_fabric(); end;

rule "fabric reset ends"
  fabric_reset & !core_enable & !core_request & !acknowledge & !fabric_acknowledge
==>
  fabric_reset := false;
end;


-- Crossings

rule "enable reaches the core" core_enable != enable ==> core_enable := enable; end;
rule "acknowledge reaches the fabric" fabric_acknowledge != acknowledge ==> fabric_acknowledge := acknowledge; end;
-- The fabric clears its side in the cycle in which its synchronizer shows the core in reset
rule "core reset reaches the fabric"
  fabric_core_reset != core_reset
==>
  fabric_core_reset := core_reset;
  if core_reset then
    request := false;
    queued := false;
    busy := false;
    waiting_return := fabric_acknowledge;
    owed := NONE;
  end;
end;


-- Fabric: register writes and the flush handshake

rule "write enable"
  !fabric_reset
==>
  enable := !enable;
end;

rule "write flush"
  !fabric_reset & !fabric_core_reset
==>
  busy := true;
  owed := WRITTEN;
  if !request & !fabric_acknowledge & !waiting_return then
    request := true;
  else
    queued := true;
  end;
end;

rule "fabric sees the acknowledge"
  !fabric_reset & !fabric_core_reset & request & fabric_acknowledge
==>
  request := false;
  waiting_return := true;
  busy := queued;
  if !queued then
    assert owed = NONE "flush busy cleared before the flush written was done";
  end;
end;

rule "fabric sees the acknowledge fall"
  !fabric_reset & waiting_return & !fabric_acknowledge
==>
  waiting_return := false;
  if queued then
    request := true;
    queued := false;
  end;
end;

rule "acknowledge out of turn"
  !fabric_reset & fabric_acknowledge & !request & !waiting_return & !fabric_core_reset
==>
  error "acknowledge that no request asked for";
end;


-- Core: the flush request, ingress and grants

-- The edge detector samples the synchronizer output in every cycle, so it sees every level that
-- the synchronizer shows
rule "request reaches the core"
  core_request != request
==>
  core_request := request;
  request_seen := core_request;
  if !core_reset then
    if core_request & init then
      held := true;
    elsif core_request then
      if flush = IDLE then
        flush := DRAIN;
        if owed = WRITTEN then owed := STARTED; end;
      else
        flush_again := true;
      end;
    else
      held := false;
      acknowledge := false;
    end;
  end;
end;

-- The 64 initialization cycles outlast the fabric's sight of the reset and the withdrawal of a
-- request that it had raised just before
rule "tag initialization ends"
  !core_reset & init & !fabric_core_reset & core_request = request
==>
  init := false;
  if held then
    held := false;
    flush := DRAIN;
    if owed = WRITTEN then owed := STARTED; end;
  end;
end;

ruleset b: bank_t; t: tag_t do
  rule "core hands a beat to ingress"
    !core_reset & !init & flush = IDLE & !fifo.valid
  ==>
    fifo.valid := true;
    fifo.bank := b;
    fifo.tag := t;
  end;
end;

rule "grant"
  !core_reset & !init & fifo.valid & ((core_enable & flush = IDLE) | flush = DRAIN) &
  (!line[fifo.bank].valid | line[fifo.bank].tag = fifo.tag | used[fifo.bank] < DEPTH)
==>
  if line[fifo.bank].valid & line[fifo.bank].tag != fifo.tag then
    push_line(fifo.bank, line[fifo.bank]);
    clear_line(line[fifo.bank]);
  end;
  if line[fifo.bank].valid then
    add(line[fifo.bank].count, 1);
  else
    line[fifo.bank].valid := true;
    line[fifo.bank].tag := fifo.tag;
    line[fifo.bank].count := 1;
  end;
  add(unsent[fifo.bank][fifo.tag], 1);
  undefine fifo;
  fifo.valid := false;
end;

rule "flush: ingress drained"
  !core_reset & flush = DRAIN & !fifo.valid
==>
  flush := WALK;
end;

ruleset b: bank_t do
  rule "flush walk takes a line"
    !core_reset & flush = WALK & line[b].valid & used[b] < DEPTH
  ==>
    push_line(b, line[b]);
    clear_line(line[b]);
  end;
end;

rule "flush: walks done"
  !core_reset & flush = WALK & (forall b: bank_t do !line[b].valid end)
==>
  flush := EMPTY;
end;

rule "flush done"
  !core_reset & flush = EMPTY & (forall b: bank_t do used[b] = 0 end)
==>
  assert !fifo.valid "flush done with a beat left in ingress";
  assert all_sent() "flush done before every accepted beat reached L2";
  if flush_again then
    flush := DRAIN;
    flush_again := false;
    if owed = WRITTEN then owed := STARTED; end;
  else
    flush := IDLE;
    if owed = STARTED then owed := NONE; end;
    -- The synchronized request itself, not the edge detector's copy, which can still hold a
    -- request that a fabric reset has withdrawn
    if core_request then acknowledge := true; end;
  end;
end;


-- Drain and the L2 link. The order between the banks is free.

ruleset b: bank_t do
  rule "drain sends a line"
    !core_reset & used[b] > 0 & credits > 0
  ==>
    assert outstanding > 0 "request sent without a credit from L2";
    assert queue < CREDITS "L2 queue overflow";
    outstanding := outstanding - 1;
    queue := queue + 1;
    credits := credits - 1;
    unsent[b][buffer[b][0].tag] := (unsent[b][buffer[b][0].tag] + WRAP - buffer[b][0].count) % WRAP;
    for e := 0 to DEPTH - 2 do buffer[b][e] := buffer[b][e + 1]; end;
    clear_line(buffer[b][DEPTH - 1]);
    used[b] := used[b] - 1;
  end;
end;

rule "L2 takes a request off its queue"
  queue > 0
==>
  queue := queue - 1;
end;

-- L2 returns no credit while l2_link_reset is high, and afterwards one for each free slot
rule "L2 returns a credit"
  !core_reset & queue + outstanding < CREDITS
==>
  assert credits < CREDITS "credit count above the L2 queue size";
  outstanding := outstanding + 1;
  credits := credits + 1;
end;


-- Properties

invariant "credits in the core match those L2 has given"
  core_reset | credits = outstanding;

invariant "flush busy only while a flush is asked for"
  fabric_reset | !busy | request | queued;

liveness "every accepted beat can reach L2 and the flush can finish"
  all_sent() & !busy & flush = IDLE;
