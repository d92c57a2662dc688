-- Write, count and read pipeline

const
  PORTS : 1;
  PATCHES : 2;
  BANKS : 1;
  SLOTS : 2;
  ROUNDS : 4;
  LINK_DEPTH : 2;
  TIES : 1;

  -- Design rules that the model can turn off to show the hazard each one
  -- closes. The specified design has every one of them true.
  ALLOCATE_ALTERNATE : true;
  INTERLOCK : true;
  READY_AFTER_STROBE : true;
  CANCEL_WRITE_BACK : true;

  -- Without the port path, a record may reach any write slot directly.
  PORT_PATH : false;

  -- Without round control, one round is opened and records then arrive
  -- for it without end, duplicates and stale ones included.
  ROUND_CONTROL : true;

  -- Restrict the environment to one record at a time on an idle pipeline
  -- and check the latency from the FIFO output register to dec_valid.
  LATENCY_ONLY : false;
  LATENCY_LIMIT : 8;

  ARRIVALS : PORTS * SLOTS * PATCHES * BANKS;
  STROBE : 1;
  TIMEOUT_FIRST : 2;
  ROUND_NEXT_WRITE : TIMEOUT_FIRST + SLOTS;
  CONTROLS : ROUND_NEXT_WRITE + 1;

type
  port_t : 0 .. PORTS - 1;
  patch_t : 0 .. PATCHES - 1;
  bank_t : 0 .. BANKS - 1;
  slot_t : 0 .. SLOTS - 1;
  round_t : 0 .. ROUNDS - 1;
  rank_t : 0 .. SLOTS - 1;
  age_t : 0 .. 15;
  blocks_t : array [bank_t] of boolean;
  fate_t : enum { UNUSED, PENDING, RELEASED };
  phase_t : enum { WRITE, READ };

  record_t : record
    valid : boolean;
    tag : round_t;
    patch : patch_t;
    bank : bank_t;
    late : boolean;
  end;

  slot_state_t : record
    open : boolean;
    round : round_t;
    timed_out : boolean;
    mask : array [patch_t] of blocks_t;
    released : array [patch_t] of boolean;
  end;

  stage_t : record
    valid : boolean;
    patch : patch_t;
    round : round_t;
    mask : blocks_t;
    write_back : boolean;
    forgotten : boolean;
    probe : boolean;
  end;

  reference_t : record
    valid : boolean;
    round : round_t;
    present : blocks_t;
  end;

var
  -- partitions
  fifo_out : array [port_t] of record_t;
  took : array [port_t] of boolean;
  queue : array [port_t] of array [bank_t] of record_t;
  wq_out : array [port_t] of record_t;

  -- write crossbar
  phase : phase_t;
  grant_valid : array [bank_t] of boolean;
  grant_port : array [bank_t] of port_t;

  -- rounds and completion
  round_next : round_t;
  slots : array [slot_t] of slot_state_t;
  ready : array [patch_t] of boolean;
  ready_slot : array [patch_t] of slot_t;

  -- pick, syndrome, link and write-back
  last_pick_valid : boolean;
  last_pick : patch_t;
  stage : array [1 .. 3] of stage_t;
  link_count : 0 .. LINK_DEPTH;
  reference : array [patch_t] of reference_t;

  -- environment
  quiet : boolean;

  -- ghost state for the checks
  fate : array [slot_t] of array [patch_t] of fate_t;
  rank : array [slot_t] of rank_t;
  probe_age : age_t;
  probe_target : boolean;
  probe_slot : slot_t;
  probe_patch : patch_t;

function slot_of(n : round_t) : slot_t;
begin
  return n % SLOTS;
end;

function distance(s : slot_t) : round_t;
begin
  return (round_next + ROUNDS - slots[s].round) % ROUNDS;
end;

function unreleased(s : slot_t; p : patch_t) : boolean;
begin
  return slots[s].open & !slots[s].released[p];
end;

function complete(s : slot_t; p : patch_t) : boolean;
begin
  return forall b : bank_t do slots[s].mask[p][b] endforall;
end;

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

function in_flight() : 0 .. 2;
var
  count : 0 .. 2;
begin
  count := 0;
  if stage[1].valid then count := count + 1; endif;
  if stage[2].valid then count := count + 1; endif;
  return count;
end;

function eligible(p : patch_t) : boolean;
begin
  return phase = READ
       & ready[p]
       & !(INTERLOCK & last_pick_valid & last_pick = p)
       & link_count + in_flight() < LINK_DEPTH;
end;

function ports_empty() : boolean;
begin
  return forall q : port_t do
           !fifo_out[q].valid & !wq_out[q].valid
           & forall b : bank_t do !queue[q][b].valid endforall
         endforall;
end;

function idle() : boolean;
begin
  return ports_empty()
       & !exists p : patch_t do ready[p] endexists
       & !exists s : slot_t do
            exists p : patch_t do releasable(s, p) endexists
          endexists
       & !stage[1].valid & !stage[2].valid & !stage[3].valid
       & link_count = 0
       & !probe_target;
end;

function drained() : boolean;
begin
  return idle()
       & forall s : slot_t do
           forall p : patch_t do !unreleased(s, p) endforall
         endforall;
end;

function fifo_free(q : port_t) : boolean;
begin
  return !took[q]
       & (!fifo_out[q].valid | !queue[q][fifo_out[q].bank].valid);
end;

-- Count the banks that both ports request.
function conflicts() : 0 .. BANKS;
var
  count : 0 .. BANKS;
begin
  count := 0;
  for b : bank_t do
    if PORTS > 1 & forall q : port_t do queue[q][b].valid endforall then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

procedure clear_record(var r : record_t);
begin
  r.valid := false;
  undefine r.tag;
  undefine r.patch;
  undefine r.bank;
  undefine r.late;
end;

procedure clear_stage(var st : stage_t);
begin
  st.valid := false;
  undefine st.patch;
  undefine st.round;
  undefine st.mask;
  undefine st.write_back;
  undefine st.forgotten;
  undefine st.probe;
end;

procedure forget(p : patch_t);
begin
  reference[p].valid := false;
  undefine reference[p].round;
  undefine reference[p].present;
  for i : 1 .. 3 do
    if stage[i].valid & stage[i].patch = p then
      stage[i].forgotten := true;
      if CANCEL_WRITE_BACK then
        stage[i].write_back := false;
      endif;
    endif;
  endfor;
end;

-- Mark every record of a closing slot as late.
procedure age_records(s : slot_t);
begin
  for q : port_t do
    if fifo_out[q].valid & slot_of(fifo_out[q].tag) = s then
      fifo_out[q].late := true;
    endif;
    if wq_out[q].valid & slot_of(wq_out[q].tag) = s then
      wq_out[q].late := true;
    endif;
    for b : bank_t do
      if queue[q][b].valid & slot_of(queue[q][b].tag) = s then
        queue[q][b].late := true;
      endif;
    endfor;
  endfor;
end;

procedure close_slot(s : slot_t);
begin
  for p : patch_t do
    if unreleased(s, p) then
      assert fate[s][p] = PENDING "lost patch was not pending";
      forget(p);
    endif;
    fate[s][p] := UNUSED;
  endfor;
  age_records(s);
  slots[s].open := false;
  undefine slots[s].round;
  undefine slots[s].timed_out;
  undefine slots[s].mask;
  undefine slots[s].released;
end;

procedure open_slot();
var
  s : slot_t;
  was_open : boolean;
begin
  s := slot_of(round_next);
  was_open := slots[s].open;
  if was_open then
    close_slot(s);
  endif;

  for t : slot_t do
    if t != s & slots[t].open then
      if !was_open | rank[t] < rank[s] then
        rank[t] := rank[t] + 1;
      endif;
    endif;
  endfor;
  rank[s] := 0;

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
  round_next := (round_next + 1) % ROUNDS;
end;

-- Compute the registered ready vector from the present slot state.
procedure register_ready();
begin
  for p : patch_t do
    ready[p] := false;
    undefine ready_slot[p];
    for s : slot_t do
      if releasable(s, p) then
        ready[p] := true;
        ready_slot[p] := s;
      endif;
    endfor;
  endfor;
end;

-- Pick at a read slot, checking the syndrome that the next cycle forms.
procedure pick(p : patch_t);
var
  s : slot_t;
  r : round_t;
begin
  s := ready_slot[p];
  assert slots[s].open "pick from a closed slot";
  r := slots[s].round;

  -- check ownership, order and readiness
  assert fate[s][p] = PENDING "released a round that is not pending";
  assert complete(s, p) | slots[s].timed_out
    "released a round that is neither complete nor timed out";
  for t : slot_t do
    assert !(t != s & fate[t][p] = PENDING & rank[t] > rank[s])
      "released a round ahead of an older one";
  endfor;

  -- check that no write-back of this patch is still on its way
  for i : 1 .. 3 do
    assert !(stage[i].valid & stage[i].patch = p & stage[i].write_back)
      "time-difference word read before its write-back";
  endfor;

  -- capture mask and round with the pick
  stage[1].valid := true;
  stage[1].patch := p;
  stage[1].round := r;
  stage[1].mask := slots[s].mask[p];
  stage[1].write_back := true;
  stage[1].forgotten := false;
  stage[1].probe := LATENCY_ONLY & probe_target & probe_slot = s & probe_patch = p;

  slots[s].released[p] := true;
  fate[s][p] := RELEASED;
  undefine slots[s].mask[p];
  if forall t : patch_t do slots[s].released[t] endforall then
    undefine slots[s].timed_out;
  endif;

  last_pick_valid := true;
  last_pick := p;
end;

-- Accept or reject the record that a port drives in a write slot.
procedure write_record(q : port_t);
var
  s : slot_t;
  p : patch_t;
  b : bank_t;
begin
  s := slot_of(wq_out[q].tag);
  p := wq_out[q].patch;
  b := wq_out[q].bank;
  assert phase = WRITE "bank write outside a write slot";
  for other : port_t do
    assert !(other != q & wq_out[other].valid & wq_out[other].bank = b)
      "two ports drive one bank";
  endfor;

  if slots[s].open & slots[s].round = wq_out[q].tag & !slots[s].released[p]
     & !slots[s].mask[p][b] then
    assert !wq_out[q].late "record of an earlier round written";
    slots[s].mask[p][b] := true;
    if LATENCY_ONLY & releasable(s, p) then
      probe_target := true;
      probe_slot := s;
      probe_patch := p;
    endif;
  endif;
end;

-- Grant each bank to one requesting port, each port at most once.
-- Each bit of tie settles one bank that both ports request.
procedure allocate(tie : 0 .. TIES - 1);
var
  taken : array [port_t] of boolean;
  choice : 0 .. TIES - 1;
  first : port_t;
begin
  choice := tie;
  for q : port_t do
    taken[q] := false;
  endfor;
  for b : bank_t do
    grant_valid[b] := false;
    undefine grant_port[b];
    first := 0;
    if PORTS > 1 & forall q : port_t do queue[q][b].valid endforall then
      first := choice % 2;
      choice := choice / 2;
    endif;
    for k : port_t do
      if !grant_valid[b] & !taken[(first + k) % PORTS]
         & queue[(first + k) % PORTS][b].valid then
        grant_valid[b] := true;
        grant_port[b] := (first + k) % PORTS;
        taken[(first + k) % PORTS] := true;
      endif;
    endfor;
  endfor;
end;

-- Shift the tag of a record
procedure shift_record(var r : record_t; shift : round_t);
begin
  if r.valid then
    r.tag := (r.tag + ROUNDS - shift) % ROUNDS;
  endif;
end;

-- Renumber every round so that ROUND_NEXT is 0. Rounds only matter by
-- difference, so this folds each state with its rotations.
procedure normalize();
var
  shift : round_t;
  turn : slot_t;
  old_slots : array [slot_t] of slot_state_t;
  old_fate : array [slot_t] of array [patch_t] of fate_t;
  old_rank : array [slot_t] of rank_t;
begin
  shift := round_next;
  turn := shift % SLOTS;
  old_slots := slots;
  old_fate := fate;
  old_rank := rank;
  for s : slot_t do
    slots[(s + SLOTS - turn) % SLOTS] := old_slots[s];
    fate[(s + SLOTS - turn) % SLOTS] := old_fate[s];
    rank[(s + SLOTS - turn) % SLOTS] := old_rank[s];
  endfor;
  for s : slot_t do
    if slots[s].open then
      slots[s].round := (slots[s].round + ROUNDS - shift) % ROUNDS;
    endif;
  endfor;

  for p : patch_t do
    if ready[p] then
      ready_slot[p] := (ready_slot[p] + SLOTS - turn) % SLOTS;
    endif;
    if reference[p].valid then
      reference[p].round := (reference[p].round + ROUNDS - shift) % ROUNDS;
    endif;
  endfor;
  if probe_target then
    probe_slot := (probe_slot + SLOTS - turn) % SLOTS;
  endif;

  for q : port_t do
    shift_record(fifo_out[q], shift);
    shift_record(wq_out[q], shift);
    for b : bank_t do
      shift_record(queue[q][b], shift);
    endfor;
  endfor;
  for i : 1 .. 3 do
    if stage[i].valid then
      stage[i].round := (stage[i].round + ROUNDS - shift) % ROUNDS;
    endif;
  endfor;
  round_next := 0;
end;

procedure clock(arrival : 0 .. ARRIVALS; chosen : 0 .. PATCHES;
                control : 0 .. CONTROLS - 1; drain : boolean; tie : 0 .. TIES - 1);
var
  q : port_t;
  p : patch_t;
  b : bank_t;
  popped : array [port_t] of record_t;
  full : array [port_t] of array [bank_t] of boolean;
  granted : array [bank_t] of boolean;
  granted_port : array [bank_t] of port_t;
  allocation : boolean;
  picked : boolean;
  tag : round_t;
begin
  allocation := ALLOCATE_ALTERNATE -> phase = WRITE;
  if arrival > 0 then
    tag := slots[((arrival - 1) / PORTS) % SLOTS].round;
  endif;

  -- pick and link
  picked := chosen < PATCHES;
  if !picked & phase = READ then
    last_pick_valid := false;
    undefine last_pick;
  endif;
  if drain then
    link_count := link_count - 1;
  endif;
  if stage[2].valid then
    assert link_count < LINK_DEPTH "link buffer overflow";
    link_count := link_count + 1;
    if stage[2].probe then
      assert probe_age + 1 <= LATENCY_LIMIT "latency above the limit";
      probe_target := false;
      undefine probe_slot;
      undefine probe_patch;
    endif;
  endif;

  -- write back the time-difference word
  if stage[3].valid & stage[3].write_back then
    assert phase = WRITE "time-difference write outside a write slot";
    assert !stage[3].forgotten "write-back revives a forgotten reference";
    reference[stage[3].patch].valid := true;
    reference[stage[3].patch].round := stage[3].round;
    reference[stage[3].patch].present := stage[3].mask;
  endif;
  stage[3] := stage[2];
  stage[2] := stage[1];
  clear_stage(stage[1]);
  if picked then
    pick(chosen);
  endif;

  -- write slot
  for q : port_t do
    if wq_out[q].valid then
      write_record(q);
    endif;
  endfor;

  -- allocate from the request flops, then pop what the last grant chose
  for b : bank_t do
    granted[b] := grant_valid[b];
    undefine granted_port[b];
    if grant_valid[b] then
      granted_port[b] := grant_port[b];
    endif;
  endfor;
  for q : port_t do
    for b : bank_t do
      full[q][b] := queue[q][b].valid;
    endfor;
  endfor;
  if allocation then
    allocate(tie);
  else
    for b : bank_t do
      grant_valid[b] := false;
      undefine grant_port[b];
    endfor;
  endif;

  for q : port_t do
    clear_record(popped[q]);
  endfor;
  for b : bank_t do
    if granted[b] then
      q := granted_port[b];
      assert queue[q][b].valid "grant for an empty bank queue";
      popped[q] := queue[q][b];
      clear_record(queue[q][b]);
    endif;
  endfor;
  wq_out := popped;

  -- push the FIFO output registers, held while the bank queue is full
  for q : port_t do
    if fifo_out[q].valid then
      b := fifo_out[q].bank;
      if !full[q][b] then
        queue[q][b] := fifo_out[q];
        clear_record(fifo_out[q]);
      endif;
    endif;
  endfor;

  -- register the ready vector at the end of a write slot
  if phase = WRITE & !READY_AFTER_STROBE then
    register_ready();
  endif;

  -- strobe, ROUND_NEXT write and timeouts
  if control = STROBE then
    open_slot();
  elsif control >= TIMEOUT_FIRST & control < ROUND_NEXT_WRITE then
    slots[control - TIMEOUT_FIRST].timed_out := true;
  elsif control = ROUND_NEXT_WRITE then
    for t : slot_t do
      if slots[t].open then
        close_slot(t);
      endif;
    endfor;
    for t : patch_t do
      forget(t);
    endfor;
  endif;

  if phase = WRITE & READY_AFTER_STROBE then
    register_ready();
  endif;

  -- new records into the FIFO output registers
  for q : port_t do
    took[q] := false;
  endfor;
  if arrival > 0 then
    q := (arrival - 1) % PORTS;
    p := ((arrival - 1) / (PORTS * SLOTS)) % PATCHES;
    b := ((arrival - 1) / (PORTS * SLOTS * PATCHES)) % BANKS;
    if PORT_PATH then
      fifo_out[q].valid := true;
      fifo_out[q].tag := tag;
      fifo_out[q].patch := p;
      fifo_out[q].bank := b;
      fifo_out[q].late := !(slots[tag % SLOTS].open & slots[tag % SLOTS].round = tag);
      took[q] := true;
    else
      wq_out[q].valid := true;
      wq_out[q].tag := tag;
      wq_out[q].patch := p;
      wq_out[q].bank := b;
      wq_out[q].late := !(slots[tag % SLOTS].open & slots[tag % SLOTS].round = tag);
    endif;
    if LATENCY_ONLY then
      probe_age := 0;
    endif;
  elsif LATENCY_ONLY & probe_age < 15 then
    probe_age := probe_age + 1;
  endif;

  if phase = WRITE then
    phase := READ;
  else
    phase := WRITE;
  endif;
  normalize();
end;

function arrival_legal(arrival : 0 .. ARRIVALS) : boolean;
var
  q : port_t;
  s : slot_t;
  p : patch_t;
  b : bank_t;
begin
  if arrival = 0 then
    return true;
  endif;
  q := (arrival - 1) % PORTS;
  s := ((arrival - 1) / PORTS) % SLOTS;
  p := ((arrival - 1) / (PORTS * SLOTS)) % PATCHES;
  b := ((arrival - 1) / (PORTS * SLOTS * PATCHES)) % BANKS;
  return !quiet
       & (PORT_PATH -> fifo_free(q))
       & (!PORT_PATH -> phase = READ)
       & (!LATENCY_ONLY | idle())
       & slots[s].open
       & (ROUND_CONTROL -> unreleased(s, p) & !slots[s].mask[p][b]);
end;

function control_legal(control : 0 .. CONTROLS - 1) : boolean;
begin
  if control = 0 then
    return true;
  elsif control = STROBE then
    return !quiet & (!LATENCY_ONLY | idle())
         & (ROUND_CONTROL | !exists s : slot_t do slots[s].open endexists);
  elsif control < ROUND_NEXT_WRITE then
    return ROUND_CONTROL & !LATENCY_ONLY & slots[control - TIMEOUT_FIRST].open
         & !isundefined(slots[control - TIMEOUT_FIRST].timed_out)
         & !slots[control - TIMEOUT_FIRST].timed_out;
  else
    return ROUND_CONTROL & !quiet & !LATENCY_ONLY;
  endif;
end;

function pick_legal(chosen : 0 .. PATCHES) : boolean;
begin
  if chosen < PATCHES then
    return eligible(chosen);
  else
    return !exists p : patch_t do eligible(p) endexists;
  endif;
end;

function tie_legal(tie : 0 .. TIES - 1) : boolean;
begin
  if ALLOCATE_ALTERNATE & phase = READ then
    return tie = 0;
  else
    return tie < (1 << conflicts());
  endif;
end;

startstate "reset"
begin
  for q : port_t do
    clear_record(fifo_out[q]);
    clear_record(wq_out[q]);
    took[q] := false;
    for b : bank_t do
      clear_record(queue[q][b]);
    endfor;
  endfor;
  phase := WRITE;
  for b : bank_t do
    grant_valid[b] := false;
    undefine grant_port[b];
  endfor;

  round_next := 0;
  for s : slot_t do
    slots[s].open := false;
    undefine slots[s].round;
    undefine slots[s].timed_out;
    undefine slots[s].mask;
    undefine slots[s].released;
    for p : patch_t do
      fate[s][p] := UNUSED;
    endfor;
    rank[s] := 0;
  endfor;
  for p : patch_t do
    ready[p] := false;
    undefine ready_slot[p];
    reference[p].valid := false;
    undefine reference[p].round;
    undefine reference[p].present;
  endfor;

  last_pick_valid := false;
  undefine last_pick;
  for i : 1 .. 3 do
    clear_stage(stage[i]);
  endfor;
  link_count := 0;
  quiet := false;
  probe_age := 15;
  probe_target := false;
  undefine probe_slot;
  undefine probe_patch;
end;

-- One core_clk cycle
ruleset arrival : 0 .. ARRIVALS; chosen : 0 .. PATCHES;
        control : 0 .. CONTROLS - 1; drain : boolean; tie : 0 .. TIES - 1 do
  rule "cycle"
    (drain -> link_count > 0)
    & (LATENCY_ONLY & link_count > 0 -> drain)
    & tie_legal(tie)
    & control_legal(control)
    & pick_legal(chosen)
    & arrival_legal(arrival)
  ==>
  begin
    clock(arrival, chosen, control, drain, tie);
  end;
end;

-- Environment stops sending records, strobes and register writes
rule "quiet"
  !quiet & !LATENCY_ONLY
==>
begin
  quiet := true;
end;

assume "no record outlives its tag"
  forall q : port_t do
    (fifo_out[q].valid & fifo_out[q].late
       -> !(slots[slot_of(fifo_out[q].tag)].open
            & slots[slot_of(fifo_out[q].tag)].round = fifo_out[q].tag))
    & (wq_out[q].valid & wq_out[q].late
       -> !(slots[slot_of(wq_out[q].tag)].open
            & slots[slot_of(wq_out[q].tag)].round = wq_out[q].tag))
    & forall b : bank_t do
        queue[q][b].valid & queue[q][b].late
          -> !(slots[slot_of(queue[q][b].tag)].open
               & slots[slot_of(queue[q][b].tag)].round = queue[q][b].tag)
      endforall
  endforall;

invariant "each patch round pending only while its slot is open"
  forall s : slot_t do
    forall p : patch_t do
      (fate[s][p] = PENDING) = unreleased(s, p)
    endforall
  endforall;

liveness "every pending patch round drains once the environment stops"
  LATENCY_ONLY
  | (quiet & (ROUND_CONTROL -> drained()) & (!ROUND_CONTROL -> ports_empty()));

cover "latency of 7 cycles"
  !LATENCY_ONLY | (stage[2].valid & stage[2].probe & probe_age + 1 = 7);

cover "latency of 8 cycles"
  !LATENCY_ONLY | (stage[2].valid & stage[2].probe & probe_age + 1 = 8);
