# a small reader of Liberty files: the groups, attributes and tables of a macro's timing
# model, as the hand-off checks need them. It reads any Liberty syntax into a tree and
# gives the pins, their arcs and their tables; what it does not know it leaves in the tree
import re


class LibertyError(Exception):
    pass


# strings, words (names, numbers, a bus bit such as a[3]) and the punctuation of the syntax;
# comments and line continuations are dropped before
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        # simple attributes (name : value) and complex ones (name (values)), in order
        self.attributes = []
        self.groups = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def attribute(self, name, default=None):
        for key, value in self.attributes:
            if key == name:
                return value
        return default

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(word):
    if len(word) >= 2 and word[0] == '"' and word[-1] == '"':
        return word[1:-1]
    return word


def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    text = text.replace("\\\n", " ").replace("\\\r\n", " ")
    return TOKEN.findall(text)


def parse(text, path="the Liberty"):
    # the file as a tree of groups under one root; a statement is 'name : value ;',
    # 'name ( values ) ;' or 'name ( values ) { ... }'
    tokens = tokens_of(text)
    root = Group("root", [])
    stack = [root]
    index = 0
    count = len(tokens)
    while index < count:
        word = tokens[index]
        if word == "}":
            if len(stack) == 1:
                raise LibertyError(f"{path}: a '}}' closes no group")
            stack.pop()
            index += 1
            continue
        if word == ";":
            index += 1
            continue
        if index + 1 >= count:
            raise LibertyError(f"{path}: the file ends inside a statement at '{word}'")
        following = tokens[index + 1]
        if following == ":":
            # simple attribute; its value runs to the semicolon (or the line's end where
            # the semicolon is missing, which some writers allow)
            end = index + 2
            values = []
            while end < count and tokens[end] not in (";", "}"):
                values.append(tokens[end])
                end += 1
            if not values:
                raise LibertyError(f"{path}: attribute {word} has no value")
            stack[-1].attributes.append((word, unquote(" ".join(values))))
            index = end
            continue
        if following == "(":
            end = index + 2
            values = []
            while end < count and tokens[end] != ")":
                if tokens[end] != ",":
                    values.append(unquote(tokens[end]))
                end += 1
            if end >= count:
                raise LibertyError(f"{path}: '(' of {word} is not closed")
            end += 1
            if end < count and tokens[end] == "{":
                group = Group(word, values)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].attributes.append((word, values))
                index = end
            continue
        raise LibertyError(f"{path}: cannot read the statement at '{word} {following}'")
    if len(stack) != 1:
        raise LibertyError(f"{path}: group {stack[-1].kind} ({stack[-1].name}) is not closed")
    return root


def numbers(values, what):
    # the numbers of a values or index attribute: each argument is a quoted list
    found = []
    for value in values:
        for word in value.replace(",", " ").split():
            try:
                found.append(float(word))
            except ValueError:
                raise LibertyError(f"{what}: '{word}' is not a number") from None
    return found


class Table:
    # a table of up to two axes; variables name the axes as the template gives them
    def __init__(self, variables, axes, values, what):
        self.variables = variables
        self.axes = axes
        self.what = what
        if len(axes) == 0:
            if len(values) != 1:
                raise LibertyError(f"{what}: a scalar table with {len(values)} values")
            self.rows = [[values[0]]]
        elif len(axes) == 1:
            if len(values) != len(axes[0]):
                raise LibertyError(f"{what}: {len(values)} values for an axis of {len(axes[0])}")
            self.rows = [values]
        elif len(axes) == 2:
            if len(values) != len(axes[0]) * len(axes[1]):
                raise LibertyError(f"{what}: {len(values)} values for axes of {len(axes[0])} by {len(axes[1])}")
            width = len(axes[1])
            self.rows = [values[row * width:(row + 1) * width] for row in range(len(axes[0]))]
        else:
            raise LibertyError(f"{what}: tables of {len(axes)} axes are not read")

    def axis(self, variable):
        # the position of an axis by its variable, or None
        for position, name in enumerate(self.variables):
            if name == variable:
                return position
        return None

    def lookup(self, point):
        # the value at a point given as {variable: value}, linear between the index values
        # and held at the ends; an axis whose variable the point does not give fails
        coordinates = []
        for variable in self.variables:
            if variable not in point:
                raise LibertyError(f"{self.what}: no value given for axis {variable}")
            coordinates.append(point[variable])
        if not self.axes:
            return self.rows[0][0]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.rows[0], coordinates[0])
        column = [interpolate(self.axes[1], row, coordinates[1]) for row in self.rows]
        return interpolate(self.axes[0], column, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    if x <= axis[0]:
        low = 0
    elif x >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= x)
    x0, x1 = axis[low], axis[low + 1]
    y0, y1 = values[low], values[low + 1]
    if x1 == x0:
        return y0
    x = min(max(x, axis[0]), axis[-1])
    return y0 + (y1 - y0) * (x - x0) / (x1 - x0)


class Library:
    def __init__(self, path):
        self.path = path
        with open(path, encoding="utf-8") as handle:
            root = parse(handle.read(), path)
        libraries = root.children("library")
        if len(libraries) != 1:
            raise LibertyError(f"{path}: {len(libraries)} library groups")
        self.group = libraries[0]
        self.time_scale = unit_scale(self.group.attribute("time_unit"), {"1ps": 1.0, "1ns": 1000.0}, f"{path}: time_unit")
        capacitance = self.group.attribute("capacitive_load_unit")
        if not isinstance(capacitance, list) or len(capacitance) != 2:
            raise LibertyError(f"{path}: no capacitive_load_unit")
        self.capacitance_scale = float(capacitance[0]) * {"ff": 1.0, "pf": 1000.0}.get(capacitance[1].lower(), 0.0)
        if self.capacitance_scale == 0.0:
            raise LibertyError(f"{path}: capacitive_load_unit {capacitance} is not read")
        self.templates = {}
        for template in self.group.children("lu_table_template"):
            variables = []
            axes = []
            for number_ in (1, 2, 3):
                variable = template.attribute(f"variable_{number_}")
                if variable is None:
                    break
                variables.append(variable)
                index = template.attribute(f"index_{number_}")
                axes.append(numbers(index, f"{path}: template {template.name}") if index else None)
            self.templates[template.name] = (variables, axes)

    def cells(self):
        return self.group.children("cell")

    def table(self, group, what):
        # a table group with its template's axes, its own index lists taking their place
        if group.name == "scalar":
            variables, axes = [], []
        elif group.name in self.templates:
            variables, axes = self.templates[group.name]
            axes = list(axes)
        else:
            raise LibertyError(f"{what}: unknown template {group.name}")
        for position in range(len(variables)):
            index = group.attribute(f"index_{position + 1}")
            if index:
                axes[position] = numbers(index, what)
            if axes[position] is None:
                raise LibertyError(f"{what}: axis {variables[position]} has no index")
        values = group.attribute("values")
        if not values:
            raise LibertyError(f"{what}: no values")
        return Table(variables, axes, numbers(values, what), what)


def unit_scale(value, known, what):
    if value is None or value.replace(" ", "").lower() not in {key.lower(): 0 for key in known}:
        raise LibertyError(f"{what} {value} is not read")
    for key, scale in known.items():
        if key.lower() == value.replace(" ", "").lower():
            return scale
    raise LibertyError(f"{what} {value} is not read")


def cell_pins(library, cell):
    # the pins of a cell, those of its buses included, each with the direction of its bus
    # where it gives none itself
    pins = []
    for pin in cell.children("pin"):
        pins.append((pin, pin.attribute("direction")))
    for bus in cell.children("bus"):
        for pin in bus.children("pin"):
            pins.append((pin, pin.attribute("direction") or bus.attribute("direction")))
    return pins
