import argparse

from checking import ROOT, CheckError, cell_kind, census, finish, guarded, latest_database

NAME = "utilization"
LIMIT = 53.0


def overlap(box, core):
    width = min(box[2], core[2]) - max(box[0], core[0])
    height = min(box[3], core[3]) - max(box[1], core[1])
    return max(width, 0.0) * max(height, 0.0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stripe", help="partition database (or census JSON)")
    args = parser.parse_args()

    path = args.stripe or latest_database(ROOT / "build/scl_stripe/results/asap7/scl_stripe/base")
    data = census(path)
    if data["unplaced"]:
        raise CheckError(f"{path} has {data['unplaced']} unplaced instances")
    core = data["core"]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = sum(overlap(block["box"], core) for block in data["blocks"])
    free_area = core_area - macro_area
    if free_area <= 0:
        raise CheckError(f"{path}: no core area outside the macros")

    area = {"cell": 0.0, "tap": 0.0, "fill": 0.0, "decap": 0.0}
    for name, master in data["masters"].items():
        kind = cell_kind(name, master)
        if kind in area:
            area[kind] += master["count"] * master["area_um2"]
    used = area["cell"] + area["tap"]
    utilization = 100.0 * used / free_area

    print(f"utilization: {path}")
    print(f"utilization: cells {area['cell']:.1f} um2 and taps {area['tap']:.1f} um2 over core {core_area:.1f} um2 "
          f"less {len(data['blocks'])} macros {macro_area:.1f} um2; fill {area['fill']:.1f} um2 and decap "
          f"{area['decap']:.1f} um2 not counted")
    print(f"utilization: the figure must reach at least {LIMIT}%")
    finish(NAME, utilization >= LIMIT, f"{utilization:.1f}", LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
