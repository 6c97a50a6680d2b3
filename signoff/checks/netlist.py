# ===========================================================================
# netlist.py  Liberty and flat gate-level netlist reader
# ===========================================================================

import re


class ReadError(Exception):
    pass


# ---------------------------------------------------------------------------
# Liberty
# ---------------------------------------------------------------------------
class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.!\'\-+*&|^\[\]]+|[(){}:;,\n]')


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'\\[ \t]*\n', ' ', text)
    leftover = LIBERTY_TOKEN.sub(' ', text).split()
    if leftover:
        raise ReadError(f'{path}: unreadable text {leftover[:3]}')
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0
    root = Group('root', [])
    stack = [root]
    while position < len(tokens):
        token = tokens[position]
        if token in (';', '\n'):
            position += 1
            continue
        if token == '}':
            stack.pop()
            position += 1
            if not stack:
                raise ReadError(f'{path}: unbalanced braces')
            continue
        following = tokens[position + 1] if position + 1 < len(tokens) else ''
        if following == ':':
            end = position + 2
            while tokens[end] not in (';', '\n', '}'):
                end += 1
            stack[-1].attributes[token] = ' '.join(tokens[position + 2:end]).strip('"')
            position = end
        elif following == '(':
            end = tokens.index(')', position)
            args = [item.strip('"') for item in tokens[position + 2:end] if item not in (',', '\n')]
            after = end + 1
            while after < len(tokens) and tokens[after] == '\n':
                after += 1
            if after < len(tokens) and tokens[after] == '{':
                group = Group(token, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = after + 1
            else:
                stack[-1].attributes.setdefault(token, args)
                position = end + 1
        else:
            raise ReadError(f'{path}: cannot read near token {position}: {token!r}')
    if len(stack) != 1:
        raise ReadError(f'{path}: unbalanced braces at end')
    return root


class Cell:
    """What the checks need to know of one library cell."""

    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.function = {}
        self.scan_in = None
        self.clock = None
        self.gate_clock = None
        self.is_flop = False
        self.is_latch = False
        self.is_gate = False
        self.inverting_outputs = set()

    def inputs(self):
        return [pin for pin, way in self.direction.items() if way == 'input']

    def outputs(self):
        return [pin for pin, way in self.direction.items() if way == 'output']

    def pass_through(self):
        """(input, inverted) for a buffer or an inverter, else None."""
        inputs = self.inputs()
        outputs = self.outputs()
        if self.is_flop or self.is_latch or self.is_gate or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = re.sub(r'[ ()]', '', self.function.get(outputs[0], ''))
        source = inputs[0]
        if function == source:
            return source, False
        if function in (f'!{source}', f"{source}'"):
            return source, True
        return None


def read_cells(paths):
    cells = {}
    for path in paths:
        root = parse_liberty(path)
        for library in root.find('library'):
            widths = {}
            for bus_type in library.find('type'):
                widths[bus_type.args[0]] = int(bus_type.attributes.get('bit_width', '1'))
            for group in library.find('cell'):
                cells[group.args[0]] = describe_cell(group, widths)
    return cells


def describe_cell(group, widths):
    cell = Cell(group.args[0])
    for pin in group.find('pin'):
        for name in pin.args:
            cell.direction[name] = pin.attributes.get('direction', '')
            if 'function' in pin.attributes:
                cell.function[name] = pin.attributes['function']
            if pin.attributes.get('clock_gate_clock_pin') == 'true':
                cell.gate_clock = name
    for bus in group.find('bus'):
        width = widths.get(bus.attributes.get('bus_type', ''), 1)
        for bit in range(width):
            cell.direction[f'{bus.args[0]}[{bit}]'] = bus.attributes.get('direction', '')
    for flop in group.find('ff'):
        cell.is_flop = True
        cell.clock = flop.attributes.get('clocked_on', '').strip('()')
        inverted = flop.args[1] if len(flop.args) > 1 else None
        for pin, function in cell.function.items():
            if inverted and function.replace(' ', '') == inverted:
                cell.inverting_outputs.add(pin)
    cell.is_latch = bool(group.find('latch'))
    if 'clock_gating_integrated_cell' in group.attributes:
        cell.is_gate = True
        cell.gate_clock = cell.gate_clock or 'CLK'
    for test in group.find('test_cell'):
        for pin in test.find('pin'):
            kind = pin.attributes.get('signal_type', '')
            if kind == 'test_scan_in':
                cell.scan_in = pin.args[0]
    return cell


# ---------------------------------------------------------------------------
# Flat netlist
# ---------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:=#]")


class Instance:
    def __init__(self, cell, name):
        self.cell = cell
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.widths = {}
        self.instances = {}
        self.aliases = {}

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net


def strip_escape(token):
    return token[1:] if token.startswith('\\') else token


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', ' ', text)
    tokens = VERILOG_TOKEN.findall(text)
    leftover = VERILOG_TOKEN.sub(' ', text).split()
    if leftover:
        raise ReadError(f'{path}: unreadable text {leftover[:3]}')
    netlist = Netlist()
    statements = split_statements(tokens)
    for statement in statements:
        read_statement(netlist, statement, path)
    if netlist.module is None:
        raise ReadError(f'{path}: no module')
    return netlist


def split_statements(tokens):
    statements = []
    current = []
    for token in tokens:
        if token == 'endmodule':
            if current:
                statements.append(current)
            statements.append(['endmodule'])
            current = []
        elif token == ';':
            statements.append(current)
            current = []
        else:
            current.append(token)
    if current:
        statements.append(current)
    return statements


def read_statement(netlist, statement, path):
    keyword = statement[0]
    if keyword == 'module':
        if netlist.module is not None:
            raise ReadError(f'{path}: more than one module, the netlist must be flat')
        netlist.module = strip_escape(statement[1])
    elif keyword == 'endmodule':
        pass
    elif keyword in ('input', 'output', 'inout', 'wire', 'supply0', 'supply1', 'tri'):
        width, names = declared_names(statement[1:], path)
        for name in names:
            netlist.widths[name] = width
            if keyword in ('input', 'output', 'inout'):
                netlist.ports[name] = keyword
    elif keyword == 'assign':
        equal = statement.index('=')
        left = expand(netlist, statement[1:equal], path)
        right = expand(netlist, statement[equal + 1:], path)
        if len(left) != len(right):
            raise ReadError(f'{path}: assign of unequal widths: {" ".join(statement)}')
        for target, source in zip(left, right):
            netlist.aliases[target] = source
    else:
        read_instance(netlist, statement, path)


def declared_names(tokens, path):
    width = None
    if tokens and tokens[0] == '[':
        close = tokens.index(']')
        msb, lsb = int(tokens[1]), int(tokens[3])
        width = (msb, lsb)
        tokens = tokens[close + 1:]
    names = [strip_escape(token) for token in tokens if token != ',']
    if not names:
        raise ReadError(f'{path}: empty declaration')
    return width, names


def read_instance(netlist, statement, path):
    if len(statement) < 4 or statement[2] != '(' or statement[-1] != ')':
        raise ReadError(f'{path}: unreadable statement: {" ".join(statement[:8])}')
    instance = Instance(strip_escape(statement[0]), strip_escape(statement[1]))
    body = statement[3:-1]
    position = 0
    while position < len(body):
        if body[position] == ',':
            position += 1
            continue
        if body[position] != '.' or body[position + 2] != '(':
            raise ReadError(f'{path}: {instance.name}: only named pin connections are read')
        pin = strip_escape(body[position + 1])
        depth = 0
        end = position + 2
        while True:
            if body[end] == '(':
                depth += 1
            elif body[end] == ')':
                depth -= 1
                if depth == 0:
                    break
            end += 1
        expression = body[position + 3:end]
        if expression:
            instance.pins[pin] = expand(netlist, expression, path)
        position = end + 1
    if instance.name in netlist.instances:
        raise ReadError(f'{path}: instance {instance.name} appears twice')
    netlist.instances[instance.name] = instance


def expand(netlist, tokens, path):
    """Bits of an expression, most significant first, as net names."""
    if tokens[0] == '{':
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token == ',' and depth == 0:
                bits += expand(netlist, part, path)
                part = []
                continue
            if token == '{':
                depth += 1
            elif token == '}':
                depth -= 1
            part.append(token)
        if part:
            bits += expand(netlist, part, path)
        return bits
    if "'" in tokens[0]:
        size, value = tokens[0].split("'")
        base = {'b': 2, 'h': 16, 'd': 10, 'o': 8}[value[0].lower()]
        digits = value[1:].replace('_', '')
        if any(digit in 'xXzZ' for digit in digits):
            return [f"1'b{digits[0].lower()}"] * int(size)
        number = int(digits, base)
        return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(size)))]
    name = strip_escape(tokens[0])
    if len(tokens) == 1:
        width = netlist.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
    if tokens[1] == '[' and tokens[-1] == ']':
        if len(tokens) == 4:
            return [f'{name}[{tokens[2]}]']
        if len(tokens) == 6 and tokens[3] == ':':
            msb, lsb = int(tokens[2]), int(tokens[4])
            step = -1 if msb >= lsb else 1
            return [f'{name}[{bit}]' for bit in range(msb, lsb + step, step)]
    raise ReadError(f'{path}: unreadable expression {" ".join(tokens)}')


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Graph:
    """Drivers and loads of every single-bit net, assigns folded in."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.loads = {}
        self.driver = {}
        self.unknown_cells = set()
        for instance in netlist.instances.values():
            cell = cells.get(instance.cell)
            if cell is None:
                self.unknown_cells.add(instance.cell)
                continue
            for pin, bits in instance.pins.items():
                if len(bits) == 1:
                    self.add(instance, pin, bits[0], cell)
                else:
                    for index, bit in enumerate(reversed(bits)):
                        self.add(instance, f'{pin}[{index}]', bit, cell)

    def add(self, instance, pin, net, cell):
        net = self.netlist.canonical(net)
        way = cell.direction.get(pin)
        if way == 'output':
            self.driver[net] = (instance, pin)
        elif way == 'input':
            self.loads.setdefault(net, []).append((instance, pin))

    def net_of(self, instance, pin):
        bits = instance.pins.get(pin)
        if not bits or len(bits) != 1:
            return None
        return self.netlist.canonical(bits[0])

    def port_bits(self, name):
        width = self.netlist.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        low, high = min(msb, lsb), max(msb, lsb)
        return [f'{name}[{bit}]' for bit in range(low, high + 1)]
