"""Carry the block's OCV derate into the delay arcs of a timing model written by laypnr.

laypnr's write_timing_model (0.25.0) writes the setup, hold, pulse-width and period arcs
of a block with the timing derates of its session, but its delay arcs without them: on a
small ASAP7 block the clock-to-output arcs (rising_edge, falling_edge) and the clock-tree
arcs (min_clock_tree_path, max_clock_tree_path) came out the same with set_timing_derate
as without it, whether the derate was set for the design, for cell and net delays, for
instances and nets, or for library cells, and the command has no option for it. The block
is timed with one derate on every cell and wire delay, clock paths included
(read_timing_setup sets it with no -clock or -data), so each delay of these arcs' paths is
derated and each arc is the underated one times the derate. This step multiplies the
tables of those arcs, and nothing else:

  late clock-to-output   cell_rise and cell_fall of the rising_edge and falling_edge groups
                         without sdf_cond (the writer puts its late times there), by the
                         late derate;
  early clock-to-output  the same tables in the groups with sdf_cond (its early times), by
                         the early derate;
  clock tree             cell_rise and cell_fall of max_clock_tree_path by the late derate,
                         and of min_clock_tree_path by the early one.

Transition tables, setup, hold, recovery, removal, pulse-width and period arcs,
capacitances and limits are left as written. The derates come from the file that
flow/stages/timing_model.tcl writes in the same session, from the kit's setting.

The model is read into a tree that keeps the place of every table value in the text, and
only those values are written anew; a comment before the library group says what was
scaled. Anything that the step cannot read fails it and no model is written: a broken
statement, a value that is not a number, a delay arc of a kind whose derate convention is
not known here, a clock-to-output arc without its early or late twin, a writer's file
without its statement of where the early times stand, a file already scaled, or a model
with nothing to scale.

Usage: derate_model.py --derates DERATES WRITTEN.lib OUT.lib, where DERATES holds the lines
'late FACTOR', 'early FACTOR' and 'source TEXT' (where the factors come from).
Exit status 0 when the model is written, 1 when it is not.
"""
import argparse
import decimal
import os
import re
import sys

# the writer's statement of its convention, which the early and late groups rest on
EARLY_STATEMENT = "Early times stand in the groups with an sdf_cond."
# the mark of this step in the header; a file that has it has been scaled already
MARK = "derate_model.py:"

# delay arcs whose tables are scaled, and the bound that each of their groups holds
CLOCK_TO_OUTPUT = ("rising_edge", "falling_edge")
CLOCK_TREE = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}
# check arcs, left as written: the writer derates them itself (setup_rising, hold_rising,
# min_pulse_width and minimum_period changed with set_timing_derate on a small block; the
# falling, recovery and removal kinds were not tried)
CHECKS = ("setup_rising", "setup_falling", "hold_rising", "hold_falling",
          "recovery_rising", "recovery_falling", "removal_rising", "removal_falling",
          "min_pulse_width", "minimum_period")
# the delay tables of an arc; transition tables are slews, which a derate leaves alone
DELAY_TABLES = ("cell_rise", "cell_fall")


class ModelError(Exception):
    pass


# ---------------------------------------------------------------------------------------
# reading: tokens with their place in the text

# comments, line continuations and white space are passed over; strings, words (names,
# numbers, a bus bit such as a[3]) and the punctuation of the syntax are tokens
TOKEN = re.compile(r'(?P<comment>/\*.*?\*/)|(?P<continuation>\\\r?\n)|(?P<space>\s+)'
                   r'|(?P<string>"[^"\\\n]*(?:\\.[^"\\\n]*)*")|(?P<word>(?:[^\s(){}:;,"\\/]|/(?!\*))+)'
                   r'|(?P<punct>[(){}:;,])', re.DOTALL)


class Token:
    def __init__(self, text, start, end):
        self.text = text
        self.start = start
        self.end = end


def tokens_of(text):
    tokens = []
    position = 0
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise ModelError(f"line {line}: cannot read '{text[position:position + 20]}'")
        kind = match.lastgroup
        if kind in ("string", "word", "punct"):
            tokens.append(Token(match.group(), match.start(), match.end()))
        position = match.end()
    return tokens


class Group:
    def __init__(self, kind, arguments, start):
        self.kind = kind
        self.arguments = arguments
        # the place in the text where the group's statement starts
        self.start = start
        # simple attributes by name, and complex ones as (name, argument tokens)
        self.simple = {}
        self.complex = []
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if len(text) >= 2 and text[0] == '"' and text[-1] == '"' else text


def parse(text):
    # the file as a tree of groups; a statement is 'name : value ;', 'name ( arguments ) ;'
    # or 'name ( arguments ) { statements }'. Each complex attribute keeps its argument
    # tokens, whose places let a table's values be written anew
    tokens = tokens_of(text)
    root = Group("root", [], 0)
    stack = [root]
    index = 0

    def line_of(token):
        # the line of a token or group, for messages
        return text.count("\n", 0, token.start) + 1

    while index < len(tokens):
        token = tokens[index]
        if token.text == "}":
            if len(stack) == 1:
                raise ModelError(f"line {line_of(token)}: a '}}' closes no group")
            stack.pop()
            index += 1
            continue
        if token.text == ";":
            index += 1
            continue
        if token.text in ("(", ")", "{", ":", ",") or index + 1 >= len(tokens):
            raise ModelError(f"line {line_of(token)}: a statement cannot start or end at '{token.text}'")
        following = tokens[index + 1].text
        if following == ":":
            end = index + 2
            values = []
            while end < len(tokens) and tokens[end].text not in (";", "}", "{"):
                values.append(unquote(tokens[end].text))
                end += 1
            if not values or end >= len(tokens) or tokens[end].text == "{":
                raise ModelError(f"line {line_of(token)}: attribute {token.text} has no value")
            stack[-1].simple.setdefault(token.text, " ".join(values))
            index = end
            continue
        if following == "(":
            end = index + 2
            arguments = []
            while end < len(tokens) and tokens[end].text != ")":
                if tokens[end].text in ("(", "{", "}", ";", ":"):
                    raise ModelError(f"line {line_of(token)}: '(' of {token.text} is not closed")
                if tokens[end].text != ",":
                    arguments.append(tokens[end])
                end += 1
            if end >= len(tokens):
                raise ModelError(f"line {line_of(token)}: '(' of {token.text} is not closed")
            end += 1
            if end < len(tokens) and tokens[end].text == "{":
                group = Group(token.text, [unquote(argument.text) for argument in arguments], token.start)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 1
            else:
                stack[-1].complex.append((token.text, arguments))
                index = end
            continue
        raise ModelError(f"line {line_of(token)}: cannot read the statement at '{token.text} {following}'")
    if len(stack) != 1:
        raise ModelError(f"the file ends inside group {stack[-1].kind} of line {line_of(stack[-1])}")
    return root


# ---------------------------------------------------------------------------------------
# the arcs and their tables

def read_derates(path):
    # 'late FACTOR' and 'early FACTOR', each once, and an optional 'source TEXT' that says
    # where they come from; lines starting with '#' are comments
    found = {}
    with open(path, encoding="utf-8") as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "source" and "source" not in found:
                found["source"] = " ".join(words[1:])
                continue
            if len(words) != 2 or words[0] not in ("late", "early") or words[0] in found:
                raise ModelError(f"{path}, line {number}: expected 'late FACTOR' or 'early FACTOR' once each")
            # decimal arithmetic keeps every product exact, whatever the time unit
            try:
                found[words[0]] = decimal.Decimal(words[1])
            except decimal.InvalidOperation:
                raise ModelError(f"{path}, line {number}: '{words[1]}' is not a number") from None
            if not found[words[0]].is_finite():
                raise ModelError(f"{path}, line {number}: '{words[1]}' is not a number")
    if not {"late", "early"} <= set(found):
        raise ModelError(f"{path}: the late and the early derate are both needed")
    if not 0.0 < found["early"] <= 1.0 <= found["late"]:
        raise ModelError(f"{path}: early {found['early']} and late {found['late']} are not derates "
                         "(0 < early <= 1 <= late)")
    return found


def pins_of(group):
    # every pin of a cell, also those inside a bus or bundle, with its name
    for child in group.groups:
        if child.kind == "pin":
            yield (child.arguments[0] if child.arguments else "?"), child
        elif child.kind in ("bus", "bundle"):
            yield from pins_of(child)


def scaled_tables(library):
    # (table group, bound, what) of every table to scale, the bound being late or early;
    # fails on what it cannot place
    found = []
    cells = library.children("cell")
    if not cells:
        raise ModelError("the library has no cell")
    for cell in cells:
        cell_name = cell.arguments[0] if cell.arguments else "?"
        for pin_name, pin in pins_of(cell):
            # clock-to-output groups by related pin and kind: each has a late and an early one
            bounds = {}
            for timing in pin.children("timing"):
                kind = timing.simple.get("timing_type", "combinational")
                related = timing.simple.get("related_pin", "-")
                what = f"cell {cell_name}, pin {pin_name}, {kind} arc from {related}"
                if kind in CHECKS:
                    continue
                if kind in CLOCK_TO_OUTPUT:
                    bound = "early" if "sdf_cond" in timing.simple else "late"
                    key = (kind, related)
                    bounds.setdefault(key, []).append(bound)
                elif kind in CLOCK_TREE:
                    bound = CLOCK_TREE[kind]
                else:
                    raise ModelError(f"{what}: an arc of this kind is not known to this step, which "
                                     "cannot tell whether the writer derated it")
                for table_kind in DELAY_TABLES:
                    tables = timing.children(table_kind)
                    if len(tables) != 1:
                        raise ModelError(f"{what}: {len(tables)} {table_kind} tables")
                    found.append((tables[0], bound, f"{what} ({bound}), {table_kind}"))
            for (kind, related), seen in bounds.items():
                if sorted(seen) != ["early", "late"]:
                    raise ModelError(f"cell {cell_name}, pin {pin_name}, {kind} arcs from {related}: "
                                     f"{', '.join(sorted(seen))}, not one late and one early")
    if not found:
        raise ModelError("no clock-to-output or clock-tree arc: nothing to scale")
    return found


def number_text(value):
    # a decimal product in plain notation, without trailing zeros: exact, so that no
    # precision of the written value is lost whatever the file's time unit
    text = format(value, "f")
    if "." in text:
        text = text.rstrip("0").rstrip(".")
    return "0" if text == "-0" else text


def scaled_string(token, factor, what):
    # a quoted list of numbers, each multiplied by the factor
    words = unquote(token.text).split(",")
    scaled = []
    for word in words:
        try:
            value = decimal.Decimal(word.strip())
        except decimal.InvalidOperation:
            raise ModelError(f"{what}: '{word.strip()}' is not a number") from None
        if not value.is_finite():
            raise ModelError(f"{what}: '{word.strip()}' is not a number")
        scaled.append(number_text(value * factor))
    return '"' + ",".join(scaled) + '"'


def derated_text(text, derates):
    root = parse(text)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise ModelError(f"{len(libraries)} library groups")
    if MARK in text:
        raise ModelError("the model has been scaled already")
    if EARLY_STATEMENT not in text:
        raise ModelError(f"the writer's statement '{EARLY_STATEMENT}' is missing: where the early "
                         "times stand is not known")
    replacements = []
    counts = {"late": 0, "early": 0}
    for table, bound, what in scaled_tables(libraries[0]):
        values = [arguments for name, arguments in table.complex if name == "values"]
        if len(values) != 1 or not values[0]:
            raise ModelError(f"{what}: {len(values)} values statements")
        for token in values[0]:
            replacements.append((token.start, token.end, scaled_string(token, derates[bound], what)))
        counts[bound] += 1
    # the header comment, on the lines before the library group, after the writer's own
    line_start = text.rfind("\n", 0, libraries[0].start) + 1
    comment = (f"/* {MARK} the clock-to-output and clock-tree delay tables (cell_rise, cell_fall) are\n"
               f"   scaled by the block's OCV derate, which write_timing_model leaves out of them:\n"
               f"   {counts['late']} late tables by {derates['late']:g}, {counts['early']} early ones by "
               f"{derates['early']:g} ({derates.get('source', 'source not given')}).\n"
               f"   Setup, hold, pulse-width and period arcs, transitions and capacitances are as written. */\n")
    replacements.append((line_start, line_start, comment))
    pieces = []
    position = 0
    for start, end, new in sorted(replacements, key=lambda item: (item[0], item[1])):
        pieces.append(text[position:start])
        pieces.append(new)
        position = end
    pieces.append(text[position:])
    return "".join(pieces), counts


def main():
    parser = argparse.ArgumentParser(description="scale a timing model's clock-to-output and clock-tree arcs by the block's derate")
    parser.add_argument("--derates", required=True, help="'late FACTOR' and 'early FACTOR' lines")
    parser.add_argument("written", help="the model as write_timing_model wrote it")
    parser.add_argument("output", help="the model with the derates in its delay arcs")
    arguments = parser.parse_args()
    try:
        derates = read_derates(arguments.derates)
        with open(arguments.written, encoding="utf-8") as handle:
            text = handle.read()
        result, counts = derated_text(text, derates)
        # the result must read as well as the input did
        parse(result)
    except (ModelError, OSError, UnicodeDecodeError) as error:
        print(f"derate model: FAIL: {arguments.written}: {error}")
        return 1
    # written beside the target and moved onto it, so that a failed run leaves no model
    temporary = arguments.output + ".part"
    with open(temporary, "w", encoding="utf-8") as handle:
        handle.write(result)
    os.replace(temporary, arguments.output)
    print(f"derate model: {arguments.output}: {counts['late']} late tables by {derates['late']:g}, "
          f"{counts['early']} early tables by {derates['early']:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
