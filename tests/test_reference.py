import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "model"))

import wmr_reference as ref  # noqa: E402

ACK = 0b000 << 5
RNR = 0b001 << 5
SEQ_NAK = 0b011 << 5
FATAL_NAK = (0b011 << 5) | 0x01
FULL = (1 << 32) - 1


def payload(length, seed=0):
    return bytes((seed + i) & 0xFF for i in range(length))


def block(pmtu_code=4):
    wmr = ref.WriteMirror()
    wmr.set_mirror_base(0x1234_0000_0000)
    for qpn in range(2):
        wmr.matcher.set_pmtu(qpn, pmtu_code)
    return wmr


def command(tag, qpn=0):
    return ref.Command(tag=tag, cid=0x100 + tag, sqid=3, sqhd=0x21, dw0=0xAABBCCDD,
                       dw1=0x11223344, phase=1, qpn=qpn)


# single packet command

def test_one_packet_command_completes():
    wmr = block()
    assert wmr.command(command(5))
    assert wmr.read_descriptor(ref.ReadDescriptor(0, 10, 5, 0x2000, True))
    result = wmr.response(0, 10, ref.Opcode.ONLY, payload(64))

    assert result.oos is None
    assert result.accepted.offset == 0x2000 and result.accepted.cmd_last
    assert [(b.awaddr, b.awlen, b.cmd_last) for b in result.bursts] == [(0x2000, 1, True)]
    assert [beat.strobe for beat in result.bursts[0].beats] == [FULL, FULL]
    assert result.mirror.psn == 0
    assert result.mirror.raddr == 0x1234_0000_2000
    assert result.mirror.last
    assert wmr.acks.pending == [(5, 0)]

    wmr.write_response()
    assert wmr.post() is None
    assert wmr.ack(0, ACK) == [(5, False)]
    completion = wmr.post()
    assert completion.tag == 5 and completion.qpn == 0 and not completion.error
    assert completion.tdata == build_expected_cqe(command(5), status=0)
    assert wmr.post() is None


def build_expected_cqe(cmd, status):
    dw3 = (status << 17) | (cmd.phase << 16) | cmd.cid
    return cmd.dw0 | (cmd.dw1 << 32) | (((cmd.sqid << 16) | cmd.sqhd) << 64) | (dw3 << 96)


def test_command_table_word_layout():
    word = ref.command_table_word(command(7, qpn=9))
    assert word & FULL == 0xAABBCCDD
    assert (word >> 96) & 0xFFFF == 0x107
    assert (word >> 112) & 1 == 1
    assert (word >> 113) & 0x3F == 9
    assert word >> 119 == 0


def test_mirror_keep_on_short_last_beat():
    wmr = block()
    wmr.command(command(1))
    wmr.read_descriptor(ref.ReadDescriptor(0, 0, 1, 0, True))
    result = wmr.response(0, 0, ref.Opcode.ONLY, payload(70))
    assert [beat.strobe for beat in result.mirror.beats] == [FULL, FULL, 0x3F]
    assert result.mirror.beats[-1].last


# matcher drops

def test_response_with_no_read_is_dropped_with_expected_psn():
    wmr = block()
    wmr.matcher.set_expected(0, 77)
    result = wmr.response(0, 80, ref.Opcode.ONLY, payload(32))
    assert result.accepted is None
    assert (result.oos.psn, result.oos.expected) == (80, 77)
    assert wmr.matcher.qps[0].drops == 1


def test_drop_between_reads_flags_head_first_psn():
    wmr = block()
    wmr.command(command(1))
    wmr.read_descriptor(ref.ReadDescriptor(0, 40, 1, 0, True))
    result = wmr.response(0, 41, ref.Opcode.MIDDLE, payload(256))
    assert result.oos.expected == 40


def test_packet_index_wraps_psn_space():
    wmr = block(pmtu_code=0)
    wmr.command(command(2))
    wmr.read_descriptor(ref.ReadDescriptor(0, 0xFFFFFF, 2, 0x100, True))
    assert wmr.response(0, 0xFFFFFF, ref.Opcode.FIRST, payload(256)).accepted.index == 0
    assert wmr.response(0, 0x000000, ref.Opcode.MIDDLE, payload(256)).accepted.index == 1
    last = wmr.response(0, 0x000001, ref.Opcode.LAST, payload(256)).accepted
    assert (last.index, last.offset) == (2, 0x100 + 512)


# retry in the middle of a read

def test_retry_resumes_inside_read():
    wmr = block(pmtu_code=0)
    wmr.command(command(3))
    wmr.read_descriptor(ref.ReadDescriptor(0, 100, 3, 0x1000, True))
    assert wmr.response(0, 100, ref.Opcode.FIRST, payload(256)).accepted
    assert wmr.response(0, 101, ref.Opcode.MIDDLE, payload(256)).accepted
    dropped = wmr.response(0, 103, ref.Opcode.LAST, payload(256))
    assert (dropped.oos.psn, dropped.oos.expected) == (103, 102)

    resumed = wmr.response(0, 102, ref.Opcode.FIRST, payload(256))
    assert resumed.accepted.index == 2 and resumed.accepted.offset == 0x1200
    assert not resumed.accepted.cmd_last
    final = wmr.response(0, 103, ref.Opcode.LAST, payload(256))
    assert final.accepted.offset == 0x1300 and final.accepted.cmd_last


def test_retry_of_last_packet_as_only():
    wmr = block(pmtu_code=0)
    wmr.command(command(3))
    wmr.read_descriptor(ref.ReadDescriptor(0, 100, 3, 0, True))
    wmr.response(0, 100, ref.Opcode.FIRST, payload(256))
    resumed = wmr.response(0, 101, ref.Opcode.ONLY, payload(256))
    assert resumed.accepted.cmd_last and resumed.accepted.index == 1
    assert wmr.matcher.qps[0].count == 0


# descriptor on a full qp

def test_fifth_descriptor_waits_for_head_retire():
    wmr = block()
    wmr.command(command(4))
    for read in range(4):
        assert wmr.read_descriptor(ref.ReadDescriptor(0, 10 * read, 4, 4096 * read, False))
    fifth = ref.ReadDescriptor(0, 40, 4, 4 * 4096, True)
    assert not wmr.read_descriptor(fifth)

    assert wmr.response(0, 0, ref.Opcode.ONLY, payload(64)).accepted.offset == 0
    assert wmr.read_descriptor(fifth)
    for read in range(1, 5):
        accepted = wmr.response(0, 10 * read, ref.Opcode.ONLY, payload(64)).accepted
        assert accepted.offset == 4096 * read


# one-beat responses back to back

def test_back_to_back_one_beat_reads():
    wmr = block()
    wmr.command(command(6))
    for read in range(3):
        wmr.read_descriptor(ref.ReadDescriptor(0, read, 6, 32 * read, read == 2))
    offsets = [wmr.response(0, read, ref.Opcode.ONLY, payload(32)).accepted.offset for read in range(3)]
    assert offsets == [0, 32, 64]
    assert wmr.acks.pending == [(6, 2)]


@pytest.mark.parametrize("lengths, cycles", [
    ([32, 32, 32], 6),
    ([64, 64, 64], 6),
    ([96, 32], 5),
    ([4096], 128),
])
def test_input_cycles(lengths, cycles):
    assert ref.input_cycles(lengths) == cycles


# last-of-command mark

def test_multi_packet_read_marks_only_final_packet():
    wmr = block(pmtu_code=4)
    wmr.command(command(8))
    wmr.read_descriptor(ref.ReadDescriptor(0, 500, 8, 0, True))
    first = wmr.response(0, 500, ref.Opcode.FIRST, payload(4096))
    assert not first.accepted.cmd_last and not first.mirror.last
    assert not any(burst.cmd_last for burst in first.bursts)
    assert wmr.acks.pending == []

    wmr.write_response()
    assert wmr.ack(first.mirror.psn, ACK) == []
    assert wmr.post() is None

    second = wmr.response(0, 501, ref.Opcode.LAST, payload(4096, seed=7))
    assert second.accepted.offset == 4096 and second.accepted.cmd_last
    assert [burst.cmd_last for burst in second.bursts] == [True]
    assert wmr.acks.pending == [(8, second.mirror.psn)]
    wmr.write_response()
    assert wmr.post() is None
    wmr.ack(second.mirror.psn, ACK)
    assert wmr.post().tag == 8


def test_mark_only_on_final_burst_of_split_response():
    bursts = ref.split_bursts(4096 - 64, payload(256), tag=1, cmd_last=True)
    assert [burst.cmd_last for burst in bursts] == [False, True]


# write response and peer ack in one cycle

def test_final_write_response_and_ack_same_cycle():
    wmr = block()
    wmr.command(command(9))
    wmr.read_descriptor(ref.ReadDescriptor(0, 0, 9, 0, True))
    result = wmr.response(0, 0, ref.Opcode.ONLY, payload(64))
    wmr.write_response(peer_ack=(result.mirror.psn, ACK))
    assert [completion.tag for completion in wmr.post_all()] == [9]


def test_two_tags_complete_in_one_cycle():
    wmr = block()
    for tag in (1, 2):
        wmr.command(command(tag))
    wmr.read_descriptor(ref.ReadDescriptor(0, 0, 1, 0, True))
    wmr.read_descriptor(ref.ReadDescriptor(1, 0, 2, 4096, True))
    wmr.response(0, 0, ref.Opcode.ONLY, payload(32))
    second = wmr.response(1, 0, ref.Opcode.ONLY, payload(32))
    wmr.write_response()
    wmr.write_response(peer_ack=(second.mirror.psn, ACK))
    assert sorted(completion.tag for completion in wmr.post_all()) == [1, 2]


# bursts at the 4 KB boundary

def test_split_at_4kb_boundary():
    bursts = ref.split_bursts(4096 - 48, payload(256), tag=3, cmd_last=False)
    assert [(burst.awaddr, burst.awlen) for burst in bursts] == [(4096 - 64, 1), (4096, 6)]
    assert bursts[0].beats[0].strobe == 0xFFFF_0000
    assert bursts[0].beats[1].strobe == FULL
    assert [beat.strobe for beat in bursts[1].beats[:-1]] == [FULL] * 6
    assert bursts[1].beats[-1].strobe == 0xFFFF
    assert [beat.last for beat in bursts[1].beats] == [False] * 6 + [True]


def test_unaligned_4kb_response_takes_129_beats():
    data = payload(4096)
    bursts = ref.split_bursts(16, data, tag=0, cmd_last=True)
    assert [(burst.awaddr, burst.awlen) for burst in bursts] == [(0, 127), (4096, 0)]
    assert sum(len(burst.beats) for burst in bursts) == 129
    assert bursts[1].beats[0].strobe == 0xFFFF
    assert bursts[1].beats[0].data[:16] == data[-16:]


def test_rotation_places_bytes_by_address():
    data = payload(40, seed=1)
    (burst,) = ref.split_bursts(0x105, data, tag=0, cmd_last=False)
    assert burst.awaddr == 0x100
    assert burst.beats[0].data[5] == data[0]
    assert burst.beats[1].data[(0x105 + 39) % 32] == data[39]
    assert burst.beats[1].strobe == (1 << 13) - 1


def test_aligned_4kb_response_is_one_burst():
    (burst,) = ref.split_bursts(8192, payload(4096), tag=0, cmd_last=False)
    assert (burst.awaddr, burst.awlen) == (8192, 127)


# peer acks

def pending_block(psns):
    wmr = block()
    for tag, psn in enumerate(psns):
        wmr.command(command(tag))
        wmr.acks.push(tag, psn)
    return wmr


def test_cumulative_ack_across_psn_wrap():
    wmr = pending_block([0xFFFFFE, 0xFFFFFF, 0x000001, 0x000005])
    assert wmr.acks.ack(0x000001, ACK) == [(0, False), (1, False), (2, False)]
    assert wmr.acks.pending == [(3, 0x000005)]


def test_sequence_nak_retires_strictly_before():
    wmr = pending_block([10, 11, 12])
    assert wmr.acks.ack(11, SEQ_NAK) == [(0, False)]


def test_rnr_nak_and_unknown_syndrome_retire_nothing():
    wmr = pending_block([10])
    assert wmr.acks.ack(10, RNR) == []
    assert wmr.acks.ack(10, 0b010 << 5) == []
    assert wmr.acks.pending == [(0, 10)]


def test_fatal_nak_completes_with_error_status():
    wmr = block()
    wmr.set_err_status(0x0281)
    wmr.command(command(4))
    wmr.read_descriptor(ref.ReadDescriptor(0, 0, 4, 0, True))
    result = wmr.response(0, 0, ref.Opcode.ONLY, payload(32))
    wmr.write_response()
    assert wmr.ack(result.mirror.psn, FATAL_NAK) == [(4, True)]
    completion = wmr.post()
    assert completion.error
    assert completion.tdata == build_expected_cqe(command(4), status=0x0281)
    assert wmr.completion.err_count == 1


# command descriptors

def test_command_for_valid_tag_waits_until_release():
    wmr = block()
    assert wmr.command(command(1))
    assert not wmr.command(command(1))
    wmr.read_descriptor(ref.ReadDescriptor(0, 0, 1, 0, True))
    result = wmr.response(0, 0, ref.Opcode.ONLY, payload(32))
    wmr.write_response(peer_ack=(result.mirror.psn, ACK))
    assert wmr.post().tag == 1
    assert wmr.command(command(1))


def test_write_response_before_command_is_an_error():
    poster = ref.CompletionPoster()
    with pytest.raises(ValueError):
        poster.step(write_responses=[(1, True, False)])


# fabric reset

def test_fabric_reset_fails_commands_in_flight():
    wmr = block()
    for tag in (1, 2):
        wmr.command(command(tag))
    wmr.read_descriptor(ref.ReadDescriptor(0, 0, 1, 0, True))
    wmr.read_descriptor(ref.ReadDescriptor(1, 0, 2, 8192, False))
    wmr.read_descriptor(ref.ReadDescriptor(1, 1, 2, 8192 + 64, True))
    final = wmr.response(0, 0, ref.Opcode.ONLY, payload(64))
    wmr.response(1, 0, ref.Opcode.ONLY, payload(64))
    wmr.fabric_reset()

    flags = wmr.completion.flags
    assert flags[1].local_done and flags[1].error
    assert not flags[2].local_done and flags[2].error

    wmr.ack(final.mirror.psn, ACK)
    completion = wmr.post()
    assert completion.tag == 1 and completion.error

    last = wmr.response(1, 1, ref.Opcode.ONLY, payload(64))
    assert last.accepted.cmd_last
    wmr.write_response()
    wmr.ack(last.mirror.psn, ACK)
    completion = wmr.post()
    assert completion.tag == 2 and completion.error
    assert wmr.completion.cqe_count == 2 and wmr.completion.err_count == 2


def test_error_write_response_sets_error_status():
    wmr = block()
    wmr.command(command(1))
    wmr.read_descriptor(ref.ReadDescriptor(0, 0, 1, 0, True))
    result = wmr.response(0, 0, ref.Opcode.ONLY, payload(32))
    wmr.write_response(error=True, peer_ack=(result.mirror.psn, ACK))
    assert wmr.post().error


# queue-pair flush and command abort

def stuck_queue_pair(wmr, qpn=0):
    for tag in range(1, 5):
        wmr.command(command(tag))
        assert wmr.read_descriptor(ref.ReadDescriptor(qpn, 100 * tag, tag, 0x10000 * tag, True))
    wmr.command(command(5))
    assert not wmr.read_descriptor(ref.ReadDescriptor(qpn, 500, 5, 0x50000, True))
    wmr.response(qpn, 100, ref.Opcode.FIRST, payload(4096))
    wmr.write_response()


def test_flush_frees_the_queue_pair():
    wmr = block()
    stuck_queue_pair(wmr)
    assert wmr.matcher.qps[0].in_read
    wmr.flush_queue_pair(0)
    qp = wmr.matcher.qps[0]
    assert (qp.count, qp.head, qp.in_read) == (0, 0, False)
    assert qp.expected == 101

    stale = wmr.response(0, 101, ref.Opcode.LAST, payload(64))
    assert stale.oos == ref.Oos(0, 101, 101)

    wmr.command(command(6))
    assert wmr.read_descriptor(ref.ReadDescriptor(0, 900, 6, 0x60000, True))
    assert qp.slots[0].tag == 6
    result = wmr.response(0, 900, ref.Opcode.ONLY, payload(64))
    assert result.accepted.tag == 6 and result.accepted.cmd_last


def test_aborted_commands_complete_with_error_status():
    wmr = block()
    wmr.set_err_status(0x1234)
    stuck_queue_pair(wmr)
    wmr.flush_queue_pair(0)
    for tag in range(1, 6):
        wmr.abort_command(tag)
    completions = wmr.post_all()
    assert [c.tag for c in completions] == [1, 2, 3, 4, 5]
    assert all(c.error for c in completions)
    assert all((c.tdata >> 113) == 0x1234 for c in completions)
    assert wmr.completion.err_count == 5


def test_abort_ignores_free_queued_and_final_issued_tags():
    wmr = block()
    wmr.abort_command(9)
    assert not wmr.completion.flags[9].valid

    wmr.command(command(1))
    wmr.read_descriptor(ref.ReadDescriptor(0, 0, 1, 0, True))
    final = wmr.response(0, 0, ref.Opcode.ONLY, payload(64))
    wmr.abort_command(1)
    flags = wmr.completion.flags[1]
    assert flags.final_issued and not flags.error and not flags.local_done
    wmr.write_response(peer_ack=(final.mirror.psn, ACK))
    wmr.abort_command(1)
    completion = wmr.post()
    assert completion.tag == 1 and not completion.error
