#!/usr/bin/env python3
# ===========================================================================
# hold_estimate.py
# Hold estimates before routing against the routed layout
# ===========================================================================

import argparse
import math
import pathlib
import statistics
import sys

KINDS = ("register", "reset", "gate", "macro", "port")
PERCENTILES = (50, 90, 99, 99.9)


def read_list(path):
    if not path.is_file():
        sys.exit(f"hold_estimate: no endpoint list {path}")
    slacks = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if line.startswith("#"):
            continue
        fields = line.split()
        try:
            kind, slack, endpoint = fields
            slack = float(slack)
        except ValueError:
            sys.exit(f"hold_estimate: {path}:{number}: cannot read '{line}'")
        if kind not in KINDS or not math.isfinite(slack):
            sys.exit(f"hold_estimate: {path}:{number}: cannot read '{line}'")
        if endpoint in slacks:
            sys.exit(f"hold_estimate: {path}:{number}: {endpoint} is listed twice")
        slacks[endpoint] = (kind, slack)
    if not slacks:
        sys.exit(f"hold_estimate: {path} lists no endpoint")
    return slacks


# Linear between the two nearest ranks
def percentile(ordered, share):
    place = (len(ordered) - 1) * share / 100
    low = math.floor(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def summary_line(label, misses):
    if not misses:
        return f"{label:22s} {0:6d}" + f" {'-':>7s}" * 7
    ordered = sorted(miss for miss, _ in misses)
    deviation = statistics.stdev(ordered) if len(ordered) > 1 else 0.0
    shares = [percentile(ordered, share) for share in PERCENTILES]
    worst, endpoint = max(misses)
    return (f"{label:22s} {len(ordered):6d} {statistics.fmean(ordered) * 1000:+7.1f} {deviation * 1000:7.1f} "
            + " ".join(f"{share * 1000:+7.1f}" for share in shares) + f" {worst * 1000:+7.1f}  {endpoint}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True, help="endpoint list of a stage before routing")
    parser.add_argument("--routed", required=True, help="endpoint list of the routed layout")
    parser.add_argument("--limit", type=float, default=0.5, help="estimated slack under which an endpoint is compared (ns)")
    parser.add_argument("--near", type=float, default=0.2, help="routed slack of the second set (ns)")
    parser.add_argument("--margin", type=float, default=0.15, help="hold margin of the repairs (ns)")
    args = parser.parse_args()

    estimate = read_list(pathlib.Path(args.estimate))
    routed = read_list(pathlib.Path(args.routed))

    # Pairs of endpoint kind, estimate - routed and routed slack
    chosen = [endpoint for endpoint, (_, slack) in estimate.items() if slack < args.limit]
    shared = [endpoint for endpoint in chosen if endpoint in routed]
    if not shared:
        sys.exit(f"hold_estimate: no endpoint under {args.limit} ns in {args.estimate} is in {args.routed}")
    for endpoint in shared:
        if estimate[endpoint][0] != routed[endpoint][0]:
            sys.exit(f"hold_estimate: {endpoint} is a {estimate[endpoint][0]} in one list and a {routed[endpoint][0]} in the other")
    pairs = {endpoint: (estimate[endpoint][0], estimate[endpoint][1] - routed[endpoint][1], routed[endpoint][1])
             for endpoint in shared}

    print(f"estimate {args.estimate}")
    print(f"routed   {args.routed}")
    print(f"{len(shared)} endpoints compared, of {len(chosen)} with an estimate under {args.limit:.3f} ns "
          f"({len(estimate)} listed before routing, {len(routed)} routed)")
    print("miss = estimate - routed in ps, positive where the estimate is optimistic")
    print()
    print(f"{'set':22s} {'count':>6s} {'mean':>7s} {'sd':>7s} {'p50':>7s} {'p90':>7s} {'p99':>7s} {'p99.9':>7s} {'worst':>7s}  worst endpoint")
    for title, bound in (("all", math.inf), (f"routed < {args.near:.3f}", args.near)):
        for kind in ("all",) + KINDS:
            misses = [(miss, endpoint) for endpoint, (owner, miss, slack) in pairs.items()
                      if slack < bound and kind in ("all", owner)]
            print(summary_line(f"{title} {kind}", misses))

    # Ends that the routed layout puts under the margin against what the estimate said of them
    short = [endpoint for endpoint, (_, _, slack) in pairs.items() if slack < args.margin]
    foreseen = [endpoint for endpoint in short if estimate[endpoint][1] < args.margin]
    print()
    print(f"routed under {args.margin:.3f} ns: {len(short)} endpoints, {len(foreseen)} of them under it in the estimate")


if __name__ == "__main__":
    main()
