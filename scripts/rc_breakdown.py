#!/usr/bin/env python3
import argparse
import pathlib
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from techsetup_rc_check import MIN_LENGTH_UM, read_spef  # noqa: E402
from techsetup_rc_fit import read_present  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
ROUNDS = 40


def read_spef_coupling(path):
    """Coupling capacitance of each net in fF, from the two-node lines of its *CAP section."""
    scale = None
    names = {}
    coupling = {}
    net = None
    in_cap = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[words[2].upper()]
            elif net is None and words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                net = names.get(words[1], words[1]).replace("\\", "")
                coupling[net] = 0.0
            elif words[0] == "*CAP":
                in_cap = True
            elif words[0] in ("*RES", "*END"):
                in_cap = False
            elif in_cap and len(words) == 4:
                coupling[net] += float(words[3]) * scale
    return coupling


def read_layer_lengths(path):
    """Global-route and detailed-route rows of report_wire_length: layer lengths, pins and vias of each net."""
    rows = {"grt:": {}, "drt:": {}}
    with open(path) as handle:
        header = handle.readline().split()
        if header[:5] != ["tool", "net", "total_wl", "#pins", "#vias"]:
            sys.exit(f"rc_breakdown: {path} does not start with report_wire_length's header")
        columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_wl")}
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] not in rows or len(words) != len(header):
                sys.exit(f"rc_breakdown: unreadable line in {path}: {line.strip()}")
            row = {layer: float(words[columns[layer]]) for layer in LAYERS}
            row.update(total=float(words[2]), pins=int(words[3]), vias=int(words[4]))
            rows[words[0]][words[1].replace("\\", "")] = row
    return rows["grt:"], rows["drt:"]


def read_route_lengths(path):
    """Wire length by layer of each net's global route, without its pin stubs, from grt::write_segments."""
    lengths = {}
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 1 and words[0] not in "()":
                net = words[0].replace("\\", "")
                lengths[net] = dict.fromkeys(LAYERS, 0.0)
            elif len(words) == 6 and words[2] == words[5] and words[2] in LAYERS:
                distance = abs(int(words[3]) - int(words[0])) + abs(int(words[4]) - int(words[1]))
                lengths[net][words[2]] += distance / 1000.0
    if not lengths:
        sys.exit(f"rc_breakdown: no net in {path}")
    return lengths


def ranks(values):
    order = numpy.argsort(values, kind="stable")
    result = numpy.empty(len(values))
    result[order] = numpy.arange(len(values))
    for value in numpy.unique(values):
        tied = values == value
        result[tied] = result[tied].mean()
    return result


def spearman(first, second):
    return float(numpy.corrcoef(ranks(first), ranks(second))[0, 1])


def spread(ratio):
    error = numpy.abs(ratio - 1.0)
    return 100 * numpy.median(error), 100 * numpy.percentile(error, 90, method="nearest")


def unbiased(ratio):
    """The same estimate with one scale factor that brings its signed median error to zero."""
    return ratio / numpy.median(ratio)


def linear_correction(log_error, factor):
    """|error| left when log(estimate/extraction) is corrected by the best straight line in the factor."""
    design = numpy.vstack([numpy.ones(len(factor)), factor]).T
    solution, *_ = numpy.linalg.lstsq(design, log_error, rcond=None)
    residual = log_error - design @ solution
    return numpy.exp(residual - numpy.median(residual))


def via_correction(estimate, extracted, vias):
    """Estimate plus one capacitance per routed via, fitted for the least absolute relative error."""
    per_via = 0.0
    for _ in range(ROUNDS):
        residual = (estimate + per_via * vias) / extracted - 1.0
        weight = 1.0 / numpy.maximum(numpy.abs(residual), 0.01)
        slope = vias / extracted
        per_via -= float(numpy.sum(weight * slope * residual) / numpy.sum(weight * slope * slope))
    return (estimate + per_via * vias) / extracted, per_via


def main():
    parser = argparse.ArgumentParser(description="Break the global-route capacitance error down by cause.")
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--lengths", required=True, help="report_wire_length -global_route -detailed_route -verbose")
    parser.add_argument("--segments", required=True, help="grt::write_segments of the same global route")
    parser.add_argument("--present", required=True, help="the setRC.tcl that the estimate used")
    args = parser.parse_args()

    estimate_by_net = read_spef(args.estimate)
    extracted_by_net = read_spef(args.extracted)
    coupling_by_net = read_spef_coupling(args.extracted)
    global_rows, detailed_rows = read_layer_lengths(args.lengths)
    route_rows = read_route_lengths(args.segments)
    present = read_present(args.present)
    nets = [net for net, row in detailed_rows.items()
            if row["total"] > MIN_LENGTH_UM and extracted_by_net.get(net, 0) > 0]
    missing = [net for net in nets if net not in estimate_by_net or net not in global_rows or net not in route_rows]
    if missing or len(nets) < 20:
        sys.exit(f"rc_breakdown: {len(nets)} nets over {MIN_LENGTH_UM:.0f} um, {len(missing)} without an estimate "
                 f"or a global route, for example {missing[:3]}")

    # PER NET
    capacitance = numpy.array([present[layer] for layer in LAYERS])
    estimate = numpy.array([estimate_by_net[net] for net in nets])
    extracted = numpy.array([extracted_by_net[net] for net in nets])
    global_layers = numpy.array([[global_rows[net][layer] for layer in LAYERS] for net in nets])
    detailed_layers = numpy.array([[detailed_rows[net][layer] for layer in LAYERS] for net in nets])
    route_layers = numpy.array([[route_rows[net][layer] for layer in LAYERS] for net in nets])
    global_length = global_layers.sum(axis=1)
    if not numpy.all(global_length > 0):
        sys.exit(f"rc_breakdown: {int(numpy.sum(global_length <= 0))} nets over {MIN_LENGTH_UM:.0f} um have no "
                 "global-route length")
    detailed_length = detailed_layers.sum(axis=1)
    global_per_um = global_layers @ capacitance / global_length
    detailed_per_um = detailed_layers @ capacitance / detailed_length
    route_wire = route_layers @ capacitance
    vias = numpy.array([detailed_rows[net]["vias"] for net in nets], dtype=float)
    pins = numpy.array([detailed_rows[net]["pins"] for net in nets], dtype=float)
    coupling = numpy.array([coupling_by_net.get(net, 0.0) for net in nets]) / extracted
    ratio = estimate / extracted
    log_error = numpy.log(ratio)

    # CORRECTIONS
    with_vias, per_via = via_correction(estimate, extracted, vias)
    rows = [
        ("none (the estimate as it is)", None, ratio),
        ("length: global route / routed", global_length / detailed_length,
         ratio * detailed_length / global_length),
        ("pin stubs: share of the estimate", 1.0 - route_wire / estimate, route_wire / extracted),
        ("layers: fF/um of global / routed layer mix", global_per_um / detailed_per_um,
         ratio * detailed_per_um / global_per_um),
        ("routed length and layers, same table", None, detailed_layers @ capacitance / extracted),
        (f"vias: routed vias per um ({per_via:.3f} fF a via)", vias / detailed_length, with_vias),
        ("coupling share of extraction (best line)", coupling, linear_correction(log_error, coupling)),
        ("routed length (best line)", detailed_length, linear_correction(log_error, numpy.log(detailed_length))),
        ("pin count (best line)", pins, linear_correction(log_error, numpy.log(pins))),
    ]

    # REPORT
    print(f"nets over {MIN_LENGTH_UM:.0f} um: {len(nets)}")
    print(f"{'factor':50} {'Spearman':>9} {'median %':>9} {'p90 %':>7} {'signed %':>9} {'unbiased median %':>18} "
          f"{'p90 %':>7}")
    for name, factor, corrected in rows:
        correlation = f"{spearman(factor, ratio - 1.0):+9.2f}" if factor is not None else f"{'':>9}"
        median, p90 = spread(corrected)
        fair_median, fair_p90 = spread(unbiased(corrected))
        print(f"{name:50} {correlation} {median:9.1f} {p90:7.1f} {100 * (numpy.median(corrected) - 1.0):+9.1f} "
              f"{fair_median:18.1f} {fair_p90:7.1f}")
    routed = numpy.log(detailed_layers @ capacitance / extracted)
    placed = numpy.log(estimate / (detailed_layers @ capacitance))
    print(f"variance of log(estimate/extraction) {log_error.var():.4f}: global route against routed geometry "
          f"{placed.var():.4f}, table against extraction on the routed geometry {routed.var():.4f}")


if __name__ == "__main__":
    main()
