"""Reference model of Starnberg-LPC at its ports and registers.

The model follows the Starnberg-LPC interface specification. It works on
whole core cycles: step() takes the values at the pins in one cycle and
returns the value of xtrig_out in that cycle. Register writes act at once,
between two cycles.
"""

from dataclasses import dataclass, field

QUAL_ENTRIES = 32
REVISION = 1
CHANNELS = 4
LANES = 8
TRACE_DEPTH = 256
RING_DEPTH = 256
QUEUE_DEPTH = 16
XTRIG_DELAY = 6

# class bits
CE_DATA = 1 << 0
CE_CHECK = 1 << 1
UE = 1 << 2
PAR_UNUSED = 1 << 3
INV_FLAG = 1 << 4
NO_CMD = 1 << 5
NO_SYNC = 1 << 6

# sync states
UNKNOWN = 0
OFF = 1
STARTING = 2
SYNCED = 3


def popcount(value):
    return bin(value).count("1")


# link code

def _columns():
    weight3 = [v for v in range(512) if popcount(v) == 3]
    weight5 = [v for v in range(512) if popcount(v) == 5]
    return weight3 + weight5[:60]


COLUMNS = _columns()
COLUMN_INDEX = {h: j for j, h in enumerate(COLUMNS)}


def message(data, dmi):
    return data | (dmi << 128)


def check_bits(data, dmi):
    msg = message(data, dmi)
    check = 0
    j = 0
    while msg:
        if msg & 1:
            check ^= COLUMNS[j]
        msg >>= 1
        j += 1
    return check


def syndrome_class(syndrome):
    if syndrome == 0:
        return 0
    if popcount(syndrome) == 1:
        return CE_CHECK
    if syndrome in COLUMN_INDEX:
        return CE_DATA
    return UE


def inversion_flags(data, dmi):
    flags = 0
    for beat in range(16):
        byte = (data >> (8 * beat)) & 0xFF
        if (dmi >> beat) & 1:
            byte ^= 0xFF
        if popcount(byte) > 4:
            flags |= 1 << beat
    return flags


@dataclass
class LaneResult:
    check: int
    flags: int
    syndrome: int
    cls: int


def lane_check(data, dmi, par, inv_check_en=True, no_cmd=False, sync_state=UNKNOWN):
    check = check_bits(data, dmi)
    syndrome = (par & 0x1FF) ^ check
    cls = syndrome_class(syndrome)
    if par >> 9:
        cls |= PAR_UNUSED
    flags = inversion_flags(data, dmi)
    if inv_check_en and flags != dmi:
        cls |= INV_FLAG
    if no_cmd:
        cls |= NO_CMD
    if sync_state in (OFF, STARTING):
        cls |= NO_SYNC
    return LaneResult(check, flags, syndrome, cls)


def encode_byte(value):
    """Bus byte and DMI bit that a sender puts out for a data byte."""
    if popcount(value) > 4:
        return value ^ 0xFF, 1
    return value, 0


def clean_burst(payload):
    """Lane burst (data, dmi, par) with correct flags and check bits."""
    data = 0
    dmi = 0
    for beat in range(16):
        byte, flag = encode_byte((payload >> (8 * beat)) & 0xFF)
        data |= byte << (8 * beat)
        dmi |= flag << beat
    return data, dmi, check_bits(data, dmi)


# capture interface bit maps

def split_lanes(dq, dmi, par):
    """Per-lane bytes, DMI and parity bits of one half burst (eight beats)."""
    lanes = []
    for k in range(2):
        data = 0
        lane_dmi = 0
        lane_par = 0
        for b in range(8):
            data |= ((dq >> (16 * b + 8 * k)) & 0xFF) << (8 * b)
            lane_dmi |= ((dmi >> (2 * b + k)) & 1) << b
            lane_par |= ((par >> (2 * b + k)) & 1) << b
        lanes.append((data, lane_dmi, lane_par))
    return lanes


def join_lanes(lanes, second):
    """Channel pins (dq, dmi, par) of one half of two lane bursts."""
    dq = dmi = par = 0
    shift = 8 if second else 0
    for k, (data, lane_dmi, lane_par) in enumerate(lanes):
        for b in range(8):
            beat = shift + b
            dq |= ((data >> (8 * beat)) & 0xFF) << (16 * b + 8 * k)
            dmi |= ((lane_dmi >> beat) & 1) << (2 * b + k)
            par |= ((lane_par >> beat) & 1) << (2 * b + k)
    return dq, dmi, par


# command-address decoding

@dataclass
class Command:
    kind: str = "none"
    bank: int = 0
    column: int = 0
    sync: bool = False
    stop: bool = False

    @property
    def context(self):
        return (1 if self.kind == "WR" else 0) | (self.bank << 1) | (self.column << 5)


def decode_ca(bits):
    rise = bits & 0x7F
    fall = (bits >> 7) & 0x7F
    code = rise & 0x7
    if code == 0b011:
        return Command("RD", (rise >> 3) & 0xF, fall & 0x3F)
    if code == 0b010:
        return Command("WR", (rise >> 3) & 0xF, fall & 0x3F)
    if code == 0b001:
        stop = bool(fall & 0x8)
        sync = bool(fall & 0x7) and not stop
        return Command("CAS", sync=sync, stop=stop)
    return Command()


def ca_bits(kind, bank=0, column=0, cas_bits=0):
    if kind == "RD":
        return 0b011 | (bank << 3) | (column << 7)
    if kind == "WR":
        return 0b010 | (bank << 3) | (column << 7)
    if kind == "CAS":
        return 0b001 | (cas_bits << 7)
    raise ValueError(kind)


# command tracker

@dataclass
class Pairing:
    ctx_valid: bool
    ctx: int
    no_cmd: bool
    sync_state: int


@dataclass
class Tracker:
    rl: int = 0
    wl: int = 0
    pair_en: bool = False
    wck_pre: int = 2
    wck_idle: int = 0x40
    state: int = UNKNOWN
    timer: int = 0
    idle: int = 0
    queue: list = field(default_factory=list)
    settle_end: int = 0
    missed: int = 0
    overflow: bool = False

    def __post_init__(self):
        self.idle = self.wck_idle + self.wck_pre + 1

    def set_pair_en(self, t, value):
        if value and not self.pair_en:
            self.settle_end = t + max(self.rl, self.wl) + 2
        self.queue = []
        self.pair_en = value

    def settling(self, t):
        return self.pair_en and t < self.settle_end

    def step(self, t, ca_valid, bits, first_half):
        """Cycle t of the tracker. Returns the pairing of a first half at t."""
        cmd = decode_ca(bits) if ca_valid else Command()
        sync_before = self.state

        paired = None
        if self.queue:
            due, ctx = self.queue[0]
            late = (t - due) % 256
            if late == 0 and first_half:
                paired = ctx
                self.queue.pop(0)
            elif 1 <= late <= 127:
                self.queue.pop(0)
                self.missed = (self.missed + 1) & 0xFFFF

        if self.pair_en and cmd.kind in ("RD", "WR"):
            latency = self.rl if cmd.kind == "RD" else self.wl
            if len(self.queue) == QUEUE_DEPTH:
                self.overflow = True
            else:
                self.queue.append(((t + latency) % 256, cmd.context))

        activity = cmd.kind in ("RD", "WR") or first_half
        if cmd.stop:
            self.state = OFF
        elif self.state == UNKNOWN:
            if cmd.sync:
                self.idle = self.wck_idle + self.wck_pre + 1
            elif activity:
                self.idle = max(self.idle, self.wck_idle)
            elif self.idle == 0:
                self.state = OFF
            else:
                self.idle -= 1
        elif cmd.sync:
            if self.state == SYNCED:
                self.idle = self.wck_idle
            else:
                self.state = STARTING
                self.timer = self.wck_pre
        elif self.state == STARTING:
            if self.timer == 0:
                self.state = SYNCED
                self.idle = self.wck_idle
            else:
                self.timer -= 1
        elif self.state == SYNCED:
            if activity:
                self.idle = self.wck_idle
            elif self.idle == 0:
                self.state = OFF
            else:
                self.idle -= 1

        if not first_half:
            return None
        if paired is not None:
            return Pairing(True, paired, False, sync_before)
        no_cmd = self.pair_en and not self.settling(t)
        return Pairing(False, 0, no_cmd, sync_before)


# trigger qualifier

def entry_matches(match, action, lane, cls, ctx_valid, ctx):
    bank = match & 0xF
    bank_care = (match >> 4) & 0xF
    column = (match >> 8) & 0x3F
    column_care = (match >> 14) & 0x3F
    match_rd = (match >> 20) & 1
    match_wr = (match >> 21) & 1
    class_mask = action & 0x7F
    lane_mask = (action >> 8) & 0xFF

    if not (lane_mask >> lane) & 1:
        return False
    if class_mask and not class_mask & cls:
        return False
    compares = not (match_rd and match_wr) or bank_care or column_care
    if not compares:
        return True
    if not ctx_valid:
        return False
    write = ctx & 1
    if not (match_wr if write else match_rd):
        return False
    if ((ctx >> 1) ^ bank) & bank_care:
        return False
    if ((ctx >> 5) ^ column) & column_care:
        return False
    return True


def qualify(table, lane, cls, ctx_valid, ctx):
    log = trig = False
    for match, action in table:
        if entry_matches(match, action, lane, cls, ctx_valid, ctx):
            log |= bool((action >> 16) & 1)
            trig |= bool((action >> 17) & 1)
    return log, trig


# trace and ring words

def sideband_word(dmi, par, check, flags, ts, cls, ctx_valid, ctx, sync_state):
    if not ctx_valid:
        ctx = 0
    return (dmi
            | par << 16
            | check << 32
            | flags << 41
            | (ts & (2**48 - 1)) << 57
            | cls << 105
            | (ctx & 1) << 112
            | ((ctx >> 1) & 0xF) << 113
            | ((ctx >> 5) & 0x3F) << 117
            | int(ctx_valid) << 123
            | sync_state << 124)


def ring_word(slot0, slot1_valid, slot1, ts):
    return (slot0
            | 1 << 14
            | (slot1 if slot1_valid else 0) << 15
            | int(slot1_valid) << 29
            | (ts & (2**34 - 1)) << 30)


def readback_words(data_word, sideband):
    entry = data_word | sideband << 128
    return [(entry >> (32 * k)) & 0xFFFFFFFF for k in range(8)]


def ring_readback_words(word):
    return [word & 0xFFFFFFFF, word >> 32] + [0] * 6


# trace writer and ring

@dataclass
class Trace:
    depth: int = TRACE_DEPTH
    post_count: int = 0
    wptr: int = 0
    wrap: bool = False
    stopped: bool = False
    triggered: bool = False
    post_left: int = 0
    memory: dict = field(default_factory=dict)
    revision: int = REVISION
    follow: bool = False
    stop_next: bool = False

    def restart(self):
        self.wptr = 0
        self.wrap = False
        self.stopped = False
        self.triggered = False
        self.follow = False
        self.stop_next = False

    def stop(self):
        self.stopped = True

    def _write(self, word):
        self.memory[self.wptr] = word
        self.wptr += 1
        if self.wptr == self.depth:
            self.wptr = 0
            self.wrap = True

    def burst(self, log, trig, word, cls=0):
        following = self.follow
        self.follow = False
        if self.stopped:
            return
        if log or following:
            self._write(word)
        if self.stop_next:
            self.stop_next = False
            self.stopped = True
            return

        # a burst written only as a follower is not logged, so it is not counted and has no follower
        self.follow = self.revision == 2 and log and cls != 0
        expired = False
        if trig and not self.triggered:
            self.triggered = True
            self.post_left = self.post_count
            expired = self.post_left == 0
        elif log and self.triggered:
            self.post_left -= 1
            expired = self.post_left == 0
        if expired and self.follow:
            self.stop_next = True
        elif expired:
            self.stopped = True

    def status(self):
        return self.wptr | self.wrap << 8 | self.stopped << 9 | self.triggered << 10


@dataclass
class Ring(Trace):
    depth: int = RING_DEPTH
    trigger_cycle: int = 0
    open: bool = False
    slot0: int = 0
    slot0_ts: int = 0

    def restart(self):
        super().restart()

    def trigger(self, n):
        if self.stopped or self.triggered:
            return
        self.triggered = True
        self.trigger_cycle = n
        self.post_left = self.post_count

    def step(self, t, ca_valid, bits, ts):
        counted = self.triggered and t >= self.trigger_cycle + 5
        if not self.stopped and counted and self.post_left == 0:
            self.stopped = True
        if self.open:
            self.open = False
            word = ring_word(self.slot0, ca_valid, bits, self.slot0_ts)
            if self.stopped:
                return
            self._write(word)
            if counted:
                self.post_left -= 1
                if self.post_left == 0:
                    self.stopped = True
        elif ca_valid:
            self.open = True
            self.slot0 = bits
            self.slot0_ts = ts


# whole block

@dataclass
class ChannelPins:
    cap_valid: int = 0
    cap_first: int = 0
    dq: int = 0
    dmi: int = 0
    par: int = 0
    ca_valid: int = 0
    ca_bits: int = 0


@dataclass
class Burst:
    lane: int
    n: int
    data: int
    dmi: int
    par: int
    result: LaneResult
    ctx_valid: bool
    ctx: int
    sync_state: int
    log: bool
    trig: bool
    sideband: int


class Lpc:
    def __init__(self, qual_entries=QUAL_ENTRIES, revision=REVISION):
        self.qual_entries = qual_entries
        self.revision = revision
        self.t = 0
        self.trace_memory = [dict() for _ in range(LANES)]
        self.ring_memory = [dict() for _ in range(CHANNELS)]
        self.reset()

    def reset(self):
        self.inv_check_en = True
        self.trackers = [Tracker() for _ in range(CHANNELS)]
        self.table = [(0, 0) for _ in range(self.qual_entries)]
        self.traces = [Trace(memory=self.trace_memory[l], revision=self.revision) for l in range(LANES)]
        self.rings = [Ring(memory=self.ring_memory[c]) for c in range(CHANNELS)]
        self.ring_post = [0] * CHANNELS
        self.checked = [0] * LANES
        self.failed = [0] * LANES
        self.first = [None] * CHANNELS
        self.xtrig = {}
        self.rb_ctrl = 0
        self.entry = [0] * 8
        self.bursts = []

    # registers

    def write(self, addr, data, strb=0xF):
        addr &= 0xFFFC
        mask = sum(0xFF << (8 * b) for b in range(4) if (strb >> b) & 1)

        def merge(old):
            return (old & ~mask) | (data & mask)

        if addr == 0x0004:
            self.inv_check_en = bool(merge(int(self.inv_check_en)) & 1)
        elif addr == 0x0008:
            if data & mask & 1:
                self.checked = [0] * LANES
                self.failed = [0] * LANES
                for tracker in self.trackers:
                    tracker.missed = 0
                    tracker.overflow = False
        elif 0x0100 <= addr < 0x0180 and addr & 0x1F <= 0x18:
            c = (addr - 0x0100) >> 5
            tracker = self.trackers[c]
            ring = self.rings[c]
            offset = addr & 0x1F
            if offset == 0x00:
                old = tracker.rl | tracker.wl << 8 | tracker.pair_en << 16
                value = merge(old)
                tracker.rl = value & 0x7F
                tracker.wl = (value >> 8) & 0x7F
                pair_en = bool((value >> 16) & 1)
                if pair_en != tracker.pair_en:
                    tracker.set_pair_en(self.t, pair_en)
            elif offset == 0x04:
                value = merge(tracker.wck_pre | tracker.wck_idle << 8)
                tracker.wck_pre = value & 0xFF
                tracker.wck_idle = (value >> 8) & 0xFF
            elif offset == 0x10:
                ring.post_count = merge(ring.post_count) & 0xFF
            elif offset == 0x18:
                if data & mask & 1:
                    ring.restart()
                if data & mask & 2:
                    ring.stop()
        elif 0x0200 <= addr < 0x0300 and addr & 0x1F <= 0x10:
            lane = (addr - 0x0200) >> 5
            trace = self.traces[lane]
            offset = addr & 0x1F
            if offset == 0x08:
                trace.post_count = merge(trace.post_count) & 0xFF
            elif offset == 0x10:
                if data & mask & 1:
                    trace.restart()
                if data & mask & 2:
                    trace.stop()
        elif addr == 0x0400:
            value = merge(self.rb_ctrl) & 0xFF0F
            source = value & 0xF
            if source > 11:
                return True
            self.rb_ctrl = value
            self.entry = self.readback(source, (value >> 8) & 0xFF)
        elif 0x1000 <= addr < 0x1000 + 8 * self.qual_entries:
            e = (addr - 0x1000) >> 3
            match, action = self.table[e]
            if addr & 4:
                action = merge(action) & 0x3FF7F
            else:
                match = merge(match) & 0x3FFFFF
            self.table[e] = (match, action)
        elif not self.mapped(addr):
            return True
        return False

    def mapped(self, addr):
        if addr in (0x0000, 0x0004, 0x0008, 0x000C, 0x0400):
            return True
        if 0x0100 <= addr < 0x0180 and addr & 0x1F <= 0x18:
            return True
        if 0x0200 <= addr < 0x0300 and addr & 0x1F <= 0x10:
            return True
        if 0x0420 <= addr <= 0x043C:
            return True
        return 0x1000 <= addr < 0x1000 + 8 * self.qual_entries

    def read(self, addr):
        """Read data, or None for a transfer that completes with PSLVERR."""
        addr &= 0xFFFC
        if not self.mapped(addr):
            return None
        if addr == 0x0000:
            return 0x4C500000 | self.qual_entries << 8 | self.revision
        if addr == 0x0004:
            return int(self.inv_check_en)
        if addr == 0x000C:
            value = 0
            for lane, trace in enumerate(self.traces):
                value |= trace.stopped << lane
            for c, ring in enumerate(self.rings):
                value |= ring.stopped << (8 + c)
            return value
        if 0x0100 <= addr < 0x0180:
            c = (addr - 0x0100) >> 5
            tracker = self.trackers[c]
            ring = self.rings[c]
            offset = addr & 0x1F
            if offset == 0x00:
                return tracker.rl | tracker.wl << 8 | tracker.pair_en << 16
            if offset == 0x04:
                return tracker.wck_pre | tracker.wck_idle << 8
            if offset == 0x08:
                return (tracker.state | len(tracker.queue) << 2
                        | tracker.settling(self.t) << 8 | tracker.overflow << 9)
            if offset == 0x0C:
                return tracker.missed
            if offset == 0x10:
                return ring.post_count
            if offset == 0x14:
                return ring.status()
            return 0
        if 0x0200 <= addr < 0x0300:
            lane = (addr - 0x0200) >> 5
            offset = addr & 0x1F
            if offset == 0x00:
                return self.checked[lane]
            if offset == 0x04:
                return self.failed[lane]
            if offset == 0x08:
                return self.traces[lane].post_count
            if offset == 0x0C:
                return self.traces[lane].status()
            return 0
        if addr == 0x0400:
            return self.rb_ctrl
        if 0x0420 <= addr <= 0x043C:
            return self.entry[(addr - 0x0420) >> 2]
        if addr >= 0x1000:
            match, action = self.table[(addr - 0x1000) >> 3]
            return action if addr & 4 else match
        return 0

    def readback(self, source, addr):
        if source < LANES:
            return readback_words(*self.trace_memory[source].get(addr, (0, 0)))
        return ring_readback_words(self.ring_memory[source - LANES].get(addr, 0))

    # one core cycle

    def step(self, pins, ts):
        t = self.t
        for c in range(CHANNELS):
            self._channel(c, t, pins[c], ts)
        self.t += 1
        return self.xtrig.pop(t, False)

    def _channel(self, c, t, pin, ts):
        first_half = bool(pin.cap_valid and pin.cap_first)
        second_half = bool(pin.cap_valid and not pin.cap_first)
        held = self.first[c]
        self.first[c] = None

        if second_half and held is not None:
            self._complete(c, t, held, pin, ts)

        pairing = self.trackers[c].step(t, pin.ca_valid, pin.ca_bits, first_half)
        if first_half:
            self.first[c] = (pin.dq, pin.dmi, pin.par, pairing)

        ring = self.rings[c]
        ring.step(t, pin.ca_valid, pin.ca_bits, ts)

    def _complete(self, c, n, held, pin, ts):
        dq0, dmi0, par0, pairing = held
        halves = (split_lanes(dq0, dmi0, par0), split_lanes(pin.dq, pin.dmi, pin.par))
        channel_trig = False
        for k in range(2):
            lane = 2 * c + k
            data = halves[0][k][0] | halves[1][k][0] << 64
            dmi = halves[0][k][1] | halves[1][k][1] << 8
            par = halves[0][k][2] | halves[1][k][2] << 8
            result = lane_check(data, dmi, par, self.inv_check_en,
                                pairing.no_cmd, pairing.sync_state)
            log, trig = qualify(self.table, lane, result.cls,
                                pairing.ctx_valid, pairing.ctx)
            sideband = sideband_word(dmi, par, result.check, result.flags, ts,
                                     result.cls, pairing.ctx_valid, pairing.ctx,
                                     pairing.sync_state)
            self.checked[lane] = (self.checked[lane] + 1) & 0xFFFFFFFF
            if result.cls:
                self.failed[lane] = (self.failed[lane] + 1) & 0xFFFFFFFF
            self.traces[lane].burst(log, trig, (data, sideband), result.cls)
            if trig:
                self.xtrig[n + XTRIG_DELAY] = True
                channel_trig = True
            self.bursts.append(Burst(lane, n, data, dmi, par, result,
                                     pairing.ctx_valid, pairing.ctx,
                                     pairing.sync_state, log, trig, sideband))
        if channel_trig:
            self.rings[c].trigger(n)


def throughput_gbps(bursts_per_lane, slots, period_ns):
    """Checked bits over whole burst slots of two core cycles each."""
    bits = 128 * sum(bursts_per_lane)
    return bits / (2 * slots * period_ns)
