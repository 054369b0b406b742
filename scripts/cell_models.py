import argparse
import re
import sys


class LibertyError(Exception):
    pass


# LIBERTY GROUPS
class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|(\\\n)|([^\s{}();:,"]+))', re.S)


def tokens(text):
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match or match.end() == position:
            if text[position:].strip() == "":
                return
            raise LibertyError(f"cannot read Liberty text near {text[position:position + 40]!r}")
        position = match.end()
        comment, string, punctuation, continuation, word = match.groups()
        if comment or continuation:
            continue
        if string is not None:
            yield string[1:-1]
        elif punctuation is not None:
            yield punctuation
        elif word is not None:
            yield word


def parse_group_body(stream, group):
    while True:
        token = next(stream)
        if token == "}":
            return group
        name = token
        token = next(stream)
        if token == ":":
            value = []
            for token in stream:
                if token == ";":
                    break
                value.append(token)
            group.attributes[name] = " ".join(value)
        elif token == "(":
            arguments = []
            for token in stream:
                if token == ")":
                    break
                if token != ",":
                    arguments.append(token)
            token = next(stream)
            if token == "{":
                group.groups.append(parse_group_body(stream, Group(name, arguments)))
            elif token != ";":
                raise LibertyError(f"unexpected {token!r} after {name}(...)")
        else:
            raise LibertyError(f"unexpected {token!r} after {name}")


def cell_text(text, name):
    start = text.find(f'cell ("{name}")')
    if start < 0:
        start = text.find(f"cell ({name})")
    if start < 0:
        return None
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise LibertyError(f"cell {name} is not closed")


def read_cell(text, name):
    body = cell_text(text, name)
    if body is None:
        return None
    stream = tokens(body[body.index("{") + 1:])
    return parse_group_body(stream, Group("cell", [name]))


# BOOLEAN FUNCTIONS
# Liberty precedence, lowest first: | +, then & * and juxtaposition, then ^, then ! and postfix '.
class Expression:
    def __init__(self, text, cell):
        self.items = re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!&*|+^()']", text)
        if "".join(self.items) != re.sub(r"\s+", "", text):
            raise LibertyError(f"{cell}: cannot read function {text!r}")
        self.position = 0
        self.cell = cell
        self.text = text

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else None

    def take(self):
        item = self.peek()
        self.position += 1
        return item

    def verilog(self):
        result = self.disjunction()
        if self.peek() is not None:
            raise LibertyError(f"{self.cell}: trailing {self.peek()!r} in {self.text!r}")
        return result

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def conjunction(self):
        terms = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("|", "+", ")"):
            if self.peek() in ("&", "*"):
                self.take()
            terms.append(self.exclusive())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def exclusive(self):
        terms = [self.negation()]
        while self.peek() == "^":
            self.take()
            terms.append(self.negation())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def negation(self):
        if self.peek() == "!":
            self.take()
            result = "~" + self.negation()
        else:
            result = self.operand()
        while self.peek() == "'":
            self.take()
            result = "~" + result
        return result

    def operand(self):
        item = self.take()
        if item == "(":
            result = self.disjunction()
            if self.take() != ")":
                raise LibertyError(f"{self.cell}: unbalanced parentheses in {self.text!r}")
            return result
        if item in ("0", "1"):
            return "1'b" + item
        if item is None or not re.match(r"[A-Za-z_]", item):
            raise LibertyError(f"{self.cell}: unexpected {item!r} in {self.text!r}")
        return item


def verilog_function(text, cell):
    return Expression(text, cell).verilog()


def edge(text, cell, what):
    expression = verilog_function(text, cell)
    match = re.fullmatch(r"(~?)([A-Za-z_][A-Za-z0-9_]*)", expression)
    if not match:
        raise LibertyError(f"{cell}: {what} {text!r} is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2), expression


# CELL MODELS
def cell_model(cell):
    name = cell.names[0]
    lines = []
    inputs = []
    outputs = []
    for pin in cell.find("pin"):
        direction = pin.attributes.get("direction")
        if direction == "input":
            inputs.append(pin)
        elif direction == "output":
            outputs.append(pin)
        elif direction != "internal":
            raise LibertyError(f"{name}: pin {pin.names[0]} has direction {direction}")
    if cell.find("bus") or cell.find("bundle"):
        raise LibertyError(f"{name}: buses are not modelled")
    ports = [pin.names[0] for pin in inputs + outputs]
    lines.append(f"module {name} ({', '.join(ports)});")
    for pin in inputs:
        lines.append(f"  input {pin.names[0]};")
    for pin in outputs:
        lines.append(f"  output {pin.names[0]};")

    for ff in cell.find("ff"):
        state, inverse = ff.names
        clock, _ = edge(ff.attributes["clocked_on"], name, "clocked_on")
        next_state = verilog_function(ff.attributes["next_state"], name)
        events = [clock]
        branches = []
        if "clear" in ff.attributes and "preset" in ff.attributes:
            raise LibertyError(f"{name}: flops with both clear and preset are not modelled")
        for kind, value in (("clear", "1'b0"), ("preset", "1'b1")):
            if kind in ff.attributes:
                event, condition = edge(ff.attributes[kind], name, kind)
                events.append(event)
                branches.append((condition, value))
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always @({' or '.join(events)})")
        keyword = "if"
        for condition, value in branches:
            lines.append(f"    {keyword} ({condition}) {state} <= {value};")
            keyword = "else if"
        lines.append(f"    {'else ' if branches else ''}{state} <= {next_state};")

    for latch in cell.find("latch"):
        state, inverse = latch.names
        enable = verilog_function(latch.attributes["enable"], name)
        data = verilog_function(latch.attributes["data_in"], name)
        if "clear" in latch.attributes or "preset" in latch.attributes:
            raise LibertyError(f"{name}: latches with clear or preset are not modelled")
        lines.append(f"  reg {state};")
        lines.append(f"  wire {inverse} = ~{state};")
        lines.append(f"  always_latch if ({enable}) {state} = {data};")

    gate_kind = cell.attributes.get("clock_gating_integrated_cell")
    if gate_kind:
        # An integrated clock gate's state is a statetable; its latch is modelled from the pin roles instead.
        if gate_kind not in ("latch_posedge", "latch_posedge_precontrol"):
            raise LibertyError(f"{name}: clock gate kind {gate_kind} is not modelled")
        roles = {}
        for pin in inputs + outputs:
            for role in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if pin.attributes.get(role) == "true":
                    roles.setdefault(role, []).append(pin.names[0])
        if len(roles.get("clock_gate_clock_pin", [])) != 1 or len(roles.get("clock_gate_out_pin", [])) != 1:
            raise LibertyError(f"{name}: clock gate without one clock and one output pin")
        clock = roles["clock_gate_clock_pin"][0]
        enables = roles.get("clock_gate_enable_pin", []) + roles.get("clock_gate_test_pin", [])
        output = roles["clock_gate_out_pin"][0]
        lines.append("  reg enable_latched;")
        lines.append(f"  always_latch if (!{clock}) enable_latched = {' | '.join(enables)};")
        lines.append(f"  assign {output} = {clock} & enable_latched;")
        outputs = [pin for pin in outputs if pin.names[0] != output]

    for pin in outputs:
        if "three_state" in pin.attributes:
            raise LibertyError(f"{name}: three-state output {pin.names[0]} is not modelled")
        function = pin.attributes.get("function")
        if function is None:
            raise LibertyError(f"{name}: output {pin.names[0]} has no function")
        lines.append(f"  assign {pin.names[0]} = {verilog_function(function, name)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def netlist_cells(path):
    text = open(path).read()
    return sorted(set(re.findall(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                                 text, re.M)) - {"module", "input", "output", "wire", "inout", "assign"})


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    options = parser.parse_args()

    text = open(options.liberty).read()
    models = []
    missing = []
    for name in netlist_cells(options.netlist):
        if name in options.skip:
            continue
        cell = read_cell(text, name)
        if cell is None:
            missing.append(name)
            continue
        models.append(cell_model(cell))
    if missing:
        raise LibertyError(f"no Liberty cell for {', '.join(missing)}")
    with open(options.output, "w") as output:
        output.write("// generated by scripts/cell_models.py from " + options.liberty + ", do not edit\n")
        output.write("`timescale 1ns / 1ps\n")
        output.write("\n".join(models))
    print(f"{len(models)} cell models written to {options.output}")


if __name__ == "__main__":
    try:
        main()
    except (LibertyError, OSError, StopIteration) as error:
        sys.exit(f"cell_models: {error or 'Liberty text ends inside a group'}")
