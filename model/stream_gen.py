#!/usr/bin/env python3
# ----------------------------------------------------------------------
# stream_gen.py    Seeded fading multipath sample streams
# ----------------------------------------------------------------------

import math

import numpy as np

from dfe_model import SEGMENT_LENGTH, MAIN_TAP, KNOWN_END, training_codes

SYMBOL_RATE = 10.762e6
SYNC_CODES = [6, 1, 1, 6]


# ----------------------------------------------------------------------
# Channel paths
# ----------------------------------------------------------------------

class Path:
    """One echo path. A positive delay is a post-echo, a negative one a
    pre-echo. The gain is a static part plus a Doppler-rotated part, and a
    step replaces the static part from a given symbol on."""

    def __init__(self, delay, gain, doppler_gain=0.0, doppler_hz=0.0,
                 phase=0.0, step_at=None, step_gain=None):
        self.delay = delay
        self.gain = gain
        self.doppler_gain = doppler_gain
        self.doppler_hz = doppler_hz
        self.phase = phase
        self.step_at = step_at
        self.step_gain = step_gain

    def gains(self, n):
        seconds = n / SYMBOL_RATE
        static = np.full(n.shape, self.gain, dtype=float)
        if self.step_at is not None:
            static = np.where(n >= self.step_at, self.step_gain, static)
        rotation = np.cos(2 * math.pi * self.doppler_hz * seconds + self.phase)
        return static + self.doppler_gain * rotation


# The fading channel of specification 9.3. Its long post-echo falls on
# b(162), so that the taps of the last feedback bank adapt away from zero
# and reach the compared outputs.
LONG_ECHO_DELAY = 162
LONG_ECHO_GAIN = 0.03


def fading_channel():
    return [Path(0, 1.0),
            Path(5, 0.06, doppler_gain=0.02, doppler_hz=150.0, phase=0.3),
            Path(-3, 0.025, doppler_gain=0.01, doppler_hz=80.0, phase=1.0),
            Path(LONG_ECHO_DELAY, LONG_ECHO_GAIN)]


# ----------------------------------------------------------------------
# Transmitted symbols
# ----------------------------------------------------------------------

def segment_codes(rng, field_sync, polarity):
    codes = rng.integers(0, 8, SEGMENT_LENGTH)
    if field_sync:
        codes[:KNOWN_END] = training_codes(polarity)
    else:
        codes[:4] = SYNC_CODES
    return codes


def transmitted_codes(rng, length, field_sync_segments, before):
    """Codes of the transmitted symbols from index -before to length - 1.
    The second PN63 is sent upright in the first field-sync segment and
    alternates from field to field after it."""
    head = rng.integers(0, 8, before)
    body = []
    polarity = 0
    for segment in range((length + SEGMENT_LENGTH - 1) // SEGMENT_LENGTH):
        field_sync = segment in field_sync_segments
        body.append(segment_codes(rng, field_sync, polarity))
        if field_sync:
            polarity ^= 1
    return np.concatenate([head] + body)[:before + length]


# ----------------------------------------------------------------------
# Stream assembly
# ----------------------------------------------------------------------

class Stream:
    def __init__(self):
        self.words = []
        self.sent = None
        self.preroll = 0


def make_stream(seed, segments, paths, noise, field_sync_segments=(),
                preroll=400, tail=6, flags=None, invalid=()):
    """Build the pad words of one case.

    The main path leads the flags by MAIN_TAP symbols: the transmitted
    symbol of segment index j arrives with accepted sample n = j - 16, so
    that the reset FFE (f(16) = 1) gives its decision at n = j, where the
    segment counter shows index j. flags lists (n, fld_sync) for every
    smp_seg_sync, and defaults to one flag per segment start."""
    rng = np.random.default_rng(seed)
    total = segments * SEGMENT_LENGTH + tail
    margin = max(abs(path.delay) for path in paths) + MAIN_TAP + 1
    before = preroll + margin
    codes = transmitted_codes(rng, total + margin, set(field_sync_segments),
                              before)

    n = np.arange(-preroll, total)
    samples = np.zeros(n.shape)
    for path in paths:
        sent_index = n + MAIN_TAP - path.delay + before
        levels = 2 * codes[sent_index] - 7
        samples += 32.0 * path.gains(n) * levels
    samples += rng.normal(0.0, noise, n.shape)
    data = np.clip(np.rint(samples), -512, 511).astype(int)

    if flags is None:
        flags = [(SEGMENT_LENGTH * s, int(s in field_sync_segments))
                 for s in range(segments + 1)]
    seg_sync = np.zeros(n.shape, dtype=int)
    fld_sync = np.zeros(n.shape, dtype=int)
    for position, field in flags:
        if 0 <= position < total:
            seg_sync[position + preroll] = 1
            fld_sync[position + preroll] = field

    valid = np.ones(n.shape, dtype=int)
    for first, last in invalid:
        valid[first + preroll:last + preroll + 1] = 0
        count = last - first + 1
        data[first + preroll:last + preroll + 1] = rng.integers(-512, 512,
                                                                count)

    stream = Stream()
    stream.preroll = preroll
    stream.words = [int((f << 12) | (s << 11) | (v << 10) | (d & 0x3FF))
                    for f, s, v, d in zip(fld_sync, seg_sync, valid, data)]
    stream.sent = codes[before:before + total]
    return stream


def symbol_error_rate(stream, decisions, first=0, last=None):
    sent = stream.sent[first:last]
    got = np.array(decisions[first:last])
    return float(np.mean(sent != got))
