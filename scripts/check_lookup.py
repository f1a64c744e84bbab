#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

COPIES = ("u_ftl0", "u_ftl1", "u_ftl2")
PARTITION = "ftl_ctrl"
TABLE_MACROS = ("u_map0", "u_map1", "u_map2", "u_map3", "u_state0", "u_state1")
REQUEST_PINS = ("tbl_valid", "tbl_op", "tbl_table", "tbl_index", "tbl_data")
RESULT_PINS = ("tbl_rsp_valid", "tbl_rsp_data", "tbl_rsp_corrected", "tbl_rsp_uncorr", "tbl_rsp_unformatted")
LOOKUP_EDGES = 5
OTHER_CLIENTS = ("u_regs.", "u_mbist.", "u_collar_")

# bond pads are landing metal with no liberty view, their one pin only loads the pad net
PASSIVE_CELLS = {"bondpad_70x70": "pad"}


class CheckError(Exception):
    pass


def base_name(pin):
    return pin.split("[", 1)[0]


# liberty reader

liberty_token = re.compile(r'\s+|\\\n|/\*.*?\*/|"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    text = open(path).read()
    tokens = [token for token in liberty_token.findall(text)
              if not token.isspace() and not token.startswith("/*") and token != "\\\n"]
    root = Group("file", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"unbalanced braces in {path}")
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else ""
        if following == ":":
            # a simple attribute holds one value, and some files leave out its semicolon
            stack[-1].attributes[token] = tokens[position + 2].strip('"') if position + 2 < count else ""
            position += 3
            if position < count and tokens[position] == ";":
                position += 1
        elif following == "(":
            end = position + 2
            depth = 1
            while end < count and depth:
                depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                end += 1
            args = [item.strip('"') for item in "".join(tokens[position + 2:end - 1]).split(",")]
            if end < count and tokens[end] == "{":
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 1
            else:
                position = end + 1 if end < count and tokens[end] == ";" else end
        elif token == ";":
            position += 1
        else:
            raise CheckError(f"cannot read {path} near '{token} {following}'")
    if len(stack) != 1:
        raise CheckError(f"unbalanced braces in {path}")
    return root


def walk(group):
    yield group
    for child in group.groups:
        yield from walk(child)


def pin_arcs(group):
    arcs = []
    for timing in walk(group):
        if timing.kind == "timing":
            arcs.append((timing.attributes.get("timing_type", "combinational").strip('"'),
                         timing.attributes.get("related_pin", "").strip('"')))
    return arcs


def cell_model(cell, types):
    pins = {}

    def add(name, direction, width, arcs):
        entry = pins.setdefault(base_name(name), {"direction": None, "width": None, "arcs": []})
        if direction:
            entry["direction"] = direction
        if width:
            entry["width"] = width
        entry["arcs"] += arcs

    for child in cell.groups:
        if child.kind == "pin":
            for name in child.args:
                add(name, child.attributes.get("direction"), None, pin_arcs(child))
        elif child.kind == "bus":
            bus_type = types.get(child.attributes.get("bus_type"))
            add(child.args[0], child.attributes.get("direction"), bus_type, pin_arcs(child))
            for member in child.find("pin"):
                add(member.args[0], member.attributes.get("direction"), None, [])

    def variables(expression):
        return {name for name in re.findall(r"[A-Za-z_]\w*", expression) if name in pins}

    kind = "comb"
    data = set()
    test_cell = (cell.find("test_cell") or [None])[0]
    functional = test_cell if test_cell is not None and (test_cell.find("ff") or test_cell.find("latch")) else cell
    if functional.find("ff"):
        kind = "flop"
        data = variables(functional.find("ff")[0].attributes.get("next_state", ""))
    elif functional.find("latch"):
        kind = "latch"
        data = variables(functional.find("latch")[0].attributes.get("data_in", ""))
    elif cell.find("statetable") or "clock_gating_integrated_cell" in cell.attributes:
        kind = "gate"
    else:
        sampled = {name for name, entry in pins.items()
                   if any(arc.startswith(("setup", "hold")) for arc, _ in entry["arcs"])}
        if sampled or cell.find("memory"):
            kind = "block"
            clocks = {related for entry in pins.values() for arc, related in entry["arcs"]
                      if arc.startswith(("setup", "hold"))}
            data = sampled - clocks
    for name, entry in pins.items():
        if entry["direction"] not in ("input", "output", "inout", "internal"):
            raise CheckError(f"pin {name} of {cell.args[0]} has no direction")
    return {"kind": kind, "pins": pins, "data": data}


def read_cells(path, wanted=None):
    root = read_liberty(path)
    cells = {}
    for library in root.groups:
        types = {}
        for group in walk(library):
            if group.kind == "type" and group.args:
                low = int(group.attributes.get("bit_from", "0"))
                high = int(group.attributes.get("bit_to", "0"))
                types[group.args[0]] = abs(high - low) + 1
        for cell in library.find("cell"):
            name = cell.args[0]
            if wanted is None or name in wanted:
                cells[name] = cell_model(cell, types)
    return cells


def rtl_partition(path):
    text = open(path).read()
    header = re.search(rf"module\s+{PARTITION}\b(.*?)\);", text, re.S)
    if not header:
        raise CheckError(f"no module {PARTITION} in {path}")
    pins = {}
    for line in header.group(1).splitlines():
        found = re.match(r"\s*(input|output|inout)\s+logic\b.*?(\w+)\s*,?\s*$", line)
        if found:
            pins[found.group(2)] = {"direction": found.group(1), "width": None, "arcs": []}
    return {"kind": "partition", "pins": pins, "data": set()}


# netlist reader

verilog_token = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|[A-Za-z_][\w$]*|\d+|\S")


class Netlist:
    def __init__(self):
        self.ranges = {}
        self.ports = {}
        self.instances = []


class Tokens:
    def __init__(self, text, path):
        text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", text, flags=re.S)
        self.items = verilog_token.findall(text)
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ""

    def take(self, expected=None):
        token = self.peek()
        if not token:
            raise CheckError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise CheckError(f"{self.path}: expected '{expected}', found '{token}' at token {self.position}")
        self.position += 1
        return token


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def constant_width(token):
    size = token.split("'", 1)[0]
    return int(size) if size else 32


def read_expression(tokens, netlist):
    token = tokens.take()
    if token == "{":
        if tokens.peek().isdigit() and tokens.items[tokens.position + 1] == "{":
            repeat = int(tokens.take())
            tokens.take("{")
            inner = read_expression(tokens, netlist)
            tokens.take("}")
            tokens.take("}")
            return inner * repeat
        bits = read_expression(tokens, netlist)
        while tokens.peek() == ",":
            tokens.take()
            bits += read_expression(tokens, netlist)
        tokens.take("}")
        return bits
    if not token.startswith("\\") and ("'" in token or token.isdigit()):
        return [None] * constant_width(token)
    if not re.match(r"\\|[A-Za-z_]", token):
        raise CheckError(f"{tokens.path}: unexpected '{token}' in a connection")
    name = identifier(token)
    if tokens.peek() == "[":
        tokens.take()
        high = int(tokens.take())
        low = high
        if tokens.peek() == ":":
            tokens.take()
            low = int(tokens.take())
        tokens.take("]")
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    if name in netlist.ranges:
        high, low = netlist.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
    return [name]


def read_declaration(tokens, netlist, keyword):
    if tokens.peek() in ("wire", "reg", "logic"):
        tokens.take()
    bounds = None
    if tokens.peek() == "[":
        tokens.take()
        high = int(tokens.take())
        tokens.take(":")
        low = int(tokens.take())
        tokens.take("]")
        bounds = (high, low)
    while True:
        name = identifier(tokens.take())
        if bounds:
            netlist.ranges[name] = bounds
        if keyword in ("input", "output", "inout"):
            netlist.ports[name] = keyword
        if tokens.peek() != ",":
            break
        tokens.take()
    tokens.take(";")


def read_netlist(path, top):
    tokens = Tokens(open(path).read(), path)
    netlist = None
    modules = []
    while tokens.peek():
        tokens.take("module")
        name = identifier(tokens.take())
        modules.append(name)
        current = Netlist()
        if tokens.peek() == "(":
            depth = 0
            while True:
                token = tokens.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        tokens.take(";")
        while tokens.peek() != "endmodule":
            keyword = tokens.take()
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                read_declaration(tokens, current, keyword)
            elif keyword == "assign":
                while True:
                    target = read_expression(tokens, current)
                    tokens.take("=")
                    value = read_expression(tokens, current)
                    if len(target) != len(value):
                        raise CheckError(f"{path}: assign of {len(value)} bits to {len(target)}")
                    for high, low in zip(target, value):
                        current.instances.append(("assign", f"assign {high}", [("A", low), ("X", high)]))
                    if tokens.peek() != ",":
                        break
                    tokens.take()
                tokens.take(";")
            elif re.match(r"\\|[A-Za-z_]", keyword):
                if tokens.peek() == "#":
                    tokens.take()
                    tokens.take("(")
                    depth = 1
                    while depth:
                        depth += {"(": 1, ")": -1}.get(tokens.take(), 0)
                instance = identifier(tokens.take())
                tokens.take("(")
                connections = []
                while tokens.peek() != ")":
                    if tokens.peek() != ".":
                        raise CheckError(f"{path}: {instance} connects its pins by position")
                    tokens.take(".")
                    pin = identifier(tokens.take())
                    tokens.take("(")
                    bits = [] if tokens.peek() == ")" else read_expression(tokens, current)
                    tokens.take(")")
                    if len(bits) == 1:
                        connections.append((pin, bits[0]))
                    else:
                        for index, net in enumerate(bits):
                            connections.append((f"{pin}[{len(bits) - 1 - index}]", net))
                    if tokens.peek() == ",":
                        tokens.take()
                tokens.take(")")
                tokens.take(";")
                current.instances.append((keyword, instance, connections))
            else:
                raise CheckError(f"{path}: unexpected '{keyword}' in module {name}")
        tokens.take("endmodule")
        if name == top:
            netlist = current
    if netlist is None:
        raise CheckError(f"{path}: no module {top}")
    nested = [cell for cell, _, _ in netlist.instances if cell in modules]
    if nested:
        raise CheckError(f"{path}: hierarchical netlist, {top} instantiates {nested[0]}")
    if not netlist.instances:
        raise CheckError(f"{path}: module {top} is empty")
    return netlist


# connectivity

class Graph:
    def __init__(self, netlist, cells, ports):
        self.ports = ports
        self.names = []
        self.cells = []
        self.kinds = []
        self.inputs = []
        self.outputs = []
        self.data = []
        self.data_names = []
        self.drivers = defaultdict(list)
        self.loads = defaultdict(list)
        unknown = set()
        for cell, name, connections in netlist.instances:
            connected = [(pin, net) for pin, net in connections if net is not None]
            if cell == "assign":
                model = {"kind": "comb", "pins": {"A": {"direction": "input"}, "X": {"direction": "output"}},
                         "data": set()}
            elif cell in PASSIVE_CELLS:
                model = {"kind": "comb", "pins": {PASSIVE_CELLS[cell]: {"direction": "input"}}, "data": set()}
            elif cell in cells:
                model = cells[cell]
            else:
                if connected:
                    unknown.add(cell)
                continue
            index = len(self.names)
            self.names.append(name)
            self.cells.append(cell)
            self.kinds.append(model["kind"])
            inputs, outputs, data = [], [], []
            for pin, net in connected:
                entry = model["pins"].get(base_name(pin))
                if entry is None:
                    raise CheckError(f"pin {pin} of {name} is not in the {cell} view")
                direction = entry["direction"]
                if direction in ("input", "inout"):
                    inputs.append((pin, net))
                    self.loads[net].append((index, pin))
                    if base_name(pin) in model["data"]:
                        data.append(net)
                if direction in ("output", "inout"):
                    outputs.append((pin, net))
                    self.drivers[net].append((index, pin))
            self.inputs.append(inputs)
            self.outputs.append(outputs)
            self.data.append(data)
            self.data_names.append(model["data"])
            for pin, count in Counter(base_name(pin) for pin, _ in connections).items():
                width = model["pins"].get(pin, {}).get("width")
                if width and count != width:
                    raise CheckError(f"{name}/{pin} connects {count} bits, the {cell} view has {width}")
        if unknown:
            raise CheckError("cells with unknown pin directions: " + ", ".join(sorted(unknown)))

    def is_sequential(self, index):
        return self.kinds[index] in ("flop", "latch", "block")

    def through_forward(self, index, pin):
        kind = self.kinds[index]
        if kind == "comb":
            return [net for _, net in self.outputs[index]]
        if kind in ("flop", "latch", "block") and base_name(pin) in self.data_names[index]:
            return [net for _, net in self.outputs[index]]
        return []

    def through_backward(self, index):
        kind = self.kinds[index]
        if kind == "comb":
            return [net for _, net in self.inputs[index]]
        if kind in ("flop", "latch", "block"):
            return list(self.data[index])
        return []

    def reach(self, nets, forward):
        seen = set(nets)
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            for index, pin in (self.loads if forward else self.drivers)[net]:
                following = self.through_forward(index, pin) if forward else self.through_backward(index)
                for item in following:
                    if item not in seen:
                        seen.add(item)
                        queue.append(item)
        return seen

    def launchers(self, nets, region=None):
        found = set()
        seen = set()
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            if net in seen or (region is not None and net not in region):
                continue
            seen.add(net)
            if net in self.ports and self.ports[net] != "output":
                found.add(("port", net))
            for index, pin in self.drivers[net]:
                if self.kinds[index] == "comb":
                    queue.extend(net for _, net in self.inputs[index])
                elif self.kinds[index] == "partition":
                    found.add(("pin", index, pin))
                else:
                    found.add(("cell", index))
        return found

    def readers(self, nets):
        found = set()
        seen = set()
        queue = deque(nets)
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports and self.ports[net] != "input":
                found.add(("port", net))
            for index, pin in self.loads[net]:
                kind = self.kinds[index]
                if kind == "comb":
                    queue.extend(net for _, net in self.outputs[index])
                elif kind == "partition":
                    found.add(("pin", index, pin))
                elif base_name(pin) in self.data_names[index]:
                    found.add(("cell", index))
        return found


def port_bits(netlist):
    bits = {}
    for name, direction in netlist.ports.items():
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            for bit in range(high, low + step, step):
                bits[f"{name}[{bit}]"] = direction
        else:
            bits[name] = direction
    return bits


def register_label(name):
    return re.sub(r"\[\d+\]$", "", re.sub(r"\$\S*$", "", name))


def macro_owner(name):
    return name.rsplit(".", 1)[0] if name.endswith(".u_macro") else name


# checks

def partition_ends(view):
    notes = []
    faults = []
    unread = []
    for name in REQUEST_PINS:
        arcs = view["pins"][name]["arcs"]
        if not arcs or any(arc != "rising_edge" for arc, _ in arcs):
            faults.append(f"{PARTITION} view: {name} is not launched by a clock edge alone")
    for name in RESULT_PINS:
        arcs = view["pins"][name]["arcs"]
        if any(not arc.startswith(("setup", "hold")) for arc, _ in arcs):
            faults.append(f"{PARTITION} view: {name} has arcs other than setup and hold")
        if not arcs:
            unread.append(name)
    for name, entry in view["pins"].items():
        for arc, related in entry["arcs"]:
            if base_name(related) in RESULT_PINS and arc == "combinational":
                faults.append(f"{PARTITION} view: {related} passes through to {name}")
    if unread:
        notes.append("result pins no register reads inside the copy: " + ", ".join(unread))
    return faults, notes


def main():
    parser = argparse.ArgumentParser(description="five-edge table lookup on the top's netlist")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="ssr_chip")
    parser.add_argument("--view", default="build/ftl_ctrl/views/ftl_ctrl_typ.lib")
    parser.add_argument("--rtl", default="rtl/ftl_ctrl.sv")
    options = parser.parse_args()
    faults = []
    try:
        faults = check(options)
    except CheckError as error:
        faults = [str(error)]
    except (OSError, ValueError, IndexError, KeyError) as error:
        faults = [f"{type(error).__name__}: {error}"]
    if faults:
        for fault in faults:
            print("FAIL:", fault)
        more = f" and {len(faults) - 1} more" if len(faults) > 1 else ""
        print(f"lookup check: FAILED ({faults[0]}{more})")
        sys.exit(1)
    print("lookup check: passed")


def check(options):
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    netlist = read_netlist(options.netlist, options.top)
    used = {cell for cell, _, _ in netlist.instances}

    # pin directions
    cells = read_cells(os.path.join(kit, "sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"), used)
    cells.update(read_cells(os.path.join(kit, "sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"), used))
    for cell in sorted(used):
        sram = os.path.join(kit, f"sg13g2_sram/lib/{cell}_typ_1p20V_25C.lib")
        if cell.startswith("RM_IHPSG13") and os.path.exists(sram):
            cells.update(read_cells(sram, {cell}))
    notes = []
    from_view = os.path.exists(options.view)
    if from_view:
        view = read_cells(options.view, {PARTITION}).get(PARTITION)
        if view is None:
            raise CheckError(f"no cell {PARTITION} in {options.view}")
        view = dict(view, kind="partition", data=set())
    else:
        view = rtl_partition(options.rtl)
        notes.append(f"no view {options.view}, partition pins from {options.rtl}, its ends not checked")
    cells[PARTITION] = view
    for name in REQUEST_PINS + RESULT_PINS:
        expected = "output" if name in REQUEST_PINS else "input"
        if view["pins"].get(name, {}).get("direction") != expected:
            raise CheckError(f"{PARTITION} has no {expected} pin {name}")

    graph = Graph(netlist, cells, port_bits(netlist))
    faults = []
    if from_view:
        more_faults, more_notes = partition_ends(view)
        faults += more_faults
        notes += more_notes

    # copies, macros and pins
    index_of = {name: index for index, name in enumerate(graph.names)}
    copies = []
    for name in COPIES:
        if name not in index_of or graph.cells[index_of[name]] != PARTITION:
            raise CheckError(f"no {PARTITION} instance {name}")
        copies.append(index_of[name])
    for name in TABLE_MACROS:
        macro = f"{name}.u_macro"
        if macro not in index_of or graph.kinds[index_of[macro]] != "block":
            raise CheckError(f"no table macro {macro}")
    sources = {}
    sinks = {}
    for copy, index in enumerate(copies):
        outputs = {pin: net for pin, net in graph.outputs[index] if base_name(pin) in REQUEST_PINS}
        inputs = {pin: net for pin, net in graph.inputs[index] if base_name(pin) in RESULT_PINS}
        for group, pins, label in ((REQUEST_PINS, outputs, "request"), (RESULT_PINS, inputs, "result")):
            missing = [name for name in group if not any(base_name(pin) == name for pin in pins)]
            if missing:
                raise CheckError(f"{COPIES[copy]}: {label} pins not connected: {', '.join(missing)}")
        for pin, net in outputs.items():
            sources[("pin", index, pin)] = copy
        for pin, net in inputs.items():
            sinks[(index, pin)] = (copy, net)

    # lookup region
    source_nets = [net for index in copies for pin, net in graph.outputs[index] if base_name(pin) in REQUEST_PINS]
    sink_nets = [net for copy, net in sinks.values()]
    region = graph.reach(source_nets, True) & graph.reach(sink_nets, False)
    if not region:
        raise CheckError("no path from the request pins to the result pins")

    # stage graph
    stage_nodes = sorted({index for net in region for index, _ in graph.drivers[net] if graph.is_sequential(index)})
    feeds = {}
    for index in stage_nodes:
        feeds[("cell", index)] = graph.launchers([net for net in graph.data[index] if net in region], region)
    for key, (copy, net) in sinks.items():
        feeds[("sink",) + key] = graph.launchers([net], region)

    # a register that feeds itself holds its value and starts no stage. the spi register block, the mbist
    # controller and the collars reach the engine only through its debug and bist ports, so paths through any
    # of these are left out.
    held = {key for key, launchers in feeds.items()
            if key in launchers or (key[0] == "cell" and graph.names[key[1]].startswith(OTHER_CLIENTS))}
    followers = defaultdict(list)
    for key, launchers in feeds.items():
        if key not in held:
            for item in launchers:
                followers[item].append(key)
    counted = set()
    queue = deque(sources)
    while queue:
        for key in followers[queue.popleft()]:
            if key not in counted:
                counted.add(key)
                queue.append(key)
    pending = {key: {item for item in feeds[key] if item in counted} for key in counted}
    ready = deque(key for key, launchers in pending.items() if not launchers)
    order = []
    while ready:
        key = ready.popleft()
        order.append(key)
        for follower in followers[key]:
            if follower in pending:
                pending[follower].discard(key)
                if not pending[follower]:
                    ready.append(follower)
    if len(order) != len(counted):
        looped = sorted(graph.names[key[1]] for key in counted if key not in set(order) and key[0] == "cell")
        raise CheckError("registers in a loop on the lookup path: " + ", ".join(looped[:4]))
    skipped = sorted(key[1] for key in held if key[0] == "cell" and feeds[key] & (counted | set(sources)))

    # e0 and e5 are the copies' own registers, so a path has one edge more than the stages outside
    values = {}
    for key in order:
        value = Counter()
        for item in feeds[key]:
            if item in sources:
                value[(sources[item], None, 0)] += 1
            elif item in values:
                value.update(values[item])
        stepped = Counter()
        macro = macro_owner(graph.names[key[1]]) if key[0] == "cell" and graph.kinds[key[1]] == "block" else None
        for (copy, through, edges), paths in value.items():
            if macro:
                through = macro if through is None else f"{through}+{macro}"
            stepped[(copy, through, edges + 1)] += paths
        values[key] = stepped

    # stages per copy and macro
    table = defaultdict(Counter)
    origins = defaultdict(set)
    reached = defaultdict(set)
    for (index, pin), (copy, net) in sinks.items():
        for (origin, through, edges), paths in values.get(("sink", index, pin), Counter()).items():
            table[(copy, through)][edges] += paths
            origins[(copy, through)].add(origin)
            reached[copy].add(pin)
    print(f"{'copy':8} {'macro':10} {'edges':8} {'paths':>10}  from copies")
    for (copy, through) in sorted(table, key=lambda item: (item[0], item[1] or "~")):
        found = table[(copy, through)]
        edges = ",".join(str(value) for value in sorted(found))
        sources_seen = ",".join(str(value) for value in sorted(origins[(copy, through)]))
        print(f"{COPIES[copy]:8} {through or '(none)':10} {edges:8} {sum(found.values()):>10}  {sources_seen}")
    labels = Counter(graph.names[index].split(".")[0] if graph.names[index].startswith(OTHER_CLIENTS)
                     else register_label(graph.names[index]) for index in skipped)
    if labels:
        print("left out: " + ", ".join(f"{name} ({count})" for name, count in sorted(labels.items())))
    for note in notes:
        print("note:", note)

    # five edges on every counted path
    if not table:
        faults.append("no counted path from the request pins to the result pins")
    for (copy, through), found in sorted(table.items(), key=lambda item: (item[0][0], item[0][1] or "~")):
        wrong = sorted(edges for edges in found if edges != LOOKUP_EDGES)
        if wrong:
            faults.append(f"{COPIES[copy]} through {through or 'no macro'}: paths of "
                          f"{','.join(map(str, wrong))} edges, not {LOOKUP_EDGES}")
    for copy in range(3):
        for name in TABLE_MACROS:
            if (copy, name) not in table:
                faults.append(f"{COPIES[copy]}: no lookup path through {name}")
            elif origins[(copy, name)] != {0, 1, 2}:
                faults.append(f"{name}: the request reaches it only from copies "
                              + ",".join(map(str, sorted(origins[(copy, name)]))))
        missing = sorted(pin for (index, pin), (owner, _) in sinks.items()
                         if owner == copy and pin not in reached[copy])
        if missing:
            faults.append(f"{COPIES[copy]}: {len(missing)} result pins without a counted path, first {missing[0]}")

    # voted request
    for key, launchers in feeds.items():
        bits = defaultdict(set)
        for item in launchers:
            if item in sources:
                bits[sources[item]].add(item[2])
        uneven = sorted(pin for pin in set().union(*bits.values()) if any(pin not in bits[copy] for copy in range(3)))
        if uneven:
            name = graph.names[key[1]] if key[0] == "cell" else f"{graph.names[key[1]]}/{key[2]}"
            copies_seen = ",".join(str(copy) for copy in range(3) if uneven[0] in bits[copy])
            faults.append(f"{name} takes {uneven[0]} from copies {copies_seen} only, unvoted")

    # one result register per copy
    for (index, pin), (copy, net) in sorted(sinks.items()):
        launchers = graph.launchers([net])
        registers = [item for item in launchers if item[0] == "cell" and graph.kinds[item[1]] == "flop"]
        if len(launchers) != 1 or len(registers) != 1:
            names = sorted(graph.names[item[1]] if item[0] != "port" else item[1] for item in launchers)
            faults.append(f"{COPIES[copy]}/{pin} is not fed by one register alone ({', '.join(names[:3])})")
            continue
        register = registers[0][1]
        loads = graph.readers([net for _, net in graph.outputs[register]])
        others = [item for item in loads if not (item[0] == "pin" and item[1] == copies[copy])]
        if others:
            item = others[0]
            other = item[1] if item[0] == "port" else graph.names[item[1]]
            faults.append(f"result register {graph.names[register]} of {COPIES[copy]} also feeds {other}")
    return faults


if __name__ == "__main__":
    main()
