#!/usr/bin/env python3
# ==============================================================================
# macro_test_gen.py : scan patterns for the SRAM functional pins
# ==============================================================================
import argparse
import collections
import json
import os
import re
import subprocess
import sys
import time

KIT_LIB = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
PERIOD_NS = 50
SAT_TIMEOUT = 60

# Levels held by the testbench in the capture cycle
HELD_HIGH = {"test_mode", "rst_n", "presetn", "jtag_trst_n"}

PF_BANKS = 8
PF_WIDTH = 64
WB_WIDTH = 32
ADDRESS_BITS = 9


class GenerationError(Exception):
    pass


# ==============================================================================
# Liberty
# ==============================================================================

def group_body(text, start):
    """Text between the brace at start and its match."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise GenerationError("unbalanced Liberty group")


class Expression:
    """Boolean function of a Liberty pin: ! * + ^ and parentheses."""

    def __init__(self, text):
        self.tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise GenerationError("cannot parse Liberty function %r" % text)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() == "+":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        node = self.parse_not()
        while self.peek() in ("*", "^") or (self.peek() not in (None, "+", ")")):
            operator = self.take() if self.peek() in ("*", "^") else "*"
            node = ("xor" if operator == "^" else "and", [node, self.parse_not()])
        return node

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            node = ("not", [self.parse_not()])
        elif self.peek() == "(":
            self.take()
            node = self.parse_or()
            if self.take() != ")":
                raise GenerationError("unbalanced Liberty function")
        else:
            token = self.take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while self.peek() == "'":
            self.take()
            node = ("not", [node])
        return node

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind, arguments = node
        if kind == "pin":
            return values[arguments]
        if kind == "const":
            return arguments
        if kind == "not":
            return 1 - self.evaluate(values, arguments[0])
        results = [self.evaluate(values, argument) for argument in arguments]
        if kind == "and":
            return results[0] & results[1]
        if kind == "xor":
            return results[0] ^ results[1]
        return int(any(results))


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False


def read_liberty(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
        body = group_body(text, match.end() - 1)
        cell = Cell(match.group(1))
        cell.sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        for pin in re.finditer(r"\bpin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", body):
            pin_body = group_body(body, pin.end() - 1)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if not direction:
                continue
            if direction.group(1) == "output":
                cell.outputs[pin.group(1)] = Expression(function.group(1)) if function else None
            elif direction.group(1) == "input":
                cell.inputs.append(pin.group(1))
        cells[cell.name] = cell
    return cells


# ==============================================================================
# Netlist
# ==============================================================================

def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].rstrip()
    return token


def split_bits(text, vectors):
    """Bits of a connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        parts = [part for part in re.split(r",", text[1:-1])]
    else:
        parts = [text]
    bits = []
    for part in parts:
        name = net_name(part)
        if not name:
            continue
        constant = re.fullmatch(r"(\d+)'b([01]+)", name)
        if constant:
            bits.extend("1'b" + digit for digit in constant.group(2))
        elif name in vectors:
            high, low = vectors[name]
            step = -1 if high >= low else 1
            bits.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
        else:
            bits.append(name)
    return bits


class Instance:
    __slots__ = ("name", "kind", "pins")

    def __init__(self, name, kind, pins):
        self.name = name
        self.kind = kind
        self.pins = pins


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = {}
        vectors = {}
        declaration = re.compile(r"^\s*(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
        body = text[text.index(";") + 1:]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement == "endmodule":
                continue
            match = declaration.match(statement)
            if match:
                kind, _, high, low, names = match.groups()
                for name in names.split(","):
                    name = net_name(name)
                    if high is not None:
                        vectors[name] = (int(high), int(low))
                        bits = ["%s[%d]" % (name, index) for index in
                                range(int(high), int(low) + (-1 if int(high) >= int(low) else 1),
                                      -1 if int(high) >= int(low) else 1)]
                    else:
                        bits = [name]
                    if kind == "input":
                        self.inputs.extend(bits)
                    elif kind == "output":
                        self.outputs.extend(bits)
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(split_bits(left, vectors), split_bits(right, vectors)):
                    self.assigns[target] = source
                continue
            if statement.startswith("endmodule"):
                continue
            match = re.match(r"^(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
            if not match:
                raise GenerationError("cannot read netlist statement: %s" % statement[:120])
            kind, name, connections = match.groups()
            pins = {}
            for pin in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
                pins[pin.group(1)] = split_bits(pin.group(2), vectors)
            self.instances[net_name(name)] = Instance(net_name(name), kind, pins)


class Design:
    """Netlist with drivers and loads resolved through the Liberty cells."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.alias = {}
        for target, source in netlist.assigns.items():
            self.alias[target] = source
        for instance in netlist.instances.values():
            cell = cells.get(instance.kind)
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    bit = self.resolve(bit)
                    if cell is not None and pin in cell.outputs:
                        self.driver[bit] = (instance, pin, position)
                    elif cell is None and self.macro_output(instance.kind, pin):
                        self.driver[bit] = (instance, pin, position)
                    else:
                        self.loads[bit].append((instance, pin, position))

    @staticmethod
    def macro_output(kind, pin):
        return kind.startswith("RM_IHPSG13") and pin.endswith("_DOUT")

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 10:
            bit = self.alias[bit]
            seen += 1
        return bit

    def pin(self, instance, pin, position=0):
        return self.resolve(instance.pins[pin][position])

    def cell(self, instance):
        return self.cells.get(instance.kind)

    def is_buffer(self, instance):
        cell = self.cell(instance)
        if cell is None or cell.sequential or len(cell.inputs) != 1 or len(cell.outputs) != 1:
            return None
        function = list(cell.outputs.values())[0]
        if function is None:
            return None
        values = [function.evaluate({cell.inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return "buffer"
        if values == [1, 0]:
            return "inverter"
        return None

    def trace_back(self, bit, through=None):
        """Source of a net through buffers and inverters, with its inversion."""
        inverted = 0
        for _ in range(64):
            bit = self.resolve(bit)
            driver = self.driver.get(bit)
            if driver is None:
                return bit, None, inverted
            instance, pin, _ = driver
            kind = self.is_buffer(instance)
            if kind is None:
                if through and through(instance):
                    bit = through(instance)
                    continue
                return bit, driver, inverted
            if kind == "inverter":
                inverted ^= 1
            bit = self.pin(instance, self.cell(instance).inputs[0])
        raise GenerationError("buffer loop at %s" % bit)

    def trace_forward(self, bit):
        """Loads of a net other than buffers and inverters, with their inversion."""
        found = []
        stack = [(self.resolve(bit), 0)]
        seen = set()
        while stack:
            bit, inverted = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            for instance, pin, position in self.loads.get(bit, []):
                kind = self.is_buffer(instance)
                if kind:
                    out_pin = list(self.cell(instance).outputs)[0]
                    stack.append((self.pin(instance, out_pin), inverted ^ (kind == "inverter")))
                else:
                    found.append((instance, pin, position, inverted))
        return found


# ==============================================================================
# Macro ports
# ==============================================================================

class Port:
    """One functional port of one macro, with its capture register."""

    def __init__(self, index, macro, letter, instance, width):
        self.index = index
        self.macro = macro
        self.letter = letter
        self.instance = instance
        self.width = width
        self.capture_flops = {}
        self.capture_gate = None

    @property
    def label(self):
        return "macro %d port %s" % (self.macro, self.letter)

    def pin(self, name):
        return "%s_%s" % (self.letter, name)


def macro_instances(design):
    """Macros by the numbers of the interface description."""
    found = {}
    for instance in design.netlist.instances.values():
        if not instance.kind.startswith("RM_IHPSG13"):
            continue
        match = re.fullmatch(r"u_pf_rmw_(\d)\.u_ram\.u_macro", instance.name)
        if match:
            found[int(match.group(1))] = instance
            continue
        match = re.fullmatch(r"u_wb_port_(\d)\.u_ram_(\d)\.u_macro", instance.name)
        if match:
            found[PF_BANKS + 2 * (int(match.group(1)) - 1) + int(match.group(2))] = instance
            continue
        raise GenerationError("unknown macro %s" % instance.name)
    if sorted(found) != list(range(14)):
        raise GenerationError("expected 14 macros, found %s" % sorted(found))
    return found


def build_ports(design):
    """Ports numbered as the BIST enables: PF A, WB A, then WB B."""
    macros = macro_instances(design)
    ports = []
    for macro in range(14):
        width = PF_WIDTH if macro < PF_BANKS else WB_WIDTH
        ports.append(Port(macro, macro, "A", macros[macro], width))
    for macro in range(PF_BANKS, 14):
        ports.append(Port(len(ports), macro, "B", macros[macro], WB_WIDTH))

    # Capture register of each DOUT bit, and the clock gate in front of it
    for port in ports:
        gates = set()
        for bit in range(port.width):
            dout = port.instance.pins[port.pin("DOUT")][port.width - 1 - bit]
            flops = [(instance, pin, inverted) for instance, pin, _, inverted in design.trace_forward(dout)
                     if design.cell(instance) is not None and design.cell(instance).sequential and pin == "D"]
            if len(flops) != 1 or flops[0][2]:
                raise GenerationError("%s DOUT[%d] reaches %d capture registers" % (port.label, bit, len(flops)))
            flop = flops[0][0]
            port.capture_flops[bit] = flop.name
            source, driver, _ = design.trace_back(design.pin(flop, "CLK"))
            if driver is None or driver[0].kind != "sg13g2_slgcp_1":
                raise GenerationError("%s capture register %s is not behind a clock gate" % (port.label, flop.name))
            gates.add(driver[0].name)
        if len(gates) != 1:
            raise GenerationError("%s capture registers behind %d clock gates" % (port.label, len(gates)))
        port.capture_gate = design.netlist.instances[gates.pop()]
    return ports


# ==============================================================================
# Scan chains
# ==============================================================================

class Element:
    __slots__ = ("chain", "position", "kind", "edge", "name", "stage", "half", "inverted_in", "inverted_out")

    def __init__(self, chain, position, kind, edge, name):
        self.chain = chain
        self.position = position
        self.kind = kind
        self.edge = edge
        self.name = name
        self.stage = 0
        self.half = False
        self.inverted_in = 0
        self.inverted_out = 0


def read_chains(path, design):
    chains = collections.defaultdict(list)
    with open(path) as handle:
        for line in handle:
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            chain, position, kind, _, edge, name = fields[:6]
            if kind == "repeater":
                continue
            chains[int(chain)].append(Element(int(chain), int(position), kind, edge, name.replace("\\", "")))

    test_mode = design.resolve("test_mode")

    def through_gate(instance):
        # The AND gate before each scan_out takes test_mode on its other input
        if instance.kind.startswith("sg13g2_and2"):
            inputs = [design.pin(instance, "A"), design.pin(instance, "B")]
            origins = [design.trace_back(bit)[0] for bit in inputs]
            if test_mode in origins:
                return inputs[1 - origins.index(test_mode)]
        return None

    for chain in sorted(chains):
        elements = sorted(chains[chain], key=lambda element: element.position)
        chains[chain] = elements
        stage = 0
        previous_edge = None
        inverted = 0
        source = design.resolve("scan_in[%d]" % chain)
        for element in elements:
            instance = design.netlist.instances.get(element.name)
            if instance is None:
                raise GenerationError("chain %d: %s is not in the netlist" % (chain, element.name))
            data_pin = "SCD" if element.kind == "flop" else "D"
            origin, _, hop = design.trace_back(design.pin(instance, data_pin))
            if origin != source:
                raise GenerationError("chain %d: %s takes its scan data from %s, not %s"
                                      % (chain, element.name, origin, source))
            inverted ^= hop
            if element.kind == "lockup" or (element.edge == "fall" and previous_edge == "rise"):
                element.half = True
            else:
                stage += 1
            if element.kind == "flop":
                previous_edge = element.edge
            element.stage = stage
            element.inverted_in = inverted
            source = design.pin(instance, "Q")
        origin, _, hop = design.trace_back("scan_out[%d]" % chain, through_gate)
        if origin != source:
            raise GenerationError("chain %d ends on %s, not on scan_out" % (chain, elements[-1].name))
        for element in elements:
            element.inverted_out = hop ^ inverted ^ element.inverted_in
    return chains


# ==============================================================================
# Justification by SAT
# ==============================================================================

TARGETS = ("MEN", "WEN", "REN", "ADDR", "DIN", "BIST_EN", "CAPTURE")


class Cone:
    """Logic in front of the macro pins, with every register output free."""

    def __init__(self, design, ports):
        self.design = design
        self.ports = ports
        self.targets = collections.OrderedDict()
        self.flops = []
        self.flop_index = {}
        self.inputs = []
        self.cells = []

        for port in ports:
            for name in TARGETS:
                self.targets[(port.index, name)] = self.target_bits(port, name)

        # Backward walk to registers and ports
        order = []
        seen = set()
        stack = [bit for bits in self.targets.values() for bit in bits]
        inputs = set(design.netlist.inputs)
        while stack:
            bit = stack.pop()
            if bit in seen or bit.startswith("1'b"):
                continue
            seen.add(bit)
            driver = design.driver.get(bit)
            if driver is None:
                if bit not in inputs:
                    raise GenerationError("net %s in front of the macro pins has no driver" % bit)
                self.inputs.append(bit)
                continue
            instance, pin, _ = driver
            cell = design.cell(instance)
            if cell is None:
                raise GenerationError("macro output %s.%s reaches the macro pins" % (instance.name, pin))
            if cell.sequential:
                if instance.kind.startswith("sg13g2_sdf"):
                    self.flop_index[instance.name] = len(self.flops)
                    self.flops.append((instance.name, bit))
                    continue
                raise GenerationError("%s (%s) drives logic in front of the macro pins"
                                      % (instance.name, instance.kind))
            order.append(instance)
            for input_pin in cell.inputs:
                stack.append(design.pin(instance, input_pin))
        clocks = [bit for bit in self.inputs if bit in ("clk", "pclk", "tck")]
        if clocks:
            raise GenerationError("clock ports %s reach the macro pins" % clocks)
        self.inputs.sort()
        self.cells = list({instance.name: instance for instance in order}.values())
        self.levels = self.sort_cells()

    def target_bits(self, port, name):
        design = self.design
        if name == "CAPTURE":
            return [design.pin(port.capture_gate, "GATE")]
        if name == "BIST_EN":
            return [design.pin(port.instance, port.pin("BIST_EN"))]
        bits = port.instance.pins[port.pin(name)]
        return [design.resolve(bit) for bit in reversed(bits)]

    def sort_cells(self):
        """Cells in an order that evaluates every input first."""
        design = self.design
        ready = set(bit for _, bit in self.flops) | set(self.inputs)
        remaining = list(self.cells)
        ordered = []
        while remaining:
            waiting = []
            for instance in remaining:
                cell = design.cell(instance)
                sources = [design.pin(instance, pin) for pin in cell.inputs]
                if all(bit in ready or bit.startswith("1'b") for bit in sources):
                    ordered.append(instance)
                    for pin in cell.outputs:
                        if pin in instance.pins:
                            ready.add(design.pin(instance, pin))
                else:
                    waiting.append(instance)
            if len(waiting) == len(remaining):
                raise GenerationError("combinational loop in front of the macro pins")
            remaining = waiting
        return ordered

    def input_values(self):
        return {bit: int(re.sub(r"\[\d+\]$", "", bit) in HELD_HIGH) for bit in self.inputs}

    def evaluate(self, flop_values):
        """Target values from register values, by the Liberty functions."""
        design = self.design
        values = dict(self.input_values())
        values["1'b0"] = 0
        values["1'b1"] = 1
        for (name, bit) in self.flops:
            values[bit] = flop_values[name]
        for instance in self.levels:
            cell = design.cell(instance)
            pins = {pin: values[design.pin(instance, pin)] for pin in cell.inputs}
            for pin, function in cell.outputs.items():
                if pin in instance.pins:
                    values[design.pin(instance, pin)] = function.evaluate(pins)
        return {key: [values[bit] for bit in bits] for key, bits in self.targets.items()}

    # ---- Verilog of the cone --------------------------------------------------
    def write_verilog(self, path):
        names = {}

        def wire(bit):
            if bit.startswith("1'b"):
                return bit
            if bit not in names:
                names[bit] = "n%d" % len(names)
            return names[bit]

        lines = []
        for instance in self.cells:
            cell = self.design.cell(instance)
            pins = [".%s(%s)" % (pin, wire(self.design.pin(instance, pin)))
                    for pin in cell.inputs + list(cell.outputs) if pin in instance.pins]
            lines.append("  %s c%d (%s);" % (instance.kind, len(lines), ", ".join(pins)))
        assigns = []
        for index, (_, bit) in enumerate(self.flops):
            assigns.append("  assign %s = flops[%d];" % (wire(bit), index))
        for index, bit in enumerate(self.inputs):
            assigns.append("  assign %s = inputs[%d];" % (wire(bit), index))
        # One output vector a port, so that a proof can take one port's cone alone
        self.offsets = {}
        widths = collections.Counter()
        for (index, name), bits in self.targets.items():
            self.offsets[(index, name)] = (widths[index], len(bits))
            widths[index] += len(bits)
        for port in self.ports:
            bits = [bit for name in TARGETS for bit in self.targets[(port.index, name)]]
            assigns.append("  assign t%d = {%s};" % (port.index, ", ".join(wire(bit) for bit in reversed(bits))))
        outputs = ["t%d" % port.index for port in self.ports]
        with open(path, "w") as out:
            out.write("// Generated by scripts/macro_test_gen.py: logic in front of the macro pins\n")
            out.write("module macro_cone (flops, inputs, %s);\n" % ", ".join(outputs))
            out.write("  input [%d:0] flops;\n" % (max(len(self.flops), 1) - 1))
            out.write("  input [%d:0] inputs;\n" % (max(len(self.inputs), 1) - 1))
            for port in self.ports:
                out.write("  output [%d:0] t%d;\n" % (widths[port.index] - 1, port.index))
            for name in sorted(names.values(), key=lambda text: int(text[1:])):
                out.write("  wire %s;\n" % name)
            out.write("\n".join(assigns + lines) + "\n")
            out.write("endmodule\n")

    def slice(self, port, name, low=None, width=None):
        offset, size = self.offsets[(port.index, name)]
        low = 0 if low is None else low
        width = size - low if width is None else width
        if width == 1:
            return "t%d[%d]" % (port.index, offset + low)
        return "t%d[%d:%d]" % (port.index, offset + low + width - 1, offset + low)

    def base_constraints(self):
        values = self.input_values()
        text = "".join(str(values[bit]) for bit in reversed(self.inputs))
        settings = ["-set inputs %d'b%s" % (len(self.inputs), text)] if self.inputs else []
        for port in self.ports:
            settings.append("-set %s 1'b0" % self.slice(port, "BIST_EN"))
        return settings


class Solver:
    """Batches of SAT problems on the cone, shared out over parallel runs."""

    def __init__(self, cone, work, liberty, threads):
        self.cone = cone
        self.work = work
        self.liberty = liberty
        self.threads = threads
        self.problems = []

    def add(self, name, settings, proofs=None, port=None, model=True):
        self.problems.append((name, settings, proofs or [], port, model))

    def script(self, label, chunk, indices):
        lines = ["read_liberty -ignore_miss_func %s" % self.liberty,
                 "read_verilog %s" % os.path.join(self.work, "cone.v"),
                 "hierarchy -top macro_cone", "flatten", "opt_clean"]
        base = self.cone.base_constraints()
        shown = ",".join(["flops"] + ["t%d" % port.index for port in self.cone.ports])
        for index in indices:
            name, settings, proofs, port, model = self.problems[index]
            lines.append("log MACRO_SAT %d" % index)
            command = ["sat"] + base + settings
            for signal, value in proofs:
                command += ["-prove", signal, value]
            if model and not proofs:
                command += ["-show", shown, "-dump_json", os.path.join(self.work, "%s_%d.json" % (label, index))]
            if port is not None:
                command += ["w:t%d" % port.index, "%ci*"]
            lines.append(" ".join(command))
        path = os.path.join(self.work, "%s_%d.ys" % (label, chunk))
        with open(path, "w") as out:
            out.write("\n".join(lines) + "\n")
        return path

    def run(self, label):
        start = time.time()
        count = len(self.problems)
        chunks = min(self.threads, count) or 1
        runs = []
        for chunk in range(chunks):
            indices = list(range(chunk, count, chunks))
            script = self.script(label, chunk, indices)
            log_path = os.path.join(self.work, "%s_%d.log" % (label, chunk))
            process = subprocess.Popen(["yosys", "-q", "-l", log_path, "-s", script],
                                       stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
            runs.append((process, log_path))
        outcomes = {}
        for process, log_path in runs:
            try:
                _, error = process.communicate(timeout=SAT_TIMEOUT * max(1, count // chunks))
            except subprocess.TimeoutExpired:
                for other, _ in runs:
                    other.kill()
                raise GenerationError("SAT run %s timed out" % label)
            if process.returncode != 0:
                raise GenerationError("SAT run %s failed: %s" % (label, error.strip()[-400:]))
            sections = re.split(r"^MACRO_SAT (\d+)$", open(log_path).read(), flags=re.M)
            for position in range(1, len(sections), 2):
                text = sections[position + 1]
                if "no model found: SUCCESS" in text:
                    outcome = "proved"
                elif "model found: FAIL" in text:
                    outcome = "disproved"
                elif "no model found" in text:
                    outcome = "unsat"
                elif "model found" in text:
                    outcome = "sat"
                else:
                    outcome = "unknown"
                outcomes[int(sections[position])] = outcome
        results = []
        for index, (name, _, _, _, keep_model) in enumerate(self.problems):
            outcome = outcomes.get(index, "missing")
            model = None
            if outcome == "sat" and keep_model:
                model = self.read_model(os.path.join(self.work, "%s_%d.json" % (label, index)))
            results.append((name, outcome, model))
        self.problems = []
        return results, time.time() - start

    def read_model(self, path):
        with open(path) as handle:
            signals = {entry["name"].lstrip("\\"): entry for entry in json.load(handle)["signal"]}
        values = {}
        for name in ["flops"] + ["t%d" % port.index for port in self.cone.ports]:
            entry = signals[name]
            text = entry["data"][0] if "data" in entry else entry["wave"][0]
            if set(text) - {"0", "1"}:
                raise GenerationError("SAT model of %s holds %s" % (name, text))
            values[name] = text[::-1]
        return values


# ==============================================================================
# Test program
# ==============================================================================

class Operation:
    __slots__ = ("kind", "address", "data", "victim")

    def __init__(self, kind, address=None, data=None, victim=None):
        self.kind = kind
        self.address = address
        self.data = data
        self.victim = victim

    def text(self):
        if self.kind == "W":
            return "W %03x %x" % (self.address, self.data)
        if self.kind == "R":
            return "R %03x" % self.address
        return "I" if self.victim is None else "I %03x" % self.victim


def address_pairs(highest):
    """Walking-one and walking-zero addresses, each bit in a pair (A, A xor 2^k)."""
    low = [0] + [1 << bit for bit in range(ADDRESS_BITS)]
    high = [highest]
    for bit in range(ADDRESS_BITS):
        partner = highest ^ (1 << bit)
        if partner <= highest:
            pair = [partner]
        else:
            first = max(address for address in range(highest + 1)
                        if address & (1 << bit) and (address ^ (1 << bit)) <= highest)
            pair = [first, first ^ (1 << bit)]
        high.extend(address for address in pair if address not in high)
    addresses = low + [address for address in high if address not in low]
    for bit in range(ADDRESS_BITS):
        if not any(address ^ (1 << bit) in addresses for address in addresses):
            raise GenerationError("no address pair for bit %d" % bit)
    return addresses


class Words:
    """Data words from a 64-bit xorshift, checkerboards first."""

    def __init__(self, seed, mask, rejected=()):
        self.state = (seed * 0x9E3779B97F4A7C15 + 0x2545F4914F6CDD1D) & (2 ** 64 - 1)
        self.mask = mask
        self.rejected = rejected
        self.count = 0

    def next(self):
        value = self.draw()
        while value in self.rejected:
            value = self.draw()
        return value

    def draw(self):
        self.count += 1
        if self.count == 1:
            value = int("01" * 32, 2)
        elif self.count == 2:
            value = int("10" * 32, 2)
        else:
            state = self.state
            state ^= (state << 13) & (2 ** 64 - 1)
            state ^= state >> 7
            state ^= (state << 17) & (2 ** 64 - 1)
            self.state = state
            value = state
        return value & self.mask


def word_stream(port):
    """Key of the data words a port writes: its own for PF, one a side for WB."""
    if port.macro < PF_BANKS:
        return port.index
    return "WB side %d" % ((port.macro - PF_BANKS) % 2)


class Program:
    """Operations of every port in every pattern."""

    def __init__(self, ports, masks, rejected):
        self.operations = {port.index: [] for port in ports}
        pf_addresses = address_pairs(2 ** ADDRESS_BITS - 1)
        wb_addresses = address_pairs(240 + 255)
        self.address_sets = {"PF": pf_addresses, "WB": wb_addresses}

        # ---- Projected-field banks ------------------------------------------
        for port in ports:
            if port.macro >= PF_BANKS:
                continue
            words = Words(port.macro + 1, masks[port.index], rejected[word_stream(port)])
            stored = {}
            sequence = self.operations[port.index]
            for address in pf_addresses:
                stored[address] = words.next()
                sequence.append(Operation("W", address, stored[address]))
            for address in pf_addresses:
                sequence.append(Operation("R", address))
            first = pf_addresses[0]
            alternate = ~stored[first] & masks[port.index]
            if alternate == stored[pf_addresses[-1]]:
                raise GenerationError("alternate word equals the last word read")
            if alternate in rejected[word_stream(port)]:
                raise GenerationError("%s cannot write the complement %x of its first word"
                                      % (port.label, alternate))
            sequence.append(Operation("W", first, alternate))
            sequence.append(Operation("R", first))
            sequence.append(Operation("I"))

        # ---- Winner banks -----------------------------------------------------
        # Port A pins are shared by the three passes, so the banks of one side
        # (u_ram_0 or u_ram_1) of every pass are written together with the same
        # words. Side 1 is written first, so that side 0's writes land in side 1
        # when its port A enable is stuck at 1. The output stage reads one side
        # at a time, so every pass does.
        wb_ports = [port for port in ports if port.macro >= PF_BANKS]
        masks_a = [masks[port.index] for port in wb_ports if port.letter == "A"]
        mask_a = masks_a[0]
        if any(mask != mask_a for mask in masks_a):
            raise GenerationError("winner banks differ in their tied data bits")
        words = {side: Words(100 + side, mask_a, rejected["WB side %d" % side]) for side in (0, 1)}
        contents = {side: {address: words[side].next() for address in wb_addresses} for side in (0, 1)}
        first, second = wb_addresses[0], wb_addresses[1]
        late = {1: (first, ~contents[1][first] & mask_a), 0: (second, ~contents[0][second] & mask_a)}
        if late[1][1] == contents[0][first] or late[0][1] == contents[1][second]:
            raise GenerationError("late words equal the other side's words")
        if any(late[side][1] in rejected["WB side %d" % side] for side in (0, 1)):
            raise GenerationError("a WB side cannot write the complement of its late word")

        steps = []
        for side in (1, 0):
            for address in wb_addresses:
                steps.append({("A", side): Operation("W", address, contents[side][address])})
        for side in (0, 1):
            for address in wb_addresses:
                steps.append({("B", side): Operation("R", address)})
        for side in (1, 0):
            steps.append({("A", side): Operation("W", *late[side]), ("B", 0): "victim", ("B", 1): "victim"})
        for side in (0, 1):
            for address in (first, second):
                steps.append({("B", side): Operation("R", address)})
        steps.append({})

        current = {side: dict(contents[side]) for side in (0, 1)}
        read_last = {0: None, 1: None}
        for step in steps:
            # Idle read ports point at a word other than the one on DOUT. The
            # output stage drives half 0 on the side it does not read, so the
            # word lies in half 0.
            victim = None
            if "victim" in step.values():
                for address in wb_addresses:
                    if address > 255 or address in (first, second):
                        continue
                    if all(read_last[side] is not None and current[side][address] != read_last[side]
                           for side in (0, 1)):
                        victim = address
                        break
                if victim is None:
                    raise GenerationError("no victim address for the idle read ports")
            for port in wb_ports:
                side = (port.macro - PF_BANKS) % 2
                operation = step.get((port.letter, side))
                if operation == "victim":
                    operation = Operation("I", victim=victim)
                self.operations[port.index].append(operation or Operation("I"))
            for (letter, side), operation in step.items():
                if operation == "victim":
                    continue
                if operation.kind == "W":
                    current[side][operation.address] = operation.data
                elif operation.kind == "R":
                    read_last[side] = current[side][operation.address]

        # ---- Common length ---------------------------------------------------
        self.length = max(len(sequence) for sequence in self.operations.values())
        for sequence in self.operations.values():
            while len(sequence) < self.length:
                sequence.append(Operation("I"))


# ==============================================================================
# Macro model
# ==============================================================================

class Symbols:
    """Unknown bits of the power-up state, each one a number from 2 up."""

    def __init__(self):
        self.count = 2

    def word(self, width):
        first = self.count
        self.count += width
        return list(range(first, first + width))


def bits_of(value, width):
    return [(value >> bit) & 1 for bit in range(width)]


def simulate(macro_ports, pins, length, fault=None, symbols=None):
    """Capture pulses of one macro by the kit model, with one stuck pin.

    pins[k][port] holds MEN, WEN, REN, ADDR, DIN and CAPTURE at pulse k. The
    result lists the captured DOUT of every port at every pulse, before the
    pulse's own operation, as bits that are 0, 1 or a power-up symbol.
    """
    symbols = symbols or Symbols()
    width = macro_ports[0].width
    memory = {}
    dout = {port.index: symbols.word(width) for port in macro_ports}
    captured = []
    for k in range(length):
        taken = {}
        for port in macro_ports:
            value = list(dout[port.index])
            if fault and fault[0] == port.index and fault[1] == "DOUT":
                value[fault[2]] = fault[3]
            taken[port.index] = value if pins[k][port.index]["CAPTURE"][0] else None
        captured.append(taken)

        writes = []
        for port in macro_ports:
            values = {name: list(pins[k][port.index][name]) for name in ("MEN", "WEN", "REN", "ADDR", "DIN")}
            if fault and fault[0] == port.index and fault[1] != "DOUT":
                values[fault[1]][fault[2]] = fault[3]
            address = sum(bit << position for position, bit in enumerate(values["ADDR"]))
            if values["MEN"][0] and values["WEN"][0]:
                writes.append((address, values["DIN"]))
                if values["REN"][0]:
                    dout[port.index] = list(values["DIN"])
            elif values["MEN"][0] and values["REN"][0]:
                if address not in memory:
                    memory[address] = symbols.word(width)
                dout[port.index] = list(memory[address])
        addresses = [address for address, _ in writes]
        for address, data in writes:
            if addresses.count(address) > 1:
                memory[address] = symbols.word(width)
            else:
                memory[address] = data
    return captured


# ==============================================================================
# Pin settings of each pattern
# ==============================================================================

def tied_value(design, bit):
    """Value of a net driven by a tie cell, else None."""
    if bit.startswith("1'b"):
        return int(bit[3])
    driver = design.driver.get(bit)
    if driver and design.cell(driver[0]) is not None and not design.cell(driver[0]).inputs:
        return design.cell(driver[0]).outputs[driver[1]].evaluate({})
    return None


def port_ties(design, cone, port):
    ties = {}
    for name in ("MEN", "WEN", "REN", "ADDR", "DIN"):
        for bit, net in enumerate(cone.targets[(port.index, name)]):
            value = tied_value(design, net)
            if value is not None:
                ties[(name, bit)] = value
    return ties


def pin_settings(cone, port, ties, operation, stored, mask, with_data=True):
    """SAT settings that give one operation on one port."""
    wanted = []
    if port.macro < PF_BANKS or port.letter == "B":
        wanted.append(("CAPTURE", 0, 1))
    if operation.kind == "I":
        wanted.append(("MEN", 0, 0))
        if operation.victim is not None:
            wanted += [("ADDR", bit, value) for bit, value in enumerate(bits_of(operation.victim, ADDRESS_BITS))]
    else:
        write = operation.kind == "W"
        wanted += [("MEN", 0, 1), ("WEN", 0, int(write)), ("REN", 0, int(not write))]
        wanted += [("ADDR", bit, value) for bit, value in enumerate(bits_of(operation.address, ADDRESS_BITS))]
        if not with_data:
            data = None
        elif write:
            data = operation.data
        elif port.letter == "A" and port.macro < PF_BANKS:
            # A read drives the complement of the stored word on DIN, so that
            # a write enable stuck at 1 changes the word that is read.
            data = ~stored & mask
        else:
            data = None
        if data is not None:
            wanted += [("DIN", bit, value) for bit, value in enumerate(bits_of(data, port.width))
                       if mask >> bit & 1]

    settings = []
    groups = collections.OrderedDict()
    for name, bit, value in wanted:
        tie = ties.get((name, bit))
        if tie is not None:
            if tie != value:
                raise GenerationError("%s %s[%d] is tied to %d, the test needs %d"
                                      % (port.label, name, bit, tie, value))
            continue
        groups.setdefault(name, []).append((bit, value))
    for name, values in groups.items():
        # Runs of neighbouring bits as one setting
        values.sort()
        run = [values[0]]
        for bit, value in values[1:] + [(None, None)]:
            if bit is not None and bit == run[-1][0] + 1:
                run.append((bit, value))
                continue
            low = run[0][0]
            text = "".join(str(item[1]) for item in reversed(run))
            settings.append("-set %s %d'b%s" % (cone.slice(port, name, low, len(run)), len(run), text))
            if bit is not None:
                run = [(bit, value)]
    return settings, wanted


# ==============================================================================
# Coverage
# ==============================================================================

FAULT_PINS = ("MEN", "WEN", "REN", "ADDR", "DIN", "DOUT")


def fault_list(port):
    faults = []
    for name in FAULT_PINS:
        width = {"MEN": 1, "WEN": 1, "REN": 1, "ADDR": ADDRESS_BITS}.get(name, port.width)
        for bit in range(width):
            for value in (0, 1):
                faults.append((port.index, name, bit, value))
    return faults


def detected(good, faulty, checks):
    """Checks that see a constant other than expected, and whether a power-up bit is seen both ways."""
    seen = {}
    mismatches = 0
    both_ways = False
    for k, index, bit in checks:
        expected = good[k][index][bit]
        value = faulty[k][index][bit] if faulty[k][index] is not None else None
        if value is None:
            continue
        if value in (0, 1):
            mismatches += value != expected
        elif seen.setdefault(value, expected) != expected:
            both_ways = True
    return mismatches, both_ways


def pin_name(name, bit):
    return name if name in ("MEN", "WEN", "REN") else "%s[%d]" % (name, bit)


# ==============================================================================
# Main
# ==============================================================================

def solve_patterns(cone, solver, ports, ties, masks):
    """One SAT problem a pattern, every port's operation at once.

    A PF write is made only by an update that changes the word, so some words
    cannot be written at all (most with slot 0 empty and slot 1 in use). The
    writes of a pattern without a model are tried alone on their own port's
    cone. A word that has no model there, with every register free, while the
    same write of any word has one, is replaced by the next word of its stream.
    """
    rejected = collections.defaultdict(set)
    seconds = 0.0
    latest = []
    for _ in range(10):
        program = Program(ports, masks, rejected)
        stored = {port.macro: {} for port in ports}
        wanted_all = []
        by_port = []
        for k in range(program.length):
            settings = []
            wanted_k = {}
            by_port.append({})
            for port in ports:
                operation = program.operations[port.index][k]
                previous = stored[port.macro].get(operation.address) if operation.kind == "R" else None
                if operation.kind == "R" and previous is None:
                    raise GenerationError("%s reads %03x before writing it" % (port.label, operation.address))
                port_settings, wanted = pin_settings(cone, port, ties[port.index], operation, previous,
                                                     masks[port.index])
                settings += port_settings
                by_port[k][port.index] = port_settings
                wanted_k[port.index] = wanted
            for port in ports:
                operation = program.operations[port.index][k]
                if operation.kind == "W":
                    stored[port.macro][operation.address] = operation.data
            solver.add("pattern %d" % k, settings)
            wanted_all.append(wanted_k)
        results, run_seconds = solver.run("patterns")
        seconds += run_seconds
        failed = [(name, outcome) for name, outcome, _ in results if outcome != "sat"]
        if not failed:
            return program, [model for _, _, model in results], wanted_all, rejected, seconds

        # Writes of the failing patterns alone, with their word and with any word
        writes = []
        for name, _ in failed:
            k = int(name.split()[1])
            for port in ports:
                operation = program.operations[port.index][k]
                if operation.kind != "W":
                    continue
                label = "%s %s" % (port.label, operation.text())
                solver.add(label, by_port[k][port.index], port=port, model=False)
                free, _ = pin_settings(cone, port, ties[port.index], operation, None, masks[port.index],
                                       with_data=False)
                solver.add(label + " with any word", free, port=port, model=False)
                writes.append((port, operation))
        single, run_seconds = solver.run("writes")
        seconds += run_seconds
        latest = []
        for position, (port, operation) in enumerate(writes):
            (name, outcome, _), (_, free_outcome, _) = single[2 * position:2 * position + 2]
            if "unknown" in (outcome, free_outcome) or "missing" in (outcome, free_outcome):
                raise GenerationError("SAT on %s alone ended without a result" % name)
            if outcome == "unsat" and free_outcome == "unsat":
                raise GenerationError("%s has no model alone, whatever its word" % name)
            if outcome == "unsat":
                rejected[word_stream(port)].add(operation.data)
                latest.append(name)
                print("macro_test_gen: %s has no model alone, word rejected" % name)
        if latest:
            continue

        # The ports of the first failing pattern alone, to name the one that cannot be set
        k = int(failed[0][0].split()[1])
        for port in ports:
            solver.add(port.label, by_port[k][port.index])
        single, _ = solver.run("diagnosis")
        alone = ["%s %s: %s" % (name, program.operations[port.index][k].text(), outcome)
                 for (name, outcome, _), port in zip(single, ports) if outcome != "sat"]
        raise GenerationError("SAT gave %s; pattern %d alone: %s"
                              % (", ".join("%s %s" % item for item in failed), k, "; ".join(alone) or "every port sat"))
    raise GenerationError("writes still without a model after 10 rounds of new words: %s" % "; ".join(latest))


def main():
    parser = argparse.ArgumentParser(description="Scan patterns that test the SRAM macros through their functional pins.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT_LIB))
    parser.add_argument("--threads", type=int, default=int(os.environ.get("THREADS", "4")))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    start = time.time()

    # ---- Design -----------------------------------------------------------------
    cells = read_liberty(args.liberty)
    design = Design(Netlist(args.netlist), cells)
    ports = build_ports(design)
    chains = read_chains(args.chains, design)
    elements = {element.name: element for chain in chains.values() for element in chain}
    stages = {chain: max(element.stage for element in chains[chain]) for chain in chains}
    shifts = max(stages.values())
    print("macro_test_gen: %d instances, %d chains of %d to %d stages"
          % (len(design.netlist.instances), len(chains), min(stages.values()), shifts))

    cone = Cone(design, ports)
    cone.write_verilog(os.path.join(args.out, "cone.v"))
    print("macro_test_gen: %d cells and %d registers in front of the macro pins, inputs %s"
          % (len(cone.cells), len(cone.flops), " ".join(cone.inputs)))
    for name, _ in cone.flops:
        element = elements.get(name)
        if element is None or element.half:
            raise GenerationError("register %s in front of the macro pins is not a full scan stage" % name)

    # ---- Tied pins ----------------------------------------------------------------
    ties = {port.index: port_ties(design, cone, port) for port in ports}
    masks = {port.index: sum(1 << bit for bit in range(port.width) if ("DIN", bit) not in ties[port.index])
             for port in ports}

    # ---- Justification ------------------------------------------------------------
    solver = Solver(cone, args.out, args.liberty, args.threads)
    program, models, wanted_all, rejected, sat_seconds = solve_patterns(cone, solver, ports, ties, masks)
    print("macro_test_gen: %d patterns justified by SAT in %.0f s, %d words rejected"
          % (program.length, sat_seconds, sum(len(words) for words in rejected.values())))

    # Every model again through the Liberty functions, as a check on the solver
    pins = []
    flop_values = []
    for k, model in enumerate(models):
        values = {name: int(model["flops"][index]) for index, (name, _) in enumerate(cone.flops)}
        targets = cone.evaluate(values)
        for key, bits in targets.items():
            offset, size = cone.offsets[key]
            if model["t%d" % key[0]][offset:offset + size] != "".join(str(bit) for bit in bits):
                raise GenerationError("pattern %d: SAT model and Liberty functions differ on %s" % (k, key))
        for index, wanted in wanted_all[k].items():
            for name, bit, value in wanted:
                if targets[(index, name)][bit] != value:
                    raise GenerationError("pattern %d: %s %s[%d] is %d, wanted %d"
                                          % (k, ports[index].label, name, bit, targets[(index, name)][bit], value))
        pins.append({port.index: {name: targets[(port.index, name)] for name in TARGETS} for port in ports})
        flop_values.append(values)

    # ---- Expected captures -------------------------------------------------------
    by_macro = collections.defaultdict(list)
    for port in ports:
        by_macro[port.macro].append(port)
    good = {}
    checks = {}
    for macro, macro_ports in by_macro.items():
        captured = simulate(macro_ports, pins, program.length)
        good[macro] = captured
        checks[macro] = [(k, port.index, bit) for k in range(program.length) for port in macro_ports
                         if captured[k][port.index] is not None
                         for bit in range(port.width) if captured[k][port.index][bit] in (0, 1)]

    # Reads return the words the program wrote
    for port in ports:
        expected_word = None
        words = {}
        for k in range(program.length):
            operation = program.operations[port.index][k]
            value = good[port.macro][k][port.index]
            if expected_word is not None and value is not None:
                got = sum(bit << position for position, bit in enumerate(value) if bit in (0, 1))
                if any(bit not in (0, 1) for bit in value) or got != expected_word:
                    raise GenerationError("%s pattern %d: model captured %s, program expects %x"
                                          % (port.label, k, value, expected_word))
            for other in by_macro[port.macro]:
                other_operation = program.operations[other.index][k]
                if other_operation.kind == "W":
                    words[other_operation.address] = other_operation.data
            if operation.kind == "R":
                expected_word = words[operation.address]

    # ---- Fault simulation --------------------------------------------------------
    outcome = {}
    dictionary = {}
    for port in ports:
        macro_ports = by_macro[port.macro]
        for fault in fault_list(port):
            faulty = simulate(macro_ports, pins, program.length, fault)
            mismatches, both_ways = detected(good[port.macro], faulty, checks[port.macro])
            outcome[fault] = mismatches > 0 or both_ways
            dictionary[fault] = (mismatches, both_ways)

    # ---- Reasons for faults the function cannot show -----------------------------
    seen = {}
    for port in ports:
        for name in TARGETS:
            for bit in range(len(cone.targets[(port.index, name)])):
                seen[(port.index, name, bit)] = {pins[k][port.index][name][bit] for k in range(program.length)}

    # A proof is a claim on one port's pins under conditions on the same port.
    # Claims with the same port and conditions go in one problem, and a group
    # that fails is split into single claims.
    def always(port, name, bit, value):
        return (port.index, (), ((name, bit, value),))

    def never_writes(port):
        return (port.index, (("MEN", 0, 1),), (("WEN", 0, 0),))

    def idle_quiet(port):
        return (port.index, (("MEN", 0, 0),), (("WEN", 0, 0), ("REN", 0, 0)))

    candidates = {}
    for fault, found in outcome.items():
        if found:
            continue
        index, name, bit, value = fault
        port = ports[index]
        options = []
        if name == "DOUT":
            options.append(("DOUT is never captured by the function", [always(port, "CAPTURE", 0, 0)]))
            writers = [always(other, "DIN", bit, value) if (1 - value) not in seen[(other.index, "DIN", bit)]
                       else never_writes(other) for other in by_macro[port.macro]]
            options.append(("the function never stores %d in this bit" % (1 - value), writers))
        else:
            options.append(("tied to %d by the function" % value, [always(port, name, bit, value)]))
            if name == "MEN" and value == 1:
                options.append(("WEN and REN are 0 whenever MEN is 0", [idle_quiet(port)]))
            if name in ("WEN", "REN") and value == 1:
                options.append(("%s is 1 whenever MEN is 1, and MEN low masks it" % name,
                                [(port.index, (("MEN", 0, 1),), ((name, 0, 1),))]))
            if name == "DIN":
                options.append(("the port never writes", [never_writes(port)]))
            if name == "REN" and value == 1:
                options.append(("only DOUT changes, and DOUT is never captured", [always(port, "CAPTURE", 0, 0)]))
        candidates[fault] = options

    # The pattern models are witnesses: an option that one of them refutes is dropped
    def refuted(claim):
        index, conditions, items = claim
        for k in range(program.length):
            values = pins[k][index]
            if all(values[name][bit] == value for name, bit, value in conditions):
                if any(values[name][bit] != value for name, bit, value in items):
                    return True
        return False

    for fault in candidates:
        candidates[fault] = [(text, claims) for text, claims in candidates[fault]
                             if not any(refuted(claim) for claim in claims)]

    def setting(port_index, name, bit, value):
        return cone.slice(ports[port_index], name, bit, 1), "1'b%d" % value

    verdict = {}
    proof_seconds = 0.0
    proof_runs = 0

    def prove(claims):
        nonlocal proof_seconds, proof_runs
        groups = collections.OrderedDict()
        for claim in claims:
            for item in claim[2]:
                if (claim[0], claim[1], (item,)) not in verdict:
                    groups.setdefault(claim[:2], set()).add(item)
        for single in (False, True):
            batches = []
            for (index, conditions), items in groups.items():
                items = sorted(items)
                for part in ([[item] for item in items] if single else [items]):
                    settings = ["-set %s %s" % setting(index, *condition) for condition in conditions]
                    problems = [setting(index, *item) for item in part]
                    solver.add((index, conditions, tuple(part)), settings, problems, ports[index])
                    batches.append((index, conditions, tuple(part)))
            if not batches:
                break
            results, seconds = solver.run("proofs")
            proof_seconds += seconds
            proof_runs += len(results)
            retry = collections.OrderedDict()
            for (index, conditions, part), (_, result, _) in zip(batches, results):
                if result not in ("proved", "disproved"):
                    raise GenerationError("proof on %s ended without a result (%s)" % (ports[index].label, result))
                if result == "proved" or len(part) == 1:
                    for item in part:
                        verdict[(index, conditions, (item,))] = result
                else:
                    retry.setdefault((index, conditions), set()).update(part)
            groups = retry

    def holds(claim):
        return all(verdict.get((claim[0], claim[1], (item,))) == "proved" for item in claim[2])

    reasons = {}
    pending = dict(candidates)
    for round_index in range(max((len(options) for options in candidates.values()), default=0)):
        claims = [claim for options in pending.values() if round_index < len(options)
                  for claim in options[round_index][1]]
        prove(claims)
        for fault in list(pending):
            options = pending[fault]
            if round_index < len(options) and all(holds(claim) for claim in options[round_index][1]):
                reasons[fault] = options[round_index][0]
                del pending[fault]
    uncovered = list(pending)
    print("macro_test_gen: %d proof problems in %.0f s, %d faults shown untestable"
          % (proof_runs, proof_seconds, len(reasons)))

    # ---- Scan loads and unload checks --------------------------------------------
    load_lines = []
    for k in range(program.length):
        vectors = [0] * shifts
        for chain, members in chains.items():
            for element in members:
                if element.half:
                    continue
                value = flop_values[k].get(element.name, 0)
                cycle = shifts - element.stage
                vectors[cycle] |= (value ^ element.inverted_in) << chain
        load_lines.extend("%02x" % vector for vector in vectors)

    observer = {port.index: port.index for port in ports}
    for port in ports:
        if port.macro >= PF_BANKS and port.letter == "A":
            observer[port.index] = next(other.index for other in by_macro[port.macro] if other.letter == "B")
    check_lines = []
    counts = collections.Counter()
    for macro, entries in checks.items():
        for k, index, bit in entries:
            port = ports[index]
            element = elements[port.capture_flops[bit]]
            if element.half:
                raise GenerationError("capture register %s is not a full scan stage" % element.name)
            value = good[macro][k][index][bit]
            cycle = stages[element.chain] - element.stage
            check_lines.append((k, cycle, element.chain, index, value ^ element.inverted_out))
            counts[index] += 1
    check_lines.sort()
    if any(k > 0xfff or cycle > 0xfff for k, cycle, _, _, _ in check_lines):
        raise GenerationError("pattern or cycle number beyond the check format")

    with open(os.path.join(args.out, "loads.hex"), "w") as out:
        out.write("// Generated by scripts/macro_test_gen.py from %s\n" % args.netlist)
        out.write("\n".join(load_lines) + "\n")
    with open(os.path.join(args.out, "checks.hex"), "w") as out:
        out.write("// Generated by scripts/macro_test_gen.py from %s\n" % args.netlist)
        for k, cycle, chain, index, value in check_lines:
            out.write("%03x%03x%x%02x%x\n" % (k, cycle, chain, index, value))

    with open(os.path.join(args.out, "macro_test.svh"), "w") as out:
        out.write("// Generated by scripts/macro_test_gen.py from %s\n\n" % args.netlist)
        out.write("localparam int PATTERNS = %d;\n" % program.length)
        out.write("localparam int SHIFTS   = %d;\n" % shifts)
        out.write("localparam int CHECKS   = %d;\n" % len(check_lines))
        out.write("localparam int PORTS    = %d;\n\n" % len(ports))
        out.write("localparam int PORT_MACRO [PORTS] = '{%s};\n" % ", ".join(str(port.macro) for port in ports))
        out.write("localparam byte PORT_LETTER [PORTS] = '{%s};\n" % ", ".join(
            '"%s"' % port.letter for port in ports))
        out.write("localparam int OBSERVER [PORTS] = '{%s};\n" % ", ".join(
            str(observer[port.index]) for port in ports))

    # ---- Bookkeeping ---------------------------------------------------------------
    with open(os.path.join(args.out, "patterns.tsv"), "w") as out:
        out.write("# Generated by scripts/macro_test_gen.py from %s\n" % args.netlist)
        out.write("# pattern\tmacro\tport\toperation\tcapture_enable\tcaptured\n")
        for k in range(program.length):
            for port in ports:
                value = good[port.macro][k][port.index]
                if value is None:
                    captured = "-"
                elif all(bit in (0, 1) for bit in value):
                    captured = "%x" % sum(bit << position for position, bit in enumerate(value))
                else:
                    captured = "unknown"
                out.write("%d\t%d\t%s\t%s\t%d\t%s\n" % (k, port.macro, port.letter,
                                                         program.operations[port.index][k].text(),
                                                         pins[k][port.index]["CAPTURE"][0], captured))

    rows = []
    summary = collections.OrderedDict()
    for port in ports:
        tally = summary.setdefault(port.index, collections.Counter())
        for name in FAULT_PINS:
            width = 1 if name in ("MEN", "WEN", "REN") else ADDRESS_BITS if name == "ADDR" else port.width
            for bit in range(width):
                if name == "DOUT":
                    values = {good[port.macro][k][port.index][bit] for k, index, position in checks[port.macro]
                              if index == port.index and position == bit}
                else:
                    values = seen[(port.index, name, bit)]
                states = []
                for value in (0, 1):
                    fault = (port.index, name, bit, value)
                    if outcome[fault]:
                        states.append("detected")
                        tally["detected"] += 1
                    elif fault in reasons:
                        states.append("untestable: " + reasons[fault])
                        tally["untestable"] += 1
                    else:
                        states.append("NOT COVERED")
                        tally["uncovered"] += 1
                rows.append((port.macro, port.letter, pin_name(name, bit),
                             "".join(str(value) for value in sorted(values) if value in (0, 1)) or "-",
                             states[0], states[1]))
    with open(os.path.join(args.out, "coverage.tsv"), "w") as out:
        out.write("# Generated by scripts/macro_test_gen.py from %s\n" % args.netlist)
        out.write("# macro\tport\tpin\tvalues\tstuck_at_0\tstuck_at_1\n")
        for row in rows:
            out.write("\t".join(str(field) for field in row) + "\n")

    # Failing bits of each detected fault, for diagnosis. A fault seen through
    # power-up contents fails on at least the listed count.
    with open(os.path.join(args.out, "faults.tsv"), "w") as out:
        out.write("# Generated by scripts/macro_test_gen.py from %s\n" % args.netlist)
        out.write("# macro\tport\tpin\tstuck_at\tfailing_bits\tpower_up\n")
        for fault, (mismatches, both_ways) in dictionary.items():
            if not outcome[fault]:
                continue
            port = ports[fault[0]]
            out.write("%d\t%s\t%s\t%d\t%d\t%s\n" % (port.macro, port.letter, pin_name(fault[1], fault[2]),
                                                   fault[3], mismatches, "yes" if both_ways else "no"))

    cycles = program.length * (shifts + 1) + shifts
    lines = ["patterns        %d" % program.length,
             "shift cycles    %d" % shifts,
             "tester cycles   %d" % cycles,
             "tester time     %.3f ms at %d ns" % (cycles * PERIOD_NS * 1e-6, PERIOD_NS),
             "checked bits    %d" % len(check_lines),
             "cone            %d cells, %d registers" % (len(cone.cells), len(cone.flops)),
             "PF addresses    %s" % " ".join("%03x" % address for address in program.address_sets["PF"]),
             "WB addresses    %s" % " ".join("%03x" % address for address in program.address_sets["WB"]),
             "rejected words  %d" % sum(len(words) for words in rejected.values()),
             "", "port\tchecked\tdetected\tuntestable\tuncovered"]
    for port in ports:
        tally = summary[port.index]
        lines.append("%s\t%d\t%d\t%d\t%d" % (port.label, counts[observer[port.index]], tally["detected"],
                                            tally["untestable"], tally["uncovered"]))
    grouped = collections.Counter()
    for fault, text in reasons.items():
        port = ports[fault[0]]
        kind = "PF" if port.macro < PF_BANKS else "WB"
        grouped[(kind, port.letter, fault[1], fault[3], text)] += 1
    if rejected:
        lines += ["", "words without a model, replaced"]
        for stream in sorted(rejected, key=str):
            label = ports[stream].label if isinstance(stream, int) else stream
            lines += ["%s\t%x" % (label, word) for word in sorted(rejected[stream])]
    lines += ["", "untestable faults by kind"]
    for (kind, letter, name, value, text), count in sorted(grouped.items()):
        lines.append("%s %s %s stuck-at-%d\t%d\t%s" % (kind, letter, name, value, count, text))
    with open(os.path.join(args.out, "summary.txt"), "w") as out:
        out.write("# Generated by scripts/macro_test_gen.py from %s\n" % args.netlist)
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print("macro_test_gen: done in %.0f s" % (time.time() - start))

    if uncovered:
        for fault in uncovered[:20]:
            print("NOT COVERED %s %s[%d] stuck-at-%d" % (ports[fault[0]].label, fault[1], fault[2], fault[3]))
        print("macro_test_gen: %d faults neither detected nor shown untestable" % len(uncovered))
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except GenerationError as error:
        print("macro_test_gen: %s" % error, file=sys.stderr)
        sys.exit(1)
