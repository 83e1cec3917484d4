#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : scan chain tracer and chain breaker for netlists
# ============================================================================

import argparse
import os
import re
import sys
from collections import defaultdict

BUFFER_CELLS = re.compile(r"__(clk)?buf_\d+$|__bufbuf_\d+$|__dlygate\w+$|__dlymetal\w+$|__clkdlybuf\w+$")
INVERTER_CELLS = re.compile(r"__(clk)?inv_\d+$|__bufinv_\d+$|__clkinvlp_\d+$")
CLOCK_GATE_CELLS = re.compile(r"__s?dlclkp_\d+$")
CLOCK_MUX_CELLS = re.compile(r"__mux2i?_\d+$")
GATE_CELLS = re.compile(r"__and2_\d+$")

GATE_PREFIX = "scan_out_gate_"
SPARE_PREFIX = "spare_"
SPARE_MEMBER = re.compile(r"%s(g\d+)_" % SPARE_PREFIX)
TIE_CELLS = re.compile(r"__conb_\d+$")
SHOWN_ERRORS = 12


class NetlistError(Exception):
    pass


# ============================================================================
# Cell models
# ============================================================================

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = set()
        self.outputs = set()
        self.flop = False
        self.latch = False

    @property
    def scan_flop(self):
        return self.flop and {"SCD", "SCE"} <= self.inputs


def read_cells(paths):
    """Pin directions and storage kind of every cell model in the files."""
    cells = {}
    module = re.compile(r"^\s*module\s+(\S+)\s*\((.*?)^\s*endmodule", re.M | re.S)
    port = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+|reg\s+)?([A-Za-z_]\w*)\s*;", re.M)
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for found in module.finditer(text):
            cell = cells.setdefault(found.group(1), Cell(found.group(1)))
            body = found.group(2)
            for kind, name in port.findall(body):
                (cell.outputs if kind == "output" else cell.inputs).add(name)
            if "udp_dff" in body and not CLOCK_GATE_CELLS.search(cell.name):
                cell.flop = True
            elif "udp_dlatch" in body and not CLOCK_GATE_CELLS.search(cell.name):
                cell.latch = True
    if not cells:
        raise NetlistError("no cell models found in %s" % " ".join(paths))
    return cells


# ============================================================================
# Netlist reader
# ============================================================================

TOKEN = re.compile(r"""\s*(?:
     (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
    |(?P<escaped>\\\S+)
    |(?P<number>\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+|\d+)
    |(?P<name>[A-Za-z_][A-Za-z0-9_$]*)
    |(?P<symbol>[()\[\]{},;.:=#])
    )""", re.X | re.S)


class Tokens:
    def __init__(self, text):
        self.text = text
        self.position = 0
        self.peeked = None
        self.advance()

    def advance(self):
        while True:
            found = TOKEN.match(self.text, self.position)
            if found is None or found.end() == self.position:
                rest = self.text[self.position:].strip()
                if rest:
                    raise self.error("unreadable text %r" % rest[:40])
                self.peeked = ("end", "", len(self.text), len(self.text))
                return
            self.position = found.end()
            kind = found.lastgroup
            if kind != "comment":
                self.peeked = (kind, found.group(kind), found.start(kind), found.end(kind))
                return

    def peek(self):
        return self.peeked

    def take(self, text=None):
        token = self.peeked
        if text is not None and token[1] != text:
            raise self.error("expected '%s', found '%s'" % (text, token[1]), token[2])
        self.advance()
        return token

    def error(self, message, offset=None):
        offset = self.peeked[2] if offset is None else offset
        line = self.text.count("\n", 0, offset) + 1
        return NetlistError("netlist line %d: %s" % (line, message))


class Instance:
    __slots__ = ("name", "cell", "pins", "spans")

    def __init__(self, name, cell):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.top = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}
        self.parse(Tokens(self.text))

    # Statements of a flat module
    def parse(self, tokens):
        while tokens.peek()[0] != "end":
            word = tokens.take()[1]
            if word != "module":
                raise tokens.error("expected 'module', found '%s'" % word)
            if self.top is not None:
                raise tokens.error("more than one module: the netlist must be flat")
            self.top = self.identifier(tokens)
            tokens.take("(")
            while tokens.peek()[1] != ")":
                self.identifier(tokens)
                if tokens.peek()[1] == ",":
                    tokens.take()
            tokens.take(")")
            tokens.take(";")
            while True:
                word = tokens.peek()[1]
                if word == "endmodule":
                    tokens.take()
                    break
                if word in ("input", "output", "inout", "wire"):
                    self.declaration(tokens)
                elif word == "assign":
                    self.assignment(tokens)
                elif tokens.peek()[0] in ("name", "escaped"):
                    self.instance(tokens)
                else:
                    raise tokens.error("unexpected '%s'" % word)
        if self.top is None:
            raise NetlistError("no module in the netlist")

    def identifier(self, tokens):
        kind, text, start, _ = tokens.take()
        if kind == "name":
            return text
        if kind == "escaped":
            return text[1:]
        raise tokens.error("expected a name, found '%s'" % text, start)

    def range(self, tokens):
        tokens.take("[")
        high = int(tokens.take()[1])
        low = high
        if tokens.peek()[1] == ":":
            tokens.take()
            low = int(tokens.take()[1])
        tokens.take("]")
        return high, low

    def declaration(self, tokens):
        kind = tokens.take()[1]
        if kind != "wire" and tokens.peek()[1] == "wire":
            tokens.take()
        bits = None
        if tokens.peek()[1] == "[":
            bits = self.range(tokens)
        while True:
            name = self.identifier(tokens)
            if bits is not None:
                self.widths[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            if tokens.peek()[1] != ",":
                break
            tokens.take()
        tokens.take(";")

    def expression(self, tokens):
        """Bits of a connection, most significant first."""
        kind, text, start, _ = tokens.peek()
        if text == "{":
            tokens.take()
            bits = []
            while True:
                bits.extend(self.expression(tokens))
                if tokens.peek()[1] != ",":
                    break
                tokens.take()
            tokens.take("}")
            return bits
        if kind == "number":
            tokens.take()
            match = re.match(r"(\d*)'[sS]?([bBoOdDhH])\s*(\S+)", text)
            if not match:
                return ["'const"]
            return ["'const"] * int(match.group(1) or 32)
        name = self.identifier(tokens)
        if tokens.peek()[1] == "[":
            high, low = self.range(tokens)
        elif name in self.widths:
            high, low = self.widths[name]
        else:
            return [name]
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]

    def assignment(self, tokens):
        tokens.take("assign")
        left = self.expression(tokens)
        tokens.take("=")
        right = self.expression(tokens)
        tokens.take(";")
        if len(left) != len(right):
            raise tokens.error("assignment of %d bits to %d" % (len(right), len(left)))
        for target, source in zip(left, right):
            self.join(target, source)

    def instance(self, tokens):
        cell = self.identifier(tokens)
        if tokens.peek()[1] == "#":
            tokens.take()
            tokens.take("(")
            depth = 1
            while depth:
                text = tokens.take()[1]
                depth += {"(": 1, ")": -1}.get(text, 0)
        name = self.identifier(tokens)
        instance = Instance(name, cell)
        tokens.take("(")
        while tokens.peek()[1] != ")":
            if tokens.peek()[1] != ".":
                raise tokens.error("instance %s: connections must be named" % name)
            tokens.take(".")
            pin = self.identifier(tokens)
            tokens.take("(")
            start = tokens.peek()[2]
            if tokens.peek()[1] == ")":
                bits = []
            else:
                bits = self.expression(tokens)
            end = tokens.peek()[2]
            tokens.take(")")
            instance.pins[pin] = bits
            if pin == "SCD":
                instance.spans[pin] = (start, end)
            if tokens.peek()[1] == ",":
                tokens.take()
        tokens.take(")")
        tokens.take(";")
        if name in self.instances:
            raise tokens.error("instance %s given twice" % name)
        self.instances[name] = instance

    # Nets joined by assignments
    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.aliases[max(first, second)] = min(first, second)

    def net(self, bit):
        while bit in self.aliases:
            bit = self.aliases[bit]
        return bit

    def port_bits(self, name):
        if name not in self.ports:
            raise NetlistError("netlist has no port %s" % name)
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        return ["%s[%d]" % (name, index) for index in range(min(high, low), max(high, low) + 1)]


# ============================================================================
# Connectivity
# ============================================================================

class Design:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.drivers = defaultdict(list)
        self.sinks = defaultdict(list)
        self.opaque = defaultdict(int)

        for name, kind in netlist.ports.items():
            for bit in netlist.port_bits(name):
                if kind == "input":
                    self.drivers[netlist.net(bit)].append(("port", bit))
                elif kind == "output":
                    self.sinks[netlist.net(bit)].append(("port", bit))

        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                self.opaque[instance.cell] += 1
                continue
            for pin, bits in instance.pins.items():
                if len(bits) != 1:
                    continue
                net = netlist.net(bits[0])
                if pin in cell.outputs:
                    self.drivers[net].append((instance, pin))
                elif pin in cell.inputs:
                    self.sinks[net].append((instance, pin))

    def cell(self, instance):
        return self.cells.get(instance.cell)

    def pin_net(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1 or bits[0] == "'const":
            return None
        return self.netlist.net(bits[0])

    def driver(self, net):
        drivers = self.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        return drivers[0]

    def source(self, net, through_inverters=False):
        """Port or cell reached by going back through buffers: (name, inverted)."""
        inverted = False
        for _ in range(256):
            driver = self.driver(net)
            if driver is None:
                return "undriven net %s" % net, inverted
            owner, pin = driver
            if owner == "port":
                return pin, inverted
            if BUFFER_CELLS.search(owner.cell):
                net = self.pin_net(owner, "A")
            elif through_inverters and INVERTER_CELLS.search(owner.cell):
                net = self.pin_net(owner, "A")
                inverted = not inverted
            else:
                return "cell %s (%s)" % (owner.name, owner.cell), inverted
        return "buffer loop at %s" % net, inverted

    def clock(self, net):
        """Functional clock port of a clock net, and whether it arrives inverted."""
        inverted = False
        for _ in range(256):
            driver = self.driver(net)
            if driver is None:
                return None, inverted
            owner, pin = driver
            if owner == "port":
                return pin, inverted
            if BUFFER_CELLS.search(owner.cell):
                net = self.pin_net(owner, "A")
            elif INVERTER_CELLS.search(owner.cell):
                net = self.pin_net(owner, "A")
                inverted = not inverted
            elif CLOCK_GATE_CELLS.search(owner.cell):
                net = self.pin_net(owner, "CLK")
            elif CLOCK_MUX_CELLS.search(owner.cell):
                net = self.pin_net(owner, "A0")
                inverted ^= "mux2i" in owner.cell
            else:
                return None, inverted
        return None, inverted


# ============================================================================
# Synchronizers
# ============================================================================

def first_stage_pattern(rtl_dir):
    """Names of synchronizer first stages, from the wrappers' instances."""
    resets, syncs = set(), set()
    instance = re.compile(r"\b(reset_sync|sync_bit)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?([A-Za-z_]\w*)\s*\(")
    for name in sorted(os.listdir(rtl_dir)):
        if not name.endswith((".sv", ".v")):
            continue
        with open(os.path.join(rtl_dir, name)) as handle:
            text = re.sub(r"//[^\n]*", "", handle.read())
        for module, label in instance.findall(text):
            (resets if module == "reset_sync" else syncs).add(label)
    if not resets or not syncs:
        raise NetlistError("no reset_sync or sync_bit instances found under %s" % rtl_dir)
    parts = [r"(?:%s)(?:\[\d+\])*\.stage1" % "|".join(sorted(resets)),
             r"(?:%s)(?:\[\d+\])*\.stage\[0\]" % "|".join(sorted(syncs))]
    return re.compile(r"(?:^|\.)(?:%s)(?:\$|$)" % "|".join(parts))


# ============================================================================
# Chains
# ============================================================================

class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.edges = []
        self.domains = []
        self.inverted = False

    @property
    def domain(self):
        found = sorted(set(self.domains))
        return "+".join(found) if found else "-"


def next_edge(after, kind):
    """First rising (whole) or falling (half) edge strictly after a time."""
    offset = 0.0 if kind == "rise" else -0.5
    return (after - offset) // 1 + 1 + offset


def chain_latency(edges):
    """Cycles from scan_in to scan_out, in scan clock periods.

    A bit is driven a quarter period after rising edge -1 and each flop takes
    it at its next own edge, so a falling-edge flop behind a rising one, or a
    rising one behind a falling one, takes it half a period later. The bit is
    sampled on scan_out an eighth of a period before a rising edge.
    """
    time = -0.75
    for kind in edges:
        time = next_edge(time, kind)
    return int((time + 0.125) // 1) + 1


def links(design, net, inverted, seen):
    """Scan data pins, scan-out gates and output ports fed from a net."""
    found = []
    for owner, pin in design.sinks.get(net, []):
        if owner == "port":
            if pin.startswith("scan_out["):
                found.append(("port", pin, inverted))
            continue
        cell = design.cell(owner)
        if cell.scan_flop and pin == "SCD":
            found.append(("flop", owner, inverted))
        elif pin == "A" and owner.name.startswith(GATE_PREFIX) and GATE_CELLS.search(owner.cell):
            found.append(("gate", owner, inverted))
        elif pin == "A" and (BUFFER_CELLS.search(owner.cell) or INVERTER_CELLS.search(owner.cell)):
            if owner.name in seen:
                continue
            seen.add(owner.name)
            output = "X" if BUFFER_CELLS.search(owner.cell) else "Y"
            following = design.pin_net(owner, output)
            if following is not None:
                found.extend(links(design, following, inverted ^ (output == "Y"), seen))
    return found


def trace(design, first_stage, errors):
    netlist = design.netlist
    chain_inputs = netlist.port_bits("scan_in")
    clocks = {}
    enables = {}
    chains = []
    owner = {}

    for index, port in enumerate(chain_inputs):
        chain = Chain(index)
        chains.append(chain)
        net = netlist.net(port)
        inverted = False
        misled = []
        while True:
            found = links(design, net, inverted, set())
            last = chain.flops[-1].name if chain.flops else port
            if not found:
                errors.append("chain %d breaks after %s (position %d): net %s reaches no scan data pin "
                              "and no scan-out gate" % (index, last, len(chain.flops), net))
                break
            if len(found) > 1:
                names = ", ".join(item[1] if item[0] == "port" else item[1].name for item in found[:4])
                errors.append("chain %d forks after %s (position %d) into %s"
                              % (index, last, len(chain.flops), names))
                break
            kind, target, inverted = found[0]
            if kind == "port":
                errors.append("chain %d reaches %s without a scan-out gate" % (index, target))
                break
            if kind == "gate":
                check_gate(design, chain, target, errors)
                chain.inverted = inverted
                break
            if target.name in owner:
                errors.append("chain %d loops back to %s (already on chain %d)"
                              % (index, target.name, owner[target.name]))
                break
            owner[target.name] = index
            chain.flops.append(target)

            clock_pin = "CLK" if "CLK" in target.pins else "CLK_N"
            clock_net = design.pin_net(target, clock_pin)
            if clock_net not in clocks:
                clocks[clock_net] = design.clock(clock_net)
            root, clock_inverted = clocks[clock_net]
            if root is None:
                errors.append("chain %d: flop %s has a clock from no port" % (index, target.name))
            chain.domains.append(root or "unknown")
            chain.edges.append("fall" if (clock_pin == "CLK_N") ^ clock_inverted else "rise")

            enable_net = design.pin_net(target, "SCE")
            if enable_net not in enables:
                enables[enable_net] = design.source(enable_net, True) if enable_net else ("no net", False)
            if enables[enable_net] != ("scan_en", False):
                misled.append((target.name, enables[enable_net]))

            net = design.pin_net(target, "Q")
            if net is None:
                errors.append("chain %d: flop %s has no Q net" % (index, target.name))
                break

        if misled:
            name, (source, flipped) = misled[0]
            errors.append("chain %d: %d flops take their scan enable from elsewhere than scan_en, "
                          "first %s from %s%s" % (index, len(misled), name, "inverted " if flipped else "", source))
        if len(set(chain.domains)) > 1:
            counts = {name: chain.domains.count(name) for name in sorted(set(chain.domains))}
            errors.append("chain %d mixes clock domains: %s" % (
                index, ", ".join("%s %d" % item for item in counts.items())))
        if chain.flops and first_stage.search(chain.flops[-1].name):
            errors.append("chain %d ends on the synchronizer first stage %s" % (index, chain.flops[-1].name))
    return chains, owner


def check_gate(design, chain, gate, errors):
    index = chain.index
    if gate.name != "%s%d" % (GATE_PREFIX, index):
        errors.append("chain %d ends at %s, not at %s%d" % (index, gate.name, GATE_PREFIX, index))
        return
    enable, inverted = design.source(design.pin_net(gate, "B"), True)
    if enable != "test_mode" or inverted:
        errors.append("chain %d: %s takes B from %s%s, not test_mode"
                      % (index, gate.name, "inverted " if inverted else "", enable))
        return
    reached = links_to_port(design, design.pin_net(gate, "X"))
    ports = [name + (" inverted" if inverted else "") for _, name, inverted in reached]
    if ports != ["scan_out[%d]" % index]:
        errors.append("chain %d: %s drives %s, not scan_out[%d]"
                      % (index, gate.name, ", ".join(ports) or "no port", index))
        return


def links_to_port(design, net, seen=None, inverted=False):
    """Ports reached from a net through buffers and inverters, with the
    parity of the inverters on the way; repair may put a pair of inverters
    between the gate and its port."""
    seen = set() if seen is None else seen
    found = []
    for owner, pin in design.sinks.get(net, []):
        if owner == "port":
            found.append(("port", pin, inverted))
        elif pin == "A" and owner.name not in seen and (BUFFER_CELLS.search(owner.cell)
                                                        or INVERTER_CELLS.search(owner.cell)):
            seen.add(owner.name)
            output = "X" if BUFFER_CELLS.search(owner.cell) else "Y"
            found.extend(links_to_port(design, design.pin_net(owner, output), seen,
                                       inverted ^ (output == "Y")))
    return found


# ============================================================================
# Spare registers
# ============================================================================

def check_spares(design, flops, owner, chains, used, errors):
    """Free spares stay off the chains with CLK, SCD and SCE on their group's
    low tie net and Q open. A used spare is clocked from a known root, sits
    on a chain of that clock's domain and takes SCE from scan_en."""
    instances = design.netlist.instances
    ties = {}
    for instance in instances.values():
        match = SPARE_MEMBER.match(instance.name)
        if match and TIE_CELLS.search(instance.cell):
            ties[match.group(1)] = design.pin_net(instance, "LO")

    spares = [instance for instance in flops if instance.name.startswith(SPARE_PREFIX)]
    free = [instance for instance in spares if instance.name not in used]
    for name in sorted(used - {instance.name for instance in spares}):
        errors.append("SPARE_USED names %s, which is no spare register" % name)

    sound = 0
    for instance in free:
        match = SPARE_MEMBER.match(instance.name)
        low = ties.get(match.group(1)) if match else None
        broken = []
        if low is None:
            broken.append("no tie cell of its own group")
        if instance.name in owner:
            broken.append("on chain %d" % owner[instance.name])
        for pin in ("CLK", "SCD", "SCE"):
            net = design.pin_net(instance, pin)
            if low is not None and net != low:
                broken.append("%s on %s" % (pin, "net " + net if net else "no net"))
        q_net = design.pin_net(instance, "Q")
        if q_net is not None and design.sinks.get(q_net):
            broken.append("Q on net %s" % q_net)
        if broken:
            errors.append("spare register %s is not in SPARE_USED: %s" % (instance.name, ", ".join(broken)))
        else:
            sound += 1

    for instance in spares:
        if instance.name not in used:
            continue
        root, _ = design.clock(design.pin_net(instance, "CLK"))
        enable = design.source(design.pin_net(instance, "SCE"), True)
        broken = []
        if root is None:
            broken.append("clocked from no port")
        if instance.name not in owner:
            broken.append("on no chain")
        else:
            chain = chains[owner[instance.name]]
            working = {domain for flop, domain in zip(chain.flops, chain.domains)
                       if not flop.name.startswith(SPARE_PREFIX)}
            if root is not None and working != {root}:
                broken.append("on chain %d of %s, not of %s" % (chain.index, ", ".join(sorted(working)), root))
        if enable != ("scan_en", False):
            broken.append("SCE from %s%s" % ("inverted " if enable[1] else "", enable[0]))
        if broken:
            errors.append("used spare register %s is not fully working: %s" % (instance.name, ", ".join(broken)))
    return sound, len(free), sorted(used & {instance.name for instance in spares})


# ============================================================================
# Reports
# ============================================================================

def write_report(path, chains, netlist_path):
    rows = [("chain", "domain", "length", "falling", "latency", "first flop", "last flop")]
    for chain in chains:
        rows.append((str(chain.index), chain.domain, str(len(chain.flops)),
                     str(chain.edges.count("fall")), str(chain_latency(chain.edges)),
                     chain.flops[0].name if chain.flops else "-",
                     chain.flops[-1].name if chain.flops else "-"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    with open(path, "w") as handle:
        handle.write("Scan chains of %s\n\n" % netlist_path)
        for number, row in enumerate(rows):
            cells = [row[column].rjust(widths[column]) if column in (0, 2, 3, 4)
                     else row[column].ljust(widths[column]) for column in range(len(row))]
            handle.write("  ".join(cells).rstrip() + "\n")
            if number == 0:
                handle.write("  ".join("-" * width for width in widths) + "\n")
        handle.write("\nLatency counts the cycles from a bit on scan_in to the same bit on scan_out.\n")


def write_order(path, chains):
    with open(path, "w") as handle:
        handle.write("%-5s %-8s %-5s %s\n" % ("chain", "position", "edge", "flop"))
        for chain in chains:
            for position, (flop, edge) in enumerate(zip(chain.flops, chain.edges)):
                handle.write("%-5d %-8d %-5s %s\n" % (chain.index, position, edge, flop.name))


def write_parameters(path, chains):
    def vector(values):
        return "'{%s}" % ", ".join(str(value) for value in values)

    with open(path, "w") as handle:
        handle.write("// " + "=" * 76 + "\n")
        handle.write("// scan_chain_params.sv : chain latencies, written by scan_chains.py\n")
        handle.write("// " + "=" * 76 + "\n\n")
        handle.write("package scan_chain_params;\n\n")
        handle.write("    localparam int CHAINS = %d;\n" % len(chains))
        handle.write("    localparam int LENGTH [CHAINS]  = %s;\n" % vector(len(chain.flops) for chain in chains))
        handle.write("    localparam int LATENCY [CHAINS] = %s;\n" % vector(chain_latency(chain.edges) for chain in chains))
        handle.write("    localparam bit INVERTED [CHAINS] = %s;\n" % vector(int(chain.inverted) for chain in chains))
        handle.write("    localparam string DOMAIN [CHAINS] = %s;\n\n"
                     % vector('"%s"' % chain.domain for chain in chains))
        handle.write("endpackage\n")


# ============================================================================
# Commands
# ============================================================================

def load(arguments):
    cells = read_cells(arguments.cells)
    netlist = Netlist(arguments.netlist)
    return Design(netlist, cells)


def run_trace(arguments):
    design = load(arguments)
    first_stage = first_stage_pattern(arguments.rtl)
    errors = []
    chains, owner = trace(design, first_stage, errors)

    flops = [instance for instance in design.netlist.instances.values()
             if design.cell(instance) is not None and design.cell(instance).flop]
    used = set(arguments.spare_used.split())
    sound, free_count, used_spares = check_spares(design, flops, owner, chains, used, errors)
    stray = sorted(instance.name for instance in flops if instance.name not in owner
                   and not (instance.name.startswith(SPARE_PREFIX) and instance.name not in used))
    for name in stray[:SHOWN_ERRORS]:
        errors.append("flop %s is on no chain" % name)
    if len(stray) > SHOWN_ERRORS:
        errors.append("%d more flops are on no chain" % (len(stray) - SHOWN_ERRORS))
    if not any(first_stage.search(instance.name) for instance in flops):
        errors.append("no synchronizer first stage found among the flops")

    if arguments.domains:
        expected = {}
        for item in arguments.domains.split(","):
            name, count = item.split("=")
            expected[name] = int(count)
        seen = defaultdict(int)
        for chain in chains:
            seen[chain.domain] += 1
        if dict(seen) != expected:
            errors.append("chains by domain %s, expected %s" % (
                ", ".join("%s %d" % item for item in sorted(seen.items())),
                ", ".join("%s %d" % item for item in sorted(expected.items()))))

    os.makedirs(arguments.out_dir, exist_ok=True)
    report = os.path.join(arguments.out_dir, "scan_chains.txt")
    write_report(report, chains, arguments.netlist)
    with open(report, "a") as handle:
        handle.write("\nSpare registers: %d free of %d, counted apart. A spare register stays off the\n"
                     "tree and the chains until a change uses it, with CLK, SCD and SCE on its group's\n"
                     "tie net and Q open.\nUsed spare registers (SPARE_USED): %s.\n"
                     % (sound, free_count, " ".join(used_spares) or "none"))
    write_order(os.path.join(arguments.out_dir, "scan_chain_order.txt"), chains)
    parameters = os.path.join(arguments.out_dir, "scan_chain_params.sv")
    if os.path.exists(parameters):
        os.remove(parameters)

    with open(report) as handle:
        sys.stdout.write(handle.read())
    latches = sum(1 for instance in design.netlist.instances.values()
                  if design.cell(instance) is not None and design.cell(instance).latch)
    print("\n%d flops on %d chains, %d flops on none, %d latches, opaque cells: %s" % (
        len(owner), len(chains), len(stray), latches,
        ", ".join("%s %d" % item for item in sorted(design.opaque.items())) or "none"))

    if errors:
        for message in errors[:SHOWN_ERRORS * 2]:
            print("scan chains: error: %s" % message)
        if len(errors) > SHOWN_ERRORS * 2:
            print("scan chains: error: %d more errors" % (len(errors) - SHOWN_ERRORS * 2))
        print("SCAN CHAINS FAIL")
        return 1
    write_parameters(parameters, chains)
    print("SCAN CHAINS PASS")
    return 0


def run_break(arguments):
    design = load(arguments)
    errors = []
    chains, _ = trace(design, re.compile(r"$^"), errors)
    if errors:
        raise NetlistError("the netlist to break has faults already: %s" % errors[0])
    chain = chains[arguments.chain]
    position = len(chain.flops) // 2 if arguments.position is None else arguments.position
    if not 0 <= position < len(chain.flops) - 1:
        raise NetlistError("chain %d has no flops at positions %d and %d" % (chain.index, position, position + 1))

    # Swapped scan data pins turn the first flop into a loop of its own and
    # let the chain skip it
    first, second = chain.flops[position], chain.flops[position + 1]
    text = design.netlist.text
    spans = sorted([(first.spans["SCD"], second.spans["SCD"]), (second.spans["SCD"], first.spans["SCD"])])
    pieces = []
    cursor = 0
    for (start, end), (source_start, source_end) in spans:
        pieces.append(text[cursor:start])
        pieces.append(text[source_start:source_end])
        cursor = end
    pieces.append(text[cursor:])
    with open(arguments.output, "w") as handle:
        handle.write("// Chain %d broken: scan data pins of %s and %s swapped\n" % (chain.index, first.name, second.name))
        handle.write("".join(pieces))
    print("chain %d broken at positions %d and %d: %s, %s" % (chain.index, position, position + 1,
                                                              first.name, second.name))
    return 0


def main():
    parser = argparse.ArgumentParser(description="Traces the scan chains of a flat netlist.")
    parser.add_argument("--cells", action="append", required=True, help="cell model file (repeatable)")
    commands = parser.add_subparsers(dest="command", required=True)

    trace_command = commands.add_parser("trace", help="trace and check every chain")
    trace_command.add_argument("netlist")
    trace_command.add_argument("--rtl", default="rtl", help="RTL folder, for the synchronizer names")
    trace_command.add_argument("--out-dir", required=True)
    trace_command.add_argument("--domains", help="expected chains by domain, such as clk_core=14,clk_adc=1")
    trace_command.add_argument("--spare-used", default="", help="spare registers that a change has put to work")

    break_command = commands.add_parser("break", help="write a copy with one chain broken")
    break_command.add_argument("netlist")
    break_command.add_argument("output")
    break_command.add_argument("--chain", type=int, default=0)
    break_command.add_argument("--position", type=int)

    arguments = parser.parse_args()
    try:
        if arguments.command == "trace":
            return run_trace(arguments)
        return run_break(arguments)
    except (NetlistError, OSError, ValueError) as problem:
        print("scan chains: error: %s" % problem)
        print("SCAN CHAINS FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
