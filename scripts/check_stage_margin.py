import argparse
import re
import tomllib
from pathlib import Path

from checking import ROOT, CheckError, finish, guarded, need_file

NAME = "stage-margin"
LIMIT = 0
LEVELS = ["scl_stripe", "scl_top"]
END_LINE = re.compile(r"^(\S+)(?: \([^)]*\))?\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$")
HEADER = re.compile(r"^(max_delay/setup group .+|Required\s+Actual|Endpoint\s+Delay\s+Delay\s+Slack|-+)$")
TOOL_MESSAGE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")


def clean(name):
    return name.replace("\\", "")


def stage_slacks(path):
    # report_checks -format end, setup paths only, in ps
    slacks = {}
    for number, line in enumerate(need_file(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or HEADER.match(line) or TOOL_MESSAGE.match(line):
            continue
        found = END_LINE.match(line)
        if not found:
            raise CheckError(f"{path}:{number}: unparsed line: {line[:100]}")
        endpoint = clean(found.group(1))
        slack = float(found.group(4))
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise CheckError(f"{path} lists no endpoint")
    return slacks


def signoff_slacks(timing):
    # sign-off's sta.tsv of every mode and corner: slack, side, role, port, slack in ns, endpoint, startpoint
    tables = sorted(Path(timing).glob("*/*/sta.tsv"))
    if not tables:
        raise CheckError(f"no sign-off timing table under {timing}")
    slacks = {}
    for table in tables:
        for line in table.read_text().splitlines():
            fields = line.split("\t")
            if fields[0] != "slack" or fields[1] != "max":
                continue
            endpoint = clean(fields[5])
            slack = 1000.0 * float(fields[4])
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks:
        raise CheckError(f"the sign-off tables under {timing} hold no setup slack")
    return slacks, tables


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--margins", help="margin table; default the technology set-up's")
    parser.add_argument("--level", nargs="+", default=LEVELS)
    parser.add_argument("--signoff-timing", help="sign-off timing folder, when one level is given")
    parser.add_argument("--reports", help="folder of the flow's endpoints_STAGE.rpt, when one level is given")
    args = parser.parse_args()

    margins_path = Path(args.margins) if args.margins else ROOT / "build/techsetup/margins.toml"
    if not margins_path.is_file() and not args.margins:
        margins_path = ROOT / "flow/techsetup/margins.toml"
    stages = [(stage["name"], float(stage["setup_ps"]))
              for stage in tomllib.loads(need_file(margins_path).read_text())["stage"]]
    print(f"{NAME}: margins from {margins_path}: " + ", ".join(f"{name} {margin:g} ps" for name, margin in stages))

    # An endpoint that failed sign-off and met a stage's margin is a miss; one that a stage did not time is too,
    # since nothing then shows that it met the margin.
    misses = 0
    for level in args.level:
        timing = Path(args.signoff_timing) if args.signoff_timing else ROOT / "build/signoff" / level / "timing"
        reports = Path(args.reports) if args.reports else ROOT / "build" / level / "reports/asap7" / level / "base"
        final, tables = signoff_slacks(timing)
        failing = {endpoint: slack for endpoint, slack in final.items() if slack < 0}
        print(f"{NAME}: {level}: {len(failing)} of {len(final)} endpoints fail sign-off setup ({len(tables)} tables)")
        for stage, margin in stages:
            if stage == "signoff":
                continue
            slacks = stage_slacks(reports / f"endpoints_{stage}.rpt")
            met = [endpoint for endpoint in failing if endpoint in slacks and slacks[endpoint] >= margin]
            untimed = [endpoint for endpoint in failing if endpoint not in slacks]
            for endpoint in met[:5]:
                print(f"{NAME}: {level} {stage}: {endpoint} {slacks[endpoint]:.1f} ps at the stage, "
                      f"{failing[endpoint]:.1f} ps at sign-off")
            for endpoint in untimed[:5]:
                print(f"{NAME}: {level} {stage}: {endpoint} not timed at the stage, {failing[endpoint]:.1f} ps "
                      f"at sign-off")
            print(f"{NAME}: {level} {stage}: {len(met)} met the {margin:g} ps margin and failed, "
                  f"{len(untimed)} untimed")
            misses += len(met) + len(untimed)
    finish(NAME, misses <= LIMIT, misses, LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
