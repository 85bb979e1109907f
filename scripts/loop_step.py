#!/usr/bin/env python3
"""Step and start-up response of the ratio loop filter, bit for bit as the RTL computes it."""
import argparse
import sys
from concurrent.futures import ProcessPoolExecutor

import numpy as np

RATIO_MIN = 0x3A9FBE76C9
RATIO_MAX = 0x45C28F5C28F
ONE = 1 << 40
FRAME = 1 << 24
LOCK_TOL = 0x0010_0000
LOCK_FRAMES = 16
RESET_GAIN = 0x0E06
RESET_SLEW = 0x0100_0000

# input frames per output frame, from 44.1 kHz to 192 kHz either way
RATIOS = [1.0, 48.0 / 44.1, 44.1 / 48.0, 192.0 / 44.1, 44.1 / 192.0]

# Start-up increments off by these fractions. T16 reads up to 1.5 input
# frame periods long or one period short, so the increment is 8.6% low to
# 6.7% high; 9.4% either way covers both.
START_ERRORS = [-0.094, -0.05, -0.025, -0.01, 0.01, 0.025, 0.05, 0.094]

# After the lock the stream is in FILL or PLAY, without re-centring. The
# increment can still be off by up to 2^-8 then, since |e| stayed under
# 1/16 frame for 16 frames, and the slew limit takes 2^32 / LOOP_SLEW frames
# to move it that far, so the swing that follows has passed well within
# twice that. The swing limit lies just above the largest swing over every
# start-up increment of the range (32.03 frames at LOOP_SLEW 2^18, from
# scripts/loop_start_sweep.c), so that a change that widens it fails.
AFTER_LOCK = 4096
START_FRAMES = 1 << 21
SWING_LIMIT = 33 * FRAME

FILTERS = {
    "release-2.3": "the integrator holds while the slew limit cuts the step, and a re-centring sets it to the increment",
    "release-2.2": "the integrator holds while the slew limit cuts the step",
    "release-2.1": "the integrator adds the error in every frame",
}


def clamp_ratio(value):
    return np.clip(value, RATIO_MIN, RATIO_MAX)


def scaled_error(error, shift):
    # (e <<< 16) >>> K, saturated to the adder's 45 bits
    return np.clip(np.right_shift(error << 16, shift), -(1 << 44), (1 << 44) - 1)


def loop_filter(error, kp, ki, slew, integrator, incr, filter_name):
    """One frame of the filter; returns the new integrator and increment."""
    proportional = scaled_error(error, kp)
    candidate = clamp_ratio(integrator + scaled_error(error, ki))
    if filter_name == "release-2.1":
        target = candidate + proportional
    else:
        target = integrator + proportional
    difference = target - incr
    limited = (difference > slew) | (difference < -slew)
    incr = clamp_ratio(incr + np.clip(difference, -slew, slew))
    if filter_name == "release-2.1":
        integrator = candidate
    else:
        integrator = np.where(limited, integrator, candidate)
    return integrator, incr


def loop_error(writer, reader):
    # the read position truncated to 16.24, saturated to 8.24
    return np.clip((writer >> 16) - (reader >> 16), -(1 << 31), (1 << 31) - 1)


def run_step(kp, ki, slew, ratio, step, frames, filter_name):
    """Frames of the loop from lock through a step of the writer position.

    Every argument is an array of one run each. Positions are in 2^-40 of an
    input frame, the error in 2^-24 as LOOP_ERROR holds it. Returns the
    largest |e| after the step, the frame from which |e| stays under
    LOCK_TOL, the largest |e| of the other sign and the increment range.
    """
    incr = clamp_ratio(ratio.copy())
    integrator = incr.copy()
    writer = np.full_like(incr, 200 * ONE)
    reader = writer.copy()
    worst = np.zeros_like(incr)
    overshoot = np.zeros_like(incr)
    settled = np.zeros_like(incr)
    low = incr.copy()
    high = incr.copy()
    for frame in range(frames):
        reader = reader + incr
        writer = writer + ratio
        if frame == 0:
            writer = writer + step * ONE
        error = loop_error(writer, reader)
        integrator, incr = loop_filter(error, kp, ki, slew, integrator, incr, filter_name)

        magnitude = np.abs(error)
        worst = np.maximum(worst, magnitude)
        overshoot = np.maximum(overshoot, np.where(np.sign(error) == -np.sign(step), magnitude, 0))
        settled = np.where(magnitude >= LOCK_TOL, frame + 1, settled)
        low = np.minimum(low, incr)
        high = np.maximum(high, incr)
    return worst, settled, overshoot, low, high


def run_start(kp, ki, slew, ratio, start, frames, filter_name):
    """Frames of the loop from a stream start with a start-up increment.

    The stream is in LOCKING, where |e| of 2 frames or more re-centres the
    read position on the writer, until 16 frames in a row have |e| under
    LOCK_TOL. From then on it is in FILL or PLAY, for AFTER_LOCK plus
    2^33 / LOOP_SLEW frames more. Returns the frame of the lock (-1 if none
    within frames), the number of re-centrings and the largest |e| after
    the lock.
    """
    after_lock = AFTER_LOCK + 2 * ((1 << 32) // slew)
    count = kp.size
    lock = np.full(count, -1, dtype=np.int64)
    recentres = np.zeros(count, dtype=np.int64)
    swing = np.zeros(count, dtype=np.int64)

    live = np.arange(count)
    incr = clamp_ratio(start.copy())
    integrator = incr.copy()
    writer = np.full(count, 200 * ONE, dtype=np.int64)
    reader = writer.copy()
    small_frames = np.zeros(count, dtype=np.int64)
    locked = np.zeros(count, dtype=bool)
    end = np.full(count, frames, dtype=np.int64)
    for frame in range(frames):
        reader = reader + incr
        writer = writer + ratio[live]
        # positions move together; keep them well inside 64 bits
        if frame % 65536 == 65535:
            offset = (writer - 200 * ONE) & ~np.int64(0xFFFF)
            writer = writer - offset
            reader = reader - offset
        error = loop_error(writer, reader)
        integrator, incr = loop_filter(error, kp[live], ki[live], slew[live], integrator, incr, filter_name)
        magnitude = np.abs(error)

        # LOCKING: re-centre on a large error, lock after 16 small ones
        large = ~locked & ((error >= 2 * FRAME) | (error <= -2 * FRAME))
        recentres[live] += large
        reader = np.where(large, writer, reader)
        if filter_name == "release-2.3":
            integrator = np.where(large, incr, integrator)
        small_frames = np.where(large | (magnitude >= LOCK_TOL), 0, np.minimum(small_frames + 1, LOCK_FRAMES))
        newly = ~locked & (small_frames == LOCK_FRAMES)
        lock[live[newly]] = frame + 1
        end[live[newly]] = frame + 1 + after_lock[live[newly]]

        # FILL and PLAY
        after = locked & ~newly
        swing[live] = np.maximum(swing[live], np.where(after, magnitude, 0))
        locked = locked | newly

        going = end[live] > frame + 1
        if not going.all():
            live, incr, integrator, writer, reader, small_frames, locked = (
                array[going] for array in (live, incr, integrator, writer, reader, small_frames, locked))
            if live.size == 0:
                break
    return lock, recentres, swing


def run_start_chunk(arguments):
    return run_start(*arguments)


def in_range(kp, ki, slew_power):
    # settings that the specification supports
    return 2 <= kp <= 8 and kp + 2 <= ki <= 20 and 26 - kp <= slew_power <= 31


def grid(settings, cases):
    ratios = [round(r * ONE) for r in RATIOS]
    runs = [(kp, ki, 1 << power, ratio, case) for kp, ki, power in settings for ratio in ratios for case in cases]
    return [np.array(axis, dtype=np.int64) for axis in zip(*runs)]


def step_case(settings, args):
    kp, ki, slew, ratio, step = grid(settings, [-1, 1])
    worst, settled, overshoot, low, high = run_step(kp, ki, slew, ratio, step, args.frames, args.filter)
    good = (worst <= FRAME) & (settled <= args.settle)

    # one verdict for each setting, over every ratio and both signs of the step
    verdicts = {}
    for index in range(kp.size):
        key = (int(kp[index]), int(ki[index]), int(slew[index]))
        entry = verdicts.setdefault(key, [True, 0, 0, 0])
        entry[0] &= bool(good[index])
        entry[1] = max(entry[1], int(worst[index]))
        entry[2] = max(entry[2], int(settled[index]))
        entry[3] = max(entry[3], int(overshoot[index]))

    print(f"step: filter {args.filter}, {args.frames} frames, steps of -1 and +1 input frame, ratios "
          + ", ".join(f"{r:.4f}" for r in RATIOS))
    if args.scan:
        print("KP  KI  LOOP_SLEW   recovers  max|e|  overshoot  settled")
        for (k_p, k_i, s), (ok, w, settle, over) in sorted(verdicts.items()):
            print(f"{k_p:2d}  {k_i:2d}  0x{s:08X}  {'yes' if ok else 'NO ':3s}     {w / FRAME:6.3f}  {over / FRAME:9.3f}  {settle:7d}")

    failed = [key for key, entry in verdicts.items() if not entry[0]]
    passed = [key for key, entry in verdicts.items() if entry[0]]
    if passed:
        worst_over = max(verdicts[key][3] for key in passed)
        slowest = max(verdicts[key][2] for key in passed)
        print(f"step: {len(passed)} of {len(verdicts)} settings recover: overshoot at most {worst_over / FRAME:.3f} frame, "
              f"|e| under LOCK_TOL from frame {slowest} at the latest")
    for key in sorted(failed):
        w, settle = verdicts[key][1], verdicts[key][2]
        print(f"FAIL step KP {key[0]} KI {key[1]} LOOP_SLEW 0x{key[2]:08X}: max |e| {w / FRAME:.3f} frames, "
              f"|e| under LOCK_TOL only from frame {settle}")
    reset = (RESET_GAIN & 0x1F, (RESET_GAIN >> 8) & 0x1F, RESET_SLEW)
    if reset in verdicts:
        ok, w, settle, over = verdicts[reset]
        print(f"step, reset settings: {'recover' if ok else 'FAIL'}, max |e| {w / FRAME:.3f}, "
              f"overshoot {over / FRAME:.3f}, settled from frame {settle}")
    return not failed


def start_case(settings, args):
    cases = [round(error * 1e6) for error in START_ERRORS]
    kp, ki, slew, ratio, parts = grid(settings, cases)
    start = np.round(ratio.astype(np.float64) * (1.0 + parts / 1e6)).astype(np.int64)

    # Runs split over processes, every run independent of the others. Runs
    # of about the same length share a chunk, so that short ones are not
    # held up by long ones.
    span = np.abs(clamp_ratio(start) - ratio) // slew + (np.int64(1) << (ki - kp + 4))
    chunks = np.array_split(np.argsort(span, kind="stable"), max(1, args.jobs) * 8)
    work = [(kp[c], ki[c], slew[c], ratio[c], start[c], args.start_frames, args.filter) for c in chunks if c.size]
    with ProcessPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(run_start_chunk, work))
    order = np.concatenate([c for c in chunks if c.size])
    lock, recentres, swing = (np.empty(kp.size, dtype=np.int64) for _ in range(3))
    for target, values in zip((lock, recentres, swing), (np.concatenate(r) for r in zip(*results))):
        target[order] = values

    locked = lock >= 0
    good = locked & (swing < SWING_LIMIT)
    need = np.abs(clamp_ratio(start) - ratio) // slew

    print(f"start: filter {args.filter}, start-up increments off by "
          + ", ".join(f"{e:+.1%}" for e in START_ERRORS) + f", at most {args.start_frames} frames to lock")
    verdicts = {}
    for index in range(kp.size):
        key = (int(kp[index]), int(ki[index]), int(slew[index]))
        entry = verdicts.setdefault(key, [True, 0, 0, 0])
        entry[0] &= bool(good[index])
        entry[1] = max(entry[1], int(lock[index]) if locked[index] else args.start_frames)
        entry[2] = max(entry[2], int(swing[index]))
        entry[3] = max(entry[3], int(recentres[index]))
    if args.scan:
        print("KP  KI  LOOP_SLEW   locks  lock frame  swing  re-centrings")
        for (k_p, k_i, s), (ok, frame, w, count) in sorted(verdicts.items()):
            print(f"{k_p:2d}  {k_i:2d}  0x{s:08X}  {'yes' if ok else 'NO ':3s}  {frame:10d}  {w / FRAME:5.2f}  {count:12d}")

    failed = [key for key, entry in verdicts.items() if not entry[0]]
    if locked.any():
        index = int(np.argmax(np.where(locked, lock, -1)))
        print(f"start: {len(verdicts) - len(failed)} of {len(verdicts)} settings lock from every start-up increment; "
              f"the latest lock at frame {lock[index]} (KP {kp[index]}, KI {ki[index]}, LOOP_SLEW 0x{slew[index]:08X}, "
              f"ratio {ratio[index] / ONE:.4f}, {parts[index] / 1e6:+.1%}, the slew limit alone needs {need[index]}), "
              f"|e| after the lock at most {swing[locked].max() / FRAME:.3f} frames")
    for key in sorted(failed):
        frame, w, count = verdicts[key][1], verdicts[key][2], verdicts[key][3]
        print(f"FAIL start KP {key[0]} KI {key[1]} LOOP_SLEW 0x{key[2]:08X}: lock by frame {frame}, "
              f"|e| after the lock up to {w / FRAME:.3f} frames, up to {count} re-centrings")
    reset = (RESET_GAIN & 0x1F, (RESET_GAIN >> 8) & 0x1F, RESET_SLEW)
    if reset in verdicts:
        mask = (kp == reset[0]) & (ki == reset[1]) & (slew == reset[2])
        unit = mask & (ratio == ONE)
        ok = verdicts[reset][0]
        print(f"start, reset settings: {'lock' if ok else 'FAIL'}, at ratio 1 by frame "
              f"{lock[unit].max() if locked[unit].all() else 'none'}, at any ratio by frame "
              f"{lock[mask].max() if locked[mask].all() else 'none'}, |e| after the lock at most "
              f"{swing[mask].max() / FRAME:.3f} frames")
    return not failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--filter", choices=list(FILTERS), default="release-2.3",
                        help="; ".join(f"{name}: {text}" for name, text in FILTERS.items()))
    parser.add_argument("--case", choices=["step", "start", "both"], default="both")
    parser.add_argument("--frames", type=int, default=32768)
    parser.add_argument("--settle", type=int, default=24576,
                        help="frames after the step within which |e| must stay under LOCK_TOL")
    parser.add_argument("--start-frames", type=int, default=START_FRAMES,
                        help="frames after the start within which the loop must lock")
    parser.add_argument("--jobs", type=int, default=4, help="processes for the start case")
    parser.add_argument("--kp", default="2-8", help="KP shifts, as a range A-B or a list")
    parser.add_argument("--ki", default="4-20")
    parser.add_argument("--slew", default="18-31", help="LOOP_SLEW as powers of two")
    parser.add_argument("--outside", action="store_true", help="take every setting of the grid, not only the range")
    parser.add_argument("--scan", action="store_true", help="report every KP, KI and LOOP_SLEW, not only the range")
    args = parser.parse_args()

    def values(text):
        numbers = []
        for item in text.split(","):
            first, _, last = item.partition("-")
            numbers += list(range(int(first), int(last or first) + 1))
        return numbers

    settings = [(k_p, k_i, power) for k_p in values(args.kp) for k_i in values(args.ki) for power in values(args.slew)
                if args.outside or in_range(k_p, k_i, power)]
    if not settings:
        print("no setting to run")
        sys.exit(1)
    good = True
    if args.case in ("step", "both"):
        good &= step_case(settings, args)
    if args.case in ("start", "both"):
        good &= start_case(settings, args)
    if not good:
        sys.exit(1)


if __name__ == "__main__":
    main()
