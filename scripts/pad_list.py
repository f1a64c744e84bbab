#!/usr/bin/env python3
import csv
import io
import re
import sys
import textwrap

from check_pad_order import read_pads

COUNTS = {"south": 38, "north": 26, "west": 11, "east": 12}
CORE_SUPPLIES = ("VDD", "VSS")
COLUMNS = ["Number", "Side", "Along (um)", "Bond pad x (um)", "Bond pad y (um)", "Pad cell", "Port or net",
           "Direction", "Drive", "Domain"]

PROSE = [
    "This list is written by ``make pad-list`` with ``scripts/pad_list.py`` from ``{source}``. Change the layout or "
    "the script and write it again, rather than editing it.",
    "The die has {total} pads in one ring, {signals} for signals and {supplies} for the supplies. Every signal pad is "
    "a 3.3 V I/O cell whose core side runs at 1.2 V. The core supply pads (``VDD`` and ``VSS``) feed the 1.2 V core "
    "ring, and the I/O supply pads (``IOVDD`` and ``IOVSS``) feed the 3.3 V buses of the pad ring. Each pad's bond "
    "pad is a 70 um square on TopMetal2 between its cell and the die edge.",
    "Pads are numbered counter-clockwise seen from above, starting at the west end of the south side, so the south "
    "side runs west to east, the east side south to north, the north side east to west and the west side north to "
    "south. The position along a side is the bond pad centre's distance from the die corner at which the side "
    "begins in that order. Bond pad centres are in die coordinates, with the origin at the die's south-west corner.",
    "The south order is this design's own. It stays open until it is confirmed against the flash-stack board.",
]

PACKAGE = ("south", "east", "north", "west")


def distance(side, x, y, width, height):
    # from the corner at which the side begins, counter-clockwise
    return {"south": x, "east": y, "north": width - x, "west": height - y}[side]


def drive(cell, use):
    if use != "signal":
        return "none"
    strength = re.search(r"(\d+)mA$", cell)
    return f"{strength.group(1)} mA" if strength else "input"


def pad_rows(path):
    pads, (width, height) = read_pads(path)
    rows = []
    for side in PACKAGE:
        placed = [pad for pad in pads if pad["side"] == side]
        if len(placed) != COUNTS[side]:
            raise SystemExit(f"FAIL: {side} has {len(placed)} pads, not {COUNTS[side]}")
        placed.sort(key=lambda pad: distance(side, *pad["bond"], width, height))
        for pad in placed:
            x, y = pad["bond"]
            signal = pad["use"] == "signal"
            direction = {"inout": "bidirectional"}.get(pad["direction"], pad["direction"]) if signal else pad["use"]
            domain = "core 1.2 V" if pad["net"] in CORE_SUPPLIES else "I/O 3.3 V"
            rows.append([len(rows) + 1, side, f"{distance(side, x, y, width, height):.2f}", f"{x:.2f}", f"{y:.2f}",
                         pad["cell"], pad["net"], direction, drive(pad["cell"], pad["use"]), domain, pad["instance"]])
    return rows


def write_document(rows, source, out):
    signals = sum(1 for row in rows if row[7] not in ("power", "ground"))
    facts = {"source": source, "total": len(rows), "signals": signals, "supplies": len(rows) - signals}
    out.write("Seedeater-SSR pad list\n======================\n\n")
    for paragraph in PROSE:
        out.write(textwrap.fill(paragraph.format(**facts), 120) + "\n\n")
    out.write(".. csv-table:: Pads in package order\n")
    out.write("   :header: " + ", ".join(f'"{column}"' for column in COLUMNS) + "\n")
    out.write("   :widths: 6, 6, 8, 8, 8, 16, 12, 11, 6, 9\n\n")
    table = io.StringIO()
    csv.writer(table, lineterminator="\n").writerows(row[:len(COLUMNS)] for row in rows)
    out.write("".join(f"   {line}\n" for line in table.getvalue().splitlines()))


def main():
    if len(sys.argv) != 3 or not sys.argv[2].endswith((".csv", ".rst")):
        raise SystemExit("usage: pad_list.py LAYOUT_DEF OUT_CSV|OUT_RST")
    rows = pad_rows(sys.argv[1])
    with open(sys.argv[2], "w", newline="") as out:
        if sys.argv[2].endswith(".rst"):
            write_document(rows, sys.argv[1], out)
        else:
            table = csv.writer(out)
            names = [column.lower().replace(" (um)", "_um").replace(" ", "_") for column in COLUMNS]
            table.writerow(names + ["instance"])
            table.writerows(rows)
    print(f"pad list: {len(rows)} pads in {sys.argv[2]}")


if __name__ == "__main__":
    main()
