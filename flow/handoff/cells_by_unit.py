#!/usr/bin/env python3
import argparse
import gzip
import re
import sys
from collections import Counter, defaultdict

UNITS = [
    "issue windows",
    "response FIFOs",
    "allocator and claim buses",
    "admission",
    "answer lanes",
    "APB bridge and configuration registers",
    "port registers",
    "other",
]

# Named cells (registers, clock gates, synchronizers) by their place in the RTL. The logic in front
# of a port register is counted with the window or FIFO that holds the register.
PORT_REGISTERS = [
    ("issue windows", r"gen_window\[\d\]\.u_window\.port_(payload_q|slice)"),
    ("response FIFOs", r"gen_response\[\d\]\.u_fifo\.(rsp_data|rsp_valid|spare_data_q|spare_valid_q|port_room_q"
                       r"|port_spare_q|taken_q|u_head_clock_gate|u_spare_clock_gate)"),
]
NAMED = [
    ("issue windows", r"gen_window\["),
    ("response FIFOs", r"gen_response\["),
    ("allocator and claim buses", r"u_allocator\."),
    ("admission", r"u_admission\."),
    ("answer lanes", r"u_answer_router\."),
    ("APB bridge and configuration registers", r"(u_apb_bridge_[pc]|u_top_regs)\.|(slice_cfg_|cfg_rdata_q|cfg_idle_q|cfg_done_q)"),
    ("other", r""),
]

# what the flow adds after synthesis, by the names that its stages give, counted apart in a routed
# netlist; the tree's delay buffers carry the name of the gate or buffer that they stand ahead of
ADDED = [
    ("clock tree", r"^(clkbuf|clkload|delaybuf|slice_clock)|_delay_\d+$"),
    ("port buffers", r"^(input|output)\d+$"),
    ("hold buffers", r"^hold\d+$"),
    ("repair buffers and clones", r"^(place|wire|load_slew|rebuffer|split|clone|max_cap|max_length|fanout)\d+$"),
]

# the slice's inputs and the top's outputs, by the unit that drives them
SLICE_INPUTS = [
    ("allocator and claim buses", r"(in_|rp_gnt)"),
    ("APB bridge and configuration registers", r"cfg_"),
    ("other", r""),
]
OUTPUTS = [
    ("admission", r"q\d_req_ready"),
    ("response FIFOs", r"q\d_rsp_"),
    ("APB bridge and configuration registers", r"apb_"),
    ("other", r""),
]

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def first_match(table, name):
    for unit, pattern in table:
        if re.match(pattern, name):
            return unit
    raise ValueError(name)


def named_row(name):
    if any(re.match(pattern, name) for _, pattern in PORT_REGISTERS):
        return "port registers"
    return first_match(NAMED, name)


def named_endpoint(name):
    for unit, pattern in PORT_REGISTERS:
        if re.match(pattern, name):
            return unit
    return first_match(NAMED, name)


def liberty_directions(paths):
    directions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    pin = None
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


def lef_directions(path, directions):
    macro = None
    pin = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1].lower()


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]\(\)\{\},\.;=:]")


class Netlist:
    def __init__(self, path):
        with open(path) as stream:
            text = re.sub(r"/\*.*?\*/", " ", stream.read(), flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        self.widths = {}
        self.outputs = []
        self.instances = []
        self.aliases = []
        tokens = [token for token in TOKEN.findall(text) if token != "endmodule"]
        position = 0
        while position < len(tokens):
            end = self.statement_end(tokens, position)
            self.statement(tokens[position:end])
            position = end + 1

    @staticmethod
    def statement_end(tokens, position):
        depth = 0
        for index in range(position, len(tokens)):
            token = tokens[index]
            if token in "({":
                depth += 1
            elif token in ")}":
                depth -= 1
            elif token == ";" and depth == 0:
                return index
        return len(tokens)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head == "module":
            return
        if head in ("input", "output", "inout", "wire"):
            rest = words[1:]
            width = None
            if rest and rest[0] == "[":
                width = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                name = self.name(word)
                self.widths[name] = width
                if head == "output":
                    self.outputs.append(name)
        elif head == "assign":
            equals = words.index("=")
            self.aliases.append((words[1:equals], words[equals + 1:]))
        elif len(words) > 2 and words[2] == "(":
            self.instances.append((self.name(words[0]), self.name(words[1]), self.connections(words[3:-1])))

    def connections(self, words):
        found = {}
        index = 0
        while index < len(words):
            if words[index] == ".":
                pin = self.name(words[index + 1])
                depth = 0
                start = index + 2
                for end in range(start, len(words)):
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                found[pin] = words[start + 1:end]
                index = end + 1
            else:
                index += 1
        return found

    def bits(self, words):
        found = []
        index = 0
        while index < len(words):
            word = words[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if "'" in word or word.isdigit():
                width = int(word.split("'")[0]) if "'" in word else 1
                found.extend([None] * width)
                index += 1
                continue
            name = self.name(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                high = int(words[index + 2])
                if words[index + 3] == ":":
                    low = int(words[index + 4])
                    step = -1 if high >= low else 1
                    found.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
                    index += 6
                else:
                    found.append(f"{name}[{high}]")
                    index += 4
                continue
            width = self.widths.get(name)
            if width:
                high, low = width
                step = -1 if high >= low else 1
                found.extend(f"{name}[{bit}]" for bit in range(high, low + step, step))
            else:
                found.append(name)
            index += 1
        return found


def count(path, directions):
    netlist = Netlist(path)

    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            parent[net] = parent.get(parent[net], parent[net])
            net = parent[net]
        return net

    for left, right in netlist.aliases:
        for a, b in zip(netlist.bits(left), netlist.bits(right)):
            if a and b:
                parent[root(a)] = root(b)

    drivers = {}
    sinks = defaultdict(list)
    sequential_cells = set()
    endpoints = {}

    def endpoint(key, unit):
        if key not in endpoints:
            endpoints[key] = (len(endpoints), unit)
        return endpoints[key][0]

    for port in netlist.outputs:
        for bit in netlist.bits([port]):
            sinks[root(bit)].append(("endpoint", endpoint(("port", bit), first_match(OUTPUTS, port))))

    cells = []
    for master, instance, pins in netlist.instances:
        if PHYSICAL.match(master):
            continue
        if master not in directions:
            sys.exit(f"cells_by_unit: no Liberty or LEF for {master} ({instance})")
        block = master == "afu_slice"
        if not block:
            cells.append((master, instance))
        sequential = block or bool(SEQUENTIAL.match(master))
        if sequential:
            sequential_cells.add(instance)
        for pin, words in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                sys.exit(f"cells_by_unit: {master} has no pin {pin}")
            for bit_index, bit in enumerate(netlist.bits(words)):
                if bit is None:
                    continue
                net = root(bit)
                if direction == "output":
                    drivers[net] = instance
                elif sequential:
                    unit = first_match(SLICE_INPUTS, pin) if block else named_endpoint(instance)
                    key = ("pin", instance, pin, bit_index) if block else ("cell", instance)
                    sinks[net].append(("endpoint", endpoint(key, unit)))
                else:
                    sinks[net].append(("cell", instance))

    outputs = defaultdict(list)
    for net, instance in drivers.items():
        outputs[instance].append(net)

    # each gate reaches a set of endpoints through its fan-out, kept as a bit mask
    reach = {}

    def reached(start):
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in reach:
                continue
            following = [target for net in outputs[instance] for kind, target in sinks[net] if kind == "cell"]
            if not expanded:
                stack.append((instance, True))
                stack.extend((target, False) for target in following if target not in reach)
                continue
            mask = 0
            for net in outputs[instance]:
                for kind, target in sinks[net]:
                    if kind == "endpoint":
                        mask |= 1 << target
                    else:
                        mask |= reach.get(target, 0)
            reach[instance] = mask
        return reach[start]

    unit_masks = defaultdict(int)
    for index, unit in endpoints.values():
        unit_masks[unit] |= 1 << index

    table = Counter()
    for master, instance in cells:
        label = None
        for row, pattern in ADDED:
            if re.search(pattern, instance):
                label = row
                break
        if label is None and instance in sequential_cells:
            label = named_row(instance)
        if label is None:
            mask = reached(instance)
            shares = [(bin(mask & unit_masks[unit]).count("1"), -UNITS.index(unit), unit) for unit in UNITS]
            best = max(shares)
            label = best[2] if best[0] else "other"
        table[label] += 1
    return table, len(cells)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    arguments = parser.parse_args()

    directions = liberty_directions(arguments.liberty)
    lef_directions(arguments.lef, directions)

    columns = []
    for item in arguments.netlists:
        label, _, path = item.partition("=")
        table, total = count(path, directions)
        columns.append((label, path, table, total))

    print(f"{'unit':<40}" + "".join(f" {label:>12}" for label, *_ in columns))
    for row in UNITS + [row for row, _ in ADDED]:
        print(f"{row:<40}" + "".join(f" {table[row]:>12}" for _, _, table, _ in columns))
    print(f"{'total':<40}" + "".join(f" {total:>12}" for *_, total in columns))
    for label, path, *_ in columns:
        print(f"{label}: {path}")


if __name__ == "__main__":
    main()
