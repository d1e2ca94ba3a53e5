import json
import os
import subprocess
import sys
import traceback
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))


class CheckError(Exception):
    pass


def finish(name, passed, figure, limit):
    print(f"CHECK {name} {'PASS' if passed else 'FAIL'} {figure} {limit}")
    sys.exit(0 if passed else 1)


def guarded(name, limit, body):
    # Anything that stops the measurement is a fail, never a pass.
    try:
        body()
    except SystemExit:
        raise
    except CheckError as error:
        print(f"{name}: {error}")
        finish(name, False, "none", limit)
    except subprocess.TimeoutExpired as error:
        print(f"{name}: time-out after {error.timeout} s: {error.cmd[0]}")
        finish(name, False, "none", limit)
    except Exception:
        traceback.print_exc(file=sys.stdout)
        finish(name, False, "none", limit)
    print(f"{name}: the script ended without a verdict")
    finish(name, False, "none", limit)


def need_file(path):
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"missing file {path}")
    return path


def first_file(candidates, what):
    for path in candidates:
        if path and Path(path).is_file():
            return Path(path)
    raise CheckError(f"no {what} found; looked for " + ", ".join(str(p) for p in candidates if p))


def run(command, timeout, log=None, cwd=ROOT, env=None):
    if log:
        Path(log).unlink(missing_ok=True)
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=timeout, env=env)
    if log:
        Path(log).parent.mkdir(parents=True, exist_ok=True)
        Path(log).write_text(result.stdout)
    return result.returncode, result.stdout


def scratch(name):
    path = ROOT / "build" / "checks" / name
    path.mkdir(parents=True, exist_ok=True)
    return path


def read_report(path):
    path = need_file(path)
    try:
        return json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise CheckError(f"{path} is not JSON: {error}")


def report_figure(report, key, path):
    figures = report.get("figures")
    if not isinstance(figures, dict) or key not in figures:
        raise CheckError(f"{path} has no figure {key}")
    value = figures[key]
    if isinstance(value, dict) and "value" in value:
        value = value["value"]
    try:
        return float(value)
    except (TypeError, ValueError):
        raise CheckError(f"{path}: figure {key} is not a number: {value!r}")


# DATABASE CENSUS
STAGES = ["6_final.odb", "6_1_fill.odb", "5_route.odb", "5_3_fillcell.odb", "5_2_route.odb", "5_1_grt.odb",
          "4_cts.odb", "4_1_cts.odb", "3_place.odb", "3_5_place_dp.odb", "3_4_place_resized.odb", "3_3_place_gp.odb"]


def latest_database(results):
    # The newest file wins, so that a later stage left over from an earlier run is not read during a new one.
    found = [Path(results) / stage for stage in STAGES if (Path(results) / stage).is_file()]
    if not found:
        raise CheckError(f"no placed database (3_3_place_gp.odb or later) in {results}")
    return max(reversed(found), key=lambda path: path.stat().st_mtime)


def census(path, timeout=600):
    path = need_file(path)
    if path.suffix == ".json":
        return json.loads(path.read_text())
    command = ["openroad", "-python", "-exit", "-no_init", "-no_splash", str(ROOT / "scripts" / "odb_census.py"),
               str(path)]
    status, output = run(command, timeout)
    for line in output.splitlines():
        if line.startswith("CENSUS "):
            return json.loads(line[len("CENSUS "):])
    raise CheckError(f"openroad could not read {path} (exit {status}): {output.strip()[-300:]}")


def cell_kind(name, master):
    if not (master["type"].startswith("CORE") and "_ASAP7_75t_" in name):
        return "macro"
    if name.startswith("TAPCELL") or master["type"] == "CORE_WELLTAP":
        return "tap"
    if name.startswith("DECAP"):
        return "decap"
    if name.startswith("FILLER") or master["type"] == "CORE_SPACER":
        return "fill"
    return "cell"
