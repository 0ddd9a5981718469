#!/usr/bin/env python3
# ----------------------------------------------------------------------
# make_cases.py    Test vectors of the verification cases
# ----------------------------------------------------------------------

import argparse
import os
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from dfe_model import (FF_TAPS, REF_FB, REF_FF, SEGMENT_LENGTH, Settings,
                       TAP_INDICES, Trace, gain_limit,
                       pack_output_word, reset_coefficient, run_stream)
from stream_gen import Path, fading_channel, make_stream, symbol_error_rate
from track_streams import (FIRST_JUDGED, RESET_COEFFICIENTS, RTL_STREAMS,
                           TRACK_SEGMENTS, decide, track_streams)

PREROLL = 400
TAIL = 6
SIZE_LIMIT = 2000000

# step case settling figure
STEP_TAP = 21
STEP_SEGMENT = 2
SETTLE_SEGMENT = 7
SETTLE_BAND = 0.10
OVERSHOOT_LIMIT = 0.20

# tracker case gains: K0 of each filter reaches the gain limit of its STEP,
# K1 of the FFE passes below its limit (limit - K0) / 2 and above
# TRACKER_K1_LOW in one pass, and is held to zero with K0 at the limit
# and its quotient above zero in another (specification 2.7)
TRACKER_K1_LOW = 1 << 10

# drift case: at a small Sd, K1 of the FFE passes below its limit and
# above one eighth in one pass, and is held to its limit, above zero, in
# another; K0 of the FBE reaches its limit of 1/8
DRIFT_K1_LOW = 1 << 12


# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

def clean_channel():
    return [Path(0, 1.0)]


def step_channel():
    return [Path(0, 1.0),
            Path(5, 0.02, step_at=STEP_SEGMENT * SEGMENT_LENGTH,
                 step_gain=0.08),
            Path(-2, 0.02)]


# ----------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, segments, paths, noise, writes,
                 field_sync=(), flags=None, invalid=(), tail=TAIL):
        self.name = name
        self.seed = seed
        self.segments = segments
        self.paths = paths
        self.noise = noise
        self.writes = writes
        self.field_sync = field_sync
        self.flags = flags
        self.invalid = invalid
        self.tail = tail


def build_cases():
    start = [SEGMENT_LENGTH * s for s in range(6)]
    cases = [
        Case("workload", 11, 4, fading_channel(), 3.0,
             [(0x06, 0x1F00), (0x12, 68)],
             field_sync=(1,)),
        Case("step", 23, 8, step_channel(), 3.0,
             [(0x02, 0x1F0C), (0x03, 0x4000), (0x05, 0x1000),
              (0x12, STEP_TAP)]),
        Case("syncfault", 37, 5, fading_channel(), 3.0,
             [(0x12, 68)],
             flags=[(start[0], 0), (start[1], 0), (start[1] + 400, 0),
                    (start[2], 0), (start[3], 0), (start[5] + 4, 0)],
             tail=10),
        Case("invalid", 41, 3, fading_channel(), 3.0,
             [(0x20, 0xFFF0), (0x24, 0xFFEF),
              (0x26, 0xFF00), (0x12, 68)],
             invalid=[(SEGMENT_LENGTH + 300, SEGMENT_LENGTH + 309)]),
        Case("tracker", 53, 4, fading_channel(), 3.0,
             [(0x02, 0x0A0E), (0x04, 0x0400), (0x05, 0x0020), (0x12, 68)],
             field_sync=(1,)),
        Case("drift", 59, 4, clean_channel(), 0.5,
             [(0x04, 0x0400), (0x05, 0x0400), (0x12, 68)],
             field_sync=(1,)),
    ]
    return cases


def run_case(case, fb_taps, trace=None):
    stream = make_stream(case.seed, case.segments, case.paths, case.noise,
                         case.field_sync, PREROLL, case.tail, case.flags,
                         case.invalid)
    model = run_stream(stream.words, fb_taps, case.writes, trace)
    return stream, model


# ----------------------------------------------------------------------
# Checks on the model results
# ----------------------------------------------------------------------

class CaseError(Exception):
    pass


def segment_mse(model):
    return [mse for _, mse in model.segments]


def check_workload(stream, model):
    decisions = [entry[3] for entry in model.outputs]
    error_rate = symbol_error_rate(stream, decisions, 16, SEGMENT_LENGTH)
    mse = segment_mse(model)
    if error_rate > 0.03:
        raise CaseError("workload: decision error rate %.3f at reset "
                        "coefficients is above 0.03" % error_rate)
    if not model.segments or not model.segments[-1][0]:
        raise CaseError("workload: no lock at the last good boundary")
    if mse[-1] >= min(mse[0], mse[1]):
        raise CaseError("workload: MSE %s does not improve" % mse)
    return "reset error rate %.4f, MSE per segment %s, lock %s" % (
        error_rate, mse, [lock for lock, _ in model.segments])


def applied_coefficients(model, tap):
    """Coefficient of tap t applied in segments 0, 1, 2, ... The passes
    past the end of the stream give the segments that would follow."""
    applied = [reset_coefficient(tap)] * 2
    applied += [record.c_out[tap] for record in model.passes]
    return applied


def check_step(model):
    applied = applied_coefficients(model, STEP_TAP)
    last = len(applied) - 1
    before = applied[STEP_SEGMENT + 1]
    final = applied[last]
    step = final - before
    if abs(step) < 256:
        raise CaseError("step: the tap moved by %d only" % step)
    direction = 1 if step > 0 else -1
    for segment in range(SETTLE_SEGMENT, last + 1):
        off = abs(applied[segment] - final) / abs(step)
        if off > SETTLE_BAND:
            raise CaseError(
                "step: f(%d) in segment %d is %d, %.0f%% of the step from its "
                "final value %d" % (STEP_TAP, segment, applied[segment],
                                    100 * off, final))
    for segment in range(STEP_SEGMENT + 2, last + 1):
        over = direction * (applied[segment] - final) / abs(step)
        if over > OVERSHOOT_LIMIT:
            raise CaseError(
                "step: f(%d) in segment %d overshoots by %.0f%% of the step"
                % (STEP_TAP, segment, 100 * over))
    return "f(%d) applied per segment %s, step %d" % (STEP_TAP, applied, step)


def tracker_gains(model, lane_first, name="k1"):
    """K0 or K1 of each pass, or K1's quotient (k1_quotient) or limit
    (k1_limit). Every tap of a lane has the same covariance, and so the
    same gain, in a pass."""
    return [getattr(record, name)[lane_first] for record in model.passes]


def drift_gains(model, lane_first):
    """(K1, quotient, limit) of each pass of a lane"""
    return list(zip(tracker_gains(model, lane_first),
                    tracker_gains(model, lane_first, "k1_quotient"),
                    tracker_gains(model, lane_first, "k1_limit")))


def k1_passed(gains, low):
    """A pass whose K1 is its quotient, under the limit and above low"""
    return any(abs(k1) == quotient and quotient < limit and abs(k1) > low
               for k1, quotient, limit in gains)


def k1_held(gains, low):
    """A pass whose K1 is held to its limit, at least low, under the
    quotient"""
    return any(abs(k1) == limit and limit < quotient and limit >= low
               for k1, quotient, limit in gains)


def check_tracker(case, model):
    gains = drift_gains(model, 0)
    if not k1_passed(gains, TRACKER_K1_LOW) or not k1_held(gains, 0):
        raise CaseError("tracker: K1, quotient and limit of the FFE per "
                        "pass %s: K1 does not pass above %d under its limit "
                        "in one pass and stay held to its limit in another"
                        % (gains, TRACKER_K1_LOW))
    settings = Settings()
    for address, data in case.writes:
        settings.write(address, data)
    for lane_first, step, ref_step in ((0, settings.step_ff, REF_FF),
                                       (FF_TAPS, settings.step_fb, REF_FB)):
        limit = gain_limit(step, ref_step)
        k0 = tracker_gains(model, lane_first, "k0")
        if max(k0) != limit:
            raise CaseError("tracker: K0 of tap %d per pass %s does not "
                            "reach the gain limit %d" % (lane_first, k0,
                                                         limit))
    mse = segment_mse(model)
    if mse[-1] >= min(mse[0], mse[1]):
        raise CaseError("tracker: MSE %s does not improve" % mse)
    return "K1, quotient and limit of the FFE per pass %s, K0 at the gain " \
        "limits, MSE per segment %s" % (gains, mse)


def check_drift(model):
    ffe = drift_gains(model, 0)
    fbe = tracker_gains(model, FF_TAPS, "k0")
    limit = gain_limit(Settings().step_fb, REF_FB)
    if not k1_passed(ffe, DRIFT_K1_LOW) or not k1_held(ffe, 1) \
            or max(fbe) != limit:
        raise CaseError("drift: K1, quotient and limit of the FFE per pass "
                        "%s: K1 does not pass above %d under its limit in one "
                        "pass and stay held to a limit above zero in "
                        "another, or K0 of the FBE per pass %s does not reach "
                        "its limit %d" % (ffe, DRIFT_K1_LOW, fbe, limit))
    return "K1, quotient and limit of the FFE per pass %s, K0 of the FBE " \
        "per pass %s, MSE per segment %s" % (ffe, fbe, segment_mse(model))


# ----------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------

def write_lines(path, values, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value & mask))


def pass_lines(model, field):
    values = []
    for record in model.passes:
        column = getattr(record, field)
        values += column + [0] * (TAP_INDICES - len(column))
    return values


def write_readme(directory, case, command, fb_taps):
    banner = "-" * 70
    title = "Generated vectors of the %s case" % case.name
    body = textwrap.fill(
        "The files of this directory are generated by model/make_cases.py "
        "with the command ``%s`` (FB_TAPS %d, stream seed %d) and must not "
        "be edited by hand. Their formats are given in section 9.2 of the "
        "specification and the case in section 9.3."
        % (command, fb_taps, case.seed), 76)
    text = ".. %s\n.. README.rst    %s\n.. %s\n\n%s\n%s\n\n%s\n" % (
        banner, title, banner, case.name, "=" * len(case.name), body)
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(text)


def write_case(out, case, stream, model, fb_taps, command):
    directory = os.path.join(out, case.name)
    os.makedirs(directory, exist_ok=True)

    def path(name):
        return os.path.join(directory, name)

    write_lines(path("stream.hex"), stream.words, 4)
    write_lines(path("expect.hex"),
                [pack_output_word(*entry) for entry in model.outputs], 4)

    config = []
    for address, data in case.writes:
        config += [address, data]
    write_lines(path("config.hex"), config + [0xFF], 4)

    write_lines(path("pass_g.hex"), pass_lines(model, "g"), 8)
    write_lines(path("pass_capp.hex"), pass_lines(model, "c_app"), 4)
    write_lines(path("pass_cout.hex"), pass_lines(model, "c_out"), 4)
    write_lines(path("segments.hex"),
                [(lock << 16) | mse for lock, mse in model.segments], 8)

    first_field = model.first_field_sync
    counts = [model.dropped, model.n, model.good_boundaries,
              model.bad_boundaries, len(model.passes), fb_taps,
              0xFFFFFFFF if first_field is None else first_field,
              model.polarity.flag]
    write_lines(path("counts.hex"), counts, 8)
    write_readme(directory, case, command, fb_taps)


def write_track_stream(out, track, seed, command, shared_with=None):
    """Long stream for the RTL tracking runs: the pad words, the settings
    and the code sent at each accepted symbol, without model outputs.
    A run on the stream of another run (shared_with) gets only its
    settings and reference count. Returns the stream."""
    directory = os.path.join(out, track.name)
    os.makedirs(directory, exist_ok=True)
    stream = track.make(seed, TRACK_SEGMENTS)
    if shared_with is None:
        write_lines(os.path.join(directory, "stream.hex"), stream.words, 4)
        write_lines(os.path.join(directory, "sent.hex"), list(stream.sent),
                    1)
    config = []
    for address, data in track.writes:
        config += [address, data]
    write_lines(os.path.join(directory, "config.hex"), config + [0xFF], 4)
    _, wrong = decide(stream, 164, track.writes + RESET_COEFFICIENTS)
    write_lines(os.path.join(directory, "reference.hex"),
                [sum(wrong[FIRST_JUDGED:])], 4)
    banner = "-" * 70
    title = "Generated stream of the %s run" % track.name
    if shared_with is None:
        files = ("stream.hex and config.hex have the formats of section 9.2 "
                 "of the specification. sent.hex holds, for each accepted "
                 "symbol n, the code of the symbol sent, which output entry "
                 "n must carry.")
    else:
        files = ("The run streams stream.hex of %s and judges its decisions "
                 "against sent.hex there. config.hex has the format of "
                 "section 9.2 of the specification." % shared_with)
    body = textwrap.fill(
        "The files of this directory are generated by model/make_cases.py "
        "with the command ``%s`` (stream seed %d) and must not be edited by "
        "hand. %s reference.hex holds the wrong decisions that the reset "
        "coefficients (CTRL 0x0002) make on the stream from segment %d on."
        % (command, seed, files, FIRST_JUDGED), 76)
    text = ".. %s\n.. README.rst    %s\n.. %s\n\n%s\n%s\n\n%s\n" % (
        banner, title, banner, track.name, "=" * len(track.name), body)
    with open(os.path.join(directory, "README.rst"), "w") as handle:
        handle.write(text)
    return stream


def tree_size(out, names):
    total = 0
    for name in names:
        directory = os.path.join(out, name)
        for entry in os.listdir(directory):
            total += os.path.getsize(os.path.join(directory, entry))
    return total


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(
        description="Write the vectors of the verification cases.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--fb-taps", type=int, default=164)
    parser.add_argument("--trace-dir",
                        help="also write NAME.trace of every case here")
    args = parser.parse_args()

    command = "python3 model/make_cases.py --out tests/cases"
    if args.fb_taps != 164:
        command += " --fb-taps %d" % args.fb_taps

    cases = build_cases()
    results = []
    try:
        for case in cases:
            stream, model = run_case(case, args.fb_taps)
            if case.name == "workload":
                print("workload: " + check_workload(stream, model))
            if case.name == "step":
                print("step: " + check_step(model))
            if case.name == "tracker":
                print("tracker: " + check_tracker(case, model))
            if case.name == "drift":
                print("drift: " + check_drift(model))
            results.append((case, stream, model))
    except CaseError as error:
        print("FAIL " + str(error))
        return 1

    for case, stream, model in results:
        write_case(args.out, case, stream, model, args.fb_taps, command)
        print("%-10s accepted %5d, good %d, bad %d, passes %d, MSE %s"
              % (case.name, model.n, model.good_boundaries,
                 model.bad_boundaries, len(model.passes), segment_mse(model)))

    written = {}
    for track in track_streams():
        if track.name in RTL_STREAMS:
            key = (track.channel, RTL_STREAMS[track.name])
            stream = write_track_stream(args.out, track,
                                        RTL_STREAMS[track.name], command,
                                        written.get(key))
            written.setdefault(key, track.name)
            print("%-12s %d segments, seed %d" % (
                track.name, stream.sent.size // SEGMENT_LENGTH,
                RTL_STREAMS[track.name]))

    if args.trace_dir:
        os.makedirs(args.trace_dir, exist_ok=True)
        for case in cases:
            with open(os.path.join(args.trace_dir, case.name + ".trace"),
                      "w") as handle:
                run_case(case, args.fb_taps, Trace(handle))

    size = tree_size(args.out, [case.name for case in cases]
                     + list(RTL_STREAMS))
    print("vectors: %d bytes" % size)
    if size >= SIZE_LIMIT:
        print("FAIL vectors take %d bytes, limit %d" % (size, SIZE_LIMIT))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
