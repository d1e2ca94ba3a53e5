import argparse
import re
from pathlib import Path

from checking import FLOW_HOME, ROOT, CheckError, finish, guarded, latest_database, need_file, run, scratch

NAME = "scan"
LIMIT = 0
LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
STRIPE_CHAINS = 8
TOP_CHAINS = 40
INSTANCE = re.compile(r"^\s*\\?([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)


def cell_models(work):
    models = work / "cells.v"
    if models.is_file():
        return models
    libraries = []
    for flavour in ("RVT", "LVT", "SLVT"):
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            libraries.append(LIBRARY / f"asap7sc7p5t_{group}_{flavour}_TT_nldm_{date}.lib.gz")
        libraries.append(LIBRARY / f"asap7sc7p5t_SEQ_{flavour}_TT_nldm_220123.lib")
    # Cells come from the Liberty functions. The clock gates have none and get a model below.
    script = "; ".join(f"read_liberty -ignore_miss_func -ignore_miss_data_latch {need_file(path)}"
                       for path in libraries)
    status, output = run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {models}.tmp"], 900,
                         log=work / "cells.log")
    if status != 0:
        raise CheckError(f"yosys could not write the cell models, see {work / 'cells.log'}")
    Path(f"{models}.tmp").rename(models)
    return models


def extra_models(work, netlists, models):
    known = set(re.findall(r"^module (\S+)\(", models.read_text(), re.M))
    known |= {"fakeram7_128x64", "fakeregfile_128x64", "scl_stripe", "scl_top"}
    needed = set()
    for netlist in netlists:
        needed |= set(INSTANCE.findall(netlist.read_text()))
    needed -= {"module", "endmodule", "assign", "input", "output", "wire", "inout"}
    lines = []
    for master in sorted(needed - known):
        if master.startswith("ICG"):
            # Latch open while the clock is low, so the enable is taken before the rising edge.
            lines += [f"module {master}(GCLK, ENA, SE, CLK);", "  output GCLK;", "  input ENA, SE, CLK;",
                      "  reg open;", "  always @(CLK or ENA or SE)", "    if (!CLK) open <= ENA | SE;",
                      "  assign GCLK = CLK & open;", "endmodule"]
        elif master.startswith(("FILLER", "TAPCELL", "DECAP")):
            lines += [f"module {master}();", "endmodule"]
        else:
            raise CheckError(f"no simulation model for {master}")
    extra = work / "extra_cells.v"
    extra.write_text("\n".join(lines) + "\n")
    return extra


def chain_lengths(report):
    lengths = {}
    for line in need_file(report).read_text().splitlines():
        found = re.match(r"^chain (\d+) clock (\S+) length (\d+)(?: lockups \d+)?$", line)
        if found:
            lengths[int(found.group(1))] = int(found.group(3))
    if not lengths:
        raise CheckError(f"{report} lists no chain")
    return lengths


def as_verilog(path, work, level):
    path = need_file(path)
    print(f"{NAME}: {level} from {path}")
    if path.suffix != ".odb":
        return path
    netlist = work / f"{level}.v"
    script = work / f"{level}_write.tcl"
    script.write_text(f"read_db {path}\nwrite_verilog {netlist}\n")
    status, output = run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], 900)
    if status != 0 or not netlist.is_file():
        raise CheckError(f"openroad could not write a netlist from {path}")
    return netlist


def stale(netlist, report):
    if Path(report).stat().st_mtime > Path(netlist).stat().st_mtime + 60:
        raise CheckError(f"{report} is newer than {netlist}: the flow is running again")


def default_netlist(level):
    signoff = ROOT / "build/signoff" / level / "layout/final.v"
    results = ROOT / "build" / level / "results/asap7" / level / "base"
    for path in (signoff, results / "6_final.v"):
        if path.is_file():
            return path
    return latest_database(results)


def simulate(work, level, netlists, expected, timeout):
    chains = TOP_CHAINS if level == "scl_top" else STRIPE_CHAINS
    models = cell_models(work)
    extra = extra_models(work, netlists, models)
    image = work / f"{level}.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "scl_scan_tb", "-o", str(image)]
    if level == "scl_top":
        command.append("-DSCAN_TOP")
    command += [str(ROOT / "tests/scan/scl_scan_tb.v"), str(models), str(extra)]
    command += [str(path) for path in sorted((ROOT / "tb/models").glob("*.sv"))]
    command += [str(path) for path in netlists]
    status, output = run(command, timeout, log=work / f"{level}_compile.log")
    if status != 0 or not image.is_file():
        raise CheckError(f"iverilog failed on {level} (exit {status}), see {work / f'{level}_compile.log'}")

    cycles = max(expected.values()) + 256
    status, output = run(["vvp", "-n", str(image), f"+cycles={cycles}"], timeout, log=work / f"{level}_sim.log")
    samples = re.findall(r"^SCAN \d+ ([01xz]+) ([01xz]+)$", output, re.M)
    if status != 0 or "SCAN done" not in output or len(samples) != cycles:
        raise CheckError(f"{level} simulation ended early (exit {status}), see {work / f'{level}_sim.log'}")

    # A chain passes when every output bit after its length is the input bit of exactly that many cycles
    # before, all inverted or none.
    broken = 0
    for chain in range(chains):
        column = chains - 1 - chain
        bits_in = "".join(sample[0][column] for sample in samples)
        bits_out = "".join(sample[1][column] for sample in samples)
        length = expected[chain]
        shifted = bits_out[length:]
        source = bits_in[:cycles - length]
        inverted = source.translate(str.maketrans("01", "10"))
        if shifted == source or shifted == inverted:
            continue
        broken += 1
        tail = bits_out[-64:]
        found = bits_in.find(tail)
        if found < 0:
            found = inverted.find(tail) if "x" not in tail else -1
        seen = f"comes out after {cycles - 64 - found} cycles" if found >= 0 else "never carries the pattern"
        print(f"{NAME}: {level} chain {chain} of length {length} {seen}; last output bits {bits_out[-16:]}")
    print(f"{NAME}: {level}: {chains - broken} of {chains} chains shift through, {cycles} cycles")
    return broken


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", default=["scl_stripe", "scl_top"])
    parser.add_argument("--stripe-netlist", help="stitched netlist or database of the partition")
    parser.add_argument("--top-netlist", help="stitched netlist or database of the top")
    parser.add_argument("--stripe-chains", help="the partition flow's scan_chains.rpt")
    parser.add_argument("--top-chains", help="the top flow's scan_chains.rpt")
    parser.add_argument("--work", help="scratch folder")
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()

    work = Path(args.work) if args.work else scratch(NAME)
    work.mkdir(parents=True, exist_ok=True)
    reports = str(ROOT / "build/{0}/reports/asap7/{0}/base/scan_chains.rpt")
    stripe_lengths = chain_lengths(args.stripe_chains or reports.format("scl_stripe"))
    if set(stripe_lengths) != set(range(STRIPE_CHAINS)):
        raise CheckError(f"the partition's chain report has chains {sorted(stripe_lengths)}")
    stripe_source = args.stripe_netlist or default_netlist("scl_stripe")
    if not args.stripe_chains:
        stale(stripe_source, reports.format("scl_stripe"))
    stripe = as_verilog(stripe_source, work, "scl_stripe")

    broken = 0
    if "scl_stripe" in args.level:
        broken += simulate(work, "scl_stripe", [stripe], stripe_lengths, args.timeout)
    if "scl_top" in args.level:
        # Chains 8s to 8s+7 run through u_stripe<s> alone; the top's own chains follow its report.
        top_lengths = chain_lengths(args.top_chains or reports.format("scl_top"))
        expected = {chain: stripe_lengths[chain % STRIPE_CHAINS] for chain in range(32)}
        for chain in range(32, TOP_CHAINS):
            if chain not in top_lengths:
                raise CheckError(f"the top's chain report has no chain {chain}")
            expected[chain] = top_lengths[chain]
        top_source = args.top_netlist or default_netlist("scl_top")
        if not args.top_chains:
            stale(top_source, reports.format("scl_top"))
        top = as_verilog(top_source, work, "scl_top")
        broken += simulate(work, "scl_top", [stripe, top], expected, args.timeout)
    finish(NAME, broken <= LIMIT, broken, LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
