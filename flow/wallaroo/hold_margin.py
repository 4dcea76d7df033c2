#!/usr/bin/env python3
"""Compare each end's hold slack on the clock tree step's estimate with sign-off's."""

import argparse
import re
import sys

LINE = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")


def read_ends(path):
    ends = {}
    rows = 0
    with open(path) as report:
        for text in report:
            text = text.rstrip("\n")
            if not text.strip() or text.startswith(("min_delay", "Endpoint", "---", " ")):
                continue
            match = LINE.match(text)
            if not match:
                sys.exit(f"hold margin: FAIL, unparsed line in {path}: {text}")
            rows += 1
            name, slack = match.group(1), float(match.group(5))
            ends[name] = min(slack, ends.get(name, slack))
    if not rows:
        sys.exit(f"hold margin: FAIL, no end in {path}")
    return ends


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--aim", type=float, required=True)
    parser.add_argument("--quantile", type=float, required=True)
    parser.add_argument("--window", type=float, default=30.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    estimate = read_ends(args.estimate)
    signoff = read_ends(args.signoff)

    # ends that the repair looks at: up to the window on the estimate
    near = [name for name, slack in estimate.items() if slack < args.window]
    both = [name for name in near if name in signoff]
    if not both:
        sys.exit("hold margin: FAIL, no end near the repair's margin is in both sessions")
    differences = [estimate[name] - signoff[name] for name in both]
    # an end that sign-off reads above 60 ps is not listed there, and counts as 60
    unlisted = [name for name in near if name not in signoff]
    worst = sorted(both, key=lambda name: estimate[name] - signoff[name], reverse=True)[:10]

    lines = [
        f"hold margin: {len(estimate)} ends up to 60 ps on the estimate, {len(signoff)} on sign-off's parasitics",
        f"ends below {args.window:.0f} ps on the estimate: {len(near)}, of which {len(both)} within 60 ps at sign-off "
        f"and {len(unlisted)} above",
        "estimate minus sign-off, ps: "
        + ", ".join(f"{label} {quantile(differences, share):+.1f}"
                    for label, share in (("median", 0.5), ("90%", 0.9), ("99%", 0.99), ("max", 1.0))),
        f"least slack: estimate {min(estimate.values()):+.1f} ps, sign-off {min(signoff.values()):+.1f} ps",
        "largest differences (end, estimate, sign-off):",
    ]
    lines += [f"  {name} {estimate[name]:+.1f} {signoff[name]:+.1f}" for name in worst]
    step = quantile(differences, args.quantile)
    margin = args.aim + max(0.0, step)
    lines.append(f"margin for the clock tree step: aim {args.aim:.1f} ps + the {args.quantile:.0%} difference "
                 f"{step:+.1f} ps = {margin:.1f} ps")
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
