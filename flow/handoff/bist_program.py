#!/usr/bin/env python3
# Memory BIST program and diagnosis map

import argparse
import csv
import json
import os
import re
import shutil
import sys
import tempfile
import textwrap

SCRIPT = "flow/handoff/bist_program.py"
PACKAGE_FILE = "lq_pkg.sv"
CONTROLLER_FILE = "lq_mbist_ctrl.sv"
COLLAR_FILE = "lq_mbist_collar.sv"
TAP_FILE = "lq_tap.sv"
FIGURE_FILES = ("doc/spec.rst", "doc/interface.rst", "tb/mangalore_lq_tb.sv")
KEYWORDS = {"if", "else", "begin", "end", "case", "endcase", "for", "assign", "always_ff", "always_comb",
            "module", "endmodule", "function", "endfunction", "return", "logic", "input", "output", "import",
            "localparam", "parameter", "typedef", "enum", "default", "generate", "genvar", "int"}


class ProgramError(Exception):
    pass


# Sized and unsized values of the expression reader
class Value:
    def __init__(self, number, width=None):
        self.width = width
        self.number = number & ((1 << width) - 1) if width else number


LITERAL = re.compile(r"(\d+)?'([sS])?([bBoOdDhH])([0-9a-fA-F_]+)")
EXPRESSION_TOKEN = re.compile(
    r"\s*(?:(?P<literal>(?:\d+)?'[sS]?[bBoOdDhH][0-9a-fA-F_]+)"
    r"|(?P<fill>'[01])"
    r"|(?P<cast>(?:\d+|[A-Za-z_]\w*)'\()"
    r"|(?P<number>\d+)"
    r"|(?P<name>\$?[A-Za-z_]\w*(?:::[A-Za-z_]\w*)?)"
    r"|(?P<symbol>\+:|-:|==|!=|<=|>=|&&|\|\||<<|>>|[-+*/%()\[\]{}?:,^&|~!<>]))")


def literal_value(text):
    match = LITERAL.fullmatch(text)
    if not match:
        raise ProgramError(f"cannot read the literal {text!r}")
    width = int(match.group(1)) if match.group(1) else None
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
    return Value(int(match.group(4).replace("_", ""), base), width)


# Evaluate a SystemVerilog constant expression
class Expression:
    def __init__(self, text, names):
        self.text = text
        self.names = names
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = EXPRESSION_TOKEN.match(text, position)
            if not match or match.end() == position:
                raise ProgramError(f"cannot read {text[position:]!r} in {self.text!r}")
            self.tokens.append((match.lastgroup, match.group(match.lastgroup)))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            raise ProgramError(f"{self.text!r} ends early")
        kind, token = self.tokens[self.index]
        if expected is not None and token != expected:
            raise ProgramError(f"expected {expected!r} in {self.text!r}, found {token!r}")
        self.index += 1
        return kind, token

    def evaluate(self):
        value = self.ternary()
        if self.index != len(self.tokens):
            raise ProgramError(f"cannot read {self.text!r} past {self.peek()!r}")
        return value

    def ternary(self):
        condition = self.binary(0)
        if self.peek() != "?":
            return condition
        self.take("?")
        chosen = self.ternary()
        self.take(":")
        other = self.ternary()
        return chosen if condition.number else other

    LEVELS = [["||"], ["&&"], ["|"], ["^"], ["&"], ["==", "!="], ["<", "<=", ">", ">="], ["<<", ">>"],
              ["+", "-"], ["*", "/", "%"]]

    def binary(self, level):
        if level == len(self.LEVELS):
            return self.unary()
        left = self.binary(level + 1)
        while self.peek() in self.LEVELS[level]:
            operator = self.take()[1]
            right = self.binary(level + 1)
            left = self.apply(operator, left, right)
        return left

    @staticmethod
    def apply(operator, left, right):
        width = max(left.width or 0, right.width or 0) or None
        if left.width is None or right.width is None:
            width = None
        a, b = left.number, right.number
        if operator in ("==", "!=", "<", "<=", ">", ">=", "&&", "||"):
            result = {"==": a == b, "!=": a != b, "<": a < b, "<=": a <= b, ">": a > b, ">=": a >= b,
                      "&&": bool(a) and bool(b), "||": bool(a) or bool(b)}[operator]
            return Value(int(result), 1)
        if operator == "/":
            if b == 0:
                raise ProgramError("division by zero")
            return Value(a // b, width)
        if operator == "%":
            return Value(a % b, width)
        result = {"+": a + b, "-": a - b, "*": a * b, "&": a & b, "|": a | b, "^": a ^ b,
                  "<<": a << b, ">>": a >> b}[operator]
        return Value(result, width)

    def unary(self):
        token = self.peek()
        if token in ("!", "~", "-", "+"):
            self.take()
            operand = self.unary()
            if token == "!":
                return Value(int(not operand.number), 1)
            if token == "~":
                if operand.width is None:
                    raise ProgramError(f"~ of an unsized value in {self.text!r}")
                return Value(~operand.number, operand.width)
            return Value(-operand.number if token == "-" else operand.number, operand.width)
        return self.select(self.primary())

    def select(self, value):
        while self.peek() == "[":
            self.take("[")
            first = self.ternary().number
            if self.peek() == "]":
                self.take("]")
                value = Value(value.number >> first, 1)
            elif self.peek() == ":":
                self.take(":")
                last = self.ternary().number
                self.take("]")
                value = Value(value.number >> last, first - last + 1)
            else:
                direction = self.take()[1]
                width = self.ternary().number
                self.take("]")
                low = first if direction == "+:" else first - width + 1
                value = Value(value.number >> low, width)
        return value

    def primary(self):
        kind, token = self.take()
        if kind == "literal":
            return literal_value(token)
        if kind == "number":
            return Value(int(token))
        if kind == "fill":
            raise ProgramError(f"a fill literal has no width in {self.text!r}")
        if kind == "cast":
            size = token[:-2]
            width = int(size) if size.isdigit() else self.names[size].number
            value = self.ternary()
            self.take(")")
            return Value(value.number, width)
        if token == "(":
            value = self.ternary()
            self.take(")")
            return value
        if token == "{":
            return self.concatenation()
        if token == "$clog2":
            self.take("(")
            value = self.ternary()
            self.take(")")
            return Value(max(0, (value.number - 1).bit_length()))
        if kind == "name":
            name = token.split("::")[-1]
            if name not in self.names:
                raise ProgramError(f"unknown name {token!r} in {self.text!r}")
            return self.names[name]
        raise ProgramError(f"unexpected {token!r} in {self.text!r}")

    def concatenation(self):
        first = self.ternary()
        if self.peek() == "{":
            self.take("{")
            item = self.concatenation()
            self.take("}")
            if item.width is None:
                raise ProgramError(f"replication of an unsized value in {self.text!r}")
            number = 0
            for _ in range(first.number):
                number = (number << item.width) | item.number
            return Value(number, item.width * first.number)
        items = [first]
        while self.peek() == ",":
            self.take(",")
            items.append(self.ternary())
        self.take("}")
        number = 0
        width = 0
        for item in items:
            if item.width is None:
                raise ProgramError(f"unsized value in the concatenation {self.text!r}")
            number = (number << item.width) | item.number
            width += item.width
        return Value(number, width)


def evaluate(text, names):
    return Expression(text, names).evaluate()


# Read a source with its comments removed and its spaces collapsed
def read_source(folder, name):
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise ProgramError(f"no file {path}")
    with open(path) as source:
        text = source.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.sub(r"\s+", " ", text)


# Split a module into its parameter list, port list and body
def module_parts(text, name, where):
    start = find(r"\bmodule " + name + r"\b", text, f"module {name}", where).end()
    parts = []
    position = start
    for opener in ("#(", "("):
        while text[position] == " ":
            position += 1
        if not text.startswith(opener, position):
            parts.append("")
            continue
        position += len(opener)
        depth = 1
        begin = position
        while depth:
            if position >= len(text):
                raise ProgramError(f"{where}: module {name} has an open list")
            depth += {"(": 1, ")": -1}.get(text[position], 0)
            position += 1
        parts.append(text[begin:position - 1])
    end = find(r"\bendmodule\b", text[position:], f"the end of module {name}", where).start()
    return parts[0], parts[1], text[position:position + end]


# Evaluate the parameters of a module header with their defaults
def read_parameters(header, names, where):
    found = {}
    for item in split_items(header):
        match = re.fullmatch(r"(?:parameter|localparam)\s+(?:int\s+)?(\w+)\s*=\s*(.+)", item.strip())
        if not match:
            raise ProgramError(f"{where}: cannot read the parameter {item!r}")
        found[match.group(1)] = evaluate(match.group(2), {**names, **found})
    return found


# Find one statement or fail with what was looked for
def find(pattern, text, what, where):
    match = re.search(pattern, text)
    if not match:
        raise ProgramError(f"{where}: cannot find {what}")
    return match


# Evaluate every localparam in order, on top of the names given
def read_localparams(text, names, where):
    pattern = re.compile(r"localparam\s+(?:int\s+|(?:logic|bit)\s*(?:\[[^\]]*\]\s*)?)?(\w+)\s*=\s*([^;]+);")
    found = {}
    for match in pattern.finditer(text):
        try:
            value = evaluate(match.group(2), {**names, **found})
        except ProgramError as error:
            raise ProgramError(f"{where}: localparam {match.group(1)}: {error}")
        found[match.group(1)] = value
    if not found:
        raise ProgramError(f"{where}: no localparam found")
    return found


# Widths of the signals declared in a module
def read_widths(text, names, where):
    widths = {}
    pattern = re.compile(r"(?:input|output)?\s*logic\s*(\[[^\]]+\])?\s*(\w+)\s*[;,)]")
    for match in pattern.finditer(text):
        if match.group(1):
            high, low = match.group(1)[1:-1].split(":")
            widths[match.group(2)] = evaluate(high, names).number - evaluate(low, names).number + 1
        else:
            widths[match.group(2)] = 1
    if not widths:
        raise ProgramError(f"{where}: no declaration found")
    return widths


# Split a list at its top-level commas
def split_items(text):
    items = []
    depth = 0
    start = 0
    for index, character in enumerate(text):
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        elif character == "," and depth == 0:
            items.append(text[start:index].strip())
            start = index + 1
    tail = text[start:].strip()
    if tail:
        items.append(tail)
    return items


# Modules of the RTL with their instances, parameters and port connections
def read_hierarchy(folder):
    modules = {}
    for name in sorted(os.listdir(folder)):
        if not name.endswith(".sv"):
            continue
        text = read_source(folder, name)
        for match in re.finditer(r"\bmodule (\w+)(.*?)\bendmodule\b", text):
            modules[match.group(1)] = {"file": name, "text": match.group(2), "instances": []}
    if not modules:
        raise ProgramError(f"no module found in {folder}")
    instance = re.compile(r"(?:^|(?<=[;)])|(?<=\bend)|(?<=\bbegin))\s*(\w+)\s*(?:#\s*\(((?:[^()]|\([^()]*\))*)\))?\s*"
                          r"(\w+)\s*\(\s*(\.(?:[^;])*?)\)\s*;")
    for module in modules.values():
        for match in instance.finditer(module["text"]):
            kind, parameters, name, connections = match.groups()
            if kind in KEYWORDS or name in KEYWORDS:
                continue
            ports = {}
            for item in split_items(connections):
                port = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item.strip())
                if not port:
                    raise ProgramError(f"{module['file']}: cannot read the connection {item!r} of {name}")
                ports[port.group(1)] = port.group(2).strip()
            settings = {}
            for item in split_items(parameters or ""):
                setting = re.fullmatch(r"\.(\w+)\s*\((.*)\)", item.strip())
                if not setting:
                    raise ProgramError(f"{module['file']}: cannot read the parameter {item!r} of {name}")
                settings[setting.group(1)] = setting.group(2).strip()
            module["instances"].append({"module": kind, "name": name, "ports": ports, "parameters": settings})
    return modules


# Follow the fail-record chain from the controller back to it
def walk_diag_chain(modules, top, controller, collar, partition, names):
    if top not in modules:
        raise ProgramError(f"no module {top} in the RTL")
    controllers = [item for item in modules[top]["instances"] if item["module"] == controller]
    if len(controllers) != 1:
        raise ProgramError(f"{top} holds {len(controllers)} instances of {controller}, not one")
    start = controllers[0]["ports"].get("bist_diag_out")
    finish = controllers[0]["ports"].get("bist_diag_in")
    if start is None or finish is None:
        raise ProgramError(f"{controller} in {top} has no bist_diag_out or bist_diag_in connection")
    collars = []

    # Name a bit select by its value, so that diag_chain[LQ_BANKS+1] meets diag_chain[5]
    def net_name(text):
        if text is None:
            return None
        match = re.fullmatch(r"(\w+)\s*\[(.+)\]", text.strip())
        if not match:
            return text.strip()
        return f"{match.group(1)}[{evaluate(match.group(2), names).number}]"

    finish = net_name(finish)
    visited = set()

    # Return the net on which the chain leaves a module, recording the collars met
    def follow(module_name, net, path, kinds, depth):
        module = modules[module_name]
        visited.add(module["file"])
        for _ in range(64):
            if depth > 0 and net == "bist_diag_out":
                return net
            if depth == 0 and net == finish:
                return net
            loads = [item for item in module["instances"] if net_name(item["ports"].get("bist_diag_in")) == net]
            if len(loads) != 1:
                raise ProgramError(f"{module_name}: the fail chain net {net} reaches {len(loads)} instances")
            item = loads[0]
            item_path = path + [item["name"]]
            item_kinds = kinds + [item["module"]]
            if item["module"] == collar:
                macros = [other for other in module["instances"] if other["module"] not in modules]
                if len(macros) != 1:
                    raise ProgramError(f"{module_name}: {len(macros)} macros beside the collar, not one")
                collars.append({"collar": item_path, "macro": path + [macros[0]["name"]],
                                "cell": macros[0]["module"], "wrapper": module_name,
                                "parameters": item["parameters"],
                                "netlist_path": netlist_path(path + [macros[0]["name"]], kinds, partition)})
            elif item["module"] in modules:
                follow(item["module"], "bist_diag_in", item_path, item_kinds, depth + 1)
            else:
                raise ProgramError(f"{module_name}: the fail chain enters {item['module']} {item['name']}")
            net = net_name(item["ports"].get("bist_diag_out"))
            if net is None:
                raise ProgramError(f"{module_name}: {item['name']} has no bist_diag_out connection")
        raise ProgramError(f"{module_name}: the fail chain does not close")

    follow(top, net_name(start), [], [], 0)
    if not collars:
        raise ProgramError("the fail chain holds no collar")
    return collars, visited


# Read the microcode table of the controller
def read_microcode(text, names, where):
    function = find(r"function automatic logic \[(\d+):0\] march_element\s*\(input logic \[\d+:0\] index\);"
                    r"(.*?)endfunction", text, "the march_element table", where)
    word_bits = int(function.group(1)) + 1
    table = {}
    default = None
    for match in re.finditer(r"(\d+'[dbh]\w+|default)\s*:\s*march_element\s*=\s*(\{[^;]+\})\s*;",
                             function.group(2)):
        word = evaluate(match.group(2), names)
        if word.width != word_bits:
            raise ProgramError(f"{where}: microcode word {match.group(1)} has {word.width} bits, "
                               f"not {word_bits}")
        if match.group(1) == "default":
            default = word.number
        else:
            table[literal_value(match.group(1)).number] = word.number
    if not table or default is None:
        raise ProgramError(f"{where}: the march_element table has no entries or no default")
    return word_bits, table, default


# Read how the controller decodes a microcode word
def read_decode(text, where):
    operation = find(r"assign operation_code = microcode\[(\d+) \* operation \+: (\d+)\];", text,
                     "the operation field select", where)
    down = find(r"assign moving_down = microcode\[(\d+)\];", text, "the address order bit", where)
    last = find(r"assign last_operation = operation == microcode\[(\d+):(\d+)\];", text,
                "the last-operation field", where)
    write = find(r"bist_write <= phase == RUN && operation_code\[(\d+)\];", text, "the write bit", where)
    read = find(r"bist_read <= phase == RUN && !operation_code\[(\d+)\];", text, "the read bit", where)
    data = find(r"bist_data <= operation_code\[(\d+)\] \^ pattern;", text, "the data bit", where)
    if write.group(1) != read.group(1):
        raise ProgramError(f"{where}: reads and writes decode different bits")
    find(r"assign next_microcode = march_element\(element == LAST_ELEMENT \? \d+'d0 : element \+ \d+'d1\);",
         text, "the element sequence", where)
    return {"stride": int(operation.group(1)), "field": int(operation.group(2)),
            "down": int(down.group(1)), "last_high": int(last.group(1)), "last_low": int(last.group(2)),
            "write": int(write.group(1)), "data": int(data.group(1))}


# Decode every element of the program
def decode_elements(word_bits, table, default, decode, last_element):
    elements = []
    for index in range(last_element + 1):
        word = table.get(index, default)
        last = (word >> decode["last_low"]) & ((1 << (decode["last_high"] - decode["last_low"] + 1)) - 1)
        operations = []
        for step in range(last + 1):
            code = (word >> (decode["stride"] * step)) & ((1 << decode["field"]) - 1)
            kind = "w" if (code >> decode["write"]) & 1 else "r"
            operations.append(f"{kind}{(code >> decode['data']) & 1}")
        elements.append({"index": index, "word": f"{word:0{word_bits}b}", "from_default": index not in table,
                         "order": "down" if (word >> decode["down"]) & 1 else "up", "operations": operations})
    return elements


# Read the background case and name each pattern by what it does on the map
def read_backgrounds(text, names, widths, where):
    block = find(r"case \(background\)(.*?)endcase", text, "the background case", where).group(1)
    entries = re.findall(r"(\d+'d\d+|default)\s*:\s*pattern\s*=\s*([^;]+);", block)
    if not entries:
        raise ProgramError(f"{where}: the background case has no entries")
    last = find(r"if \(element == LAST_ELEMENT && background == (\d+'d\d+)\) begin phase <= FLUSH;", text,
                "the end of the last background", where)
    count = literal_value(last.group(1)).number + 1
    row_bits = widths["row"]
    column_bits = widths["column"]
    backgrounds = []
    for index in range(count):
        expression = next((text for label, text in entries
                           if label != "default" and literal_value(label).number == index), None)
        if expression is None:
            expression = next((text for label, text in entries if label == "default"), None)
        if expression is None:
            raise ProgramError(f"{where}: background {index} has no pattern")
        bits = {}
        for row in range(1 << row_bits):
            for column in range(1 << column_bits):
                values = {**names, "row": Value(row, row_bits), "column": Value(column, column_bits)}
                bits[(row, column)] = evaluate(expression, values).number & 1
        by_row = all(bits[(row, column)] == bits[(row, 0)] for row, column in bits)
        by_column = all(bits[(row, column)] == bits[(0, column)] for row, column in bits)
        alternating = all(bits[(row, column)] == (row ^ column) & 1 ^ bits[(0, 0)] for row, column in bits)
        if by_row and by_column:
            kind = "solid"
        elif alternating:
            kind = "checkerboard"
        elif by_row:
            kind = "row stripes"
        elif by_column:
            kind = "column stripes"
        else:
            kind = "other"
        backgrounds.append({"index": index, "name": kind, "expression": expression.strip()})
    return backgrounds


# Read the phases of the controller and how long each one lasts
def read_phases(text, names, where):
    listing = find(r"typedef enum logic \[\d+:0\] \{([^}]*)\} phase_t;", text, "the phase list", where)
    phases = [name.strip() for name in listing.group(1).split(",")]
    body = find(r"case \(phase\)(.*?)default: phase <= IDLE;", text, "the phase case", where).group(1)
    blocks = {}
    marks = [(match.start(), match.group(1))
             for match in re.finditer(r"\b(" + "|".join(phases) + r"): begin", body)]
    for position, (start, name) in enumerate(marks):
        end = marks[position + 1][0] if position + 1 < len(marks) else len(body)
        blocks[name] = body[start:end]
    lengths = {}
    order = []
    start = None
    phase = "IDLE"
    while True:
        if phase not in blocks:
            raise ProgramError(f"{where}: no case item for phase {phase}")
        move = re.search(r"phase <= (\w+);( wait_count <= \d+'\((\w+) - 1\);)?((?:(?!\bend\b).)*)",
                         blocks[phase])
        if not move:
            raise ProgramError(f"{where}: phase {phase} never moves on")
        following = move.group(1)
        if "running <= 1'b1;" in move.group(4):
            start = following
        if following == "IDLE":
            if "done <= 1'b1;" not in blocks[phase]:
                raise ProgramError(f"{where}: phase {phase} returns to IDLE without setting done")
            break
        if following in lengths:
            raise ProgramError(f"{where}: phase {following} is entered twice")
        if move.group(3):
            if move.group(3) not in names:
                raise ProgramError(f"{where}: unknown wait {move.group(3)}")
            lengths[following] = {"cycles": names[move.group(3)].number, "from": move.group(3)}
        else:
            lengths[following] = {"cycles": 1, "from": "one cycle"}
        order.append(following)
        phase = following
    if start is None:
        raise ProgramError(f"{where}: no phase sets running")
    return order, lengths, start


# Check the address walk of the controller
def read_address_walk(text, widths, where):
    find(r"bist_addr <= \{row, column\};", text, "the address as {row, column}", where)
    column_top = (1 << widths["column"]) - 1
    find(r"column <= column \+ \d+'d1; row <= column == \d+'d" + str(column_top) + r" \? row \+ \d+'d1 : row;",
         text, "the upward walk with the column counting first", where)
    find(r"column <= column - \d+'d1; row <= column == \d+'d0 \? row - \d+'d1 : row;", text,
         "the downward walk with the column counting first", where)
    find(r"row <= \{\d+\{next_down\}\}; column <= \{\d+\{next_down\}\};", text,
         "the start address of each element", where)
    top = (1 << (widths["row"] + widths["column"])) - 1
    last = find(r"assign last_address = moving_down \? \{row, column\} == (\d+'h\w+) : \{row, column\} == "
                r"(\d+'h\w+);", text, "the last address of each walk", where)
    if literal_value(last.group(1)).number != 0 or literal_value(last.group(2)).number != top:
        raise ProgramError(f"{where}: the walk does not cover 0 to {top}")
    return top + 1


# Check the collar's compare, skip and record
def read_collar(text, names, where):
    header, ports, body = module_parts(text, "lq_mbist_collar", where)
    names = dict(names)
    names.update(read_parameters(header, names, where))
    names.update(read_localparams(body, names, where))
    find(r"assign in_range = \{1'b0, bist_addr\} < \d+'\(DEPTH\);", text, "the skip beyond the depth", where)
    find(r"assign test_addr = bist_addr\[ADDR_BITS-1:0\];", text, "the macro address from the low bits", where)
    find(r"assign test_data = \{WIDTH\{bist_data\}\};", text, "the word of one background bit", where)
    find(r"for \(int index = WIDTH - 1; index >= 0; index--\) begin if \(mismatch\[index\]\) begin "
         r"failing_bit = BIT_BITS'\(index\);", text, "the lowest failing bit", where)
    find(r"record <= \{diag_hold, record\[RECORD_BITS-1:1\]\};", text, "the record shift", where)
    find(r"assign bist_diag_out = record\[0\];", text, "the record output bit", where)
    find(r"compare_valid && \|mismatch && !record\[0\]", text, "the first-fail hold", where)
    fields = find(r"record <= \{(failing_bit, compare_addr, 1'b1)\};", text, "the record layout", where)
    widths = read_widths(ports + "," + body, names, where)
    layout = []
    position = 0
    for item in reversed(split_items(fields.group(1))):
        width = literal_value(item).width if "'" in item else widths.get(item)
        if width is None:
            raise ProgramError(f"{where}: unknown record field {item}")
        layout.append({"field": {"1'b1": "fail", "compare_addr": "address", "failing_bit": "bit"}.get(item, item),
                       "low": position, "high": position + width - 1})
        position += width
    return layout, position


# Map each bit of MBIST_DIAG to a collar's record bit by shifting the chain
def map_diag_bits(controller, tap, collar_count, record_bits, names, where):
    chain_bits = collar_count * record_bits
    find(r"chain_capture <= \{bist_diag_in, chain_capture\[CHAIN_BITS-1:1\]\};", controller,
         "the capture shift", where)
    order = find(r"assign diag\[record \* RECORD_BITS \+: RECORD_BITS\] = chain_capture\[([^\]]+?) \+: "
                 r"RECORD_BITS\];", controller, "the record order", where)
    pulse = find(r"bist_diag_shift <= phase == SHIFT && wait_count\[(\d+):0\] == \d+'d(\d+);", controller,
                 "the shift pulse", where)
    spacing = 1 << (int(pulse.group(1)) + 1)

    # Shift the records one bit a pulse, the last collar nearest the capture register
    records = [[(collar, bit) for bit in range(record_bits)] for collar in range(collar_count)]
    capture = [None] * chain_bits
    for _ in range(chain_bits):
        capture = capture[1:] + [records[-1][0]]
        for collar in reversed(range(collar_count)):
            upstream = records[collar - 1][0] if collar > 0 else None
            records[collar] = records[collar][1:] + [upstream]
    diag = [None] * chain_bits
    for record in range(collar_count):
        slot = evaluate(order.group(1), {**names, "record": Value(record)}).number
        for bit in range(record_bits):
            diag[record * record_bits + bit] = capture[slot + bit]
    if any(item is None for item in diag):
        raise ProgramError(f"{where}: some MBIST_DIAG bits take no record bit")

    # Shift the TAP register toward tdo from bit 0
    register = find(r"logic \[(\d+):0\] diag_shift;", tap, "the MBIST_DIAG register", TAP_FILE)
    if int(register.group(1)) + 1 != chain_bits:
        raise ProgramError(f"{TAP_FILE}: MBIST_DIAG holds {int(register.group(1)) + 1} bits, "
                           f"the collars {chain_bits}")
    find(r"diag_shift <= \{tdi, diag_shift\[\d+:1\]\};", tap, "the MBIST_DIAG shift", TAP_FILE)
    find(r"diag_shift <= status_tck\[1\] \? diag : '0;", tap, "the capture of the records once done", TAP_FILE)
    find(r"\.data_in \(\{refused, fail_any, done, running\}\)", tap, "done as status bit 1", TAP_FILE)
    find(r"select_diag\) begin data_out = diag_shift\[0\];", tap, "the MBIST_DIAG output bit", TAP_FILE)
    code = find(r"localparam logic \[3:0\] MBIST_DIAG = (4'b[01]{4});", tap, "the MBIST_DIAG code", TAP_FILE)
    return diag, spacing, code.group(1)[3:]


# Read the figures that other documents give for the program
def read_figures(root):
    figures = {}
    specification, interface, testbench = (os.path.join(root, name) for name in FIGURE_FILES)
    for path in (specification, interface, testbench):
        if not os.path.isfile(path):
            raise ProgramError(f"no file {path}")
    with open(specification) as handle:
        text = re.sub(r"\s+", " ", handle.read())
    product = find(r"(\d+) x ([\d,]+) x (\d+) = ([\d,]+) cycles", text, "the program length", "doc/spec.rst")
    figures["spec_product"] = [int(group.replace(",", "")) for group in product.groups()]
    measured = find(r"Program length, all ten macros [\d,]+ cycles and overheads ([\d,]+)", text,
                    "the measured program length", "doc/spec.rst")
    figures["spec_measured"] = int(measured.group(1).replace(",", ""))
    limit = find(r"The limit is ([\d,]+) cycles", text, "the cycle limit", "doc/spec.rst")
    figures["spec_limit"] = int(limit.group(1).replace(",", ""))
    with open(interface) as handle:
        text = re.sub(r"\s+", " ", handle.read())
    takes = find(r"The program takes ([\d,]+) ``clk`` cycles from its start to ``done``", text,
                 "the program length", "doc/interface.rst")
    figures["interface_length"] = int(takes.group(1).replace(",", ""))
    with open(testbench) as handle:
        text = handle.read()
    bench = find(r"localparam int MBIST_LIMIT = (\d+);", text, "MBIST_LIMIT", "tb/mangalore_lq_tb.sv")
    figures["bench_limit"] = int(bench.group(1))
    fault = {}
    for name in ("instance", "address", "bit", "value"):
        match = find(r"lq_macro_fault_pkg::fault_" + name + r" = ([^;]+);", text, f"the planted fault's {name}",
                     "tb/mangalore_lq_tb.sv")
        fault[name] = match.group(1).strip().strip('"')
    expected = find(r"diag_expected\[(\d+) \* (\d+) \+: (\d+)\] = (\{[^}]*\});", text,
                    "the expected record of the planted fault", "tb/mangalore_lq_tb.sv")
    fault["record_bits"] = int(expected.group(1))
    fault["record"] = int(expected.group(2))
    fault["expected"] = expected.group(4)
    figures["bench_fault"] = fault
    return figures


# Build the whole program description from the sources
def build_program(root, rtl):
    package = read_source(rtl, PACKAGE_FILE)
    controller = read_source(rtl, CONTROLLER_FILE)
    collar = read_source(rtl, COLLAR_FILE)
    tap = read_source(rtl, TAP_FILE)
    body = find(r"package lq_pkg;(.*?)endpackage", package, "package lq_pkg", PACKAGE_FILE).group(1)
    constants = read_localparams(body, {}, PACKAGE_FILE)
    for name in ("BIST_ADDR_BITS", "BIST_BIT_BITS", "BIST_RECORD_BITS", "BIST_MACROS"):
        if name not in constants:
            raise ProgramError(f"{PACKAGE_FILE}: no {name}")
    names = dict(constants)
    _, ports, body = module_parts(controller, "lq_mbist_ctrl", CONTROLLER_FILE)
    names.update(read_localparams(body, names, CONTROLLER_FILE))
    widths = read_widths(ports + "," + body, names, CONTROLLER_FILE)
    print(f"bist_program: read {len(constants)} constants of lq_pkg")

    # Decode the microcode
    word_bits, table, default = read_microcode(controller, names, CONTROLLER_FILE)
    decode = read_decode(controller, CONTROLLER_FILE)
    last_element = names["LAST_ELEMENT"].number
    elements = decode_elements(word_bits, table, default, decode, last_element)
    operations = sum(len(element["operations"]) for element in elements)
    print(f"bist_program: {len(elements)} March elements, {operations} operations per address")

    # Read the backgrounds and the address walk
    backgrounds = read_backgrounds(controller, names, widths, CONTROLLER_FILE)
    addresses = read_address_walk(controller, widths, CONTROLLER_FILE)
    if addresses != 1 << constants["BIST_ADDR_BITS"].number:
        raise ProgramError(f"{CONTROLLER_FILE}: the walk covers {addresses} addresses, "
                           f"BIST_ADDR_BITS gives {1 << constants['BIST_ADDR_BITS'].number}")
    print(f"bist_program: {len(backgrounds)} backgrounds over {addresses} addresses")

    # Find the collars in the order of the fail chain
    modules = read_hierarchy(rtl)
    collars, visited = walk_diag_chain(modules, "mangalore_lq", "lq_mbist_ctrl", "lq_mbist_collar", "lq_bank", names)
    if len(collars) != constants["BIST_MACROS"].number:
        raise ProgramError(f"the fail chain holds {len(collars)} collars, BIST_MACROS is "
                           f"{constants['BIST_MACROS'].number}")
    layout, record_bits = read_collar(collar, constants, COLLAR_FILE)
    if record_bits != constants["BIST_RECORD_BITS"].number:
        raise ProgramError(f"{COLLAR_FILE}: a record holds {record_bits} bits, BIST_RECORD_BITS is "
                           f"{constants['BIST_RECORD_BITS'].number}")
    print(f"bist_program: {len(collars)} collars on the fail chain, {record_bits}-bit records")

    # Describe each macro as its collar sees it
    column_bits = widths["column"]
    reads = sum(operation[0] == "r" for element in elements for operation in element["operations"])
    macros = []
    for record, item in enumerate(collars):
        if "DEPTH" not in item["parameters"] or "WIDTH" not in item["parameters"]:
            raise ProgramError(f"{'.'.join(item['collar'])} does not set DEPTH and WIDTH")
        depth = evaluate(item["parameters"]["DEPTH"], names).number
        width = evaluate(item["parameters"]["WIDTH"], names).number
        address_bits = max(0, (depth - 1).bit_length())
        if depth % (1 << column_bits) or depth > addresses:
            raise ProgramError(f"{'.'.join(item['collar'])}: depth {depth} does not fit the row and column map")
        if width > 1 << constants["BIST_BIT_BITS"].number:
            raise ProgramError(f"{'.'.join(item['collar'])}: width {width} does not fit BIST_BIT_BITS")
        macros.append({
            "record": record, "rtl_path": ".".join(item["macro"]), "netlist_path": item["netlist_path"],
            "collar": ".".join(item["collar"]), "cell": item["cell"], "wrapper": item["wrapper"],
            "depth": depth, "width": width, "address_bits": address_bits,
            "rows": depth >> column_bits, "columns": 1 << column_bits,
            "row_bits": f"address[{address_bits - 1}:{column_bits}]", "column_bits": f"address[{column_bits - 1}:0]",
            "operations": depth * operations * len(backgrounds),
            "reads": depth * reads * len(backgrounds),
            "skipped": (addresses - depth) * operations * len(backgrounds),
            "skipped_addresses": f"{depth} to {addresses - 1}" if depth < addresses else "none"})

    # Map MBIST_DIAG to the records
    diag, spacing, code = map_diag_bits(controller, tap, len(collars), record_bits, names, CONTROLLER_FILE)
    pulses = names["SHIFT_CYCLES"].number // spacing
    if pulses != len(collars) * record_bits:
        raise ProgramError(f"{CONTROLLER_FILE}: {pulses} shift pulses for {len(collars) * record_bits} record bits")
    diag_map = []
    for register_bit, (record, bit) in enumerate(diag):
        field = next(item for item in layout if item["low"] <= bit <= item["high"])
        diag_map.append({"register_bit": register_bit, "record": record,
                         "macro": macros[record]["netlist_path"], "record_bit": bit, "field": field["field"],
                         "field_bit": bit - field["low"],
                         "meaning": bit_meaning(field["field"], bit - field["low"], macros[record], column_bits)})

    # Count the cycles of each phase
    order, lengths, start = read_phases(controller, names, CONTROLLER_FILE)
    march = operations * addresses * len(backgrounds)
    if "RUN" not in lengths:
        raise ProgramError(f"{CONTROLLER_FILE}: no RUN phase on the way to done")
    lengths["RUN"] = {"cycles": march, "from": "elements x addresses x backgrounds"}
    before = order[:order.index(start)]
    program = sum(lengths[phase]["cycles"] for phase in order if phase not in before)
    drain = sum(lengths[phase]["cycles"] for phase in before)
    print(f"bist_program: {march} March cycles, {program} from start to done, {drain} of drain before")

    return {"constants": {name: value.number for name, value in constants.items()
                          if isinstance(value, Value) and name.startswith(("BIST", "PAYLOAD", "SSIT", "LQ_ENTRIES"))},
            "word_bits": word_bits, "decode": decode, "elements": elements, "operations_per_address": operations,
            "reads_per_address": reads, "backgrounds": backgrounds, "addresses": addresses,
            "row_bits": widths["row"], "column_bits": column_bits, "macros": macros, "record_layout": layout,
            "record_bits": record_bits, "diag_code": code, "diag_map": diag_map, "shift_spacing": spacing,
            "phases": [{"phase": phase, **lengths[phase]} for phase in order],
            "march_cycles": march, "program_cycles": program, "drain_cycles": drain,
            "sources": sorted({f"rtl/{name}" for name in visited | {PACKAGE_FILE, CONTROLLER_FILE, COLLAR_FILE,
                                                                     TAP_FILE}})}


# Instance path as the netlists name it, the partition's cells flattened below its instance
def netlist_path(path, kinds, partition):
    if partition in kinds:
        split = kinds.index(partition) + 1
        return ".".join(path[:split]) + "/" + ".".join(path[split:])
    return ".".join(path)


def bit_meaning(field, bit, macro, column_bits):
    if field == "fail":
        return "fail flag"
    if field == "bit":
        return f"data bit number, bit {bit}"
    if bit < column_bits:
        return f"address[{bit}], column[{bit}]"
    if bit < macro["address_bits"]:
        return f"address[{bit}], row[{bit - column_bits}]"
    return f"address[{bit}], beyond the macro's depth and 0 in a fail"


# Cross-check the cycle count against the documents and the testbench
def check_figures(program, figures):
    problems = []
    operations, addresses, backgrounds, product = figures["spec_product"]
    derived = (program["operations_per_address"], program["addresses"], len(program["backgrounds"]),
               program["march_cycles"])
    if (operations, addresses, backgrounds, product) != derived:
        problems.append(f"the specification gives {operations} x {addresses} x {backgrounds} = {product}, "
                        f"the RTL {derived[0]} x {derived[1]} x {derived[2]} = {derived[3]}")
    if figures["interface_length"] != program["program_cycles"]:
        problems.append(f"the interface gives {figures['interface_length']} cycles from start to done, "
                        f"the RTL {program['program_cycles']}")
    closed = program["program_cycles"] + program["drain_cycles"]
    if figures["spec_measured"] < closed:
        problems.append(f"the specification's measured {figures['spec_measured']} cycles are fewer than the "
                        f"{closed} that the RTL takes from closing the links to done")
    if figures["spec_limit"] != figures["bench_limit"]:
        problems.append(f"the specification's limit {figures['spec_limit']} differs from the testbench's "
                        f"{figures['bench_limit']}")
    if closed >= figures["bench_limit"]:
        problems.append(f"the program takes {closed} cycles, at or above the limit {figures['bench_limit']}")

    # Decode the testbench's planted fault with this map
    fault = figures["bench_fault"]
    macro = next((macro for macro in program["macros"] if macro["rtl_path"] == fault["instance"]), None)
    if macro is None:
        problems.append(f"the testbench plants its fault in {fault['instance']}, which no collar tests")
    elif macro["record"] != fault["record"] or program["record_bits"] != fault["record_bits"]:
        problems.append(f"the testbench expects {fault['instance']} in record {fault['record']} of "
                        f"{fault['record_bits']} bits, the map gives record {macro['record']} of "
                        f"{program['record_bits']}")
    else:
        value = example_value(program, macro["record"], int(fault["address"]), int(fault["bit"]))
        record = (value >> (macro["record"] * program["record_bits"])) & ((1 << program["record_bits"]) - 1)
        expected = evaluate(fault["expected"], {})
        if record != expected.number or expected.width != program["record_bits"]:
            problems.append(f"the testbench expects record {fault['expected']}, the map gives {record:#x}")
    return problems


# Decode an MBIST_DIAG value into the failing macros
def decode_diag(program, text):
    value = int(text, 0)
    bits = len(program["diag_map"])
    if value >> bits:
        raise ProgramError(f"{text} has more than {bits} bits")
    records = {}
    for entry in program["diag_map"]:
        record = records.setdefault(entry["record"], {"fail": 0, "address": 0, "bit": 0})
        record[entry["field"]] |= ((value >> entry["register_bit"]) & 1) << entry["field_bit"]
    column_bits = program["column_bits"]
    lines = []
    for record, fields in sorted(records.items()):
        macro = program["macros"][record]
        if not fields["fail"]:
            lines.append(f"record {record}: {macro['netlist_path']} passed")
            continue
        row = fields["address"] >> column_bits
        column = fields["address"] & ((1 << column_bits) - 1)
        lines.append(f"record {record}: {macro['netlist_path']} failed at address {fields['address']} "
                     f"(row {row}, column {column}), data bit {fields['bit']}, "
                     f"logical array column {fields['bit'] * (1 << column_bits) + column}")
    return lines


def write_outputs(program, figures, folder, sources):
    os.makedirs(folder, exist_ok=True)
    document = {**program, "generated_by": SCRIPT, "sources": sources, "figures": figures}
    path = os.path.join(folder, "bist_program.json")
    with open(path, "w") as handle:
        json.dump(document, handle, indent=1)
        handle.write("\n")
    print(f"bist_program: wrote {path}")
    path = os.path.join(folder, "bist_diag_map.csv")
    with open(path, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["register_bit", "record", "macro", "record_bit", "field", "field_bit", "meaning"])
        for entry in program["diag_map"]:
            writer.writerow([entry["register_bit"], entry["record"], entry["macro"], entry["record_bit"],
                             entry["field"], entry["field_bit"], entry["meaning"]])
    print(f"bist_program: wrote {path}")


# Table in reStructuredText simple form
def simple_table(header, rows):
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def number(value):
    return f"{value:,}"


# Paragraph filled to the page width, never breaking inside a literal
def paragraph(*sentences):
    text = re.sub(r"``.*?``", lambda match: match.group(0).replace(" ", "\u00a0"), " ".join(sentences))
    lines = textwrap.wrap(text, width=100, break_long_words=False, break_on_hyphens=False)
    return [line.replace("\u00a0", " ") for line in lines] + [""]


def write_document(program, figures, path, sources):
    elements = program["elements"]
    backgrounds = program["backgrounds"]
    macros = program["macros"]
    decode = program["decode"]
    column_bits = program["column_bits"]
    row_bits = program["row_bits"]
    address_top = row_bits + column_bits - 1
    closed = program["program_cycles"] + program["drain_cycles"]
    records = len(macros)
    register_bits = len(program["diag_map"])
    header = textwrap.wrap(f"Generated by {SCRIPT} from {', '.join(sources)} and the figures of the Mangalore-LQ "
                           f"specification and interface. Change the RTL and run python3 {SCRIPT} --out "
                           f"build/handoff/bist --doc {path} rather than editing this page.", width=96)
    lines = [".. " + header[0]] + ["   " + line for line in header[1:]] + [
        "",
        "Mangalore-LQ BIST program and diagnosis map",
        "===========================================",
        "",
    ]
    lines += paragraph(
        f"This page is generated by ``{SCRIPT}`` from the RTL of the BIST controller, its collars, the TAP,",
        "the package ``lq_pkg`` and the hierarchy that joins them. It gives the program that the",
        "controller of ``mangalore_lq`` runs on its",
        f"{records} SRAM macros and shows how you decode the fail records read through the TAP. The build's",
        "hand-off folder holds the same content in ``bist_program.json``, and every register bit in",
        "``bist_diag_map.csv``.")
    lines += paragraph(
        "You request the program by writing 1 to the TAP register ``MBIST_CTRL`` while the queue is empty.",
        "Poll ``MBIST_STATUS`` until its done bit is set, then select ``MBIST_DIAG`` (instruction",
        f"``{program['diag_code']}``) and shift out its {register_bits} bits. All {records} macros run the",
        "program at once, because each collar compares its own reads.")
    lines += ["Program", "-------", ""]
    lines += paragraph(
        f"The program is March SS, {len(elements)} elements with {program['operations_per_address']}",
        f"operations for each address, run once for each of {len(backgrounds)} data backgrounds. Each",
        "operation takes one ``clk`` cycle, and an element starts in the cycle after the last operation of",
        "the element before it.")
    rows = [[f"M{element['index']}", element["order"], ", ".join(element["operations"]),
             len(element["operations"]), f"``{element['word']}``"] for element in elements]
    lines += simple_table(["Element", "Address order", "Operations", "Count", "Microcode word"], rows)
    lines.append("")
    defaults = [f"M{element['index']}" for element in elements if element["from_default"]]
    lines += paragraph(
        "In the operations, 0 stands for the background bit of the cell and 1 for its inverse. ``w`` writes",
        "and ``r`` reads and compares. The first and last elements of March SS allow either address order,",
        "and the controller runs them upward.")
    lines += paragraph(
        f"A microcode word holds the address order in bit {decode['down']} (1 for down), the index of the",
        f"element's last operation in bits {decode['last_high']}:{decode['last_low']}, and",
        f"{decode['stride']} bits for each operation from bit 0 upward, in which bit {decode['write']} selects",
        f"a write and bit {decode['data']} gives the value.",
        *([f"{', '.join(defaults)} is the table's default word."] if defaults else []))
    lines += ["Addresses and backgrounds", "~~~~~~~~~~~~~~~~~~~~~~~~~", ""]
    lines += paragraph(
        f"The controller walks a {program['addresses']}-word address space, with",
        f"``address = {{row[{row_bits - 1}:0], column[{column_bits - 1}:0]}}``. Upward the column counts",
        f"first, so the walk runs from address 0 to {program['addresses'] - 1}. Downward it runs from",
        f"{program['addresses'] - 1} to 0. Every bit of a word takes the same background bit, set by the",
        "word's row and column.")
    rows = [[background["index"], background["name"], f"``{background['expression']}``"]
            for background in backgrounds]
    lines += simple_table(["Background", "Pattern", "Bit written for 0"], rows)
    lines.append("")
    lines += paragraph(
        "Rows and columns belong to a logical map of an abstract macro, which has four words to a row and",
        "the bits of each word interleaved by column. The kit's macros have no physical array, so the",
        "checkerboard alternates in that map alone. On a real memory the neighbours of a cell follow the",
        "vendor's address and bit scramble, and the controller needs that scramble before its checkerboard",
        "can test coupling between adjacent cells.")
    lines += ["Macros", "------", ""]
    lines += paragraph(
        "The controller broadcasts one address to every collar. A collar drives its macro with the low",
        "address bits and skips every operation, and so every compare, at an address beyond its depth. The",
        "operation counts cover the whole program.")
    rows = [[macro["record"], f"``{macro['netlist_path']}``", macro["cell"], f"{macro['depth']} x {macro['width']}",
             f"{macro['rows']} x {macro['columns']}", f"{macro['row_bits']}, {macro['column_bits']}",
             number(macro["operations"]), number(macro["skipped"])] for macro in macros]
    lines += simple_table(["Record", "Instance", "Cell", "Words x bits", "Rows x columns", "Row, column",
                           "Operations", "Skipped"], rows)
    lines.append("")
    partition = next((macro for macro in macros if "/" in macro["netlist_path"]), None)
    if partition:
        instance, cell = partition["netlist_path"].split("/", 1)
        lines += paragraph(
            "The cells of a hardened partition are flattened below its instance, so in the netlists",
            f"``{partition['netlist_path']}`` is the cell ``{cell}`` of the instance ``{instance}``. In the",
            f"RTL hierarchy it is ``{partition['rtl_path']}``.")
    short = next((macro for macro in macros if macro["depth"] < program["addresses"]), None)
    constants = program["constants"]
    if short and "PAYLOAD_WORDS" in constants and constants["PAYLOAD_WORDS"] < short["depth"]:
        lines += paragraph(
            f"With ``LQ_ENTRIES`` at {constants['LQ_ENTRIES']} the queue uses {constants['PAYLOAD_WORDS']}",
            f"words of each payload macro, and the program tests all {short['depth']}.")
    lines += ["Cycle count", "-----------", ""]
    lines += paragraph(
        "The request from the TAP reaches the controller through a two-flop synchronizer. The controller",
        "then closes the links and waits for the pipelines to drain, and the program runs from the clear",
        f"to done. The shift moves one record bit every {program['shift_spacing']} cycles.")
    rows = [[phase["phase"], number(phase["cycles"]),
             f"``{phase['from']}``" if phase["from"].isupper() else phase["from"]] for phase in program["phases"]]
    lines += simple_table(["Phase", "Cycles", "Set by"], rows)
    lines.append("")
    lines += paragraph("The table below sets the RTL's figures beside those of the other documents and the",
                       "testbench.")
    operations, addresses, count, product = figures["spec_product"]
    rows = [
        ["March operations", number(program["march_cycles"]),
         f"RTL, {program['operations_per_address']} x {program['addresses']} x {len(backgrounds)}"],
        ["March operations", number(product),
         f"Mangalore-LQ specification, Memory BIST ({operations} x {addresses} x {count})"],
        ["Start to done", number(program["program_cycles"]), "RTL, clear to done"],
        ["Start to done", number(figures["interface_length"]), "Mangalore-LQ interface, Memory BIST"],
        ["Links closed to done", number(closed), "RTL, drain and program"],
        ["Links closed to done, measured", number(figures["spec_measured"]),
         "Mangalore-LQ specification, Memory BIST (testbench, BIST run)"],
        ["Limit", number(figures["spec_limit"]), "Mangalore-LQ specification, Memory BIST"],
        ["Limit", number(figures["bench_limit"]), "testbench, ``MBIST_LIMIT``"],
    ]
    lines += simple_table(["Figure", "Cycles", "From"], rows)
    lines.append("")
    lines += paragraph(
        "The testbench counts from the cycle in which it sees the links close to the cycle in which it reads",
        "done, so its figure lies a little above the RTL's count.")
    lines += ["Diagnosis map", "-------------", ""]
    lines += paragraph(
        f"Each collar keeps the first failing compare of the program in a {program['record_bits']}-bit record,",
        "and later fails in the same macro leave it as it is. The failing bit is the lowest bit of the word",
        "that differs from the expected value.")
    meanings = {"fail": "1 when the macro failed", "address": "Failing address, ``{row, column}``",
                "bit": "Lowest failing data bit"}
    rows = [[f"{field['high']}:{field['low']}" if field["high"] > field["low"] else field["low"], field["field"],
             meanings.get(field["field"], field["field"])] for field in program["record_layout"]]
    lines += simple_table(["Record bits", "Field", "Meaning"], rows)
    lines.append("")
    lines += paragraph(
        f"``MBIST_DIAG`` holds the {records} records, record 0 in bits {program['record_bits'] - 1}:0. Bit 0",
        "leaves ``tdo`` first in Shift-DR. The register reads 0 until the program is done.")
    rows = []
    for macro in macros:
        entries = [entry for entry in program["diag_map"] if entry["record"] == macro["record"]]
        spans = {}
        for field in ("fail", "address", "bit"):
            bits = sorted(entry["register_bit"] for entry in entries if entry["field"] == field)
            spans[field] = f"{bits[-1]}:{bits[0]}" if len(bits) > 1 else str(bits[0])
        every = sorted(entry["register_bit"] for entry in entries)
        rows.append([macro["record"], f"``{macro['netlist_path']}``", f"{every[-1]}:{every[0]}", spans["fail"],
                     spans["address"], spans["bit"]])
    lines += simple_table(["Record", "Macro", "Register bits", "Fail", "Address", "Data bit"], rows)
    lines.append("")
    lines += paragraph(
        f"To find the failing cell, split the address into ``row = address[{address_top}:{column_bits}]`` and",
        f"``column = address[{column_bits - 1}:0]``. The macro's word address is the address itself, because",
        "the collar skips every address beyond the macro's depth. In the logical map the cell lies in that",
        f"row at array column ``{1 << column_bits} x bit + column``. The script decodes a register value for",
        "you:")
    lines += ["::", "", f"   python3 {SCRIPT} --decode 0x...", ""]
    fault = figures["bench_fault"]
    macro = next(macro for macro in macros if macro["rtl_path"] == fault["instance"])
    value = example_value(program, macro["record"], int(fault["address"]), int(fault["bit"]))
    lines += paragraph(
        f"The testbench plants a cell stuck at {evaluate(fault['value'], {}).number} in bit {fault['bit']} of",
        f"word {fault['address']} of ``{macro['netlist_path']}``. ``MBIST_DIAG`` then reads",
        f"``{value:#x}``, which decodes as follows.")
    lines += ["::", ""]
    lines += [f"   {line}" for line in decode_diag(program, hex(value)) if "failed" in line]
    lines.append("")
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print(f"bist_program: wrote {path}")


# Register value of one failing record
def example_value(program, record, address, bit):
    fields = {"fail": 1, "address": address, "bit": bit}
    value = 0
    for entry in program["diag_map"]:
        if entry["record"] == record:
            value |= ((fields[entry["field"]] >> entry["field_bit"]) & 1) << entry["register_bit"]
    return value


# Break copies of the RTL and expect each one to be refused
def self_test(root, rtl):
    cases = [
        ("a microcode word cut short", CONTROLLER_FILE, "3'd1: march_element = {1'b0, 3'd4, 10'b11_00_10_00_00};",
         "3'd1: march_element = {1'b0, 3'd4, 9'b1_00_10_00_00};"),
        ("BIST_RECORD_BITS removed from the package", PACKAGE_FILE,
         "localparam int BIST_RECORD_BITS = 1 + BIST_ADDR_BITS + BIST_BIT_BITS;", ""),
        ("a sixth operation added to element 1", CONTROLLER_FILE,
         "3'd1: march_element = {1'b0, 3'd4, 10'b11_00_10_00_00};",
         "3'd1: march_element = {1'b0, 3'd5, 10'b11_00_10_00_00};"),
        ("one macro fewer in the package", PACKAGE_FILE, "localparam int BIST_MACROS      = 10;",
         "localparam int BIST_MACROS      = 9;"),
    ]
    build_program(root, rtl)
    print("bist_program: self-test: the RTL as it is passes")
    failures = 0
    with tempfile.TemporaryDirectory() as scratch:
        for label, name, old, new in cases:
            copy = os.path.join(scratch, "rtl")
            shutil.rmtree(copy, ignore_errors=True)
            shutil.copytree(rtl, copy)
            path = os.path.join(copy, name)
            with open(path) as handle:
                text = handle.read()
            if old not in text:
                print(f"bist_program: self-test: cannot plant {label}, {name} has changed")
                failures += 1
                continue
            with open(path, "w") as handle:
                handle.write(text.replace(old, new))
            try:
                program = build_program(root, copy)
                problems = check_figures(program, read_figures(root))
            except ProgramError as error:
                problems = [str(error)]
            if problems:
                print(f"bist_program: self-test: {label}: refused ({problems[0]})")
            else:
                print(f"bist_program: self-test: {label}: NOT refused")
                failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser(description="Write the memory BIST program and diagnosis map.")
    parser.add_argument("--root", default=".", help="repository checkout")
    parser.add_argument("--rtl", help="RTL folder, by default rtl in the checkout")
    parser.add_argument("--out", help="folder for bist_program.json and bist_diag_map.csv")
    parser.add_argument("--doc", help="reStructuredText page to write")
    parser.add_argument("--check", action="store_true", help="read and cross-check only, write nothing")
    parser.add_argument("--decode", help="MBIST_DIAG value to decode")
    parser.add_argument("--self-test", action="store_true", help="expect broken copies of the RTL to fail")
    arguments = parser.parse_args()
    root = arguments.root
    rtl = arguments.rtl or os.path.join(root, "rtl")

    try:
        if arguments.self_test:
            failures = self_test(root, rtl)
            print(f"bist_program: self-test {'FAIL' if failures else 'PASS'}")
            return 1 if failures else 0

        # Read the RTL and the figures that other files give
        program = build_program(root, rtl)
        figures = read_figures(root)
        problems = check_figures(program, figures)
        for problem in problems:
            print(f"bist_program: {problem}")
        if problems:
            print("bist_program: FAIL, the program does not agree with its documents")
            return 1
        print(f"bist_program: {program['program_cycles']} cycles from start to done agree with the interface, "
              f"under the limit of {figures['bench_limit']}")

        if arguments.decode:
            for line in decode_diag(program, arguments.decode):
                print(line)
        if arguments.check:
            print("bist_program: check PASS")
            return 0
        if not arguments.out and not arguments.doc and not arguments.decode:
            parser.error("give --out, --doc, --decode or --check")
        sources = program["sources"] + [FIGURE_FILES[2]]
        if arguments.out:
            write_outputs(program, figures, arguments.out, sources)
        if arguments.doc:
            write_document(program, figures, arguments.doc, sources)
    except ProgramError as error:
        print(f"bist_program: {error}")
        print("bist_program: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
