#!/usr/bin/env python3
import argparse
import pathlib
import statistics
import sys

import numpy

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from techsetup_rc_check import MIN_LENGTH_UM, percentile, read_spef  # noqa: E402

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MIN_SHARE = 0.02              # a layer with less of the long nets' length keeps its present figure


def read_layer_lengths(path):
    """Global-route and detailed-route length of each net by layer, in um."""
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    header = lines[0]
    if header[:3] != ["tool", "net", "total_wl"]:
        sys.exit(f"techsetup_rc_fit: {path} does not start with report_wire_length's header")
    columns = {name[:-3]: index for index, name in enumerate(header) if name.endswith("_wl") and name != "total_wl"}
    lengths = {"grt:": {}, "drt:": {}}
    for words in lines[1:]:
        if words[0] not in lengths or len(words) != len(header):
            sys.exit(f"techsetup_rc_fit: unreadable line in {path}: {' '.join(words)}")
        net = words[1].replace("\\", "")
        lengths[words[0]][net] = {layer: float(words[columns[layer]]) for layer in LAYERS if layer in columns}
        lengths[words[0]][net]["total"] = float(words[2])
    return lengths["grt:"], lengths["drt:"]


def read_present(path):
    figures = {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["set_layer_rc", "-layer"]:
            options = dict(zip(words[1::2], words[2::2]))
            figures[options["-layer"]] = float(options["-capacitance"])
    return figures


def main():
    parser = argparse.ArgumentParser(description="Fit the layer capacitances of global routing to OpenRCX.")
    parser.add_argument("--estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--lengths", required=True)
    parser.add_argument("--present", required=True, help="the setRC.tcl that the estimate used")
    parser.add_argument("--source", required=True, help="the routed run the dumps came from, for the record")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    extracted = read_spef(args.extracted)
    estimate = read_spef(args.estimate)
    global_lengths, detailed_lengths = read_layer_lengths(args.lengths)
    present = read_present(args.present)
    nets = [net for net, row in detailed_lengths.items()
            if row["total"] > MIN_LENGTH_UM and net in global_lengths and extracted.get(net, 0) > 0 and net in estimate]
    if len(nets) < 50:
        sys.exit(f"techsetup_rc_fit: only {len(nets)} nets over {MIN_LENGTH_UM:.0f} um, too few to fit")

    # WEIGHTED LEAST SQUARES
    # Each net is weighted by its own capacitance, so the fit minimises relative error. What the estimate
    # holds beyond its wires (pins and vias) is kept as it is.
    share = {layer: sum(global_lengths[net][layer] for net in nets) for layer in LAYERS}
    total = sum(share.values())
    fitted = [layer for layer in LAYERS if share[layer] > MIN_SHARE * total]
    rows, targets = [], []
    for net in nets:
        lengths = global_lengths[net]
        wire = sum(lengths[layer] * present[layer] for layer in LAYERS)
        rest = estimate[net] - wire
        kept = sum(lengths[layer] * present[layer] for layer in LAYERS if layer not in fitted)
        rows.append([lengths[layer] / extracted[net] for layer in fitted])
        targets.append((extracted[net] - rest - kept) / extracted[net])
    solution, *_ = numpy.linalg.lstsq(numpy.array(rows), numpy.array(targets), rcond=None)
    figures = dict(present)
    for layer, value in zip(fitted, solution):
        if value <= 0:
            sys.exit(f"techsetup_rc_fit: {layer} fits to {value:.4f} fF/um, which is no capacitance")
        figures[layer] = float(value)

    before = [abs(estimate[net] / extracted[net] - 1) for net in nets]
    after = []
    for net in nets:
        lengths = global_lengths[net]
        change = sum(lengths[layer] * (figures[layer] - present[layer]) for layer in LAYERS)
        after.append(abs((estimate[net] + change) / extracted[net] - 1))
    lines = [f'source = "{args.source}"',
             f"nets = {len(nets)}",
             f"error_before = [{statistics.median(before):.4f}, {percentile(before, 0.9):.4f}]",
             f"error_after = [{statistics.median(after):.4f}, {percentile(after, 0.9):.4f}]",
             "", "[capacitance]"]
    for layer in LAYERS:
        lines.append(f"{layer} = {figures[layer]:.5E}")
    args.out.write_text("\n".join(lines) + "\n")
    print(f"techsetup_rc_fit: {len(nets)} nets, median and 90th percentile error "
          f"{100 * statistics.median(before):.1f}% and {100 * percentile(before, 0.9):.1f}% before, "
          f"{100 * statistics.median(after):.1f}% and {100 * percentile(after, 0.9):.1f}% after; fitted {fitted}")


if __name__ == "__main__":
    main()
