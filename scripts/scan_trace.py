#!/usr/bin/env python3
# ============================================================================
# scan_trace.py
# Scan chain order, enables and clocks traced in a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

RING_CHAIN  = 16
SCAN_PORTS  = 17

BUFFER      = re.compile(r"^(BUFx|HB\d|CKBUF)")
INVERTER    = re.compile(r"^(INVx|CKINV)")
SCAN_FLOP   = re.compile(r"^SDF[HL]x")
CLOCK_GATE  = re.compile(r"^ICGx")
SEQUENTIAL  = re.compile(r"^(SDF|DFF|DHL|DLL|ICG)")
NO_FUNCTION = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")

TOKEN = re.compile(r"""
    (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{},.;:=])
""", re.VERBOSE)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Cell pin directions
# ----------------------------------------------------------------------------

def read_directions(model_files):
    """Output pins of every cell, keyed by the cell name without its suffix."""
    outputs = {}
    module  = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
    for path in model_files:
        text = Path(path).read_text()
        starts = [(match.start(), match.group(1)) for match in module.finditer(text)]
        for index, (start, name) in enumerate(starts):
            end  = starts[index + 1][0] if index + 1 < len(starts) else len(text)
            body = text[start:end]
            body = body[:body.find("endmodule")] if "endmodule" in body else body
            pins = set()
            for declaration in re.finditer(r"\boutput\b(.*?)(?=\b(?:input|inout|output)\b|[;)])",
                                           body, re.DOTALL):
                words = re.sub(r"\[[^\]]*\]", " ", declaration.group(1))
                for word in re.split(r"[\s,]+", words):
                    if word and word not in ("logic", "wire", "reg", "signed"):
                        pins.add(word)
            outputs[CELL_SUFFIX.sub("", name)] = pins
    return outputs


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

def net_name(token):
    if token.startswith("\\"):
        body = token[1:]
        return body if SIMPLE_NAME.match(body) else token
    return token


def is_constant(net):
    return net[0].isdigit() or net[0] == "'"


def tokens_of(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.DOTALL)
    for match in TOKEN.finditer(text):
        yield match.group(0)


def parse_expression(tokens, position):
    """One connection: a net, a bit of a bus, a constant or a concatenation."""
    token = tokens[position]
    if token == "{":
        nets = []
        position += 1
        while tokens[position] != "}":
            if tokens[position] == ",":
                position += 1
                continue
            part, position = parse_expression(tokens, position)
            nets.extend(part)
        return nets, position + 1
    if is_constant(token):
        return [token], position + 1
    name = net_name(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        close = tokens.index("]", position)
        name += "[" + "".join(tokens[position + 1:close]) + "]"
        position = close + 1
    return [name], position


class Netlist:
    def __init__(self, path, top):
        self.ports     = {}
        self.port_list = []
        self.instances = {}
        self.assigns   = []
        tokens = list(tokens_of(Path(path).read_text()))
        modules = [tokens[index + 1] for index, token in enumerate(tokens) if token == "module"]
        if top not in modules:
            raise NetlistError(f"module {top} not found in {path}")
        if len(modules) != 1:
            raise NetlistError(f"netlist is not flat: modules {' '.join(modules)}")
        start = tokens.index("module")
        self.parse_body(tokens, tokens.index(";", start) + 1)

    def parse_body(self, tokens, position):
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                self.declare_ports(keyword, statement[1:])
            elif keyword in ("wire", "supply0", "supply1", "tri"):
                continue
            elif keyword == "assign":
                equal = statement.index("=")
                left, _ = parse_expression(statement, 1)
                right, _ = parse_expression(statement, equal + 1)
                if len(left) != len(right):
                    raise NetlistError(f"assign of unequal width: {' '.join(statement)}")
                self.assigns.extend(zip(left, right))
            else:
                self.add_instance(statement)

    def declare_ports(self, direction, words):
        width = None
        index = 0
        while index < len(words):
            word = words[index]
            if word == "[":
                close = words.index("]", index)
                msb, lsb = int(words[index + 1]), int(words[index + 3])
                width = (msb, lsb)
                index = close + 1
                continue
            if word not in (",", "wire", "logic"):
                name = net_name(word)
                self.port_list.append((direction, name, width))
                if width is None:
                    self.ports[name] = direction
                else:
                    low, high = min(width), max(width)
                    for bit in range(low, high + 1):
                        self.ports[f"{name}[{bit}]"] = direction
            index += 1

    def add_instance(self, statement):
        cell = statement[0]
        name = net_name(statement[1]).lstrip("\\")
        pins = {}
        position = 3
        while position < len(statement) - 1:
            if statement[position] == ".":
                pin = statement[position + 1]
                if statement[position + 3] == ")":
                    nets, position = [], position + 4
                else:
                    nets, position = parse_expression(statement, position + 3)
                    position += 1
                pins[pin] = nets
            else:
                position += 1
        self.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, netlist, outputs):
        self.netlist = netlist
        self.outputs = outputs
        self.drivers = {}
        missing = set()
        for name, (cell, pins) in netlist.instances.items():
            base = CELL_SUFFIX.sub("", cell)
            if base not in outputs:
                if NO_FUNCTION.match(cell):
                    continue
                missing.add(cell)
                continue
            for pin, nets in pins.items():
                if pin not in outputs[base]:
                    continue
                for net in nets:
                    if not is_constant(net):
                        self.add_driver(net, ("cell", name, pin))
        if missing:
            raise NetlistError(f"no model for cells {' '.join(sorted(missing))}")
        for port, direction in netlist.ports.items():
            if direction == "input":
                self.add_driver(port, ("port", port, None))
        for left, right in netlist.assigns:
            if not is_constant(right):
                self.add_driver(left, ("assign", right, None))

    def add_driver(self, net, driver):
        if net in self.drivers:
            raise NetlistError(f"net {net} has several drivers")
        self.drivers[net] = driver

    def cell(self, name):
        return self.netlist.instances[name][0]

    def pin_net(self, name, pin):
        nets = self.netlist.instances[name][1].get(pin, [])
        return nets[0] if len(nets) == 1 else None

    def trace(self, net, through_gates=False):
        """Walks back from a net through buffers and inverters, and with
        through_gates also through clock gates from GCLK to CLK. Returns
        (kind, name, pin, inversions) of the source."""
        inversions = 0
        for _ in range(10000):
            if net is None:
                return ("open", None, None, inversions)
            if is_constant(net):
                return ("constant", net, None, inversions)
            driver = self.drivers.get(net)
            if driver is None:
                return ("undriven", net, None, inversions)
            kind, name, pin = driver
            if kind == "port":
                return ("port", name, None, inversions)
            if kind == "assign":
                net = name
                continue
            cell = self.cell(name)
            if BUFFER.match(cell):
                net = self.pin_net(name, "A")
            elif INVERTER.match(cell):
                inversions += 1
                net = self.pin_net(name, "A")
            elif through_gates and CLOCK_GATE.match(cell):
                net = self.pin_net(name, "CLK")
            else:
                return ("cell", name, pin, inversions)
        raise NetlistError(f"buffer loop behind net {net}")


# ----------------------------------------------------------------------------
# Shift cone
# ----------------------------------------------------------------------------

def shift_cone(design, scan_outputs):
    """Cells that can reach the given scan outputs through scan inputs, scan
    enables and clock pins, and the assigns on the way."""
    netlist = design.netlist
    keep    = set()
    assigns = []
    seen    = set()
    nets    = list(scan_outputs)

    while nets:
        net = nets.pop()
        if is_constant(net) or net in seen:
            continue
        seen.add(net)
        driver = design.drivers.get(net)
        if driver is None or driver[0] == "port":
            continue
        kind, name, _ = driver
        if kind == "assign":
            assigns.append((net, name))
            nets.append(name)
            continue
        if name in keep:
            continue
        keep.add(name)
        cell, pins = netlist.instances[name]
        if CLOCK_GATE.match(cell):
            inputs = ("SE", "CLK")
        elif SEQUENTIAL.match(cell):
            inputs = ("SI", "SE", "CLK")
        else:
            outputs = design.outputs[CELL_SUFFIX.sub("", cell)]
            inputs  = [pin for pin in pins if pin not in outputs]
        for pin in inputs:
            nets.extend(pins.get(pin, []))
    return keep, assigns


def shift_open(cell, pin):
    """D of every flop and ENA of every clock gate stay open in the shift
    simulation, so they read X there."""
    if CLOCK_GATE.match(cell):
        return pin == "ENA"
    return SEQUENTIAL.match(cell) is not None and pin == "D"


def write_netlist(design, path, top, keep, assigns, open_pin=lambda cell, pin: False):
    """Writes the kept cells as a flat module. An instance that shares its
    name with a net, which OpenROAD allows and Icarus does not, is renamed."""
    netlist = design.netlist

    def reference(net):
        if is_constant(net) or net in netlist.ports or SIMPLE_NAME.match(net):
            return net
        return "\\" + net.lstrip("\\") + " "

    def connection(nets):
        if len(nets) == 1:
            return reference(nets[0])
        return "{" + ", ".join(reference(net) for net in nets) + "}"

    wires = set()
    lines = []
    for name in sorted(keep):
        cell, pins = netlist.instances[name]
        connections = []
        for pin, connected in sorted(pins.items()):
            if open_pin(cell, pin) or not connected:
                continue
            connections.append(f".{pin}({connection(connected)})")
            wires.update(net for net in connected if not is_constant(net) and net not in netlist.ports)
        lines.append((cell, name, ", ".join(connections)))
    for left, right in assigns:
        wires.update(net for net in (left, right) if not is_constant(net) and net not in netlist.ports)

    with open(path, "w") as file:
        names = []
        for _, name, _ in netlist.port_list:
            if name not in names:
                names.append(name)
        file.write(f"module {top} ({', '.join(names)});\n")
        for direction, name, width in netlist.port_list:
            bits = f" [{width[0]}:{width[1]}]" if width else ""
            file.write(f" {direction}{bits} {name};\n")
        for net in sorted(wires):
            file.write(f" wire {reference(net)};\n")
        for cell, name, connections in lines:
            instance = name + "_instance" if name in wires else name
            file.write(f" {cell} {reference(instance)} ({connections});\n")
        for left, right in assigns:
            file.write(f" assign {reference(left)} = {reference(right)};\n")
        file.write("endmodule\n")
    return len(keep)


# ----------------------------------------------------------------------------
# Chain file
# ----------------------------------------------------------------------------

def read_chains(path):
    chains = []
    header = re.compile(r"^chain (\d+) (scan_in\[(\d+)\]) (scan_out\[(\d+)\]) (\d+)$")
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        match = header.match(line)
        if match:
            chains.append({"index": int(match.group(1)), "scan_in": match.group(2),
                           "scan_out": match.group(4), "length": int(match.group(6)),
                           "flops": []})
            continue
        if line.startswith("  ") and chains and line.strip():
            chains[-1]["flops"].append(line.strip().replace("\\", ""))
            continue
        raise NetlistError(f"{path}:{number}: unreadable line: {line}")
    for chain in chains:
        if len(chain["flops"]) != chain["length"]:
            raise NetlistError(f"chain {chain['index']} lists {len(chain['flops'])} "
                               f"flops but gives length {chain['length']}")
    indexes = sorted(chain["index"] for chain in chains)
    if indexes != list(range(SCAN_PORTS)):
        raise NetlistError(f"chain file holds chains {indexes}, not 0 to {SCAN_PORTS - 1}")
    return sorted(chains, key=lambda chain: chain["index"])


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def trace_chain(design, chain):
    """Chain order from scan_out back to scan_in, and its inversions."""
    order      = []
    inversions = 0
    seen       = set()
    net = chain["scan_out"]
    if design.netlist.ports.get(net) != "output":
        return None, 0, f"port {net} is not an output of the netlist"
    while True:
        kind, name, pin, count = design.trace(net)
        inversions += count
        if kind == "port":
            if name != chain["scan_in"]:
                return None, inversions, f"reaches port {name} instead of {chain['scan_in']}"
            break
        if kind != "cell" or not SCAN_FLOP.match(design.cell(name)) or pin != "QN":
            where = f"{name}/{pin}" if kind == "cell" else name
            return None, inversions, f"after {len(order)} flops from scan_out meets " \
                                     f"{kind} {where} ({design.cell(name) if kind == 'cell' else '-'})"
        if name in seen:
            return None, inversions, f"loops at {name}"
        seen.add(name)
        order.append(name)
        inversions += 1
        net = design.pin_net(name, "SI")
    order.reverse()
    return order, inversions, None


def check(args):
    failures = []

    def fail(text):
        failures.append(text)
        print(f"FAIL {text}")

    outputs = read_directions(args.models)
    netlist = Netlist(args.netlist, args.top)
    design  = Design(netlist, outputs)
    chains  = read_chains(args.chains)

    flops = {name for name, (cell, _) in netlist.instances.items() if SEQUENTIAL.match(cell)
             and not CLOCK_GATE.match(cell)}
    gates = {name for name, (cell, _) in netlist.instances.items() if CLOCK_GATE.match(cell)}
    other = sorted(name for name in flops if not SCAN_FLOP.match(netlist.instances[name][0]))
    for name in other[:10]:
        fail(f"{name} is a {netlist.instances[name][0]}, not a scan flop")
    print(f"netlist: {len(netlist.instances)} cells, {len(flops)} flops, {len(gates)} clock gates")

    # Order against the chain file
    expected_inversion = []
    on_chain = {}
    for chain in chains:
        index = chain["index"]
        for name in chain["flops"]:
            on_chain.setdefault(name, []).append(index)
        order, inversions, problem = trace_chain(design, chain)
        expected_inversion.append(inversions % 2 if order is not None else chain["length"] % 2)
        if problem:
            fail(f"chain {index}: netlist trace {problem}")
            continue
        mismatch = next((position for position, (traced, listed)
                         in enumerate(zip(order, chain["flops"])) if traced != listed), None)
        if mismatch is not None:
            fail(f"chain {index}: flop {mismatch} is {order[mismatch]} in the netlist "
                 f"but {chain['flops'][mismatch]} in the chain file")
        elif len(order) != chain["length"]:
            fail(f"chain {index}: {len(order)} flops in the netlist, "
                 f"{chain['length']} in the chain file")
        print(f"chain {index:2d}  {chain['scan_in']:<13} {chain['scan_out']:<14} "
              f"length {len(order):5d}  inversions {inversions:5d}  "
              f"{'inverting' if inversions % 2 else 'true'}")

    # Core chains equal within one flop
    core_lengths = [chain["length"] for chain in chains if chain["index"] != RING_CHAIN]
    if max(core_lengths) - min(core_lengths) > 1:
        fail(f"clk_core chains differ by more than one flop: {min(core_lengths)} to {max(core_lengths)}")

    # Every flop on one chain
    unknown = sorted(name for name in on_chain if name not in netlist.instances)
    for name in unknown[:10]:
        fail(f"chain file flop {name} is not in the netlist")
    twice = sorted(name for name, indexes in on_chain.items() if len(indexes) > 1)
    for name in twice[:10]:
        fail(f"{name} is on chains {on_chain[name]}")
    unchained = sorted(flops - set(on_chain))
    for name in unchained[:10]:
        fail(f"{name} is on no chain")
    if len(unknown) + len(twice) + len(unchained) > 30:
        fail(f"{len(unknown)} unknown, {len(twice)} repeated and {len(unchained)} unchained flops in all")

    # Shift enables
    wrong_enable = []
    for name in sorted(flops | gates):
        kind, source, _, inversions = design.trace(design.pin_net(name, "SE"))
        if kind != "port" or source != "scan_en" or inversions % 2:
            wrong_enable.append(f"{name}/SE comes from {kind} {source}"
                                f"{' inverted' if inversions % 2 else ''}")
    for text in wrong_enable[:10]:
        fail(text)
    if len(wrong_enable) > 10:
        fail(f"{len(wrong_enable)} SE pins in all do not follow scan_en")
    print(f"scan_en: reaches SE of {len(flops) + len(gates) - len(wrong_enable)} of "
          f"{len(flops) + len(gates)} flops and clock gates through buffers")

    # Clock domains
    domain_of = {}
    wrong_clock = []
    for name in sorted(flops):
        kind, source, _, inversions = design.trace(design.pin_net(name, "CLK"), through_gates=True)
        if kind != "port" or source not in ("clk_core", "clk_ring") or inversions % 2:
            wrong_clock.append(f"{name}/CLK comes from {kind} {source}"
                               f"{' inverted' if inversions % 2 else ''}")
            continue
        domain_of[name] = source
    for text in wrong_clock[:10]:
        fail(text)
    crossed = []
    for chain in chains:
        wanted = "clk_ring" if chain["index"] == RING_CHAIN else "clk_core"
        crossed += [f"chain {chain['index']}: {name} is clocked by {domain_of[name]}"
                    for name in chain["flops"] if domain_of.get(name, wanted) != wanted]
    for text in crossed[:10]:
        fail(text)
    core = sum(1 for source in domain_of.values() if source == "clk_core")
    print(f"clocks: {core} flops on clk_core, {len(domain_of) - core} on clk_ring")

    # Shift cone and chain data of each simulation group
    if args.sim_dir:
        for group, text in enumerate(args.groups):
            first, _, last = text.partition("-")
            members = range(int(first), int(last or first) + 1)
            outputs = [chains[index]["scan_out"] for index in members]
            keep, assigns = shift_cone(design, outputs)
            kept = write_netlist(design, f"{args.sim_dir}/group_{group}.v", args.top, keep, assigns, shift_open)
            with open(f"{args.sim_dir}/group_{group}.mem", "w") as file:
                for chain in chains:
                    file.write(f"{chain['length'] if chain['index'] in members else 0:x}\n")
                for inversion in expected_inversion:
                    file.write(f"{inversion:x}\n")
            print(f"group {group}: chains {text}, shift cone of {kept} cells")

    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--top", default="icicle_hrr")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--sim-dir")
    parser.add_argument("--groups", nargs="+", default=["0-16"])
    args = parser.parse_args()

    for path in [args.netlist, args.chains] + args.models:
        if not Path(path).is_file():
            print(f"FAIL scan trace: {path} is missing")
            return 1
    try:
        failures = check(args)
    except (NetlistError, ValueError, IndexError) as error:
        print(f"FAIL scan trace: {error}")
        return 1
    if failures:
        print(f"FAIL scan trace: {len(failures)} faults, first: {failures[0]}")
        return 1
    print("PASS scan trace: chain order, scan enables and clock domains match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
