#!/usr/bin/env python3
"""Step response of the ratio loop filter, bit for bit as the RTL computes it."""
import argparse
import sys

import numpy as np

RATIO_MIN = 0x3A9FBE76C9
RATIO_MAX = 0x45C28F5C28F
ONE = 1 << 40
FRAME = 1 << 24
LOCK_TOL = 0x0010_0000
RESET_GAIN = 0x0E06
RESET_SLEW = 0x0100_0000

# input frames per output frame, from 44.1 kHz to 192 kHz either way
RATIOS = [1.0, 48.0 / 44.1, 44.1 / 48.0, 192.0 / 44.1, 44.1 / 192.0]


def clamp_ratio(value):
    return np.clip(value, RATIO_MIN, RATIO_MAX)


def scaled_error(error, shift):
    # (e <<< 16) >>> K, saturated to the adder's 45 bits
    return np.clip(np.right_shift(error << 16, shift), -(1 << 44), (1 << 44) - 1)


def run(kp, ki, slew, ratio, step, frames, hold):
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

        # loop error, the read position truncated to 16.24
        error = (writer >> 16) - (reader >> 16)
        error = np.clip(error, -(1 << 31), (1 << 31) - 1)

        # integrator, target and slew limit
        proportional = scaled_error(error, kp)
        integral = scaled_error(error, ki)
        candidate = clamp_ratio(integrator + integral)
        if hold:
            target = integrator + proportional
        else:
            target = candidate + proportional
        difference = target - incr
        limited = (difference > slew) | (difference < -slew)
        incr = clamp_ratio(incr + np.clip(difference, -slew, slew))
        integrator = np.where(limited & hold, integrator, candidate)

        magnitude = np.abs(error)
        worst = np.maximum(worst, magnitude)
        overshoot = np.maximum(overshoot, np.where(np.sign(error) == -np.sign(step), magnitude, 0))
        settled = np.where(magnitude >= LOCK_TOL, frame + 1, settled)
        low = np.minimum(low, incr)
        high = np.maximum(high, incr)
    return worst, settled, overshoot, low, high


def in_range(kp, ki, slew_power):
    # settings that recover from a step of one input frame
    return 2 <= kp <= 8 and kp + 2 <= ki <= 20 and 26 - kp <= slew_power <= 31


def grid(settings, steps):
    ratios = [round(r * ONE) for r in RATIOS]
    runs = [(kp, ki, 1 << power, ratio, step) for kp, ki, power in settings for ratio in ratios for step in steps]
    return [np.array(axis, dtype=np.int64) for axis in zip(*runs)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--filter", choices=["hold", "release-2.1"], default="hold",
                        help="hold: the integrator holds while the slew limit acts")
    parser.add_argument("--frames", type=int, default=32768)
    parser.add_argument("--settle", type=int, default=24576,
                        help="frames after the step within which |e| must stay under LOCK_TOL")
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

    hold = args.filter == "hold"
    settings = [(k_p, k_i, power) for k_p in values(args.kp) for k_i in values(args.ki) for power in values(args.slew)
                if args.outside or in_range(k_p, k_i, power)]
    if not settings:
        print("no setting to run")
        sys.exit(1)
    kp, ki, slew, ratio, step = grid(settings, [-1, 1])
    worst, settled, overshoot, low, high = run(kp, ki, slew, ratio, step, args.frames, hold)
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

    print(f"filter {args.filter}, {args.frames} frames, steps of -1 and +1 input frame, ratios "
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
        print(f"{len(passed)} of {len(verdicts)} settings recover: overshoot at most {worst_over / FRAME:.3f} frame, "
              f"|e| under LOCK_TOL from frame {slowest} at the latest")
    for key in sorted(failed):
        w, settle = verdicts[key][1], verdicts[key][2]
        print(f"FAIL KP {key[0]} KI {key[1]} LOOP_SLEW 0x{key[2]:08X}: max |e| {w / FRAME:.3f} frames, "
              f"|e| under LOCK_TOL only from frame {settle}")
    reset = (RESET_GAIN & 0x1F, (RESET_GAIN >> 8) & 0x1F, RESET_SLEW)
    if reset in verdicts:
        ok, w, settle, over = verdicts[reset]
        print(f"reset settings: {'recover' if ok else 'FAIL'}, max |e| {w / FRAME:.3f}, overshoot {over / FRAME:.3f}, "
              f"settled from frame {settle}")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    main()
