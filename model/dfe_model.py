#!/usr/bin/env python3
# ----------------------------------------------------------------------
# dfe_model.py    Bit-exact symbol model of the equalizer
# ----------------------------------------------------------------------

import argparse
import sys

SEGMENT_LENGTH = 832
FF_TAPS = 64
MAIN_TAP = 16
UPDATES_PER_SLOT = 12
TAP_INDICES = 256

GOOD = "good"
BAD = "bad"
FIRST = "first"
NONE = "-"

PING = 0
PONG = 1


# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------

def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return max(low, min(high, value))


def saturate_unsigned(value, bits):
    return max(0, min((1 << bits) - 1, value))


def sat10(value):
    return saturate(value, 10)


def sat12(value):
    return saturate(value, 12)


def sat16(value):
    return saturate(value, 16)


def sat17(value):
    return saturate(value, 17)


def sat16u(value):
    return saturate_unsigned(value, 16)


def clamp(value, low, high):
    return max(low, min(high, value))


def wrap32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def level(code):
    return 2 * code - 7


# ----------------------------------------------------------------------
# Register file (settings only)
# ----------------------------------------------------------------------

REG_CTRL = 0x01
REG_STEP = 0x02
REG_Q0 = 0x03
REG_Q1 = 0x04
REG_RMEAS = 0x05
REG_LOCK_THR = 0x06
REG_LOCK_HYST = 0x07
REG_DBG_TAP = 0x12
REG_TAP_EN0 = 0x20


class Settings:
    def __init__(self):
        self.adapt = 1
        self.train = 1
        self.step_ff = 12
        self.step_fb = 5
        self.q0 = 0x0010
        self.q1 = 0x0001
        self.rmeas = 0x0100
        self.lock_thr = 0x0400
        self.lock_hyst = 0x0100
        self.dbg_tap = 0
        self.tap_en = [0xFFFF] * 16

    def write(self, address, data):
        data &= 0xFFFF
        if address == REG_CTRL:
            self.adapt = data & 1
            self.train = (data >> 1) & 1
        elif address == REG_STEP:
            self.step_ff = data & 0x1F
            self.step_fb = (data >> 8) & 0x1F
        elif address == REG_Q0:
            self.q0 = data
        elif address == REG_Q1:
            self.q1 = data
        elif address == REG_RMEAS:
            self.rmeas = data
        elif address == REG_LOCK_THR:
            self.lock_thr = data
        elif address == REG_LOCK_HYST:
            self.lock_hyst = data
        elif address == REG_DBG_TAP:
            self.dbg_tap = data & 0xFF
        elif REG_TAP_EN0 <= address <= REG_TAP_EN0 + 15:
            self.tap_en[address - REG_TAP_EN0] = data

    def tap_enabled(self, t):
        return (self.tap_en[t >> 4] >> (t & 15)) & 1


# ----------------------------------------------------------------------
# Training symbols
# ----------------------------------------------------------------------

CODE_PLUS5 = 6
CODE_MINUS5 = 1

SYNC_BITS = [1, 0, 0, 1]
VSB_MODE_BITS = [int(bit) for bit in "000010100101111101011010"]

PN511_START = 4
PN63_START = (515, 578, 641)
VSB_MODE_START = 704
KNOWN_END = 728


def g9_bits():
    bits = [0, 0, 0, 0, 0, 0, 0, 1, 0]
    while len(bits) < 511:
        n = len(bits) - 9
        bits.append(bits[n + 7] ^ bits[n + 6] ^ bits[n + 4] ^ bits[n + 3]
                    ^ bits[n + 1] ^ bits[n])
    return bits


def g6_bits():
    bits = [1, 1, 1, 0, 0, 1]
    while len(bits) < 63:
        n = len(bits) - 6
        bits.append(bits[n + 1] ^ bits[n])
    return bits


def known_bits(polarity):
    pn63 = g6_bits()
    second = [bit ^ polarity for bit in pn63]
    bits = SYNC_BITS + g9_bits() + pn63 + second + pn63 + VSB_MODE_BITS
    assert len(bits) == KNOWN_END
    return bits


def training_codes(polarity):
    return [CODE_PLUS5 if bit else CODE_MINUS5 for bit in known_bits(polarity)]


def pn63_weights():
    return [1 if bit else -1 for bit in g6_bits()]


# ----------------------------------------------------------------------
# Segment counter
# ----------------------------------------------------------------------

class SegmentCounter:
    def __init__(self):
        self.index = None

    def step(self, seg_sync):
        if self.index is None:
            self.index = 0
            return 0, FIRST
        expected = self.index + 1
        if seg_sync and expected == SEGMENT_LENGTH:
            boundary = GOOD
        elif seg_sync:
            boundary = BAD
        elif expected == SEGMENT_LENGTH:
            boundary = BAD
        else:
            boundary = NONE
        self.index = 0 if boundary != NONE else expected
        return self.index, boundary


# ----------------------------------------------------------------------
# Coefficient banks
# ----------------------------------------------------------------------

def reset_coefficient(t):
    return 16384 if t == MAIN_TAP else 0


class CoefficientBanks:
    def __init__(self, fb_taps):
        self.taps = FF_TAPS + fb_taps
        self.half = [[reset_coefficient(t) for t in range(self.taps)]
                     for _ in range(2)]
        self.active = 0

    def swap(self):
        self.active ^= 1

    def active_half(self):
        return self.half[self.active]

    def shadow_half(self):
        return self.half[self.active ^ 1]


# ----------------------------------------------------------------------
# Sample and decision lines
# ----------------------------------------------------------------------

class Lines:
    def __init__(self):
        self.samples = []
        self.decisions = []

    def x(self, m):
        return self.samples[m] if m >= 0 else 0

    def a(self, m):
        return level(self.decisions[m]) if m >= 0 else level(0)


# ----------------------------------------------------------------------
# Equalizer
# ----------------------------------------------------------------------

def ffe_sum(coef, lines, n):
    return sum(coef[k] * lines.x(n - k) for k in range(FF_TAPS))


def fbp_sum(coef, lines, n, fb_taps):
    return 32 * sum(coef[FF_TAPS - 1 + k] * lines.a(n - k)
                    for k in range(2, fb_taps + 1))


def m_term(coef, lines, n):
    b1 = coef[FF_TAPS]
    return (32 * b1 * lines.a(n - 1)) // 256


def equalizer_sum(ffe, fbp, m):
    return ffe // 256 + fbp // 256 + m


# ----------------------------------------------------------------------
# Slicer
# ----------------------------------------------------------------------

def soft_symbol(s):
    return sat10(s // 64)


def slicer_decision(s):
    return clamp(s // 4096 + 4, 0, 7)


def slicer_error(s, d, valid):
    if not valid:
        return 0
    return sat12(s // 4 - 512 * level(d))


# ----------------------------------------------------------------------
# Gradient lanes
# ----------------------------------------------------------------------

class GradientLanes:
    def __init__(self, fb_taps):
        self.fb_taps = fb_taps
        self.ff_macro = [[0] * TAP_INDICES for _ in range(2)]
        self.fb_macro = [[0] * TAP_INDICES for _ in range(2)]
        self.macro = PING

    def switch(self):
        self.macro ^= 1

    def update(self, m, i, e, lines):
        ff_words = self.ff_macro[self.macro]
        fb_words = self.fb_macro[self.macro]
        ff_touched = []
        fb_touched = []
        for c in range(UPDATES_PER_SLOT):
            u = UPDATES_PER_SLOT * i + c

            k = u % FF_TAPS
            product = e * lines.x(m - k)
            if u < FF_TAPS:
                ff_words[k] = product
            else:
                ff_words[k] = wrap32(ff_words[k] + product)
            ff_touched.append((k, ff_words[k]))

            k = 1 + u % self.fb_taps
            product = e * lines.a(m - k)
            if u < self.fb_taps:
                fb_words[k - 1] = product
            else:
                fb_words[k - 1] = wrap32(fb_words[k - 1] + product)
            fb_touched.append((k, fb_words[k - 1]))
        return ff_touched, fb_touched


# ----------------------------------------------------------------------
# Kalman tracker
# ----------------------------------------------------------------------

def gain_quotient(a, s):
    if s == 0:
        return 0
    if a >= s:
        return 32767
    return (a * 32768) // s


def sign(value):
    return -1 if value < 0 else 1


class KalmanState:
    def __init__(self, taps):
        self.c = [reset_coefficient(t) for t in range(taps)]
        self.r = [0] * taps
        self.p00 = [1024] * taps
        self.p01 = [0] * taps
        self.p11 = [0] * taps


# A tap's total, shifted right by REF_FF (FFE) or REF_FB (FBE), measures
# the coefficient's error with a gain near one. Its measurement noise is
# MSE (FFE) or 6 MSE (FBE) plus RMEAS * 4^(STEP - REF), each term and the
# sum saturating at 17 bits (specification 2.7).
SD_MAX = (1 << 17) - 1
REF_FF = 12
REF_FB = 5


def scaled_rmeas(rmeas, step, ref_step):
    shift = 2 * (step - ref_step)
    value = rmeas << shift if shift >= 0 else rmeas >> -shift
    return min(value, SD_MAX)


def measurement_noise(mse, rmeas, step, fb_lane):
    if fb_lane:
        own, user = 6 * mse, scaled_rmeas(rmeas, step, REF_FB)
    else:
        own, user = mse, scaled_rmeas(rmeas, step, REF_FF)
    return min(own + user, SD_MAX)


def half_toward_zero(value):
    return -((-value) >> 1) if value < 0 else value >> 1


def round_product(product):
    """(product + 2^14) >> 15: a Q15 product rounded to the nearest."""
    return (product + (1 << 14)) >> 15


# Every tap's update noise reaches every other tap's total through the
# error. The FBE, whose taps see few products each, adds the most, so its
# gain is held to 1/16 at any STEP (specification 2.7).
GAIN_SHIFT_MIN = {REF_FF: 0, REF_FB: 4}


def gain_limit(step, ref_step):
    """Largest gain at STEP: 2^(REF - STEP) in Q15, at most 1 (FFE) or
    1/16 (FBE)."""
    return 32767 >> max(step - ref_step, GAIN_SHIFT_MIN[ref_step])


def kalman_tap(g, c_app, c, r, p00, p01, p11, ref_step, q0, q1, rnoise,
               limit=32767):
    """rnoise is the tap's whole measurement noise R, the segment's own
    noise and the scaled RMEAS together; limit is the filter's largest
    gain at its STEP."""
    v = {"g": g, "c_app": c_app, "c": c, "r": r,
         "P00": p00, "P01": p01, "P11": p11}

    # predict, with the drift rate halving each segment
    c1 = sat16(c + r)
    r1 = half_toward_zero(r)
    p00m = sat16u(p00 + 2 * p01 + p11 + q0)
    p01m = sat16(p01 + p11) >> 1
    p11m = sat16u((p11 >> 2) + q1)

    # measure, in coefficient units
    z = sat16(c_app - (g >> ref_step))
    nu = sat17(z - c1)

    # gain
    sd = min(p00m + rnoise, SD_MAX)
    k0 = min(gain_quotient(p00m, sd), limit)
    # the drift rate halves each segment, so K1 nu moves the coefficient by
    # 2 K1 nu in all: K0 + 2 |K1| stays at or below the limit
    k1_quotient = gain_quotient(abs(p01m), sd)
    k1_limit = (limit - k0) >> 1
    k1 = sign(p01m) * min(k1_quotient, k1_limit)

    # update
    c2 = sat16(c1 + round_product(k0 * nu))
    r2 = sat16(r1 + round_product(k1 * nu))
    p00_new = sat16u(p00m - ((k0 * p00m) >> 15))
    p01_new = sat16(p01m - ((k0 * p01m) >> 15))
    p11_new = sat16u(p11m - ((k1 * p01m) >> 15))

    # output, two segments ahead
    c_out = sat16(c2 + r2 + (r2 >> 1))

    v.update({"c1": c1, "r1": r1, "P00m": p00m, "P01m": p01m, "P11m": p11m,
              "z": z, "nu": nu, "Sd": sd, "K0": k0, "K1": k1,
              "K1q": k1_quotient, "K1L": k1_limit, "c2": c2, "r2": r2, "P00n": p00_new, "P01n": p01_new,
              "P11n": p11_new, "c_out": c_out})
    return v


class KalmanTracker:
    def __init__(self, fb_taps):
        self.taps = FF_TAPS + fb_taps
        self.state = KalmanState(self.taps)
        self.dbg_grad = 0
        self.dbg_capp = 0
        self.dbg_coef = 0

    def run_pass(self, lanes, macro, banks, settings, mse):
        step_ff = settings.step_ff
        step_fb = settings.step_fb
        q0 = settings.q0
        q1 = settings.q1
        noise_ff = measurement_noise(mse, settings.rmeas, step_ff, False)
        noise_fb = measurement_noise(mse, settings.rmeas, step_fb, True)
        self.noise = (noise_ff, noise_fb)
        limit_ff = gain_limit(step_ff, REF_FF)
        limit_fb = gain_limit(step_fb, REF_FB)
        shadow = banks.shadow_half()
        st = self.state
        records = []
        for t in range(self.taps):
            # gradient total, then clear the word
            if t < FF_TAPS:
                words, word, ref_step = lanes.ff_macro[macro], t, REF_FF
                rnoise, limit = noise_ff, limit_ff
            else:
                words, word, ref_step = (lanes.fb_macro[macro], t - FF_TAPS,
                                         REF_FB)
                rnoise, limit = noise_fb, limit_fb
            g = words[word]
            words[word] = 0

            c_app = shadow[t]
            v = kalman_tap(g, c_app, st.c[t], st.r[t], st.p00[t], st.p01[t],
                           st.p11[t], ref_step, q0, q1, rnoise, limit)

            st.c[t] = v["c2"]
            st.r[t] = v["r2"]
            st.p00[t] = v["P00n"]
            st.p01[t] = v["P01n"]
            st.p11[t] = v["P11n"]

            enabled = settings.tap_enabled(t)
            written = v["c_out"] if enabled else 0
            shadow[t] = written
            v["en"] = enabled
            v["written"] = written

            if t == settings.dbg_tap:
                self.dbg_grad = g
                self.dbg_capp = c_app
                self.dbg_coef = written
            records.append(v)
        return records


# ----------------------------------------------------------------------
# Lock monitor
# ----------------------------------------------------------------------

class LockMonitor:
    def __init__(self):
        self.sum = 0
        self.mse = 0
        self.lock = 0
        self.count = 0
        self.changes = 0

    def accumulate(self, e):
        self.sum += e * e

    def restart(self):
        self.sum = 0

    def segment_mse(self):
        return min(65535, self.sum // 4096)

    def judge(self, settings):
        self.mse = self.segment_mse()
        if self.lock:
            hit = self.mse >= settings.lock_thr + settings.lock_hyst
        else:
            hit = self.mse < settings.lock_thr
        self.count = self.count + 1 if hit else 0
        if self.count == 2:
            self.lock ^= 1
            self.count = 0
            self.changes += 1
        self.sum = 0


# ----------------------------------------------------------------------
# Polarity tracker
# ----------------------------------------------------------------------

class PolarityTracker:
    def __init__(self):
        self.flag = 0
        self.sum = 0
        self.weights = pn63_weights()
        self.codes = [training_codes(0), training_codes(1)]

    def known_code(self, i):
        if i < KNOWN_END:
            return self.codes[self.flag][i]
        return None

    def observe(self, i, y):
        start = PN63_START[1]
        if start <= i < start + 63:
            if i == start:
                self.sum = 0
            self.sum += y * self.weights[i - start]
            if i == start + 62:
                self.flag = 0 if self.sum < 0 else 1
                return True
        return False


# ----------------------------------------------------------------------
# Trace writer
# ----------------------------------------------------------------------

KALMAN_COLUMNS = ["g", "c_app", "c", "r", "P00", "P01", "P11", "c1",
                  "P00m", "P01m", "P11m", "z", "nu", "Sd", "K0", "K1",
                  "c2", "r2", "P00n", "P01n", "P11n", "c_out", "en",
                  "written"]


class Trace:
    def __init__(self, stream):
        self.stream = stream
        self.symbol_header_due = True

    def event(self, n, kind, text):
        self.stream.write("%s n=%d %s\n" % (kind, n, text))
        self.symbol_header_due = True

    def symbol(self, n, i, segment, boundary, x, valid, ffe, fbp, m, s, y,
               dsl, d, e, macro, ff_touched, fb_touched):
        if self.symbol_header_due:
            self.stream.write(
                "#%7s %4s %4s %-5s %5s %1s %11s %11s %8s %9s %5s %3s %1s %6s\n"
                % ("n", "i", "seg", "class", "x", "v", "FFE", "FBP", "M",
                   "S", "y", "dsl", "d", "e"))
            self.symbol_header_due = False
        self.stream.write(
            "%8d %4d %4d %-5s %5d %1d %11d %11d %8d %9d %5d %3d %1d %6d\n"
            % (n, i, segment, boundary, x, valid, ffe, fbp, m, s, y, dsl, d,
               e))
        name = "ping" if macro == PING else "pong"
        self.stream.write("   ff %s %s\n" % (name, " ".join(
            "%d:%d" % pair for pair in ff_touched)))
        self.stream.write("   fb %s %s\n" % (name, " ".join(
            "%d:%d" % pair for pair in fb_touched)))

    def kalman(self, number, segment, macro, active, settings, noise,
               records):
        self.stream.write(
            "pass %d segment %d macro %s shadow half %d STEP_FF %d "
            "STEP_FB %d Q0 %d Q1 %d RMEAS %d R_FF %d R_FB %d\n"
            % (number, segment, "ping" if macro == PING else "pong",
               active ^ 1, settings.step_ff, settings.step_fb, settings.q0,
               settings.q1, settings.rmeas, noise[0], noise[1]))
        self.stream.write("# %4s" % "t" + "".join(
            " %10s" % name for name in KALMAN_COLUMNS) + "\n")
        for t, v in enumerate(records):
            self.stream.write("  %4d" % t + "".join(
                " %10d" % v[name] for name in KALMAN_COLUMNS) + "\n")
        self.symbol_header_due = True


# ----------------------------------------------------------------------
# Chip model
# ----------------------------------------------------------------------

class PassRecord:
    def __init__(self, number, segment, records):
        self.number = number
        self.segment = segment
        self.g = [v["g"] for v in records]
        self.c_app = [v["c_app"] for v in records]
        self.c_out = [v["written"] for v in records]
        self.k0 = [v["K0"] for v in records]
        self.k1 = [v["K1"] for v in records]
        self.k1_quotient = [v["K1q"] for v in records]
        self.k1_limit = [v["K1L"] for v in records]


class DfeModel:
    def __init__(self, fb_taps=164, settings=None, trace=None):
        if not (164 <= fb_taps <= 192 and fb_taps % 4 == 0):
            raise ValueError("FB_TAPS must be 164 to 192 in steps of 4")
        self.fb_taps = fb_taps
        self.settings = settings or Settings()
        self.trace = trace
        self.counter = SegmentCounter()
        self.banks = CoefficientBanks(fb_taps)
        self.lines = Lines()
        self.lanes = GradientLanes(fb_taps)
        self.tracker = KalmanTracker(fb_taps)
        self.lock_monitor = LockMonitor()
        self.polarity = PolarityTracker()

        self.n = 0
        self.segment = -1
        self.field_sync_segment = False
        self.first_field_sync = None

        self.outputs = []
        self.passes = []
        self.segments = []
        self.good_boundaries = 0
        self.bad_boundaries = 0

    # boundary actions
    def good_boundary(self, n):
        self.good_boundaries += 1
        ended = self.segment
        text = "good, segment %d ended" % ended
        if self.settings.adapt:
            self.banks.swap()
            records = self.tracker.run_pass(
                self.lanes, self.lanes.macro, self.banks, self.settings,
                self.lock_monitor.segment_mse())
            number = len(self.passes)
            self.passes.append(PassRecord(number, ended, records))
            pass_macro = self.lanes.macro
            text += ", ACTIVE %d, pass %d" % (self.banks.active, number)
        self.lanes.switch()
        self.lock_monitor.judge(self.settings)
        self.segments.append((self.lock_monitor.lock, self.lock_monitor.mse))
        if self.trace:
            text += ", lanes %s, MSE %d, lock %d" % (
                "ping" if self.lanes.macro == PING else "pong",
                self.lock_monitor.mse, self.lock_monitor.lock)
            self.trace.event(n, "boundary", text)
            if self.settings.adapt:
                self.trace.kalman(number, ended, pass_macro,
                                  self.banks.active, self.settings,
                                  self.tracker.noise, records)

    def bad_boundary(self, n):
        self.bad_boundaries += 1
        self.lock_monitor.restart()
        if self.trace:
            self.trace.event(n, "boundary",
                             "bad, segment %d dropped" % self.segment)

    def symbol(self, data, valid, seg_sync, fld_sync):
        n = self.n
        i, boundary = self.counter.step(seg_sync)
        if boundary == GOOD:
            self.good_boundary(n)
        elif boundary == BAD:
            self.bad_boundary(n)
        if boundary != NONE:
            self.segment += 1
            self.field_sync_segment = bool(seg_sync and fld_sync)
            if self.field_sync_segment and self.first_field_sync is None:
                self.first_field_sync = n

        # sample line
        x = data if valid else 0
        self.lines.samples.append(x)

        # equalizer, active half
        coef = self.banks.active_half()
        ffe = ffe_sum(coef, self.lines, n)
        fbp = fbp_sum(coef, self.lines, n, self.fb_taps)
        m = m_term(coef, self.lines, n)
        s = equalizer_sum(ffe, fbp, m)

        # slicer and training
        y = soft_symbol(s)
        dsl = slicer_decision(s)
        d = dsl
        if self.field_sync_segment:
            if self.settings.train:
                known = self.polarity.known_code(i)
                if known is not None:
                    d = known
            if self.polarity.observe(i, y) and self.trace:
                self.trace.event(n, "polarity", "PN63 sum C %d, flag %d" % (
                    self.polarity.sum, self.polarity.flag))
        e = slicer_error(s, d, valid)
        self.lines.decisions.append(d)

        # gradient lanes and segment error
        macro = self.lanes.macro
        ff_touched, fb_touched = self.lanes.update(n, i, e, self.lines)
        self.lock_monitor.accumulate(e)

        self.outputs.append((fld_sync, seg_sync, valid, d, y))
        if self.trace:
            self.trace.symbol(n, i, self.segment, boundary, x, valid, ffe,
                              fbp, m, s, y, dsl, d, e, macro, ff_touched,
                              fb_touched)
        self.n += 1
        return e


# ----------------------------------------------------------------------
# Stream and file helpers
# ----------------------------------------------------------------------

def unpack_stream_word(word):
    data = word & 0x3FF
    if data & 0x200:
        data -= 0x400
    return data, (word >> 10) & 1, (word >> 11) & 1, (word >> 12) & 1


def pack_output_word(fld_sync, seg_sync, valid, d, y):
    return ((fld_sync << 15) | (seg_sync << 14) | (valid << 13) | (d << 10)
            | (y & 0x3FF))


def read_hex(path):
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def read_config(path):
    values = read_hex(path)
    writes = []
    position = 0
    while position < len(values) and values[position] != 0xFF:
        writes.append((values[position], values[position + 1]))
        position += 2
    if position >= len(values):
        raise ValueError("%s does not end with address 0xFF" % path)
    return writes


def run_stream(words, fb_taps=164, writes=(), trace=None):
    settings = Settings()
    for address, data in writes:
        settings.write(address, data)
    model = DfeModel(fb_taps, settings, trace)
    dropped = 0
    is_open = False
    for word in words:
        data, valid, seg_sync, fld_sync = unpack_stream_word(word)
        if not is_open and not seg_sync:
            dropped += 1
            continue
        is_open = True
        model.symbol(data, valid, seg_sync, fld_sync)
    model.dropped = dropped
    return model


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Run the equalizer model on a stream.hex file.")
    parser.add_argument("--stream", required=True)
    parser.add_argument("--config")
    parser.add_argument("--fb-taps", type=int, default=164)
    parser.add_argument("--trace")
    parser.add_argument("--expect",
                        help="expect.hex to compare with the model outputs")
    args = parser.parse_args()

    writes = read_config(args.config) if args.config else []
    words = read_hex(args.stream)
    trace_file = open(args.trace, "w") if args.trace else None
    trace = Trace(trace_file) if trace_file else None
    model = run_stream(words, args.fb_taps, writes, trace)
    if trace_file:
        trace_file.close()

    print("dropped %d, accepted %d, good %d, bad %d, passes %d, lock %d, "
          "PN63 polarity %d" % (model.dropped, model.n, model.good_boundaries,
                                model.bad_boundaries, len(model.passes),
                                model.lock_monitor.lock, model.polarity.flag))
    for number, (lock, mse) in enumerate(model.segments):
        print("good boundary %d: MSE %d, lock %d" % (number, mse, lock))

    if args.expect:
        expected = read_hex(args.expect)
        produced = [pack_output_word(*entry) for entry in model.outputs]
        if len(expected) != len(produced):
            print("MISMATCH: %d expected entries, model gives %d"
                  % (len(expected), len(produced)))
            return 1
        for n, (want, got) in enumerate(zip(expected, produced)):
            if want != got:
                print("MISMATCH at n=%d: file %04x, model %04x"
                      % (n, want, got))
                return 1
        print("expect file matches: %d entries" % len(expected))
    return 0


if __name__ == "__main__":
    sys.exit(main())
