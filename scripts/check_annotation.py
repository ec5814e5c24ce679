#!/usr/bin/env python3
# ==============================================================================
# check_annotation.py : SDF annotation of the routed netlist's cell models
# ==============================================================================
import argparse
import collections
import itertools
import os
import re
import sys

COVERAGE_KEYS = ("instances_annotatable", "instances_full", "instances_partial", "instances_none",
                 "path_rows_default")
SUMMARY_KEYS = (
    "sdf_cells", "cells_matched", "cells_not_found", "celltype_mismatch",
    "iopath_total", "iopath_applied", "interconnect_total", "interconnect_applied", "interconnect_unresolved",
    "timingcheck_total", "timingcheck_applied", "not_applied", "empty_components", "negative_clamped",
    "skipped_constructs", "parse_errors", "instances_annotatable", "instances_full", "instances_partial",
    "instances_none", "path_rows_default",
)

SDF_EDGES = ("posedge", "negedge", "01", "10", "0z", "z1", "1z", "z0")

# Transition of a path delay taken from each SDF value position, by the number of values given.
TRANSITIONS = ("01", "10", "0z", "z1", "1z", "z0")
VALUE_OF_TRANSITION = {
    1: (0, 0, 0, 0, 0, 0),
    2: (0, 1, 0, 0, 1, 1),
    3: (0, 1, 2, 0, 2, 1),
    6: (0, 1, 2, 3, 4, 5),
    12: (0, 1, 2, 3, 4, 5),
}
COMPONENT_NAMES = {"01": "rise", "10": "fall"}

# SDF check kind: model checks it annotates, the component each value sets, and whether the SDF's first
# terminal is the model's data event (setup and hold) or its reference event (recovery, removal, skew).
SDF_CHECKS = {
    "SETUP": ({"$setup": ("setup",), "$setuphold": ("setup",)}, "data"),
    "HOLD": ({"$hold": ("hold",), "$setuphold": ("hold",)}, "data"),
    "SETUPHOLD": ({"$setuphold": ("setup", "hold"), "$setup": ("setup", None), "$hold": (None, "hold")}, "data"),
    "RECOVERY": ({"$recovery": ("recovery",), "$recrem": ("recovery",)}, "reference"),
    "REMOVAL": ({"$removal": ("removal",), "$recrem": ("removal",)}, "reference"),
    "RECREM": ({"$recrem": ("recovery", "removal"), "$recovery": ("recovery", None),
                "$removal": (None, "removal")}, "reference"),
    "SKEW": ({"$skew": ("skew",)}, "reference"),
    "WIDTH": ({"$width": ("width",)}, None),
    "PERIOD": ({"$period": ("period",)}, None),
}
MODEL_CHECKS = {
    "$setup": ("data", "reference", ("setup",)),
    "$hold": ("reference", "data", ("hold",)),
    "$setuphold": ("reference", "data", ("setup", "hold")),
    "$recovery": ("reference", "data", ("recovery",)),
    "$removal": ("reference", "data", ("removal",)),
    "$recrem": ("reference", "data", ("recovery", "removal")),
    "$skew": ("reference", "data", ("skew",)),
    "$width": ("reference", None, ("width",)),
    "$period": ("reference", None, ("period",)),
}
# Exemption names: the model checks each covers, their components, and the terminal named after it.
EXEMPTION_KINDS = {
    "setuphold": (("$setuphold", "$setup", "$hold"), ("setup", "hold"), "data"),
    "setup": (("$setuphold", "$setup"), ("setup",), "data"),
    "hold": (("$setuphold", "$hold"), ("hold",), "data"),
    "recrem": (("$recrem", "$recovery", "$removal"), ("recovery", "removal"), "reference"),
    "recovery": (("$recrem", "$recovery"), ("recovery",), "reference"),
    "removal": (("$recrem", "$removal"), ("removal",), "reference"),
    "width": (("$width",), ("width",), "reference"),
    "period": (("$period",), ("period",), "reference"),
}


class CheckError(Exception):
    pass


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def squeeze(text):
    return re.sub(r"\s+", "", text)


# ==============================================================================
# Conditions
# ==============================================================================
# Conditions are compared as functions of their signals, so that (B == 1'b0), !B and a reordered
# conjunction are one condition, as the simulator treats them.

CONDITION_TOKEN = re.compile(r"\s*(===|!==|==|!=|&&|\|\||~\^|\^~|[!~&|^()]|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|"
                             r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)")
BINARY_LEVELS = (("||",), ("&&",), ("|",), ("^", "~^", "^~"), ("&",), ("==", "!=", "===", "!=="))
condition_cache = {}


def condition_tokens(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = CONDITION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise CheckError(f"condition '{text}' cannot be read at '{text[position:]}'")
        tokens.append(match.group(1))
        position = match.end()
        while position < len(text) and text[position].isspace():
            position += 1
    return tokens


def constant_value(token):
    match = re.fullmatch(r"\d*'([bBhHdD])([0-9a-fA-F_]+)", token)
    if match:
        return int(match.group(2).replace("_", ""), {"b": 2, "h": 16, "d": 10}[match.group(1).lower()]) & 1
    if token.isdigit():
        return int(token) & 1
    return None


def parse_condition(tokens):
    """Expression tree of a condition: ('var', name), ('const', v), ('not', x) or (operator, a, b)."""
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = peek()
        if token is None:
            raise CheckError("condition ends early")
        if token in ("!", "~"):
            take()
            return ("not", primary())
        if token == "(":
            take()
            node = level(0)
            if take() != ")":
                raise CheckError("condition has an unbalanced parenthesis")
            return node
        take()
        value = constant_value(token)
        if value is not None:
            return ("const", value)
        if re.fullmatch(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?", token):
            return ("var", token.lstrip("\\"))
        raise CheckError(f"condition holds an unexpected '{token}'")

    def level(depth):
        if depth == len(BINARY_LEVELS):
            return primary()
        node = level(depth + 1)
        while peek() in BINARY_LEVELS[depth]:
            operator = take()
            node = (operator, node, level(depth + 1))
        return node

    tree = level(0)
    if position[0] != len(tokens):
        raise CheckError(f"condition has trailing '{' '.join(tokens[position[0]:])}'")
    return tree


def evaluate(node, values):
    kind = node[0]
    if kind == "var":
        return values[node[1]]
    if kind == "const":
        return node[1]
    if kind == "not":
        return 1 - evaluate(node[1], values)
    left = evaluate(node[1], values)
    right = evaluate(node[2], values)
    if kind in ("&&", "&"):
        return left & right
    if kind in ("||", "|"):
        return left | right
    if kind == "^":
        return left ^ right
    if kind in ("~^", "^~", "==", "==="):
        return 1 - (left ^ right)
    return left ^ right


def variables(node, found):
    if node[0] == "var":
        found.add(node[1])
    elif node[0] == "not":
        variables(node[1], found)
    elif node[0] != "const":
        variables(node[1], found)
        variables(node[2], found)
    return found


def condition_function(text):
    """Signals and expression tree of a condition."""
    key = squeeze(text)
    if key not in condition_cache:
        tree = parse_condition(condition_tokens(text))
        condition_cache[key] = (variables(tree, set()), tree)
    return condition_cache[key]


def same_condition(first, second):
    if squeeze(first) == squeeze(second):
        return True
    names_first, tree_first = condition_function(first)
    names_second, tree_second = condition_function(second)
    names = sorted(names_first | names_second)
    for bits in itertools.product((0, 1), repeat=len(names)):
        values = dict(zip(names, bits))
        if evaluate(tree_first, values) != evaluate(tree_second, values):
            return False
    return True


def tidy_condition(text):
    text = re.sub(r"\s+", " ", text.strip())
    while text.startswith("(") and text.endswith(")") and balanced(text[1:-1]):
        text = text[1:-1].strip()
    return text


def balanced(text):
    depth = 0
    for character in text:
        depth += {"(": 1, ")": -1}.get(character, 0)
        if depth < 0:
            return False
    return depth == 0


# ==============================================================================
# Cell models
# ==============================================================================

def strip_comments(text):
    """Comments blanked in one pass, so that //*** does not open a block comment."""
    def blank(match):
        found = match.group(0)
        return found if found.startswith('"') else "\n" * found.count("\n") or " "
    return re.sub(r'"(?:\\.|[^"\\\n])*"|//[^\n]*|/\*.*?\*/', blank, text, flags=re.S)


def preprocess(text, path, defines):
    """Verilog text with comments removed and conditional compilation resolved."""
    text = strip_comments(text)
    defined = set(defines)
    kept = []
    stack = []
    for number, line in enumerate(text.split("\n"), 1):
        words = line.split()
        directive = words[0] if words and words[0].startswith("`") else None
        active = all(state[0] for state in stack)
        if directive in ("`ifdef", "`ifndef"):
            if len(words) < 2:
                raise CheckError(f"{path}:{number}: {directive} without a name")
            taken = (words[1] in defined) == (directive == "`ifdef")
            stack.append([taken, taken])
        elif directive == "`elsif":
            if not stack:
                raise CheckError(f"{path}:{number}: `elsif without `ifdef")
            taken = not stack[-1][1] and words[1] in defined
            stack[-1] = [taken, stack[-1][1] or taken]
        elif directive == "`else":
            if not stack:
                raise CheckError(f"{path}:{number}: `else without `ifdef")
            stack[-1] = [not stack[-1][1], True]
        elif directive == "`endif":
            if not stack:
                raise CheckError(f"{path}:{number}: `endif without `ifdef")
            stack.pop()
        elif directive == "`define" and active:
            defined.add(words[1])
        elif directive == "`undef" and active:
            defined.discard(words[1])
        elif directive:
            pass
        elif active:
            kept.append(line)
            continue
        kept.append("")
    if stack:
        raise CheckError(f"{path}: unterminated `ifdef")
    return "\n".join(kept)


def split_top(text, separator):
    parts = []
    depth = 0
    current = []
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(character)
    parts.append("".join(current))
    return parts


def closing(text, start):
    """Index just past the parenthesis that closes the one at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index + 1
    raise CheckError(f"unbalanced parenthesis in '{text}'")


class CellModel:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, width or None, lsb)
        self.items = []        # dict per path or timing check
        self.slots = []        # (item index, bit label, component)
        self.path_rows = []    # item indexes of paths

    def bits(self, port):
        """Bits of a terminal reference: port, port[i] or port[m:l]."""
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?", port.strip())
        if not match or match.group(1) not in self.ports:
            raise CheckError(f"{self.name}: terminal '{port}' is not a port")
        name = match.group(1)
        width = self.ports[name][1]
        if match.group(2) is None:
            if width is None:
                return [(name, None)]
            low = self.ports[name][2]
            return [(name, bit) for bit in range(low, low + width)]
        first = int(match.group(2))
        last = int(match.group(3)) if match.group(3) is not None else first
        return [(name, bit) for bit in range(min(first, last), max(first, last) + 1)]


def read_ports(model, header, body):
    direction_pattern = re.compile(
        r"\b(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([^;]*);")
    for match in direction_pattern.finditer(body):
        for name in match.group(4).split(","):
            name = name.strip()
            if not name:
                continue
            if match.group(2) is None:
                model.ports[name] = (match.group(1), None, 0)
            else:
                first, last = int(match.group(2)), int(match.group(3))
                model.ports[name] = (match.group(1), abs(first - last) + 1, min(first, last))
    direction = None
    width = None
    for part in header.split(","):
        words = re.match(r"\s*(?:(input|output|inout)\b\s*(?:wire|reg|logic)?\s*)?"
                         r"(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\])?\s*([A-Za-z_][\w$]*)\s*$", part)
        if not words:
            continue
        if words.group(1):
            direction = words.group(1)
            width = None if words.group(2) is None else (int(words.group(2)), int(words.group(3)))
        if direction and words.group(4) not in model.ports:
            if width is None:
                model.ports[words.group(4)] = (direction, None, 0)
            else:
                model.ports[words.group(4)] = (direction, abs(width[0] - width[1]) + 1, min(width))


def parse_event(model, text):
    """Edge, terminal bits and condition of a timing check event."""
    condition = None
    if "&&&" in text:
        text, condition = text.split("&&&", 1)
        condition = tidy_condition(condition)
        condition_function(condition)
    text = text.strip()
    edge = None
    match = re.match(r"(posedge|negedge)\s+(.*)$", text) or re.match(r"(edge\s*\[[^\]]*\])\s*(.*)$", text)
    if match:
        edge = squeeze(match.group(1))
        text = match.group(2)
    return edge, text.strip(), model.bits(text), condition


def add_path(model, statement):
    condition = None
    kind = "plain"
    text = statement.strip()
    if text.startswith("ifnone"):
        kind = "ifnone"
        text = text[len("ifnone"):].strip()
    elif re.match(r"if\s*\(", text):
        start = text.index("(")
        end = closing(text, start)
        condition = tidy_condition(text[start + 1:end - 1])
        condition_function(condition)
        kind = "if"
        text = text[end:].strip()
    if not text.startswith("("):
        raise CheckError(f"{model.name}: cannot read specify statement '{statement.strip()}'")
    end = closing(text, 0)
    inner = text[1:end - 1].strip()
    rest = text[end:].strip()
    if not rest.startswith("="):
        raise CheckError(f"{model.name}: path without delays '{statement.strip()}'")
    delays = rest[1:].strip()
    if delays.startswith("(") and closing(delays, 0) == len(delays):
        delays = delays[1:-1]
    delay_count = len(split_top(delays, ","))

    edge = None
    match = re.match(r"(posedge|negedge)\s+(.*)$", inner, re.S)
    if match:
        edge, inner = match.group(1), match.group(2)
    match = re.match(r"(.*?)\s*([+-]?)\s*(=>|\*>)\s*(.*)$", inner, re.S)
    if not match:
        raise CheckError(f"{model.name}: cannot read path '{statement.strip()}'")
    sources, polarity, operator, target = match.groups()
    data = None
    data_polarity = ""
    if target.startswith("("):
        target = target[1:target.rindex(")")]
        target, data_polarity, data = re.match(r"(.*?)\s*([+-]?):\s*(.*)$", target, re.S).groups()
    source_bits = [bit for source in split_top(sources, ",") for bit in model.bits(source)]
    target_bits = [bit for target_port in split_top(target, ",") for bit in model.bits(target_port)]
    if operator == "=>" and len(source_bits) != len(target_bits):
        raise CheckError(f"{model.name}: parallel path with unequal widths '{statement.strip()}'")
    pairs = list(zip(source_bits, target_bits)) if operator == "=>" else \
        [(source, target_bit) for source in source_bits for target_bit in target_bits]

    source_text = ", ".join(squeeze(source) for source in split_top(sources, ","))
    target_text = ", ".join(squeeze(port) for port in split_top(target, ","))
    if data is not None:
        data = re.sub(r"\s+", " ", data.strip())
        target_text = f"({target_text} {data_polarity}: {data})"
    prefix = {"if": f"if ({condition}) ", "ifnone": "ifnone ", "plain": ""}[kind]
    text_form = f"{prefix}({edge + ' ' if edge else ''}{source_text} {polarity}{operator} {target_text})"

    transitions = ("01", "10") if delay_count < 3 else TRANSITIONS
    index = len(model.items)
    connections = []
    for (source, source_bit), (target_port, target_bit) in pairs:
        components = {}
        for transition in transitions:
            label = target_port if target_bit is None else f"{target_port}[{target_bit}]"
            if len(source_bits) > 1:
                label = f"{source if source_bit is None else f'{source}[{source_bit}]'}->{label}"
            components[transition] = len(model.slots)
            model.slots.append((index, label, COMPONENT_NAMES.get(transition, transition)))
        connections.append((source, source_bit, target_port, target_bit, components))
    model.items.append({"kind": "path", "text": text_form, "edge": edge, "condition": condition,
                        "condition_kind": kind, "connections": connections})
    model.path_rows.append(index)


def add_check(model, statement):
    match = re.match(r"(\$\w+)\s*\((.*)\)\s*$", statement.strip(), re.S)
    if not match or match.group(1) not in MODEL_CHECKS:
        raise CheckError(f"{model.name}: unsupported timing check '{statement.strip()}'")
    name = match.group(1)
    arguments = [argument.strip() for argument in split_top(match.group(2), ",")]
    first_role, second_role, components = MODEL_CHECKS[name]
    events = {first_role: parse_event(model, arguments[0])}
    if second_role:
        events[second_role] = parse_event(model, arguments[1])
    reference = events["reference"]
    data = events.get("data")

    def event_text(event):
        edge, terminal, _, condition = event
        return f"{edge + ' ' if edge else ''}{terminal}{' &&& ' + condition if condition else ''}"

    ordered = [events[first_role]] + ([events[second_role]] if second_role else [])
    text_form = f"{name}({', '.join(event_text(event) for event in ordered)})"
    index = len(model.items)
    slots = {}
    reference_bits = reference[2]
    data_bits = data[2] if data else [(None, None)]
    for reference_bit in reference_bits:
        for data_bit in data_bits:
            labels = []
            if len(reference_bits) > 1:
                labels.append(f"{reference_bit[0]}[{reference_bit[1]}]")
            if data and data_bit[1] is not None:
                labels.append(f"{data_bit[0]}[{data_bit[1]}]")
            for component in components:
                slots[(reference_bit, data_bit, component)] = len(model.slots)
                model.slots.append((index, ",".join(labels), component))
    model.items.append({"kind": "check", "name": name, "text": text_form, "reference": reference, "data": data,
                        "slots": slots})


def read_models(paths, defines):
    models = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"missing model file {path}")
        with open(path, errors="replace") as handle:
            text = preprocess(handle.read(), path, defines)
        for match in re.finditer(r"\bmodule\s+([A-Za-z_][\w$]*)\s*(?:\((.*?)\))?\s*;(.*?)\bendmodule\b", text, re.S):
            model = CellModel(match.group(1))
            read_ports(model, match.group(2) or "", match.group(3))
            for block in re.findall(r"\bspecify\b(.*?)\bendspecify\b", match.group(3), re.S):
                for statement in block.split(";"):
                    statement = statement.strip()
                    if not statement or re.match(r"(specparam|pulsestyle_\w+|showcancelled|noshowcancelled)\b",
                                                 statement):
                        continue
                    if statement.startswith("$"):
                        add_check(model, statement)
                    else:
                        add_path(model, statement)
            if model.name in models:
                raise CheckError(f"{path}: model {model.name} is defined twice")
            models[model.name] = model
    return models


# ==============================================================================
# Netlist
# ==============================================================================

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1",
            "tri", "wand", "wor", "parameter", "localparam", "defparam", "specify", "endspecify", "function",
            "task", "initial", "always", "generate", "endgenerate", "genvar", "integer", "real", "time"}


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing netlist {path}")
    with open(path) as handle:
        text = handle.read()
    text = strip_comments(text)
    modules = re.findall(r"\bmodule\s+([A-Za-z_][\w$]*)", text)
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, a flat netlist holds one")
    top = CellModel(modules[0])
    header = re.search(r"\bmodule\s+[A-Za-z_][\w$]*\s*\((.*?)\)\s*;", text, re.S)
    read_ports(top, header.group(1) if header else "", text)
    instances = {}
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             text, re.M):
        if match.group(1) in KEYWORDS:
            continue
        name = match.group(2)[1:] if match.group(2).startswith("\\") else match.group(2)
        if name in instances:
            raise CheckError(f"{path}: instance {name} declared twice")
        instances[name] = match.group(1)
    if not instances:
        raise CheckError(f"{path} holds no instances")
    return top, instances


# ==============================================================================
# SDF
# ==============================================================================

SDF_TOKEN = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()"\\])+')


def read_sdf(path):
    """Nested lists of the SDF's parenthesised forms."""
    if not os.path.isfile(path):
        raise CheckError(f"missing SDF {path}")
    with open(path, errors="replace") as handle:
        text = handle.read()
    stack = [[]]
    for token in SDF_TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise CheckError(f"{path}: unbalanced closing parenthesis")
            form = stack.pop()
            stack[-1].append(form)
        else:
            stack[-1].append(token)
    if len(stack) != 1:
        raise CheckError(f"{path} ends inside a form")
    forms = [form for form in stack[0] if isinstance(form, list)]
    if len(forms) != 1 or not forms[0] or forms[0][0] != "DELAYFILE":
        raise CheckError(f"{path} is not one DELAYFILE")
    return forms[0]


def flatten(form):
    if isinstance(form, list):
        return "(" + " ".join(flatten(part) for part in form) + ")"
    return form


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_path(name, divider):
    """Hierarchy parts of an SDF path; escaped dividers stay in their part."""
    parts = []
    current = []
    index = 0
    while index < len(name):
        if name[index] == "\\" and index + 1 < len(name):
            current.append(name[index + 1])
            index += 2
            continue
        if name[index] == divider:
            parts.append("".join(current))
            current = []
        else:
            current.append(name[index])
        index += 1
    parts.append("".join(current))
    return parts


def port_reference(text):
    """Port name and bit of an SDF port, bit None when no index is given."""
    match = re.fullmatch(r"(.*?)\[(\d+)\]", text)
    if match and not match.group(1).endswith("\\"):
        return match.group(1), int(match.group(2))
    return text, None


def selected_value(form, field):
    """Selected number of an rvalue, None when empty."""
    if not isinstance(form, list):
        raise CheckError(f"delay value {form} is not parenthesised")
    if not form:
        return None
    if len(form) != 1 or isinstance(form[0], list):
        raise CheckError(f"cannot read delay value {flatten(form)}")
    fields = form[0].split(":")
    if len(fields) == 1:
        text = fields[0]
    elif len(fields) == 3:
        text = fields[field]
    else:
        raise CheckError(f"cannot read delay value {flatten(form)}")
    if text == "":
        return None
    return float(text)


# ==============================================================================
# Matching
# ==============================================================================

class Annotation:
    """SDF entries matched against the models, per instance and slot."""

    def __init__(self, models, top, instances, field, port_wires):
        self.models = models
        self.port_wires = port_wires
        self.top = top
        self.instances = instances
        self.field = field
        self.counts = collections.Counter()
        self.unmatched = []          # (instance, cell, entry, reason)
        self.port_bound = []         # (port, largest value)
        self.state = {}              # instance: bytearray per slot, 0 untouched, 1 empty value, 2 annotated
        self.touched_rows = collections.defaultdict(set)
        self.failed_instances = set()
        self.cache = {}

    # ---- Cells -------------------------------------------------------------------
    def cell(self, form):
        self.counts["sdf_cells"] += 1
        celltype = None
        instance_form = None
        sections = []
        for part in form[1:]:
            if isinstance(part, list) and part and part[0] == "CELLTYPE":
                celltype = part[1].strip('"') if len(part) > 1 else ""
            elif isinstance(part, list) and part and part[0] == "INSTANCE":
                instance_form = part
            elif isinstance(part, list):
                sections.append(part)
            else:
                self.counts["parse_errors"] += 1
        if celltype is None or instance_form is None:
            self.counts["parse_errors"] += 1
            return
        if len(instance_form) > 2 or (len(instance_form) == 2 and instance_form[1] == "*"):
            self.counts["skipped_constructs"] += 1
            self.unmatched.append(("", celltype, flatten(instance_form), "unsupported INSTANCE form"))
            return
        path = instance_form[1] if len(instance_form) == 2 else ""
        name = None
        model = None
        if path == "":
            if celltype == self.top.name:
                self.counts["cells_matched"] += 1
                name = ""
            else:
                self.counts["celltype_mismatch"] += 1
                self.unmatched.append(("", celltype, "CELL", f"top CELLTYPE is not {self.top.name}"))
        else:
            parts = split_path(path, self.divider)
            name = parts[0] if len(parts) == 1 else None
            if name is None or name not in self.instances:
                self.counts["cells_not_found"] += 1
                self.unmatched.append((unescape(path), celltype, "CELL", "no such instance in the netlist"))
                name = None
            elif self.instances[name] != celltype:
                self.counts["celltype_mismatch"] += 1
                self.unmatched.append((name, celltype, "CELL", f"netlist cell is {self.instances[name]}"))
                name = None
            else:
                self.counts["cells_matched"] += 1
                model = self.models.get(celltype)
                self.sdf_instances.add(name)
                if model is not None and name not in self.state:
                    self.state[name] = bytearray(len(model.slots))
        for section in sections:
            self.section(section, name, celltype, model)

    def section(self, section, name, celltype, model):
        kind = section[0]
        if kind == "DELAY":
            for block in section[1:]:
                if not isinstance(block, list) or block[0] not in ("ABSOLUTE", "INCREMENT"):
                    self.counts["skipped_constructs"] += 1
                    self.unmatched.append((name or "", celltype, flatten(block)[:120], "unsupported DELAY form"))
                    continue
                for entry in block[1:]:
                    self.delay_entry(entry, name, celltype, model)
        elif kind == "TIMINGCHECK":
            for entry in section[1:]:
                self.check_entry(entry, name, celltype, model)
        else:
            self.counts["skipped_constructs"] += 1
            self.unmatched.append((name or "", celltype, flatten(section)[:120], f"unsupported {kind} section"))

    # ---- Delays ------------------------------------------------------------------
    def delay_entry(self, entry, name, celltype, model):
        if not isinstance(entry, list) or not entry:
            self.counts["parse_errors"] += 1
            return
        head = entry[0]
        if head in ("IOPATH", "COND", "CONDELSE"):
            self.iopath(entry, name, celltype, model)
        elif head in ("INTERCONNECT", "PORT"):
            self.interconnect(entry, name, celltype)
        else:
            self.counts["skipped_constructs"] += 1
            self.unmatched.append((name or "", celltype, flatten(entry)[:120], f"unsupported {head} entry"))

    def iopath(self, entry, name, celltype, model):
        condition_kind = "none"
        condition = None
        form = entry
        if entry[0] == "COND":
            parts = entry[1:]
            if parts and isinstance(parts[0], str) and parts[0].startswith('"'):
                parts = parts[1:]
            if len(parts) < 2 or not isinstance(parts[-1], list) or parts[-1][0] != "IOPATH":
                self.counts["parse_errors"] += 1
                return
            condition_kind = "if"
            condition = " ".join(flatten(part) for part in parts[:-1])
            form = parts[-1]
        elif entry[0] == "CONDELSE":
            if len(entry) != 2 or not isinstance(entry[1], list) or entry[1][0] != "IOPATH":
                self.counts["parse_errors"] += 1
                return
            condition_kind = "ifnone"
            form = entry[1]
        self.counts["iopath_total"] += 1
        if len(form) < 4 or any(isinstance(part, list) and part and part[0] == "RETAIN" for part in form[3:]):
            self.counts["skipped_constructs"] += 1
            self.fail_entry(name, celltype, entry, "unsupported IOPATH form")
            return
        source, target, values = form[1], form[2], form[3:]
        edge = None
        if isinstance(source, list):
            if len(source) != 2 or source[0] not in SDF_EDGES:
                self.counts["parse_errors"] += 1
                return
            edge, source = source[0], source[1]
        try:
            selected = [selected_value(value, self.field) for value in values]
        except CheckError:
            self.counts["parse_errors"] += 1
            return
        for value in selected:
            if value is None:
                self.counts["empty_components"] += 1
            elif value < 0:
                self.counts["negative_clamped"] += 1
        if model is None:
            self.fail_entry(name, celltype, entry, "cell has no model" if name else "no matching cell")
            return
        key = ("IOPATH", celltype, condition_kind, squeeze(condition or ""), edge, source, target, len(values))
        if key not in self.cache:
            self.cache[key] = self.match_path(model, condition_kind, condition, edge, source, target, len(values))
        rows, targets = self.cache[key]
        if not rows:
            self.fail_entry(name, celltype, entry, "matches no module path")
            return
        self.counts["iopath_applied"] += 1
        self.touched_rows[name].update(rows)
        self.mark(name, targets, selected)

    def match_path(self, model, condition_kind, condition, edge, source, target, value_count):
        if value_count not in VALUE_OF_TRANSITION:
            return [], []
        source_port, source_bit = port_reference(unescape(source))
        target_port, target_bit = port_reference(unescape(target))
        rows = []
        targets = []
        for index in model.path_rows:
            item = model.items[index]
            if edge is not None and item["edge"] != edge:
                continue
            if condition_kind == "if" and (item["condition_kind"] != "if" or
                                           not same_condition(condition, item["condition"])):
                continue
            if condition_kind == "ifnone" and item["condition_kind"] != "ifnone":
                continue
            hit = False
            for port, bit, out_port, out_bit, components in item["connections"]:
                if port != source_port or out_port != target_port:
                    continue
                if source_bit is not None and bit != source_bit:
                    continue
                if target_bit is not None and out_bit != target_bit:
                    continue
                hit = True
                for transition, slot in components.items():
                    targets.append((slot, VALUE_OF_TRANSITION[value_count][TRANSITIONS.index(transition)]))
            if hit:
                rows.append(index)
        return rows, targets

    def mark(self, name, targets, selected):
        state = self.state[name]
        for slot, position in targets:
            if selected[position] is not None:
                state[slot] = 2
            elif state[slot] == 0:
                state[slot] = 1

    def fail_entry(self, name, celltype, entry, reason):
        self.unmatched.append((name or "", celltype, flatten(entry), reason))
        if name:
            self.failed_instances.add(name)

    # ---- Interconnect ------------------------------------------------------------
    def interconnect(self, entry, name, celltype):
        self.counts["interconnect_total"] += 1
        if entry[0] == "PORT":
            if len(entry) < 3 or name is None:
                self.counts["interconnect_unresolved"] += 1
                self.unmatched.append((name or "", celltype, flatten(entry), "port cannot be resolved"))
                return
            load = (name + self.divider if name else "") + entry[1]
            values = entry[2:]
            driver = None
        else:
            if len(entry) < 4:
                self.counts["parse_errors"] += 1
                return
            driver, load, values = entry[1], entry[2], entry[3:]
            if name:
                driver = name + self.divider + driver
                load = name + self.divider + load
        try:
            selected = [selected_value(value, self.field) for value in values]
        except CheckError:
            self.counts["parse_errors"] += 1
            return
        for value in selected:
            if value is None:
                self.counts["empty_components"] += 1
            elif value < 0:
                self.counts["negative_clamped"] += 1
        load_kind = self.resolve(load, "load")
        driver_kind = "pin" if driver is None else self.resolve(driver, "driver")
        if load_kind is None or driver_kind is None:
            self.counts["interconnect_unresolved"] += 1
            self.unmatched.append((name or "", celltype, flatten(entry), "pin cannot be resolved"))
        elif load_kind == "port":
            self.port_bound.append((unescape(load), max((value for value in selected if value is not None),
                                                       default=0.0)))
            if self.port_wires:
                self.counts["interconnect_applied"] += 1
            else:
                self.unmatched.append(("", celltype, flatten(entry), "load is an output port of the design, "
                                                                      "and port wires were not annotated"))
        elif load_kind == "pin" and driver_kind in ("pin", "port"):
            self.counts["interconnect_applied"] += 1
        else:
            self.unmatched.append((name or "", celltype, flatten(entry), "load or driver has the wrong direction"))

    def resolve(self, pin, role):
        """Kind of an INTERCONNECT end: pin of a cell, port of the design, wrong direction, or None."""
        parts = split_path(pin, self.divider)
        if len(parts) == 1:
            ports = self.top.ports
            wanted = ("output", "inout") if role == "load" else ("input", "inout")
            kind = "port"
        elif len(parts) == 2 and parts[0] in self.instances and self.instances[parts[0]] in self.models:
            ports = self.models[self.instances[parts[0]]].ports
            wanted = ("input", "inout") if role == "load" else ("output", "inout")
            kind = "pin"
        else:
            return None
        port, bit = port_reference(parts[-1])
        if port not in ports:
            return None
        direction, width, low = ports[port]
        if (bit is None) != (width is None) or (bit is not None and not low <= bit < low + width):
            return None
        return kind if direction in wanted else "wrong direction"

    # ---- Timing checks -----------------------------------------------------------
    def check_entry(self, entry, name, celltype, model):
        if not isinstance(entry, list) or not entry:
            self.counts["parse_errors"] += 1
            return
        kind = entry[0]
        self.counts["timingcheck_total"] += 1
        if kind not in SDF_CHECKS:
            self.counts["skipped_constructs"] += 1
            self.fail_entry(name, celltype, entry, f"unsupported {kind} check")
            return
        targets_by_name, first_role = SDF_CHECKS[kind]
        terminal_count = 1 if first_role is None else 2
        value_count = len(next(iter(targets_by_name.values())))
        if len(entry) != 1 + terminal_count + value_count:
            self.counts["parse_errors"] += 1
            self.fail_entry(name, celltype, entry, "cannot read the check")
            return
        try:
            terminals = [self.check_terminal(form) for form in entry[1:1 + terminal_count]]
            selected = [selected_value(value, self.field) for value in entry[1 + terminal_count:]]
        except CheckError:
            self.counts["parse_errors"] += 1
            self.fail_entry(name, celltype, entry, "cannot read the check")
            return
        for value in selected:
            if value is None:
                self.counts["empty_components"] += 1
        if model is None:
            self.fail_entry(name, celltype, entry, "cell has no model" if name else "no matching cell")
            return
        if first_role is None:
            roles = {"reference": terminals[0]}
        elif first_role == "data":
            roles = {"data": terminals[0], "reference": terminals[1]}
        else:
            roles = {"reference": terminals[0], "data": terminals[1]}
        key = ("CHECK", celltype, kind, repr(roles))
        if key not in self.cache:
            self.cache[key] = self.match_check(model, kind, roles)
        targets = self.cache[key]
        if not targets:
            self.fail_entry(name, celltype, entry, "matches no timing check")
            return
        self.counts["timingcheck_applied"] += 1
        self.mark(name, targets, selected)

    def check_terminal(self, form):
        condition = None
        if isinstance(form, list) and form and form[0] == "COND":
            parts = form[1:]
            if parts and isinstance(parts[0], str) and parts[0].startswith('"'):
                parts = parts[1:]
            if len(parts) < 2:
                raise CheckError("COND without a port")
            condition = " ".join(flatten(part) for part in parts[:-1])
            condition_function(condition)
            form = parts[-1]
        edge = None
        if isinstance(form, list):
            if len(form) != 2 or form[0] not in SDF_EDGES or isinstance(form[1], list):
                raise CheckError(f"cannot read port {flatten(form)}")
            edge, form = form[0], form[1]
        port, bit = port_reference(unescape(form))
        return (edge, port, bit, condition)

    def match_check(self, model, kind, roles):
        targets_by_name = SDF_CHECKS[kind][0]
        targets = []
        for item in model.items:
            if item["kind"] != "check" or item["name"] not in targets_by_name:
                continue
            chosen = {}
            for role, terminal in roles.items():
                event = item[role]
                if event is None:
                    break
                edge, port, bit, condition = terminal
                model_edge, _, bits, model_condition = event
                if edge is not None and edge != model_edge:
                    break
                if condition is not None and (model_condition is None or
                                              not same_condition(condition, model_condition)):
                    break
                matching = [model_bit for model_bit in bits
                            if model_bit[0] == port and (bit is None or model_bit[1] == bit)]
                if not matching:
                    break
                chosen[role] = matching
            else:
                components = targets_by_name[item["name"]]
                for reference_bit in chosen["reference"]:
                    for data_bit in chosen.get("data", [(None, None)]):
                        for position, component in enumerate(components):
                            if component is not None:
                                targets.append((item["slots"][(reference_bit, data_bit, component)], position))
        return targets

    # ---- Whole file --------------------------------------------------------------
    def run(self, delayfile):
        self.divider = "/"
        self.sdf_instances = set()
        for part in delayfile[1:]:
            if isinstance(part, list) and part and part[0] == "DIVIDER":
                self.divider = part[1] if len(part) > 1 else "/"
        for part in delayfile[1:]:
            if not isinstance(part, list) or not part:
                self.counts["parse_errors"] += 1
            elif part[0] == "CELL":
                self.cell(part)
            elif part[0] not in ("SDFVERSION", "DESIGN", "DATE", "VENDOR", "PROGRAM", "VERSION", "DIVIDER",
                                 "VOLTAGE", "PROCESS", "TEMPERATURE", "TIMESCALE"):
                self.counts["skipped_constructs"] += 1
        self.counts["not_applied"] = (self.counts["iopath_total"] - self.counts["iopath_applied"] +
                                      self.counts["timingcheck_total"] - self.counts["timingcheck_applied"])


# ==============================================================================
# Lists
# ==============================================================================

def read_tsv(path, columns, what):
    rows = []
    if not os.path.isfile(path):
        raise CheckError(f"missing {what} {path}")
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != columns or not all(field.strip() for field in fields):
                raise CheckError(f"{path}:{number}: {what} rows hold {columns} non-empty tab-separated fields")
            rows.append((number, [field.strip() for field in fields]))
    return rows


def read_summary(path):
    values = {}
    for number, (key, value) in read_tsv(path, 2, "summary"):
        if not re.fullmatch(r"\d+", value):
            raise CheckError(f"{path}:{number}: {key} is not a count")
        values[key] = int(value)
    missing = [key for key in SUMMARY_KEYS if key not in values]
    if set(missing) == set(COVERAGE_KEYS):
        missing = []
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return values


def parse_exemption(check_text):
    words = check_text.split()
    if len(words) != 2 or words[0] not in EXEMPTION_KINDS:
        raise CheckError(f"exempted check '{check_text}' is not '<{'|'.join(EXEMPTION_KINDS)}> <port>'")
    return words[0], words[1]


# ==============================================================================
# Check
# ==============================================================================

def check(arguments):
    models = read_models(arguments.models, arguments.define or [])
    top, instances = read_netlist(arguments.netlist)
    summary = read_summary(arguments.summary)
    exemption_rows = read_tsv(arguments.exemptions, 3, "exemption list")
    default_rows = read_tsv(arguments.defaults, 4, "reasoned list")
    field = {"min": 0, "typ": 1, "max": 2}[arguments.select]

    problems = []
    report = []

    # ---- Instances ---------------------------------------------------------------
    unknown = sorted({cell for cell in instances.values() if cell not in models})
    if unknown:
        problems.append(f"{len(unknown)} cell types without a model")
        report.append("Cell types without a model: " + ", ".join(unknown))
    annotatable = {name for name, cell in instances.items() if cell in models and models[cell].items}
    inert = collections.Counter(cell for name, cell in instances.items()
                                if cell in models and not models[cell].items)

    annotation = Annotation(models, top, instances, field, arguments.port_wires)
    annotation.run(read_sdf(arguments.sdf))
    counts = annotation.counts

    missing = sorted(annotatable - annotation.sdf_instances, key=natural)
    partial = set(annotation.failed_instances)
    rows_default = 0
    for name in annotatable & annotation.sdf_instances:
        model = models[instances[name]]
        untouched = len(model.path_rows) - len(annotation.touched_rows[name])
        if untouched:
            rows_default += untouched
            partial.add(name)
    partial &= annotatable
    rows_default += sum(len(models[instances[name]].path_rows) for name in missing)
    counts["instances_annotatable"] = len(annotatable)
    counts["instances_none"] = len(missing)
    counts["instances_partial"] = len(partial)
    counts["instances_full"] = len(annotatable) - len(missing) - len(partial)
    counts["path_rows_default"] = rows_default
    for key in SUMMARY_KEYS:
        counts[key] += 0

    # ---- Summary agreement -------------------------------------------------------
    report.append("")
    report.append("Annotation summary against this check's own count")
    report.append(f"  {'key':<26} {'simulator':>10} {'check':>10}")
    disagree = []
    for key in SUMMARY_KEYS:
        if key not in summary:
            report.append(f"  {key:<26} {'-':>10} {counts[key]:>10}")
            continue
        mark = "" if summary[key] == counts[key] else "  differs"
        report.append(f"  {key:<26} {summary[key]:>10} {counts[key]:>10}{mark}")
        if mark:
            disagree.append(key)
    if disagree:
        problems.append(f"summary differs in {', '.join(disagree)}")
    # The simulator prints its coverage only when some instance is not fully annotated.
    if "instances_full" not in summary:
        report.append("  The summary holds no coverage, which the simulator leaves out only when every")
        report.append("  annotatable instance is fully annotated, so this check's own coverage must be complete.")
        if counts["instances_full"] != counts["instances_annotatable"]:
            problems.append("summary holds no coverage, but not every instance is fully annotated")
    for key in ("cells_not_found", "celltype_mismatch", "instances_none", "interconnect_unresolved",
                "skipped_constructs", "parse_errors"):
        if summary.get(key, 0) or counts[key]:
            problems.append(f"{key} {max(summary.get(key, 0), counts[key])}")

    # ---- Cells -------------------------------------------------------------------
    report.append("")
    report.append(f"Instances: {len(instances)} in the netlist, {len(annotatable)} with specify items, "
                  f"{sum(inert.values())} with nothing to annotate")
    for cell, number in sorted(inert.items()):
        report.append(f"  nothing to annotate  {cell:<34} {number:>7}")
    report.append(f"Instances with specify items and no CELL entry: {len(missing)}")
    for name in missing:
        report.append(f"  missing  {name} ({instances[name]})")
    if missing:
        problems.append(f"{len(missing)} instances without a CELL entry (first {missing[0]})")

    # ---- Entries -----------------------------------------------------------------
    report.append("")
    report.append(f"SDF entries that match no model item: {len(annotation.unmatched)}")
    for name, cell, entry, reason in annotation.unmatched:
        report.append(f"  {name or '(top)'}  {cell}  {entry}  : {reason}")
    if annotation.unmatched:
        reasons = collections.Counter(reason for _, _, _, reason in annotation.unmatched)
        problems.append(f"{len(annotation.unmatched)} SDF entries match no model item (" +
                        ", ".join(f"{number} {reason}" for reason, number in reasons.most_common()) + ")")
    largest = max((value for _, value in annotation.port_bound), default=0.0)
    report.append("")
    report.append(f"INTERCONNECT entries ending on an output port of {top.name}: {len(annotation.port_bound)}, "
                  f"largest {largest:.4f}, " + ("annotated as port wires" if arguments.port_wires else
                                                "not annotated"))
    for load, value in annotation.port_bound:
        report.append(f"  {load:<24} {value:.4f}")

    # ---- Exemptions --------------------------------------------------------------
    exempt = collections.defaultdict(set)
    report.append("")
    report.append(f"Exempted checks: {len(exemption_rows)}")
    for number, (name, check_text, reason) in exemption_rows:
        kind, port = parse_exemption(check_text)
        names, components, role = EXEMPTION_KINDS[kind]
        if name not in instances:
            problems.append(f"exemption line {number}: no instance {name}")
            continue
        model = models.get(instances[name])
        slots = []
        for index, (item_index, _, component) in enumerate(model.slots if model else []):
            item = model.items[item_index]
            if item["kind"] == "check" and item["name"] in names and component in components and \
                    item[role] is not None and item[role][1].split("[")[0] == port:
                slots.append(index)
        if not slots:
            problems.append(f"exemption line {number}: {instances[name]} {name} has no {check_text} check")
            continue
        state = annotation.state.get(name)
        annotated = [slot for slot in slots if state is not None and state[slot] == 2]
        status = "left at model default" if not annotated else f"ANNOTATED ({len(annotated)} components)"
        if annotated:
            problems.append(f"exempted {check_text} of {name} is annotated")
        exempt[name].update(slots)
        report.append(f"  {name}  {check_text}  {status}  ({reason})")

    # ---- Reasoned list -----------------------------------------------------------
    reasoned = {}
    for number, (cell, item_text, component, reason) in default_rows:
        model = models.get(cell)
        if model is None:
            raise CheckError(f"reasoned list line {number}: no model {cell}")
        items = [index for index, item in enumerate(model.items) if squeeze(item["text"]) == squeeze(item_text)]
        if not items:
            raise CheckError(f"reasoned list line {number}: {cell} has no item {item_text}")
        components = {model.slots[index][2] for index in range(len(model.slots)) if model.slots[index][0] in items}
        if component not in components:
            raise CheckError(f"reasoned list line {number}: {item_text} has no component {component}")
        for index in items:
            reasoned[(cell, index, component)] = [number, reason, 0]

    # ---- Defaults ----------------------------------------------------------------
    defaults = collections.OrderedDict()
    for name in sorted(annotation.state, key=natural):
        model = models[instances[name]]
        state = annotation.state[name]
        for index, value in enumerate(state):
            if value == 2:
                continue
            item_index, label, component = model.slots[index]
            if index in exempt.get(name, ()):
                disposition = "exempt"
            elif (model.name, item_index, component) in reasoned:
                reasoned[(model.name, item_index, component)][2] += 1
                disposition = "reasoned"
            else:
                disposition = "unexplained"
            key = (model.name, model.items[item_index]["text"], component, disposition)
            defaults.setdefault(key, collections.OrderedDict()).setdefault(name, []).append(label)
    for name in missing:
        model = models[instances[name]]
        for item_index, label, component in model.slots:
            key = (model.name, model.items[item_index]["text"], component, "unexplained")
            defaults.setdefault(key, collections.OrderedDict()).setdefault(name, []).append(label)

    report.append("")
    report.append("Model items left at their default value (cell, item, component, disposition, instances)")
    unexplained = []
    for (cell, item_text, component, disposition), by_instance in defaults.items():
        report.append(f"  {cell}  {item_text}  {component}  {disposition}  {len(by_instance)}")
        if disposition == "unexplained":
            for name, labels in by_instance.items():
                bits = [label for label in labels if label]
                where = f" {bits[0]}..{bits[-1]} ({len(bits)})" if len(bits) > 1 else (f" {bits[0]}" if bits else "")
                report.append(f"    {name}{where}")
                unexplained.append((name, cell, item_text, component))
    if unexplained:
        first = unexplained[0]
        problems.append(f"{len(unexplained)} defaults not explained (first {first[0]} {first[2]} {first[3]})")
    report.append("")
    report.append("Reasoned list rows (line, cell, item, component, defaults covered)")
    for (cell, index, component), (number, reason, used) in sorted(reasoned.items(), key=lambda pair: pair[1][0]):
        report.append(f"  {number:>3}  {cell}  {models[cell].items[index]['text']}  {component}  {used}")

    applied = counts["iopath_applied"] + counts["timingcheck_applied"] + counts["interconnect_applied"]
    explained = sum(len(by_instance) for key, by_instance in defaults.items() if key[3] != "unexplained")
    return problems, report, counts, applied, explained, unexplained


def main():
    parser = argparse.ArgumentParser(description="Check SDF annotation of the routed netlist's cell models.")
    parser.add_argument("--sdf", required=True, help="SDF the simulator read")
    parser.add_argument("--netlist", required=True, help="flat routed netlist")
    parser.add_argument("--models", required=True, nargs="+", help="cell model files with specify blocks")
    parser.add_argument("--define", action="append", help="macro defined while reading the models")
    parser.add_argument("--summary", required=True, help="annotation summary, key and count per line")
    parser.add_argument("--exemptions", required=True, help="exempted checks: instance, check, reason")
    parser.add_argument("--defaults", required=True, help="reasoned list: cell, item, component, reason")
    parser.add_argument("--select", choices=("min", "typ", "max"), default="max", help="SDF value selected")
    parser.add_argument("--port-wires", action="store_true",
                        help="the simulator annotated INTERCONNECT entries that end on the design's output ports")
    parser.add_argument("--report", required=True, help="report file")
    arguments = parser.parse_args()

    label = os.path.basename(arguments.sdf)
    unexplained = []
    report = []
    try:
        problems, report, counts, applied, explained, unexplained = check(arguments)
    except Exception as error:
        problems = [f"{type(error).__name__ if not isinstance(error, CheckError) else 'input'}: {error}"]
    if problems:
        line = f"ANNOTATION FAIL {label}: " + "; ".join(problems)
    else:
        line = (f"ANNOTATION PASS {label}: {counts['cells_matched']} cells, {applied} entries applied, "
                f"summary agrees, {explained} defaults all reasoned or exempt")
    with open(arguments.report, "w") as handle:
        handle.write(f"Annotation check of {arguments.sdf}\n")
        handle.write(f"Netlist {arguments.netlist}, {arguments.select} values\n")
        handle.write("\n".join(report) + "\n\n" + line + "\n")
    for name, cell, item, component in unexplained[:10]:
        print(f"unexplained default: {name} ({cell}) {item} {component}")
    print(line)
    return 1 if problems else 0

if __name__ == "__main__":
    sys.exit(main())
