# Cell models from Liberty

import itertools
import re

# Find every cell group in the kit's Liberty files
CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", re.M)
ITEM = re.compile(r"(?:\s|\\\n|/\*.*?\*/)*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\w+)[ \t]*:[ \t]*(\"(?:[^\"\\]|\\.)*\"|[^;\n]*)[ \t]*;?|(\w+)\s*\((?:[^)\"]|\"[^\"]*\")*\)\s*;?|(\}))", re.S)


def index_cells(lib_paths):
    """Map each cell name to its Liberty text and the offset of its group."""
    cells = {}
    for path in lib_paths:
        with open(path) as handle:
            text = handle.read()
        for match in CELL.finditer(text):
            cells.setdefault(match.group(1), (text, match.end()))
    return cells


def parse_group(text, start):
    """Parse a group body from start (just past its brace) into attributes and child groups."""
    attributes = {}
    children = []
    position = start
    while True:
        match = ITEM.match(text, position)
        if not match:
            raise ValueError(f"Liberty: cannot parse near '{text[position:position + 60]}'")
        position = match.end()
        if match.group(6):
            return {"attributes": attributes, "children": children}, position
        if match.group(1):
            child, position = parse_group(text, position)
            child["kind"] = match.group(1)
            child["args"] = [arg.strip().strip('"') for arg in match.group(2).split(",")]
            children.append(child)
        elif match.group(3):
            attributes[match.group(3)] = match.group(4).strip().strip('"')


FUNCTION_TOKEN = re.compile(r"\s*(?:(\w+)|(.))")


def parse_function(function):
    """Parse a Liberty function into a tree, with the standard precedence.

    From high to low: postfix ', prefix !, ^, then AND (* & or a space), then OR (+ |).
    """
    tokens = [match.group(1) or match.group(2) for match in FUNCTION_TOKEN.finditer(function)
              if match.group(1) or match.group(2)]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            return ("not", primary())
        if token == "(":
            tree = disjunction()
            if take() != ")":
                raise ValueError(f"Liberty: unbalanced function '{function}'")
        elif token is not None and re.match(r"\w+$", token):
            tree = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        else:
            raise ValueError(f"Liberty: cannot parse function '{function}'")
        while peek() == "'":
            take()
            tree = ("not", tree)
        return tree

    def exclusive():
        tree = primary()
        while peek() == "^":
            take()
            tree = ("xor", tree, primary())
        return tree

    def conjunction():
        tree = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(") or re.match(r"\w+$", peek()))):
            if peek() in ("*", "&"):
                take()
            tree = ("and", tree, exclusive())
        return tree

    def disjunction():
        tree = conjunction()
        while peek() in ("+", "|"):
            take()
            tree = ("or", tree, conjunction())
        return tree

    tree = disjunction()
    if peek() is not None:
        raise ValueError(f"Liberty: cannot parse function '{function}'")
    return tree


def pins_of(tree):
    """List the pins that a function tree reads."""
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(pins_of(branch) for branch in tree[1:]))


def evaluate(tree, levels):
    """Evaluate a function tree on 0 and 1."""
    kind = tree[0]
    if kind == "pin":
        return levels[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], levels)
    left, right = evaluate(tree[1], levels), evaluate(tree[2], levels)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def verilog_expression(function):
    """Write a Liberty function as a Verilog expression."""
    def write(tree):
        kind = tree[0]
        if kind == "pin":
            return tree[1]
        if kind == "const":
            return f"1'b{tree[1]}"
        if kind == "not":
            return f"~{write(tree[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({write(tree[1])} {operator} {write(tree[2])})"
    return write(parse_function(function))


def ternary_table(function, inputs):
    """List the output for every input combination of 0, 1 and x, first input most significant.

    An x input gives a known output only where every completion of it agrees.
    """
    tree = parse_function(function)
    binary = {}
    for combination in itertools.product((0, 1), repeat=len(inputs)):
        binary[combination] = evaluate(tree, dict(zip(inputs, combination)))
    rows = []
    for combination in itertools.product(("0", "1", "x"), repeat=len(inputs)):
        choices = [(0, 1) if level == "x" else (int(level),) for level in combination]
        outputs = {binary[completion] for completion in itertools.product(*choices)}
        rows.append((combination, str(outputs.pop()) if len(outputs) == 1 else "x"))
    return rows


def table_primitive(name, output, inputs, function):
    """Write a combinational table primitive for one function."""
    rows = [f"    {' '.join(levels)} : {value};" for levels, value in ternary_table(function, inputs)]
    return "\n".join([f"primitive {name} ({output}, {', '.join(inputs)});", f"  output {output};",
                      f"  input {', '.join(inputs)};", "  table"] + rows + ["  endtable", "endprimitive"])


def read_cell(cells, name):
    """Read the pins and state of one cell."""
    if name not in cells:
        raise KeyError(f"no Liberty cell {name}")
    text, start = cells[name]
    body, _ = parse_group(text, start)
    cell = {"name": name, "inputs": [], "outputs": {}, "state": None, "clock_gate": False}
    for child in body["children"]:
        if child["kind"] == "pin":
            direction = child["attributes"].get("direction")
            pin = child["args"][0]
            if direction == "input":
                cell["inputs"].append(pin)
            elif direction == "output":
                cell["outputs"][pin] = child["attributes"].get("function")
        elif child["kind"] in ("ff", "latch"):
            cell["state"] = (child["kind"], child["args"], child["attributes"])
        elif child["kind"] == "statetable":
            cell["clock_gate"] = True
    if "clock_gating_integrated_cell" in body["attributes"]:
        cell["clock_gate"] = True
    return cell


def classify(cell):
    """Name a single-input, single-output cell as buffer or inverter."""
    if cell["state"] or cell["clock_gate"] or len(cell["inputs"]) != 1 or len(cell["outputs"]) != 1:
        return None
    function = re.sub(r"[\s()]", "", next(iter(cell["outputs"].values())) or "")
    source = cell["inputs"][0]
    if function == source:
        return "buffer"
    if function in (f"!{source}", f"{source}'"):
        return "inverter"
    return None


def write_model(cell):
    """Write a Verilog module for one cell; clock gates are left to the hand-written model."""
    if cell["clock_gate"]:
        return None
    name = cell["name"]
    pins = cell["inputs"] + list(cell["outputs"])
    primitives = []
    lines = [f"module {name} ({', '.join(pins)});"]
    lines += [f"  input {pin};" for pin in cell["inputs"]]
    lines += [f"  output {pin};" for pin in cell["outputs"]]

    # State, updated on the clock edge or while the latch is open
    if cell["state"]:
        kind, variables, attributes = cell["state"]
        state, complement = variables[0], variables[1]
        lines.append(f"  reg {state};")
        if any(complement in pins_of(parse_function(function or "0")) for function in cell["outputs"].values()):
            lines.append(f"  wire {complement} = ~{state};")
        if kind == "ff":
            clock = attributes["clocked_on"].replace(" ", "")
            edge = "negedge" if clock.startswith("!") or clock.endswith("'") else "posedge"
            clock = clock.strip("!'")
            function = attributes["next_state"]
            update = f"always @({edge} {clock}) {state} <= next_state;"
        else:
            function = attributes["data_in"]
            update = f"always @* if ({verilog_expression(attributes['enable'])}) {state} = next_state;"
        used = [pin for pin in cell["inputs"] if pin in pins_of(parse_function(function))]
        primitives.append(table_primitive(f"{name}_next_state", "next_state", used, function))
        lines.append("  wire next_state;")
        lines.append(f"  {name}_next_state next_state_table (next_state, {', '.join(used)});")
        lines.append(f"  {update}")

    # Outputs from their functions, one table primitive each where they depend on inputs
    for pin, function in cell["outputs"].items():
        if function is None:
            raise ValueError(f"Liberty: output {name}/{pin} has no function")
        used = [input_pin for input_pin in cell["inputs"] if input_pin in pins_of(parse_function(function))]
        if cell["state"] or not used:
            lines.append(f"  assign {pin} = {verilog_expression(function)};")
            continue
        primitives.append(table_primitive(f"{name}_{pin}_table", pin, used, function))
        lines.append(f"  {name}_{pin}_table table_{pin} ({pin}, {', '.join(used)});")
    lines.append("endmodule")
    return "\n".join(primitives + lines) + "\n"


def write_models(modules, liberty_paths, hand_written, path):
    """Write models of every cell the netlists use, and return the cells read from Liberty.

    Cells that a hand-written file already models are read for their pins only.
    Physical cells without a Liberty entry get an empty module, as long as
    nothing is connected to them.
    """
    index = index_cells(liberty_paths)
    used = {cell for module in modules.values() for cell, _, _ in module.instances} - set(modules)
    modelled = set()
    for model in hand_written:
        with open(model) as handle:
            modelled |= {line.split()[1].split("(")[0] for line in handle if line.startswith("module ")}
    cells = {}
    with open(path, "w") as handle:
        for name in sorted(used):
            if name in index:
                cells[name] = read_cell(index, name)
                if name in modelled:
                    continue
                model = write_model(cells[name])
                if model is None:
                    raise ValueError(f"clock gate {name} needs a hand-written model")
                handle.write(model)
            elif name not in modelled:
                connected = [instance for module in modules.values()
                             for kind, instance, pins in module.instances if kind == name and pins]
                if connected:
                    raise ValueError(f"no Liberty function or model for {name} ({connected[0]})")
                handle.write(f"module {name} ();\nendmodule\n")
    return cells
