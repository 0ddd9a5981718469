#!/usr/bin/env python3
# ----------------------------------------------------------------------
# track_streams.py    Long streams of the coefficient tracking checks
# ----------------------------------------------------------------------

from dfe_model import SEGMENT_LENGTH, run_stream
from stream_gen import Path, fading_channel, make_stream

# 64 segments from segment 4 on
TRACK_SEGMENTS = 68
FIRST_JUDGED = 4
PREROLL = 400
TAIL = 6

# Wrong decisions that the reset coefficients make on the fading
# channel (specification 9.3)
FADING_WRONG_LIMIT = 8


class TrackStream:
    """A stream of the tracking checks. channel names the channel, noise
    and field-sync pattern, so that runs at different settings share one
    run at the reset coefficients. lock asks for lock set and held."""

    def __init__(self, name, paths, noise, field_sync, writes, exact,
                 channel=None, seeds=(1,), segments=TRACK_SEGMENTS,
                 lock=True):
        self.name = name
        self.paths = paths
        self.noise = noise
        self.field_sync = field_sync
        self.writes = writes
        self.exact = exact
        self.channel = channel or name
        self.seeds = seeds
        self.segments = segments
        self.lock = lock

    def make(self, seed, segments=None):
        segments = segments or self.segments
        return make_stream(seed, segments, self.paths, self.noise,
                           self.field_sync(segments), PREROLL, TAIL)


def every_fourth(segments):
    return tuple(range(0, segments, 4))


def first_only(segments):
    return (0,)


def second_only(segments):
    return (1,)


# The tracker case's settings (specification 9.3)
TRACKER_WRITES = [(0x02, 0x0A0E), (0x04, 0x0400), (0x05, 0x0020)]


# Reset settings on the clean, echo and pre-echo streams, and a drift
# variance that wakes the drift state on track_drift. The fading stream
# takes the workload case's settings (specification 9.3), and its slow
# twin a large RMEAS; track_tracker runs the tracker case's settings on the
# same channel.
def track_streams():
    return [
        TrackStream("track_clean", [Path(0, 1.0)], 0.5, every_fourth,
                    [], True, seeds=(1, 2, 3)),
        TrackStream("track_echo", [Path(0, 1.0), Path(3, 0.1)], 1.0,
                    every_fourth, [], True, seeds=(1, 2, 3)),
        TrackStream("track_field", [Path(0, 1.0)], 0.5, first_only,
                    [], True, seeds=(1, 2)),
        TrackStream("track_pre", [Path(0, 1.0), Path(-3, 0.1)], 1.0,
                    every_fourth, [], True, seeds=(1, 2)),
        TrackStream("track_drift", [Path(0, 1.0), Path(3, 0.1)], 1.0,
                    every_fourth, [(0x04, 0x0010)], True, seeds=(1, 2)),
        TrackStream("track_fading", fading_channel(), 3.0, second_only,
                    [(0x06, 0x1F00)], False, seeds=(11, 12, 13)),
        TrackStream("track_fading_slow", fading_channel(), 3.0, second_only,
                    [(0x05, 0x8000), (0x06, 0x1C00)], False, seeds=(11,)),
        TrackStream("track_tracker", fading_channel(), 3.0, second_only,
                    TRACKER_WRITES, False, seeds=(11, 12), segments=300,
                    lock=False),
        TrackStream("track_q1", ECHO_PATHS, 1.0, every_fourth,
                    [(0x04, 0x4000)], False, channel="track_echo",
                    lock=False),
    ] + drift_streams()


# The drift state awake (specification 9.5), 600 segments each: STEP
# 0x0A0E with Q1 2, 0x0010 and 0x0400, RMEAS at reset and 0x0020, and the
# reset STEP with Q1 from 2 to 0x0400, on a static post-echo and on the
# fading channel; the reset STEP with Q1 0x4000 and 0xFFFF, with Q0 at
# reset and at 0xFFFF, on the clean channel too. The bound is the fading
# streams' one; the reset coefficients make no wrong decision on the clean
# channel and the echo, so there none is allowed.
DRIFT_SEGMENTS = 600
ECHO_PATHS = [Path(0, 1.0), Path(3, 0.1)]
DRIFT_CHANNELS = (("clean", [Path(0, 1.0)], 0.5, every_fourth),
                  ("echo", ECHO_PATHS, 1.0, every_fourth),
                  ("fading", fading_channel(), 3.0, second_only))
DRIFT_SETTINGS = ([(0x0A0E, q1, rmeas) for q1 in (0x0002, 0x0010, 0x0400)
                   for rmeas in (0x0100, 0x0020)]
                  + [(0x050C, q1, 0x0100)
                     for q1 in (0x0002, 0x0004, 0x0010, 0x0040, 0x0100,
                                0x0400)])
LARGE_Q1_SETTINGS = [(0x050C, q1, 0x0100) for q1 in (0x4000, 0xFFFF)]
LARGE_Q1_Q0 = [(0xFFFF, q1) for q1 in (0x4000, 0xFFFF)]


def drift_stream(prefix, channel, writes, name):
    _, paths, noise, field_sync = [entry for entry in DRIFT_CHANNELS
                                   if entry[0] == channel][0]
    return TrackStream("%s_%s_%s" % (prefix, channel, name), paths, noise,
                       field_sync, writes, False, channel="drift_" + channel,
                       segments=DRIFT_SEGMENTS, lock=False)


def drift_streams():
    streams = []
    for channel, _, _, _ in DRIFT_CHANNELS:
        settings = LARGE_Q1_SETTINGS
        if channel != "clean":
            settings = DRIFT_SETTINGS + settings
        for step, q1, rmeas in settings:
            streams.append(drift_stream(
                "drift", channel, [(0x02, step), (0x04, q1), (0x05, rmeas)],
                "%04X_%04X_%04X" % (step, q1, rmeas)))
        for q0, q1 in LARGE_Q1_Q0:
            streams.append(drift_stream(
                "drift", channel, [(0x03, q0), (0x04, q1)],
                "050C_%04X_Q0_%04X" % (q1, q0)))
    return streams


# The sweep of make check-tracking-sweep, 600 segments each on the three
# channels: every STEP of SWEEP_STEPS with every Q1 of SWEEP_Q1, and the
# reset STEP with Q0 0xFFFF at Q1 0x4000 and 0xFFFF, the other settings at
# reset. No setting of Q1 may make the equalizer worse than the reset
# coefficients (specification 9.5).
SWEEP_STEPS = (0x0000, 0x050C, 0x080C, 0x050E, 0x0510, 0x0A0E)
SWEEP_Q1 = (0x0002, 0x0400, 0x1000, 0x2000, 0x4000, 0x8000, 0xFFFF)
SWEEP_Q0 = LARGE_Q1_Q0


def sweep_streams():
    streams = []
    for channel, _, _, _ in DRIFT_CHANNELS:
        for step in SWEEP_STEPS:
            for q1 in SWEEP_Q1:
                streams.append(drift_stream(
                    "sweep", channel, [(0x02, step), (0x04, q1)],
                    "%04X_%04X" % (step, q1)))
        for q0, q1 in SWEEP_Q0:
            streams.append(drift_stream(
                "sweep", channel, [(0x03, q0), (0x04, q1)],
                "050C_%04X_Q0_%04X" % (q1, q0)))
    return streams


# Streams written for the RTL testbench, with their seeds
RTL_STREAMS = {"track_clean": 1, "track_echo": 1, "track_fading": 11,
               "track_tracker": 12, "track_q1": 1}


def track_stream(name):
    return {track.name: track
            for track in track_streams() + sweep_streams()}[name]


def wrong_per_segment(stream, decisions):
    wrong = []
    for segment in range(len(decisions) // SEGMENT_LENGTH):
        first = segment * SEGMENT_LENGTH
        last = first + SEGMENT_LENGTH
        wrong.append(sum(int(sent != got) for sent, got in
                         zip(stream.sent[first:last], decisions[first:last])))
    return wrong


# CTRL with TRAIN alone: the reset coefficients stay in place
RESET_COEFFICIENTS = [(0x01, 0x0002)]


def decide(stream, fb_taps, writes):
    """The model's run of a stream and its wrong decisions per segment."""
    model = run_stream(stream.words, fb_taps, writes)
    return model, wrong_per_segment(stream, [entry[3] for entry in
                                             model.outputs])
