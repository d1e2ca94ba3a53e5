import argparse
import re

from checking import CheckError, finish, guarded
from flat_session import arguments, session

NAME = "flat-timing"
LIMIT = 0.0
MODES = ["func", "shift"]
CORNERS = ["SS", "FF"]


def main():
    args = arguments(argparse.ArgumentParser()).parse_args()

    worst = None
    for mode in MODES:
        for corner in CORNERS:
            output = session(args, NAME, mode, corner)
            for check in ("setup", "hold"):
                found = re.search(rf"^FLAT {mode} {corner} {check} wns_ps (\S+)$", output, re.M)
                if not found:
                    raise CheckError(f"no {check} slack in {mode} {corner}")
                slack = float(found.group(1))
                if abs(slack) > 1e6:
                    raise CheckError(f"{mode} {corner} {check}: no constrained path")
                print(f"{NAME}: {mode} {corner} {check} WNS {slack:.1f} ps")
                worst = slack if worst is None else min(worst, slack)
    finish(NAME, worst >= LIMIT, f"{worst:.1f}", LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
