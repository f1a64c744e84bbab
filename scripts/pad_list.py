#!/usr/bin/env python3
import csv
import re
import sys

from check_pad_order import pad_name


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: pad_list.py LAYOUT_DEF OUT_CSV")
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"FAIL: no units or die area in {sys.argv[1]}")
    scale = int(units.group(1))
    width, height = int(die.group(3)), int(die.group(4))
    pads = re.findall(r"^\s+- (u_pad_\S+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    bonds = dict(re.findall(r"^\s+- IO_BOND_(\S+) bondpad_70x70 \+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \)", text, re.M))

    # side by the nearest die edge, order along it as in the specification's pad table
    rows = []
    for instance, cell, x, y, _ in pads:
        x, y = int(x), int(y)
        distances = {"south": y, "north": height - y, "west": x, "east": width - x}
        side = min(distances, key=distances.get)
        along = x if side in ("south", "north") else y
        if instance not in bonds:
            raise SystemExit(f"FAIL: {instance} has no bond pad")
        # the bond pad is 70 um square, so its centre lies 35 um inside its placed origin
        bond_x, bond_y = (int(value) / scale + 35.0 for value in bonds[instance].split())
        rows.append((side, along, pad_name(instance), cell, instance, bond_x, bond_y))

    counts = {"south": 38, "north": 26, "west": 11, "east": 12}
    with open(sys.argv[2], "w", newline="") as out:
        table = csv.writer(out)
        table.writerow(["side", "position", "signal", "pad_cell", "instance", "bond_x_um", "bond_y_um"])
        for side in counts:
            placed = sorted(row for row in rows if row[0] == side)
            if len(placed) != counts[side]:
                raise SystemExit(f"FAIL: {side} has {len(placed)} pads, not {counts[side]}")
            for position, (_, _, signal, cell, instance, bond_x, bond_y) in enumerate(placed, 1):
                table.writerow([side, position, signal, cell, instance, f"{bond_x:.3f}", f"{bond_y:.3f}"])
    print(f"pad list: {len(rows)} pads in {sys.argv[2]}")


if __name__ == "__main__":
    main()
