import argparse
import re

from checking import ROOT, CheckError, finish, guarded, read_report

NAME = "ir-drop"
LIMIT = 2.0


def drops(path):
    check = read_report(path).get("checks", {}).get("ir")
    if not check or not check.get("items"):
        raise CheckError(f"{path} has no ir check")
    found = {}
    for item in check["items"]:
        if not item["name"].startswith("drop/"):
            continue
        value = re.match(r"\s*([\d.eE+-]+) %", item.get("text", ""))
        if not value:
            raise CheckError(f"{path}: cannot read {item['name']}: {item.get('text')!r}")
        found[item["name"][len("drop/"):]] = float(value.group(1))
    if not found:
        raise CheckError(f"{path}: the ir check names no supply net")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default=ROOT / "build/signoff/scl_top/report.json")
    parser.add_argument("--stripe", default=ROOT / "build/signoff/scl_stripe/report.json")
    args = parser.parse_args()

    # The partition's drop adds to the top's at the partition's supply pins.
    top = drops(args.top)
    stripe = drops(args.stripe)
    if set(top) != set(stripe):
        raise CheckError(f"supply nets differ: top {sorted(top)}, partition {sorted(stripe)}")
    worst = 0.0
    for net in sorted(top):
        total = top[net] + stripe[net]
        print(f"{NAME}: {net} {top[net]:.3f}% top + {stripe[net]:.3f}% partition = {total:.3f}%")
        worst = max(worst, total)
    print(f"{NAME}: read {args.top} and {args.stripe}")
    finish(NAME, worst <= LIMIT, f"{worst:.3f}", LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
