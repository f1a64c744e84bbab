#!/usr/bin/env python3
import re
import sys

supplies = {"iovdd": "IOVDD", "iovss": "IOVSS", "vdd": "VDD", "vss": "VSS"}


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


def pad_name(instance):
    found = re.fullmatch(r"u_pad_(south|north|west|east)_(iovdd|iovss|vdd|vss)_\d+", instance)
    if found:
        return supplies[found.group(2)]
    name = instance[len("u_pad_"):]
    bit = re.fullmatch(r"(\w+?)_(\d+)", name)
    if bit and bit.group(1) in ("nand0_dq", "nand1_dq", "nand0_ce_n", "nand1_ce_n", "rec_data", "pb_data",
                                "scan_in", "scan_out"):
        return f"{bit.group(1)}[{bit.group(2)}]"
    return name


def layout_order(path):
    text = open(path).read()
    die = re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text)
    if not die:
        raise SystemExit(f"FAIL: no DIEAREA in {path}")
    width, height = int(die.group(3)), int(die.group(4))
    pads = re.findall(r"^\s+- (u_pad_\S+) (sg13g2_IOPad\w+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", text, re.M)
    if not pads:
        raise SystemExit(f"FAIL: no placed pads in {path}")
    sides = {"south": [], "north": [], "west": [], "east": []}
    for instance, _, x, y, _ in pads:
        x, y = int(x), int(y)
        distances = {"south": y, "north": height - y, "west": x, "east": width - x}
        side = min(distances, key=distances.get)
        along = x if side in ("south", "north") else y
        sides[side].append((along, pad_name(instance)))
    return {side: [name for _, name in sorted(entries)] for side, entries in sides.items()}


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: check_pad_order.py PLAN_RST LAYOUT_DEF")
    planned = plan_order(sys.argv[1])
    placed = layout_order(sys.argv[2])
    faults = 0
    for side in ("south", "north", "west", "east"):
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
