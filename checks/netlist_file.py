import re


class NetlistError(Exception):
    pass


TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    return TOKEN.findall(text)


def statements_of(words):
    statement = []
    for word in words:
        if word == ";":
            yield statement
            statement = []
        elif word == "endmodule":
            if statement:
                yield statement
            yield ["endmodule"]
            statement = []
        else:
            statement.append(word)
    if statement:
        raise NetlistError("the file ends inside a statement: " + " ".join(statement[:8]))


def unescape(name):
    return name[1:] if name.startswith("\\") else name


def net_of(words, where):
    # a connection: empty, a constant, a name or one bit of a name
    if not words:
        return None
    if len(words) == 1:
        word = words[0]
        if "'" in word:
            return "const:" + word
        return unescape(word)
    if len(words) == 4 and words[1] == "[" and words[3] == "]" and words[2].isdigit():
        return f"{unescape(words[0])}[{words[2]}]"
    raise NetlistError(f"{where}: cannot read the connection {' '.join(words)}")


def read_instance(statement):
    # CELL NAME ( .PIN ( NET ) , ... )
    cell = statement[0]
    name = unescape(statement[1])
    if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
        raise NetlistError(f"instance {name} of {cell}: not a list of named connections")
    pins = {}
    index = 3
    end = len(statement) - 1
    while index < end:
        if statement[index] == ",":
            index += 1
            continue
        if statement[index] != "." or statement[index + 2] != "(":
            raise NetlistError(f"instance {name} of {cell}: connections must be named")
        pin = statement[index + 1]
        close = statement.index(")", index + 3)
        pins[pin] = net_of(statement[index + 3:close], f"instance {name} pin {pin}")
        index = close + 1
    return {"cell": cell, "name": name, "pins": pins}


def bits_of(statement, where):
    # input [15:0] a, b  or  input a
    words = statement[1:]
    width = None
    if words and words[0] == "[":
        close = words.index("]")
        try:
            msb = int(words[1])
            lsb = int(words[3])
        except (ValueError, IndexError):
            raise NetlistError(f"{where}: cannot read the range of {' '.join(statement)}") from None
        width = (msb, lsb)
        words = words[close + 1:]
    names = [unescape(word) for word in words if word != ","]
    bits = []
    for name in names:
        if width is None:
            bits.append(name)
        else:
            low = min(width)
            high = max(width)
            bits.extend(f"{name}[{index}]" for index in range(low, high + 1))
    return bits


def read_netlist(path, top=None):
    # one flat module: ports by bit and direction, instances with their nets
    with open(path, encoding="utf-8", errors="strict") as handle:
        statements = list(statements_of(tokens_of(handle.read())))

    modules = {}
    current = None
    for statement in statements:
        if not statement:
            continue
        head = statement[0]
        if head == "module":
            current = {"name": unescape(statement[1]), "ports": {}, "instances": [], "assigns": []}
            modules[current["name"]] = current
            continue
        if current is None:
            raise NetlistError(f"a statement outside a module: {' '.join(statement[:6])}")
        if head == "endmodule":
            current = None
        elif head in ("input", "output", "inout"):
            for bit in bits_of(statement, current["name"]):
                current["ports"][bit] = head
        elif head in ("wire", "supply0", "supply1", "tri"):
            continue
        elif head == "assign":
            equal = statement.index("=")
            target = net_of(statement[1:equal], "assign")
            source = net_of(statement[equal + 1:], "assign")
            current["assigns"].append((target, source))
        else:
            current["instances"].append(read_instance(statement))
    if current is not None:
        raise NetlistError("the last module has no endmodule")

    if top is None:
        if len(modules) != 1:
            raise NetlistError(f"{len(modules)} modules, and no top was named")
        return next(iter(modules.values()))
    if top not in modules:
        raise NetlistError(f"no module {top}")
    return modules[top]
