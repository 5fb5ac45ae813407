#!/usr/bin/env python3
"""Count the nets whose non-default routing rule the global router dropped (GRT-0273), over the logs of the global
route stage and of the hold sessions after it, and fail if there are more than the limit.

The first log must be a completed global route, one that reports its total wire length (GRT-0018); a log that is
missing or that does not show a completed route fails, since no count can be read from it. With --mark, only the part
of the first log after the last line that holds the mark counts, and the route must be completed there; that is how
the global route stage gives its last route, the one whose guides the detailed route follows."""

import argparse
import re
import sys

DROP = re.compile(r"\[WARNING GRT-0273\] Disabled NDR \(to reduce congestion\) for net: (\S+)")
ROUTED = re.compile(r"\[INFO GRT-0018\] Total wirelength: ")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", help="global route log first, then the logs of the stages that reroute")
    parser.add_argument("--limit", type=int, default=0, help="nets allowed to lose their rule (0)")
    parser.add_argument("--mark", help="count the first log only after the last line holding this text")
    args = parser.parse_args()

    failed = []
    nets = []
    for index, path in enumerate(args.logs):
        try:
            with open(path) as log:
                lines = log.read().splitlines()
        except OSError as error:
            failed.append(f"cannot read {path}: {error.strerror}")
            continue
        if index == 0 and args.mark:
            marks = [number for number, line in enumerate(lines) if args.mark in line]
            if not marks:
                failed.append(f"{path} has no line with the mark {args.mark}")
                continue
            lines = lines[marks[-1] + 1:]
        if index == 0 and not any(ROUTED.search(line) for line in lines):
            failed.append(f"{path} shows no completed global route (no GRT-0018)"
                          + (f" after the mark {args.mark}" if args.mark else ""))
        found = [match.group(1) for match in map(DROP.search, lines) if match]
        # Any other GRT-0273 line would be a message whose form this script does not know.
        unread = [line for line in lines if "GRT-0273" in line and not DROP.search(line)]
        failed.extend(f"{path}: cannot read the line {line!r}" for line in unread)
        print(f"{path}: {len(found)} nets lost their routing rule")
        nets.extend((path, net) for net in found)

    for path, net in nets:
        print(f"  {net} ({path})")
    print(f"Limit: {args.limit} nets. Found: {len(nets)}.")
    if len(nets) > args.limit:
        failed.append(f"{len(nets)} nets lost their routing rule, limit {args.limit}")
    for line in failed:
        print(f"FAIL {line}")
    if failed:
        print("rule drops: FAIL")
        return 1
    print("rule drops: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
