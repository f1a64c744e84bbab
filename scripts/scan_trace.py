#!/usr/bin/env python3
# The partition's segment is traced in its own netlist and counted into each chain that passes a copy.
import re
import sys
from collections import defaultdict
from pathlib import Path

token_pattern = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")

# cells the chain may pass through, with the pin it enters, the pin it leaves by and a label
through = [
    (re.compile(r"sg13g2_buf_\d+$"), "A", "X", "buffer"),
    (re.compile(r"sg13g2_dlygate\w+$"), "A", "X", "delay cell"),
    (re.compile(r"sg13g2_inv_\d+$"), "A", "Y", "inverter"),
    (re.compile(r"sg13g2_IOPadIn$"), "pad", "p2c", "pad"),
    (re.compile(r"sg13g2_IOPad(Tri)?Out\w+$|sg13g2_IOPadInOut\w+$"), "c2p", "pad", "pad"),
]
flop_pattern = re.compile(r"sg13g2_sdf\w+$")
spare_pattern = re.compile(r"spare_\d+_\d+$")
latch_pattern = re.compile(r"sg13g2_dl[hl]\w*$")
gate_pattern = re.compile(r"sg13g2_and2_\d+$")

# pins by which the kit's cells drive a net
output_pins = {"X", "Y", "Z", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "p2c"}
output_pad_pattern = re.compile(r"sg13g2_IOPad(Tri)?Out\w+$|sg13g2_IOPadInOut\w+$")

# The cell models switch in zero time, so a flop behind a clock buffer, or a lockup latch, would take
# the value its neighbour has just launched. A nanosecond from clock to output keeps them apart.
CLOCK_TO_Q = 1.0


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.loads = defaultdict(list)
        self.alias = {}
        self.outputs = set()
        self.read(path, top)

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def read(self, path, top):
        tokens = token_pattern.findall(Path(path).read_text())
        if "endmodule" not in tokens:
            raise SystemExit(f"FAIL: {path} has no complete module")
        start = None
        for index in range(len(tokens) - 1):
            if tokens[index] == "module" and tokens[index + 1] == top:
                start = index
                break
        if start is None:
            raise SystemExit(f"FAIL: module {top} not found in {path}")
        position = tokens.index(";", start) + 1
        ranges = {}
        statements = []
        while tokens[position] != "endmodule":
            end = position
            depth = 0
            while depth or tokens[end] != ";":
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            statements.append(tokens[position:end])
            position = end + 1
        for words in statements:
            kind = words[0]
            if kind in ("input", "output", "inout", "wire"):
                width = None
                names = words[1:]
                if names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                for name in names[::2]:
                    ranges[name.lstrip("\\")] = width
                    if kind == "output":
                        self.outputs.add(name.lstrip("\\"))
            elif kind == "assign":
                # a port that only repeats another net
                target, source = self.signal(words[1:words.index("=")], ranges), self.signal(
                    words[words.index("=") + 1:], ranges)
                if len(target) == 1 and len(source) == 1:
                    self.alias[target[0]] = source[0]
            else:
                self.instance(words, ranges)
        for cell in self.cells.values():
            for pin, nets in cell["pins"].items():
                cell["pins"][pin] = [self.net(net) for net in nets]
                for net in cell["pins"][pin]:
                    self.loads[net].append((cell["name"], pin))

    def signal(self, words, ranges):
        words = [word for word in words if word not in ("{", "}")]
        nets = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == ",":
                index += 1
                continue
            name = word.lstrip("\\")
            if index + 1 < len(words) and words[index + 1] == "[" and not word.startswith("\\"):
                nets.append(f"{name}[{words[index + 2]}]")
                index += 4
            elif re.match(r"\d+'", word):
                nets.append(word)
                index += 1
            elif ranges.get(name):
                high, low = ranges[name]
                step = -1 if high >= low else 1
                nets.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                index += 1
            else:
                nets.append(name)
                index += 1
        return nets

    def instance(self, words, ranges):
        master = words[0]
        name = words[1].lstrip("\\")
        pins = {}
        index = 3
        while index < len(words) - 1:
            if words[index] == ".":
                pin = words[index + 1]
                depth = 0
                end = index + 2
                while True:
                    depth += {"(": 1, ")": -1}.get(words[end], 0)
                    if depth == 0:
                        break
                    end += 1
                pins[pin] = self.signal(words[index + 3:end], ranges)
                index = end + 1
            else:
                index += 1
        self.cells[name] = {"name": name, "master": master, "pins": pins}


class Tracer:
    def __init__(self, netlist, partitions=None):
        self.netlist = netlist
        self.partitions = partitions or {}
        self.drivers = defaultdict(list)
        for cell in netlist.cells.values():
            master = cell["master"]
            if master in self.partitions:
                driving = self.partitions[master]
            elif output_pad_pattern.match(master):
                driving = output_pins | {"pad"}
            else:
                driving = output_pins
            for pin, nets in cell["pins"].items():
                if pin in driving:
                    for net in nets:
                        self.drivers[net].append((cell["name"], pin))

    def steps(self, net):
        # (kind, cell, next net) for each element the net feeds on a scan path
        found = []
        for name, pin in self.netlist.loads.get(net, []):
            cell = self.netlist.cells[name]
            master = cell["master"]
            out = None
            kind = None
            if flop_pattern.match(master) and pin == "SCD":
                kind, out = "flop", "Q"
            elif latch_pattern.match(master) and pin == "D":
                kind, out = "latch", "Q"
            elif master in self.partitions and pin == "scan_in":
                kind, out = "segment", "scan_out"
            elif gate_pattern.match(master) and "scan_out_gate" in name and pin == "A":
                kind, out = "gate", "X"
            else:
                for pattern, entry, exit_pin, _ in through:
                    if pattern.match(master) and pin == entry:
                        kind = "invert" if exit_pin == "Y" else "pass"
                        out = exit_pin
            if kind is None or not cell["pins"].get(out):
                continue
            found.append((kind, name, cell["pins"][out][0]))
        return found

    def reaches_scan(self, net, end, depth=0):
        if net == end:
            return True
        if depth > 100:
            return False
        for kind, _, after in self.steps(net):
            if kind in ("flop", "latch", "segment", "gate"):
                return True
            if self.reaches_scan(after, end, depth + 1):
                return True
        return False

    def trace(self, start, end):
        net = self.netlist.net(start)
        end = self.netlist.net(end)
        elements = []
        passed = defaultdict(int)
        inversions = 0
        seen = set()
        while net != end:
            if net in seen:
                raise TraceError(f"loop at net {net}")
            seen.add(net)
            steps = [step for step in self.steps(net)
                     if step[0] in ("flop", "latch", "segment", "gate") or self.reaches_scan(step[2], end)]
            if not steps:
                raise TraceError(f"chain stops at net {net} after {len(elements)} elements; {self.blame(start, end)}")
            if len(steps) > 1:
                names = ", ".join(name for _, name, _ in steps)
                raise TraceError(f"chain forks at net {net} into {names}")
            kind, name, net = steps[0]
            if kind == "invert":
                inversions += 1
            if kind in ("flop", "latch", "segment"):
                elements.append((kind, name))
            else:
                passed[self.label(name)] += 1
        backward = self.trace_back(start, end)
        if backward != elements:
            raise TraceError(f"traced from {start} it has {len(elements)} elements, traced back from its end "
                             f"{len(backward)}")
        return elements, inversions, passed

    def label(self, name):
        master = self.netlist.cells[name]["master"]
        if gate_pattern.match(master):
            return "output gate"
        for pattern, _, _, label in through:
            if pattern.match(master):
                return label
        raise TraceError(f"{name} is a {master}, which the tracer does not follow")

    def trace_back(self, start, end):
        # Each net has one driver, so the walk back cannot fork. It stops at the first cell type it does
        # not know, which names whatever the layout put into the chain.
        start = self.netlist.net(start)
        net = self.netlist.net(end)
        elements = []
        seen = set()
        while net != start:
            if net in seen:
                raise TraceError(f"loop at net {net}, traced back from {end}")
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if not drivers:
                others = ", ".join(f"{name} ({self.netlist.cells[name]['master']})"
                                   for name, _ in self.netlist.loads.get(net, []))
                raise TraceError(f"net {net}, traced back from {end}, has no driver that the tracer knows, "
                                 f"and it connects to {others or 'nothing'}")
            if len(drivers) > 1:
                names = ", ".join(name for name, _ in drivers)
                raise TraceError(f"net {net}, traced back from {end}, is driven by {names}")
            name, pin = drivers[0]
            cell = self.netlist.cells[name]
            master = cell["master"]
            entry = None
            if flop_pattern.match(master) and pin == "Q":
                elements.append(("flop", name))
                entry = "SCD"
            elif latch_pattern.match(master) and pin == "Q":
                elements.append(("latch", name))
                entry = "D"
            elif master in self.partitions and pin == "scan_out":
                elements.append(("segment", name))
                entry = "scan_in"
            elif gate_pattern.match(master) and "scan_out_gate" in name and pin == "X":
                entry = "A"
            else:
                for pattern, entry_pin, exit_pin, _ in through:
                    if pattern.match(master) and pin == exit_pin:
                        entry = entry_pin
            if entry is None:
                raise TraceError(f"net {net}, traced back from {end}, is driven by pin {pin} of {name}, "
                                 f"a {master}, which the tracer does not follow")
            if len(cell["pins"].get(entry, [])) != 1:
                raise TraceError(f"{name}, a {master}, has no single net on pin {entry}")
            net = cell["pins"][entry][0]
        elements.reverse()
        return elements

    def blame(self, start, end):
        try:
            self.trace_back(start, end)
        except TraceError as error:
            return str(error)
        return "the walk back from its end reaches its start"


class TraceError(Exception):
    pass


def count_cells(passed):
    order = ["pad", "output gate", "buffer", "delay cell", "inverter"]
    return ", ".join(f"{passed[label]} {label}{'' if passed[label] == 1 else 's'}"
                     for label in order if passed.get(label)) or "no other cells"


def sdf_name(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def write_delays(path, top, partition, copies):
    entries = []

    def add(scope, cells):
        for name, cell in cells.items():
            master = cell["master"]
            if flop_pattern.match(master):
                paths = ["(posedge CLK) Q"]
            elif latch_pattern.match(master):
                paths = ["D Q", "GATE_N Q" if "GATE_N" in cell["pins"] else "GATE Q"]
            else:
                continue
            instance = "/".join(sdf_name(part) for part in scope + [name])
            iopaths = "".join(f" (IOPATH {arc} ({CLOCK_TO_Q}) ({CLOCK_TO_Q}))" for arc in paths)
            entries.append(f' (CELL (CELLTYPE "{master}") (INSTANCE {instance}) (DELAY (ABSOLUTE{iopaths})))')

    add([], top.cells)
    for copy in copies:
        add([copy], partition.cells)
    Path(path).write_text('(DELAYFILE\n (SDFVERSION "3.0")\n (DESIGN "ssr_chip")\n (TIMESCALE 1ns)\n'
                          ' (DIVIDER /)\n' + "\n".join(entries) + "\n)\n")


def spare_flops(netlist, flops):
    # spare flops stay off the chains while their outputs are open
    spares = set()
    for name in flops:
        cell = netlist.cells[name]
        if spare_pattern.match(name) and all(netlist.loads[net] == [(name, "Q")] for net in cell["pins"].get("Q", [])):
            spares.add(name)
    return spares


def main():
    if len(sys.argv) != 4:
        raise SystemExit("usage: scan_trace.py TOP_NETLIST PARTITION_NETLIST OUTPUT_FOLDER")
    top_path, partition_path, folder = sys.argv[1:]
    for path in (top_path, partition_path):
        if not Path(path).is_file():
            raise SystemExit(f"FAIL: netlist {path} not found")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    partition = Netlist(partition_path, "ftl_ctrl")
    try:
        segment, segment_inversions, segment_passed = Tracer(partition).trace("scan_in", "scan_out")
    except TraceError as error:
        raise SystemExit(f"FAIL: ftl_ctrl: {error}")
    segment_flops = [name for kind, name in segment if kind == "flop"]
    segment_latches = [name for kind, name in segment if kind == "latch"]
    partition_flops = {name for name, cell in partition.cells.items() if flop_pattern.match(cell["master"])}

    top = Netlist(top_path, "ssr_chip")
    tracer = Tracer(top, {"ftl_ctrl": partition.outputs})
    top_flops = {name for name, cell in top.cells.items() if flop_pattern.match(cell["master"])}
    copies = sorted(name for name, cell in top.cells.items() if cell["master"] == "ftl_ctrl")
    faults = []
    on_chain = defaultdict(int)
    lines = []
    lengths = []
    order = []
    for chain in range(3):
        try:
            elements, inversions, passed = tracer.trace(f"scan_in[{chain}]", f"scan_out[{chain}]")
        except TraceError as error:
            faults.append(f"chain {chain}: {error}")
            continue
        flops = latches = 0
        segments = []
        position = 0
        for kind, name in elements:
            on_chain[name] += 1
            if kind == "segment":
                segments.append(name)
                for inner_kind, inner in segment:
                    if inner_kind == "flop":
                        position += 1
                    order.append(f"{chain} {position if inner_kind == 'flop' else '-'} {inner_kind} {name}.{inner}")
                flops += len(segment_flops)
                latches += len(segment_latches)
                continue
            if kind == "flop":
                flops += 1
                position += 1
            else:
                latches += 1
            order.append(f"{chain} {position if kind == 'flop' else '-'} {kind} {name}")
        inversions += segment_inversions * len(segments)
        for label, count in segment_passed.items():
            passed[label] += count * len(segments)
        lines.append(f"chain {chain}: {flops} flops, {latches} lockup latches, {inversions} inversions, "
                     f"through {' '.join(segments) or 'no partition'}")
        lines.append(f"chain {chain} also passes {count_cells(passed)}")
        lengths.append(f"+length{chain}={flops} +inversions{chain}={inversions % 2}")
        if len(segments) != 1:
            faults.append(f"chain {chain} passes through {len(segments)} controller copies")

    top_spares = spare_flops(top, top_flops)
    partition_spares = spare_flops(partition, partition_flops)
    missed = sorted(name for name in top_flops if not on_chain[name] and name not in top_spares)
    doubled = sorted(name for name, count in on_chain.items() if count > 1)
    missed_inside = sorted(partition_flops - set(segment_flops) - partition_spares)
    lines.append(f"spare flops off the chains with open outputs: {len(top_spares)} in the top, "
                 f"{len(partition_spares)} in ftl_ctrl")
    if missed:
        faults.append(f"{len(missed)} scan flops of the top on no chain, the first {missed[0]}")
    if missed_inside:
        faults.append(f"{len(missed_inside)} scan flops of ftl_ctrl on no chain, the first {missed_inside[0]}")
    if doubled:
        faults.append(f"{len(doubled)} elements on more than one chain, the first {doubled[0]}")
    if len(copies) != 3:
        faults.append(f"{len(copies)} controller copies in the top, not 3")
    for copy in copies:
        if not on_chain[copy]:
            faults.append(f"controller copy {copy} is on no chain")

    lines.append(f"ftl_ctrl segment: {len(segment_flops)} flops, {len(segment_latches)} lockup latches, "
                 f"{count_cells(segment_passed)}")
    for line in lines:
        print(line)
    for fault in faults:
        print(f"FAIL: {fault}")
    (folder / "lengths.args").unlink(missing_ok=True)
    if faults:
        sys.exit(1)
    (folder / "chains.txt").write_text("\n".join(lines) + "\n")
    (folder / "order.txt").write_text("\n".join(order) + "\n")
    write_delays(folder / "clock_to_q.sdf", top, partition, copies)
    (folder / "lengths.args").write_text("\n".join(lengths) + "\n")


if __name__ == "__main__":
    main()
