#!/usr/bin/env python3
import argparse
import re
import sys
import tomllib

ROW = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)\s*$")


def read_slacks(path):
    """Worst setup slack of each endpoint in ps, from 'report_checks -format end' tables."""
    slacks = {}
    with open(path) as handle:
        for line in handle:
            match = ROW.match(line)
            if match:
                endpoint, slack = match.group(1), float(match.group(4))
                slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        sys.exit(f"techsetup_margin_check: no endpoint table in {path}")
    return slacks


def main():
    parser = argparse.ArgumentParser(description="No endpoint that meets its stage margin may fail sign-off.")
    parser.add_argument("--margins", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--stage-report", required=True)
    parser.add_argument("--signoff-report", required=True)
    args = parser.parse_args()

    stages = {stage["name"]: stage["setup_ps"] for stage in tomllib.load(open(args.margins, "rb"))["stage"]}
    if args.stage not in stages:
        sys.exit(f"techsetup_margin_check: no stage {args.stage} in {args.margins}")
    margin = stages[args.stage]
    early = read_slacks(args.stage_report)
    final = read_slacks(args.signoff_report)
    common = set(early) & set(final)
    if len(common) < 0.9 * len(final):
        sys.exit(f"techsetup_margin_check: only {len(common)} of {len(final)} sign-off endpoints are in the "
                 f"{args.stage} report")
    trusted = [endpoint for endpoint in common if early[endpoint] >= margin]
    broken = sorted((final[endpoint], endpoint) for endpoint in trusted if final[endpoint] < 0)
    print(f"{args.stage}: margin {margin} ps, {len(trusted)} of {len(common)} endpoints meet it, "
          f"{len(broken)} of those fail sign-off")
    for slack, endpoint in broken[:20]:
        print(f"  {endpoint}: {early[endpoint]:.1f} ps at {args.stage}, {slack:.1f} ps at sign-off")
    if broken:
        print("STAGE MARGIN FAIL")
        sys.exit(1)
    print("STAGE MARGIN PASS")


if __name__ == "__main__":
    main()
