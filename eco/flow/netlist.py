import gzip
import random
import re


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.next_state = None
        self.clock_gate = False
        self.macro = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open_text(path) as stream:
            text = stream.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            if name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = Cell(name)
            if "clock_gating_integrated_cell" in body:
                cell.clock_gate = True
            if re.search(r"\bmemory\s*\(", body) or "fakeregfile" in name or "fakeram" in name:
                cell.macro = True
            ff = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{", body)
            if ff:
                ff_body = group_body(body, ff.end() - 1)
                next_state = re.search(r"next_state\s*:\s*\"([^\"]*)\"", ff_body)
                cell.state = (ff.group(1), ff.group(2))
                cell.next_state = next_state.group(1) if next_state else None
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = group_body(body, pin.end() - 1)
                direction = re.search(r"direction\s*:\s*\"?(\w+)\"?", pin_body)
                direction = direction.group(1) if direction else ""
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                if direction == "input":
                    cell.inputs.append(pin.group(1))
                elif direction == "output":
                    cell.outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = cell
    return cells


BRACES = re.compile(r"[{}]")


def group_body(text, brace):
    depth = 0
    for match in BRACES.finditer(text, brace):
        if match.group() == "{":
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return text[brace + 1:match.start()]
    raise ValueError("unbalanced group")


def compile_function(expression):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'()*&+|^]", expression)
    if "".join(tokens) != re.sub(r"\s+", "", expression):
        raise ValueError("cannot read function " + expression)
    position = [0]
    names = []

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        token = tokens[position[0]]
        position[0] += 1
        return token

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and():
        terms = [parse_not()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_not())
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_not():
        if peek() == "!":
            take()
            return "(MASK ^ " + parse_not() + ")"
        term = parse_primary()
        while peek() == "'":
            take()
            term = "(MASK ^ " + term + ")"
        return term

    def parse_primary():
        token = take()
        if token == "(":
            term = parse_or()
            if take() != ")":
                raise ValueError("unbalanced function " + expression)
            return term
        if token == "0":
            return "0"
        if token == "1":
            return "MASK"
        if not re.match(r"[A-Za-z_]", token):
            raise ValueError("cannot read function " + expression)
        if token not in names:
            names.append(token)
        return "v['" + token + "']"

    source = parse_or()
    if position[0] != len(tokens):
        raise ValueError("cannot read function " + expression)
    return source, names


class Instance:
    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


class Netlist:
    def __init__(self, path):
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.read(path)

    def read(self, path):
        with open(path) as stream:
            text = stream.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        statements = split_statements(text)
        buses = {}
        for statement in statements:
            words = statement.split(None, 1)
            if not words:
                continue
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                rest = words[1] if len(words) > 1 else ""
                bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip(), re.S)
                names = bus.group(3) if bus else rest
                for name in [n.strip() for n in names.split(",") if n.strip()]:
                    name = name.strip()
                    if bus:
                        high, low = int(bus.group(1)), int(bus.group(2))
                        bits = [f"{name}[{i}]" for i in range(min(high, low), max(high, low) + 1)]
                        buses[name] = bits
                    else:
                        bits = [name]
                    if keyword == "input":
                        self.inputs.extend(bits)
                    elif keyword == "output":
                        self.outputs.extend(bits)
            elif keyword == "assign":
                left, right = words[1].split("=", 1)
                self.assigns.append((net_name(left), net_name(right)))
            elif keyword in ("module", "endmodule"):
                continue
            else:
                match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
                if not match:
                    raise ValueError("unparsed statement: " + statement[:120])
                cell, name, body = match.groups()
                pins = {}
                for pin in re.finditer(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                    if pin.group(2):
                        pins[pin.group(1)] = net_name(pin.group(2))
                self.instances[unescape(name)] = Instance(unescape(name), cell, pins)


def split_statements(text):
    statements = []
    current = []
    for part in re.split(r"(;)", text):
        if part == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(part)
    tail = "".join(current).strip()
    if tail and tail != "endmodule":
        statements.append(tail)
    cleaned = []
    for statement in statements:
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        cleaned.append(statement)
    return cleaned


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:]
    return name


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text.replace(" ", "")


CONSTANTS = {"1'b0": 0, "1'b1": 1, "1'h0": 0, "1'h1": 1}


def register_name(instance_name):
    # synthesis appends the flop's kind after a dollar sign, and it can differ between runs
    return instance_name.split("$_", 1)[0]


class Simulation:
    def __init__(self, netlist, cells, variables, mask, tied):
        self.netlist = netlist
        self.cells = cells
        self.mask = mask
        self.values = {}
        self.drivers = {}
        self.loads = {}
        self.compiled = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                continue
            for pin, net in instance.pins.items():
                if pin in cell.outputs:
                    self.drivers[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        self.variables = variables
        self.tied = tied

    def boundary(self, instance, pin):
        cell = self.cells[instance.cell]
        if cell.state or cell.macro or cell.clock_gate:
            return True
        return False

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.values[current] = self.mask if CONSTANTS[current] else 0
                stack.pop()
                continue
            if current in self.tied:
                self.values[current] = self.mask if self.tied[current] else 0
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.variables(("net", current))
                stack.pop()
                continue
            instance, pin = driver
            cell = self.cells[instance.cell]
            if self.boundary(instance, pin):
                self.values[current] = self.variables(("pin", instance.name, pin))
                stack.pop()
                continue
            pending = [instance.pins[p] for p in cell.inputs if p in instance.pins and instance.pins[p] not in self.values]
            if pending:
                stack.extend(pending)
                continue
            inputs = {p: self.values.get(instance.pins.get(p), 0) for p in cell.inputs}
            self.values[current] = self.evaluate(cell, pin, inputs)
            stack.pop()
        return self.values[net]

    def evaluate(self, cell, pin, inputs):
        key = (cell.name, pin)
        if key not in self.compiled:
            function = cell.outputs[pin]
            if function is None:
                raise ValueError(f"{cell.name}/{pin} has no function")
            source, _ = compile_function(function)
            self.compiled[key] = eval("lambda v, MASK: " + source)
        return self.compiled[key](inputs, self.mask) & self.mask


def random_variables(width, seed):
    generator = random.Random(seed)
    table = {}

    def lookup(key):
        if key not in table:
            table[key] = generator.getrandbits(width)
        return table[key]

    return lookup, table
