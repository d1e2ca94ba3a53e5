import argparse
import os
import re
import statistics
import sys
from pathlib import Path

from checking import ROOT, CheckError, need_file, run, scratch
from flat_session import INSTANCES, arguments, level_files, libraries

NAME = "skew-breakdown"
CLOCK = "clk_pix"
CORNERS = ["SS", "FF"]
MACROS = ("fakeram7_128x64", "fakeregfile_128x64")

# The session is the flat one of the project checks, with every clock pin's arrival printed after it, and the
# clock gates above the pin, nearest first.
DUMP = """
source {script}

# CLOCK GATES ABOVE A PIN
# The walk follows the timing graph's wire edges, which cross the partition boundary.
proc driver_of {{pin}} {{
  set driver ""
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {{[$edges has_next]}} {{
    set edge [$edges next]
    if {{[$edge role] eq "wire"}} {{
      set driver [$edge from_pin]
    }}
  }}
  $edges finish
  return $driver
}}

array set gates_below {{}}
proc gates_above {{pin}} {{
  set driver [driver_of $pin]
  if {{$driver eq "" || [$driver is_top_level_port]}} {{
    return {{}}
  }}
  set key [get_full_name $driver]
  if {{[info exists ::gates_below($key)]}} {{
    return $::gates_below($key)
  }}
  set found {{}}
  set cell [get_cells -of_objects $driver]
  set ref [get_property $cell ref_name]
  set input ""
  if {{[string match ICG* $ref]}} {{
    set found [list [get_full_name $cell]]
    set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == CLK"]
  }} elseif {{[regexp {{^(BUF|INV|CKINV|HB)}} $ref]}} {{
    set input [get_pins -quiet -of_objects $cell -filter "lib_pin_name == A"]
  }}
  if {{[llength $input] == 1}} {{
    set found [concat $found [gates_above $input]]
  }}
  set ::gates_below($key) $found
  return $found
}}

# CLOCK PIN ARRIVALS
set rise_edge [sta::time_sta_ui [[sta::find_clock {clock}] time rise]]
foreach pin [all_registers -edge_triggered -clock {clock} -clock_pins] {{
  set cell [get_cells -of_objects $pin]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  set gates [join [gates_above $pin] ,]
  if {{$gates eq ""}} {{
    set gates -
  }}
  if {{abs($late) >= 1e20 || abs($early) >= 1e20}} {{
    puts "ARRIVAL [get_full_name $pin] [get_property $cell ref_name] none none $gates"
    continue
  }}
  puts [format "ARRIVAL %s %s %.2f %.2f %s" [get_full_name $pin] [get_property $cell ref_name] \\
    [expr {{$late - $rise_edge}}] [expr {{$early - $rise_edge}}] $gates]
}}

# PARTITION FEEDS
# A partition's clock pin is hierarchical and has no arrival of its own: the top's driver of its net stands in.
foreach instance $::env(FLAT_INSTANCES) {{
  set drivers {{}}
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $instance/{clock}]] {{
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {{
      if {{![get_property $pin is_hierarchical]}} {{
        dict set drivers [get_full_name $pin] $pin
      }}
    }}
  }}
  set driver [dict values $drivers]
  if {{[llength $driver] != 1}} {{
    puts "FEED $instance none"
    continue
  }}
  puts [format "FEED %s %s %.2f" $instance [get_full_name $driver] \\
    [expr {{[get_property $driver arrival_max_rise] - $rise_edge}}]]
}}
puts "ARRIVAL done"
"""


def level_session(args, level, corner):
    environment = dict(os.environ)
    if level == "flat":
        top_netlist, top_spef = level_files("scl_top", corner, args.top_netlist, args.top_spef)
        stripe_netlist, stripe_spef = level_files("scl_stripe", corner, args.stripe_netlist, args.stripe_spef)
        sdc = (args.sdc or str(ROOT / "constraints/scl_top_{mode}.sdc")).format(mode="func")
        environment.update({
            "FLAT_NETLISTS": f"{stripe_netlist} {top_netlist}",
            "FLAT_TOP": "scl_top",
            "FLAT_TOP_SPEF": str(top_spef),
            "FLAT_BLOCK_SPEF": str(stripe_spef),
            "FLAT_INSTANCES": " ".join(INSTANCES),
        })
    else:
        stripe_netlist, stripe_spef = level_files("scl_stripe", corner, args.stripe_netlist, args.stripe_spef)
        sdc = (args.sdc or str(ROOT / "constraints/scl_stripe_{mode}.sdc")).format(mode="func")
        environment.update({
            "FLAT_NETLISTS": str(stripe_netlist),
            "FLAT_TOP": "scl_stripe",
            "FLAT_TOP_SPEF": str(stripe_spef),
            "FLAT_BLOCK_SPEF": "",
            "FLAT_INSTANCES": "",
        })
    environment.update({
        "FLAT_LIBS": " ".join(str(path) for path in libraries(corner)),
        "FLAT_SDC": str(need_file(sdc)),
        "FLAT_MODE": "func",
        "FLAT_CORNER": corner,
        "FLAT_SKEW_CLOCK": CLOCK,
    })

    folder = Path(args.out) if args.out else scratch(NAME)
    folder.mkdir(parents=True, exist_ok=True)
    wrapper = folder / f"{level}_{corner}.tcl"
    wrapper.write_text(DUMP.format(script=ROOT / "scripts/flat_sta.tcl", clock=CLOCK))
    log = folder / f"{level}_{corner}.log"
    print(f"{NAME}: {level} {corner}: {environment['FLAT_NETLISTS']}, {environment['FLAT_TOP_SPEF']}, {sdc}")
    command = ["sta", "-no_init", "-no_splash", "-exit", str(wrapper)]
    status, output = run(command, args.timeout, log=log, env=environment)
    if status != 0 or not re.search(r"^ARRIVAL done$", output, re.M):
        errors = [line for line in output.splitlines() if line.startswith("Error")]
        raise CheckError(f"sta stopped (exit {status}) in {level} {corner}: {' '.join(errors[:3])}; see {log}")

    arrivals = []
    for name, cell, late, early, gates in re.findall(r"^ARRIVAL (\S+) (\S+) (\S+) (\S+) (\S+)$", output, re.M):
        if late == "none":
            raise CheckError(f"{level} {corner}: no {CLOCK} arrival at {name}")
        arrivals.append((name, cell, float(late), float(early), [] if gates == "-" else gates.split(",")))
    if not arrivals:
        raise CheckError(f"{level} {corner}: no {CLOCK} clock pin")
    for instance, driver, arrival in re.findall(r"^FEED (\S+) (\S+) ?(\S*)$", output, re.M):
        if driver == "none":
            raise CheckError(f"{level} {corner}: no single driver of {instance}/{CLOCK}")
        print(f"{NAME}: {corner} {instance}/{CLOCK} fed by {driver} at {float(arrival):.1f} ps")
    with open(folder / f"{level}_{corner}.csv", "w") as table:
        table.write("pin,cell,late_ps,early_ps,root_gate\n")
        for name, cell, late, early, gates in arrivals:
            table.write(f"{name},{cell},{late:.2f},{early:.2f},{root_gate(name, gates, level)}\n")
    return arrivals


# GROUPS
# The root gate of a pin is the clock gate nearest the clock port within the pin's own level.
def root_gate(name, gates, level):
    owner = name.split("/")[0]
    if level == "flat" and owner in INSTANCES:
        gates = [gate[len(owner) + 1:] for gate in gates if gate.startswith(owner + "/")]
    elif level == "flat":
        gates = [gate for gate in gates if gate.split("/")[0] not in INSTANCES]
    return gates[-1] if gates else "none"


def groups_of(name, cell, gates, level):
    kind = "SRAM" if cell in MACROS else "flops"
    gate = root_gate(name, gates, level)
    owner = name.split("/")[0]
    if level == "flat" and owner in INSTANCES:
        return [f"{owner} {kind}", f"partitions {kind}", f"partitions {gate} {kind}"]
    if level == "flat":
        return [f"top {kind}", f"top {gate} {kind}"]
    return [f"partition {kind}", f"partition {gate} {kind}"]


def breakdown(arrivals, level):
    groups = {}
    for name, cell, late, early, gates in arrivals:
        for group in groups_of(name, cell, gates, level) + ["all"]:
            groups.setdefault(group, []).append(late)
    return groups


def table(groups, corner):
    lines = [f"{'group':<44} {'pins':>6} {'min':>8} {'mean':>8} {'max':>8} {'spread':>8}"]
    for group in sorted(groups):
        values = groups[group]
        lines.append(f"{group:<44} {len(values):>6} {min(values):8.1f} {statistics.mean(values):8.1f} "
                     f"{max(values):8.1f} {max(values) - min(values):8.1f}")
    return f"{corner} late {CLOCK} arrival, ps\n" + "\n".join(lines)


def main():
    parser = arguments(argparse.ArgumentParser())
    parser.add_argument("--level", choices=["flat", "stripe"], default="flat")
    parser.add_argument("--corner", choices=CORNERS, action="append")
    parser.add_argument("--out", help="folder for the session logs and the arrival tables")
    args = parser.parse_args()

    for corner in args.corner or CORNERS:
        arrivals = level_session(args, args.level, corner)
        print(table(breakdown(arrivals, args.level), corner))
        earliest = min(arrivals, key=lambda row: row[2])
        latest = max(arrivals, key=lambda row: row[2])
        print(f"{NAME}: {corner} earliest {earliest[0]} {earliest[2]:.1f} ps, latest {latest[0]} {latest[2]:.1f} ps")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        print(f"{NAME}: {error}")
        sys.exit(1)
