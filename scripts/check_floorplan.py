import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parent.parent
# The specification's 53% holds for the final layout. From global placement to global route, after which the
# cell area stays, the tree, the hold cells and the repairs added 13% to the standard-cell area with hold cells
# where the estimate's error needs them (run p14: 49.0% to 55.4%; 23.5% with a flat 30 ps margin on run p8), so a
# placed database is held to the utilization that grows to 53%.
UTILIZATION = 0.53
PLACEMENT_GROWTH = 1.13
UTILIZATION_TOLERANCE = 0.05
MACRO = "fakeram7_128x64"
MACRO_COUNT = 8
TOP_LAYER = "M6"
SUPPLY_LAYER = "M6"
CLOCK_PORT = "clk_pix"
CLOCK_OFFSET_UM = 2.0
SOUTH = ("vi_", "sd_", "scan_in[", "scan_en", "rst_pix_n", CLOCK_PORT)
NORTH = ("vo_", "su_", "scan_out[")
SYNC_FIRST = re.compile(r"/stage_q(_reg)?\[0\]")
PASS_THROUGH = ("BUF", "HB")
# The scan stitch's lockup latches, which a chain passes through where it crosses root clock branches.
LOCKUP = re.compile(r"^scan_lockup_\d+$")


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
        if match and "$(" not in match.group(2):
            settings[match.group(1)] = match.group(2)
    return settings


class Report:
    def __init__(self):
        self.failed = 0
        self.passed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def box_um(box, dbu):
    return [box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu]


def overlaps(a, b, tolerance=1e-4):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and a[1] < b[3] - tolerance
            and b[1] < a[3] - tolerance)


def layer_number(tech, name):
    return tech.findLayer(name).getRoutingLevel()


def check_utilization(report, block, dbu):
    core = box_um(block.getCoreArea(), dbu)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 0.0
    cell_area = 0.0
    unplaced = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu / dbu
        if master.isBlock():
            macro_area += area
        elif master.isCore() and not master.isFiller():
            cell_area += area
            if not inst.isPlaced():
                unplaced += 1
    utilization = cell_area / (core_area - macro_area)
    target = UTILIZATION / PLACEMENT_GROWTH
    report.check("placed", unplaced == 0, f"{unplaced} standard cells unplaced")
    report.check(
        "utilization",
        abs(utilization - target) <= UTILIZATION_TOLERANCE,
        f"{100 * utilization:.1f}% of {core_area - macro_area:.0f} um2 outside the macros "
        f"(target {100 * target:.1f} +- {100 * UTILIZATION_TOLERANCE:.0f} points, for {100 * UTILIZATION:.0f}% "
        f"after the tree and repairs)",
    )


def check_macros(report, block, dbu, settings):
    core = box_um(block.getCoreArea(), dbu)
    middle = (core[0] + core[2]) / 2
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "0"))
    macros = [inst for inst in block.getInsts() if inst.getMaster().getName() == MACRO]
    report.check("macro count", len(macros) == MACRO_COUNT, f"{len(macros)} {MACRO}")

    faults = []
    columns = {"west": 0, "east": 0}
    halos = []
    for inst in macros:
        name = inst.getName()
        bounds = box_um(inst.getBBox(), dbu)
        if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
            faults.append(f"{name} is {inst.getPlacementStatus()}, not fixed")
        west = (bounds[0] + bounds[2]) / 2 < middle
        columns["west" if west else "east"] += 1
        if west and abs(bounds[0] - core[0]) > 1e-3:
            faults.append(f"{name} is {bounds[0] - core[0]:.3f} um off the west core edge")
        if not west and abs(bounds[2] - core[2]) > 1e-3:
            faults.append(f"{name} is {core[2] - bounds[2]:.3f} um off the east core edge")

        pin_x = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            shape = iterm.getBBox()
            pin_x.append((shape.xMin() + shape.xMax()) / 2 / dbu)
        centre = (bounds[0] + bounds[2]) / 2
        facing = [x > centre if west else x < centre for x in pin_x]
        if not pin_x or not all(facing):
            faults.append(f"{name} ({inst.getOrient()}) has pins facing away from the middle")
        halos.append((name, [bounds[0] - halo_x, bounds[1] - halo_y, bounds[2] + halo_x, bounds[3] + halo_y]))

    report.check("macro columns", columns == {"west": 4, "east": 4}, f"{columns['west']} west, {columns['east']} east")
    report.check("macro placement", not faults, "; ".join(faults) or "flush with the core edge, pins facing the middle")

    blockages = [box_um(blockage.getBBox(), dbu) for blockage in block.getBlockages() if not blockage.isSoft()]
    rows = [box_um(row.getBBox(), dbu) for row in block.getRows()]
    open_halos = []
    for name, halo in halos:
        inside = [max(halo[0], core[0]), max(halo[1], core[1]), min(halo[2], core[2]), min(halo[3], core[3])]
        covered = any(all(abs(a - b) < 1e-3 for a, b in zip(inside, blockage)) for blockage in blockages)
        if not covered or any(overlaps(row, inside) for row in rows):
            open_halos.append(name)
    report.check(
        "macro keep-outs",
        not open_halos,
        ", ".join(open_halos[:4]) or f"a hard blockage and no row within {halo_x} x {halo_y} um of each macro",
    )

    # Global placement spreads cells without legalizing them, so cells are held to the halos only once every
    # standard cell sits on a row site.
    site = block.getRows()[0].getSite()
    site_width = site.getWidth()
    legal = all(
        (inst.getOrigin()[0] - block.getCoreArea().xMin()) % site_width == 0
        for inst in block.getInsts()
        if inst.getMaster().isCore() and inst.isPlaced()
    )
    intruders = []
    for inst in block.getInsts() if legal else []:
        master = inst.getMaster()
        if master.isBlock() or not inst.isPlaced():
            continue
        cell = box_um(inst.getBBox(), dbu)
        for name, halo in halos:
            if overlaps(cell, halo):
                intruders.append(f"{inst.getName()} in the halo of {name}")
    report.check(
        "macro halos",
        not intruders,
        "; ".join(intruders[:5])
        or (f"no standard cell within {halo_x} x {halo_y} um of a macro" if legal else "not legalized yet"),
    )


def check_pins(report, block, dbu, tech):
    die = box_um(block.getDieArea(), dbu)
    top = layer_number(tech, TOP_LAYER)
    faults = []
    supplies = 0
    for bterm in block.getBTerms():
        name = bterm.getName()
        boxes = [(box.getTechLayer(), box_um(box, dbu)) for pin in bterm.getBPins() for box in pin.getBoxes()]
        if not boxes:
            faults.append(f"{name} has no pin shape")
            continue
        if bterm.getSigType() in ("POWER", "GROUND"):
            supplies += 1
            if any(layer.getName() != SUPPLY_LAYER for layer, _ in boxes):
                faults.append(f"supply pin {name} is not on {SUPPLY_LAYER} alone")
            continue
        layer, box = boxes[0]
        if layer.getRoutingLevel() > top:
            faults.append(f"{name} is on {layer.getName()}, above {TOP_LAYER}")
        on_south = abs(box[1] - die[1]) < 1e-3
        on_north = abs(box[3] - die[3]) < 1e-3
        if name.startswith(SOUTH) and not on_south:
            faults.append(f"{name} is not on the south edge")
        elif name.startswith(NORTH) and not on_north:
            faults.append(f"{name} is not on the north edge")
        elif not name.startswith(SOUTH + NORTH):
            faults.append(f"{name} belongs to no pin group")
        if name == CLOCK_PORT:
            offset = (box[0] + box[2]) / 2 - (die[0] + die[2]) / 2
            if abs(offset) > CLOCK_OFFSET_UM:
                faults.append(f"{name} is {offset:.1f} um from the middle of the south edge")
    report.check("pins", not faults, "; ".join(faults[:8]) or "every pin on its edge and layer")
    report.check("supply pins", supplies == 2 and not faults, f"{supplies} supply pins on {SUPPLY_LAYER}")


def is_lockup(inst):
    return inst.getMaster().getName().startswith("DLL") and LOCKUP.match(inst.getName()) is not None


def is_pass_through(inst):
    return inst.getMaster().getName().startswith(PASS_THROUGH) or is_lockup(inst)


def output_of(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net, pin):
    """The instances whose pin is reached from net, through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == pin:
                found.append(inst)
            elif is_pass_through(inst):
                pending.append(output_of(inst).getNet())
    return found


def reaches_port(net, port):
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        if any(bterm.getName() == port for bterm in current.getBTerms()):
            return True
        for iterm in current.getITerms():
            if iterm.isInputSignal() and is_pass_through(iterm.getInst()):
                pending.append(output_of(iterm.getInst()).getNet())
    return False


def check_scan(report, block, settings):
    chains = []
    for plan in settings.get("SCAN_CHAINS", "").split():
        clock, span = plan.split(":")
        first, last = (int(number) for number in span.split("-"))
        chains.extend(range(first, last + 1))
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDFH")]
    plain = [inst.getName() for inst in block.getInsts()
             if re.match(r"(DFF|DHL|DLL)", inst.getMaster().getName()) and not is_lockup(inst)]
    report.check("scan flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} plain flops or latches")

    enable = block.findBTerm("scan_en")
    enabled = {inst.getId() for inst in loads(enable.getNet(), "SE")} if enable else set()
    missing = [inst.getName() for inst in flops if inst.getId() not in enabled]
    report.check("scan enable", not missing, f"{len(missing)} SE pins not on scan_en" + (f" ({missing[0]})" if missing else ""))

    lengths = {}
    faults = []
    stitched = set()
    for index in chains:
        start = block.findBTerm(f"scan_in[{index}]")
        if start is None or start.getNet() is None:
            faults.append(f"scan_in[{index}] is not connected")
            continue
        net = start.getNet()
        length = 0
        while not reaches_port(net, f"scan_out[{index}]"):
            following = loads(net, "SI")
            if len(following) != 1:
                faults.append(f"chain {index} breaks after {length} flops ({len(following)} SI pins follow)")
                break
            flop = following[0]
            if flop.getId() in stitched:
                faults.append(f"chain {index} loops at {flop.getName()}")
                break
            stitched.add(flop.getId())
            length += 1
            last = flop
            net = flop.findITerm("QN").getNet()
        else:
            lengths[index] = length
            if length and SYNC_FIRST.search(last.getName()):
                faults.append(f"chain {index} ends on the synchronizer stage {last.getName()}")
    loose = len(flops) - len(stitched)
    report.check("scan chains", not faults and len(lengths) == len(chains), "; ".join(faults[:4]) or f"{len(chains)} chains complete")
    report.check("scan coverage", loose == 0, f"{loose} scan flops on no chain")
    spread = max(lengths.values()) - min(lengths.values()) if lengths else -1
    report.check("scan balance", 0 <= spread <= 1, f"lengths {min(lengths.values(), default=0)} to {max(lengths.values(), default=0)}")


def check_layers(report, block, tech, settings):
    faults = []
    if settings.get("MAX_ROUTING_LAYER") != TOP_LAYER:
        faults.append(f"MAX_ROUTING_LAYER is {settings.get('MAX_ROUTING_LAYER')}, not {TOP_LAYER}")
    top = layer_number(tech, TOP_LAYER)
    high = 0
    for net in block.getNets():
        if net.isSpecial():
            continue
        for guide in net.getGuides():
            if guide.getLayer().getRoutingLevel() > top:
                high += 1
        wire = net.getWire()
        if wire is None:
            continue
        shapes = odb.dbWireShapeItr()
        shapes.begin(wire)
        shape = odb.dbShape()
        while shapes.next(shape):
            layer = shape.getTechVia().getTopLayer() if shape.isVia() else shape.getTechLayer()
            if layer is not None and layer.getRoutingLevel() > top:
                high += 1
    if high:
        faults.append(f"{high} signal wires or route guides above {TOP_LAYER}")
    report.check("routing layers", not faults, "; ".join(faults) or f"signals on M1 to {TOP_LAYER}")


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: openroad -python -exit check_floorplan.py DATABASE.odb [CONFIG.mk]")
    database = Path(sys.argv[1])
    config = Path(sys.argv[2]) if len(sys.argv) > 2 else ROOT / "flow/scl_stripe/config.mk"
    if not database.is_file():
        sys.exit(f"FAIL: no database {database}")
    settings = read_settings(config)
    db = odb.dbDatabase.create()
    odb.read_db(db, str(database))
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()

    report = Report()
    check_utilization(report, block, dbu)
    check_macros(report, block, dbu, settings)
    check_pins(report, block, dbu, tech)
    check_scan(report, block, settings)
    check_layers(report, block, tech, settings)
    print(f"check_floorplan: {report.passed} passed, {report.failed} failed")
    sys.exit(1 if report.failed else 0)


main()
