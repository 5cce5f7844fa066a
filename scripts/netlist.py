# ============================================================================
# netlist.py : structural Verilog reader for the checks
# ============================================================================

import re

from check_report import Unreadable

TOKEN = re.compile(r"\s*(\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|\S)")
DIRECTIONS = ("input", "output", "inout")


class Module:
    """Ports, wires, cell and module instances and assigns of one module, with
    every connection split into single bits."""

    def __init__(self, name, ports):
        self.name = name
        self.port_order = ports
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    position = 0
    found = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            break
        if match.group(1):
            found.append(match.group(1))
        position = match.end()
    return found


def split_statements(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        else:
            statement.append(word)
    if any(statement):
        yield statement


def range_of(words, start):
    """A [high:low] range at words[start], as (high, low, next index), or None."""
    if start < len(words) and words[start] == "[":
        high, colon, low, close = words[start + 1:start + 5]
        if colon != ":" or close != "]":
            raise Unreadable(f"unreadable range {' '.join(words[start:start + 5])}")
        return int(high), int(low), start + 5
    return None


def expression_bits(module, words):
    """Bits of a connection: a net, a bit or part of a bus, a constant, or a concatenation, MSB first."""
    if not words:
        return []
    if words[0] == "{":
        if words[-1] != "}":
            raise Unreadable(f"unclosed concatenation in {module.name}")
        parts, part, depth = [], [], 0
        for word in words[1:-1]:
            if word == "{":
                depth += 1
            elif word == "}":
                depth -= 1
            if word == "," and depth == 0:
                parts.append(part)
                part = []
            else:
                part.append(word)
        parts.append(part)
        return [bit for part in parts for bit in expression_bits(module, part)]
    name = words[0]
    if re.match(r"^\d+'", name):
        width, value = re.match(r"^(\d+)'[bB]([01xXzZ_]+)$", name).groups() if re.match(r"^\d+'[bB]", name) else (None, None)
        if width is None:
            raise Unreadable(f"constant {name} in {module.name} is not binary")
        value = value.replace("_", "").rjust(int(width), "0")
        return [f"1'b{digit}" for digit in value[-int(width):]]
    if len(words) == 1:
        return module.bits(name)
    if words[1] == "[" and len(words) == 4 and words[3] == "]":
        return [f"{name}[{words[2]}]"]
    found = range_of(words, 1)
    if found and found[2] == len(words):
        high, low, _ = found
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    raise Unreadable(f"unreadable connection {' '.join(words)} in {module.name}")


def read_netlists(paths):
    modules = {}
    for path in paths:
        words = tokens(open(path).read())
        current = None
        for statement in split_statements(words):
            if not statement:
                continue
            keyword = statement[0]
            if keyword == "module":
                names = [word for word in statement[2:] if word not in "(),"]
                current = Module(statement[1], names)
                modules[current.name] = current
            elif keyword == "endmodule":
                current = None
                rest = statement[1:]
                if rest and rest[0] == "module":
                    names = [word for word in rest[2:] if word not in "(),"]
                    current = Module(rest[1], names)
                    modules[current.name] = current
            elif current is None:
                raise Unreadable(f"{path}: statement outside a module: {' '.join(statement[:6])}")
            elif keyword in DIRECTIONS or keyword in ("wire", "reg", "tri"):
                found = range_of(statement, 1)
                start = found[2] if found else 1
                for name in (word for word in statement[start:] if word != ","):
                    if found:
                        current.widths[name] = found[:2]
                    if keyword in DIRECTIONS:
                        current.ports[name] = keyword
            elif keyword == "assign":
                equals = statement.index("=")
                left = expression_bits(current, statement[1:equals])
                right = expression_bits(current, statement[equals + 1:])
                if len(left) != len(right):
                    raise Unreadable(f"{path}: assign of unequal widths in {current.name}")
                current.assigns += list(zip(left, right))
            else:
                current.instances.append(read_instance(current, statement, path))
    return modules


def read_instance(module, statement, path):
    master, name = statement[0], statement[1]
    if statement[2] != "(" or statement[-1] != ")":
        raise Unreadable(f"{path}: unreadable statement in {module.name}: {' '.join(statement[:6])}")
    pins = {}
    words = statement[3:-1]
    index = 0
    while index < len(words):
        if words[index] == ",":
            index += 1
            continue
        if words[index] != "." or words[index + 2] != "(":
            raise Unreadable(f"{path}: {name} in {module.name} has a connection by order")
        pin = words[index + 1]
        depth, end = 1, index + 3
        while depth:
            depth += {"(": 1, ")": -1}.get(words[end], 0)
            end += 1
        pins[pin] = expression_bits(module, words[index + 3:end - 1])
        index = end
    return master, name, pins
