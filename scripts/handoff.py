#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import shutil
import subprocess
import sys
from pathlib import Path

# report files that go out with each sign-off run
REPORTS = ["report.json", "timing/*/*/setup.rpt", "timing/*/*/hold.rpt", "timing/*/*/max_slew.rpt",
           "timing/*/*/max_capacitance.rpt", "timing/*/*/max_fanout.rpt", "timing/*/*/max_skew.rpt",
           "ir/VDD.log", "ir/VSS.log", "power/power.log", "bench/run.test=mbist*.log", "bench/run.test=workload*.log",
           "gatesim/final/run.test=mbist*.log"]


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--view", action="append", default=[], help="DEST=SOURCE")
    parser.add_argument("--run", action="append", default=[], help="sign-off run folder")
    parser.add_argument("--commit", default="", help="file that holds the commit the runs were made from")
    args = parser.parse_args()
    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    faults, manifest = [], []

    for pair in args.view:
        dest, source = pair.split("=", 1)
        if not Path(source).is_file():
            faults.append(f"{source} is missing")
            continue
        (out / dest).parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(source, out / dest)
        manifest.append((dest, source))

    # A run's reports go out only if every file that it read is unchanged since.
    for folder in map(Path, args.run):
        report = folder / "report.json"
        if not report.is_file():
            faults.append(f"no sign-off run in {folder}")
            continue
        run = json.loads(report.read_text())
        changed = [name for name, sha in run.get("inputs", {}).items() if not Path(name).is_file() or digest(name) != sha]
        if not run.get("inputs"):
            faults.append(f"{report} lists no inputs")
        if changed:
            faults.append(f"{folder.name} was run on other files than these: {', '.join(changed[:5])}")
            continue
        found = 0
        for pattern in REPORTS:
            for path in sorted(folder.glob(pattern)):
                dest = Path("reports") / folder.name / path.relative_to(folder)
                (out / dest).parent.mkdir(parents=True, exist_ok=True)
                shutil.copyfile(path, out / dest)
                manifest.append((str(dest), str(path)))
                found += 1
        print(f"{folder.name}: SIGNOFF {run['verdict']} (signoff {run['version']}), {found} report files")

    # the summary by level and mode, from the same runs
    if args.run and not faults:
        summary = Path("reports") / "by_mode.rst"
        (out / summary).parent.mkdir(parents=True, exist_ok=True)
        command = [sys.executable, str(Path(__file__).with_name("mode_reports.py")), "--out", str(out / summary)]
        command += (["--commit", args.commit] if args.commit else []) + args.run
        if subprocess.run(command).returncode:
            faults.append("the summary by mode could not be written")
        else:
            manifest.append((str(summary), "scripts/mode_reports.py"))

    with open(out / "manifest.csv", "w", newline="") as listing:
        table = csv.writer(listing)
        table.writerow(["file", "sha256", "built_as"])
        for dest, source in manifest:
            table.writerow([dest, digest(out / dest), source])
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"hand-off: {len(manifest)} files in {out}, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
