#!/usr/bin/env python3
"""Summarise sign-off runs by level and mode: setup at the slow corner, hold at the fast and slow corners,
and power and static IR drop under each run's activity. Reads each run's report.json and the timing tables
(timing/MODE/CORNER/sta.tsv) that the sign-off command writes, and writes reStructuredText.

Any run, mode or corner that lacks a file or a line this script needs stops it with an error: a missing
table never reads as a clean one."""
import argparse
import json
import sys
from pathlib import Path

SLOW, FAST = "slow_1p08V_125C", "fast_1p32V_m40C"
CHECKS = [("setup", "max", SLOW), ("hold", "min", FAST), ("hold", "min", SLOW)]


class Missing(Exception):
    pass


def endpoint_table(path, kind):
    """Worst path, endpoint count, failing endpoints and total negative slack of one kind (max or min)."""
    if not path.is_file():
        raise Missing(f"{path} is missing")
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == kind:
            if len(fields) < 7:
                raise Missing(f"{path}: unparsed slack line: {line}")
            rows.append((float(fields[4]), fields[2], fields[6], fields[5]))
    if not rows:
        raise Missing(f"{path} has no {kind} slack lines")
    worst = min(rows)
    failing = [row[0] for row in rows if row[0] < 0]
    return {"slack": worst[0], "group": worst[1], "start": worst[2], "end": worst[3], "endpoints": len(rows),
            "failing": len(failing), "tns": sum(failing)}


def check_text(run, check, name):
    for item in run["checks"].get(check, {}).get("items", []):
        if item["name"] == name:
            return item["text"]
    raise Missing(f"{run['name']}: no {check} item {name}")


def summarise(folder):
    report = folder / "report.json"
    if not report.is_file():
        raise Missing(f"no sign-off run in {folder}")
    run = json.loads(report.read_text())
    timing = []
    modes = sorted(path.name for path in (folder / "timing").glob("*") if path.is_dir())
    for mode in modes:
        for check, kind, corner in CHECKS:
            row = endpoint_table(folder / "timing" / mode / corner / "sta.tsv", kind)
            row.update(mode=mode, check=check, corner=corner)
            timing.append(row)
    figures = run["figures"]
    power = None
    if "power_mw" in figures:
        power = {key: figures[key] for key in ("power_mw", "internal_power_mw", "switching_power_mw",
                                                "leakage_power_mw", "macro_power_mw", "pad_power_mw")}
        power["activity"] = check_text(run, "power", "total")
        power["drop"] = [check_text(run, "ir", f"drop/{net}") for net in ("VDD", "VSS")]
    if not timing and power is None:
        raise Missing(f"{folder} has neither timing tables nor a power run")
    return run, timing, power


def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + str(row[0]))
        lines.extend("     - " + str(cell) for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--commit", default="", help="file that holds the commit the runs were made from")
    parser.add_argument("runs", nargs="+", help="sign-off run folders")
    args = parser.parse_args()
    try:
        summaries = [summarise(Path(folder)) for folder in args.runs]
        commit = Path(args.commit).read_text().strip() if args.commit else ""
        if args.commit and not commit:
            raise Missing(f"{args.commit} is empty")
    except Missing as fault:
        print(f"FAIL: {fault}")
        sys.exit(1)

    title = "Sign-off reports by level and mode"
    lines = [title, "=" * len(title), "",
             "Written by ``scripts/mode_reports.py`` (``make mode-reports``) from the sign-off runs "
             + ", ".join(f"``{run['name']}`` (SIGNOFF {run['verdict']}, sign-off {run['version']})"
                         for run, _, _ in summaries)
             + (f" of commit ``{commit}``." if commit else "."),
             "The full reports (``setup.rpt``, ``hold.rpt`` and the electrical reports of each mode and corner, the IR "
             "and power logs) go out with the hand-off under ``reports/``.", "",
             "Timing", "------", "",
             "Setup counts every late check (register setup, recovery, output and latch setup), hold every early "
             "one (register hold, removal, output hold). Slack in ns; the total is the sum of negative slack.", ""]
    rows = []
    for run, timing, _ in summaries:
        for row in timing:
            rows.append([run["name"], row["mode"], row["check"], row["corner"], f"{row['slack']:.3f}", row["group"],
                         f"``{row['start']}`` to ``{row['end']}``", row["endpoints"], row["failing"],
                         f"{row['tns']:.3f}"])
    lines += table(["Level", "Mode", "Check", "Corner", "Worst slack", "Group", "Worst path", "Endpoints",
                    "Failing", "Total"], rows)
    lines += ["Power and static IR drop", "------------------------", "",
              "Power at the typical corner alone, from the activity of the named zero-delay bench run, with each "
              "hardened partition counted by its Liberty view; IR drop static, from that power, with the supplies "
              "ideal at the pads. All of these are estimates. Power in mW.", ""]
    rows = []
    for run, _, power in summaries:
        if power:
            rows.append([run["name"], power["activity"], f"{power['power_mw']:.2f}",
                         f"{power['internal_power_mw']:.2f}", f"{power['switching_power_mw']:.2f}",
                         f"{power['leakage_power_mw']:.3f}", f"{power['macro_power_mw']:.2f}",
                         f"{power['pad_power_mw']:.2f}", "; ".join(power["drop"])])
    lines += table(["Run", "Activity", "Total", "Internal", "Switching", "Leakage", "Macros", "Pads",
                    "IR drop VDD; VSS"], rows)
    Path(args.out).write_text("\n".join(lines))
    print(f"{args.out}: {len(summaries)} runs")


if __name__ == "__main__":
    main()
