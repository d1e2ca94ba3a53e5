#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MACRO_GRID = 0.432            # common multiple of the site width and the M5 track pitch
MARGIN_X = 0.864              # die edge to core, 16 sites
MARGIN_Y = 1.080              # die edge to core, 4 rows
ASPECT = 1.6
CHANNEL_ROWS = 40             # 10.8 um, under the 12 um limit
PARTITION_GAP = 1.5           # least spacing between partitions, before rounding to the macro grid
STRIPES = 4
STAGING_COUNT = 4
STAGING_GAP_ROWS = 8          # between the staging SRAMs, for their halos and power
AXI_STRIP = 8.64              # east of the staging column, for the AXI master's port logic
TOP_STRIP_MIN = 28.0
STAGE_WIDTH = 14.04           # channel register stage region, 260 sites
STAGE_ROWS = 16
ROWS_HALO_X = 1.08            # no rows within this distance of a macro, so none in the gaps between partitions
ROWS_HALO_Y = 0.54
STRIPE_HOPS = [3, 2, 2, 1]    # scl_pkg STRIPE_HOPS


def lef_size(path, macro):
    text = pathlib.Path(path).read_text()
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % macro, text, re.S)
    if not match:
        sys.exit(f"scl_top_floorplan: no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def lef_pins_x(path, macro, names):
    """Mean x of the named pins' shapes in the macro's own frame."""
    text = pathlib.Path(path).read_text()
    body = re.search(r"MACRO\s+%s\b(.*?)END %s" % (macro, macro), text, re.S).group(1)
    xs = []
    for name, pin in re.findall(r"PIN\s+(\S+)(.*?)END\s+\1", body, re.S):
        if any(re.fullmatch(pattern, name) for pattern in names):
            rect = re.search(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", pin)
            xs.append((float(rect.group(1)) + float(rect.group(2))) / 2)
    if not xs:
        sys.exit(f"scl_top_floorplan: no pin of {macro} matches {names}")
    return sum(xs) / len(xs)


def snap(value, grid, up=False):
    steps = value / grid
    return round((math.ceil(steps - 1e-9) if up else round(steps)) * grid, 4)


def main():
    parser = argparse.ArgumentParser(description="Die, partition, staging SRAM and channel geometry of scl_top.")
    parser.add_argument("--stripe-lef", required=True)
    parser.add_argument("--staging-lef", required=True)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    stripe_width, stripe_height = lef_size(args.stripe_lef, "scl_stripe")
    staging_width, staging_height = lef_size(args.staging_lef, "fakeregfile_128x64")
    down_x = lef_pins_x(args.stripe_lef, "scl_stripe", [r"sd_.*"])
    up_x = lef_pins_x(args.stripe_lef, "scl_stripe", [r"su_.*"])

    # OUTLINE
    # The height is the partition with a channel above and below. The 1.6:1 aspect then gives the width, and
    # the top's own strip at the east edge takes what the four partitions leave.
    channel = CHANNEL_ROWS * ROW_HEIGHT
    partition_y = snap(MARGIN_Y + channel, ROW_HEIGHT, up=True)
    core_top = snap(partition_y + stripe_height + channel, ROW_HEIGHT, up=True)
    die_height = round(core_top + MARGIN_Y, 4)
    die_width = snap(ASPECT * die_height - 2 * MARGIN_X, SITE_WIDTH) + 2 * MARGIN_X
    die_width = round(die_width, 4)
    core_right = round(die_width - MARGIN_X, 4)
    step = snap(stripe_width + PARTITION_GAP, MACRO_GRID, up=True)
    partition_x = [round(MARGIN_X + stripe * step, 4) for stripe in range(STRIPES)]
    strip_left = partition_x[-1] + stripe_width
    if core_right - strip_left < TOP_STRIP_MIN:
        sys.exit(f"scl_top_floorplan: the top strip is {core_right - strip_left:.1f} um wide, under {TOP_STRIP_MIN}")
    south_channel = (MARGIN_Y, partition_y)
    north_channel = (partition_y + stripe_height, core_top)
    if max(south_channel[1] - south_channel[0], north_channel[1] - north_channel[0]) > 12.0:
        sys.exit("scl_top_floorplan: a channel is wider than 12 um")

    # STAGING COLUMN
    # Pins face west, to the pixel-side FIFO logic. The AXI master sits in the strip east of the column.
    column_x = snap(core_right - AXI_STRIP - staging_width, MACRO_GRID)
    gap = STAGING_GAP_ROWS * ROW_HEIGHT
    column_height = STAGING_COUNT * staging_height + (STAGING_COUNT - 1) * gap
    column_y = snap((die_height - column_height) / 2, ROW_HEIGHT)
    staging_y = [round(column_y + index * (staging_height + gap), 4) for index in range(STAGING_COUNT)]

    # CHANNEL STAGES
    # The edge stage of each bus sits at its partition's port pins. The other stages of a stripe share the
    # channel between that point and the top strip evenly, so no hop exceeds 120 um. Stages of different
    # stripes that meet take the two halves of the channel.
    stage_rows = STAGE_ROWS * ROW_HEIGHT
    bands = {"down": [snap(south_channel[0] + ROW_HEIGHT, ROW_HEIGHT),
                      snap(south_channel[1] - ROWS_HALO_Y - stage_rows, ROW_HEIGHT)],
             "up": [snap(north_channel[1] - ROW_HEIGHT - stage_rows, ROW_HEIGHT),
                    snap(north_channel[0] + ROWS_HALO_Y, ROW_HEIGHT)]}
    wanted = []
    for stripe in range(STRIPES):
        for bus, pin_x in (("down", down_x), ("up", up_x)):
            edge = partition_x[stripe] + pin_x
            hops = STRIPE_HOPS[stripe] - 1
            span = strip_left - edge
            if span / (hops + 1) > 120.0:
                sys.exit(f"scl_top_floorplan: stripe {stripe} {bus} hops exceed 120 um")
            wanted.append((stripe, bus, "edge", edge))
            for hop in range(hops):
                # Pipe stage 0 of the down bus is nearest the top, of the up bus nearest the partition.
                distance = (hop + 1) if bus == "down" else (hops - hop)
                wanted.append((stripe, bus, str(hop), strip_left - distance * span / (hops + 1)))
    stages = []
    taken = {(bus, band): [] for bus in bands for band in (0, 1)}
    for stripe, bus, which, x in sorted(wanted, key=lambda item: item[3]):
        # Nearest free place: the wanted one in either half, then half a stage further each way.
        found = None
        for shift in (0, -0.5, 0.5, -1, 1, -1.5, 1.5):
            left = x - STAGE_WIDTH / 2 + shift * STAGE_WIDTH
            left = snap(min(max(left, MARGIN_X), core_right - STAGE_WIDTH), SITE_WIDTH)
            for band in (0, 1):
                if all(left >= other + STAGE_WIDTH or left + STAGE_WIDTH <= other for other in taken[(bus, band)]):
                    found = (left, band)
                    break
            if found:
                break
        if not found:
            sys.exit(f"scl_top_floorplan: no room for the {bus} stage {which} of stripe {stripe}")
        left, band = found
        taken[(bus, band)].append(left)
        stages.append((stripe, bus, which, left, bands[bus][band]))

    out = args.out
    out.mkdir(parents=True, exist_ok=True)
    (out / "floorplan.mk").write_text(
        f"DIE_AREA = 0 0 {die_width:.3f} {die_height:.3f}\n"
        f"CORE_AREA = {MARGIN_X:.3f} {MARGIN_Y:.3f} {core_right:.3f} {core_top:.3f}\n"
        f"MACRO_ROWS_HALO_X = {ROWS_HALO_X}\nMACRO_ROWS_HALO_Y = {ROWS_HALO_Y}\n")
    lines = [f"set ::top_die {{0 0 {die_width:.3f} {die_height:.3f}}}",
             f"set ::top_core {{{MARGIN_X:.3f} {MARGIN_Y:.3f} {core_right:.3f} {core_top:.3f}}}",
             f"set ::top_partition_size {{{stripe_width:.3f} {stripe_height:.3f}}}",
             f"set ::top_partition_y {partition_y:.3f}",
             "set ::top_partition_x {" + " ".join(f"{x:.3f}" for x in partition_x) + "}",
             f"set ::top_south_channel {{{south_channel[0]:.3f} {south_channel[1]:.3f}}}",
             f"set ::top_north_channel {{{north_channel[0]:.3f} {north_channel[1]:.3f}}}",
             f"set ::top_strip_left {strip_left:.3f}",
             f"set ::top_staging_x {column_x:.3f}",
             "set ::top_staging_y {" + " ".join(f"{y:.3f}" for y in staging_y) + "}",
             f"set ::top_staging_size {{{staging_width:.3f} {staging_height:.3f}}}",
             f"set ::top_stage_size {{{STAGE_WIDTH:.3f} {stage_rows:.3f}}}",
             "set ::top_stages {"]
    for stripe, bus, which, left, y in sorted(stages):
        lines.append(f"  {{{stripe} {bus} {which} {left:.3f} {y:.3f}}}")
    lines.append("}")
    (out / "floorplan.tcl").write_text("\n".join(lines) + "\n")
    print(f"scl_top_floorplan: die {die_width:.3f} x {die_height:.3f} um, partitions at "
          + ", ".join(f"{x:.3f}" for x in partition_x) + f", top strip {core_right - strip_left:.1f} um, "
          f"channels {south_channel[1] - south_channel[0]:.2f} and {north_channel[1] - north_channel[0]:.2f} um")


if __name__ == "__main__":
    main()
