import argparse

from checking import ROOT, CheckError, cell_kind, census, finish, guarded, latest_database

NAME = "slvt"
LIMIT = 25.0


def count(data):
    cells = slvt = 0
    for name, master in data["masters"].items():
        if cell_kind(name, master) == "cell":
            cells += master["count"]
            if name.endswith("_SL"):
                slvt += master["count"]
    if cells == 0:
        raise CheckError(f"{data['design']} has no standard cells")
    return cells, slvt


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stripe", help="partition database (or census JSON)")
    parser.add_argument("--top", help="top database (or census JSON)")
    args = parser.parse_args()

    stripe_path = args.stripe or latest_database(ROOT / "build/scl_stripe/results/asap7/scl_stripe/base")
    top_path = args.top or latest_database(ROOT / "build/scl_top/results/asap7/scl_top/base")
    stripe = census(stripe_path)
    top = census(top_path)
    copies = sum(1 for block in top["blocks"] if block["master"] == stripe["design"])
    if copies == 0:
        raise CheckError(f"{top_path} holds no instance of {stripe['design']}")

    print("slvt: fill, decap and tap cells are not counted, nor macros and partitions at the top")
    stripe_cells, stripe_slvt = count(stripe)
    top_cells, top_slvt = count(top)
    print(f"slvt: {stripe['design']} {stripe_slvt} of {stripe_cells} cells, "
          f"{100.0 * stripe_slvt / stripe_cells:.1f}% ({stripe_path})")
    print(f"slvt: {top['design']} own logic {top_slvt} of {top_cells} cells, "
          f"{100.0 * top_slvt / top_cells:.1f}% ({top_path})")
    cells = top_cells + copies * stripe_cells
    slvt = top_slvt + copies * stripe_slvt
    share = 100.0 * slvt / cells
    print(f"slvt: together with {copies} partitions {slvt} of {cells} cells")
    finish(NAME, share <= LIMIT, f"{share:.1f}", LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
