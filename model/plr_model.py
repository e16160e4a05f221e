"""Bit-exact reference model of Lensing-PLR, as seen at its pins and registers."""

import numpy as np

MASK32 = 0xFFFFFFFF
CODE_LEN = 1023
HALF_CHIPS = 2046
CODE_MOD = HALF_CHIPS << 32
SAT_MAX = (1 << 23) - 1
SAT_MIN = -(1 << 23)
DUMPS_PER_EPOCH = 8
SAMPLE_MIN = -32
SAMPLE_MAX = 31

COS_T = np.array([3, 1, -1, -3, -3, -1, 1, 3], dtype=np.int64)
SIN_T = np.array([1, 3, 3, 1, -1, -3, -3, -1], dtype=np.int64)

# Register addresses
ID = 0x00
CTRL = 0x01
STATUS = 0x02
SLOT_LEN = 0x03
FRAME_LEN = 0x04
FRAME_NUM = 0x05
SAMPLE_CORR = 0x06
IRQ_LEVEL = 0x07
DECIM = 0x08
DROPS = 0x09
AGC = 0x0A
CH_START = 0x0B
CH_UNGATED = 0x0C
CH_ENABLE = 0x0D
HOP_ADDR = 0x0E
HOP_DATA = 0x0F
MEAS_DATA = 0x10
LOOP_GAIN = 0x11
PERF_SAMPLES = 0x12
PERF_CYCLES = 0x13
PERF_UPDATES = 0x14
PERF_LOOP_LAT = 0x15
CHANNEL_BASE = 0x40

# ID holds a fixed part and, in its low byte, the revision of the release. Software takes
# revision 1 as a part that may miss a PERF_LOOP_LAT update. Case files carry release
# 1.0's ID as their magic word.
ID_FIXED = 0x504C5200
REVISIONS = {"1.0": 1, "1.1": 1, "1.2": 1, "1.3": 1, "1.4": 2}
RELEASE = "1.4"
ID_VALUE = ID_FIXED | REVISIONS["1.0"]
STATUS_OVERFLOW = 1 << 9
COUNT_MAX = 0xFFFF

CTRL_CORE_RESET = 1 << 0
CTRL_SAMPLE_RESET = 1 << 1
CTRL_ALL_SLOT = 1 << 2
CTRL_IRQ_LEVEL_EN = 1 << 3
CTRL_IRQ_OVERFLOW_EN = 1 << 4


def id_value(release):
    return ID_FIXED | REVISIONS[release]


def carr_init_addr(channel):
    return CHANNEL_BASE + 4 * channel


def code_init_addr(channel):
    return CHANNEL_BASE + 4 * channel + 1


def code_seed_addr(channel):
    return CHANNEL_BASE + 4 * channel + 2


# Register file at reset: address, reset value, writable bits
REGISTERS = {
    ID: (ID_VALUE, 0),
    CTRL: (0x00000001, 0x1F),
    STATUS: (0, 0),
    SLOT_LEN: (1024, 0xFFFF),
    FRAME_LEN: (8, 0x7F),
    SAMPLE_CORR: (0, 0x3FF),
    IRQ_LEVEL: (256, 0x1FF),
    DECIM: (0, 0xFF),
    AGC: (0x00000020, 0x00FFFF7F),
    CH_UNGATED: (0, 0xFFFF),
    CH_ENABLE: (0, 0xFFFF),
    HOP_ADDR: (0, 0xFF),
    LOOP_GAIN: (0, 0xE00FFFFF),
}
for _c in range(16):
    REGISTERS[carr_init_addr(_c)] = (0, MASK32)
    REGISTERS[code_init_addr(_c)] = (0, MASK32)
    REGISTERS[code_seed_addr(_c)] = (1, 0x3FF)


# Drop counters

def drop_count(count, dropped, cleared, counted_at_clear):
    """A DROPS field after one core cycle. From release 1.4 a drop in the clear's cycle counts."""
    if cleared:
        return 1 if dropped and counted_at_clear else 0
    if dropped and count != COUNT_MAX:
        return count + 1
    return count


# Arithmetic primitives

def sext(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def asr32(word, shift):
    return (sext(word, 32) >> shift) & MASK32


def sat24(value):
    return max(SAT_MIN, min(SAT_MAX, value))


def bit_length(value):
    return int(value).bit_length()


def env(a, b):
    big = max(abs(a), abs(b))
    small = min(abs(a), abs(b))
    return big + (small >> 1)


def ratio(num, den):
    shift = max(0, bit_length(den) - 24)
    if (den >> shift) == 0:
        return 0
    quotient = min(32767, ((abs(num) >> shift) << 15) // (den >> shift))
    return quotient if num >= 0 else -quotient


# Gold code

def lfsr_bits(start, taps, count):
    """Stage-10 outputs of a 10-stage register, bit i-1 holding stage i."""
    state = start & 0x3FF
    out = []
    for _ in range(count):
        out.append((state >> 9) & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> (tap - 1)) & 1
        state = ((state << 1) | feedback) & 0x3FF
    return out


def gold_code(seed):
    g1 = lfsr_bits(0x3FF, (3, 10), CODE_LEN)
    g2 = lfsr_bits(seed, (2, 3, 6, 8, 9, 10), CODE_LEN)
    return np.array([a ^ b for a, b in zip(g1, g2)], dtype=np.int64)


# Hop schedule

def hop_mix(seed, frame, table):
    x = (seed ^ frame) & MASK32
    for _ in range(4):
        x ^= table[x >> 25] & 0x00FFFFFF
        x = ((x << 8) | (x >> 24)) & MASK32
    return x


def burst_slot(seed, frame, table, frame_len):
    return hop_mix(seed, frame, table) % frame_len


def effective_slot_len(value):
    value &= 0xFFFF
    return 1024 if value < 1024 else value


def effective_frame_len(value, all_slot):
    value = min(64, max(8, value & 0x7F))
    return value & ~7 if all_slot else value


# Loop processor

def loop_errors(sums):
    sie, sqe, sip, sqp, sil, sql = sums
    early = env(sie, sqe)
    prompt = env(sip, sqp)
    late = env(sil, sql)
    e_dll = ratio(early - late, early + late)
    e_pll = ratio(sqp if sip >= 0 else -sqp, abs(sip))
    return prompt, e_dll, e_pll


def loop_filter(gain, e_dll, e_pll, carrier_freq, carr_init, code_init):
    """Returns the new carrier and code frequency words and the phase step."""
    kp = gain & 31
    ki = (gain >> 5) & 31
    kd = (gain >> 10) & 31
    ka = (gain >> 15) & 31
    aid_on = (gain >> 29) & 1
    code_on = (gain >> 30) & 1
    carr_on = (gain >> 31) & 1
    ep = (e_pll << 16) & MASK32 if carr_on else 0
    ed = (e_dll << 16) & MASK32 if code_on else 0
    carrier_freq = (carrier_freq + asr32(ep, ki)) & MASK32
    step = asr32(ep, kp)
    aiding = asr32((carrier_freq - carr_init) & MASK32, ka) if aid_on else 0
    code_freq = (code_init + aiding + asr32(ed, kd)) & MASK32
    return carrier_freq, code_freq, step


def record_words(channel, start, epoch, prompt, code_phase, theta, e_dll, e_pll):
    word0 = (0xA << 28) | (start << 27) | (channel << 23) | ((epoch % 128) << 16)
    word0 |= min(prompt >> 8, 65535)
    word3 = ((e_dll & 0xFFFF) << 16) | (e_pll & 0xFFFF)
    return [word0, code_phase & MASK32, theta & MASK32, word3]


# Stimulus

def noise_hash(index, seed):
    """Stateless 32-bit mix of the sample index, the same in the testbench."""
    h = (np.asarray(index, dtype=np.uint64) * np.uint64(0x9E3779B1) + np.uint64(seed)) & np.uint64(MASK32)
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x85EBCA77)) & np.uint64(MASK32)
    h ^= h >> np.uint64(13)
    h = (h * np.uint64(0xC2B2AE3D)) & np.uint64(MASK32)
    h ^= h >> np.uint64(16)
    return h.astype(np.int64)


class Transmitter:
    """One pseudolite: code-modulated 8-phase carrier, continuous or bursting."""

    OFF = 0
    CONTINUOUS = 1
    BURST = 2
    SLOTTED = 3

    def __init__(self, mode=OFF, code_seed=1, code_freq=0, code_phase=0, carr_freq=0,
                 carr_phase=0, amplitude=0, hop_seed=0, frame_offset=0):
        self.mode = mode
        self.code_seed = code_seed
        self.code_freq = code_freq
        self.code_phase = code_phase
        self.carr_freq = carr_freq
        self.carr_phase = carr_phase
        self.amplitude = amplitude
        self.hop_seed = hop_seed
        self.frame_offset = frame_offset

    def words(self):
        return [self.mode, self.code_seed, self.code_freq, self.code_phase >> 32,
                self.code_phase & MASK32, self.carr_freq, self.carr_phase,
                self.amplitude, self.hop_seed, self.frame_offset]


class Stimulus:
    """Sample stream indexed by j, the source's own count; j below FIRST_INDEX is zero."""

    FIRST_INDEX = 6

    def __init__(self, noise_seed=1, noise_bits=4, transmitters=(), table=None,
                 slot_len=1024, frame_len=8, guard=0, frame_num=0):
        self.noise_seed = noise_seed
        self.noise_bits = noise_bits
        self.transmitters = list(transmitters)
        self.table = table if table is not None else [0] * 128
        self.slot_len = slot_len
        self.frame_len = frame_len
        self.guard = guard
        self.frame_num = frame_num

    def samples(self, count):
        j = np.arange(count, dtype=np.int64)
        h = noise_hash(j, self.noise_seed)
        mask = (1 << self.noise_bits) - 1
        half = 1 << (self.noise_bits - 1) if self.noise_bits else 0
        i_sum = (h & mask) - half
        q_sum = ((h >> 8) & mask) - half
        for tx in self.transmitters:
            if tx.mode == Transmitter.OFF:
                continue
            code = gold_code(tx.code_seed)
            phase = (tx.code_phase + j * tx.code_freq) % CODE_MOD
            sign = 1 - 2 * code[(phase >> 32) >> 1]
            k = ((tx.carr_phase + j * tx.carr_freq) & MASK32) >> 29
            on = np.ones(count, dtype=bool)
            if tx.mode in (Transmitter.BURST, Transmitter.SLOTTED):
                on = self.burst_mask(j, tx)
            gain = tx.amplitude * sign * on
            i_sum = i_sum + gain * COS_T[k]
            q_sum = q_sum + gain * SIN_T[k]
        i_out = np.clip(i_sum, SAMPLE_MIN, SAMPLE_MAX)
        q_out = np.clip(q_sum, SAMPLE_MIN, SAMPLE_MAX)
        i_out[:self.FIRST_INDEX] = 0
        q_out[:self.FIRST_INDEX] = 0
        return i_out, q_out

    def burst_mask(self, j, tx):
        frame_samples = self.slot_len * self.frame_len
        rel = j - tx.frame_offset
        frame = rel // frame_samples
        within = rel - frame * frame_samples
        slot = within // self.slot_len
        pos = within - slot * self.slot_len
        if tx.mode == Transmitter.SLOTTED:
            return pos < self.slot_len - self.guard
        bursts = {}
        for f in np.unique(frame):
            number = (self.frame_num + int(f)) & MASK32
            bursts[int(f)] = burst_slot(tx.hop_seed, number, self.table, self.frame_len)
        burst = np.array([bursts[int(f)] for f in frame], dtype=np.int64)
        return (slot == burst) & (pos < self.slot_len - self.guard)

    def aligned(self, count, delta):
        """Stream seen by the time base when its sample t is the source's sample t + delta."""
        i_all, q_all = self.samples(count + delta)
        return i_all[delta:], q_all[delta:]


# Chip

class Channel:
    def __init__(self):
        self.running = False
        self.theta = 0
        self.carr_freq = 0
        self.code_phase = 0
        self.code_freq = 0
        self.acc = [0] * 6
        self.dumps = [None] * DUMPS_PER_EPOCH
        self.epoch = 0
        self.start_flag = False
        self.update = None
        self.changed = False
        self.carr_init = 0
        self.code_init = 0
        self.code = None


class Record:
    def __init__(self, sample, channel, epoch, words, exact):
        self.sample = sample
        self.channel = channel
        self.epoch = epoch
        self.words = words
        self.exact = exact

    def __repr__(self):
        return "Record(t=%d ch=%d e=%d %s%s)" % (
            self.sample, self.channel, self.epoch, " ".join("%08x" % w for w in self.words),
            "" if self.exact else " inexact")


class Result:
    def __init__(self):
        self.records = []
        self.epoch_starts = []
        self.frame_starts = []
        self.samples = 0


class Chip:
    """Register state and time base. run() processes one stretch from a time base start.

    cycle() steps the drop counters and OVERFLOW by one core cycle, for the order of a
    host write against a drop in that cycle.
    """

    def __init__(self, release=RELEASE):
        self.release = release
        self.regs = {addr: value for addr, (value, _) in REGISTERS.items()}
        self.regs[ID] = id_value(release)
        self.hop_table = [0] * 256
        self.frame_num = 0
        self.frame_num_pending = None
        self.start_pending = 0
        self.drops_samples = 0
        self.drops_records = 0
        self.overflow = False

    def read(self, addr):
        if addr == DROPS:
            return self.drops_records << 16 | self.drops_samples
        return self.regs.get(addr, 0)

    def cycle(self, sample_dropped=False, record_dropped=False, write=None):
        addr, data = write if write is not None else (None, 0)
        cleared = addr == DROPS
        counted = REVISIONS[self.release] >= 2
        self.drops_samples = drop_count(self.drops_samples, sample_dropped, cleared, counted)
        self.drops_records = drop_count(self.drops_records, record_dropped, cleared, counted)
        if record_dropped:
            self.overflow = True
        elif addr == STATUS and data & STATUS_OVERFLOW:
            self.overflow = False
        if write is not None and addr not in (DROPS, STATUS):
            self.write(addr, data)

    def write(self, addr, data):
        data &= MASK32
        if addr in (DROPS, STATUS):
            self.cycle(write=(addr, data))
        elif addr == FRAME_NUM:
            self.frame_num = data
            self.frame_num_pending = data
        elif addr == CH_START:
            self.start_pending |= data & 0xFFFF
        elif addr == HOP_DATA:
            self.hop_table[self.regs[HOP_ADDR]] = data
            self.regs[HOP_ADDR] = (self.regs[HOP_ADDR] + 1) & 0xFF
        elif addr in REGISTERS and REGISTERS[addr][1]:
            self.regs[addr] = data & REGISTERS[addr][1]

    def settings(self):
        all_slot = bool(self.regs[CTRL] & CTRL_ALL_SLOT)
        return {
            "slot_len": effective_slot_len(self.regs[SLOT_LEN]),
            "frame_len": effective_frame_len(self.regs[FRAME_LEN], all_slot),
            "all_slot": all_slot,
            "enable": self.regs[CH_ENABLE],
            "ungated": self.regs[CH_UNGATED],
        }

    def bursts(self, frame, frame_len):
        return [burst_slot(self.hop_table[c], frame, self.hop_table[128:], frame_len)
                for c in range(16)]

    def run(self, stream_i, stream_q, count, events=(), latency=None, gaps=(), margin=200):
        """Runs the time base for count samples from its start.

        events are host writes (t, addr, data) that land at about sample t. gaps are
        sample ranges [a, b) under the sample path reset. latency(channel, epoch) gives
        the samples from a channel's last dump to the lane taking its loop update.
        """
        result = Result()
        result.samples = count
        events = sorted(events)
        event_index = 0
        stream_i = np.asarray(stream_i[:count], dtype=np.int64)
        stream_q = np.asarray(stream_q[:count], dtype=np.int64)
        gate_ok = np.ones(count, dtype=bool)
        for a, b in gaps:
            gate_ok[a:b] = False
            stream_i = stream_i.copy()
            stream_q = stream_q.copy()
            stream_i[a:b] = 0
            stream_q[a:b] = 0
        if latency is None:
            latency = lambda channel, epoch: 0

        channels = [Channel() for _ in range(16)]
        current = self.settings()
        frame = self.frame_num
        self.frame_num_pending = None
        latched = None
        bursts = self.bursts(frame, current["frame_len"])
        frame_in_epoch = 0
        slot = 0
        dump_index = 0
        boundaries = []

        def start_channel(c):
            ch = channels[c]
            ch.running = True
            ch.theta = 0
            ch.code_phase = 0
            ch.carr_init = self.regs[carr_init_addr(c)]
            ch.code_init = self.regs[code_init_addr(c)]
            ch.carr_freq = ch.carr_init
            ch.code_freq = ch.code_init
            ch.code = gold_code(self.regs[code_seed_addr(c)])
            ch.acc = [0] * 6
            ch.dumps = [None] * DUMPS_PER_EPOCH
            ch.epoch = 0
            ch.start_flag = True
            ch.update = None
            ch.changed = False

        starts = current["enable"]
        self.start_pending &= ~starts
        for c in range(16):
            if starts >> c & 1:
                start_channel(c)

        t = 0
        while t < count:
            # host writes before this boundary
            while event_index < len(events) and events[event_index][0] < t:
                self.write(events[event_index][1], events[event_index][2])
                event_index += 1

            frame_len = current["frame_len"]
            slot_len = current["slot_len"]
            if slot == 0:
                epoch_start = current["all_slot"] or frame_in_epoch == 0
                if t > 0 and epoch_start and latched is not None:
                    current = latched["settings"]
                    frame_len = current["frame_len"]
                    slot_len = current["slot_len"]
                    for c in range(16):
                        if latched["starts"] >> c & 1:
                            start_channel(c)
                    for c in range(16):
                        if not current["enable"] >> c & 1:
                            channels[c].running = False
                    latched = None
                result.frame_starts.append((t, frame))
                latch_point = current["all_slot"] or frame_in_epoch == DUMPS_PER_EPOCH - 1
                if latch_point:
                    new = self.settings()
                    starts = self.start_pending & new["enable"]
                    self.start_pending &= ~starts
                    next_frame = self.frame_num_pending
                    self.frame_num_pending = None
                    latched = {"settings": new, "starts": starts, "frame": next_frame}
                    boundaries.append(t)
                    next_len = new["frame_len"]
                else:
                    next_frame = None
                    next_len = frame_len
                if next_frame is None:
                    next_frame = (frame + 1) & MASK32
                next_bursts = self.bursts(next_frame, next_len)
            if current["all_slot"]:
                if slot % DUMPS_PER_EPOCH == 0:
                    dump_index = 0
                    result.epoch_starts.append(t)
            elif slot == 0 and frame_in_epoch == 0:
                result.epoch_starts.append(t)
            if not current["all_slot"]:
                dump_index = frame_in_epoch

            length = slot_len
            if slot == frame_len - 1:
                boundaries.append(t)
                length = slot_len + sext(self.regs[SAMPLE_CORR], 10)
                self.regs[SAMPLE_CORR] = 0
            end = min(t + length, count)

            ready = []
            for c in range(16):
                ch = channels[c]
                if not ch.running or not current["enable"] >> c & 1:
                    continue
                gated = bool(current["ungated"] >> c & 1) or bursts[c] == slot
                self._process(ch, t, end, gated, stream_i, stream_q, gate_ok)
                dumps_here = current["all_slot"] or bursts[c] == slot
                if end == t + length and dumps_here:
                    ch.dumps[dump_index] = list(ch.acc)
                    ch.acc = [0] * 6
                    if dump_index == DUMPS_PER_EPOCH - 1:
                        ready.append(c)
            # A start taken at the next frame start clears the dumps before the loop
            # processor reads them, so the epoch that ends here gives no record.
            frame_ends = slot + 1 >= frame_len
            for c in ready:
                if frame_ends and latched is not None and latched["starts"] >> c & 1:
                    channels[c].dumps = [None] * DUMPS_PER_EPOCH
                    continue
                self._loop(c, channels[c], end - 1, latency, result)

            t = end
            boundaries.append(t)
            if current["all_slot"]:
                dump_index += 1
            slot += 1
            if slot >= frame_len:
                slot = 0
                frame_in_epoch = (frame_in_epoch + 1) % DUMPS_PER_EPOCH
                frame = next_frame
                bursts = next_bursts

        for when, _, _ in events:
            for b in boundaries:
                assert not (when - 10 <= b < when + margin) or when >= count, \
                    "write at %d too close to boundary %d" % (when, b)
        return result

    def _process(self, ch, a, b, gated, stream_i, stream_q, gate_ok):
        """Runs the channel's NCOs over samples [a, b), taking a loop update on the way."""
        cursor = a
        if ch.update is not None and a <= ch.update[0] < b:
            sample, carr_freq, code_freq, step = ch.update
            self._span(ch, cursor, sample, gated, stream_i, stream_q, gate_ok)
            ch.update = None
            if carr_freq != ch.carr_freq or code_freq != ch.code_freq or step:
                ch.changed = True
            ch.carr_freq = carr_freq
            ch.code_freq = code_freq
            ch.theta = (ch.theta + step) & MASK32
            cursor = sample
        self._span(ch, cursor, b, gated, stream_i, stream_q, gate_ok)

    def _span(self, ch, a, b, gated, stream_i, stream_q, gate_ok):
        n = np.arange(b - a, dtype=np.int64)
        if gated:
            theta = (ch.theta + n * ch.carr_freq) & MASK32
            phase = (ch.code_phase + n * ch.code_freq) % CODE_MOD
            half = phase >> 32
            k = theta >> 29
            i_s = stream_i[a:b]
            q_s = stream_q[a:b]
            i_w = i_s * COS_T[k] + q_s * SIN_T[k]
            q_w = q_s * COS_T[k] - i_s * SIN_T[k]
            on = gate_ok[a:b]
            i_w = np.where(on, i_w, 0)
            q_w = np.where(on, q_w, 0)
            for arm, offset in enumerate((1, 0, -1)):
                sign = 1 - 2 * ch.code[((half + offset) % HALF_CHIPS) >> 1]
                ch.acc[2 * arm] = self._accumulate(ch.acc[2 * arm], sign * i_w)
                ch.acc[2 * arm + 1] = self._accumulate(ch.acc[2 * arm + 1], sign * q_w)
        length = b - a
        ch.theta = (ch.theta + length * ch.carr_freq) & MASK32
        ch.code_phase = (ch.code_phase + length * ch.code_freq) % CODE_MOD

    @staticmethod
    def _accumulate(start, terms):
        sums = start + np.cumsum(terms)
        if len(sums) == 0:
            return start
        if sums.max() <= SAT_MAX and sums.min() >= SAT_MIN:
            return int(sums[-1])
        value = start
        for term in terms.tolist():
            value = sat24(value + term)
        return value

    def _loop(self, c, ch, sample, latency, result):
        sums = [sum(d[i] for d in ch.dumps) for i in range(6)]
        prompt, e_dll, e_pll = loop_errors(sums)
        decim = self.regs[DECIM]
        exact = not ch.changed
        if ch.epoch % (decim + 1) == 0:
            words = record_words(c, int(ch.start_flag), ch.epoch, prompt, ch.code_phase >> 11,
                                 ch.theta, e_dll, e_pll)
            result.records.append(Record(sample, c, ch.epoch, words, exact))
            ch.start_flag = False
        carr_freq, code_freq, step = loop_filter(self.regs[LOOP_GAIN], e_dll, e_pll, ch.carr_freq,
                                                 ch.carr_init, ch.code_init)
        ch.update = (sample + 1 + latency(c, ch.epoch), carr_freq, code_freq, step)
        ch.epoch += 1
        ch.dumps = [None] * DUMPS_PER_EPOCH

