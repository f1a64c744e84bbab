#!/usr/bin/env python3
# Synthesis merges registers with equal inputs, and equivalence checking cannot see it, so every
# triplicated set must keep three registers, each driving its own net that some cell reads.
import re
import sys
from collections import defaultdict

cell_pattern = re.compile(r"^\s*(sg13g2_\w+|ftl_ctrl)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*?)\)")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


def register_name(instance):
    # synthesis appends the flop kind to the register's name
    return re.sub(r"\$_[A-Z0-9_]+_$", "", instance)


def read_netlist(path):
    text = open(path).read()
    registers = {}
    partitions = set()
    readers = defaultdict(int)
    for cell, instance, body in cell_pattern.findall(text):
        instance = plain(instance)
        pins = {pin: nets for pin, nets in pin_pattern.findall(body)}
        if cell == "ftl_ctrl":
            partitions.add(instance)
        if re.match(r"sg13g2_(s?dfrbp|dfrbpq|sdfrbpq|dllrq)", cell) and "Q" in pins:
            registers[register_name(instance)] = plain(pins["Q"])
        for pin, nets in pins.items():
            if pin in ("Q", "Q_N", "X", "Y"):
                continue
            for net in nets.strip().strip("{}").split(","):
                readers[plain(net)] += 1
    if not registers:
        raise SystemExit(f"FAIL: no registers found in {path}")
    return registers, partitions, readers


def copy_sets(registers):
    sets = {}

    # reset synchronizers, one for each copy
    for stage in ("release_first", "release_second"):
        sets[f"reset synchronizer {stage}"] = [f"u_rst_sync{copy}.{stage}" for copy in range(3)]

    # walk controllers and engine result registers carry the copy in their names
    for name in registers:
        found = re.match(r"^(u_restore|u_tables)\.(\w+)_copy0(\[\d+\])?$", name)
        if found:
            unit, base, bit = found.group(1), found.group(2), found.group(3) or ""
            sets[f"{unit}.{base}{bit}"] = [f"{unit}.{base}_copy{copy}{bit}" for copy in range(3)]

    # host command registers, flattened as [copy][bit]
    for field, width in (("host_valid", 1), ("host_op", 3), ("host_lblock", 13), ("host_count", 16)):
        for bit in range(width):
            sets[f"u_regs.{field} bit {bit}"] = [f"u_regs.{field}[{copy * width + bit}]" for copy in range(3)]

    return sets


def main():
    if len(sys.argv) != 2:
        raise SystemExit("usage: check_redundancy.py NETLIST")
    registers, partitions, readers = read_netlist(sys.argv[1])
    faults = []

    missing = [name for name in ("u_ftl0", "u_ftl1", "u_ftl2") if name not in partitions]
    if missing:
        faults.append("controller copies missing: " + ", ".join(missing))

    sets = copy_sets(registers)
    walk_sets = [name for name in sets if name.startswith("u_restore.")]
    result_sets = [name for name in sets if name.startswith("u_tables.")]
    if not walk_sets:
        faults.append("no walk controller registers (u_restore.*_copy0) found")
    if not result_sets:
        faults.append("no result registers (u_tables.*_copy0) found")

    for label, names in sorted(sets.items()):
        present = [name for name in names if name in registers]
        if len(present) != 3:
            absent = [name for name in names if name not in registers]
            faults.append(f"{label}: only {len(present)} of 3 registers, missing {', '.join(absent)}")
            continue
        nets = [registers[name] for name in names]
        if len(set(nets)) != 3:
            faults.append(f"{label}: registers share an output net ({', '.join(nets)})")
            continue
        unread = [name for name, net in zip(names, nets) if readers[net] == 0]
        if unread:
            faults.append(f"{label}: output not read: {', '.join(unread)}")

    for fault in faults:
        print("FAIL:", fault)
    print(f"redundancy check: {len(sets)} sets of three registers, {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
