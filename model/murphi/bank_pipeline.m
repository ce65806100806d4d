-- One rcb bank, cycle by cycle: heads and allocator, S0 to S5 and write-behind, the tag table,
-- forwarding, eviction with the second-half read, and the line buffer.
-- Data values are not kept. A sum is the sum of its beats in grant order exactly when every read
-- in S1 takes its word from the youngest older beat of the same entry, or from an SRAM word that
-- no beat in flight still has to write and that is not written at the edge of the read. The model
-- checks that for every lane that is used, and the same for the old line's two halves on eviction.
-- Touched bits are real and are checked against ghost copies kept in grant order.
-- make model runs it at two sizes (see the Makefile): three ports on one index for the claims,
-- and two ports on two indices for the line buffer and the second-half reads.

const
  PORTS: 3;
  INDEXES: 1;
  TAGS: 2;
  DEPTH: 3;
  STAGES: 6;
  OVERTAKE_BOUND: 4;         -- 2 x (PORTS - 1) grants may pass a waiting head
  WATCHED: 2;                -- the port whose overtakes are counted, last in every tie
  STALL_BOUND: 7;            -- open cycles without a grant while a head waits
  CLAIM_ON_RULE3: true;      -- false gives the claim rule that finding M1 broke

type
  port_t: 0..PORTS-1;
  index_t: scalarset(INDEXES);
  tag_t: scalarset(TAGS);
  half_t: scalarset(2);
  stage_t: 0..STAGES-1;
  entry_t: 0..DEPTH-1;
  count_t: 0..DEPTH;
  source_t: 2..7;            -- S2 to S5, 6 write-behind, 7 the SRAM

  beat_t: record
    index: index_t;
    tag: tag_t;
    half: half_t;
  end;

  touched_t: array[half_t] of boolean;

  tag_word_t: record
    valid: boolean;
    tag: tag_t;
    touched: touched_t;
  end;

  head_t: record
    valid: boolean;
    beat: beat_t;
    claim: boolean;
    rank: port_t;            -- age among the claims, 0 the oldest
    overtaken: 0..OVERTAKE_BOUND+1;
  end;

  pass_t: record
    valid: boolean;
    beat: beat_t;
    forward_s5: boolean;     -- selects computed in S0, used in S1
    forward_wb: boolean;
    tag_word: tag_word_t;    -- new tag word, in S2 and S3
  end;

  line_entry_t: record
    valid: boolean;
    index: index_t;
    tag: tag_t;
    missing: half_t;
    complete: boolean;
    wants_read: boolean;
  end;

var
  head: array[port_t] of head_t;
  pointer: port_t;
  stage: array[stage_t] of pass_t;
  write_behind: pass_t;
  tag_table: array[index_t] of tag_word_t;

  buffer: array[entry_t] of line_entry_t;
  pending: boolean;
  read_fill: boolean;        -- second-half read made last cycle, data arrives now
  read_entry: entry_t;
  follower_fill: boolean;    -- the pass now in S1 brings the other half of an evicted line
  follower_entry: entry_t;

  ghost_live: array[index_t] of array[tag_t] of boolean;
  ghost_touched: array[index_t] of array[tag_t] of touched_t;
  stall: 0..STALL_BOUND+1;


-- Functions

function other(half: half_t): half_t;
var result: half_t;
begin
  for h: half_t do
    if h != half then result := h; end;
  end;
  return result;
end;

function used(): count_t;
var n: count_t;
begin
  n := 0;
  for e: entry_t do
    if buffer[e].valid then n := n + 1; end;
  end;
  return n;
end;

function same_entry(a: beat_t; b: beat_t): boolean;
begin
  return a.index = b.index & a.tag = b.tag & a.half = b.half;
end;

function untouched(t: touched_t): boolean;
begin
  return forall h: half_t do !t[h] end;
end;

-- Youngest beat in flight of the same entry, which a read in S1 must take its word from
function newest_writer(b: beat_t): source_t;
begin
  for s := 2 to 5 do
    if stage[s].valid & same_entry(stage[s].beat, b) then return s; end;
  end;
  if write_behind.valid & same_entry(write_behind.beat, b) then return 6; end;
  return 7;
end;

-- A data SRAM read is undefined where the pass now in write-behind wrote that word at its edge
function read_clean(index: index_t; half: half_t): boolean;
begin
  return !(write_behind.valid & write_behind.beat.index = index & write_behind.beat.half = half);
end;

function hazard(b: beat_t): boolean;
begin
  for s: stage_t do
    if stage[s].valid & stage[s].beat.index = b.index then
      if stage[s].beat.tag != b.tag then return true; end;
      if s < 3 & stage[s].beat.half = b.half then return true; end;
    end;
  end;
  return false;
end;

function claim_block(p: port_t): boolean;
begin
  for q: port_t do
    if q != p & head[q].valid & head[q].claim & head[q].beat.index = head[p].beat.index then
      if !head[p].claim then return true; end;
      if head[q].rank < head[p].rank then return true; end;
    end;
  end;
  return false;
end;

function claims(): count_t;
var n: count_t;
begin
  n := 0;
  for p: port_t do
    if head[p].valid & head[p].claim then n := n + 1; end;
  end;
  return n;
end;

function bank_open(): boolean;
var passes: count_t;
begin
  passes := 0;
  if stage[0].valid then passes := passes + 1; end;
  if stage[1].valid then passes := passes + 1; end;
  if pending & stage[0].valid then return false; end;
  return DEPTH - used() > passes;
end;

procedure fill(e: entry_t; clean: boolean);
begin
  assert buffer[e].valid & !buffer[e].complete "fill of an entry that is not waiting";
  assert clean | !ghost_touched[buffer[e].index][buffer[e].tag][buffer[e].missing]
    "second half read meets a write of its word";
  ghost_live[buffer[e].index][buffer[e].tag] := false;
  for h: half_t do
    ghost_touched[buffer[e].index][buffer[e].tag][h] := false;
  end;
  undefine buffer[e];
  buffer[e].valid := true;
  buffer[e].complete := true;
  buffer[e].wants_read := false;
end;

procedure clear_pass(var x: pass_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_entry(var x: line_entry_t);
begin
  undefine x;
  x.valid := false;
end;


-- Start state: tags initialized, everything empty

startstate "reset"
begin
  for p: port_t do
    undefine head[p];
    head[p].valid := false;
  end;
  pointer := 0;
  for s: stage_t do clear_pass(stage[s]); end;
  clear_pass(write_behind);
  for i: index_t do
    undefine tag_table[i];
    tag_table[i].valid := false;
  end;
  for e: entry_t do clear_entry(buffer[e]); end;
  pending := false;
  read_fill := false;
  undefine read_entry;
  follower_fill := false;
  undefine follower_entry;
  stall := 0;
  for i: index_t do
    for t: tag_t do
      ghost_live[i][t] := false;
      for h: half_t do
        ghost_touched[i][t][h] := false;
      end;
    end;
  end;
end;


-- A core puts a new beat at the head of its FIFO

ruleset p: port_t; i: index_t; t: tag_t; h: half_t do
  rule "arrive"
    !head[p].valid
  ==>
  begin
    head[p].valid := true;
    head[p].beat.index := i;
    head[p].beat.tag := t;
    head[p].beat.half := h;
    head[p].claim := false;
    undefine head[p].rank;
    if p = WATCHED then head[p].overtaken := 0; end;
  end;
end;


-- One clk cycle. take says whether the drain takes the line-buffer head in this cycle, which
-- stands for the credits that L2 returns.

ruleset take: boolean do
  rule "cycle"
    !take | (buffer[0].valid & buffer[0].complete)
  ==>
  var
    grant: port_t;
    granted: boolean;
    request: array[port_t] of boolean;
    new_claim: array[port_t] of boolean;
    refused: boolean;
    open: boolean;
    s1: pass_t;
    tag_word: tag_word_t;
    source: source_t;
    fresh: boolean;
    hit: boolean;
    evict: boolean;
    next_touched: touched_t;
    slot: entry_t;
    allocated: boolean;
    read_now: boolean;
    read_from: entry_t;
    follower_next: boolean;
    n: count_t;
    older: count_t;
  begin
    -- Allocator, from registers only
    open := bank_open();
    for p: port_t do
      request[p] := false;
      new_claim[p] := false;
      if head[p].valid then
        refused := hazard(head[p].beat) | claim_block(p);
        request[p] := open & !refused;
        if CLAIM_ON_RULE3 then
          new_claim[p] := !head[p].claim & refused;
        else
          new_claim[p] := !head[p].claim & hazard(head[p].beat);
        end;
      end;
    end;
    granted := false;
    undefine grant;
    for k: port_t do
      if !granted & request[(pointer + k) % PORTS] then
        grant := (pointer + k) % PORTS;
        granted := true;
      end;
    end;

    -- S1 tag word: S2's new word if the same index, else S3's, else the tag SRAM, which S3
    -- wrote at the edge of the read
    s1 := stage[1];
    allocated := false;
    follower_next := false;
    if s1.valid then
      if stage[2].valid & stage[2].beat.index = s1.beat.index then
        tag_word := stage[2].tag_word;
      elsif stage[3].valid & stage[3].beat.index = s1.beat.index then
        tag_word := stage[3].tag_word;
      else
        assert !(stage[3].valid & stage[3].beat.index = s1.beat.index) "tag read meets a write at its edge";
        tag_word := tag_table[s1.beat.index];
      end;

      -- S1 data word: S5, write-behind or the SRAM, by the selects made in S0
      if s1.forward_s5 then
        assert stage[5].valid & same_entry(stage[5].beat, s1.beat) "forward select from S5 is stale";
        source := 5;
      elsif s1.forward_wb then
        assert write_behind.valid & same_entry(write_behind.beat, s1.beat) "forward select from write-behind is stale";
        source := 6;
      else
        source := 7;
      end;
      fresh := source = newest_writer(s1.beat) & (source != 7 | read_clean(s1.beat.index, s1.beat.half));
      hit := tag_word.valid & tag_word.tag = s1.beat.tag;
      evict := tag_word.valid & tag_word.tag != s1.beat.tag;

      -- Old line to the line buffer, with its other half from the follower or a read
      if evict then
        assert ghost_live[s1.beat.index][tag_word.tag] "evicted a line that holds no beats";
        for s: stage_t do
          if s != 1 & stage[s].valid & stage[s].beat.index = s1.beat.index then
            assert stage[s].beat.tag != tag_word.tag "line replaced while its beats are in flight";
          end;
        end;
        assert !(write_behind.valid & write_behind.beat.index = s1.beat.index & write_behind.beat.tag = tag_word.tag)
          "line replaced while a beat is in write-behind";
        assert tag_word.touched = ghost_touched[s1.beat.index][tag_word.tag] "evicted touched bits differ from the beats granted";
        assert read_clean(s1.beat.index, s1.beat.half) | !tag_word.touched[s1.beat.half]
          "evicted half read meets a write of its word";
        assert used() < DEPTH "eviction with a full line buffer";
        slot := used();
        allocated := true;
        buffer[slot].valid := true;
        buffer[slot].index := s1.beat.index;
        buffer[slot].tag := tag_word.tag;
        buffer[slot].missing := other(s1.beat.half);
        buffer[slot].complete := false;
        if stage[0].valid & stage[0].beat.index = s1.beat.index & stage[0].beat.half != s1.beat.half then
          assert stage[0].beat.tag = s1.beat.tag "follower of an eviction has another tag";
          buffer[slot].wants_read := false;
          follower_next := true;
        else
          buffer[slot].wants_read := true;
        end;
      end;

      -- New tag word, and the stored word must be fresh wherever it is used
      for h: half_t do
        next_touched[h] := hit & tag_word.touched[h];
      end;
      if next_touched[s1.beat.half] then
        assert fresh "stale or undefined word used in a sum";
      end;
      next_touched[s1.beat.half] := true;
      s1.tag_word.valid := true;
      s1.tag_word.tag := s1.beat.tag;
      s1.tag_word.touched := next_touched;
    end;

    -- Line-buffer fills: the follower's own read, or a second-half read made last cycle
    if follower_fill then
      assert !allocated "line buffer written twice in one cycle";
      assert stage[1].valid & stage[1].beat.index = buffer[follower_entry].index &
        stage[1].beat.half = buffer[follower_entry].missing "follower is not the other half";
      fill(follower_entry, read_clean(stage[1].beat.index, stage[1].beat.half));
    end;
    if read_fill then
      assert !allocated & !follower_fill "line buffer written twice in one cycle";
      fill(read_entry, read_clean(buffer[read_entry].index, buffer[read_entry].missing));
    end;

    -- Second-half read, in a cycle with S0 empty
    read_now := false;
    undefine read_from;
    if pending & !stage[0].valid then
      for e: entry_t do
        if !read_now & buffer[e].valid & buffer[e].wants_read then
          read_now := true;
          read_from := e;
        end;
      end;
      assert read_now "pending without an entry that wants a read";
      buffer[read_from].wants_read := false;
    end;

    -- SRAM writes at the end of the cycle. A data write must not reach an old half that a line
    -- buffer entry has still to read.
    if stage[2].valid then
      tag_table[stage[2].beat.index] := stage[2].tag_word;
    end;
    if stage[5].valid then
      for e: entry_t do
        if buffer[e].valid & !buffer[e].complete & !(read_now & read_from = e) &
           buffer[e].index = stage[5].beat.index & buffer[e].missing = stage[5].beat.half then
          assert !ghost_touched[buffer[e].index][buffer[e].tag][buffer[e].missing]
            "old half overwritten before the line buffer read it";
        end;
      end;
    end;

    -- Drain takes the complete head
    if take then
      for e: entry_t do
        if e < DEPTH - 1 then
          buffer[e] := buffer[e + 1];
        else
          clear_entry(buffer[e]);
        end;
      end;
      if follower_next then slot := slot - 1; end;
      if read_now then read_from := read_from - 1; end;
    end;

    -- Pipeline shift, with the forward selects for the pass leaving S0
    write_behind := stage[5];
    stage[5] := stage[4];
    stage[4] := stage[3];
    stage[3] := stage[2];
    stage[2] := s1;
    if stage[2].valid then
      undefine stage[2].forward_s5;
      undefine stage[2].forward_wb;
    end;
    stage[1] := stage[0];
    if stage[1].valid then
      stage[1].forward_s5 := stage[5].valid & same_entry(stage[5].beat, stage[1].beat);
      stage[1].forward_wb := write_behind.valid & same_entry(write_behind.beat, stage[1].beat);
    end;
    if stage[4].valid then
      undefine stage[4].tag_word;
    end;
    if granted then
      stage[0].valid := true;
      stage[0].beat := head[grant].beat;
      undefine stage[0].forward_s5;
      undefine stage[0].forward_wb;
      undefine stage[0].tag_word;
      ghost_live[head[grant].beat.index][head[grant].beat.tag] := true;
      ghost_touched[head[grant].beat.index][head[grant].beat.tag][head[grant].beat.half] := true;
    else
      clear_pass(stage[0]);
    end;

    -- Fill registers for the next cycle
    follower_fill := follower_next;
    if follower_next then follower_entry := slot; else undefine follower_entry; end;
    read_fill := read_now;
    if read_now then read_entry := read_from; else undefine read_entry; end;
    pending := false;
    for e: entry_t do
      if buffer[e].valid & buffer[e].wants_read then pending := true; end;
    end;

    -- Progress, claims, overtakes and the pointer
    if granted | !(exists p: port_t do head[p].valid end) then
      stall := 0;
    elsif open then
      stall := stall + 1;
    end;
    n := claims();
    for p: port_t do
      if head[p].valid & !(granted & p = grant) then
        if p = WATCHED & granted & head[grant].beat.index = head[p].beat.index then
          head[p].overtaken := head[p].overtaken + 1;
        end;
        if new_claim[p] then
          older := 0;
          for q: port_t do
            if q < p & new_claim[q] then older := older + 1; end;
          end;
          head[p].claim := true;
          head[p].rank := n + older;
        end;
      end;
    end;
    if granted then
      if head[grant].claim then
        for q: port_t do
          if q != grant & head[q].valid & head[q].claim & head[q].rank > head[grant].rank then
            head[q].rank := head[q].rank - 1;
          end;
        end;
      end;
      undefine head[grant];
      head[grant].valid := false;
      pointer := (grant + 1) % PORTS;
    end;
  end;
end;


-- Properties

invariant "a waiting head is passed on its index by at most 2 x (PORTS - 1) grants"
  !head[WATCHED].valid | head[WATCHED].overtaken <= OVERTAKE_BOUND;

invariant "a waiting head is granted within seven open cycles of the last grant"
  stall <= STALL_BOUND;

invariant "an idle bank holds the touched bits of its beats in grant order"
  (exists s: stage_t do stage[s].valid end) | write_behind.valid | follower_fill | read_fill |
  (forall i: index_t do
    tag_table[i].valid -> (ghost_live[i][tag_table[i].tag] & tag_table[i].touched = ghost_touched[i][tag_table[i].tag])
  end);

invariant "every line-buffer entry has its second half coming"
  forall e: entry_t do
    !buffer[e].valid | buffer[e].complete | buffer[e].wants_read | (follower_fill & follower_entry = e) |
    (read_fill & read_entry = e)
  end;

invariant "line-buffer entries are kept in allocation order without gaps"
  forall e: entry_t do
    buffer[e].valid | forall f: entry_t do f <= e | !buffer[f].valid end
  end;
