const
  QP_COUNT: 2;
  SLOT_COUNT: 2;
  TAG_COUNT: 2;
  PSN_SPACE: 16;
  PEER_PSN_SPACE: 16;
  UNIT_COUNT: 2;
  TRANSPORT_READS: 3;
  WIRE_DEPTH: 1;
  WRITE_DEPTH: 1;

type
  qp_t: scalarset(QP_COUNT);
  tag_t: scalarset(TAG_COUNT);
  slot_t: 0..SLOT_COUNT-1;
  slot_count_t: 0..SLOT_COUNT;
  psn_t: 0..PSN_SPACE-1;
  peer_psn_t: 0..PEER_PSN_SPACE-1;
  unit_t: 0..UNIT_COUNT-1;
  unit_count_t: 0..UNIT_COUNT;
  packets_t: 1..UNIT_COUNT;
  read_index_t: 0..TRANSPORT_READS-1;
  read_count_t: 0..TRANSPORT_READS;
  opcode_t: enum { FIRST, MIDDLE, LAST, ONLY };
  syndrome_t: enum { ACK, RNR_NAK, SEQ_NAK, FATAL_NAK };
  shape_t: enum { ONE_READ_TWO_PACKETS, TWO_READS };

  transport_read_t: record
    first: psn_t;
    packets: packets_t;
    tag: tag_t;
    offset: unit_t;
    last: boolean;
    last_sent: boolean;
  end;

  packet_t: record
    psn: psn_t;
    opcode: opcode_t;
    tag: tag_t;
    unit: unit_t;
  end;

  transport_t: record
    reads: array[read_index_t] of transport_read_t;
    count: read_count_t;
    send_read: read_count_t;
    send_index: unit_t;
    send_start: unit_t;
    next_psn: psn_t;
    retry_valid: boolean;
    retry_psn: psn_t;
    wire: array[0..WIRE_DEPTH-1] of packet_t;
    wire_count: 0..WIRE_DEPTH;
  end;

  read_descriptor_t: record
    full: boolean;
    qpn: qp_t;
    first: psn_t;
    tag: tag_t;
    offset: unit_t;
    last: boolean;
  end;

  read_slot_t: record
    valid: boolean;
    first: psn_t;
    tag: tag_t;
    offset: unit_t;
    last: boolean;
  end;

  qp_state_t: record
    expected: psn_t;
    in_read: boolean;
    count: slot_count_t;
    slots: array[slot_t] of read_slot_t;
  end;

  write_t: record
    tag: tag_t;
    cmd_last: boolean;
  end;

  pending_t: record
    tag: tag_t;
    psn: peer_psn_t;
  end;

  command_flags_t: record
    valid: boolean;
    local_done: boolean;
    peer_acked: boolean;
    queued: boolean;
    failed: boolean;
  end;

  command_t: record
    active: boolean;
    qpn: qp_t;
    shape: shape_t;
    reads_issued: 0..2;
    written: array[unit_t] of boolean;
  end;

var
  transport: array[qp_t] of transport_t;
  rdd: read_descriptor_t;
  matcher: array[qp_t] of qp_state_t;
  writes: array[0..WRITE_DEPTH-1] of write_t;
  write_count: 0..WRITE_DEPTH;
  mirror_psn: peer_psn_t;
  peer_acked: peer_psn_t;
  pending: array[0..TAG_COUNT-1] of pending_t;
  pending_count: 0..TAG_COUNT;
  flags: array[tag_t] of command_flags_t;
  cqe_queue: array[0..TAG_COUNT-1] of tag_t;
  cqe_count: 0..TAG_COUNT;
  commands: array[tag_t] of command_t;

-- psn arithmetic
function psn_add(a: psn_t; b: 0..PSN_SPACE): psn_t;
begin
  return (a + b) % PSN_SPACE;
end;

function psn_distance(a: psn_t; b: psn_t): psn_t;
begin
  return (b + PSN_SPACE - a) % PSN_SPACE;
end;

function psn_at_or_before(a: psn_t; b: psn_t): boolean;
begin
  return psn_distance(a, b) < PSN_SPACE / 2;
end;

function peer_distance(a: peer_psn_t; b: peer_psn_t): peer_psn_t;
begin
  return (b + PEER_PSN_SPACE - a) % PEER_PSN_SPACE;
end;

function peer_at_or_before(a: peer_psn_t; b: peer_psn_t): boolean;
begin
  return peer_distance(a, b) < PEER_PSN_SPACE / 2;
end;

function peer_before(a: peer_psn_t; b: peer_psn_t): boolean;
begin
  return a != b & peer_at_or_before(a, b);
end;

-- command shapes
function shape_reads(shape: shape_t): packets_t;
begin
  if shape = TWO_READS then return 2; end;
  return 1;
end;

function shape_read_packets(shape: shape_t): packets_t;
begin
  if shape = ONE_READ_TWO_PACKETS then return 2; end;
  return 1;
end;

-- psn values are kept relative to the qp's expected psn and to the peer's acked psn,
-- so states that differ only by a psn offset are stored once
function psn_rebase(x: psn_t; base: psn_t): psn_t;
begin
  return (x + PSN_SPACE - base) % PSN_SPACE;
end;

procedure rebase_qp(q: qp_t);
var base: psn_t;
begin
  base := matcher[q].expected;
  alias tr: transport[q]; m: matcher[q] do
    for i: read_index_t do
      if i < tr.count then tr.reads[i].first := psn_rebase(tr.reads[i].first, base); end;
    end;
    for i: 0..WIRE_DEPTH-1 do
      if i < tr.wire_count then tr.wire[i].psn := psn_rebase(tr.wire[i].psn, base); end;
    end;
    tr.next_psn := psn_rebase(tr.next_psn, base);
    if tr.retry_valid then tr.retry_psn := psn_rebase(tr.retry_psn, base); end;
    for s: slot_t do
      if m.slots[s].valid then m.slots[s].first := psn_rebase(m.slots[s].first, base); end;
    end;
    m.expected := 0;
  end;
  if rdd.full then
    if rdd.qpn = q then rdd.first := psn_rebase(rdd.first, base); end;
  end;
end;

procedure rebase_peer();
begin
  for i: 0..TAG_COUNT-1 do
    if i < pending_count then
      pending[i].psn := peer_distance(peer_acked, pending[i].psn);
    end;
  end;
  mirror_psn := peer_distance(peer_acked, mirror_psn);
  peer_acked := 0;
end;

-- transport
function transport_outstanding(q: qp_t): read_count_t;
var n: read_count_t;
begin
  n := 0;
  for i: read_index_t do
    if i < transport[q].count then
      if !transport[q].reads[i].last_sent then n := n + 1; end;
    end;
  end;
  return n;
end;

function send_opcode(q: qp_t): opcode_t;
var final: boolean;
begin
  alias t: transport[q] do
    final := t.send_index = t.reads[t.send_read].packets - 1;
    if t.send_index = t.send_start then
      if final then return ONLY; else return FIRST; end;
    end;
    if final then return LAST; else return MIDDLE; end;
  end;
end;

procedure advance_sender(q: qp_t; sent: boolean);
begin
  alias t: transport[q] do
    if t.send_index = t.reads[t.send_read].packets - 1 then
      if sent then t.reads[t.send_read].last_sent := true; end;
      t.send_read := t.send_read + 1;
      t.send_index := 0;
      t.send_start := 0;
    else
      t.send_index := t.send_index + 1;
    end;
  end;
end;

-- a retry restarts in the first read whose last psn is not yet passed
procedure resume_at(q: qp_t; p: psn_t);
var found: boolean; last_psn: psn_t;
begin
  alias t: transport[q] do
    found := false;
    t.send_read := t.count;
    t.send_index := 0;
    t.send_start := 0;
    for i: read_index_t do
      if !found & i < t.count then
        last_psn := psn_add(t.reads[i].first, t.reads[i].packets - 1);
        if psn_at_or_before(p, last_psn) then
          found := true;
          t.send_read := i;
          if psn_at_or_before(t.reads[i].first, p) then
            t.send_index := psn_distance(t.reads[i].first, p);
            t.send_start := t.send_index;
          end;
        end;
      end;
    end;
  end;
end;

procedure retire_transport_read(q: qp_t);
begin
  alias t: transport[q] do
    for i: read_index_t do
      if i + 1 < t.count then t.reads[i] := t.reads[i + 1]; end;
    end;
    undefine t.reads[t.count - 1];
    t.count := t.count - 1;
    if t.send_read = 0 then
      t.send_index := 0;
      t.send_start := 0;
    else
      t.send_read := t.send_read - 1;
    end;
  end;
end;

function read_accepted(q: qp_t): unit_count_t;
var n: unit_count_t;
begin
  n := 0;
  alias r: transport[q].reads[0] do
    for u: unit_t do
      if u >= r.offset & u < r.offset + r.packets then
        if commands[r.tag].written[u] then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

-- oos_expected
function flagged_expected(q: qp_t): psn_t;
begin
  alias m: matcher[q] do
    if m.in_read | m.count = 0 then
      return m.expected;
    end;
    return m.slots[0].first;
  end;
end;

-- completion poster, with every flag update of one step merged first
procedure settle_completions();
begin
  for t: tag_t do
    alias f: flags[t] do
      if f.valid then
        if f.local_done & f.peer_acked & !f.queued then
          assert cqe_count < TAG_COUNT "cqe queue overflow";
          cqe_queue[cqe_count] := t;
          cqe_count := cqe_count + 1;
          f.queued := true;
        end;
      end;
    end;
  end;
end;

procedure write_response();
var w: write_t;
begin
  w := writes[0];
  for i: 0..WRITE_DEPTH-1 do
    if i + 1 < write_count then writes[i] := writes[i + 1]; end;
  end;
  undefine writes[write_count - 1];
  write_count := write_count - 1;

  alias f: flags[w.tag] do
    if !f.valid then
      error "write response for a command that is not in flight";
    end;
    if w.cmd_last then
      if f.local_done then
        error "second final write response";
      end;
      f.local_done := true;
    end;
  end;
end;

procedure retire_pending(failed: boolean);
var t: tag_t;
begin
  t := pending[0].tag;
  assert peer_before(pending[0].psn, peer_acked) "pending entry retired before the peer acknowledged it";
  for i: 0..TAG_COUNT-1 do
    if i + 1 < pending_count then pending[i] := pending[i + 1]; end;
  end;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;

  alias f: flags[t] do
    if !f.valid | f.peer_acked then
      error "peer ack for a command that does not wait for one";
    end;
    f.peer_acked := true;
    f.failed := failed;
  end;
end;

-- ack tracker
procedure take_ack(syndrome: syndrome_t; p: peer_psn_t);
var done: boolean;
begin
  done := false;
  while !done do
    if pending_count = 0 then
      done := true;
    elsif syndrome = ACK | syndrome = FATAL_NAK then
      if peer_at_or_before(pending[0].psn, p) then
        retire_pending(syndrome = FATAL_NAK);
      else
        done := true;
      end;
    elsif syndrome = SEQ_NAK then
      if peer_before(pending[0].psn, p) then
        retire_pending(false);
      else
        done := true;
      end;
    else
      done := true;
    end;
  end;
end;

startstate "idle"
begin
  for q: qp_t do
    undefine transport[q];
    transport[q].count := 0;
    transport[q].send_read := 0;
    transport[q].send_index := 0;
    transport[q].send_start := 0;
    transport[q].next_psn := 0;
    transport[q].retry_valid := false;
    transport[q].wire_count := 0;
    undefine matcher[q];
    matcher[q].expected := 0;
    matcher[q].in_read := false;
    matcher[q].count := 0;
    for s: slot_t do
      matcher[q].slots[s].valid := false;
    end;
  end;
  undefine rdd;
  rdd.full := false;
  undefine writes;
  write_count := 0;
  mirror_psn := 0;
  peer_acked := 0;
  undefine pending;
  pending_count := 0;
  undefine cqe_queue;
  cqe_count := 0;
  for t: tag_t do
    undefine flags[t];
    flags[t].valid := false;
    undefine commands[t];
    commands[t].active := false;
  end;
end;

-- command descriptor
ruleset t: tag_t; q: qp_t; shape: shape_t do
  rule "command"
    !commands[t].active
  ==>
  begin
    assert !flags[t].valid "tag reused while valid";
    alias f: flags[t] do
      f.valid := true;
      f.local_done := false;
      f.peer_acked := false;
      f.queued := false;
      f.failed := false;
    end;
    alias c: commands[t] do
      c.active := true;
      c.qpn := q;
      c.shape := shape;
      c.reads_issued := 0;
      for u: unit_t do
        c.written[u] := false;
      end;
    end;
  end;
end;

-- read descriptor and read request, never ahead of the command descriptor. other
-- requests on the qp can take a psn ahead of a command's first read.
ruleset t: tag_t; gap: 0..1 do
  rule "read descriptor"
    commands[t].active & !rdd.full & (gap = 1 -> commands[t].reads_issued = 0)
  ==>
  var packets: packets_t; first: psn_t; offset: unit_t; last: boolean;
  begin
    alias c: commands[t] do
      if c.reads_issued < shape_reads(c.shape)
        & transport[c.qpn].count < TRANSPORT_READS
        & transport_outstanding(c.qpn) < SLOT_COUNT then
        alias tr: transport[c.qpn] do
          packets := shape_read_packets(c.shape);
          offset := c.reads_issued;
          last := c.reads_issued = shape_reads(c.shape) - 1;
          first := psn_add(tr.next_psn, gap);
          tr.next_psn := psn_add(first, packets);

          alias r: tr.reads[tr.count] do
            r.first := first;
            r.packets := packets;
            r.tag := t;
            r.offset := offset;
            r.last := last;
            r.last_sent := false;
          end;
          tr.count := tr.count + 1;

          rdd.full := true;
          rdd.qpn := c.qpn;
          rdd.first := first;
          rdd.tag := t;
          rdd.offset := offset;
          rdd.last := last;
          c.reads_issued := c.reads_issued + 1;
        end;
      end;
    end;
  end;
end;

-- transport
ruleset q: qp_t; lost: boolean do
  rule "send response"
    transport[q].send_read < transport[q].count & transport[q].wire_count < WIRE_DEPTH
  ==>
  begin
    alias tr: transport[q] do
      if !lost then
        alias p: tr.wire[tr.wire_count]; r: tr.reads[tr.send_read] do
          p.psn := psn_add(r.first, tr.send_index);
          p.opcode := send_opcode(q);
          p.tag := r.tag;
          p.unit := r.offset + tr.send_index;
        end;
        tr.wire_count := tr.wire_count + 1;
      end;
      advance_sender(q, !lost);
    end;
  end;
end;

ruleset q: qp_t do
  rule "retry on oos"
    transport[q].retry_valid
  ==>
  begin
    resume_at(q, transport[q].retry_psn);
    transport[q].retry_valid := false;
    undefine transport[q].retry_psn;
  end;

  rule "retry on timeout"
    !transport[q].retry_valid & transport[q].wire_count = 0
    & transport[q].send_read = transport[q].count & transport[q].count > 0
  ==>
  begin
    resume_at(q, flagged_expected(q));
  end;
end;

-- matcher
rule "accept read descriptor"
  rdd.full
==>
begin
  alias m: matcher[rdd.qpn] do
    if m.count < SLOT_COUNT then
      alias s: m.slots[m.count] do
        assert !s.valid "read descriptor installed over a live read";
        s.valid := true;
        s.first := rdd.first;
        s.tag := rdd.tag;
        s.offset := rdd.offset;
        s.last := rdd.last;
      end;
      m.count := m.count + 1;
      undefine rdd;
      rdd.full := false;
    end;
  end;
end;

ruleset q: qp_t do
  rule "response"
    transport[q].wire_count > 0 & write_count < WRITE_DEPTH
  ==>
  var p: packet_t; accept: boolean; index: psn_t; unit: 0..PSN_SPACE*2; cmd_last: boolean;
    accepted: unit_count_t;
  begin
    alias tr: transport[q]; m: matcher[q] do
      p := tr.wire[0];
      for i: 0..WIRE_DEPTH-1 do
        if i + 1 < tr.wire_count then tr.wire[i] := tr.wire[i + 1]; end;
      end;
      undefine tr.wire[tr.wire_count - 1];
      tr.wire_count := tr.wire_count - 1;

      -- accept rule
      if m.count = 0 then
        accept := false;
      elsif !m.in_read then
        accept := (p.opcode = FIRST | p.opcode = ONLY) & p.psn = m.slots[0].first;
      else
        accept := p.psn = m.expected;
      end;

      if !accept then
        tr.retry_valid := true;
        tr.retry_psn := flagged_expected(q);
      else
        alias s: m.slots[0]; r: tr.reads[0] do
          index := psn_distance(s.first, p.psn);
          unit := s.offset + index;
          cmd_last := s.last & (p.opcode = LAST | p.opcode = ONLY);

          -- in order, right command, right offset, once
          assert tr.count > 0 "packet accepted with no read issued";
          accepted := read_accepted(q);
          assert r.tag = p.tag & r.offset + accepted = p.unit "packet accepted out of order";
          assert s.tag = p.tag & unit = p.unit "packet placed at the wrong offset";
          assert !commands[p.tag].written[p.unit] "offset written twice";
          assert cmd_last = (r.last & accepted = r.packets - 1) "last-of-command on the wrong packet";
          commands[p.tag].written[p.unit] := true;

          -- placement
          writes[write_count].tag := p.tag;
          writes[write_count].cmd_last := cmd_last;
          write_count := write_count + 1;

          -- mirror transmitter
          if cmd_last then
            pending[pending_count].tag := p.tag;
            pending[pending_count].psn := mirror_psn;
            pending_count := pending_count + 1;
          end;
          mirror_psn := (mirror_psn + 1) % PEER_PSN_SPACE;

          m.expected := psn_add(p.psn, 1);
          if p.opcode = LAST | p.opcode = ONLY then
            assert accepted + 1 = r.packets "read retired before its last packet";
            m.slots[0] := m.slots[1];
            undefine m.slots[1];
            m.slots[1].valid := false;
            m.count := m.count - 1;
            m.in_read := false;
            retire_transport_read(q);
          else
            m.in_read := true;
          end;
        end;
        rebase_qp(q);
      end;
    end;
  end;
end;

-- peer acks and write responses, alone or in the same step
ruleset syndrome: syndrome_t; step: 0..TAG_COUNT * UNIT_COUNT; do_write: boolean do
  rule "peer ack"
    (syndrome = RNR_NAK -> step = 0)
    & ((syndrome = ACK | syndrome = FATAL_NAK) -> step < peer_distance(peer_acked, mirror_psn))
    & (syndrome = SEQ_NAK -> step <= peer_distance(peer_acked, mirror_psn))
    & (do_write -> write_count > 0)
  ==>
  var p: peer_psn_t;
  begin
    p := (peer_acked + step) % PEER_PSN_SPACE;
    if syndrome = ACK | syndrome = FATAL_NAK then
      peer_acked := (p + 1) % PEER_PSN_SPACE;
    elsif syndrome = SEQ_NAK then
      peer_acked := p;
    end;
    if do_write then write_response(); end;
    take_ack(syndrome, p);
    settle_completions();
    rebase_peer();
  end;
end;

rule "write response"
  write_count > 0
==>
begin
  write_response();
  settle_completions();
end;

-- completion poster
rule "post cqe"
  cqe_count > 0
==>
var t: tag_t;
begin
  t := cqe_queue[0];
  for i: 0..TAG_COUNT-1 do
    if i + 1 < cqe_count then cqe_queue[i] := cqe_queue[i + 1]; end;
  end;
  undefine cqe_queue[cqe_count - 1];
  cqe_count := cqe_count - 1;

  alias c: commands[t]; f: flags[t] do
    assert f.valid & f.queued & f.local_done & f.peer_acked "cqe for a command that is not queued";
    for u: unit_t do
      assert c.written[u] "cqe before every packet was accepted";
    end;
    for i: 0..WRITE_DEPTH-1 do
      if i < write_count then
        assert writes[i].tag != t "cqe before every write response";
      end;
    end;
    for i: 0..TAG_COUNT-1 do
      if i < pending_count then
        assert pending[i].tag != t "cqe before the final peer ack";
      end;
    end;
    undefine c;
    c.active := false;
    undefine f;
    f.valid := false;
  end;
end;

-- every command can still complete
liveness "all commands complete"
  forall t: tag_t do !commands[t].active end;

invariant "pending-ack entries in psn order"
  forall i: 0..TAG_COUNT-2 do
    i + 1 < pending_count -> peer_before(pending[i].psn, pending[i + 1].psn)
  end;

invariant "read count matches live slots"
  forall q: qp_t do
    matcher[q].count = (matcher[q].slots[0].valid ? 1 : 0) + (matcher[q].slots[1].valid ? 1 : 0)
  end;
