import argparse
import os
import re
import statistics
import tomllib
from pathlib import Path

from checking import FLOW_HOME, ROOT, CheckError, need_file, run
from flat_session import INSTANCES, libraries

SESSION = ["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/views_readback.tcl")]
LIBERTY_CORNERS = {"slow": "SS", "fast": "FF"}
PERIODS = {"vi": 909.0, "vo": 909.0, "axi": 1250.0, "reg": 20000.0}
ENDPOINT = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)$", re.M)


class ReadbackError(Exception):
    pass


def session(kind, out, environment, timeout):
    out.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ)
    env.update(environment)
    env.update({"READBACK_KIND": kind, "READBACK_OUT": str(out)})
    status, output = run(SESSION, timeout, log=out / "sta.log", env=env)
    if status != 0 or not re.search(r"^READBACK done$", output, re.M):
        errors = [line for line in output.splitlines() if line.startswith("Error")]
        raise CheckError(f"sta stopped (exit {status}) in {out}: {' '.join(errors[:3])}")
    return output


def endpoints(path):
    # Worst slack of each endpoint over its path groups, in ps.
    found = {}
    for name, _, required, actual, slack in ENDPOINT.findall(need_file(path).read_text()):
        slack = float(slack)
        if name not in found or slack < found[name][0]:
            found[name] = (slack, float(required), float(actual))
    if not found:
        raise CheckError(f"no endpoint in {path}")
    return found


def partition_pin(name):
    return name.split("/")[0] in INSTANCES and name.count("/") == 1


def worst(found, keep=lambda name: True):
    chosen = [(values[0], name) for name, values in found.items() if keep(name)]
    return min(chosen) if chosen else (None, "none")


# TIMING OF THE TOP WITH THE PARTITION VIEWS
def timing(args):
    views = Path(args.views)
    corner = args.corner
    top = views / "scl_top"
    stripe = views / "scl_stripe"
    liberty = {"SS": "slow", "FF": "fast"}[corner]
    common = {
        "FLAT_TOP": "scl_top",
        "FLAT_TOP_SPEF": str(need_file(top / f"scl_top_{corner}.spef")),
        "FLAT_SDC": str(need_file(top / "scl_top_func.sdc")),
        "FLAT_MODE": "func",
        "FLAT_CORNER": corner,
        "READBACK_FLAT_SCRIPT": str(ROOT / "scripts/flat_sta.tcl"),
        "READBACK_PARTITIONS": " ".join(INSTANCES),
    }
    standard = [str(path) for path in libraries(corner)]
    setups = {
        "hier": {
            "FLAT_LIBS": " ".join(standard + [str(need_file(stripe / f"scl_stripe_{liberty}.lib"))]),
            "FLAT_NETLISTS": str(need_file(top / "scl_top.v")),
            "FLAT_INSTANCES": "",
            "FLAT_BLOCK_SPEF": "",
        },
        "flat": {
            "FLAT_LIBS": " ".join(standard),
            "FLAT_NETLISTS": f"{need_file(stripe / 'scl_stripe.v')} {top / 'scl_top.v'}",
            "FLAT_INSTANCES": " ".join(INSTANCES),
            "FLAT_BLOCK_SPEF": str(need_file(stripe / f"scl_stripe_{corner}.spef")),
        },
    }
    out = Path(args.out) / corner
    for name in args.sessions:
        output = session("timing", out / name, {**common, **setups[name]}, args.timeout)
        for line in output.splitlines():
            if line.startswith(("FLAT ", "Found ")) and "unclocked" not in line:
                print(f"readback: {corner} {name}: {line}")

    for check in ("setup", "hold"):
        hier = endpoints(out / "hier" / f"{check}_end.rpt")
        flat = endpoints(out / "flat" / f"{check}_end.rpt")
        flat_in = endpoints(out / "flat" / f"{check}_in.rpt")
        in_top = lambda name: name.split("/")[0] not in INSTANCES
        rows = [
            ("all endpoints", worst(hier), worst(flat)),
            ("top endpoints", worst(hier, in_top), worst(flat, in_top)),
            ("into the partitions", worst(hier, partition_pin), worst(flat_in)),
            ("inside the partitions", (None, "not visible"), worst(flat, lambda name: not in_top(name))),
        ]
        for label, (hier_slack, hier_end), (flat_slack, flat_end) in rows:
            hier_text = "-" if hier_slack is None else f"{hier_slack:.2f}"
            flat_text = "-" if flat_slack is None else f"{flat_slack:.2f}"
            print(f"READBACK {corner} {check} {label}: hier {hier_text} ps at {hier_end}; "
                  f"flat {flat_text} ps at {flat_end}")

        shared = [name for name in hier if in_top(name) and name in flat]
        differences = [hier[name][0] - flat[name][0] for name in shared]
        if not differences:
            raise CheckError(f"no top endpoint in both {check} reports at {corner}")
        print(f"READBACK {corner} {check} top endpoints in both: {len(shared)}, hier minus flat: median "
              f"{statistics.median(differences):.2f} ps, range {min(differences):.2f} to {max(differences):.2f} ps")
        for name in sorted(shared, key=lambda name: hier[name][0] - flat[name][0])[:3]:
            print(f"READBACK {corner} {check} most pessimistic in hier: {name} hier {hier[name][0]:.2f} "
                  f"flat {flat[name][0]:.2f}")


# LIBERTY VIEW OF THE TOP
def wrapper(netlist, path):
    declarations = []
    for line in need_file(netlist).read_text().splitlines():
        found = re.match(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);$", line)
        if found:
            declarations.append((found.group(1), found.group(2) or "", found.group(3)))
        elif declarations and re.match(r"^\s*(wire|[A-Za-z_]\w*\s+\S+\s*\()", line):
            break
    if not declarations:
        raise CheckError(f"no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module scl_top_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width}{name};" for direction, width, name in declarations]
    lines.append("  scl_top u_view (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return len(names)


def flat_port(path, check):
    # The port of the group's worst flat path, and the setup or hold time at that port that the path implies.
    text = need_file(path).read_text()
    start = re.search(r"^Startpoint: (\S+) \(input port", text, re.M)
    if not start:
        raise CheckError(f"no path from an input port in {path}")
    arrival = float(re.search(r"^\s*(-?[\d.]+)\s+data arrival time", text, re.M).group(1))
    latencies = [float(value) for value in re.findall(r"^\s*(-?[\d.]+)\s+-?[\d.]+\s+clock network delay", text, re.M)]
    external = float(re.search(r"^\s*(-?[\d.]+)\s+-?[\d.]+ [v^] input external delay", text, re.M).group(1))
    library = float(re.search(rf"^\s*(-?[\d.]+)\s+-?[\d.]+\s+library {check} time", text, re.M).group(1))
    data = arrival - external - latencies[0]
    if check == "setup":
        return start.group(1), data - library - latencies[1]
    return start.group(1), latencies[1] + library - data


def view_pins(found):
    return {name.split("/", 1)[1] if name.startswith("u_view/") else name: values for name, values in found.items()}


def supply_pins(lef):
    return set(re.findall(r"^\s*PIN (\S+)\s*$(?:(?!^\s*END).)*?^\s*USE (?:POWER|GROUND)", need_file(lef).read_text(),
                          re.M | re.S))


def liberty(args):
    views = Path(args.views)
    netlist = views / "scl_top/scl_top.v"
    allowed = set()
    for entry in tomllib.loads(need_file(ROOT / "signoff/scl_top.toml").read_text()).get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            allowed.update(entry["names"])
    supplies = supply_pins(views / "scl_top/scl_top.lef")

    failures = []
    for view, corner in LIBERTY_CORNERS.items():
        out = Path(args.out) / f"liberty_{view}"
        out.mkdir(parents=True, exist_ok=True)
        count = wrapper(netlist, out / "wrapper.v")
        output = session("liberty", out, {
            "READBACK_LIB": str(need_file(views / f"scl_top/scl_top_{view}.lib")),
            "READBACK_WRAPPER": str(out / "wrapper.v"),
            "READBACK_WRAPPER_TOP": "scl_top_wrapper",
        }, args.timeout)

        arcs = re.findall(r"^READBACK arcs (\S+) (\S+) (\d+)$", output, re.M)
        if not arcs:
            raise CheckError(f"no pins of scl_top read from the {view} view")
        bare = [name for name, _, number in arcs if int(number) == 0]
        expected = [name for name in bare
                    if name in supplies or name in allowed or re.sub(r"\[\d+\]$", "", name) in allowed]
        unexpected = sorted(set(bare) - set(expected))
        print(f"READBACK liberty {view}: {count} port declarations, {len(arcs)} pins, {len(bare)} without arcs "
              f"({len(expected)} of them supplies {' '.join(sorted(supplies & set(bare)))} or unread inputs and "
              f"constant outputs that sign-off allows)")
        if unexpected:
            failures.append(f"{view}: pins without arcs: {' '.join(unexpected[:10])}")

        flat = Path(args.out) / corner / "flat"
        flat_ends = endpoints(flat / "setup_end.rpt")
        for group, period in PERIODS.items():
            setup_path = out / f"view_{group}_in_setup.rpt"
            if setup_path.exists():
                setup = view_pins(endpoints(setup_path))
                hold = view_pins(endpoints(out / f"view_{group}_in_hold.rpt"))
                for check, found in (("setup", setup), ("hold", hold)):
                    value = (lambda values: period - values[1]) if check == "setup" else (lambda values: values[1])
                    widest = max(found, key=lambda name: value(found[name]))
                    port, flat_value = flat_port(flat / f"port_{group}_in_{check}.rpt", check)
                    here = f"{value(found[port]):.1f}" if port in found else "none"
                    print(f"READBACK liberty {view} {group} inputs {check}: largest {value(found[widest]):.1f} ps at "
                          f"{widest}; at {port}, the worst flat {corner} path's port: view {here}, flat {flat_value:.1f}")
            output_path = out / f"view_{group}_out_setup.rpt"
            if output_path.exists():
                outputs = view_pins(endpoints(output_path))
                latest = max(outputs, key=lambda name: outputs[name][2])
                ports = [name for name in outputs if name in flat_ends]
                if not ports:
                    raise CheckError(f"no {group} output in {flat / 'setup_end.rpt'}")
                flat_latest = max(ports, key=lambda name: flat_ends[name][2])
                print(f"READBACK liberty {view} {group} outputs: latest clock to output {outputs[latest][2]:.1f} ps at "
                      f"{latest}; flat {corner} latest {flat_ends[flat_latest][2]:.1f} ps at {flat_latest}, "
                      f"where the view gives {outputs[flat_latest][2]:.1f}")
    if failures:
        raise ReadbackError("; ".join(failures))


# MERGED GDS OF THE TOP
def gds(args):
    import klayout.db as db

    path = need_file(args.gds)
    layout = db.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    print(f"READBACK gds {path}: top cells {' '.join(tops)}, {layout.cells()} cells")
    if len(tops) != 1:
        raise ReadbackError(f"{len(tops)} top cells")
    top = layout.top_cell()

    # The kit ships no layout for its SRAMs, so the merge leaves their cells undefined or empty.
    used = set(top.called_cells())
    ghosts = sorted(layout.cell(index).name for index in used if layout.cell(index).is_ghost_cell())
    empty = sorted(layout.cell(index).name for index in used
                   if not layout.cell(index).is_ghost_cell() and layout.cell(index).is_empty())
    shipped = [name for name in ghosts + empty if re.fullmatch(args.empty_allowed, name)]
    print(f"READBACK gds cells under {top.name}: {len(used)}, undefined {len(ghosts)} ({' '.join(ghosts) or 'none'}), "
          f"empty {len(empty)} ({' '.join(empty) or 'none'})")
    for name in args.expect:
        cell = layout.cell(name)
        if cell is None or cell.cell_index() not in used:
            raise ReadbackError(f"{name} is not placed under {top.name}")
        placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
        box = cell.dbbox()
        print(f"READBACK gds {name}: {placed} placed in {top.name}, {len(list(cell.each_child_cell()))} child cells, "
              f"box {box.width():.3f} x {box.height():.3f} um")

    names = {}
    for number, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+([^<]*)</name>",
                                             need_file(args.layer_names).read_text()):
        names[(int(number), int(datatype))] = name.strip().replace(" ", ".")
    layers = []
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                    layout.get_info(index).datatype)):
        info = layout.get_info(index)
        if any(not layout.cell(cell).shapes(index).is_empty() for cell in [top.cell_index()] + list(used)):
            layers.append(names.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}"))
    print(f"READBACK gds layers with shapes: {len(layers)}: {' '.join(layers)}")
    box = top.dbbox()
    print(f"READBACK gds {top.name} box {box.width():.3f} x {box.height():.3f} um")

    problems = []
    unexpected = sorted(set(ghosts + empty) - set(shipped))
    if unexpected:
        problems.append(f"undefined or empty cells: {' '.join(unexpected[:10])}")
    if problems:
        raise ReadbackError("; ".join(problems))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", default=str(ROOT / "build/views"))
    parser.add_argument("--out", help="default VIEWS/readback")
    parser.add_argument("--timeout", type=int, default=3600)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("timing")
    command.add_argument("corner", choices=["SS", "FF"])
    command.add_argument("--sessions", nargs="+", choices=["hier", "flat"], default=["hier", "flat"])
    commands.add_parser("liberty")
    command = commands.add_parser("gds")
    command.add_argument("--gds", help="default VIEWS/scl_top/scl_top.gds")
    command.add_argument("--expect", nargs="*", default=["scl_stripe"])
    command.add_argument("--empty-allowed", default="fakeram7_128x64|fakeregfile_128x64")
    command.add_argument("--layer-names", default=str(FLOW_HOME / "platforms/asap7/KLayout/asap7.lyp"))
    args = parser.parse_args()
    args.out = args.out or str(Path(args.views) / "readback")
    if args.command == "gds":
        args.gds = args.gds or str(Path(args.views) / "scl_top/scl_top.gds")

    try:
        {"timing": timing, "liberty": liberty, "gds": gds}[args.command](args)
    except (CheckError, ReadbackError) as error:
        print(f"READBACK FAIL {args.command}: {error}")
        raise SystemExit(1)
    print(f"READBACK PASS {args.command}")


if __name__ == "__main__":
    main()
