"""Cell functions from Liberty and simulation models built from them"""

import gzip
import re

LINE = re.compile(r"""^\s*(?:
    (?P<group>cell|pin|bus|ff|latch|statetable|type|memory)\s*\((?P<arguments>[^)]*)\)
  | (?P<attribute>direction|function|state_function|next_state|clocked_on|clear|preset|enable|data_in
      |bus_type|bit_width|clock_gating_integrated_cell|clock_gate_enable_pin|clock_gate_test_pin
      |clock_gate_clock_pin|clock_gate_out_pin|clock|address_width|word_width)\s*:\s*(?P<value>[^;]*);
)""", re.VERBOSE)


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}           # name to attributes
        self.buses = {}          # name to attributes, with width
        self.flops = []          # attributes of each ff group
        self.latches = []        # attributes of each latch group
        self.statetable = False
        self.clock_gating = None
        self.memory = {}

    def inputs(self):
        names = [name for name, pin in self.pins.items() if pin.get("direction") == "input"]
        names += [name for name, bus in self.buses.items() if bus.get("direction") == "input"]
        return names

    def outputs(self):
        names = [name for name, pin in self.pins.items() if pin.get("direction") == "output"]
        names += [name for name, bus in self.buses.items() if bus.get("direction") == "output"]
        return names

    def widths(self):
        widths = {name: 1 for name in self.pins}
        widths.update({name: bus["width"] for name, bus in self.buses.items()})
        return widths


def read_cells(paths, wanted=None):
    """Cells of the Liberty files, keeping the first definition of each name."""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        types = {}
        cell = None
        target = None
        type_name = None
        with opener(path, "rt") as stream:
            for line in stream:
                match = LINE.match(line)
                if not match:
                    continue
                if match.group("group"):
                    group = match.group("group")
                    arguments = [item.strip().strip('"') for item in match.group("arguments").split(",")]
                    if group == "cell":
                        name = arguments[0]
                        keep = (wanted is None or name in wanted) and name not in cells
                        cell = Cell(name) if keep else None
                        if cell is not None:
                            cells[name] = cell
                        target = None
                        type_name = None
                    elif group == "type" and cell is None:
                        type_name = arguments[0]
                        types[type_name] = {}
                    elif cell is None:
                        continue
                    elif group == "pin":
                        target = cell.pins.setdefault(arguments[0], {})
                    elif group == "bus":
                        target = cell.buses.setdefault(arguments[0], {})
                    elif group == "ff":
                        target = {"state": arguments}
                        cell.flops.append(target)
                    elif group == "latch":
                        target = {"state": arguments}
                        cell.latches.append(target)
                    elif group == "statetable":
                        cell.statetable = True
                        target = None
                    elif group == "memory":
                        target = cell.memory
                    continue
                key = match.group("attribute")
                value = match.group("value").strip().strip('"')
                if cell is None:
                    if type_name is not None and key == "bit_width":
                        types[type_name]["width"] = int(value)
                    continue
                if key == "clock_gating_integrated_cell":
                    cell.clock_gating = value
                elif target is not None and key not in target:
                    target[key] = value
        for cell in cells.values():
            for name, bus in cell.buses.items():
                if "width" not in bus:
                    bus_type = bus.get("bus_type")
                    if bus_type not in types or "width" not in types[bus_type]:
                        raise LibertyError(f"{cell.name}: bus {name} has no readable width")
                    bus["width"] = types[bus_type]["width"]
    return cells


# Boolean functions as Liberty writes them
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<constant>[01])|(?P<symbol>[!'*&+|^()]))")


def parse_function(text):
    """A function as a tree of ('name', x), ('const', b), ('not', a), ('and'|'or'|'xor', a, b)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise LibertyError(f"unparsed function {text!r} at {text[position:]!r}")
        position = match.end()
        if match.group("name"):
            tokens.append(("name", match.group("name")))
        elif match.group("constant"):
            tokens.append(("const", int(match.group("constant"))))
        else:
            tokens.append(("symbol", match.group("symbol")))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def starts_operand(token):
        return token[0] in ("name", "const") or token == ("symbol", "(") or token == ("symbol", "!")

    def disjunction():
        left = conjunction()
        while peek() in (("symbol", "+"), ("symbol", "|")):
            take()
            left = ("or", left, conjunction())
        return left

    def conjunction():
        left = exclusive()
        while peek() in (("symbol", "*"), ("symbol", "&")) or starts_operand(peek()):
            if peek()[0] == "symbol" and peek()[1] in "*&":
                take()
            left = ("and", left, exclusive())
        return left

    def exclusive():
        left = unary()
        while peek() == ("symbol", "^"):
            take()
            left = ("xor", left, unary())
        return left

    def unary():
        if peek() == ("symbol", "!"):
            take()
            return ("not", unary())
        operand = primary()
        while peek() == ("symbol", "'"):
            take()
            operand = ("not", operand)
        return operand

    def primary():
        token = take()
        if token[0] == "name":
            return ("name", token[1])
        if token[0] == "const":
            return ("const", token[1])
        if token == ("symbol", "("):
            inner = disjunction()
            if take() != ("symbol", ")"):
                raise LibertyError(f"unbalanced function {text!r}")
            return inner
        raise LibertyError(f"unparsed function {text!r}")

    tree = disjunction()
    if peek()[0] != "end":
        raise LibertyError(f"unparsed function {text!r}")
    return tree


def verilog(tree):
    kind = tree[0]
    if kind == "name":
        return tree[1]
    if kind == "const":
        return f"1'b{tree[1]}"
    if kind == "not":
        return f"~{verilog(tree[1])}"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({verilog(tree[1])} {operator} {verilog(tree[2])})"


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    first = evaluate(tree[1], values)
    second = evaluate(tree[2], values)
    return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


def names(tree):
    if tree[0] == "name":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names(branch) for branch in tree[1:]))


def pass_through(cell):
    """For a buffer or an inverter: (input, output, inverts); else None."""
    inputs = cell.inputs()
    outputs = cell.outputs()
    if len(inputs) != 1 or len(outputs) != 1 or cell.flops or cell.latches or cell.statetable or cell.buses:
        return None
    function = cell.pins[outputs[0]].get("function")
    if function is None:
        return None
    tree = parse_function(function)
    if names(tree) != {inputs[0]}:
        return None
    low = evaluate(tree, {inputs[0]: 0})
    high = evaluate(tree, {inputs[0]: 1})
    if low == high:
        return None
    return inputs[0], outputs[0], low == 1


def scan_path(cell, scan_enable="SE", scan_input="SI"):
    """For a scan flop: (scan input, output, inverts) with the scan enable high; else None."""
    if len(cell.flops) != 1 or scan_input not in cell.pins or scan_enable not in cell.pins:
        return None
    flop = cell.flops[0]
    state, complement = flop["state"][0], flop["state"][1]
    next_state = parse_function(flop["next_state"])
    inputs = {name: 0 for name in names(next_state)}
    inputs[scan_enable] = 1
    follows = []
    for value in (0, 1):
        inputs[scan_input] = value
        follows.append(evaluate(next_state, inputs))
    if follows[0] == follows[1]:
        raise LibertyError(f"{cell.name}: the scan input does not reach the state")
    for output in cell.outputs():
        function = cell.pins[output].get("function")
        if function == state:
            return scan_input, output, follows[0] == 1
        if function == complement:
            return scan_input, output, follows[0] == 0
    raise LibertyError(f"{cell.name}: no output follows the flop's state")


def model(cell):
    """A Verilog model of one cell."""
    ports = cell.outputs() + cell.inputs()
    lines = [f"module {cell.name} ({', '.join(ports)});"]
    for name in cell.outputs():
        lines.append(f"  output {name};")
    for name in cell.inputs():
        lines.append(f"  input {name};")
    if cell.buses:
        raise LibertyError(f"{cell.name}: a cell with buses needs a model of its own")

    if cell.clock_gating is not None:
        if cell.clock_gating != "latch_posedge_precontrol":
            raise LibertyError(f"{cell.name}: clock gate style {cell.clock_gating} has no model")
        role = {}
        for name, pin in cell.pins.items():
            for key in ("clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_clock_pin", "clock_gate_out_pin"):
                if pin.get(key) == "true":
                    role[key] = name
        if len(role) != 4:
            raise LibertyError(f"{cell.name}: clock gate pins are not all named")
        clock = role["clock_gate_clock_pin"]
        lines += [
            "  reg enabled;",
            f"  always @({clock} or {role['clock_gate_enable_pin']} or {role['clock_gate_test_pin']})",
            f"    if (!{clock}) enabled = {role['clock_gate_enable_pin']} | {role['clock_gate_test_pin']};",
            f"  assign {role['clock_gate_out_pin']} = {clock} & enabled;",
        ]
    elif cell.statetable:
        raise LibertyError(f"{cell.name}: a state table has no model")

    for flop in cell.flops:
        if "clear" in flop or "preset" in flop:
            raise LibertyError(f"{cell.name}: flops with clear or preset have no model")
        state, complement = flop["state"][0], flop["state"][1]
        clock = parse_function(flop["clocked_on"])
        if clock[0] == "name":
            edge = f"posedge {clock[1]}"
        elif clock[0] == "not" and clock[1][0] == "name":
            edge = f"negedge {clock[1][1]}"
        else:
            raise LibertyError(f"{cell.name}: clock {flop['clocked_on']} has no model")
        lines += [
            f"  reg {state};",
            f"  wire {complement} = ~{state};",
            f"  always @({edge}) {state} <= {verilog(parse_function(flop['next_state']))};",
        ]
    for latch in cell.latches:
        state, complement = latch["state"][0], latch["state"][1]
        lines += [
            f"  reg {state};",
            f"  wire {complement} = ~{state};",
            "  always @*",
            f"    if ({verilog(parse_function(latch['enable']))}) {state} = {verilog(parse_function(latch['data_in']))};",
        ]

    for name in cell.outputs():
        pin = cell.pins[name]
        if "function" in pin:
            lines.append(f"  assign {name} = {verilog(parse_function(pin['function']))};")
        elif "state_function" in pin and cell.clock_gating is not None:
            continue
        else:
            raise LibertyError(f"{cell.name}: output {name} has no function")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def memory_model(cell):
    """A behavioural model of a single-port SRAM with the kit's fakeram pins."""
    expected = {"clk", "ce_in", "we_in", "addr_in", "wd_in", "rd_out"}
    found = set(cell.pins) | set(cell.buses)
    if found != expected:
        raise LibertyError(f"{cell.name}: pins {sorted(found)} are not a fakeram's")
    words = 1 << cell.buses["addr_in"]["width"]
    data = cell.buses["rd_out"]["width"]
    address = cell.buses["addr_in"]["width"]
    if cell.buses["wd_in"]["width"] != data:
        raise LibertyError(f"{cell.name}: write and read data differ in width")
    return "\n".join([
        f"module {cell.name} (rd_out, addr_in, we_in, wd_in, clk, ce_in);",
        f"  output reg [{data - 1}:0] rd_out;",
        f"  input [{address - 1}:0] addr_in;",
        "  input we_in;",
        f"  input [{data - 1}:0] wd_in;",
        "  input clk;",
        "  input ce_in;",
        f"  reg [{data - 1}:0] memory [0:{words - 1}];",
        "  always @(posedge clk)",
        "    if (ce_in) begin",
        "      if (we_in) memory[addr_in] <= wd_in;",
        "      rd_out <= memory[addr_in];",
        "    end",
        "endmodule",
    ]) + "\n"
