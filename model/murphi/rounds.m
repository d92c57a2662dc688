-- Round and release protocol

const
  PATCHES : 2;
  BANKS : 3;
  SLOTS : 2;
  ROUNDS : 4;
  LINK_DEPTH : 1;

  -- Set to false to clear only the references of patches that lose a round
  -- at a ROUND_NEXT write, which is the narrower reading of the register map.
  WRITE_CLEARS_ALL_REFERENCES : true;

type
  patch_t : scalarset(PATCHES);
  bank_t : scalarset(BANKS);
  slot_t : 0 .. SLOTS - 1;
  round_t : 0 .. ROUNDS - 1;
  rank_t : 0 .. SLOTS - 1;
  blocks_t : array [bank_t] of boolean;
  fate_t : enum { UNUSED, PENDING, RELEASED };

  slot_state_t : record
    open : boolean;
    round : round_t;
    timed_out : boolean;
    mask : array [patch_t] of blocks_t;
    released : array [patch_t] of boolean;
  end;

  reference_t : record
    valid : boolean;
    round : round_t;
    present : blocks_t;
  end;

var
  -- design state
  round_next : round_t;
  slots : array [slot_t] of slot_state_t;
  bank_word : array [slot_t] of array [patch_t] of array [bank_t] of round_t;
  reference : array [patch_t] of reference_t;
  link_count : 0 .. LINK_DEPTH;

  -- environment
  quiet : boolean;

  -- ghost state for the checks
  fate : array [slot_t] of array [patch_t] of fate_t;
  rank : array [slot_t] of rank_t;
  expected : array [patch_t] of reference_t;

function previous(n : round_t) : round_t;
begin
  return (n + ROUNDS - 1) % ROUNDS;
end;

function slot_of(n : round_t) : slot_t;
begin
  return n % SLOTS;
end;

function distance(s : slot_t) : round_t;
begin
  return (round_next + ROUNDS - slots[s].round) % ROUNDS;
end;

function complete(s : slot_t; p : patch_t) : boolean;
begin
  return forall b : bank_t do slots[s].mask[p][b] endforall;
end;

function unreleased(s : slot_t; p : patch_t) : boolean;
begin
  return slots[s].open & !slots[s].released[p];
end;

-- Pick the oldest open round of the patch that is not yet released.
function candidate(s : slot_t; p : patch_t) : boolean;
begin
  return unreleased(s, p)
       & !exists t : slot_t do
            t != s & unreleased(t, p) & distance(t) > distance(s)
          endexists;
end;

function releasable(s : slot_t; p : patch_t) : boolean;
begin
  return candidate(s, p) & (complete(s, p) | slots[s].timed_out);
end;

function drained() : boolean;
begin
  return forall s : slot_t do
           forall p : patch_t do !unreleased(s, p) endforall
         endforall;
end;

procedure forget(p : patch_t);
begin
  reference[p].valid := false;
  undefine reference[p].round;
  undefine reference[p].present;
end;

procedure forget_expected(p : patch_t);
begin
  expected[p].valid := false;
  undefine expected[p].round;
  undefine expected[p].present;
end;

-- Count the unreleased patches of a slot as lost and close it.
procedure close_slot(s : slot_t);
begin
  for p : patch_t do
    if unreleased(s, p) then
      assert fate[s][p] = PENDING "lost patch was not pending";
      forget(p);
      forget_expected(p);
    endif;
    fate[s][p] := UNUSED;
  endfor;
  slots[s].open := false;
  undefine slots[s].round;
  undefine slots[s].timed_out;
  undefine slots[s].mask;
  undefine slots[s].released;
  undefine bank_word[s];
end;

-- Give a newly opened slot rank 0 and age the other open slots.
procedure age_slots(s : slot_t; was_open : boolean);
begin
  for t : slot_t do
    if t != s & slots[t].open then
      if !was_open | rank[t] < rank[s] then
        rank[t] := rank[t] + 1;
      endif;
    endif;
  endfor;
  rank[s] := 0;
end;

-- Renumber every round so that ROUND_NEXT is 0. Rounds only matter by
-- difference, so this folds each state with its rotations.
procedure normalize();
var
  shift : round_t;
  turn : slot_t;
  old_slots : array [slot_t] of slot_state_t;
  old_words : array [slot_t] of array [patch_t] of array [bank_t] of round_t;
  old_fate : array [slot_t] of array [patch_t] of fate_t;
  old_rank : array [slot_t] of rank_t;
begin
  shift := round_next;
  turn := shift % SLOTS;
  old_slots := slots;
  old_words := bank_word;
  old_fate := fate;
  old_rank := rank;
  for s : slot_t do
    slots[(s + SLOTS - turn) % SLOTS] := old_slots[s];
    bank_word[(s + SLOTS - turn) % SLOTS] := old_words[s];
    fate[(s + SLOTS - turn) % SLOTS] := old_fate[s];
    rank[(s + SLOTS - turn) % SLOTS] := old_rank[s];
  endfor;

  for s : slot_t do
    if slots[s].open then
      slots[s].round := (slots[s].round + ROUNDS - shift) % ROUNDS;
      for p : patch_t do
        for b : bank_t do
          if !isundefined(bank_word[s][p][b]) then
            bank_word[s][p][b] := (bank_word[s][p][b] + ROUNDS - shift) % ROUNDS;
          endif;
        endfor;
      endfor;
    endif;
  endfor;
  for p : patch_t do
    if reference[p].valid then
      reference[p].round := (reference[p].round + ROUNDS - shift) % ROUNDS;
    endif;
    if expected[p].valid then
      expected[p].round := (expected[p].round + ROUNDS - shift) % ROUNDS;
    endif;
  endfor;
  round_next := 0;
end;

startstate "reset"
begin
  round_next := 0;
  for s : slot_t do
    slots[s].open := false;
    undefine slots[s].round;
    undefine slots[s].timed_out;
    undefine slots[s].mask;
    undefine slots[s].released;
    undefine bank_word[s];
    for p : patch_t do
      fate[s][p] := UNUSED;
    endfor;
    rank[s] := 0;
  endfor;
  for p : patch_t do
    forget(p);
    forget_expected(p);
  endfor;
  link_count := 0;
  quiet := false;
end;

-- Strobe: open round_next, losing what its slot still holds
rule "strobe"
  !quiet
==>
var
  s : slot_t;
  was_open : boolean;
begin
  s := slot_of(round_next);
  was_open := slots[s].open;
  if was_open then
    close_slot(s);
  endif;
  age_slots(s, was_open);

  slots[s].open := true;
  slots[s].round := round_next;
  slots[s].timed_out := false;
  for p : patch_t do
    slots[s].released[p] := false;
    fate[s][p] := PENDING;
    for b : bank_t do
      slots[s].mask[p][b] := false;
    endfor;
  endfor;
  undefine bank_word[s];

  round_next := (round_next + 1) % ROUNDS;
  normalize();
end;

-- ROUND_NEXT write: close every round and renumber
ruleset value : round_t do
  rule "round_next write"
    !quiet
  ==>
  begin
    for s : slot_t do
      if slots[s].open then
        close_slot(s);
      endif;
    endfor;
    for p : patch_t do
      if WRITE_CLEARS_ALL_REFERENCES then
        forget(p);
      endif;
      forget_expected(p);
    endfor;
    round_next := value;
    normalize();
  end;
end;

-- Timeout of an open round
ruleset s : slot_t do
  rule "timeout"
    slots[s].open & !isundefined(slots[s].timed_out) & !slots[s].timed_out
  ==>
  begin
    slots[s].timed_out := true;
  end;
end;

-- Record arrival
-- Any record may arrive at any time, which covers out-of-order, duplicate,
-- late and dropped records without holding the lanes in the state. A
-- record of a released patch whose block is present counts as stale.
ruleset n : round_t; p : patch_t; b : bank_t do
  rule "record"
    true
  ==>
  var
    s : slot_t;
    stale : boolean;
    duplicate : boolean;
    accepted : boolean;
  begin
    s := slot_of(n);
    stale := !slots[s].open | slots[s].round != n | slots[s].released[p];
    duplicate := !stale & slots[s].mask[p][b];
    accepted := slots[s].open & slots[s].round = n & !slots[s].released[p]
              & !slots[s].mask[p][b];

    if accepted then
      assert isundefined(bank_word[s][p][b]) "block written twice in one round";
      slots[s].mask[p][b] := true;
      bank_word[s][p][b] := n;
    elsif !stale & !duplicate then
      error "record not expected in this state";
    endif;
  end;
end;

-- Release of one patch syndrome
ruleset s : slot_t; p : patch_t do
  rule "release"
    releasable(s, p) & link_count < LINK_DEPTH
  ==>
  var
    r : round_t;
    no_previous : boolean;
    expected_no_previous : boolean;
    erased : boolean;
    expected_erased : boolean;
  begin
    r := slots[s].round;

    -- check ownership and order
    assert fate[s][p] = PENDING "released a round that is not pending";
    for t : slot_t do
      assert !(t != s & fate[t][p] = PENDING & rank[t] > rank[s])
        "released a round ahead of an older one";
    endfor;

    -- check the time-difference reference
    no_previous := !(reference[p].valid & reference[p].round = previous(r));
    expected_no_previous := !(expected[p].valid & expected[p].round = previous(r));
    assert no_previous = expected_no_previous "wrong no-previous-round flag";

    -- check each block
    for b : bank_t do
      erased := !slots[s].mask[p][b]
              | (!no_previous & !reference[p].present[b]);
      expected_erased := !slots[s].mask[p][b]
                       | (!expected_no_previous & !expected[p].present[b]);
      assert erased = expected_erased "wrong erased flag";
      if slots[s].mask[p][b] then
        assert bank_word[s][p][b] = r "block of another round released";
      endif;
    endfor;

    -- release and write back the reference
    reference[p].valid := true;
    reference[p].round := r;
    reference[p].present := slots[s].mask[p];
    expected[p].valid := true;
    expected[p].round := r;
    expected[p].present := slots[s].mask[p];
    link_count := link_count + 1;

    -- drop the released blocks, which no later record can reach
    slots[s].released[p] := true;
    fate[s][p] := RELEASED;
    undefine slots[s].mask[p];
    undefine bank_word[s][p];
    if forall q : patch_t do slots[s].released[q] endforall then
      undefine slots[s].timed_out;
    endif;
  end;
end;

-- Decoder link takes a beat
rule "link"
  link_count > 0
==>
begin
  link_count := link_count - 1;
end;

-- Environment stops sending strobes and register writes
rule "quiet"
  !quiet
==>
begin
  quiet := true;
end;

invariant "each patch round pending only while its slot is open"
  forall s : slot_t do
    forall p : patch_t do
      (fate[s][p] = PENDING) = unreleased(s, p)
    endforall
  endforall;

liveness "every pending patch round drains once the strobes stop"
  quiet & drained() & link_count = 0;
