import argparse
import os
import re

from checking import FLOW_HOME, ROOT, CheckError, first_file, need_file, run, scratch

LIBRARY = FLOW_HOME / "platforms/asap7/lib/NLDM"
FLAVOURS = ["RVT", "LVT", "SLVT"]
MACROS = ["fakeram7_128x64", "fakeregfile_128x64"]
INSTANCES = ["u_stripe0", "u_stripe1", "u_stripe2", "u_stripe3"]


def libraries(corner):
    files = []
    for flavour in FLAVOURS:
        for group, date in (("AO", "211120"), ("INVBUF", "220122"), ("OA", "211120"), ("SIMPLE", "211120")):
            files.append(LIBRARY / f"asap7sc7p5t_{group}_{flavour}_{corner}_nldm_{date}.lib.gz")
        files.append(LIBRARY / f"asap7sc7p5t_SEQ_{flavour}_{corner}_nldm_220123.lib")
    # The SRAM views are typical only and serve both corners, derated by the SDC.
    files += [LIBRARY / f"{macro}.lib" for macro in MACROS]
    return [need_file(path) for path in files]


def level_files(level, corner, netlist, spef):
    signoff = ROOT / "build/signoff" / level
    results = ROOT / "build" / level / "results/asap7" / level / "base"
    if netlist:
        netlist = need_file(netlist)
    else:
        netlist = first_file([signoff / "layout/final.v", results / "6_final.v"], f"final netlist of {level}")
    if spef:
        spef = need_file(spef.format(corner=corner))
    else:
        spef = first_file([signoff / f"parasitics/{corner}.spef", results / "6_final.spef"],
                          f"{corner} SPEF of {level}")
    return netlist, spef


def arguments(parser):
    parser.add_argument("--top-netlist")
    parser.add_argument("--stripe-netlist")
    parser.add_argument("--top-spef", help="with {corner} for the corner name")
    parser.add_argument("--stripe-spef", help="with {corner} for the corner name")
    parser.add_argument("--sdc", help="with {mode} for the mode name; default constraints/scl_top_{mode}.sdc")
    parser.add_argument("--timeout", type=int, default=3600)
    return parser


def session(args, name, mode, corner, skew_clock=None):
    top_netlist, top_spef = level_files("scl_top", corner, args.top_netlist, args.top_spef)
    stripe_netlist, stripe_spef = level_files("scl_stripe", corner, args.stripe_netlist, args.stripe_spef)
    sdc = need_file((args.sdc or str(ROOT / "constraints/scl_top_{mode}.sdc")).format(mode=mode))

    environment = dict(os.environ)
    environment.update({
        "FLAT_LIBS": " ".join(str(path) for path in libraries(corner)),
        "FLAT_NETLISTS": f"{stripe_netlist} {top_netlist}",
        "FLAT_TOP": "scl_top",
        "FLAT_TOP_SPEF": str(top_spef),
        "FLAT_BLOCK_SPEF": str(stripe_spef),
        "FLAT_INSTANCES": " ".join(INSTANCES),
        "FLAT_SDC": str(sdc),
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
    })
    if skew_clock:
        environment["FLAT_SKEW_CLOCK"] = skew_clock
    log = scratch(name) / f"{mode}_{corner}.log"
    print(f"{name}: {mode} {corner}: {top_netlist}, {stripe_netlist}, {top_spef}, {stripe_spef}, {sdc}")
    command = ["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "scripts/flat_sta.tcl")]
    status, output = run(command, args.timeout, log=log, env=environment)
    if status != 0 or not re.search(r"^FLAT done$", output, re.M):
        errors = [line for line in output.splitlines() if line.startswith("Error")]
        raise CheckError(f"sta stopped (exit {status}) in {mode} {corner}: {' '.join(errors[:3])}; see {log}")
    for count, kind in re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers", output, re.M):
        print(f"{name}: {mode} {corner}: {count} {kind} drivers")
    return output
