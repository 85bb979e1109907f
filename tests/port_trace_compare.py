#!/usr/bin/env python3
"""Compare two port traces value by value; exit 1 at the first difference."""
import argparse
import sys


def read_header(stream, path):
    names = {}
    widths = {}
    scale = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            scale = " ".join(words[1:-1]) if words[-1] == "$end" else " ".join(words[1:])
        elif words[0] == "$var":
            # The simulator writes ports of equal value under one code.
            code, name = words[3], words[4]
            names.setdefault(code, []).append(name)
            widths[name] = int(words[2])
        elif words[0] == "$enddefinitions":
            return names, widths, scale
    sys.exit(f"FAIL: {path} has no complete header")


def blocks(stream, names, path):
    """Yield (time, {port: value}) for each time step of a trace."""
    time = None
    changes = {}
    for line in stream:
        line = line.strip()
        if not line or line.startswith("$"):
            continue
        head = line[0]
        if head == "#":
            if time is not None:
                yield time, changes
            time = int(line[1:])
            changes = {}
        elif head in "bBrR":
            value, code = line[1:].split()
            for name in names[code]:
                changes[name] = value.lower()
        elif head in "01xXzZ":
            for name in names[line[1:]]:
                changes[name] = head.lower()
        else:
            sys.exit(f"FAIL: {path}: unreadable line '{line}'")
    if time is not None:
        yield time, changes


def time_unit_ns(scale):
    text = (scale or "").replace(" ", "")
    for suffix, factor in (("fs", 1e-6), ("ps", 1e-3), ("ns", 1.0), ("us", 1e3)):
        if text.endswith(suffix) and text[:-len(suffix)].isdigit():
            return int(text[:-len(suffix)]) * factor
    sys.exit(f"FAIL: unknown time scale '{scale}'")


def normal(value, width):
    if value is None:
        return "undumped"
    if any(bit in value for bit in "xz"):
        return value.rjust(width, value[0] if value[0] in "xz" else "0")
    return f"0x{int(value, 2):0{(width + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release", help="trace of the release RTL")
    parser.add_argument("working", help="trace of the working RTL")
    args = parser.parse_args()

    with open(args.release) as release, open(args.working) as working:
        names_release, widths, scale_release = read_header(release, args.release)
        names_working, widths_working, scale_working = read_header(working, args.working)
        if widths != widths_working:
            sys.exit(f"FAIL: the traces hold different ports: {sorted(set(widths) ^ set(widths_working))}")
        if scale_release != scale_working:
            sys.exit(f"FAIL: time scales differ ({scale_release}, {scale_working})")
        if not widths:
            sys.exit("FAIL: the traces hold no ports")
        unit_ns = time_unit_ns(scale_release)

        values = {"release": {}, "working": {}}
        streams = {"release": blocks(release, names_release, args.release),
                   "working": blocks(working, names_working, args.working)}
        heads = {side: next(streams[side], None) for side in streams}
        if heads["release"] is None or heads["working"] is None:
            sys.exit("FAIL: a trace holds no value changes")
        steps = 0
        changes = 0
        end = 0
        while heads["release"] is not None or heads["working"] is not None:
            time = min(head[0] for head in heads.values() if head is not None)
            for side, other in (("release", "working"), ("working", "release")):
                if heads[side] is None:
                    print(f"first difference: the {side} trace ends at {end * unit_ns:.3f} ns, "
                          f"the {other} trace goes on to {time * unit_ns:.3f} ns and later")
                    return 1
            touched = set()
            for side in streams:
                head = heads[side]
                if head is not None and head[0] == time:
                    values[side].update(head[1])
                    touched.update(head[1])
                    changes += len(head[1])
                    heads[side] = next(streams[side], None)
            for port in sorted(touched):
                old = normal(values["release"].get(port), widths[port])
                new = normal(values["working"].get(port), widths[port])
                if old != new:
                    print(f"first difference: {port} at {time * unit_ns:.3f} ns "
                          f"(time step {steps}): release {old}, working {new}")
                    return 1
            steps += 1
            end = time
        print(f"identical: {len(widths)} ports, {steps} time steps, {changes} value changes, "
              f"to {end * unit_ns:.3f} ns")
        return 0


if __name__ == "__main__":
    sys.exit(main())
