import argparse
import os
import re
import statistics
import sys
from pathlib import Path

from checking import FLOW_HOME, ROOT, CheckError, need_file, run
from flat_session import INSTANCES, level_files, libraries

CLOCK = "clk_pix"
CORNERS = {"slow": "SS", "fast": "FF"}
MACROS = ("fakeram7_128x64", "fakeregfile_128x64")
STAGES = {
    "tree": ("4_1_cts.odb", "4_cts.sdc", "placement"),
    "grt": ("5_1_grt.odb", "5_1_grt.sdc", "global_routing"),
}
ORDER = ["tree", "grt", "signoff", "flat"]


# SESSIONS
def database_session(args, stage):
    odb, sdc, parasitics = STAGES[stage]
    results = Path(getattr(args, f"{stage}_results"))
    work = Path(args.out) / stage
    base = work / "results/asap7/scl_stripe/base"
    base.mkdir(parents=True, exist_ok=True)
    for name in (odb, sdc):
        link = base / name
        if not link.exists():
            link.symlink_to(need_file(results / name))
    environment = dict(os.environ)
    environment.update({
        "GROWTH_ODB": odb,
        "GROWTH_SDC": sdc,
        "GROWTH_PARASITICS": parasitics,
        "GROWTH_OUT": str(Path(args.out) / f"{stage}.txt"),
    })
    command = ["make", "--no-print-directory", "-f", str(FLOW_HOME / "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/scl_stripe/config.mk", f"WORK_HOME={work}", "FLOW_VARIANT=base",
               f"NUM_CORES={args.threads}", f"PLATFORM_TCL={ROOT}/flow/scl_stripe/suppressions.tcl",
               f"LAYER_PARASITICS_FILE={need_file(args.rc)}", f"RUN_SCRIPT={ROOT}/scripts/skew_growth.tcl",
               "RUN_LOG_NAME_STEM=growth", "run"]
    return command, environment, Path(args.out) / f"{stage}.log"


def sta_session(args, stage, corner):
    environment = dict(os.environ)
    stripe_netlist, stripe_spef = level_files("scl_stripe", corner, args.stripe_netlist, args.stripe_spef)
    if stage == "flat":
        top_netlist, top_spef = level_files("scl_top", corner, args.top_netlist, args.top_spef)
        environment.update({
            "FLAT_NETLISTS": f"{stripe_netlist} {top_netlist}",
            "FLAT_TOP": "scl_top",
            "FLAT_TOP_SPEF": str(top_spef),
            "FLAT_BLOCK_SPEF": str(stripe_spef),
            "FLAT_INSTANCES": " ".join(INSTANCES),
            "FLAT_SDC": str(need_file(ROOT / "constraints/scl_top_func.sdc")),
        })
    else:
        environment.update({
            "FLAT_NETLISTS": str(stripe_netlist),
            "FLAT_TOP": "scl_stripe",
            "FLAT_TOP_SPEF": str(stripe_spef),
            "FLAT_BLOCK_SPEF": "",
            "FLAT_INSTANCES": "",
            "FLAT_SDC": str(need_file(ROOT / "constraints/scl_stripe_func.sdc")),
        })
    environment.update({
        "FLAT_LIBS": " ".join(str(path) for path in libraries(corner)),
        "FLAT_MODE": "func",
        "FLAT_CORNER": corner,
        "GROWTH_OUT": str(Path(args.out) / f"{stage}_{corner}.txt"),
    })
    wrapper = Path(args.out) / f"{stage}_{corner}.tcl"
    wrapper.write_text(f"source {ROOT}/scripts/flat_sta.tcl\nsource {ROOT}/scripts/skew_growth.tcl\n")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", str(wrapper)]
    return command, environment, Path(args.out) / f"{stage}_{corner}.log"


def measure(args):
    Path(args.out).mkdir(parents=True, exist_ok=True)
    for stage in args.stage:
        sessions = [database_session(args, stage)] if stage in STAGES else \
            [sta_session(args, stage, corner) for corner in CORNERS.values()]
        for command, environment, log in sessions:
            print(f"growth: {stage}: {' '.join(command)}")
            status, output = run(command, args.timeout, log=log, env=environment)
            if status != 0 or not re.search(r"^GROWTH done$", output, re.M):
                raise CheckError(f"{stage} session stopped (exit {status}); see {log}")


# DUMPS
# {(pin, corner): row}, with the flat session's partition pins taken relative to their clock port.
def load(out, stage):
    files = [Path(out) / f"{stage}.txt"] if stage in STAGES else [Path(out) / f"{stage}_{c}.txt" for c in CORNERS.values()]
    rows = {}
    ports = {}
    for path in files:
        for line in need_file(path).read_text().splitlines():
            fields = line.split()
            if fields[0] == "node":
                continue
            if len(fields) == 6:
                label, instance, driver, scene, late, early = fields
                ports[(label, instance, CORNERS.get(scene, path.stem.split("_")[-1]))] = float(late)
                continue
            label, pin, cell, scene, late, early, chain, distance, sinks, span = fields
            corner = CORNERS.get(scene, path.stem.split("_")[-1])
            if late == "none":
                raise CheckError(f"{stage}: no {CLOCK} arrival at {pin}")
            row = rows.setdefault((pin, corner), {"cell": cell})
            if label == "derated":
                row.update(late=float(late), early=float(early), chain=chain.split(";"),
                           distance=None if distance == "-" else float(distance), sinks=sinks, span=span)
            else:
                row.update(nominal=float(late), nominal_early=float(early))
    if stage == "flat":
        for (pin, corner), row in rows.items():
            owner = pin.split("/")[0]
            row["instance"] = owner if owner in INSTANCES else "top"
            if owner in INSTANCES:
                row["port"] = ports[("derated", owner, corner)]
                row["raw"] = row["late"]
                row["late"] -= row["port"]
    return rows


# {(cell, corner): (reference, input arrival, output arrival, input slew)}
def load_nodes(out, stage):
    files = [Path(out) / f"{stage}.txt"] if stage in STAGES else [Path(out) / f"{stage}_{c}.txt" for c in CORNERS.values()]
    nodes = {}
    for path in files:
        for line in need_file(path).read_text().splitlines():
            fields = line.split()
            if fields[0] == "node":
                label, cell, reference, scene, before, after, slew = fields
                corner = CORNERS.get(scene, path.stem.split("_")[-1])
                nodes[(cell, corner)] = (reference, float(before), float(after), float(slew))
    return nodes


# Growth of each cell delay and each wire above the pins, tree stage to a later one.
def stage_growth(tree, later, tree_nodes, later_nodes, corner):
    cells = {}
    wires = {}
    per_pin = {}
    for (pin, c), row in tree.items():
        if c != corner or (pin, c) not in later:
            continue
        chain = [entry.split(":")[0] for entry in row["chain"]]
        parts = {"gate delay": 0.0, "buffer delay": 0.0, "wire": 0.0, "port net": 0.0}
        below = None
        for name in chain:
            key = (name, corner)
            if key not in tree_nodes or key not in later_nodes:
                break
            reference, before, after, slew = tree_nodes[key]
            late_before, late_after = later_nodes[key][1], later_nodes[key][2]
            delay = (late_after - late_before) - (after - before)
            cells[name] = (reference, delay, after - before, slew, later_nodes[key][3])
            parts["gate delay" if reference.startswith("ICG") else "buffer delay"] += delay
            if below is None:
                wire = (later[(pin, c)]["late"] - late_after) - (row["late"] - after)
                wires.setdefault((name, "pin"), []).append(wire)
            else:
                wire = (later_nodes[below][1] - late_after) - (tree_nodes[below][1] - after)
                wires.setdefault((name, below[0]), []).append(wire)
            parts["wire"] += wire
            below = key
        if below is not None:
            parts["port net"] = later_nodes[below][1] - tree_nodes[below][1]
        per_pin[pin] = parts
    return cells, wires, per_pin


def partition_view(rows, instance):
    view = {}
    for (pin, corner), row in rows.items():
        if row.get("instance", instance) == instance:
            name = pin[len(instance) + 1:] if instance != "top" and pin.startswith(instance + "/") else pin
            view[(name, corner)] = row
    return view


# FIGURES
def percentile(values, fraction):
    values = sorted(values)
    index = fraction * (len(values) - 1)
    low = int(index)
    high = min(low + 1, len(values) - 1)
    return values[low] + (values[high] - values[low]) * (index - low)


def summary(values):
    return {
        "pins": len(values), "min": min(values), "p1": percentile(values, 0.01), "p5": percentile(values, 0.05),
        "p50": percentile(values, 0.5), "mean": statistics.mean(values), "p95": percentile(values, 0.95),
        "p99": percentile(values, 0.99), "max": max(values), "spread": max(values) - min(values),
        "p1_p99": percentile(values, 0.99) - percentile(values, 0.01), "sigma": statistics.pstdev(values),
    }


def root_gate(chain):
    gates = [entry.split(":")[0] for entry in chain if entry.split(":")[1].startswith("ICG")]
    return gates[-1] if gates else "none"


def classes(pin, row, shared):
    chain = row["chain"]
    below_root = []
    for entry in chain:
        if entry.split(":")[0] == root_gate(chain):
            break
        below_root.append(entry)
    names = [entry.split(":")[0] for entry in below_root]
    found = []
    if row["cell"] in MACROS:
        found.append("bank SRAM pins")
    if any(re.match(r"(wire|max_length)\d+$", name.split("/")[-1]) for name in names):
        found.append("behind a long-wire repeater")
    if any(entry.endswith("_SL") and entry.split(":")[0] not in shared for entry in chain):
        found.append("behind an SLVT tree cell")
    if sum(entry.split(":")[1].startswith("ICG") for entry in chain) > 1:
        found.append("behind a group gate")
    if any(name.split("/")[-1].startswith("clock_delay_") for name in names):
        found.append("behind a balance delay buffer")
    if row.get("distance") is not None and row["distance"] > 20:
        found.append("leaf wire over 20 um")
    return found or ["none of these"]


def rst_table(title, header, lines):
    text = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for line in [header] + lines:
        text.append(f"   * - {line[0]}")
        text += [f"     - {cell}" for cell in line[1:]]
    return "\n".join(text) + "\n"


def report(args):
    stages = {stage: load(args.out, stage) for stage in ORDER}
    tree = stages["tree"]
    views = {"tree": tree, "grt": stages["grt"], "signoff": stages["signoff"]}
    for instance in INSTANCES:
        views[f"flat {instance}"] = partition_view(stages["flat"], instance)
    shared = {entry.split(":")[0] for entry in next(iter(tree.values()))["chain"]}
    for row in tree.values():
        shared &= {entry.split(":")[0] for entry in row["chain"]}
    out = []

    # Spread by stage
    for corner in CORNERS.values():
        lines = []
        for name, view in views.items():
            values = [row["late"] for (pin, c), row in view.items() if c == corner]
            s = summary(values)
            lines.append([name, s["pins"]] + [f"{s[key]:.1f}" for key in
                                              ("min", "p1", "p50", "mean", "p99", "max", "spread", "p1_p99", "sigma")])
        top = [row["late"] for (pin, c), row in stages["flat"].items() if c == corner and row["instance"] == "top"]
        s = summary(top)
        lines.append(["flat top registers", s["pins"]] + [f"{s[key]:.1f}" for key in
                                                          ("min", "p1", "p50", "mean", "p99", "max", "spread", "p1_p99", "sigma")])
        whole = [row.get("raw", row["late"]) for (pin, c), row in stages["flat"].items() if c == corner]
        s = summary(whole)
        lines.append(["flat whole block, as the check", s["pins"]] + [f"{s[key]:.1f}" for key in
                                                                      ("min", "p1", "p50", "mean", "p99", "max", "spread", "p1_p99", "sigma")])
        out.append(rst_table(f"clk_pix late arrival at {corner}, ps", ["stage", "pins", "min", "p1", "median", "mean",
                                                                     "p99", "max", "spread", "p1 to p99", "sigma"], lines))
        ports = [(row["instance"], row["port"]) for (pin, c), row in stages["flat"].items()
                 if c == corner and row["instance"] != "top" and "port" in row]
        out.append(f"{corner} port drivers: " + ", ".join(f"{i} {p:.1f}" for i, p in sorted(set(ports))) + "\n")

    # Growth per pin against the tree stage
    for corner in CORNERS.values():
        lines = []
        for name, view in views.items():
            if name == "tree":
                continue
            deltas = [view[(pin, c)]["late"] - row["late"] for (pin, c), row in tree.items() if c == corner and (pin, c) in view]
            base = [row["late"] for (pin, c), row in tree.items() if c == corner and (pin, c) in view]
            final = [view[(pin, c)]["late"] for (pin, c), row in tree.items() if c == corner and (pin, c) in view]
            slope = statistics.covariance(base, final) / statistics.variance(base)
            correlation = statistics.correlation(base, final)
            s = summary(deltas)
            lines.append([name, len(deltas), f"{s['mean']:.1f}", f"{s['min']:.1f}", f"{s['p1']:.1f}", f"{s['p99']:.1f}",
                          f"{s['max']:.1f}", f"{s['sigma']:.1f}", f"{slope:.3f}", f"{correlation:.3f}"])
        out.append(rst_table(f"growth per pin from the tree stage at {corner}, ps",
                             ["stage", "pins", "mean", "min", "p1", "p99", "max", "sigma", "slope", "correlation"], lines))

    # Growth by class, tree stage to sign-off and to the flat session
    for corner in CORNERS.values():
        groups = {}
        for (pin, c), row in tree.items():
            if c != corner:
                continue
            for group in classes(pin, row, shared) + ["all pins"]:
                groups.setdefault(group, []).append((pin, row))
        lines = []
        for group, members in sorted(groups.items()):
            line = [group, len(members), f"{statistics.mean(row['late'] for pin, row in members):.1f}"]
            for name in ("grt", "signoff", "flat u_stripe0"):
                view = views[name]
                line.append(f"{statistics.mean(view[(pin, corner)]['late'] - row['late'] for pin, row in members):+.1f}")
            lines.append(line)
        out.append(rst_table(f"mean growth by class at {corner}, ps", ["class", "pins", "tree mean", "to grt",
                                                                         "to sign-off", "to flat (u_stripe0)"], lines))

    # Growth by stage of the tree, to sign-off
    tree_nodes = load_nodes(args.out, "tree")
    signoff_nodes = load_nodes(args.out, "signoff")
    for corner in CORNERS.values():
        cells, wires, per_pin = stage_growth(tree, views["signoff"], tree_nodes, signoff_nodes, corner)
        groups = {}
        for (pin, c), row in tree.items():
            if c == corner and pin in per_pin:
                for group in classes(pin, row, shared) + ["all pins"]:
                    groups.setdefault(group, []).append(per_pin[pin])
        lines = [[group, len(members)] + [f"{statistics.mean(parts[key] for parts in members):+.1f}"
                                          for key in ("port net", "gate delay", "buffer delay", "wire")]
                 for group, members in sorted(groups.items())]
        out.append(rst_table(f"growth to sign-off by kind of stage at {corner}, mean per pin, ps",
                             ["class", "pins", "port to first cell", "clock gate delays", "buffer delays", "wires"], lines))
        ranked = sorted(cells.items(), key=lambda item: -abs(item[1][1]))[:12]
        lines = [[name, reference, f"{delay:+.1f}", f"{tree_delay:.1f}", f"{slew:.1f}", f"{later_slew:.1f}"]
                 for name, (reference, delay, tree_delay, slew, later_slew) in ranked]
        header = ["cell", "master", "growth", "tree delay", "input slew, tree", "input slew, sign-off"]
        if corner != "SS":
            lines = [line[:4] for line in lines]
            header = header[:4]
        out.append(rst_table(f"cells whose delay grows most to sign-off at {corner}, ps", header, lines))
        ranked = sorted(wires.items(), key=lambda item: -abs(statistics.mean(item[1])))[:12]
        lines = [[driver, load, len(values), f"{statistics.mean(values):+.1f}"] for (driver, load), values in ranked]
        out.append(rst_table(f"wires whose delay grows most to sign-off at {corner}, ps",
                             ["driver", "load (pin: the register clock pins)", "pins", "growth"], lines))

    # Leaves and pins that grow most, to sign-off
    for corner in CORNERS.values():
        leaves = {}
        for (pin, c), row in tree.items():
            if c != corner:
                continue
            leaf = row["chain"][0].split(":")[0]
            leaves.setdefault(leaf, []).append(views["signoff"][(pin, corner)]["late"] - row["late"])
        mean_growth = statistics.mean(g for values in leaves.values() for g in values)
        ranked = sorted(leaves.items(), key=lambda item: -statistics.mean(item[1]))
        lines = [[leaf, len(values), f"{statistics.mean(values) - mean_growth:+.1f}",
                  f"{statistics.mean(tree_late(tree, leaf, corner)):.1f}"] for leaf, values in ranked[:12]]
        lines += [[leaf, len(values), f"{statistics.mean(values) - mean_growth:+.1f}",
                   f"{statistics.mean(tree_late(tree, leaf, corner)):.1f}"] for leaf, values in ranked[-5:]]
        out.append(rst_table(f"leaf drivers by growth to sign-off at {corner}, against the mean growth of "
                             f"{mean_growth:.1f} ps", ["leaf driver", "pins", "growth less the mean", "tree mean"], lines))
        pins = sorted(((views["signoff"][(pin, corner)]["late"] - row["late"], pin, row) for (pin, c), row in tree.items()
                       if c == corner), key=lambda item: -item[0])
        lines = [[pin, f"{row['late']:.1f}", f"{views['signoff'][(pin, corner)]['late']:.1f}", f"{growth:+.1f}",
                  ", ".join(classes(pin, row, shared))] for growth, pin, row in pins[:10]]
        out.append(rst_table(f"pins that grow most to sign-off at {corner}, ps",
                             ["pin", "tree", "sign-off", "growth", "class"], lines))

    # Tree-stage ranks of the sign-off extremes
    for corner in CORNERS.values():
        signoff = views["signoff"]
        order = sorted(((row["late"], pin) for (pin, c), row in signoff.items() if c == corner))
        lines = []
        for late, pin in order[:5] + order[-5:]:
            lines.append([pin, f"{tree[(pin, corner)]['late']:.1f}", f"{late:.1f}",
                          ", ".join(classes(pin, tree[(pin, corner)], shared))])
        out.append(rst_table(f"earliest and latest pins at sign-off, {corner}, ps", ["pin", "tree", "sign-off", "class"], lines))

    # Tree step's own measure against late arrivals
    lines = []
    for corner in CORNERS.values():
        registers = [row for (pin, c), row in tree.items() if c == corner and row["cell"] not in MACROS]
        late = statistics.mean(row["late"] for row in registers)
        early = statistics.mean(row["early"] for row in registers)
        nominal = statistics.mean(row["nominal"] for row in registers)
        nominal_early = statistics.mean(row["nominal_early"] for row in registers)
        lines.append([corner, len(registers), f"{late:.1f}", f"{early:.1f}", f"{(late + early) / 2:.1f}",
                      f"{nominal:.1f}", f"{nominal_early:.1f}", f"{(nominal + nominal_early) / 2:.1f}"])
    out.append(rst_table("register mean on the tree database, ps", ["corner", "registers", "late, derated",
                                                                   "early, derated", "midway, derated", "late, nominal",
                                                                   "early, nominal", "midway, nominal"], lines))
    text = "\n".join(out)
    print(text)
    if args.tables:
        Path(args.tables).write_text(text)


def tree_late(tree, leaf, corner):
    return [row["late"] for (pin, c), row in tree.items() if c == corner and row["chain"][0].split(":")[0] == leaf]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["measure", "report"])
    parser.add_argument("--stage", choices=ORDER, action="append")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tree-results", default=str(ROOT / "build/scl_stripe/results/asap7/scl_stripe/base"))
    parser.add_argument("--grt-results", default=str(ROOT / "build/scl_stripe/results/asap7/scl_stripe/base"))
    parser.add_argument("--rc", default=str(ROOT / "build/techsetup/setRC.tcl"))
    parser.add_argument("--top-netlist")
    parser.add_argument("--stripe-netlist")
    parser.add_argument("--top-spef", help="with {corner} for the corner name")
    parser.add_argument("--stripe-spef", help="with {corner} for the corner name")
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--tables")
    args = parser.parse_args()
    if args.action == "measure":
        args.stage = args.stage or ORDER
        measure(args)
    else:
        report(args)


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"growth: {error}")
        sys.exit(1)
