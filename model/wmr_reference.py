"""Transaction-level reference model of lympstone_wmr (no cycle timing)."""

from dataclasses import dataclass, field
from enum import IntEnum

PSN_MOD = 1 << 24
OFFSET_MOD = 1 << 31
RADDR_MOD = 1 << 48
BEAT_BYTES = 32
BOUNDARY = 4096
SLOTS_PER_QP = 4
QP_COUNT = 64
TAG_COUNT = 256
ERR_STATUS_RESET = 0x0004
ID_VALUE = 0x574D5201


class Opcode(IntEnum):
    FIRST = 0
    MIDDLE = 1
    LAST = 2
    ONLY = 3


def psn_at_or_before(a, b):
    """Serial-number order modulo 2^24."""
    return (b - a) % PSN_MOD < PSN_MOD // 2


def pmtu_bytes(code):
    return 256 << min(code & 7, 4)


def beat_count(length):
    return (length + BEAT_BYTES - 1) // BEAT_BYTES


def keep_mask(length, beat):
    """Byte enables of one beat of a packet of `length` bytes."""
    remaining = length - beat * BEAT_BYTES
    if remaining >= BEAT_BYTES:
        return (1 << BEAT_BYTES) - 1
    return (1 << remaining) - 1


def input_cycles(lengths):
    """Cycles the rsp_ input needs for back-to-back responses of these lengths.

    A one-beat response is followed by a one-cycle bubble.
    """
    return sum(max(beat_count(length), 2) for length in lengths)


# matcher

@dataclass
class ReadDescriptor:
    qpn: int
    first_psn: int
    tag: int
    offset: int
    last: bool


@dataclass
class QueuePairState:
    expected: int = 0
    in_read: bool = False
    head: int = 0
    count: int = 0
    slots: list = field(default_factory=lambda: [None] * SLOTS_PER_QP)
    pmtu_code: int = 4
    drops: int = 0


@dataclass
class Oos:
    qpn: int
    psn: int
    expected: int


@dataclass
class Accepted:
    qpn: int
    psn: int
    index: int
    offset: int
    length: int
    tag: int
    cmd_last: bool


class Matcher:
    def __init__(self):
        self.qps = [QueuePairState() for _ in range(QP_COUNT)]
        self.oos_count = 0

    def set_expected(self, qpn, psn):
        self.qps[qpn].expected = psn % PSN_MOD

    def set_pmtu(self, qpn, code):
        self.qps[qpn].pmtu_code = code & 7

    def read_descriptor(self, descriptor):
        """Install a read. False means rdd_ready stays low (four reads counted)."""
        qp = self.qps[descriptor.qpn]
        if qp.count == SLOTS_PER_QP:
            return False
        slot = (qp.head + qp.count) % SLOTS_PER_QP
        qp.slots[slot] = descriptor
        qp.count += 1
        return True

    def flush(self, qpn):
        """QP_FLUSH: forget every read of the queue pair. The expected PSN is kept."""
        qp = self.qps[qpn]
        qp.count = 0
        qp.head = 0
        qp.in_read = False
        qp.slots = [None] * SLOTS_PER_QP

    def flagged_expected(self, qpn):
        qp = self.qps[qpn]
        if qp.in_read or qp.count == 0:
            return qp.expected
        return qp.slots[qp.head].first_psn

    def response(self, qpn, psn, opcode, length):
        """Accept or drop one response packet. Returns Accepted or Oos."""
        qp = self.qps[qpn]
        opcode = Opcode(opcode)
        starts = opcode in (Opcode.FIRST, Opcode.ONLY)
        ends = opcode in (Opcode.LAST, Opcode.ONLY)
        psn %= PSN_MOD

        if qp.count == 0:
            accept = False
        elif qp.in_read:
            # a first or only packet here is the transport's retry resuming the read
            accept = psn == qp.expected
        else:
            accept = starts and psn == qp.slots[qp.head].first_psn

        if not accept:
            flag = Oos(qpn, psn, self.flagged_expected(qpn))
            qp.drops = (qp.drops + 1) & 0xFFFFFFFF
            self.oos_count = (self.oos_count + 1) & 0xFFFFFFFF
            return flag

        read = qp.slots[qp.head]
        index = (psn - read.first_psn) % PSN_MOD
        offset = (read.offset + index * pmtu_bytes(qp.pmtu_code)) % OFFSET_MOD
        cmd_last = read.last and ends
        qp.expected = (psn + 1) % PSN_MOD
        if ends:
            qp.slots[qp.head] = None
            qp.head = (qp.head + 1) % SLOTS_PER_QP
            qp.count -= 1
            qp.in_read = False
        else:
            qp.in_read = True
        return Accepted(qpn, psn, index, offset, length, read.tag, cmd_last)


# placement

@dataclass
class Beat:
    data: bytes
    strobe: int
    last: bool


@dataclass
class Burst:
    awaddr: int
    awlen: int
    tag: int
    cmd_last: bool
    beats: list


def split_bursts(offset, payload, tag, cmd_last):
    """AXI bursts of one response: split at 4 KB, strobes on exactly its bytes."""
    bursts = []
    start = offset
    end = offset + len(payload)
    while start < end:
        stop = min(end, (start // BOUNDARY + 1) * BOUNDARY)
        base = start - start % BEAT_BYTES
        beats = []
        for beat_base in range(base, stop, BEAT_BYTES):
            data = bytearray(BEAT_BYTES)
            strobe = 0
            for lane in range(BEAT_BYTES):
                address = beat_base + lane
                if start <= address < stop:
                    data[lane] = payload[address - offset]
                    strobe |= 1 << lane
            beats.append(Beat(bytes(data), strobe, False))
        beats[-1].last = True
        bursts.append(Burst(base % OFFSET_MOD, len(beats) - 1, tag, False, beats))
        start = stop
    bursts[-1].cmd_last = cmd_last
    return bursts


# mirror transmitter

@dataclass
class MirrorPacket:
    psn: int
    raddr: int
    length: int
    last: bool
    tag: int
    beats: list


class MirrorTransmitter:
    def __init__(self):
        self.base = 0
        self.next_psn = 0

    def load_psn(self, psn):
        self.next_psn = psn % PSN_MOD

    def send(self, offset, payload, tag, cmd_last):
        """One RDMA WRITE per accepted response. Returns (packet, pending push or None)."""
        beats = []
        for beat in range(beat_count(len(payload))):
            chunk = payload[beat * BEAT_BYTES:(beat + 1) * BEAT_BYTES]
            data = bytes(chunk) + bytes(BEAT_BYTES - len(chunk))
            beats.append(Beat(data, keep_mask(len(payload), beat), False))
        beats[-1].last = True
        packet = MirrorPacket(self.next_psn, (self.base + offset) % RADDR_MOD, len(payload),
                              cmd_last, tag, beats)
        self.next_psn = (self.next_psn + 1) % PSN_MOD
        push = (tag, packet.psn) if cmd_last else None
        return packet, push


# ack tracker

SYNDROME_ACK = 0b000
SYNDROME_RNR = 0b001
SYNDROME_NAK = 0b011


class AckTracker:
    def __init__(self):
        self.pending = []

    def push(self, tag, psn):
        self.pending.append((tag, psn))

    def ack(self, psn, syndrome):
        """Retire pending entries. Returns [(tag, error)] in retire order."""
        kind = (syndrome >> 5) & 7
        code = syndrome & 0x1F
        if kind == SYNDROME_ACK:
            covered, error = (lambda entry: psn_at_or_before(entry, psn)), False
        elif kind == SYNDROME_NAK and code == 0:
            covered, error = (lambda entry: entry != psn and psn_at_or_before(entry, psn)), False
        elif kind == SYNDROME_NAK:
            covered, error = (lambda entry: psn_at_or_before(entry, psn)), True
        else:
            return []
        retired = []
        while self.pending and covered(self.pending[0][1]):
            tag, _ = self.pending.pop(0)
            retired.append((tag, error))
        return retired


# completion poster

@dataclass
class Command:
    tag: int
    cid: int = 0
    sqid: int = 0
    sqhd: int = 0
    dw0: int = 0
    dw1: int = 0
    phase: int = 0
    qpn: int = 0


@dataclass
class CommandFlags:
    valid: bool = False
    local_done: bool = False
    peer_acked: bool = False
    queued: bool = False
    error: bool = False
    final_issued: bool = False


@dataclass
class Completion:
    tag: int
    qpn: int
    tdata: int
    error: bool


def build_cqe(command, error, err_status):
    status = (err_status & 0x7FFF) if error else 0
    dw2 = ((command.sqid & 0xFFFF) << 16) | (command.sqhd & 0xFFFF)
    dw3 = (status << 17) | ((command.phase & 1) << 16) | (command.cid & 0xFFFF)
    return (command.dw0 & 0xFFFFFFFF) | ((command.dw1 & 0xFFFFFFFF) << 32) | (dw2 << 64) | (dw3 << 96)


def command_table_word(command):
    return ((command.dw0 & 0xFFFFFFFF) | ((command.dw1 & 0xFFFFFFFF) << 32)
            | ((command.sqhd & 0xFFFF) << 64) | ((command.sqid & 0xFFFF) << 80)
            | ((command.cid & 0xFFFF) << 96) | ((command.phase & 1) << 112)
            | ((command.qpn & 0x3F) << 113))


class CompletionPoster:
    def __init__(self):
        self.flags = [CommandFlags() for _ in range(TAG_COUNT)]
        self.table = [None] * TAG_COUNT
        self.queue = []
        self.err_status = ERR_STATUS_RESET
        self.cqe_count = 0
        self.err_count = 0

    def command(self, command):
        """Take a command descriptor. False means cmd_ready stays low (tag still valid)."""
        if self.flags[command.tag].valid:
            return False
        self.flags[command.tag] = CommandFlags(valid=True)
        self.table[command.tag] = command
        return True

    def step(self, final_bursts=(), write_responses=(), peer_acks=(), fabric_reset=False, aborts=()):
        """Apply the events of one cycle, then queue every tag that has become complete.

        write_responses holds (tag, cmd_last, error), peer_acks holds (tag, error),
        aborts holds tags written to CMD_ABORT.
        Every flag is updated before any tag is tested, so a write response and a
        peer ack of one tag in the same cycle queue it exactly once.
        """
        for tag in final_bursts:
            self.flags[tag].final_issued = True
        for tag, cmd_last, error in write_responses:
            flags = self._expect(tag, "write response")
            flags.error |= error
            if cmd_last:
                if flags.local_done:
                    raise ValueError(f"second final write response for tag {tag}")
                flags.local_done = True
        for tag, error in peer_acks:
            flags = self._expect(tag, "peer ack")
            if flags.peer_acked:
                raise ValueError(f"second peer ack for tag {tag}")
            flags.peer_acked = True
            flags.error |= error
        if fabric_reset:
            for flags in self.flags:
                if flags.valid and not flags.local_done:
                    flags.error = True
                    if flags.final_issued:
                        flags.local_done = True
        for tag in aborts:
            flags = self.flags[tag]
            if flags.valid and not flags.queued and not flags.final_issued:
                flags.error = True
                flags.local_done = True
                flags.peer_acked = True
        for tag, flags in enumerate(self.flags):
            if flags.valid and flags.local_done and flags.peer_acked and not flags.queued:
                flags.queued = True
                self.queue.append(tag)

    def _expect(self, tag, what):
        flags = self.flags[tag]
        if not flags.valid:
            raise ValueError(f"{what} for tag {tag}, which is not in flight")
        return flags

    def post(self):
        """Pop the next CQE (the tag is released with it), or None."""
        if not self.queue:
            return None
        tag = self.queue.pop(0)
        flags = self.flags[tag]
        command = self.table[tag]
        completion = Completion(tag, command.qpn, build_cqe(command, flags.error, self.err_status),
                                flags.error)
        self.flags[tag] = CommandFlags()
        self.cqe_count = (self.cqe_count + 1) & 0xFFFFFFFF
        if flags.error:
            self.err_count = (self.err_count + 1) & 0xFFFFFFFF
        return completion


# whole block

@dataclass
class ResponseResult:
    oos: Oos = None
    accepted: Accepted = None
    bursts: list = field(default_factory=list)
    mirror: MirrorPacket = None


class WriteMirror:
    """The block at its ports, with the AXI interconnect and peer left to the caller."""

    def __init__(self):
        self.matcher = Matcher()
        self.mirror = MirrorTransmitter()
        self.acks = AckTracker()
        self.completion = CompletionPoster()
        self.bursts_in_flight = []

    # registers
    def set_mirror_base(self, base):
        self.mirror.base = base % RADDR_MOD

    def set_err_status(self, status):
        self.completion.err_status = status & 0x7FFF

    # ports
    def command(self, command):
        return self.completion.command(command)

    def read_descriptor(self, descriptor):
        return self.matcher.read_descriptor(descriptor)

    def response(self, qpn, psn, opcode, payload):
        result = ResponseResult()
        outcome = self.matcher.response(qpn, psn, opcode, len(payload))
        if isinstance(outcome, Oos):
            result.oos = outcome
            return result
        result.accepted = outcome
        result.bursts = split_bursts(outcome.offset, payload, outcome.tag, outcome.cmd_last)
        self.bursts_in_flight.extend(result.bursts)
        result.mirror, push = self.mirror.send(outcome.offset, payload, outcome.tag, outcome.cmd_last)
        if push is not None:
            self.acks.push(*push)
        final = [outcome.tag] if outcome.cmd_last else []
        self.completion.step(final_bursts=final)
        return result

    def write_response(self, error=False, peer_ack=None):
        """B for the oldest burst in flight, optionally with an ACK in the same cycle."""
        burst = self.bursts_in_flight.pop(0)
        retired = self.acks.ack(*peer_ack) if peer_ack is not None else []
        self.completion.step(write_responses=[(burst.tag, burst.cmd_last, error)], peer_acks=retired)
        return burst

    def ack(self, psn, syndrome):
        retired = self.acks.ack(psn, syndrome)
        self.completion.step(peer_acks=retired)
        return retired

    def fabric_reset(self):
        """Every burst in flight is voided and its write response never comes."""
        self.bursts_in_flight.clear()
        self.completion.step(fabric_reset=True)

    def flush_queue_pair(self, qpn):
        self.matcher.flush(qpn)

    def abort_command(self, tag):
        self.completion.step(aborts=[tag])

    def post(self):
        return self.completion.post()

    def post_all(self):
        completions = []
        while (completion := self.post()) is not None:
            completions.append(completion)
        return completions
