import argparse

from checking import ROOT, CheckError, census, finish, guarded, latest_database

NAME = "channels"
LIMIT = 12.0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", help="top database (or census JSON)")
    parser.add_argument("--partition", default="scl_stripe", help="master of the partition blocks")
    args = parser.parse_args()

    path = args.top or latest_database(ROOT / "build/scl_top/results/asap7/scl_top/base")
    data = census(path)
    core = data["core"]
    partitions = sorted((block for block in data["blocks"] if block["master"] == args.partition),
                        key=lambda block: block["box"][0])
    if not partitions:
        raise CheckError(f"{path} holds no {args.partition} block")

    # Channels run along the partitions' south and north edges; the gaps west of and between them count too.
    # The top's own region east of the last partition is not a channel.
    gaps = []
    for block in partitions:
        box = block["box"]
        gaps.append((f"{block['name']} south", box[1] - core[1]))
        gaps.append((f"{block['name']} north", core[3] - box[3]))
    gaps.append((f"{partitions[0]['name']} west", partitions[0]["box"][0] - core[0]))
    for west, east in zip(partitions, partitions[1:]):
        gaps.append((f"{west['name']} to {east['name']}", east["box"][0] - west["box"][2]))

    print(f"channels: {path}, core {core}")
    for label, width in gaps:
        print(f"channels: {label} {width:.3f} um")
        if width < 0:
            raise CheckError(f"{label}: the partition overlaps the core edge or its neighbour")
    widest = max(width for _, width in gaps)
    finish(NAME, widest <= LIMIT, f"{widest:.3f}", LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
