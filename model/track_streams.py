#!/usr/bin/env python3
# ----------------------------------------------------------------------
# track_streams.py    Long streams of the coefficient tracking checks
# ----------------------------------------------------------------------

from dfe_model import SEGMENT_LENGTH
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
    def __init__(self, name, paths, noise, field_sync, writes, exact):
        self.name = name
        self.paths = paths
        self.noise = noise
        self.field_sync = field_sync
        self.writes = writes
        self.exact = exact

    def make(self, seed, segments=TRACK_SEGMENTS):
        return make_stream(seed, segments, self.paths, self.noise,
                           self.field_sync(segments), PREROLL, TAIL)


def every_fourth(segments):
    return tuple(range(0, segments, 4))


def first_only(segments):
    return (0,)


def second_only(segments):
    return (1,)


# Reset settings on the clean, echo and pre-echo streams, and a drift
# variance that wakes the drift state on track_drift. The fading stream
# takes the workload case's settings (specification 9.3), and its slow
# twin a large RMEAS.
def track_streams():
    return [
        TrackStream("track_clean", [Path(0, 1.0)], 0.5, every_fourth,
                    [], True),
        TrackStream("track_echo", [Path(0, 1.0), Path(3, 0.1)], 1.0,
                    every_fourth, [], True),
        TrackStream("track_field", [Path(0, 1.0)], 0.5, first_only,
                    [], True),
        TrackStream("track_pre", [Path(0, 1.0), Path(-3, 0.1)], 1.0,
                    every_fourth, [], True),
        TrackStream("track_drift", [Path(0, 1.0), Path(3, 0.1)], 1.0,
                    every_fourth, [(0x04, 0x0010)], True),
        TrackStream("track_fading", fading_channel(), 3.0, second_only,
                    [(0x06, 0x1F00)], False),
        TrackStream("track_fading_slow", fading_channel(), 3.0, second_only,
                    [(0x05, 0x8000), (0x06, 0x1C00)], False),
    ]


# Streams written for the RTL testbench, with their seeds
RTL_STREAMS = {"track_clean": 1, "track_echo": 1, "track_fading": 11}


def track_stream(name):
    return {track.name: track for track in track_streams()}[name]


def wrong_per_segment(stream, decisions):
    wrong = []
    for segment in range(len(decisions) // SEGMENT_LENGTH):
        first = segment * SEGMENT_LENGTH
        last = first + SEGMENT_LENGTH
        wrong.append(sum(int(sent != got) for sent, got in
                         zip(stream.sent[first:last], decisions[first:last])))
    return wrong
