#!/usr/bin/env python3
import argparse
import fnmatch
import pathlib
import re
import statistics
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from liberty import lookup, read_cells  # noqa: E402

VT_TAGS = ["L", "R", "SL"]
LIB_GROUPS = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
STAGES = ["synthesis", "floorplan", "place", "cts", "grt", "drt", "signoff"]

# CELL GROUPS
# Each don't-use group names a reason. Groups after the platform's own are found from the Liberty views, so a kit
# update that adds a cell of the same kind is caught without editing this file.
DONT_USE_REASONS = {
    "platform": "The platform's own list: cells below x1 drive and the x1p5 sizes, whose pins are hard to reach on "
                "M1, and scan flops and clock gates, which only the scan swap and the block's clock-gate wrapper "
                "place.",
    "no_scan_twin": "No scan flop with the same clock edge, output and drive exists. Every flop is swapped to its "
                    "SDFH twin after synthesis, so one of these would stay out of the chains. Yosys maps every flop "
                    "to DFFHQx4 unless it is barred.",
    "falling_edge": "The flow swaps every flop to a rising-edge SDFH scan flop. A falling-edge flop would make "
                    "half-cycle paths and need a lockup latch in its chain.",
    "latch": "A block's RTL holds no latch, so an inferred one is a fault that synthesis must report. Lockup latches "
             "are placed by the scan stitch, which this list does not bar.",
    "multi_output": "Cells with two outputs, the full adder (the half adder is already barred). The stock adder map "
                    "puts them on every carry chain, and 8x8 multipliers then missed 800 ps by 160 ps at the slow "
                    "corner. ABC maps carry logic from single-output cells faster.",
}

CLOCK_BUFFERS = ["BUFx4f", "BUFx6f", "BUFx12f", "BUFx16f"]
CLOCK_ROOT = "BUFx16f"
CLOCK_REASON = ("The f family has the least delay of each size, with rise and fall within 10% of each other at a "
                "40 ps input slew and 20 fF. Below x4 the output slew at 20 fF passes 80 ps at the slow corner, "
                "too slow for leaf nets under the clock slew limit. Every level of a hierarchy builds its tree from "
                "one flavour, RVT, so that the insertion delays of a block and of its parent scale alike from SS "
                "to FF.")
HOLD_BUFFERS = ["BUFx2", "BUFx4"]
HOLD_REASON = ("RVT is the slowest flavour of the kit and leaks least, and counts nothing against the SLVT cap. "
               "BUFx2 gives the most delay per area on a light net. BUFx4 serves where the hold point drives a "
               "longer net. The HB delay cells are barred by the platform's list and stay barred.")


def platform_dont_use(platform):
    text = (platform / "config.mk").read_text()
    names = []
    for match in re.finditer(r"^export\s+DONT_USE_CELLS\s*\+?=\s*(.*)$", text, re.M):
        names += match.group(1).split()
    return names


def base_name(cell):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", cell)


def drive(cell):
    match = re.search(r"x(\d+)(p\d+)?$", base_name(cell))
    return match.group(0) if match else ""


def load_kit(platform):
    cells = {}
    for tag in VT_TAGS:
        vt = tag + "VT"
        for group in LIB_GROUPS:
            found = sorted((platform / "lib" / "NLDM").glob(f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*"))
            if not found:
                sys.exit(f"techsetup: no {group} {vt} SS Liberty view in {platform}")
            cells.update(read_cells(found[0]))
    return cells


def scan_cell(cell):
    return {"SE", "SI"} <= set(cell.inputs())


def find_no_scan_twin(cells):
    flops = [c for c in cells.values() if c.sequential and c.sequential["kind"] == "ff" and not scan_cell(c)]
    scans = [c for c in cells.values() if c.sequential and scan_cell(c)]
    lonely = set()
    for flop in flops:
        twins = [s for s in scans
                 if s.sequential["clocked_on"] == flop.sequential["clocked_on"]
                 and sorted(s.outputs()) == sorted(flop.outputs())
                 and drive(s.name) == drive(flop.name)
                 and not s.sequential["clear"] and not s.sequential["preset"]
                 and s.name[-2:] == flop.name[-2:]]
        if not twins or flop.sequential["clear"] or flop.sequential["preset"]:
            lonely.add(base_name(flop.name))
    return lonely


def find_falling_edge(cells):
    return {base_name(c.name) for c in cells.values()
            if c.sequential and c.sequential["kind"] == "ff" and c.sequential["clocked_on"].startswith("!")}


def find_latches(cells):
    return {base_name(c.name) for c in cells.values() if c.sequential and c.sequential["kind"] == "latch"}


def find_multi_output(cells):
    return {base_name(c.name) for c in cells.values() if not c.sequential and len(c.outputs()) > 1}


def dont_use_groups(cells, names, platform_list):
    groups = {"platform": list(platform_list)}
    found = {
        "no_scan_twin": find_no_scan_twin(cells),
        "falling_edge": find_falling_edge(cells),
        "latch": find_latches(cells),
        "multi_output": find_multi_output(cells),
    }
    taken = set()
    for pattern in groups["platform"]:
        taken.update(matches(pattern, names))
    for group, bases in found.items():
        patterns = []
        for base in sorted(bases):
            pattern = f"{base}_ASAP7_75t_*"
            if set(matches(pattern, names)) - taken:
                patterns.append(pattern)
                taken.update(matches(pattern, names))
        groups[group] = patterns
    for group, patterns in groups.items():
        for pattern in patterns:
            if not matches(pattern, names):
                sys.exit(f"techsetup: don't-use pattern {pattern} ({group}) matches no cell of the kit")
    return groups, taken


def matches(pattern, names):
    return [name for name in names if fnmatch.fnmatchcase(name, pattern)]


def rise_fall(cell, slew, load):
    pin = cell.pins[cell.outputs()[0]]
    return lookup(pin["rise"], slew, load), lookup(pin["fall"], slew, load)


# RC
def parse_setrc(path):
    layers, vias, wires = {}, {}, {}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        options = dict(zip(words[1::2], words[2::2])) if words[0] == "set_layer_rc" else {}
        if words[0] == "set_layer_rc" and "-layer" in options:
            layers[options["-layer"]] = (float(options["-resistance"]), float(options["-capacitance"]))
        elif words[0] == "set_layer_rc" and "-via" in options:
            vias[options["-via"]] = float(options["-resistance"])
        elif words[0] == "set_wire_rc":
            kind = words[1]
            rest = dict(zip(words[2::2], words[3::2]))
            wires[kind] = (float(rest["-resistance"]), float(rest["-capacitance"]))
    return layers, vias, wires


def rcx_table(rules, layer, kind, reference):
    match = re.search(r"^Metal %d %s %d\nDIST count \d+ width [\d.]+\n(.*?)END DIST" % (layer, kind, reference),
                      rules, re.S | re.M)
    if not match:
        sys.exit(f"techsetup: no 'Metal {layer} {kind} {reference}' table in the RCX rules")
    return [[float(value) for value in row.split()] for row in match.group(1).strip().splitlines()]


def rcx_model(rules, layer, pitch, width):
    """fF/um of a wire over the layer below with both neighbours on the next track, from the RCX rules."""
    rows = [row for row in rcx_table(rules, layer, "OVER", layer - 1) if row[1] > 0]
    spacing = pitch - width
    for low, high in zip(rows, rows[1:]):
        if low[0] <= spacing <= high[0]:
            weight = (spacing - low[0]) / (high[0] - low[0])
            coupling = low[1] * (1 - weight) + high[1] * weight
            fringe = low[2] * (1 - weight) + high[2] * weight
            break
    else:
        coupling, fringe = rows[0][1], rows[0][2]
    return (2 * coupling + fringe) * 1000.0


def rcx_resistance(rules, layer):
    rows = rcx_table(rules, layer, "RESOVER", 0)
    return rows[0][3]


def tech_layers(tech_lef):
    text = tech_lef.read_text()
    layers = {}
    for name, body in re.findall(r"^LAYER (M\d+)\s*\n(.*?)^END \1", text, re.S | re.M):
        pitch = re.search(r"^\s*PITCH ([\d.]+)", body, re.M)
        width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
        layers[int(name[1:])] = (float(pitch.group(1)), float(width.group(1)))
    return layers


def write_rc(out, platform, clock_layer, fit_path):
    layers, vias, wires = parse_setrc(platform / "setRC.tcl")
    rules = (platform / "rcx_patterns.rules").read_text()
    geometry = tech_layers(platform / "lef" / "asap7_tech_1x_201209.lef")
    ratios = {}
    for number in range(4, 8):
        pitch, width = geometry[number]
        ratios[number] = layers[f"M{number}"][1] / rcx_model(rules, number, pitch, width)
    scale = statistics.mean(ratios.values())
    lines = ["# LAYERS",
             "# M1 to M7 are the platform's correlation result. M8 and M9 carry only the power mesh: resistance is",
             "# the RCX rules' own, capacitance the rules' model scaled by the mean platform-to-model ratio of M4 to M7",
             f"# ({scale:.3f}; " + ", ".join(f"M{n} {r:.3f}" for n, r in ratios.items()) + ").",
             "# Refit both with scripts/techsetup_rc_fit.py once a routed design exists."]
    table = {}
    for name, (resistance, capacitance) in layers.items():
        table[name] = (resistance, capacitance)
    if fit_path:
        fit = tomllib.loads(pathlib.Path(fit_path).read_text())
        lines[1:6] = [f"# M2 to M7 capacitance is fitted to OpenRCX on {fit['source']} ({fit['nets']} nets over 20 um,",
                      f"# median and 90th percentile error {100 * fit['error_after'][0]:.1f}% and "
                      f"{100 * fit['error_after'][1]:.1f}% after the fit). Resistance and M1 are the platform's.",
                      "# M8 and M9 carry only the power mesh: resistance is the RCX rules' own, capacitance the rules'",
                      f"# model scaled by the mean platform-to-model ratio of M4 to M7 ({scale:.3f})."]
        for name, capacitance in fit["capacitance"].items():
            table[name] = (table[name][0], float(capacitance))
    for number in (8, 9):
        pitch, width = geometry[number]
        table[f"M{number}"] = (rcx_resistance(rules, number), rcx_model(rules, number, pitch, width) * scale)
    for name in sorted(table, key=lambda n: int(n[1:])):
        resistance, capacitance = table[name]
        lines.append(f"set_layer_rc -layer {name} -resistance {resistance:.5E} -capacitance {capacitance:.5E}")
    lines += ["", "# VIAS"]
    for name, resistance in vias.items():
        lines.append(f"set_layer_rc -via {name} -resistance {resistance:.3E}")
    clock = table[clock_layer]
    lines += ["", "# WIRES",
              "# Clock nets route on M4 and above. The platform's 51 ohm/um clock estimate made the tree insert",
              f"# far more delay than built, so clocks take {clock_layer}'s own figures.",
              f"set_wire_rc -signal -resistance {wires['-signal'][0]:.5E} -capacitance {wires['-signal'][1]:.5E}",
              f"set_wire_rc -clock -resistance {clock[0]:.5E} -capacitance {clock[1]:.5E}"]
    (out / "setRC.tcl").write_text("\n".join(lines) + "\n")
    return table


# MARGINS
def read_margins(path):
    data = tomllib.loads(path.read_text())
    stages = data.get("stage", [])
    names = [stage["name"] for stage in stages]
    if names != STAGES:
        sys.exit(f"techsetup: {path} must list the stages {STAGES} in order, found {names}")
    previous = None
    for stage in stages:
        if not stage.get("reason", "").strip():
            sys.exit(f"techsetup: stage {stage['name']} has no reason")
        if stage["setup_ps"] < 0 or (previous is not None and stage["setup_ps"] > previous):
            sys.exit(f"techsetup: setup margins must not rise from stage to stage ({stage['name']})")
        previous = stage["setup_ps"]
    if stages[-1]["setup_ps"] != 0:
        sys.exit("techsetup: the sign-off margin must be 0")
    if "hold" not in data or not data["hold"].get("reason", "").strip():
        sys.exit(f"techsetup: {path} needs a [hold] table with a reason")
    return stages, data["hold"]


def toml_string(text):
    return '"' + " ".join(text.split()).replace("\\", "\\\\").replace('"', '\\"') + '"'


def main():
    parser = argparse.ArgumentParser(description="Generate the technology set-up from the installed ASAP7 kit.")
    parser.add_argument("--platform", required=True, type=pathlib.Path)
    parser.add_argument("--margins", required=True, type=pathlib.Path)
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--clock-vt", default="R", choices=VT_TAGS, help="flavour of the clock tree buffers")
    parser.add_argument("--clock-layer", default="M5")
    parser.add_argument("--rc-fit", help="layer capacitances fitted by scripts/techsetup_rc_fit.py")
    args = parser.parse_args()
    platform = args.platform.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    cells = load_kit(platform)
    names = sorted(cells)

    # DON'T USE
    # After the scan swap every flop is an SDFH, which the resizer may then size. The synthesis list keeps the
    # platform's bar on every scan flop, so that Yosys maps only plain flops.
    platform_list = platform_dont_use(platform)
    if "SDF*" not in platform_list:
        sys.exit("techsetup: the platform's don't-use list no longer bars SDF*")
    groups, taken = dont_use_groups(cells, names, platform_list)
    scan_groups, scan_taken = dont_use_groups(cells, names, [p for p in platform_list if p != "SDF*"])
    if not any(fnmatch.fnmatchcase("DFFHQx4_ASAP7_75t_R", p) for p in groups["no_scan_twin"]):
        sys.exit("techsetup: DFFHQx4 was expected among the flops without a scan twin")
    if any(fnmatch.fnmatchcase("SDFHx1_ASAP7_75t_R", p) for ps in scan_groups.values() for p in ps):
        sys.exit("techsetup: the list after the scan swap bars SDFH")

    # CLOCK TREE AND HOLD
    clock_cells = [f"{name}_ASAP7_75t_{args.clock_vt}" for name in CLOCK_BUFFERS]
    clock_root = f"{CLOCK_ROOT}_ASAP7_75t_{args.clock_vt}"
    hold_cells = [f"{name}_ASAP7_75t_R" for name in HOLD_BUFFERS]
    figures = {}
    for cell in clock_cells + hold_cells:
        if cell not in cells:
            sys.exit(f"techsetup: {cell} is not in the kit")
        if cell in taken or cell in scan_taken:
            sys.exit(f"techsetup: {cell} is on the don't-use list")
        output = cells[cell].pins[cells[cell].outputs()[0]]
        if output["function"] != "A":
            sys.exit(f"techsetup: {cell} is not a buffer")
        rise, fall = rise_fall(cells[cell], 40.0, 20.0)
        light = rise_fall(cells[cell], 20.0, 4.0)
        slew = max(lookup(output["rise_transition"], 40.0, 20.0), lookup(output["fall_transition"], 40.0, 20.0))
        figures[cell] = (cells[cell].area, rise, fall, slew, sum(light) / 2)
    for cell in clock_cells:
        _, rise, fall, slew, _ = figures[cell]
        if abs(rise - fall) > 0.1 * max(rise, fall) or slew > 80.0:
            sys.exit(f"techsetup: {cell} is unbalanced or too slow for the clock tree")

    # WRITE
    rc = write_rc(out, platform, args.clock_layer, args.rc_fit)
    stages, hold = read_margins(args.margins)

    cells_toml = ["# Generated by flow/techsetup/techsetup.py from the ASAP7 kit.", ""]
    dont_use = []
    for group, patterns in groups.items():
        cells_toml += [f"[dont_use.{group}]", f"reason = {toml_string(DONT_USE_REASONS[group])}",
                       "cells = [" + ", ".join(f'"{p}"' for p in patterns) + "]", ""]
        dont_use += patterns
    cells_toml += ["[dont_use.after_scan_swap]",
                   "reason = " + toml_string("From the scan swap on, SDF* gives way to the falling-edge scan flops "
                                             "alone, so the resizer may size the SDFH flops the netlist holds."),
                   "cells = [" + ", ".join(f'"{p}"' for ps in scan_groups.values() for p in ps) + "]", ""]
    cells_toml += ["[clock_tree]", f"reason = {toml_string(CLOCK_REASON)}",
                   "cells = [" + ", ".join(f'"{c}"' for c in clock_cells) + "]", f'root = "{clock_root}"',
                   "# area um2, rise and fall delay and worst slew in ps at 40 ps and 20 fF (SS 0.63 V 100 C)"]
    for cell in clock_cells:
        area, rise, fall, slew, _ = figures[cell]
        cells_toml.append(f'figures.{cell} = [{area:.4f}, {rise:.1f}, {fall:.1f}, {slew:.1f}]')
    cells_toml += ["", "[hold_fix]", f"reason = {toml_string(HOLD_REASON)}",
                   "cells = [" + ", ".join(f'"{c}"' for c in hold_cells) + "]",
                   "# area um2, mean delay ps at 20 ps and 4 fF (SS)"]
    for cell in hold_cells:
        area, _, _, _, light = figures[cell]
        cells_toml.append(f'figures.{cell} = [{area:.4f}, {light:.1f}]')
    (out / "cells.toml").write_text("\n".join(cells_toml) + "\n")

    expanded = sorted({name for pattern in dont_use for name in matches(pattern, names)})
    (out / "dont_use_cells.txt").write_text("\n".join(expanded) + "\n")

    margins_tcl = ["# SETUP MARGINS, ps"]
    for stage in stages:
        margins_tcl.append(f"set ::techsetup_setup_margin({stage['name']}) {stage['setup_ps']}")
    margins_tcl += ["", "# HOLD MARGIN, ps", f"set ::techsetup_hold_margin {hold['margin_ps']}"]
    (out / "margins.tcl").write_text("\n".join(margins_tcl) + "\n")
    (out / "margins.toml").write_text(args.margins.read_text())

    scan_dont_use = [pattern for patterns in scan_groups.values() for pattern in patterns]
    make = [f"TECHSETUP_DONT_USE_CELLS_SYNTH := {' '.join(dont_use)}",
            f"TECHSETUP_DONT_USE_CELLS := {' '.join(scan_dont_use)}",
            f"TECHSETUP_CTS_BUF_LIST := {' '.join(clock_cells)}",
            f"TECHSETUP_CTS_ROOT_BUF := {clock_root}",
            f"TECHSETUP_HOLD_CELLS := {' '.join(hold_cells)}",
            f"TECHSETUP_RC_TCL := {out / 'setRC.tcl'}",
            f"TECHSETUP_MARGINS_TCL := {out / 'margins.tcl'}",
            f"TECHSETUP_HOLD_MARGIN_PS := {hold['margin_ps']}"]
    for stage in stages:
        make.append(f"TECHSETUP_SETUP_MARGIN_{stage['name'].upper()}_PS := {stage['setup_ps']}")
    (out / "techsetup.mk").write_text("\n".join(make) + "\n")

    print(f"techsetup: {len(expanded)} don't-use cells in {len(dont_use)} patterns, "
          f"{len(clock_cells)} clock buffers, {len(hold_cells)} hold cells, "
          f"M8 {rc['M8'][0]:.3E} kohm/um, M9 {rc['M9'][0]:.3E} kohm/um, into {out}")


if __name__ == "__main__":
    main()
