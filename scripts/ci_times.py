#!/usr/bin/env python3
import argparse
import sys


def read_times(path):
    targets = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            try:
                target, start, end, status = words[0], float(words[1]), float(words[2]), int(words[3])
                if len(words) != 4:
                    raise ValueError
            except (ValueError, IndexError):
                raise ValueError("%s line %d: not a time record: %r" % (path, number, line.rstrip("\n")))
            first, last, worst = targets.get(target, (start, end, 0))
            targets[target] = (min(first, start), max(last, end), worst or status)
    if not targets:
        raise ValueError("%s: no time records" % path)
    return targets


def main():
    parser = argparse.ArgumentParser(description="Table of the CI steps' times")
    parser.add_argument("times")
    parser.add_argument("steps", nargs="*", help="targets that must have run, shown however short")
    parser.add_argument("--least", type=float, default=0.5, help="leave out targets shorter than this, in seconds")
    args = parser.parse_args()
    try:
        targets = read_times(args.times)
    except (OSError, ValueError) as error:
        print("ci times: FAIL, %s" % error)
        return 1

    missing = [step for step in args.steps if step not in targets]
    origin = min(first for first, last, status in targets.values())
    finish = max(last for first, last, status in targets.values())
    print("ci times: %-58s %8s %8s %8s %s" % ("target", "start s", "end s", "took s", "exit"))
    for target, (first, last, status) in sorted(targets.items(), key=lambda item: item[1][0]):
        if last - first < args.least and status == 0 and target not in args.steps:
            continue
        print("ci times: %-58s %8.1f %8.1f %8.1f %d" % (target, first - origin, last - origin, last - first, status))
    print("ci times: wall %.1f s from the first recipe to the last" % (finish - origin))
    for step in missing:
        print("ci times: FAIL, %s did not run" % step)
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
