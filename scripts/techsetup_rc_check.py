#!/usr/bin/env python3
import argparse
import statistics
import sys

MIN_LENGTH_UM = 20.0
MEDIAN_LIMIT = 0.05
P90_LIMIT = 0.15


def read_spef(path):
    """Total capacitance of each net in fF, from the *D_NET lines."""
    scale = None
    names = {}
    caps = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*C_UNIT":
                scale = float(words[1]) * {"FF": 1.0, "PF": 1e3, "NF": 1e6}[words[2].upper()]
            elif words[0].startswith("*") and words[0][1:].isdigit() and len(words) == 2:
                names[words[0]] = words[1]
            elif words[0] == "*D_NET":
                if scale is None:
                    sys.exit(f"techsetup_rc_check: {path} has no *C_UNIT before its nets")
                caps[names.get(words[1], words[1]).replace("\\", "")] = float(words[2]) * scale
    if not caps:
        sys.exit(f"techsetup_rc_check: no *D_NET in {path}")
    return caps


def read_lengths(path):
    """Detailed-route length of each net in um, from the file of report_wire_length -verbose."""
    lengths = {}
    with open(path) as handle:
        lines = [line.split() for line in handle if line.strip()]
    if not lines or lines[0][:3] != ["tool", "net", "total_wl"]:
        sys.exit(f"techsetup_rc_check: {path} does not start with report_wire_length's header")
    for words in lines[1:]:
        if words[0] not in ("grt:", "drt:") or len(words) != len(lines[0]):
            sys.exit(f"techsetup_rc_check: unreadable line in {path}: {' '.join(words)}")
        if words[0] == "drt:":
            lengths[words[1].replace("\\", "")] = float(words[2])
    if not lengths:
        sys.exit(f"techsetup_rc_check: no detailed-route length in {path}")
    return lengths


def percentile(values, fraction):
    ordered = sorted(values)
    index = min(len(ordered) - 1, max(0, round(fraction * (len(ordered) - 1))))
    return ordered[index]


def main():
    parser = argparse.ArgumentParser(description="Global-route capacitance against OpenRCX on nets over 20 um.")
    parser.add_argument("--estimate", required=True, help="SPEF from estimate_parasitics -global_routing")
    parser.add_argument("--extracted", required=True, help="SPEF from extract_parasitics")
    parser.add_argument("--lengths", required=True, help="report_wire_length file with detailed-route lengths")
    args = parser.parse_args()

    estimate = read_spef(args.estimate)
    extracted = read_spef(args.extracted)
    lengths = read_lengths(args.lengths)
    long_nets = [net for net, length in lengths.items() if length > MIN_LENGTH_UM]
    missing = [net for net in long_nets if net not in estimate or net not in extracted]
    if missing:
        sys.exit(f"techsetup_rc_check: {len(missing)} nets over {MIN_LENGTH_UM:.0f} um lack a capacitance, "
                 f"for example {missing[:3]}")
    errors = [estimate[net] / extracted[net] - 1.0 for net in long_nets if extracted[net] > 0]
    if len(errors) < 20:
        sys.exit(f"techsetup_rc_check: only {len(errors)} nets over {MIN_LENGTH_UM:.0f} um, too few to judge")
    absolute = [abs(error) for error in errors]
    median = statistics.median(absolute)
    p90 = percentile(absolute, 0.9)
    bias = statistics.median(errors)
    print(f"nets over {MIN_LENGTH_UM:.0f} um: {len(errors)}")
    print(f"capacitance error, global route against OpenRCX: median {100 * median:.1f}% (limit "
          f"{100 * MEDIAN_LIMIT:.0f}%), 90th percentile {100 * p90:.1f}% (limit {100 * P90_LIMIT:.0f}%), "
          f"median signed {100 * bias:+.1f}%")
    if median > MEDIAN_LIMIT or p90 > P90_LIMIT:
        print("RC CORRELATION FAIL")
        sys.exit(1)
    print("RC CORRELATION PASS")


if __name__ == "__main__":
    main()
