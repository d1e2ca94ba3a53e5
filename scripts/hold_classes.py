import argparse
import os
import statistics
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from checking import FLOW_HOME, ROOT
from flat_session import INSTANCES, libraries

CORNERS = {"SS": "slow", "FF": "fast"}
MODES = ["func", "shift"]
WINDOW_PS = 60.0


def signoff_libraries(build, corner):
    # Sign-off's own list for the corner, with the Liberty copies it wrote (clock-gate arcs without conditions).
    script = build / f"signoff/scl_stripe/timing/func/{corner}/sta.tcl"
    for line in script.read_text().splitlines():
        if line.startswith("set ::so::libs"):
            words = line.split('"')[1::2]
            return [relocate(build, word) for word in words]
    raise SystemExit(f"no library list in {script}")


def relocate(build, path):
    # Sign-off ran in another build folder; the copy keeps its layout below signoff/.
    marker = "/signoff/"
    if path.startswith(str(FLOW_HOME)) or marker not in path:
        return path
    return str(build) + marker + path.split(marker, 1)[1]


def sessions(build, work):
    results = build / "scl_stripe/results/asap7/scl_stripe/base"
    stripe = build / "signoff/scl_stripe"
    top = build / "signoff/scl_top"
    estimate = {"HOLD_VIEW": "estimate", "HOLD_ODB": str(results / "5_1_grt.odb"),
                "HOLD_RC": str(build / "techsetup/setRC.tcl")}
    planned = []
    for corner in CORNERS:
        stock = [str(path) for path in libraries(corner)]
        listed = signoff_libraries(build, corner)
        # The stage's own constraints: the SDC that the tree step wrote, with its reference pins, and scan_en free.
        planned.append((f"estimate_flow_{corner}", dict(estimate, HOLD_LIBS=" ".join(stock), HOLD_MODE="",
                        HOLD_SDC=str(results / "5_1_grt.sdc"))))
        for mode in MODES:
            sdc = str(ROOT / f"constraints/scl_stripe_{mode}.sdc")
            planned.append((f"estimate_{mode}_{corner}", dict(estimate, HOLD_LIBS=" ".join(listed), HOLD_MODE=mode,
                            HOLD_SDC=sdc)))
            planned.append((f"signoff_{mode}_{corner}", {
                "HOLD_VIEW": "signoff", "HOLD_LIBS": " ".join(listed), "HOLD_ODB": str(stripe / "layout/final.odb"),
                "HOLD_SPEF": str(stripe / f"parasitics/{corner}.spef"), "HOLD_MODE": mode, "HOLD_SDC": sdc}))
    for corner in CORNERS:
        for mode in MODES:
            planned.append((f"flat_{mode}_{corner}", {
                "HOLD_VIEW": "flat", "HOLD_FLAT_SCRIPT": str(ROOT / "scripts/flat_sta.tcl"),
                "FLAT_LIBS": " ".join(str(path) for path in libraries(corner)),
                "FLAT_NETLISTS": f"{stripe / 'layout/final.v'} {top / 'layout/final.v'}",
                "FLAT_TOP": "scl_top", "FLAT_TOP_SPEF": str(top / f"parasitics/{corner}.spef"),
                "FLAT_BLOCK_SPEF": str(stripe / f"parasitics/{corner}.spef"), "FLAT_INSTANCES": " ".join(INSTANCES),
                "FLAT_SDC": str(ROOT / f"constraints/scl_top_{mode}.sdc"), "FLAT_MODE": mode,
                "FLAT_CORNER": corner}))
    for name, settings in planned:
        corner = name.rsplit("_", 1)[1]
        settings.update({"HOLD_CORNER": corner, "HOLD_ROLE": CORNERS[corner], "HOLD_ROOT": str(ROOT),
                         "HOLD_OUT": str(work / f"{name}.tsv")})
        if settings["HOLD_VIEW"] == "estimate":
            settings["HOLD_STRUCTURE"] = str(work / f"{name}.structure.tsv")
    return planned


def run_session(work, name, settings):
    log = work / f"{name}.log"
    if (work / f"{name}.tsv").is_file() and "HOLD done" in log.read_text(errors="replace"):
        return name, 0, 0.0
    environment = dict(os.environ, **settings)
    tool = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit"] if settings["HOLD_VIEW"] == "flat" else \
        ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit"]
    started = time.time()
    with open(log, "w") as output:
        status = subprocess.run(tool + [str(ROOT / "scripts/hold_classes.tcl")], cwd=work, env=environment,
                                stdout=output, stderr=subprocess.STDOUT, timeout=3600).returncode
    if "HOLD done" not in log.read_text(errors="replace"):
        status = status or 1
    return name, status, time.time() - started


# READING
def slacks(path):
    found = {}
    worst = None
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst = float(fields[2])
        elif fields[0] == "end" and fields[4] == "hold":
            name = fields[1].replace("\\", "")
            slack = float(fields[2])
            if name not in found or slack < found[name][0]:
                found[name] = (slack, fields[3].replace("\\", ""))
    return found, worst


def structure(path):
    ends = {}
    starts = {}
    for line in Path(path).read_text().splitlines():
        fields = [field.replace("\\", "") for field in line.split("\t")]
        if fields[0] == "endpoint":
            ends[fields[1]] = fields[2:]
        else:
            starts[fields[1]] = fields[2:]
    return ends, starts


def pin_class(entry):
    master, pin, _net, _driver, source, source_master, _buffers = entry
    if master == "fakeram7_128x64":
        return "SRAM input"
    if master.startswith("ICG"):
        return "clock-gate enable"
    if master.startswith("SDF") and pin == "SI":
        if source.endswith("/QN") and source_master.startswith(("SDF", "DFF")):
            return "scan SI hop"
        return "other scan SI"
    if master.startswith("SDF") and pin == "SE":
        return "scan enable SE"
    if pin == "D":
        return "functional D"
    return "other"


def leaf_class(end_entry, start_entry):
    if start_entry is None or start_entry[0] in ("-", "port"):
        return "from a port"
    if end_entry[2] == "-" or start_entry[2] == "-":
        return "other"
    return "one leaf" if end_entry[2] == start_entry[2] else "different leaves"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def summary(changes):
    if not changes:
        return ["0", "-", "-", "-"]
    return [f"{len(changes):,}", f"{min(changes):+.1f}", f"{percentile(changes, 0.01):+.1f}",
            f"{statistics.median(changes):+.1f}"]


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines) + "\n"


KINDS = ["scan SI hop", "other scan SI", "scan enable SE", "functional D", "SRAM input", "clock-gate enable", "other"]
LEAVES = ["one leaf", "different leaves", "from a port", "other"]


def keys(kind, leaf):
    return [kind, leaf, f"{kind}, {leaf}", "all"]


def grouped_changes(window, ends, starts, before, after, outliers=None):
    # after and before: {endpoint: (slack, start)}; the class takes the start point of the estimate's path.
    grouped = {}
    for name in window:
        if name not in before or name not in after or name not in ends:
            continue
        kind = pin_class(ends[name])
        leaf = leaf_class(ends[name], starts.get(before[name][1]))
        change = after[name][0] - before[name][0]
        for key in keys(kind, leaf):
            grouped.setdefault(key, []).append(change)
        if outliers is not None:
            outliers.append((change, name, kind, leaf, before[name][0], after[name][0]))
    return grouped


def lower(*views):
    merged = {}
    for view in views:
        for name, entry in view.items():
            if name not in merged or entry[0] < merged[name][0]:
                merged[name] = entry
    return merged


def flat_partition(flat):
    # Each partition endpoint at its worst over the four instances.
    merged = {}
    for name, entry in flat.items():
        instance, _, inner = name.partition("/")
        if instance in INSTANCES and (inner not in merged or entry[0] < merged[inner][0]):
            merged[inner] = entry
    return merged


def report(work, build):
    views = {}
    for path in sorted(work.glob("*.tsv")):
        if not path.name.endswith(".structure.tsv"):
            views[path.stem] = slacks(path)
    text = []
    rows = []
    for name, (found, worst) in views.items():
        rows.append([name, f"{len(found):,}", f"{worst:+.2f}"])
    text.append(table("Sessions (hold endpoints, worst hold slack in ps)", ["session", "endpoints", "worst"], rows))

    # Sign-off's own tables, endpoint by endpoint
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            name = f"signoff_{mode}_{corner}"
            if name not in views:
                continue
            table_path = build / f"signoff/scl_stripe/timing/{mode}/{corner}/sta.tsv"
            theirs = {}
            for line in table_path.read_text().splitlines():
                fields = line.split("\t")
                if fields[0] == "slack" and fields[1] == "min" and fields[2] == "hold":
                    theirs[fields[5].replace("\\", "")] = 1000.0 * float(fields[4])
                if fields[0] == "worst" and fields[1] == "min":
                    their_worst = 1000.0 * float(fields[2])
            ours = views[name][0]
            common = set(ours) & set(theirs)
            apart = max(abs(ours[pin][0] - theirs[pin]) for pin in common)
            rows.append([f"{mode} {corner}", f"{their_worst:+.2f}", f"{views[name][1]:+.2f}", f"{len(theirs):,}",
                         f"{len(ours):,}", f"{len(common):,}", f"{apart:.3f}"])
    text.append(table("Sign-off sessions against sign-off's tables (ps)",
                      ["mode, corner", "sign-off worst", "session worst", "sign-off endpoints", "session endpoints",
                       "matched", "largest difference"], rows))

    ends, starts = {}, {}
    for corner in CORNERS:
        more_ends, more_starts = structure(work / f"estimate_flow_{corner}.structure.tsv")
        ends.update(more_ends)
        starts.update(more_starts)
    window = {name for corner in CORNERS for name, (slack, _) in views[f"estimate_flow_{corner}"][0].items()
              if slack < WINDOW_PS}
    text.append(f"Endpoints under {WINDOW_PS:g} ps at SS or FF in the stage's estimate: {len(window):,}\n")

    untimed = {}
    for name in window:
        if name not in views["signoff_func_FF"][0] and name in ends:
            kind = pin_class(ends[name])
            untimed[kind] = untimed.get(kind, 0) + 1
    text.append("Not timed at sign-off: " + ", ".join(f"{kind} {count:,}" for kind, count in sorted(untimed.items()))
                + "\n")

    header = ["class", "count", "worst", "1st percentile", "median"]
    order = KINDS + LEAVES + [f"{kind}, {leaf}" for kind in KINDS for leaf in LEAVES] + ["all"]
    margins = {}
    for corner in CORNERS:
        estimate = views[f"estimate_flow_{corner}"][0]
        cases = [(mode, views[f"signoff_{mode}_{corner}"][0]) for mode in MODES]
        cases.append(("lower of both modes", lower(*(view for _, view in cases))))
        for mode, final in cases:
            outliers = []
            grouped = grouped_changes(window, ends, starts, estimate, final, outliers)
            rows = [[key] + summary(grouped[key]) for key in order if key in grouped]
            text.append(table(f"Sign-off less the stage's estimate, {mode}, {corner} (ps)", header, rows))
            near = {name for name in window if name in estimate and estimate[name][0] < WINDOW_PS}
            grouped_near = grouped_changes(near, ends, starts, estimate, final)
            rows = [[key] + summary(grouped_near[key]) for key in KINDS + LEAVES + ["all"] if key in grouped_near]
            text.append(table(f"Sign-off less the stage's estimate, {mode}, {corner}, under {WINDOW_PS:g} ps at "
                              f"{corner} alone (ps)", header, rows))
            if mode == "lower of both modes":
                margins[corner] = grouped
                text.append(f"Largest changes, {corner}, lower of both modes::\n")
                for change, name, kind, leaf, before, after in sorted(outliers)[:15]:
                    text.append(f"    {change:+6.1f}  {before:6.1f} -> {after:6.1f}  {kind}, {leaf}  {name}")
                text.append("")

    # Parasitics alone: each mode's estimate with sign-off's constraints and libraries
    for corner in CORNERS:
        for mode in MODES:
            name = f"estimate_{mode}_{corner}"
            if name not in views:
                continue
            grouped = grouped_changes(window, ends, starts, views[name][0], views[f"signoff_{mode}_{corner}"][0])
            rows = [[key] + summary(grouped[key]) for key in order if key in grouped]
            text.append(table(f"Sign-off less the estimate under sign-off's constraints, {mode}, {corner} (ps)",
                              header, rows))

    # Flat session against the partition alone
    flats = {}
    for corner in CORNERS:
        for mode in MODES:
            name = f"flat_{mode}_{corner}"
            if name not in views:
                continue
            flat = flat_partition(views[name][0])
            flats[(mode, corner)] = flat
            partition = views[f"signoff_{mode}_{corner}"][0]
            for label, chosen in (("window", window), ("every endpoint", set(partition))):
                grouped = grouped_changes(chosen, ends, starts, partition, flat)
                rows = [[key] + summary(grouped[key]) for key in KINDS + LEAVES + ["all"] if key in grouped]
                text.append(table(f"Flat less partition alone, {mode}, {corner}, {label} (ps)", header, rows))
    return "\n".join(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["run", "report"])
    parser.add_argument("--build", default="build")
    parser.add_argument("--work", default="build/hold_classes")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    build = Path(args.build)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)

    if args.action == "run":
        planned = [(name, settings) for name, settings in sessions(build, work)
                   if not args.only or any(name.startswith(prefix) for prefix in args.only)]
        failed = 0
        with ThreadPoolExecutor(args.jobs) as pool:
            for name, status, seconds in pool.map(lambda item: run_session(work, *item), planned):
                print(f"{name}: exit {status}, {seconds / 60:.1f} min", flush=True)
                failed += status != 0
        sys.exit(1 if failed else 0)

    text = report(work, build)
    (work / "tables.rst").write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
