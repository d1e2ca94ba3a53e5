import argparse

from checking import ROOT, CheckError, finish, guarded, read_report, report_figure

NAME = "idle-power"
LIMIT = 15.0


def standard_cell_power(path):
    report = read_report(path)
    total = report_figure(report, "power_mw", path)
    macros = report_figure(report, "macro_power_mw", path)
    if total <= 0 or macros < 0 or macros > total:
        raise CheckError(f"{path}: power_mw {total} and macro_power_mw {macros} do not make sense")
    return total - macros


def main():
    parser = argparse.ArgumentParser()
    signoff = ROOT / "build/signoff"
    parser.add_argument("--full-top", default=signoff / "scl_top/report.json")
    parser.add_argument("--idle-top", default=signoff / "scl_top-idle/report.json")
    parser.add_argument("--full-stripe", default=signoff / "scl_stripe/report.json")
    parser.add_argument("--idle-stripe", default=signoff / "scl_stripe-idle/report.json")
    parser.add_argument("--copies", type=int, default=4, help="partition instances in the top")
    parser.add_argument("--top-only", action="store_true",
                        help="when the top's figures already hold the partitions' standard cells")
    args = parser.parse_args()

    # At the top, power_mw less macro_power_mw leaves out the partitions, which are macros there, so each
    # level's standard cells are added up.
    levels = [("scl_top", 1, args.full_top, args.idle_top)]
    if not args.top_only:
        levels.append(("scl_stripe", args.copies, args.full_stripe, args.idle_stripe))
    full = idle = 0.0
    for level, copies, full_path, idle_path in levels:
        level_full = standard_cell_power(full_path)
        level_idle = standard_cell_power(idle_path)
        print(f"idle-power: {level} x{copies} full load {level_full:.3f} mW from {full_path}")
        print(f"idle-power: {level} x{copies} idle {level_idle:.3f} mW from {idle_path}")
        full += copies * level_full
        idle += copies * level_idle
    share = 100.0 * idle / full
    print(f"idle-power: standard cells {idle:.3f} mW idle against {full:.3f} mW at full load")
    finish(NAME, share <= LIMIT, f"{share:.1f}", LIMIT)


if __name__ == "__main__":
    guarded(NAME, LIMIT, main)
