#!/usr/bin/env python3
"""Remove a stage's database when the content of its inputs has changed since the stage ran."""
import argparse
import hashlib
import pathlib
import sys


def digest(files, settings):
    total = hashlib.sha256()
    for name in files:
        path = pathlib.Path(name)
        if not path.is_file():
            sys.exit(f"stage_stamp: input {name} does not exist")
        total.update(str(path.resolve()).encode() + b"\0")
        total.update(hashlib.sha256(path.read_bytes()).digest())
    for setting in settings:
        total.update(b"setting\0" + setting.encode() + b"\0")
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database", type=pathlib.Path, help="stage database, e.g. .../2_1_floorplan.odb")
    parser.add_argument("inputs", nargs="*", help="files that the stage reads")
    parser.add_argument("--setting", action="append", default=[], help="a flow setting that the stage reads")
    parser.add_argument("--also", action="append", default=[], type=pathlib.Path,
                        help="a further output of the stage, removed with the database")
    parser.add_argument("--seed", action="store_true",
                        help="write a missing stamp and keep the outputs (adopting results made before stamps)")
    args = parser.parse_args()

    stamp = args.database.with_name(args.database.name + ".inputs")
    wanted = digest(sorted(set(args.inputs)), args.setting)
    found = stamp.read_text().strip() if stamp.is_file() else ""
    if found == wanted:
        return
    if args.seed and not found:
        stamp.write_text(wanted + "\n")
        print(f"stage_stamp: seeded {stamp.name}")
        return
    for output in [args.database] + args.also:
        if output.exists():
            output.unlink()
            print(f"stage_stamp: inputs of {output.name} changed, removed it")
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(wanted + "\n")


if __name__ == "__main__":
    main()
