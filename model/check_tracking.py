#!/usr/bin/env python3
# ----------------------------------------------------------------------
# check_tracking.py    Long-stream tracking check of the model
# ----------------------------------------------------------------------

import argparse
import os
import sys
from multiprocessing import Pool

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from track_streams import (FADING_WRONG_LIMIT, FIRST_JUDGED,
                           RESET_COEFFICIENTS, decide, sweep_streams,
                           track_stream, track_streams)

FB_TAPS = (164, 192)


def run_one(job):
    name, seed, fb_taps, frozen = job
    track = track_stream(name)
    stream = track.make(seed)
    writes = track.writes + (RESET_COEFFICIENTS if frozen else [])
    model, wrong = decide(stream, fb_taps, writes)
    locks = [lock for lock, _ in model.segments]
    mse = [value for _, value in model.segments]
    return job, wrong, locks, mse


def reference_key(track, seed):
    return track.channel, seed, track.segments


def lock_held(locks):
    """Set at some boundary and never cleared after it."""
    if 1 not in locks:
        return False, None
    first = locks.index(1)
    return all(locks[first:]), first


def judge(job, wrong, locks, mse, reference):
    name, seed, fb_taps, _ = job
    track = track_stream(name)
    judged = wrong[FIRST_JUDGED:]
    held, first = lock_held(locks)
    faults = []
    if track.exact and max(judged) > 0:
        segment = FIRST_JUDGED + judged.index(max(judged))
        faults.append("%d wrong decisions in segment %d" % (max(judged),
                                                            segment))
    if not track.exact:
        limit = FADING_WRONG_LIMIT
        if max(judged) > limit:
            segment = FIRST_JUDGED + judged.index(max(judged))
            faults.append("%d wrong decisions in segment %d, over %d"
                          % (max(judged), segment, limit))
    if reference is None:
        faults.append("no run at the reset coefficients")
    elif sum(judged) > sum(reference[FIRST_JUDGED:]):
        faults.append("%d wrong decisions from segment %d on, more than the "
                      "reset coefficients' %d" % (
                          sum(judged), FIRST_JUDGED,
                          sum(reference[FIRST_JUDGED:])))
    if track.lock and not held:
        faults.append("lock not set and held (lock per boundary %s)"
                      % "".join(str(lock) for lock in locks))
    line = ("%-12s seed %2d  K %d  %d segments  wrong from segment %d: max "
            "%3d, total %5d  lock from boundary %s%s  MSE last %5d, max from "
            "%d %5d"
            % (name, seed, fb_taps, len(wrong), FIRST_JUDGED, max(judged),
               sum(judged), "-" if first is None else first,
               "" if held or first is None else " (not held)", mse[-1],
               FIRST_JUDGED, max(mse[FIRST_JUDGED:])))
    if reference is not None:
        line += "  reset coefficients: max %d, total %d" % (
            max(reference[FIRST_JUDGED:]), sum(reference[FIRST_JUDGED:]))
    return line, faults


def first_failure(jobs, processes):
    """Judges each run as soon as it and its reference are in, and stops
    the pool at the first that fails."""
    references = {}
    waiting = {}
    judged = 0
    runs = sum(1 for job in jobs if not job[3])
    with Pool(processes) as pool:
        for result in pool.imap_unordered(run_one, jobs):
            job = result[0]
            key = reference_key(track_stream(job[0]), job[1])
            if job[3]:
                references[key] = result[1]
                ready = waiting.pop(key, [])
            elif key in references:
                ready = [result]
            else:
                waiting.setdefault(key, []).append(result)
                ready = []
            for run_job, wrong, locks, mse in ready:
                judged += 1
                line, faults = judge(run_job, wrong, locks, mse,
                                     references[key])
                if faults:
                    print(line)
                    for fault in faults:
                        print("  FAIL %s seed %d K %d: %s" % (
                            run_job[0], run_job[1], run_job[2], fault))
                    pool.terminate()
                    print("Tracking: FAIL, stopped at the first failing "
                          "run, %d of %d runs judged" % (judged, runs))
                    return 1
    if waiting or judged != runs:
        print("Tracking: FAIL, %d of %d runs judged" % (judged, runs))
        return 1
    print("Tracking: PASS, %d runs" % runs)
    return 0


def main():
    parser = argparse.ArgumentParser(
        description="Run the model on the long tracking streams and judge "
                    "the decisions against the symbols sent.")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--sweep", action="store_true",
                        help="run the sweep of STEP, Q1 and Q0 in place of "
                             "the tracking streams")
    parser.add_argument("--fail-fast", action="store_true",
                        help="stop at the first failing run")
    args = parser.parse_args()

    jobs = []
    references = {}
    for track in (sweep_streams() if args.sweep else track_streams()):
        for seed in track.seeds:
            for fb_taps in FB_TAPS:
                jobs.append((track.name, seed, fb_taps, False))
            key = reference_key(track, seed)
            if key not in references:
                references[key] = (track.name, seed, FB_TAPS[0], True)
    # The longest runs first, so that the pool ends together
    jobs = list(references.values()) + jobs
    jobs.sort(key=lambda job: -track_stream(job[0]).segments)

    if args.fail_fast:
        return first_failure(jobs, args.jobs)

    with Pool(args.jobs) as pool:
        results = pool.map(run_one, jobs)

    reference = {}
    for job, wrong, _, _ in results:
        if job[3]:
            reference[reference_key(track_stream(job[0]), job[1])] = wrong

    failed = 0
    runs = 0
    for job, wrong, locks, mse in sorted(results, key=lambda r: r[0]):
        if job[3]:
            continue
        runs += 1
        track = track_stream(job[0])
        line, faults = judge(job, wrong, locks, mse,
                             reference.get(reference_key(track, job[1])))
        print(line)
        for fault in faults:
            print("  FAIL %s seed %d K %d: %s" % (job[0], job[1], job[2],
                                                  fault))
        failed += bool(faults)

    if failed:
        print("Tracking: FAIL, %d of %d runs" % (failed, runs))
        return 1
    print("Tracking: PASS, %d runs" % runs)
    return 0


if __name__ == "__main__":
    sys.exit(main())
