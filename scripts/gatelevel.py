import os
import re


class CheckError(Exception):
    """A check that meets this can't run, and fails."""


# LIBERTY

def parse_liberty_groups(text):
    """Returns the tree of groups as (kind, name, attributes, children)."""
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    token = re.compile(r'\s*(?:("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))')
    position = 0
    root = ("library_file", "", {}, [])
    stack = [root]
    words = []
    while True:
        match = token.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        quoted, symbol, word = match.groups()
        if quoted is not None:
            words.append(quoted[1:-1])
        elif word is not None:
            words.append(word)
        elif symbol == "{":
            kind, name = _group_head(words)
            group = (kind, name, {}, [])
            stack[-1][3].append(group)
            stack.append(group)
            words = []
        elif symbol == "}":
            stack.pop()
            words = []
        elif symbol == ";":
            if ":" in words:
                split = words.index(":")
                stack[-1][2][" ".join(words[:split])] = " ".join(words[split + 1:])
            words = []
        else:
            words.append(symbol)
    if len(stack) != 1:
        raise CheckError("liberty file ends inside a group")
    return root


def _group_head(words):
    if "(" not in words:
        return " ".join(words), ""
    opening = words.index("(")
    closing = len(words) - 1 - words[::-1].index(")")
    inner = [word for word in words[opening + 1:closing] if word != ","]
    return " ".join(words[:opening]), " ".join(inner)


class Cell:
    """What the checks need of a library cell: pin directions and its kind."""

    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = []
        self.functions = {}
        self.kind = "logic"
        self.clock_pin = None
        self.clock_inputs = []


def read_cells(paths):
    cells = {}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"no liberty file {path}")
        with open(path, encoding="utf-8", errors="replace") as handle:
            root = parse_liberty_groups(handle.read())
        for library in root[3]:
            for group in library[3]:
                if group[0] == "cell":
                    cells[group[1]] = _cell_from_group(group)
    if not cells:
        raise CheckError("no cells in " + " ".join(paths))
    return cells


def _cell_from_group(group):
    cell = Cell(group[1])
    attributes = group[2]
    for child in group[3]:
        kind, name, values, _ = child
        if kind == "pin":
            direction = values.get("direction", "")
            if direction == "input":
                cell.inputs.append(name)
            elif direction == "output":
                cell.outputs.append(name)
                if "function" in values:
                    cell.functions[name] = values["function"].replace(" ", "")
            if values.get("clock_gate_clock_pin") == "true":
                cell.clock_pin = name
            if direction == "input" and values.get("clock") == "true":
                cell.clock_inputs.append(name)
        elif kind == "bus":
            direction = values.get("direction", "")
            if direction in ("input", "output"):
                (cell.inputs if direction == "input" else cell.outputs).append(name)
        elif kind == "memory":
            cell.kind = "macro"
        elif kind == "ff":
            cell.kind = "flop"
            cell.clock_pin = values.get("clocked_on", "").strip("!")
        elif kind == "latch":
            cell.kind = "latch"
    if "clock_gating_integrated_cell" in attributes:
        cell.kind = "clock_gate"
    elif cell.kind == "logic" and not cell.inputs and len(cell.outputs) == 1:
        cell.kind = "tie"
    elif cell.kind == "logic" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
        function = cell.functions.get(cell.outputs[0], "")
        if function == cell.inputs[0]:
            cell.kind = "buffer"
        elif function in ("!" + cell.inputs[0], cell.inputs[0] + "'"):
            cell.kind = "inverter"
    if cell.kind == "logic" and not cell.functions and cell.outputs:
        cell.kind = "macro"
    return cell


# NETLIST

class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    """One flat module: its port bits, instances with the net bit on each pin, and its assigns."""

    def __init__(self):
        self.name = ""
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        self.vectors = {}


_identifier = r"(?:\\\S+|[A-Za-z_][\w$]*)"
_token = re.compile(r"\s*(\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\[[^\]]*\]|.)", re.S)


def _unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, top=None):
    if not os.path.isfile(path):
        raise CheckError(f"no netlist {path}")
    with open(path, encoding="utf-8", errors="replace") as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(" + _identifier + r")(.*?)\bendmodule\b", text, re.S):
        modules[_unescape(match.group(1))] = match.group(2)
    if not modules:
        raise CheckError(f"no module in {path}")
    if top is None:
        if len(modules) != 1:
            raise CheckError(f"{path} holds {len(modules)} modules: name the top")
        top = next(iter(modules))
    if top not in modules:
        raise CheckError(f"no module {top} in {path}")
    netlist = Netlist()
    netlist.name = top
    body = modules[top]
    header_end = body.find(";")
    for statement in body[header_end + 1:].split(";"):
        _read_statement(netlist, statement.strip(), path)
    return netlist


def _read_statement(netlist, statement, path):
    if not statement:
        return
    words = [token for token in _token.findall(statement) if token.strip()]
    keyword = words[0]
    if keyword in ("input", "output", "inout", "wire", "reg", "supply0", "supply1", "tri"):
        width = None
        names = []
        for word in words[1:]:
            if word.startswith("["):
                high, low = (int(value) for value in word[1:-1].split(":"))
                width = (high, low)
            elif word != ",":
                names.append(_unescape(word))
        for name in names:
            if width:
                netlist.vectors[name] = width
            bits = expand_vector(name, width)
            if keyword == "input":
                netlist.inputs.extend(bits)
            elif keyword == "output":
                netlist.outputs.extend(bits)
        return
    if keyword == "assign":
        text = statement[len("assign"):]
        left, _, right = text.partition("=")
        left_bits = _expression_bits(netlist, left.strip(), path)
        right_bits = _expression_bits(netlist, right.strip(), path)
        if len(left_bits) != len(right_bits):
            raise CheckError(f"{path}: unequal widths in assign {statement[:80]}")
        netlist.assigns.extend(zip(left_bits, right_bits))
        return
    match = re.match(r"(" + _identifier + r")\s+(?:#\s*\(.*?\)\s*)?(" + _identifier + r")\s*\((.*)\)\s*$",
                     statement, re.S)
    if not match:
        raise CheckError(f"{path}: unparsed statement: {statement[:80]}")
    instance = Instance(_unescape(match.group(1)), _unescape(match.group(2)))
    for pin, expression in _pin_connections(match.group(3), path):
        bits = _expression_bits(netlist, expression, path)
        if len(bits) == 1:
            instance.pins[pin] = bits[0]
        else:
            for index, bit in enumerate(reversed(bits)):
                instance.pins[f"{pin}[{index}]"] = bit
    if instance.name in netlist.instances:
        raise CheckError(f"{path}: instance {instance.name} twice")
    netlist.instances[instance.name] = instance


def _pin_connections(text, path):
    connections = []
    position = 0
    while True:
        start = text.find(".", position)
        if start < 0:
            break
        match = re.match(r"\.\s*(" + _identifier + r")\s*\(", text[start:])
        if not match:
            raise CheckError(f"{path}: unparsed pin list near {text[start:start + 60]}")
        depth = 1
        cursor = start + match.end()
        begin = cursor
        while depth:
            if cursor >= len(text):
                raise CheckError(f"{path}: unbalanced pin list near {text[start:start + 60]}")
            if text[cursor] == "(":
                depth += 1
            elif text[cursor] == ")":
                depth -= 1
            cursor += 1
        connections.append((_unescape(match.group(1)), text[begin:cursor - 1].strip()))
        position = cursor
    return connections


def expand_vector(name, width):
    if not width:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def _expression_bits(netlist, expression, path):
    expression = expression.strip()
    if expression == "":
        return [None]
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise CheckError(f"{path}: unparsed concatenation {expression[:60]}")
        bits = []
        for part in _split_top(expression[1:-1]):
            bits.extend(_expression_bits(netlist, part, path))
        return bits
    constant = re.fullmatch(r"(\d+)'([bB])([01xXzZ_]+)", expression)
    if constant:
        digits = constant.group(3).replace("_", "")
        width = int(constant.group(1))
        digits = digits.rjust(width, digits[0] if digits[0] in "xXzZ" else "0")[-width:]
        return [f"1'b{digit.lower()}" for digit in digits]
    if re.fullmatch(r"\d+'[hHdD][0-9a-fA-F_]+", expression):
        width, _, value = expression.partition("'")
        number = int(value[1:].replace("_", ""), 16 if value[0] in "hH" else 10)
        return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
    if expression.startswith("\\"):
        name, _, rest = expression.partition(" ")
        name = name[1:]
        rest = rest.strip()
    else:
        match = re.fullmatch(r"([A-Za-z_][\w$]*)\s*(\[[^\]]*\])?", expression)
        if not match:
            raise CheckError(f"{path}: unparsed connection {expression[:60]}")
        name, rest = match.group(1), match.group(2) or ""
    if rest:
        select = re.fullmatch(r"\[\s*(\d+)\s*(?::\s*(\d+))?\s*\]", rest)
        if not select:
            raise CheckError(f"{path}: unparsed select {expression[:60]}")
        if select.group(2) is None:
            return [f"{name}[{select.group(1)}]"]
        return expand_vector(name, (int(select.group(1)), int(select.group(2))))
    if name in netlist.vectors:
        return expand_vector(name, netlist.vectors[name])
    return [name]


def _split_top(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


class Connectivity:
    """The driver of every net bit, with assigns folded into one net."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        for left, right in netlist.assigns:
            self.alias[self.root(left)] = self.root(right)
        self.driver = {}
        for port in netlist.inputs:
            self.driver[self.root(port)] = ("port", port)
        missing = set()
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            if cell is None:
                missing.add(instance.master)
                continue
            for pin, net in instance.pins.items():
                if net is None:
                    continue
                net = self.root(net)
                base = pin.split("[")[0]
                if pin in cell.outputs or base in cell.outputs:
                    if net in self.driver:
                        raise CheckError(f"net {net} has two drivers")
                    self.driver[net] = (instance.name, pin)
        self.missing_masters = missing

    def root(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > 1000:
                raise CheckError(f"assign loop at {net}")
        return net

    def net_of(self, instance_name, pin):
        net = self.netlist.instances[instance_name].pins.get(pin)
        return None if net is None else self.root(net)


# CLOCKS

# Region of a gate, by the instance path of the outermost gate on the way to the clock port
REGIONS = [
    (r"event_input\.", "IN"),
    (r"merge\.", "MRG"),
    (r"window\.", "WIN"),
    (r"rowbuf\.", "RB"),
    (r"banks\[(\d+)\]\.", "BANK{}"),
    (r"retire\.", "RET"),
    (r"output_fifo\.write_gate", "FW"),
    (r"output_fifo\.read_gate", "FR"),
    (r"sequencer\.occupancy_gate", "OCC"),
    (r"sequencer\.close_gate", "SEQ"),
    (r"ring\.core_gate", "RING"),
]


def spare_prefix():
    """The name prefix of spare cells, from the flow's settings."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow", "settings.tcl")
    if not os.path.isfile(path):
        raise CheckError(f"no settings {path}")
    with open(path, encoding="utf-8") as handle:
        match = re.search(r"^set spare_prefix (\S+)", handle.read(), re.M)
    if not match:
        raise CheckError(f"no spare_prefix in {path}")
    return match.group(1)


def default_liberty():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    paths = [os.path.join(kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")]
    for master in ("RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist",
                   "RM_IHPSG13_2P_256x32_c2_bm_bist"):
        paths.append(os.path.join(kit, "sg13g2_sram", "lib", master + "_typ_1p20V_25C.lib"))
    return paths


def region_of(gate):
    for pattern, region in REGIONS:
        match = re.match(pattern, gate)
        if match:
            return region.format(*match.groups())
    return gate


def region_order(region):
    for index, (_, name) in enumerate(REGIONS):
        if re.fullmatch(name.replace("{}", r"\d+"), region):
            return (index, int(re.sub(r"\D", "", region) or 0))
    return (len(REGIONS), region)


class ClockTracer:
    """Follows a clock pin back through buffers, inverters and clock gates to a port, or to a constant."""

    def __init__(self, connectivity):
        self.connectivity = connectivity
        self.cells = connectivity.cells
        self.instances = connectivity.netlist.instances
        self.known = {}

    def trace(self, net):
        if net in self.known:
            return self.known[net]
        start = net
        gates = []
        stages = 0
        while True:
            if net is None:
                raise CheckError(f"clock net {start} is open")
            if net.startswith("1'b"):
                result = ("constant", ())
                break
            driver = self.connectivity.driver.get(net)
            if driver is None:
                raise CheckError(f"clock net {start} has no driver (at {net})")
            if driver[0] == "port":
                result = (driver[1], tuple(reversed(gates)))
                break
            instance = self.instances[driver[0]]
            cell = self.cells[instance.master]
            if cell.kind == "tie":
                result = ("constant", ())
                break
            if cell.kind in ("buffer", "inverter"):
                net = self.connectivity.net_of(instance.name, cell.inputs[0])
            elif cell.kind == "clock_gate":
                gates.append(instance.name)
                net = self.connectivity.net_of(instance.name, cell.clock_pin)
            else:
                raise CheckError(f"clock net {start} passes through {instance.master} {instance.name}")
            stages += 1
            if stages > 500:
                raise CheckError(f"clock net {start} loops")
        self.known[start] = result
        return result


def clock_sinks(netlist, cells):
    """Every register clock pin: (instance, pin, kind) for flops and memories."""
    sinks = []
    for instance in netlist.instances.values():
        cell = cells[instance.master]
        if cell.kind == "flop":
            sinks.append((instance.name, cell.clock_pin, "flop"))
        elif cell.kind == "macro":
            for pin in cell.clock_inputs:
                if pin in instance.pins:
                    sinks.append((instance.name, pin, "macro"))
    return sinks


# POWER DUMPS
POWER_WINDOWS = ("full", "idle")


def read_power_dump(path, corner, clock_pins=False):
    """The timer's power figures (W) of the two windows: group totals, each cell's master, internal, switching and
    leakage power and, where asked for, each register's clock-pin power."""
    if not os.path.isfile(path):
        raise CheckError(f"no power file {path}")
    groups = {window: {} for window in POWER_WINDOWS}
    cells = {window: {} for window in POWER_WINDOWS}
    pins = {window: {} for window in POWER_WINDOWS}
    ended = False
    with open(path, encoding="utf-8") as handle:
        first = handle.readline().split()
        if len(first) != 3 or first[:2] != ["corner", corner]:
            raise CheckError(f"{path} is not a power file of the {corner} corner")
        for number, line in enumerate(handle, start=2):
            words = line.split()
            if ended:
                raise CheckError(f"{path}:{number}: line after the end")
            try:
                if words == ["end"]:
                    ended = True
                elif len(words) == 7 and words[0] == "group" and words[1] in groups:
                    groups[words[1]][words[2]] = [float(value) for value in words[3:]]
                elif len(words) == 7 and words[0] == "cell" and words[1] in cells:
                    cells[words[1]][words[2]] = (words[3], *(float(value) for value in words[4:]))
                elif clock_pins and len(words) == 4 and words[0] == "clock_pin" and words[1] in pins:
                    pins[words[1]][words[2]] = float(words[3])
                else:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unparsed line: {line.strip()[:80]}") from None
    if not ended:
        raise CheckError(f"{path} ends early")
    for window in POWER_WINDOWS:
        missing = {"total", "clock", "macro", "pad"} - set(groups[window])
        if missing or not cells[window] or (clock_pins and not pins[window]):
            raise CheckError(f"{path} has no {window} window")
    if set(cells["full"]) != set(cells["idle"]):
        raise CheckError(f"{path}: the two windows list different cells")
    return groups, cells, pins
