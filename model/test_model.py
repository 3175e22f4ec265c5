import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parent))

import lpc_model as m  # noqa: E402


def idle_pins():
    return [m.ChannelPins() for _ in range(m.CHANNELS)]


# link code

@pytest.mark.parametrize("j, value", [(0, 0x007), (1, 0x00B), (83, 0x1C0), (84, 0x01F), (143, 0x11D)])
def test_column_values(j, value):
    assert m.COLUMNS[j] == value


def test_columns_distinct_odd_weight():
    assert len(set(m.COLUMNS)) == 144
    assert all(m.popcount(h) in (3, 5) for h in m.COLUMNS)
    assert m.COLUMNS[:84] == sorted(m.COLUMNS[:84])
    assert m.COLUMNS[84:] == sorted(m.COLUMNS[84:])


def test_check_bit_is_column_xor():
    assert m.check_bits(1, 0) == 0x007
    assert m.check_bits(0, 1 << 15) == 0x11D
    assert m.check_bits(0b11, 0) == 0x007 ^ 0x00B


def test_single_message_bit_errors():
    data, dmi, par = m.clean_burst(0x0123456789ABCDEF_FEDCBA9876543210)
    for j in range(144):
        d = data ^ (1 << j) if j < 128 else data
        f = dmi ^ (1 << (j - 128)) if j >= 128 else dmi
        result = m.lane_check(d, f, par, inv_check_en=False)
        assert result.syndrome == m.COLUMNS[j]
        assert result.cls == m.CE_DATA


def test_check_bit_errors_and_doubles():
    data, dmi, par = m.clean_burst(7)
    for i in range(9):
        assert m.lane_check(data, dmi, par ^ (1 << i)).cls == m.CE_CHECK
    assert m.lane_check(data ^ 0b11, dmi, par, inv_check_en=False).cls == m.UE
    assert m.lane_check(data ^ 1, dmi, par ^ 1, inv_check_en=False).cls == m.UE
    assert m.lane_check(data, dmi, par ^ 0b11).cls == m.UE


def test_weight5_outside_columns_is_ue():
    unused = [v for v in range(512) if m.popcount(v) == 5 and v not in m.COLUMN_INDEX]
    assert len(unused) == 66
    data, dmi, par = m.clean_burst(99)
    for syndrome in unused:
        assert m.lane_check(data, dmi, par ^ syndrome).cls == m.UE


@pytest.mark.parametrize("beat", range(9, 16))
def test_unused_parity_beat(beat):
    data, dmi, par = m.clean_burst(3)
    assert m.lane_check(data, dmi, par | (1 << beat)).cls == m.PAR_UNUSED


# inversion flags

@pytest.mark.parametrize("byte, flag, legal", [(0x01, 1, True), (0x01, 0, True), (0xFE, 0, False),
                                               (0x0F, 0, True), (0x0F, 1, False), (0x1F, 1, False)])
def test_inversion_examples(byte, flag, legal):
    data = byte
    dmi = flag
    result = m.lane_check(data, dmi, m.check_bits(data, dmi))
    assert bool(result.cls & m.INV_FLAG) == (not legal)
    assert m.lane_check(data, dmi, m.check_bits(data, dmi), inv_check_en=False).cls == 0


def test_flags_stored_whatever_enable():
    assert m.inversion_flags(0xFE, 0) == 1
    assert m.inversion_flags(0x01, 1) == 1
    assert m.inversion_flags(0x01, 0) == 0


def test_clean_burst_is_clean():
    rng = random.Random(1)
    for _ in range(50):
        assert m.lane_check(*m.clean_burst(rng.getrandbits(128))).cls == 0


# capture bit order

def test_lane_bit_order():
    # beat b of lane 2c+k is bit 2b+k of dmi and par, byte 2b+k of dq
    lanes = [(0xAA << 8 * 3, 1 << 3, 1 << 11), (0x55 << 8 * 12, 1 << 12, 1 << 5)]
    first = m.join_lanes(lanes, second=False)
    second = m.join_lanes(lanes, second=True)
    assert first == (0xAA << (16 * 3), 1 << 6, 1 << 11)
    assert second == (0x55 << (16 * 4 + 8), 1 << 9, 1 << 6)
    assert m.split_lanes(*first)[0] == (0xAA << 24, 1 << 3, 0)


# command decoding and sync state

def test_decode_ca():
    cmd = m.decode_ca(m.ca_bits("RD", 9, 45))
    assert (cmd.kind, cmd.bank, cmd.column, cmd.context) == ("RD", 9, 45, 9 << 1 | 45 << 5)
    assert m.decode_ca(m.ca_bits("WR", 3, 1)).context == 1 | 3 << 1 | 1 << 5
    assert m.decode_ca(m.ca_bits("CAS", cas_bits=0b0100)).sync
    both = m.decode_ca(m.ca_bits("CAS", cas_bits=0b1001))
    assert both.stop and not both.sync
    assert m.decode_ca(0b100).kind == "none"


@pytest.mark.parametrize("pre", [0, 2, 5])
def test_sync_starting_window(pre):
    for k in range(1, pre + 5):
        tracker = m.Tracker(wck_pre=pre, state=m.OFF)
        tracker.step(0, 1, m.ca_bits("CAS", cas_bits=0b010), False)
        for t in range(1, k):
            tracker.step(t, 0, 0, False)
        pairing = tracker.step(k, 0, 0, True)
        expected = m.STARTING if k <= pre + 1 else m.SYNCED
        assert pairing.sync_state == expected


def test_unknown_after_reset():
    tracker = m.Tracker(wck_pre=2, wck_idle=5)
    assert tracker.idle == 8
    tracker.step(0, 1, m.ca_bits("CAS", cas_bits=0b001), False)
    assert tracker.state == m.UNKNOWN and tracker.idle == 8
    for t in range(1, 9):
        tracker.step(t, 0, 0, t == 4)
    assert tracker.state == m.UNKNOWN
    tracker.step(9, 0, 0, False)
    assert tracker.state == m.UNKNOWN and tracker.idle == 0
    pairing = tracker.step(10, 0, 0, True)
    assert pairing.sync_state == m.UNKNOWN and tracker.idle == 5
    for t in range(11, 16):
        tracker.step(t, 0, 0, False)
    tracker.step(16, 0, 0, False)
    assert tracker.state == m.OFF


def test_stop_leaves_unknown():
    tracker = m.Tracker()
    tracker.step(0, 1, m.ca_bits("CAS", cas_bits=0b1000), False)
    assert tracker.state == m.OFF


def test_sync_idle_and_stop():
    tracker = m.Tracker(wck_pre=0, wck_idle=3, state=m.OFF)
    tracker.step(0, 1, m.ca_bits("CAS", cas_bits=1), False)
    tracker.step(1, 0, 0, False)
    assert tracker.state == m.SYNCED
    for t in range(2, 5):
        tracker.step(t, 0, 0, False)
    assert tracker.state == m.SYNCED
    tracker.step(5, 0, 0, False)
    assert tracker.state == m.OFF
    tracker.step(6, 1, m.ca_bits("CAS", cas_bits=0b0001), False)
    assert tracker.state == m.STARTING
    tracker.step(7, 1, m.ca_bits("CAS", cas_bits=0b1001), False)
    assert tracker.state == m.OFF


# pairing

def paired_tracker(rl=10, wl=12):
    tracker = m.Tracker(rl=rl, wl=wl)
    tracker.set_pair_en(0, True)
    return tracker


def test_pairing_due_cycle():
    tracker = paired_tracker()
    tracker.step(20, 1, m.ca_bits("RD", 4, 8), False)
    for t in range(21, 30):
        assert tracker.step(t, 0, 0, False) is None
    pairing = tracker.step(30, 0, 0, True)
    assert pairing.ctx_valid and pairing.ctx == 4 << 1 | 8 << 5
    assert not tracker.queue


def test_pairing_missed_and_no_cmd():
    tracker = paired_tracker()
    tracker.step(20, 1, m.ca_bits("WR", 1, 2), False)
    for t in range(21, 34):
        tracker.step(t, 0, 0, False)
    assert tracker.missed == 1
    pairing = tracker.step(40, 0, 0, True)
    assert not pairing.ctx_valid and pairing.no_cmd


def test_settling_marks_without_class():
    tracker = paired_tracker(rl=20, wl=30)
    pairing = tracker.step(31, 0, 0, True)
    assert not pairing.ctx_valid and not pairing.no_cmd
    pairing = tracker.step(32, 0, 0, True)
    assert pairing.no_cmd


def test_overflow_at_seventeen():
    tracker = paired_tracker(rl=100)
    for t in range(40, 40 + 2 * 17, 2):
        tracker.step(t, 1, m.ca_bits("RD"), False)
    assert len(tracker.queue) == 16 and tracker.overflow


def test_due_modulo_256():
    tracker = paired_tracker(rl=127)
    tracker.step(250, 1, m.ca_bits("RD", 2, 3), False)
    for t in range(251, 377):
        tracker.step(t, 0, 0, False)
    assert tracker.step(377, 0, 0, True).ctx_valid


# qualifier

def action(lanes, classes=0, log=0, trig=0):
    return classes | lanes << 8 | log << 16 | trig << 17


def test_qualifier_context_rule():
    ignore = (3 << 20, action(0xFF, log=1))
    compare = (3 << 20 | 0xF << 4 | 5, action(0xFF, trig=1))
    table = [ignore, compare]
    assert m.qualify(table, 2, 0, False, 0) == (True, False)
    assert m.qualify(table, 2, 0, True, 5 << 1) == (True, True)
    assert m.qualify(table, 2, 0, True, 6 << 1) == (True, False)
    read_only = [(1 << 20, action(1 << 4, m.UE, trig=1))]
    assert m.qualify(read_only, 4, m.UE, True, 0) == (False, True)
    assert m.qualify(read_only, 4, m.UE, True, 1) == (False, False)
    assert m.qualify(read_only, 4, m.CE_DATA, True, 0) == (False, False)
    assert m.qualify(read_only, 5, m.UE, True, 0) == (False, False)
    assert m.qualify([(0, 0)], 0, m.UE, True, 0) == (False, False)


# traces and rings

def test_trace_post_count():
    trace = m.Trace(post_count=2)
    trace.burst(True, False, "a")
    trace.burst(False, True, "b")
    assert trace.triggered and not trace.stopped and trace.wptr == 1
    trace.burst(True, True, "c")
    trace.burst(True, False, "d")
    assert trace.stopped and trace.wptr == 3
    trace.burst(True, False, "e")
    assert trace.wptr == 3


def test_trace_post_zero_writes_trigger_burst():
    trace = m.Trace()
    trace.burst(True, True, "a")
    assert trace.stopped and trace.memory[0] == "a" and trace.wptr == 1


def test_trace_wrap():
    trace = m.Trace()
    for k in range(257):
        trace.burst(True, False, k)
    assert trace.wrap and trace.wptr == 1 and trace.memory[0] == 256


def test_ring_packing_and_post():
    ring = m.Ring(post_count=1)
    ring.step(0, 1, 0x111, 0xABC)
    ring.step(1, 0, 0x222, 0xABD)
    assert ring.memory[0] == m.ring_word(0x111, 0, 0, 0xABC)
    assert ring.memory[0] >> 14 & 1 and not ring.memory[0] >> 15 & 0x3FFF
    ring.trigger(2)
    ring.step(2, 1, 1, 0)
    ring.step(3, 1, 2, 0)
    ring.step(6, 1, 3, 0)
    ring.step(7, 1, 4, 0)
    assert ring.wptr == 3 and ring.stopped


def test_ring_post_zero():
    ring = m.Ring()
    ring.trigger(0)
    ring.step(3, 1, 1, 0)
    ring.step(4, 0, 0, 0)
    ring.step(5, 1, 2, 0)
    ring.step(6, 1, 3, 0)
    assert ring.wptr == 1 and ring.stopped


# sideband map and readback

def test_sideband_fields():
    word = m.sideband_word(0x1234, 0x8001, 0x1FF, 0xBEEF, 0xFEDCBA987654, 0x55, True,
                           1 | 0xA << 1 | 0x2B << 5, m.SYNCED)
    assert word & 0xFFFF == 0x1234
    assert word >> 16 & 0xFFFF == 0x8001
    assert word >> 32 & 0x1FF == 0x1FF
    assert word >> 41 & 0xFFFF == 0xBEEF
    assert word >> 57 & (2**48 - 1) == 0xFEDCBA987654
    assert word >> 105 & 0x7F == 0x55
    assert word >> 112 & 1 == 1
    assert word >> 113 & 0xF == 0xA
    assert word >> 117 & 0x3F == 0x2B
    assert word >> 123 & 1 == 1
    assert word >> 124 & 3 == m.SYNCED
    assert word >> 126 == 0
    assert m.sideband_word(0, 0, 0, 0, 0, 0, False, 0x7FF, 0) == 0


def test_readback_words():
    words = m.readback_words(0x44444444_33333333_22222222_11111111, 0x88888888_77777777_66666666_55555555)
    assert words == [0x11111111, 0x22222222, 0x33333333, 0x44444444,
                     0x55555555, 0x66666666, 0x77777777, 0x88888888]
    assert m.ring_readback_words(0xAAAA_BBBB_CCCC_DDDD) == [0xCCCCDDDD, 0xAAAABBBB, 0, 0, 0, 0, 0, 0]


# whole block

def drive_burst(lpc, c, lanes, ts=0, ca=None):
    pins = idle_pins()
    pins[c] = m.ChannelPins(1, 1, *m.join_lanes(lanes, False))
    if ca is not None:
        pins[c].ca_valid, pins[c].ca_bits = 1, ca
    out = [lpc.step(pins, ts)]
    pins = idle_pins()
    pins[c] = m.ChannelPins(1, 0, *m.join_lanes(lanes, True))
    out.append(lpc.step(pins, ts + 1))
    return out


def test_block_trigger_at_n_plus_6_and_log():
    lpc = m.Lpc()
    lpc.write(0x1000, 3 << 20)
    lpc.write(0x1004, action(0x01, m.CE_DATA, log=1, trig=1))
    data, dmi, par = m.clean_burst(5)
    drive_burst(lpc, 0, [(data ^ 1, dmi, par), m.clean_burst(6)], ts=100)
    n = lpc.t - 1
    outputs = [lpc.step(idle_pins(), 0) for _ in range(8)]
    assert [n + 1 + k for k, x in enumerate(outputs) if x] == [n + 6]
    assert lpc.checked[:2] == [1, 1] and lpc.failed[:2] == [1, 0]
    lpc.write(0x0400, 0 << 8 | 0)
    words = [lpc.read(0x0420 + 4 * k) for k in range(8)]
    sideband = words[4] | words[5] << 32 | words[6] << 64 | words[7] << 96
    assert sideband >> 105 & 0x7F == m.CE_DATA
    assert sideband >> 57 & 0xFFFF == 101
    assert lpc.read(0x020C) == 1 | 1 << 9 | 1 << 10


def test_block_registers():
    lpc = m.Lpc()
    assert lpc.read(0x0000) == 0x4C502001
    assert lpc.read(0x0004) == 1
    assert lpc.read(0x0104) == 0x4002
    assert lpc.read(0x011C) is None
    assert lpc.read(0x1100) is None
    lpc.write(0x0100, 0x00FF_FFFF, strb=0b0001)
    assert lpc.read(0x0100) == 0x7F
    assert lpc.write(0x0400, 12) is True


def test_figure():
    assert round(m.throughput_gbps([1000] * 8, 1000, 0.9375), 1) == 546.1


# ECO revision

def eco_trace(post_count=0, revision=2):
    return m.Trace(post_count=post_count, revision=revision)


@pytest.mark.parametrize("revision, written", [(1, 1), (2, 2)])
def test_eco_follower_not_counted(revision, written):
    trace = eco_trace(post_count=2, revision=revision)
    trace.burst(False, True, "trigger")
    trace.burst(True, False, "error", m.UE)
    trace.burst(False, False, "follower")
    trace.burst(False, False, "clean")
    assert trace.wptr == written and not trace.stopped
    assert trace.memory[written - 1] == ("follower" if revision == 2 else "error")


@pytest.mark.parametrize("revision, words", [(1, ["a", "b"]), (2, ["a", "b", "c"])])
def test_eco_errors_in_a_row(revision, words):
    trace = eco_trace(revision=revision)
    trace.burst(True, False, "a", m.CE_DATA)
    trace.burst(True, False, "b", m.INV_FLAG)
    trace.burst(False, False, "c")
    trace.burst(False, False, "d")
    assert [trace.memory[a] for a in range(trace.wptr)] == words


def test_eco_stop_waits_for_follower():
    trace = eco_trace(post_count=1)
    trace.burst(False, True, "trigger")
    trace.burst(True, False, "error", m.PAR_UNUSED)
    assert not trace.stopped and trace.status() == 1 | 1 << 10
    trace.burst(False, False, "follower")
    assert trace.stopped and trace.wptr == 2
    trace.burst(True, False, "late", m.UE)
    assert trace.wptr == 2


def test_eco_base_stops_on_error():
    trace = eco_trace(post_count=1, revision=1)
    trace.burst(False, True, "trigger")
    trace.burst(True, False, "error", m.PAR_UNUSED)
    assert trace.stopped and trace.wptr == 1


def test_eco_stop_after_clean_count():
    trace = eco_trace(post_count=1)
    trace.burst(False, True, "trigger")
    trace.burst(True, False, "clean")
    assert trace.stopped and trace.wptr == 1


def test_eco_triggering_error_with_post_zero():
    trace = eco_trace()
    trace.burst(True, True, "error", m.UE)
    assert not trace.stopped and trace.triggered
    trace.burst(False, False, "follower")
    assert trace.stopped and trace.wptr == 2


@pytest.mark.parametrize("deferred", [False, True])
def test_eco_stop_command_drops_follower(deferred):
    trace = eco_trace(post_count=1)
    if deferred:
        trace.burst(False, True, "trigger")
    trace.burst(True, False, "error", m.CE_CHECK)
    trace.stop()
    trace.burst(False, False, "follower")
    assert trace.wptr == 1 and trace.stopped
    trace.restart()
    trace.burst(False, False, "clean")
    assert trace.wptr == 0


def test_eco_follower_that_is_an_error_has_no_follower():
    trace = eco_trace()
    trace.burst(True, False, "error", m.UE)
    trace.burst(False, False, "follower", m.NO_SYNC)
    trace.burst(False, False, "clean")
    assert trace.wptr == 2


def test_eco_logged_follower_counts():
    trace = eco_trace(post_count=2)
    trace.burst(False, True, "trigger")
    trace.burst(True, False, "first", m.UE)
    trace.burst(True, False, "second", m.UE)
    assert not trace.stopped and trace.stop_next
    trace.burst(False, False, "follower")
    assert trace.stopped and trace.wptr == 3


def test_eco_restart_clears_pending_follower():
    trace = eco_trace(post_count=1)
    trace.burst(False, True, "trigger")
    trace.burst(True, False, "error", m.UE)
    assert trace.stop_next
    trace.restart()
    trace.burst(False, False, "clean")
    assert trace.wptr == 0 and not trace.stopped


def test_eco_follower_wraps():
    trace = eco_trace()
    for k in range(255):
        trace.burst(True, False, k)
    trace.burst(True, False, "error", m.UE)
    assert trace.wptr == 0 and trace.wrap
    trace.burst(False, False, "follower")
    assert trace.wptr == 1 and trace.memory[0] == "follower"


def test_eco_late_follower():
    lpc = eco_block(2)
    data, dmi, par = m.clean_burst(41)
    drive_burst(lpc, 2, [m.clean_burst(42), (data ^ 1 << 100, dmi, par)])
    for _ in range(500):
        lpc.step(idle_pins(), 0)
    drive_burst(lpc, 2, [m.clean_burst(43), m.clean_burst(44)])
    assert lpc.read(0x02AC) & 0xFF == 2 and lpc.read(0x028C) & 0xFF == 0


def eco_block(revision):
    lpc = m.Lpc(revision=revision)
    lpc.write(0x1000, 3 << 20)
    lpc.write(0x1004, action(0xFF, 0x1F, log=1))
    return lpc


@pytest.mark.parametrize("revision", [1, 2])
def test_eco_block_lanes_apart(revision):
    lpc = eco_block(revision)
    data, dmi, par = m.clean_burst(11)
    drive_burst(lpc, 1, [(data ^ 4, dmi, par), m.clean_burst(12)])
    drive_burst(lpc, 1, [m.clean_burst(13), m.clean_burst(14)])
    drive_burst(lpc, 1, [m.clean_burst(15), m.clean_burst(16)])
    assert lpc.read(0x024C) & 0xFF == revision
    assert lpc.read(0x026C) & 0xFF == 0
    assert lpc.checked[2:4] == [3, 3] and lpc.failed[2:4] == [1, 0]


def test_eco_block_stop_and_status():
    lpc = eco_block(2)
    lpc.write(0x1008, 3 << 20)
    lpc.write(0x100C, action(0x01, 0x1F, trig=1))
    lpc.write(0x0208, 0)
    data, dmi, par = m.clean_burst(21)
    drive_burst(lpc, 0, [(data, dmi, par | 1 << 12), m.clean_burst(22)])
    assert lpc.read(0x000C) == 0 and lpc.read(0x020C) == 1 | 1 << 10
    drive_burst(lpc, 0, [m.clean_burst(23), m.clean_burst(24)])
    assert lpc.read(0x000C) == 1 and lpc.read(0x020C) == 2 | 1 << 9 | 1 << 10


def test_eco_block_stop_command():
    lpc = eco_block(2)
    data, dmi, par = m.clean_burst(31)
    drive_burst(lpc, 3, [(data, dmi ^ 1, par), (data, dmi, par ^ 2)])
    lpc.write(0x02D0, 2)
    drive_burst(lpc, 3, [m.clean_burst(32), m.clean_burst(33)])
    assert lpc.read(0x02CC) == 1 | 1 << 9
    assert lpc.read(0x02EC) == 2


def test_eco_id():
    assert m.Lpc(revision=2).read(0x0000) == 0x4C502002
    assert m.Lpc(35, revision=2).read(0x0000) == 0x4C502302


def test_eco_one_burst_after_expiry_even_if_logged():
    trace = eco_trace(post_count=1)
    trace.burst(False, True, "trigger")
    trace.burst(True, False, "expiring", m.UE)
    trace.burst(True, False, "follower", m.CE_DATA)
    trace.burst(False, False, "clean")
    assert trace.stopped and trace.wptr == 2 and trace.memory[1] == "follower"
