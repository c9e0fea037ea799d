import argparse
import fnmatch
import glob
import json
import os
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
CLOCK_GATE = re.compile(r"^ICG")
SCAN_FLOP = re.compile(r"^SDF([HL])")
LATCH = re.compile(r"^D([HL])L")
OTHER_FLOP = re.compile(r"^DFF")
SYNCHRONIZER_FIRST_STAGE = "*_sync.meta*"
HEAD_FLOP = re.compile(r"^\\?g_channel\[(\d+)\]\.u_scan_head\.q\[(\d+)\]")
BALANCE = 0.01


class ChainError(Exception):
    pass


# VERILOG
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ChainError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        if kind == "escaped":
            tokens.append(("name", match.group()[1:]))
        elif kind not in ("space", "comment"):
            tokens.append((kind, match.group()))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # bit name -> input or output
        self.ranges = {}       # bus name -> (msb, lsb)
        self.instances = {}    # instance -> (cell, {pin: [bit nets]})
        self.assigns = []


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.index = 0
        self.path = path

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else ("end", "")

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise ChainError(f"{self.path}: expected {value!r}, found {token[1]!r}")
        self.index += 1
        return token[1]

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek()[1] == "(":
            while self.take() != ")":
                pass
        self.take(";")
        while True:
            word = self.peek()[1]
            if word == "endmodule":
                self.take()
                return module
            if word in ("input", "output", "inout", "wire"):
                self.declaration(module)
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise ChainError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module)

    def declaration(self, module):
        kind = self.take()
        bounds = None
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.take()
            if bounds:
                module.ranges[name] = bounds
            if kind != "wire":
                for bit in bits_of(name, bounds):
                    module.ports[bit] = kind
            if self.take() == ";":
                return

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        self.take()
        if kind == "number":
            return [value]
        if self.peek()[1] == "[":
            self.take()
            msb = int(self.take())
            if self.peek()[1] == ":":
                self.take()
                lsb = int(self.take())
                self.take("]")
                return bits_of(value, (msb, lsb))
            self.take("]")
            return [f"{value}[{msb}]"]
        return bits_of(value, module.ranges.get(value))

    def instance(self, module):
        cell = self.take()
        if self.peek()[1] == "#":
            raise ChainError(f"{self.path}: parameters on {cell} are not expected in a netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (cell, pins)


def bits_of(name, bounds):
    if not bounds:
        return [name]
    msb, lsb = bounds
    step = -1 if msb >= lsb else 1
    return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise ChainError(f"cannot read {path}: {error.strerror}")
    modules = Parser(tokenize(text, path), path).modules()
    if not modules:
        raise ChainError(f"{path}: no module")
    return modules


# CELL PINS
def read_lef_pins(directory):
    pins = {}
    files = sorted(glob.glob(os.path.join(directory, "*.lef")))
    if not files:
        raise ChainError(f"no LEF files in {directory}")
    for path in files:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    pins.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    pins[macro][pin] = "output" if words[1].upper().startswith("OUTPUT") else "input"
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return pins


class Design:
    def __init__(self, modules, lef_pins):
        self.modules = modules
        self.lef_pins = lef_pins

    def pin_direction(self, cell, pin):
        if cell in self.modules:
            direction = self.modules[cell].ports.get(pin)
        else:
            direction = self.lef_pins.get(cell, {}).get(pin)
        if direction is None:
            raise ChainError(f"no direction for pin {pin} of {cell}")
        return direction

    def pin_bits(self, cell, pin, count):
        # A bus pin takes its bits most significant first, as Verilog concatenates.
        if count == 1 and (cell not in self.modules or pin not in self.modules[cell].ranges):
            return [pin]
        if cell in self.modules:
            bounds = self.modules[cell].ranges.get(pin)
            bits = bits_of(pin, bounds)
        else:
            indices = sorted((int(name[len(pin) + 1:-1]) for name in self.lef_pins.get(cell, {})
                              if name.startswith(pin + "[")), reverse=True)
            bits = [f"{pin}[{index}]" for index in indices]
        if len(bits) != count:
            raise ChainError(f"pin {pin} of {cell} has {len(bits)} bits and {count} connections")
        return bits


class Connectivity:
    """Loads and drivers of one module's nets, with assigns merged."""

    def __init__(self, design, module):
        self.module = module
        self.alias = {}
        for left, right in module.assigns:
            left, right = self.find(left), self.find(right)
            if left != right:
                self.alias[left] = right
        self.loads = {}
        self.driver = {}
        self.pins = {}
        for name, (cell, connections) in module.instances.items():
            own = {}
            for pin, nets in connections.items():
                for bit, net in zip(design.pin_bits(cell, pin, len(nets)), nets):
                    net = self.find(net)
                    own[bit] = net
                    if design.pin_direction(cell, bit) == "output":
                        if net in self.driver:
                            raise ChainError(f"{module.name}: net {net} has two drivers")
                        self.driver[net] = (name, bit)
                    else:
                        self.loads.setdefault(net, []).append((name, bit))
            self.pins[name] = own
        self.port_of = {}
        for port, direction in module.ports.items():
            net = self.find(port)
            if direction == "input":
                self.driver.setdefault(net, ("", port))
            else:
                self.port_of.setdefault(net, []).append(port)

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def cell(self, instance):
        return self.module.instances[instance][0]

    def net(self, instance, pin):
        net = self.pins[instance].get(pin)
        if net is None:
            raise ChainError(f"{self.module.name}: {instance} has no {pin} connection")
        return net


# TRACING
def clock_root(connectivity, net):
    inverted = False
    for _ in range(64):
        instance, pin = connectivity.driver.get(net, (None, None))
        if instance is None:
            raise ChainError(f"{connectivity.module.name}: clock net {net} has no driver")
        if instance == "":
            return pin, inverted
        cell = connectivity.cell(instance)
        if BUFFER.match(cell):
            net = connectivity.net(instance, "A")
        elif INVERTER.match(cell):
            inverted = not inverted
            net = connectivity.net(instance, "A")
        elif CLOCK_GATE.match(cell):
            net = connectivity.net(instance, "CLK")
        else:
            raise ChainError(f"{connectivity.module.name}: clock net {net} is driven by {cell} {instance}")
    raise ChainError(f"{connectivity.module.name}: clock net {net} does not reach a port")


def chain_loads(design, connectivity, net, inverted=False, depth=0):
    """What a chain net reaches through buffers and inverters."""
    if depth > 64:
        raise ChainError(f"{connectivity.module.name}: buffer loop at {net}")
    found = []
    for port in connectivity.port_of.get(net, []):
        if port.startswith("scan_out["):
            found.append(("port", port, inverted))
    for instance, pin in connectivity.loads.get(net, []):
        cell = connectivity.cell(instance)
        if BUFFER.match(cell) or INVERTER.match(cell):
            output = connectivity.pins[instance].get("Y")
            if output is not None:
                found.extend(chain_loads(design, connectivity, output,
                                         inverted ^ bool(INVERTER.match(cell)), depth + 1))
        elif SCAN_FLOP.match(cell) and pin == "SI":
            found.append(("flop", instance, inverted))
        elif LATCH.match(cell) and pin == "D":
            found.append(("latch", instance, inverted))
        elif cell in design.modules and pin.startswith("scan_in["):
            found.append(("partition", (instance, pin), inverted))
    return found


def reaches_data_input(connectivity, net, target, depth=0):
    for instance, pin in connectivity.loads.get(net, []):
        cell = connectivity.cell(instance)
        if instance == target and pin == "D":
            return True
        if (BUFFER.match(cell) or INVERTER.match(cell)) and depth < 16:
            output = connectivity.pins[instance].get("Y")
            if output is not None and reaches_data_input(connectivity, output, target, depth + 1):
                return True
    return False


class Chains:
    def __init__(self, design, top, partition):
        self.design = design
        self.top = top
        self.partition = partition
        self.top_net = Connectivity(design, design.modules[top])
        self.partition_net = Connectivity(design, design.modules[partition])
        self.partitions = sorted(name for name, (cell, _) in design.modules[top].instances.items()
                                 if cell == partition)
        if not self.partitions:
            raise ChainError(f"{top} holds no instance of {partition}")
        self.partition_clock = {}
        for instance in self.partitions:
            self.partition_clock[instance] = {}

    def context(self, place):
        return self.top_net if place == "top" else self.partition_net

    def domain(self, place, instance):
        """Clock port of the top, and a flop's active edge or a latch's open phase."""
        connectivity = self.context(place)
        cell = connectivity.cell(instance)
        port, inverted = clock_root(connectivity, connectivity.net(instance, "CLK"))
        if place != "top":
            cache = self.partition_clock[place]
            if port not in cache:
                cache[port] = clock_root(self.top_net, self.top_net.net(place, port))
            top_port, top_inverted = cache[port]
            port, inverted = top_port, inverted ^ top_inverted
        flop = SCAN_FLOP.match(cell)
        if flop:
            return port, ("fall" if (flop.group(1) == "L") ^ inverted else "rise")
        latch = LATCH.match(cell)
        return port, ("low" if (latch.group(1) == "L") ^ inverted else "high")

    def trace(self, chain):
        start = f"scan_in[{chain}]"
        if start not in self.top_net.module.ports:
            raise ChainError(f"{self.top} has no port {start}")
        place = "top"
        net = self.top_net.find(start)
        inverted = False
        elements = []
        visited = set()
        while True:
            if (place, net) in visited:
                raise ChainError(f"chain {chain} loops at {place} {net}")
            visited.add((place, net))
            connectivity = self.context(place)
            loads = chain_loads(self.design, connectivity, net)
            if len(loads) != 1:
                where = elements[-1]["name"] if elements else start
                what = "breaks" if not loads else f"branches to {len(loads)} loads"
                raise ChainError(f"chain {chain} {what} after {place} {where}")
            kind, target, flipped = loads[0]
            inverted ^= flipped
            if kind == "flop":
                clock, edge = self.domain(place, target)
                elements.append({"kind": "flop", "place": place, "name": target,
                                 "cell": connectivity.cell(target), "clock": clock, "edge": edge,
                                 "inverted": inverted})
                inverted = not inverted
                net = connectivity.net(target, "QN")
            elif kind == "latch":
                clock, transparent = self.domain(place, target)
                elements.append({"kind": "latch", "place": place, "name": target,
                                 "cell": connectivity.cell(target), "clock": clock,
                                 "transparent": transparent, "inverted": inverted})
                net = connectivity.net(target, "Q")
            elif kind == "partition":
                instance, pin = target
                elements.append({"kind": "enter", "place": instance, "name": pin})
                place = instance
                net = self.partition_net.find(pin)
            elif place != "top":
                pin = target
                elements.append({"kind": "leave", "place": place, "name": pin})
                net = self.top_net.net(place, pin)
                place = "top"
            else:
                if target != f"scan_out[{chain}]":
                    raise ChainError(f"chain {chain} ends at {target}")
                return elements, inverted


def flops_of(connectivity):
    return {name for name, (cell, _) in connectivity.module.instances.items() if SCAN_FLOP.match(cell)}


def check(chains, count):
    problems = []
    records = []
    member = {}
    for chain in range(count):
        try:
            elements, inverted = chains.trace(chain)
        except ChainError as error:
            problems.append(str(error))
            records.append(None)
            continue
        flops = [element for element in elements if element["kind"] == "flop"]
        lockups = []
        previous = None
        pending = []
        for element in elements:
            if element["kind"] == "latch":
                pending.append(element)
                continue
            if element["kind"] != "flop":
                continue
            key = (element["place"], element["name"])
            if key in member:
                problems.append(f"{element['place']} {element['name']} is in chains {member[key]} and {chain}")
            member[key] = chain
            if previous is not None:
                crossing = previous["place"] != element["place"]
                clock_change = previous["clock"] != element["clock"]
                edge_change = previous["edge"] == "rise" and element["edge"] == "fall"
                reason = ("partition crossing" if crossing else "clock change" if clock_change
                          else "rise to fall" if edge_change else "")
                if reason and not pending:
                    problems.append(f"chain {chain}: {reason} from {previous['place']} {previous['name']} "
                                    f"to {element['place']} {element['name']} without a lockup latch")
                for latch in pending:
                    wanted = "low" if previous["edge"] == "rise" else "high"
                    if latch["clock"] != previous["clock"] or latch["transparent"] != wanted:
                        problems.append(f"chain {chain}: lockup {latch['name']} is clocked by {latch['clock']} "
                                        f"transparent {latch['transparent']}, after a {previous['edge']} "
                                        f"flop on {previous['clock']}")
                    lockups.append({"name": latch["name"], "place": latch["place"],
                                    "after": f"{previous['place']} {previous['name']}",
                                    "before": f"{element['place']} {element['name']}",
                                    "clock": latch["clock"], "reason": reason or "none"})
            pending = []
            previous = element
        for latch in pending:
            lockups.append({"name": latch["name"], "place": latch["place"],
                            "after": f"{previous['place']} {previous['name']}" if previous else "",
                            "before": "port", "clock": latch["clock"], "reason": "none"})
        problems.extend(synchronizer_problems(chains, chain, flops))
        bits = count // len(chains.partitions)
        head, tail, shape = loop_shape(chain, elements, chains.partitions[chain // bits], f"scan_in[{chain % bits}]")
        problems.extend(shape)
        domains = []
        for flop in flops:
            label = f"{flop['clock']}/{flop['edge']}"
            if domains and domains[-1][0] == label:
                domains[-1][1] += 1
            else:
                domains.append([label, 1])
        records.append({
            "chain": chain,
            "length": len(flops),
            "top_flops": sum(1 for flop in flops if flop["place"] == "top"),
            "head_flops": sum(1 for element in head if element["kind"] == "flop"),
            "tail_flops": sum(1 for element in tail if element["kind"] == "flop"),
            "partition": next((element["place"] for element in elements if element["kind"] == "enter"), None),
            "partition_flops": sum(1 for flop in flops if flop["place"] != "top"),
            "lockups": lockups,
            "inverting": inverted,
            "domains": domains,
            "elements": elements,
        })

    expected = {("top", name) for name in flops_of(chains.top_net)}
    for instance in chains.partitions:
        expected |= {(instance, name) for name in flops_of(chains.partition_net)}
    missing = sorted(expected - set(member))
    for place, name in missing[:10]:
        problems.append(f"{place} {name} is in no chain")
    if len(missing) > 10:
        problems.append(f"{len(missing) - 10} more scan flops in no chain")

    lengths = [record["length"] for record in records if record]
    if lengths and max(lengths) - min(lengths) > BALANCE * max(lengths):
        problems.append(f"chain lengths run from {min(lengths)} to {max(lengths)}, more than "
                        f"{BALANCE:.0%} apart")
    return records, problems, len(expected)


def loop_shape(chain, elements, expected_partition, expected_pin):
    """A chain must enter its partition from its scan_in port through its head
    flop and then one lockup latch on the head flop's clock, transparent low,
    at the pin that the RTL joins to that flop, leave the partition through a
    top latch on the partition's clock, and end on a top flop of that clock."""
    problems = []
    kinds = [element["kind"] for element in elements]
    if kinds.count("enter") != 1 or kinds.count("leave") != 1:
        return [], [], [f"chain {chain} passes {kinds.count('enter')} partitions, expected one"]
    enter, leave = kinds.index("enter"), kinds.index("leave")
    head, tail = elements[:enter], elements[leave + 1:]
    partition = elements[enter]["place"]
    inside = [element for element in elements[enter:leave] if element["kind"] == "flop"]
    if not inside:
        return head, tail, [f"chain {chain} holds no flop of {partition}"]
    clock = inside[0]["clock"]

    if (partition, elements[enter]["name"]) != (expected_partition, expected_pin):
        problems.append(f"chain {chain} enters {partition} at {elements[enter]['name']}, "
                        f"not {expected_partition} at {expected_pin}")

    # Entry
    bits = int(re.search(r"\d+", expected_pin).group())
    channel = int(re.search(r"\d+$", expected_partition).group())
    head_flop = f"g_channel[{channel}].u_scan_head.q[{bits}]"
    first = head[0] if head else None
    matched = HEAD_FLOP.match(first["name"]) if first and first["kind"] == "flop" else None
    if not matched or (int(matched.group(1)), int(matched.group(2))) != (channel, bits):
        found = f"{first['kind']} {first['name']}" if first else f"scan_in[{chain}] itself"
        problems.append(f"chain {chain} reaches {partition} from {found}, where the RTL joins "
                        f"scan_in[{chain}] to it through its head flop {head_flop}")
    rest = head[1:]
    if not rest or rest[0]["kind"] != "latch":
        problems.append(f"chain {chain} enters {partition} without a lockup latch after its head flop")
    else:
        entry, rest = rest[0], rest[1:]
        if first["kind"] == "flop" and (entry["clock"] != first["clock"] or entry["transparent"] != "low"):
            problems.append(f"chain {chain}: entry lockup {entry['name']} is clocked by {entry['clock']} "
                            f"transparent {entry['transparent']}, not by {first['clock']} transparent low")
    if rest:
        extra = ", ".join(f"{element['kind']} {element['name']}" for element in rest)
        problems.append(f"chain {chain} passes {extra} of the top on its way into {partition}, "
                        f"besides its head flop and entry lockup")

    # Exit
    if not tail or tail[0]["kind"] != "latch":
        problems.append(f"chain {chain} leaves {partition} without a lockup latch")
    elif tail[0]["clock"] != clock or tail[0]["transparent"] != "low":
        problems.append(f"chain {chain}: exit lockup {tail[0]['name']} is clocked by {tail[0]['clock']} "
                        f"transparent {tail[0]['transparent']}, not by {clock} transparent low")
    if not tail or tail[-1]["kind"] != "flop" or tail[-1]["clock"] != clock:
        problems.append(f"chain {chain} does not end on a {clock} flop of the top")
    return head, tail, problems


def synchronizer_problems(chains, chain, flops):
    problems = []
    for flop, following in zip(flops, flops[1:] + [None]):
        if not fnmatch.fnmatchcase(flop["name"], SYNCHRONIZER_FIRST_STAGE):
            continue
        connectivity = chains.context(flop["place"])
        output = connectivity.net(flop["name"], "QN")
        if (following is None or following["place"] != flop["place"]
                or not reaches_data_input(connectivity, output, following["name"])):
            problems.append(f"chain {chain}: synchronizer stage {flop['place']} {flop['name']} "
                            f"is not followed by its next stage")
    return problems


# CHAIN MAP
def segments(elements):
    """Runs of flops in shift order, cut at every partition edge, clock or
    edge change and lockup latch, with the latches that stand between them."""
    runs = []
    latches = []
    for element in elements:
        if element["kind"] == "latch":
            latches.append(element)
        elif element["kind"] == "flop":
            key = (element["place"], element["clock"], element["edge"])
            if latches or not runs or runs[-1]["key"] != key:
                runs.append({"key": key, "before": latches, "flops": []})
                latches = []
            runs[-1]["flops"].append(element)
    return runs, latches


def hierarchical(element):
    return element["name"] if element["place"] == "top" else f"{element['place']}/{element['name']}"


def write_map(path, records, top_path, partition_path):
    with open(path, "w") as output:
        output.write(f"# scan chains of {os.path.basename(top_path)} with {os.path.basename(partition_path)}\n")
        for record in records:
            chain = record["chain"]
            parity = "inverting" if record["inverting"] else "non-inverting"
            output.write(f"chain {chain} scan_in[{chain}] scan_out[{chain}] {record['length']} {parity}\n")
            runs, trailing = segments(record["elements"])
            position = 0
            for run in runs:
                for latch in run["before"]:
                    output.write(f"lockup {hierarchical(latch)} {latch['cell']} {latch['clock']} "
                                 f"{latch['transparent']} {int(latch['inverted'])}\n")
                place, clock, edge = run["key"]
                output.write(f"segment {place} {clock} {edge} {len(run['flops'])}\n")
                for flop in run["flops"]:
                    output.write(f"cell {position} {hierarchical(flop)} {flop['cell']} {int(flop['inverted'])}\n")
                    position += 1
            for latch in trailing:
                output.write(f"lockup {hierarchical(latch)} {latch['cell']} {latch['clock']} "
                             f"{latch['transparent']} {int(latch['inverted'])}\n")
            output.write("end\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a gate-level netlist.")
    parser.add_argument("--top", required=True, help="top netlist")
    parser.add_argument("--partition", required=True, help="partition netlist")
    parser.add_argument("--json", help="write the chains here")
    parser.add_argument("--map", help="write the chain map here")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lef"))
    arguments = parser.parse_args()

    try:
        top_modules = read_netlist(arguments.top)
        partition_modules = read_netlist(arguments.partition)
        modules = {**partition_modules, **top_modules}
        instantiated = {cell for module in top_modules.values() for cell, _ in module.instances.values()}
        partitions = [name for name in partition_modules if name in instantiated]
        if len(partitions) != 1:
            raise ChainError(f"the top instantiates {len(partitions)} modules of {arguments.partition}")
        tops = [name for name in top_modules if name not in partitions]
        if len(tops) != 1:
            raise ChainError(f"{arguments.top} holds {len(tops)} top modules")
        design = Design(modules, read_lef_pins(arguments.lef_dir))
        chains = Chains(design, tops[0], partitions[0])
        count = sum(1 for port in design.modules[tops[0]].ports if port.startswith("scan_in["))
        if not count:
            raise ChainError(f"{tops[0]} has no scan_in ports")
        records, problems, flop_count = check(chains, count)
    except ChainError as error:
        print(f"scan_chains: {error}")
        print("SCAN CHAINS FAIL")
        return 1

    print(f"{'chain':>5} {'flops':>6} {'head':>5} {'partition':>15} {'tail':>5} {'lockups':>7} {'parity':>13}  domains")
    for record in records:
        if record is None:
            continue
        domains = ", ".join(f"{label} x{count}" for label, count in record["domains"])
        partition = f"{record['partition']} {record['partition_flops']}" if record["partition"] else "-"
        parity = "inverting" if record["inverting"] else "non-inverting"
        print(f"{record['chain']:>5} {record['length']:>6} {record['head_flops']:>5} {partition:>15} "
              f"{record['tail_flops']:>5} {len(record['lockups']):>7} {parity:>13}  {domains}")
    print()
    for record in records:
        for lockup in record["lockups"] if record else []:
            print(f"chain {record['chain']}: lockup {lockup['place']} {lockup['name']} on {lockup['clock']} "
                  f"({lockup['reason']}), after {lockup['after']}, before {lockup['before']}")

    lengths = [record["length"] for record in records if record]
    if lengths:
        print(f"\n{len(lengths)} chains, {sum(lengths)} of {flop_count} scan flops, "
              f"{min(lengths)} to {max(lengths)} a chain, "
              f"{sum(len(record['lockups']) for record in records if record)} lockup latches")
    outside = sum(1 for cell, _ in design.modules[tops[0]].instances.values() if OTHER_FLOP.match(cell))
    outside += len(chains.partitions) * sum(1 for cell, _ in design.modules[partitions[0]].instances.values()
                                            if OTHER_FLOP.match(cell))
    print(f"{outside} flops without scan (asynchronous set or reset) stay outside the chains")
    if arguments.json:
        summary = [{key: value for key, value in record.items() if key != "elements"} if record else None
                   for record in records]
        with open(arguments.json, "w") as handle:
            json.dump({"chains": summary, "problems": problems}, handle, indent=1)
    # A chain that cannot be traced leaves the map incomplete, so none is written.
    if arguments.map:
        if all(records):
            write_map(arguments.map, records, arguments.top, arguments.partition)
        else:
            problems.append(f"no chain map written, {records.count(None)} chains not traced")
    for problem in problems:
        print(f"scan_chains: {problem}")
    if problems:
        print("SCAN CHAINS FAIL")
        return 1
    print("SCAN CHAINS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
