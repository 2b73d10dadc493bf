import re

TOKEN = re.compile(
    r"\s*(?:(//[^\n]*|/\*.*?\*/)|(\\\S+)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)|(.))",
    re.S,
)


class Instance:
    def __init__(self, name, cell, start, end):
        self.name = name
        self.cell = cell
        self.pins = {}
        self.start = start
        self.end = end


class Netlist:
    # one flat module: ports, instances with their pins by bit, and assigns

    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.assigns = []
        self.module = None
        self._parse()
        self._connect()

    def _tokens(self):
        for match in TOKEN.finditer(self.text):
            comment, escaped, number, word, other = match.groups()
            if comment:
                continue
            if escaped:
                yield ("name", escaped[1:], match.start())
            elif number:
                yield ("number", number, match.start())
            elif word:
                yield ("name", word, match.start())
            elif other and not other.isspace():
                yield ("punct", other, match.start())

    def _statements(self):
        statement = []
        for token in self._tokens():
            statement.append(token)
            if token[:2] in (("punct", ";"), ("name", "endmodule")):
                yield statement
                statement = []

    def _parse(self):
        for statement in self._statements():
            if not statement:
                continue
            kind, word, start = statement[0]
            if word == "module":
                self.module = statement[1][1]
            elif word in ("input", "output", "inout", "wire"):
                self._declare(word, statement[1:-1])
            elif word == "assign":
                self._assign(statement[1:-1])
            elif word == "endmodule" or kind != "name":
                continue
            elif len(statement) > 2 and statement[1][0] == "name":
                end = statement[-1][2] + 1
                instance = Instance(statement[1][1], word, start, end)
                self._pins(instance, statement[2:-1])
                self.instances[instance.name] = instance

    def _declare(self, kind, tokens):
        msb = lsb = None
        position = 0
        if tokens and tokens[0][1] == "[":
            msb = int(tokens[1][1])
            lsb = int(tokens[3][1])
            position = 5
        for token in tokens[position:]:
            if token[0] != "name":
                continue
            name = token[1]
            if msb is None:
                bits = [name]
            else:
                step = -1 if msb >= lsb else 1
                bits = [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
                self.widths[name] = bits
            if kind != "wire":
                self.ports[name] = (kind, bits)

    def _bits(self, tokens):
        # nets of an expression, most significant first
        bits = []
        index = 0
        while index < len(tokens):
            kind, word, _ = tokens[index]
            if word in ("{", "}", ","):
                index += 1
                continue
            if kind == "number":
                bits.extend(self._constant(word))
                index += 1
                continue
            if index + 1 < len(tokens) and tokens[index + 1][1] == "[":
                high = int(tokens[index + 2][1])
                if tokens[index + 3][1] == ":":
                    low = int(tokens[index + 4][1])
                    step = -1 if high >= low else 1
                    bits.extend(f"{word}[{i}]" for i in range(high, low + step, step))
                    index += 6
                else:
                    bits.append(f"{word}[{high}]")
                    index += 4
                continue
            bits.extend(self.widths.get(word, [word]))
            index += 1
        return bits

    @staticmethod
    def _constant(word):
        if "'" not in word:
            word = f"32'd{word}"
        size, value = word.split("'")
        base = value.lstrip("sS")[0].lower()
        digits = value.lstrip("sS")[1:].replace("_", "")
        if base == "b":
            text = digits
        else:
            text = bin(int(digits, {"o": 8, "d": 10, "h": 16}[base]))[2:]
        text = text.rjust(int(size), "0")[-int(size):]
        return [f"1'b{c}" for c in text]

    def _pins(self, instance, tokens):
        depth = 0
        pin = None
        expression = []
        for token in tokens:
            word = token[1]
            if word == "(":
                depth += 1
                if depth == 2:
                    expression = []
                    continue
            elif word == ")":
                depth -= 1
                if depth == 1 and pin is not None:
                    bits = self._bits(expression)
                    if len(bits) == 1:
                        instance.pins[pin] = bits[0]
                    else:
                        for offset, net in enumerate(bits):
                            instance.pins[f"{pin}[{len(bits) - 1 - offset}]"] = net
                    pin = None
                    continue
            if depth == 1 and token[0] == "name" and pin is None:
                pin = word
            elif depth >= 2:
                expression.append(token)

    def _assign(self, tokens):
        split = next(i for i, token in enumerate(tokens) if token[1] == "=")
        left = self._bits(tokens[:split])
        right = self._bits(tokens[split + 1:])
        for target, source in zip(left, right):
            self.assigns.append((target, source))

    def _connect(self):
        self.driver = {}
        self.loads = {}
        for target, source in self.assigns:
            self.driver[target] = ("assign", source)
            self.loads.setdefault(source, []).append(("assign", target))

    def hook_directions(self, cells):
        # drivers and loads from the pin directions of the cells
        self.cells = cells
        for instance in self.instances.values():
            view = cells.get(instance.cell)
            for pin, net in instance.pins.items():
                direction = view.direction(pin) if view else None
                if direction == "OUTPUT":
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def is_repeater(self, instance):
        view = self.cells.get(instance.cell)
        return (view is not None and len(view.inputs()) == 1 and len(view.outputs()) == 1
                and not {"CLK", "D"} & set(view.pins))

    def source(self, net):
        # back through assigns, buffers and inverters: the last net, its driver
        # and the inverters passed
        inversions = 0
        for _ in range(10000):
            driver = self.driver.get(net)
            if driver is None:
                return net, None, inversions
            instance, pin = driver
            if instance == "assign":
                net = pin
            elif self.is_repeater(instance):
                inversions += "inv" in instance.cell
                net = instance.pins.get(self.cells[instance.cell].inputs()[0])
            else:
                return net, driver, inversions
        raise ValueError(f"a loop of repeaters behind {net}")

    def port_bits(self, name):
        return self.ports.get(name, (None, []))[1]

    def reference(self, net):
        # a net as the netlist's text names it
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*|\d+'[bB][01xz]", net):
            return net
        bus = re.fullmatch(r"([A-Za-z_][A-Za-z0-9_$]*)\[\d+\]", net)
        if bus and bus.group(1) in self.widths:
            return net
        return "\\" + net + " "

    def edited(self, changes, declarations="", additions=""):
        # the text with pins reconnected, wires declared before the first
        # instance and statements added before endmodule
        ordered = sorted(changes, key=lambda name: self.instances[name].start)
        first = min(instance.start for instance in self.instances.values())
        pieces = [self.text[:first], declarations]
        position = first
        for name in ordered:
            instance = self.instances[name]
            statement = self.text[instance.start:instance.end]
            for pin, net in changes[name].items():
                pattern = r"(\.%s\s*\()[^()]*(\))" % re.escape(pin)
                statement, count = re.subn(pattern, lambda match: match.group(1) + net + match.group(2), statement)
                if count != 1:
                    raise ValueError(f"{name} has no pin {pin} to reconnect")
            pieces.append(self.text[position:instance.start])
            pieces.append(statement)
            position = instance.end
        rest = self.text[position:]
        end = rest.rfind("endmodule")
        pieces.extend([rest[:end], additions, rest[end:]])
        return "".join(pieces)


class Cell:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.pins = {}

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        return self.pins.get(re.sub(r"\[\d+\]$", "", pin))

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "INPUT"]

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "OUTPUT"]


def read_lef(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    cell = Cell(words[1])
                    cells[cell.name] = cell
                elif cell is None:
                    continue
                elif words[0] == "SIZE" and pin is None:
                    cell.width = float(words[1])
                    cell.height = float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                    cell.pins[pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    cell.pins[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    del cell.pins[pin]
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == cell.name:
                        cell = None
    return cells


class Placement:
    # placed components of a DEF, keyed by their names without escapes

    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        section = None
        component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
        with open(path) as handle:
            pending = ""
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(number) for number in re.findall(r"-?\d+", line)]
                        corners_x = numbers[0::2]
                        corners_y = numbers[1::2]
                        self.die = (min(corners_x) / self.units, min(corners_y) / self.units,
                                    max(corners_x) / self.units, max(corners_y) / self.units)
                    elif words[0] == "COMPONENTS":
                        section = "components"
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                    break
                pending += " " + line.strip()
                if not pending.rstrip().endswith(";"):
                    continue
                match = component.search(pending)
                if match:
                    name = match.group(1).replace("\\", "")
                    self.components[name] = (match.group(2), int(match.group(3)) / self.units,
                                             int(match.group(4)) / self.units, match.group(5))
                pending = ""

    def centre(self, name, cells):
        cell, x, y, orientation = self.components[name]
        view = cells.get(cell)
        width = view.width if view else 0.0
        height = view.height if view else 0.0
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        return x + width / 2.0, y + height / 2.0
