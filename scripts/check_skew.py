import argparse
import re

from checking import CheckError, finish, guarded
from flat_session import INSTANCES, arguments, session

NAME = "skew"
LIMIT = 100.0
CLOCK = "clk_pix"
CORNERS = ["SS", "FF"]


def main():
    args = arguments(argparse.ArgumentParser()).parse_args()

    worst = 0.0
    for corner in CORNERS:
        output = session(args, NAME, "func", corner, skew_clock=CLOCK)
        counts = dict((owner, int(count)) for owner, count in re.findall(r"^FLAT pins (\S+) (\d+)$", output, re.M))
        for owner in INSTANCES + ["top"]:
            if not counts.get(owner):
                raise CheckError(f"{corner}: no {CLOCK} register in {owner}")
        unclocked = re.search(r"^FLAT unclocked (\d+)$", output, re.M)
        if not unclocked or int(unclocked.group(1)):
            raise CheckError(f"{corner}: some {CLOCK} register clock pins have no rise arrival in sta")
        found = re.search(rf"^FLAT func {corner} skew {CLOCK} pins (\d+) spread_ps (\S+)$", output, re.M)
        if not found:
            raise CheckError(f"no arrival spread at {corner}")
        spread = float(found.group(2))
        for line in re.findall(r"^FLAT (?:earliest|latest) .*$", output, re.M):
            print(f"{NAME}: {corner} {line[5:]}")
        print(f"{NAME}: {corner} {CLOCK} arrival spread {spread:.1f} ps over {found.group(1)} register clock pins")
        worst = max(worst, spread)
    finish(NAME, worst <= LIMIT, f"{worst:.1f}", LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
