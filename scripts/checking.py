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


def run(command, timeout, log=None, cwd=ROOT):
    if log:
        Path(log).unlink(missing_ok=True)
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                            timeout=timeout)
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
