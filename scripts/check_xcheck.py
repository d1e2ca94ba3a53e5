import argparse
import json
import re

from checking import FLOW_HOME, ROOT, CheckError, finish, guarded, need_file, run, scratch

NAME = "xcheck"
LIMIT = 0


def rtl_files():
    design = ROOT / "design.json"
    if design.is_file():
        files = json.loads(design.read_text()).get("files") or []
        if files:
            return [ROOT / name for name in files]
    package = ROOT / "rtl" / "scl_pkg.sv"
    return [package] + sorted(path for path in (ROOT / "rtl").glob("*.sv") if path != package)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", nargs="+", help="RTL files in place of the design's")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    work = scratch(NAME)
    bench = need_file(ROOT / "tests" / "xcheck" / "scl_xcheck_tb.v")
    sources = [need_file(path) for path in (args.rtl or rtl_files())]
    models = sorted((ROOT / "tb" / "models").glob("*.sv"))
    # The clock gate cell is the kit's own model, a latch UDP.
    cells = need_file(FLOW_HOME / "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

    image = work / "xcheck.vvp"
    image.unlink(missing_ok=True)
    command = ["iverilog", "-g2012", "-s", "scl_xcheck_tb", "-o", str(image), str(bench)]
    command += [str(path) for path in sources + models] + [str(cells)]
    status, output = run(command, args.timeout, log=work / "compile.log")
    if status != 0 or not image.is_file():
        errors = [line for line in output.splitlines() if "error" in line.lower() or "sorry" in line.lower()]
        errors = [line for line in errors if "ifnone with an edge-sensitive path" not in line]
        print("\n".join(errors[:20]))
        raise CheckError(f"iverilog failed (exit {status}), see {work / 'compile.log'}")

    status, output = run(["vvp", "-n", str(image)], args.timeout, log=work / "sim.log")
    unknown_lines = re.findall(r"^XCHECK unknown .*$", output, re.M)
    for line in unknown_lines:
        print(line)
    summary = re.search(r"^XCHECK samples (\d+) unknown (\d+)$", output, re.M)
    if status != 0 or not summary:
        raise CheckError(f"simulation ended without a summary (exit {status}), see {work / 'sim.log'}")
    samples, unknown = int(summary.group(1)), int(summary.group(2))
    if samples == 0:
        raise CheckError("no sample was taken after reset")
    if unknown != len(unknown_lines):
        raise CheckError(f"summary says {unknown} unknown outputs, {len(unknown_lines)} were listed")
    finish(NAME, unknown <= LIMIT, unknown, LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
