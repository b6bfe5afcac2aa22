import argparse
import json
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
BUFFER_CELLS = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER_CELLS = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE_CELLS = re.compile(r"sg13g2_(sl|l)gcp_\d+$")


class ParseError(Exception):
    pass


# VERILOG READER
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.directions = {}
        self.instances = []
        self.assigns = []
        self.netlist = False

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    def port_bits(self, direction):
        found = []
        for port in self.ports:
            if self.directions.get(port) == direction:
                found.extend(self.bits(port))
        return found


class Reader:
    def __init__(self, text, path):
        self.tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
        self.position = 0
        self.path = path

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise ParseError(f"{self.path}: unexpected end of file")
        if expected is not None and token != expected:
            raise ParseError(f"{self.path}: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token


def identifier(token):
    if token.startswith("\\"):
        bare = token[1:]
        return bare if PLAIN.match(bare) else token
    return token


def read_range(reader):
    reader.take("[")
    msb = int(reader.take())
    reader.take(":")
    lsb = int(reader.take())
    reader.take("]")
    return msb, lsb


def read_expression(reader, module):
    token = reader.peek()
    if token == "{":
        reader.take()
        bits = []
        while True:
            bits.extend(read_expression(reader, module))
            if reader.take() == "}":
                return bits
    if token == ")":
        return []
    if "'" in token or token.isdigit():
        reader.take()
        width = int(token.split("'")[0]) if "'" in token and token[0].isdigit() else 1
        return [f"constant:{token}:{index}" for index in range(width)]
    name = identifier(reader.take())
    if reader.peek() == "[":
        reader.take()
        first = int(reader.take())
        if reader.peek() == ":":
            reader.take()
            last = int(reader.take())
            reader.take("]")
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)]
        reader.take("]")
        return [f"{name}[{first}]"]
    return module.bits(name)


def read_modules(path, modules, ports_only=False):
    with open(path) as handle:
        reader = Reader(handle.read(), path)
    while reader.peek() is not None:
        if reader.take() != "module":
            continue
        module = Module(identifier(reader.take()))
        if reader.peek() == "#":
            reader.take()
            reader.take("(")
            depth = 1
            while depth:
                token = reader.take()
                depth += {"(": 1, ")": -1}.get(token, 0)
        if reader.peek() == "(":
            reader.take()
            direction = None
            span = None
            while reader.peek() != ")":
                token = reader.take()
                if token in ("input", "output", "inout"):
                    direction = token
                    span = None
                elif token == "[":
                    reader.position -= 1
                    span = read_range(reader)
                elif token not in ("wire", "reg", "logic", ","):
                    name = identifier(token)
                    module.ports.append(name)
                    if direction:
                        module.directions[name] = direction
                    if span:
                        module.ranges[name] = span
            reader.take(")")
        reader.take(";")
        read_body(reader, module, ports_only)
        modules[module.name] = module


def read_body(reader, module, ports_only):
    while True:
        token = reader.take()
        if token == "endmodule":
            return
        if ports_only and token not in ("input", "output", "inout"):
            continue
        if token in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
            kind = token
            if reader.peek() in ("wire", "reg", "logic"):
                reader.take()
            span = read_range(reader) if reader.peek() == "[" else None
            while True:
                name = identifier(reader.take())
                if span:
                    module.ranges[name] = span
                if kind in ("input", "output", "inout"):
                    module.directions[name] = kind
                    if name not in module.ports:
                        module.ports.append(name)
                if reader.peek() == "=":
                    reader.take()
                    left = module.bits(name)
                    right = read_expression(reader, module)
                    reader.take(";")
                    if len(left) != len(right):
                        raise ParseError(f"{module.name}: {name} takes {len(right)} bits, it has {len(left)}")
                    module.assigns.extend(zip(left, right))
                    break
                if reader.take() == ";":
                    break
            continue
        if token == "assign":
            left = read_expression(reader, module)
            reader.take("=")
            right = read_expression(reader, module)
            reader.take(";")
            if len(left) != len(right):
                raise ParseError(f"{module.name}: assign of {len(right)} bits to {len(left)}")
            module.assigns.extend(zip(left, right))
            continue
        if token == ";" or not (PLAIN.match(token) or token.startswith("\\")):
            continue
        cell = identifier(token)
        if reader.peek() == "#":
            reader.take()
            reader.take("(")
            depth = 1
            while depth:
                depth += {"(": 1, ")": -1}.get(reader.take(), 0)
        name = identifier(reader.take())
        if reader.peek() != "(":
            raise ParseError(f"{reader.path}: cannot read the statement at {cell} {name}")
        reader.take("(")
        pins = {}
        while reader.peek() != ")":
            if reader.peek() == ",":
                reader.take()
                continue
            reader.take(".")
            pin = identifier(reader.take())
            reader.take("(")
            pins[pin] = read_expression(reader, module)
            reader.take(")")
        reader.take(")")
        reader.take(";")
        module.instances.append((cell, name, pins))


# CONNECTIVITY
class Level:
    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        self.instances = {}
        for cell, name, pins in module.instances:
            if name in self.instances:
                raise ParseError(f"{module.name}: two instances named {name}")
            if cell not in library:
                raise ParseError(f"{module.name}: no model for {cell} ({name})")
            master = library[cell]
            connections = {}
            for pin, nets in pins.items():
                if not nets:
                    continue
                pin_bits = master.bits(pin)
                if len(pin_bits) != len(nets):
                    raise ParseError(f"{module.name}: {name}.{pin} has {len(nets)} bits, {cell} has {len(pin_bits)}")
                direction = master.directions.get(pin)
                if direction is None:
                    raise ParseError(f"{module.name}: {cell} has no pin {pin} ({name})")
                for pin_bit, net in zip(pin_bits, nets):
                    net = self.find(net)
                    connections[pin_bit] = net
                    table = self.loads if direction == "input" else self.drivers
                    table.setdefault(net, []).append((name, pin_bit))
            self.instances[name] = (cell, connections)
        self.outputs = {}
        for bit in module.port_bits("output"):
            self.outputs.setdefault(self.find(bit), []).append(bit)
        self.inputs = {self.find(bit): bit for bit in module.port_bits("input")}

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def is_scan_flop(self, cell):
        return "SCD" in self.library[cell].directions

    def clock_root(self, net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net in self.inputs:
                return self.inputs[net]
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return f"undriven:{net}" if not drivers else f"contended:{net}"
            name, pin = drivers[0]
            cell, connections = self.instances[name]
            if (BUFFER_CELLS.match(cell) or INVERTER_CELLS.match(cell)) and "A" in connections:
                net = connections["A"]
            elif CLOCK_GATE_CELLS.match(cell) and "CLK" in connections:
                net = connections["CLK"]
            else:
                return f"{cell}:{name}"
        return f"loop:{net}"


# TRACING
class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.levels = {}
        self.memo = {}

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.modules)
        return self.levels[name]

    def next_stop(self, level, starts, chain_in, chain_out):
        stops = []
        frontier = list(starts)
        seen = set()
        while frontier:
            net, inverted = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in level.outputs.get(net, []):
                if bit.startswith(chain_out + "["):
                    stops.append(("port", bit, inverted))
            for name, pin in level.loads.get(net, []):
                cell, connections = level.instances[name]
                if pin == "SCD" and level.is_scan_flop(cell):
                    stops.append(("flop", name, inverted))
                elif self.modules[cell].netlist and pin.startswith(chain_in + "["):
                    stops.append(("block", (name, pin), inverted))
                elif BUFFER_CELLS.match(cell) and pin == "A" and "X" in connections:
                    frontier.append((connections["X"], inverted))
                elif INVERTER_CELLS.match(cell) and pin == "A" and "Y" in connections:
                    frontier.append((connections["Y"], not inverted))
        return stops

    def trace(self, module_name, start, chain_in, chain_out):
        key = (module_name, start)
        if key in self.memo:
            return self.memo[key]
        level = self.level(module_name)
        result = {"flops": 0, "own": 0, "blocks": [], "members": [], "clocks": set(), "inverted": False,
                  "end": None, "error": None}
        starts = [(level.find(start), False)]
        visited = set()
        while True:
            stops = self.next_stop(level, starts, chain_in, chain_out)
            if len(stops) != 1:
                if not stops:
                    result["error"] = f"chain stops after {result['flops']} flops (net {starts[0][0]} reaches no scan input)"
                else:
                    names = ", ".join(str(stop[1]) for stop in stops[:4])
                    result["error"] = f"chain forks after {result['flops']} flops ({names})"
                break
            kind, where, inverted = stops[0]
            result["inverted"] ^= inverted
            if kind == "port":
                result["end"] = where
                break
            if kind == "flop":
                if where in visited:
                    result["error"] = f"chain loops at {where}"
                    break
                visited.add(where)
                cell, connections = level.instances[where]
                if "SCE" not in connections or "CLK" not in connections:
                    result["error"] = f"{where} has no scan enable or no clock"
                    break
                result["flops"] += 1
                result["own"] += 1
                result["members"].append(where)
                result["clocks"].add(level.clock_root(connections["CLK"]))
                starts = [(connections[pin], pin == "Q_N") for pin in ("Q", "Q_N") if pin in connections]
                continue
            name, pin = where
            if where in visited:
                result["error"] = f"chain loops at {name}.{pin}"
                break
            visited.add(where)
            cell, connections = level.instances[name]
            inner = self.trace(cell, pin, chain_in, chain_out)
            result["blocks"].append((name, inner["flops"]))
            result["flops"] += inner["flops"]
            result["members"].extend(f"{name}/{member}" for member in inner["members"])
            result["inverted"] ^= inner["inverted"]
            for clock in inner["clocks"]:
                result["clocks"].add(level.clock_root(connections[clock]) if clock in connections else f"{name}.{clock}")
            if inner["error"]:
                result["error"] = f"in {name}: {inner['error']}"
                break
            expected_end = pin.replace(chain_in, chain_out, 1)
            if inner["end"] != expected_end:
                result["error"] = f"{name}.{pin} comes out at {name}.{inner['end']}"
            if inner["end"] not in connections:
                result["error"] = f"{name}.{inner['end']} is not connected"
                break
            starts = [(connections[inner["end"]], False)]
        self.memo[key] = result
        return result


def load(models, netlists):
    modules = {}
    for path in models:
        read_modules(path, modules, ports_only=True)
    for path in netlists:
        read_modules(path, modules)
    for module in modules.values():
        module.netlist = bool(module.instances)
    return modules


def chain_index(bit):
    match = re.match(r".*\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def command_trace(arguments):
    modules = load(arguments.models, arguments.netlists)
    if arguments.top not in modules:
        raise ParseError(f"module {arguments.top} not found")
    tracer = Tracer(modules)
    level = tracer.level(arguments.top)
    starts = [bit for bit in level.module.port_bits("input") if bit.startswith(arguments.chain_in + "[")]
    starts.sort(key=chain_index)
    if not starts:
        raise ParseError(f"{arguments.top} has no {arguments.chain_in} port")
    chains = []
    members = set()
    for start in starts:
        result = tracer.trace(arguments.top, start, arguments.chain_in, arguments.chain_out)
        chain = chain_index(start)
        members.update(result["members"])
        error = result["error"]
        if not error and result["end"] != f"{arguments.chain_out}[{chain}]":
            error = f"comes out at {result['end']}"
        if not error and result["inverted"]:
            error = "chain inverts the data"
        if not error and result["flops"] == 0:
            error = "chain holds no flop"
        if not error and len(result["clocks"]) != 1:
            error = f"chain mixes clocks {sorted(result['clocks'])}"
        chains.append({
            "chain": chain,
            "length": result["flops"],
            "own": result["own"],
            "blocks": result["blocks"],
            "clocks": sorted(result["clocks"]),
            "error": error,
        })

    # FLOPS OUTSIDE CHAINS
    stitched = len(members)
    total = count_scan_flops(tracer, arguments.top)
    spare_flops = count_scan_flops(tracer, arguments.top, spares=True)
    shared = sum(chain["length"] for chain in chains) - stitched
    with open(arguments.output, "w") as handle:
        json.dump({"top": arguments.top, "chains": chains, "scan_flops": total, "stitched": stitched,
                   "shared": shared, "spare_flops": spare_flops}, handle, indent=1)
    for chain in chains:
        blocks = ", ".join(f"{length} in {name}" for name, length in chain["blocks"])
        parts = f" ({chain['own']} own, {blocks})" if chain["blocks"] else ""
        print(f"{arguments.top} chain {chain['chain']:2d}: {chain['length']} flops{parts}, clock {','.join(chain['clocks'])}: {chain['error'] or 'ok'}")
    print(f"{arguments.top}: {stitched} of {total} scan flops on chains, {shared} on two chains, "
          f"{spare_flops} spare flops off the chains")
    return 0


# Spare flops stay off the chains until a metal-only change puts one into service.
def count_scan_flops(tracer, name, spares=False):
    level = tracer.level(name)
    total = 0
    for instance, (cell, _) in level.instances.items():
        if tracer.modules[cell].netlist:
            total += count_scan_flops(tracer, cell, spares)
        elif level.is_scan_flop(cell) and instance.startswith("spare_") == spares:
            total += 1
    return total


# SHIFT RESULT
def read_log(path):
    inputs = {}
    outputs = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 3 or fields[0] != "shift" or len(fields[1]) != len(fields[2]):
                raise ParseError(f"{path}: cannot read {line.strip()!r}")
            count = len(fields[1])
            for chain in range(count):
                inputs.setdefault(chain, []).append(fields[1][count - 1 - chain])
                outputs.setdefault(chain, []).append(fields[2][count - 1 - chain].lower())
    if not inputs:
        raise ParseError(f"{path}: no shift cycles")
    return inputs, outputs


def delays(inputs, outputs, window):
    found = []
    for delay in range(0, len(outputs) - window + 1):
        if all(outputs[cycle] == inputs[cycle - delay] for cycle in range(delay, len(outputs))):
            found.append(delay)
    return found


def command_check(arguments):
    with open(arguments.trace) as handle:
        trace = json.load(handle)
    chains = {chain["chain"]: chain for chain in trace["chains"]}
    inputs, outputs = read_log(arguments.log)
    if sorted(inputs) != sorted(chains):
        raise ParseError(f"{arguments.log}: {len(inputs)} chains shifted, {len(chains)} traced")
    cycles = len(outputs[0])
    other = None
    if arguments.other:
        other_inputs, other = read_log(arguments.other)
        if other_inputs != inputs or len(other[0]) != cycles:
            raise ParseError(f"{arguments.other}: a different stimulus from {arguments.log}")

    failures = 0
    start_differences = 0
    for chain in sorted(chains):
        traced = chains[chain]
        length = traced["length"]
        full = min(length, cycles)
        found = delays(inputs[chain], outputs[chain], arguments.window)
        unknown = [cycle for cycle in range(full, cycles) if outputs[chain][cycle] not in "01"]
        if other:
            unknown += [cycle for cycle in range(full, cycles) if outputs[chain][cycle] != other[chain][cycle]]
            start_differences += sum(outputs[chain][cycle] != other[chain][cycle] for cycle in range(full))
        problems = []
        if traced["error"]:
            problems.append(f"trace: {traced['error']}")
        if len(found) != 1:
            text = f"scan_out does not reproduce scan_in[{chain}]" if not found else f"delay ambiguous {found[:4]}"
            for source in sorted(inputs):
                foreign = delays(inputs[source], outputs[chain], arguments.window) if source != chain else []
                if foreign:
                    text += f", it carries scan_in[{source}] {foreign[0]} cycles late"
                    break
            problems.append(text)
        elif found[0] != length:
            problems.append(f"measured {found[0]} cycles, traced {length} flops")
        if unknown:
            problems.append(f"unknown on scan_out from cycle {min(unknown)}")
        if length == 0:
            problems.append("no flop on the chain")
        measured = str(found[0]) if len(found) == 1 else "-"
        result = "pass" if not problems else "FAIL " + "; ".join(problems)
        failures += bool(problems)
        clock = ",".join(traced["clocks"]) or "-"
        print(f"{arguments.label:<9} chain {chain:2d}  {clock:<4}  length {length:5d}  measured {measured:>5}  {result}")

    # LEVEL
    if trace["stitched"] != trace["scan_flops"]:
        failures += 1
        print(f"{arguments.label:<9} FAIL {trace['scan_flops'] - trace['stitched']} of {trace['scan_flops']} scan flops sit on no chain")
    if trace["shared"]:
        failures += 1
        print(f"{arguments.label:<9} FAIL {trace['shared']} scan flops sit on two chains")
    if other and start_differences == 0:
        failures += 1
        print(f"{arguments.label:<9} FAIL both seeds gave the same output before the chains filled, so the random start did not take")
    verdict = "pass" if not failures else "FAIL"
    print(f"{arguments.label:<9} {verdict}: {len(chains)} chains, {cycles} shift cycles, {failures} failures")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--chain-in", default="scan_in")
    trace.add_argument("--chain-out", default="scan_out")
    trace.add_argument("--models", nargs="+", required=True)
    trace.add_argument("--netlists", nargs="+", required=True)
    trace.add_argument("--output", required=True)
    check = commands.add_parser("check")
    check.add_argument("--trace", required=True)
    check.add_argument("--log", required=True)
    check.add_argument("--other")
    check.add_argument("--label", required=True)
    check.add_argument("--window", type=int, default=256)
    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return command_trace(arguments)
        return command_check(arguments)
    except (ParseError, OSError, KeyError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
