#!/usr/bin/env python3
import csv
import re
import sys

SIDES = ("south", "north", "west", "east")


def expand(item):
    # nand0_dq[0..7] and rec_data[7..0] stand for every bit in that order
    found = re.fullmatch(r"(\w+)\[(\d+)\.\.(\d+)\]", item)
    if not found:
        return [item]
    name, first, last = found.group(1), int(found.group(2)), int(found.group(3))
    step = 1 if last >= first else -1
    return [f"{name}[{bit}]" for bit in range(first, last + step, step)]


def plan_order(path):
    text = open(path).read()
    start = text.find("\nPads\n----\n")
    if start < 0:
        raise SystemExit(f"FAIL: no Pads section in {path}")
    section = text[start:text.find("\nFloorplan\n", start)]
    rows = re.findall(r"\* - (South|North|West|East) \((\d+)\)\n\s+- (.*?)(?=\n   \* -|\n\n)", section, re.S)
    if len(rows) != 4:
        raise SystemExit(f"FAIL: expected four sides in the pad table of {path}, found {len(rows)}")
    order = {}
    for side, count, listing in rows:
        names = []
        for item in " ".join(listing.split()).split(","):
            names += expand(item.strip())
        if len(names) != int(count):
            raise SystemExit(f"FAIL: the {side} row lists {len(names)} pads, not {count}")
        order[side.lower()] = names
    return order


def read_pads(path):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not units or not die:
        raise SystemExit(f"FAIL: no units or die area in {path}")
    scale = int(units.group(1))
    width, height = int(die.group(3)), int(die.group(4))
    placed = re.findall(r"^\s+- (u_pad_\S+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not placed:
        raise SystemExit(f"FAIL: no placed pads in {path}")
    bonds = dict(re.findall(r"^\s+- IO_BOND_(\S+) bondpad_70x70 \+ (?:FIXED|PLACED) \( (-?\d+ -?\d+) \)", text, re.M))

    # each bond pad's net, and the direction and use of each port
    nets = {}
    for net, connections in re.findall(r"^\s+- (\S+) ((?:\( \S+ \S+ \) )+)", text, re.M):
        for instance in re.findall(r"\( IO_BOND_(\S+) pad \)", connections):
            nets[instance] = net
    ports = {name: (direction.lower(), use.lower()) for name, direction, use in
             re.findall(r"^\s+- (\S+) \+ NET \S+ (?:\+ SPECIAL )?\+ DIRECTION (\w+) \+ USE (\w+)", text, re.M)}

    pads = []
    for instance, cell, x, y in placed:
        x, y = int(x), int(y)
        distances = {"south": y, "north": height - y, "west": x, "east": width - x}
        side = min(distances, key=distances.get)
        if instance not in bonds or instance not in nets:
            raise SystemExit(f"FAIL: {instance} has no bond pad on a net in {path}")
        if nets[instance] not in ports:
            raise SystemExit(f"FAIL: {instance} is on {nets[instance]}, which is no port of {path}")
        # the bond pad is 70 um square, so its centre lies 35 um inside its placed origin
        bond_x, bond_y = (int(value) / scale + 35.0 for value in bonds[instance].split())
        direction, use = ports[nets[instance]]
        pads.append({"instance": instance, "cell": cell, "side": side, "bond": (bond_x, bond_y),
                     "net": nets[instance], "direction": direction, "use": use})
    return pads, (width / scale, height / scale)


def along(side, bond):
    return bond[0] if side in ("south", "north") else bond[1]


def layout_order(path):
    pads, _ = read_pads(path)
    sides = {side: [] for side in SIDES}
    for pad in pads:
        sides[pad["side"]].append((along(pad["side"], pad["bond"]), pad["net"]))
    return {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}


def list_order(path):
    # the pad table of the pad list, one pad a line, numbered in package order
    lines = open(path).read().split("\n")
    start = next((index for index, line in enumerate(lines) if line.startswith(".. csv-table:: Pads")), None)
    if start is None:
        raise SystemExit(f"FAIL: no pad table in {path}")
    body = lines[start + 1:]
    header = next((line for line in body if line.strip().startswith(":header:")), None)
    if header is None:
        raise SystemExit(f"FAIL: the pad table of {path} has no header")
    columns = next(csv.reader([header.split(":header:", 1)[1]], skipinitialspace=True))
    end = body.index("") + 1 if "" in body else len(body)
    rows = []
    for line in body[end:]:
        if not line.strip():
            break
        fields = next(csv.reader([line.strip()], skipinitialspace=True))
        if not line.startswith("   ") or len(fields) != len(columns):
            raise SystemExit(f"FAIL: unparsed line in the pad table of {path}: {line.strip()}")
        rows.append(dict(zip(columns, fields)))
    if not rows:
        raise SystemExit(f"FAIL: the pad table of {path} is empty")

    sides = {side: [] for side in SIDES}
    for number, row in enumerate(rows, 1):
        try:
            listed = int(row["Number"])
            bond = (float(row["Bond pad x (um)"]), float(row["Bond pad y (um)"]))
        except (KeyError, ValueError):
            raise SystemExit(f"FAIL: unparsed row {number} in the pad table of {path}")
        if listed != number:
            raise SystemExit(f"FAIL: row {number} of the pad table of {path} is numbered {listed}")
        if row["Side"] not in sides:
            raise SystemExit(f"FAIL: pad {number} of {path} is on no side: {row['Side']}")
        sides[row["Side"]].append((along(row["Side"], bond), row["Port or net"]))
    return {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_pad_order.py PLAN_RST LAYOUT_DEF|PAD_LIST_RST")
    planned = plan_order(sys.argv[1])
    placed = list_order(sys.argv[2]) if sys.argv[2].endswith(".rst") else layout_order(sys.argv[2])
    faults = 0
    for side in SIDES:
        if planned[side] == placed[side]:
            print(f"{side}: {len(placed[side])} pads in order")
            continue
        faults += 1
        for index, (want, have) in enumerate(zip(planned[side], placed[side])):
            if want != have:
                print(f"FAIL: {side} pad {index} is {have}, the specification has {want}")
                break
        else:
            print(f"FAIL: {side} has {len(placed[side])} pads, the specification {len(planned[side])}")
    print(f"pad order check: {faults} sides differ from the specification")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
