const
  QP_COUNT: 2;
  SLOT_COUNT: 2;
  PSN_SPACE: 2;
  QUEUE_DEPTH: 4;
  -- 1 lets a queue-pair flush into any cycle (make runs it at queue depth 2)
  FLUSH_ALLOWED: 0;

type
  qp_t: scalarset(QP_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  slot_count_t: 0..SLOT_COUNT;
  psn_t: 0..PSN_SPACE-1;
  opcode_t: enum { FIRST, MIDDLE, LAST, ONLY };

  -- abstract matcher, decides each response at once
  abstract_slot_t: record
    live: boolean;
    first: psn_t;
  end;

  abstract_qp_t: record
    expected: psn_t;
    in_read: boolean;
    head: slot_t;
    count: slot_count_t;
    slots: array[slot_t] of abstract_slot_t;
  end;

  decision_t: record
    accept: boolean;
    slot: slot_t;
    index: psn_t;
    flagged: psn_t;
  end;

  -- matcher flops
  qp_flops_t: record
    expected: psn_t;
    in_read: boolean;
    head: slot_t;
    count: slot_count_t;
  end;

  -- stale marks a read-tracking word whose read has retired
  tracking_word_t: record
    stale: boolean;
    first: psn_t;
  end;

  -- dead marks a descriptor whose queue pair was flushed while it was queued
  install_entry_t: record
    qpn: qp_t;
    slot: slot_t;
    first: psn_t;
    dead: boolean;
  end;

  lookup_register_t: record
    valid: boolean;
    qpn: qp_t;
    psn: psn_t;
    opcode: opcode_t;
    expected: psn_t;
    in_read: boolean;
    head: slot_t;
    count: slot_count_t;
    bypass: boolean;
    bypass_first: psn_t;
    bypass_dead: boolean;
    reference: decision_t;
  end;

var
  flops: array[qp_t] of qp_flops_t;
  tracking: array[qp_t] of array[slot_t] of tracking_word_t;
  tracking_out: tracking_word_t;
  queue: array[0..QUEUE_DEPTH-1] of install_entry_t;
  queue_count: 0..QUEUE_DEPTH;
  stage2: lookup_register_t;
  input_busy: boolean;
  flush_repeat: boolean;
  flush_repeat_qpn: qp_t;
  reference: array[qp_t] of abstract_qp_t;
  forwarded: boolean;

function psn_add(a: psn_t; b: psn_t): psn_t;
begin
  return (a + b) % PSN_SPACE;
end;

function psn_distance(a: psn_t; b: psn_t): psn_t;
begin
  return (b + PSN_SPACE - a) % PSN_SPACE;
end;

function starts_read(opcode: opcode_t): boolean;
begin
  return opcode = FIRST | opcode = ONLY;
end;

function ends_read(opcode: opcode_t): boolean;
begin
  return opcode = LAST | opcode = ONLY;
end;

-- psn values of a qp are kept relative to its expected psn, so states that differ only
-- by a psn offset are stored once
function psn_rebase(x: psn_t; base: psn_t): psn_t;
begin
  return (x + PSN_SPACE - base) % PSN_SPACE;
end;

procedure rebase_qp(q: qp_t);
var base: psn_t;
begin
  base := flops[q].expected;
  flops[q].expected := 0;
  alias r: reference[q] do
    r.expected := psn_rebase(r.expected, base);
    for s: slot_t do
      if r.slots[s].live then r.slots[s].first := psn_rebase(r.slots[s].first, base); end;
    end;
  end;
  for s: slot_t do
    if !tracking[q][s].stale then tracking[q][s].first := psn_rebase(tracking[q][s].first, base); end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count then
      if queue[i].qpn = q then queue[i].first := psn_rebase(queue[i].first, base); end;
    end;
  end;
  if stage2.valid then
    if stage2.qpn = q then
      stage2.psn := psn_rebase(stage2.psn, base);
      stage2.expected := psn_rebase(stage2.expected, base);
      if stage2.bypass then
        stage2.bypass_first := psn_rebase(stage2.bypass_first, base);
      elsif !tracking_out.stale then
        tracking_out.first := psn_rebase(tracking_out.first, base);
      end;
      if !stage2.reference.accept then
        stage2.reference.flagged := psn_rebase(stage2.reference.flagged, base);
      end;
    end;
  end;
end;

-- abstract matcher: whole decision and update in one step
procedure reference_decide(q: qp_t; p: psn_t; opcode: opcode_t; var d: decision_t);
begin
  alias r: reference[q] do
    if r.in_read | r.count = 0 then
      d.flagged := r.expected;
    else
      d.flagged := r.slots[r.head].first;
    end;
    if r.count = 0 then
      d.accept := false;
    elsif r.in_read then
      d.accept := p = r.expected;
    else
      d.accept := starts_read(opcode) & p = r.slots[r.head].first;
    end;
    if d.accept then
      d.slot := r.head;
      d.index := psn_distance(r.slots[r.head].first, p);
      r.expected := psn_add(p, 1);
      if ends_read(opcode) then
        undefine r.slots[r.head];
        r.slots[r.head].live := false;
        r.head := (r.head + 1) % SLOT_COUNT;
        r.count := r.count - 1;
        r.in_read := false;
      else
        r.in_read := true;
      end;
    else
      undefine d.slot;
      undefine d.index;
    end;
  end;
end;

startstate "reset"
begin
  for q: qp_t do
    flops[q].expected := 0;
    flops[q].in_read := false;
    flops[q].head := 0;
    flops[q].count := 0;
    for s: slot_t do
      tracking[q][s].stale := true;
      tracking[q][s].first := 0;
    end;
    reference[q].expected := 0;
    reference[q].in_read := false;
    reference[q].head := 0;
    reference[q].count := 0;
    for s: slot_t do
      undefine reference[q].slots[s];
      reference[q].slots[s].live := false;
    end;
  end;
  tracking_out.stale := true;
  tracking_out.first := 0;
  undefine queue;
  queue_count := 0;
  undefine stage2;
  stage2.valid := false;
  input_busy := false;
  flush_repeat := false;
  undefine flush_repeat_qpn;
  forwarded := false;
end;

-- one core cycle, with the beat in the input register and the offered descriptor as
-- arguments. the pipeline never stalls, so back-pressure shows only as idle input.
-- a first beat is always followed by a cycle without one (its second beat, or the
-- bubble after a one-beat response). a registered flush clears its qp in two
-- successive cycles, the first of them chosen freely.
ruleset send: boolean; new_qpn: qp_t; new_psn: psn_t; opcode: opcode_t;
        offer: boolean; offer_qpn: qp_t; offer_first: psn_t; flush: boolean; flush_qpn: qp_t do
  rule "cycle"
    (!send -> (new_psn = 0 & opcode = FIRST))
    & (send -> !input_busy)
    & (!offer -> offer_first = 0)
    & (flush -> (FLUSH_ALLOWED = 1 & !flush_repeat))
    & ((flush & !send) -> new_qpn = flush_qpn)
    & (!flush -> flush_qpn = new_qpn)
  ==>
  var accept: boolean; head_first: psn_t; head_stale: boolean; index: psn_t; flagged: psn_t;
      next_flops: array[qp_t] of qp_flops_t; match: boolean; flushing: boolean; flushing_qpn: qp_t;
      next_stage2: lookup_register_t; next_out: tracking_word_t;
  begin
    next_flops := flops;
    flushing := flush | flush_repeat;
    if flush_repeat then flushing_qpn := flush_repeat_qpn; else flushing_qpn := flush_qpn; end;
    next_out.stale := true;
    next_out.first := 0;
    forwarded := false;

    -- compare, accept or drop
    accept := false;
    if stage2.valid then
      alias r: stage2 do
        if r.bypass then
          head_first := r.bypass_first;
          head_stale := r.bypass_dead;
        else
          head_first := tracking_out.first;
          head_stale := tracking_out.stale;
        end;
        if r.in_read | r.count = 0 then flagged := r.expected; else flagged := head_first; end;
        if r.count = 0 then
          accept := false;
        elsif r.in_read then
          accept := r.psn = r.expected;
        else
          accept := starts_read(r.opcode) & r.psn = head_first;
        end;

        assert accept = r.reference.accept "accept or drop differs from the atomic matcher";
        if !accept then
          assert flagged = r.reference.flagged "oos expected psn differs from the atomic matcher";
        else
          index := psn_distance(head_first, r.psn);
          assert !head_stale "lookup read a retired read-tracking word";
          assert r.head = r.reference.slot & index = r.reference.index "offset index differs from the atomic matcher";
          -- the second clear of a flush overrides the update of the flushed qp
          alias n: next_flops[r.qpn] do
            n.expected := psn_add(r.psn, 1);
            if !(flushing & flushing_qpn = r.qpn) then
              if ends_read(r.opcode) then
                n.head := (r.head + 1) % SLOT_COUNT;
                n.count := n.count - 1;
                n.in_read := false;
                tracking[r.qpn][r.head].stale := true;
                tracking[r.qpn][r.head].first := 0;
              else
                n.in_read := true;
              end;
            end;
          end;
        end;
      end;
    end;

    -- expected psn mux, head lookup, install queue bypass
    undefine next_stage2;
    next_stage2.valid := send;
    if send then
      alias f: flops[new_qpn]; n: next_stage2 do
        n.qpn := new_qpn;
        n.psn := new_psn;
        n.opcode := opcode;
        n.expected := f.expected;
        if stage2.valid then
          if stage2.qpn = new_qpn & accept then
            n.expected := psn_add(stage2.psn, 1);
            forwarded := true;
          end;
        end;
        n.in_read := f.in_read;
        n.head := f.head;
        n.count := f.count;

        -- the youngest queued entry for the slot wins
        n.bypass := false;
        for i: 0..QUEUE_DEPTH-1 do
          if i < queue_count then
            match := queue[i].qpn = new_qpn & queue[i].slot = f.head;
            if match then
              n.bypass := true;
              n.bypass_first := queue[i].first;
              n.bypass_dead := queue[i].dead;
            end;
          end;
        end;
        if !n.bypass then
          next_out := tracking[new_qpn][f.head];
        end;

        reference_decide(new_qpn, new_psn, opcode, n.reference);
      end;
    end;

    -- install in a free cycle
    if !send & queue_count > 0 then
      alias e: queue[0] do
        if e.dead then
          tracking[e.qpn][e.slot].stale := true;
          tracking[e.qpn][e.slot].first := 0;
        else
          tracking[e.qpn][e.slot].stale := false;
          tracking[e.qpn][e.slot].first := e.first;
        end;
      end;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < queue_count then queue[i] := queue[i + 1]; end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    end;

    -- read descriptor, taken from the input register when there is room
    if offer & queue_count < QUEUE_DEPTH & flops[offer_qpn].count < SLOT_COUNT then
      alias q: offer_qpn; r: reference[offer_qpn] do
        assert r.count < SLOT_COUNT "read descriptor accepted on a full qp";
        assert (flops[q].head + flops[q].count) % SLOT_COUNT = (r.head + r.count) % SLOT_COUNT
          "descriptor slot differs from the atomic matcher";
        assert !r.slots[(r.head + r.count) % SLOT_COUNT].live "read descriptor installed over a live read";
        r.slots[(r.head + r.count) % SLOT_COUNT].live := true;
        r.slots[(r.head + r.count) % SLOT_COUNT].first := offer_first;
        r.count := r.count + 1;

        queue[queue_count].qpn := q;
        queue[queue_count].slot := (flops[q].head + flops[q].count) % SLOT_COUNT;
        queue[queue_count].first := offer_first;
        queue[queue_count].dead := false;
        queue_count := queue_count + 1;
        next_flops[q].count := next_flops[q].count + 1;
      end;
    end;

    -- queue-pair flush, after every other update of the cycle
    if flushing then
      next_flops[flushing_qpn].in_read := false;
      next_flops[flushing_qpn].head := 0;
      next_flops[flushing_qpn].count := 0;
      alias r: reference[flushing_qpn] do
        r.in_read := false;
        r.head := 0;
        r.count := 0;
        for s: slot_t do
          undefine r.slots[s];
          r.slots[s].live := false;
        end;
      end;
      for s: slot_t do
        tracking[flushing_qpn][s].stale := true;
        tracking[flushing_qpn][s].first := 0;
      end;
      for i: 0..QUEUE_DEPTH-1 do
        if i < queue_count then
          if queue[i].qpn = flushing_qpn then queue[i].dead := true; end;
        end;
      end;
    end;
    flush_repeat := flush;
    if flush then flush_repeat_qpn := flush_qpn; else undefine flush_repeat_qpn; end;

    flops := next_flops;
    stage2 := next_stage2;
    input_busy := send;
    tracking_out := next_out;
    for q: qp_t do
      if flops[q].expected != 0 then rebase_qp(q); end;
    end;
  end;
end;

-- nothing in flight means the flops agree with the atomic matcher
invariant "flops match the atomic matcher when idle"
  forall q: qp_t do
    !stage2.valid ->
      (flops[q].expected = reference[q].expected & flops[q].in_read = reference[q].in_read
       & flops[q].head = reference[q].head & flops[q].count = reference[q].count)
  end;

liveness "pipeline drains"
  !stage2.valid & queue_count = 0;

-- first beats are two cycles apart, so the update lands before the next lookup
invariant "expected psn forward never selected" !forwarded;
