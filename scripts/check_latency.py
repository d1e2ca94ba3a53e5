import argparse
import re
from pathlib import Path

from checking import ROOT, CheckError, finish, guarded, read_report

NAME = "latency"
LIMIT = 18
FIGURE = re.compile(r"^FIGURE latency_cycles (\d+)\s*$", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", help="sign-off report.json of the level whose bench measures the latency")
    parser.add_argument("--log", nargs="*", default=[], help="bench run logs, read as well")
    args = parser.parse_args()

    found = []
    runs = {}
    report_path = Path(args.report) if args.report else None
    if report_path is None:
        for name in ("scl_top", "ci_top_function", "scl_stripe", "ci_stripe_function"):
            candidate = ROOT / "build/signoff" / name / "report.json"
            if candidate.is_file():
                report_path = candidate
                break
    if report_path is not None:
        report = read_report(report_path)
        figures = report.get("figures", {})
        for item in report.get("checks", {}).get("bench", {}).get("items", []):
            if item["name"].startswith("run/"):
                runs[item["name"][len("run/"):]] = item["status"]
        for key in ("bench_max_latency_cycles", "bench_latency_cycles"):
            if key in figures:
                found.append((float(figures[key]), f"{report_path} {key}"))
                break
        # The run logs beside the report hold every run's figure, not only the workload's.
        logs = sorted((report_path.parent / "bench").glob("run.*.log"))
    else:
        logs = []
    logs += [Path(path) for path in args.log]

    # A figure from a run that failed is not taken: that run's pixels may not have come out at all.
    for log in logs:
        run_name = log.name[len("run."):-len(".log")] if log.name.startswith("run.") else None
        if run_name in runs and runs[run_name] != "pass":
            print(f"latency: {log} is left out, the run {run_name} did not pass")
            continue
        for value in FIGURE.findall(log.read_text(errors="replace")):
            found.append((float(value), str(log)))
    if not found:
        raise CheckError("no bench figure latency_cycles in a sign-off report or run log")

    for value, source in found:
        print(f"latency: {value:.0f} cycles from {source}")
    worst = max(value for value, _ in found)
    finish(NAME, worst <= LIMIT, f"{worst:.0f}", LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
