#!/usr/bin/env python3

import functools
import os
import sys

# loop objects by name, from the top of the hierarchy; '?' stands for the
# cluster digit and for the hierarchy separator ('.' or '/')
LOOPS = {
    "L1": [
        "u_cl??alu_result_q*",
        "u_cl??ex1_value*",
        "u_cl??u_alu?*",
    ],
    "L2": [
        "u_cl??u_mac?g_accumulator*",
        "u_cl??u_mac?accumulator*",
        "u_cl??u_mac?total*",
        "u_cl??u_mac?saturated*",
        "u_cl??u_mac?overflow*",
    ],
}

# the clock of both loops
LOOP_CLOCKS = ["clk"]

PATH_COMMANDS = {"set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay"}
OTHER_COMMANDS = {"set_disable_timing", "set_case_analysis"}
EXCEPTIONS = PATH_COMMANDS | OTHER_COMMANDS

PATH_LISTS = {
    "-from": "from", "-rise_from": "from", "-fall_from": "from",
    "-to": "to", "-rise_to": "to", "-fall_to": "to",
    "-through": "through", "-rise_through": "through", "-fall_through": "through",
}
PATH_FLAGS = {"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-ignore_clock_latency", "-reset_path"}

# control commands whose script arguments are read as scripts
CONTROL = {"if", "elseif", "else", "foreach", "for", "while", "proc", "catch", "namespace", "switch", "eval"}


class Unjudged(Exception):
    pass


# tcl reading

def split_commands(script):
    # commands of a script as lists of raw words; braces, quotes and brackets nest
    commands = []
    words = []
    word = ""
    depth_brace = 0
    depth_bracket = 0
    in_quote = False
    at_command_start = True
    index = 0
    while index < len(script):
        char = script[index]
        if char == "\\" and index + 1 < len(script):
            if script[index + 1] == "\n" and depth_brace == 0:
                if word:
                    words.append(word)
                    word = ""
                index += 2
                continue
            word += script[index:index + 2]
            index += 2
            continue
        if at_command_start and not word and not words and char == "#":
            end = script.find("\n", index)
            index = len(script) if end < 0 else end
            continue
        if depth_brace == 0 and depth_bracket == 0 and not in_quote:
            if char in " \t\r":
                if word:
                    words.append(word)
                    word = ""
                index += 1
                continue
            if char in "\n;":
                if word:
                    words.append(word)
                    word = ""
                if words:
                    commands.append(words)
                words = []
                at_command_start = True
                index += 1
                continue
        at_command_start = False
        if char == "{" and not in_quote and depth_bracket == 0:
            depth_brace += 1
        elif char == "}" and not in_quote and depth_bracket == 0:
            depth_brace -= 1
            if depth_brace < 0:
                raise Unjudged("a closing brace without an opening one")
        elif char == "[" and depth_brace == 0:
            depth_bracket += 1
        elif char == "]" and depth_brace == 0 and depth_bracket > 0:
            depth_bracket -= 1
        elif char == '"' and depth_brace == 0 and depth_bracket == 0:
            in_quote = not in_quote
        word += char
        index += 1
    if depth_brace or depth_bracket or in_quote:
        raise Unjudged("the script ends inside braces, brackets or quotes")
    if word:
        words.append(word)
    if words:
        commands.append(words)
    return commands


def strip_expansion(raw):
    if raw.startswith("{*}") and len(raw) > 3:
        return raw[3:]
    return raw


def is_braced(raw):
    return raw.startswith("{") and raw.endswith("}")


def unbraced(raw):
    return raw[1:-1] if is_braced(raw) else raw


def substitutions(raw):
    # the scripts of top-level [...] in a word, and the text outside them
    scripts = []
    outside = ""
    depth = 0
    start = 0
    index = 0
    while index < len(raw):
        char = raw[index]
        if char == "\\":
            if depth == 0:
                outside += raw[index:index + 2]
            index += 2
            continue
        if char == "[":
            if depth == 0:
                start = index + 1
            depth += 1
        elif char == "]" and depth > 0:
            depth -= 1
            if depth == 0:
                scripts.append(raw[start:index])
        elif depth == 0:
            outside += char
        index += 1
    return scripts, outside


def list_elements(text):
    # a tcl list: braces group, backslashes escape
    elements = []
    for command in split_commands(text.replace("\n", " ")):
        for raw in command:
            elements.append(unbraced(raw).replace("\\", ""))
    return elements


# objects named by a word

def objects_of(raw):
    # (kind, name pattern) for every object that a word names
    raw = strip_expansion(raw)
    if is_braced(raw):
        return [("any", element) for element in list_elements(unbraced(raw))]
    if raw.startswith('"') and raw.endswith('"'):
        raw = raw[1:-1]
    scripts, outside = substitutions(raw)
    if "$" in outside:
        raise Unjudged(f"a variable names objects: {raw}")
    found = []
    for script in scripts:
        commands = split_commands(script)
        if len(commands) != 1:
            raise Unjudged(f"cannot judge [{script}]")
        found.extend(object_command(commands[0]))
    for element in outside.split():
        found.append(("any", element.replace("\\", "")))
    return found


OBJECT_KINDS = {
    "get_cells": "cell", "get_pins": "pin", "get_nets": "net", "get_ports": "port",
    "get_clocks": "clock", "get_lib_cells": "lib", "get_lib_pins": "lib",
}
OBJECT_FLAGS = {"-hierarchical", "-hier", "-quiet", "-nocase", "-regexp"}
OBJECT_OPTIONS = {"-filter", "-hsc"}


def object_command(words):
    name = words[0]
    if name == "all_registers":
        return [("cell", "*")]
    if name in ("all_inputs", "all_outputs"):
        return [("port", "*")]
    if name == "all_clocks":
        return [("clock", "*")]
    if name not in OBJECT_KINDS:
        raise Unjudged(f"cannot judge the objects of [{' '.join(words)}]")
    kind = OBJECT_KINDS[name]
    hierarchical = False
    found = []
    index = 1
    while index < len(words):
        word = words[index]
        if word in ("-hierarchical", "-hier"):
            hierarchical = True
        elif word == "-regexp":
            raise Unjudged(f"a regular expression is not judged: [{' '.join(words)}]")
        elif word in OBJECT_FLAGS:
            pass
        elif word in OBJECT_OPTIONS:
            index += 1
        elif word == "-of_objects":
            index += 1
            for inner_kind, inner_name in objects_of(words[index]):
                found.append((kind, inner_name + "*"))
        elif word.startswith("-"):
            raise Unjudged(f"unknown option {word} in [{' '.join(words)}]")
        else:
            for other_kind, pattern in objects_of(word):
                found.append((kind, pattern))
        index += 1
    if hierarchical:
        found = [(kind, "*" + pattern) for kind, pattern in found]
    return found


# pattern overlap

def overlap(first, second):
    # true if some name matches both glob patterns ('*' and '?' only)
    @functools.lru_cache(maxsize=None)
    def step(i, j):
        if i == len(first) and j == len(second):
            return True
        if i < len(first) and first[i] == "*":
            if step(i + 1, j):
                return True
            if j < len(second) and step(i, j + 1):
                return True
            return False
        if j < len(second) and second[j] == "*":
            if step(i, j + 1):
                return True
            if i < len(first) and step(i + 1, j):
                return True
            return False
        if i == len(first) or j == len(second):
            return False
        if first[i] == "?" or second[j] == "?" or first[i] == second[j]:
            return step(i + 1, j + 1)
        return False
    return step(0, 0)


def loop_of(kind, pattern):
    # the loop whose objects the pattern may name, or None
    if kind == "lib":
        return "L1 and L2 (a library cell may be used in either loop)"
    if kind in ("port", "clock"):
        return None
    for loop, loop_patterns in LOOPS.items():
        if any(overlap(pattern, loop_pattern) for loop_pattern in loop_patterns):
            return loop
    return None


def reaches_loops(objects):
    # a -from or -to list that may hold a loop register or the loops' clock
    for kind, pattern in objects:
        if loop_of(kind, pattern):
            return True
        if kind == "clock" and any(overlap(pattern, clock) for clock in LOOP_CLOCKS):
            return True
    return False


# exceptions

def judge(words):
    # faults of one exception command
    name = words[0]
    faults = []
    named = []

    if name in PATH_COMMANDS:
        lists = {"from": None, "to": None, "through": []}
        index = 1
        while index < len(words):
            word = words[index]
            if word in PATH_LISTS:
                objects = objects_of(words[index + 1])
                named.extend(objects)
                key = PATH_LISTS[word]
                if key == "through":
                    lists["through"].append(objects)
                else:
                    lists[key] = (lists[key] or []) + objects
                index += 2
                continue
            if word == "-comment":
                index += 2
                continue
            if word in PATH_FLAGS:
                index += 1
                continue
            if word.startswith("-") and not word[1:2].isdigit():
                raise Unjudged(f"unknown option {word} of {name}")
            index += 1
        from_open = lists["from"] is None or reaches_loops(lists["from"])
        to_open = lists["to"] is None or reaches_loops(lists["to"])
        through_open = all(any(loop_of(kind, pattern) for kind, pattern in objects) for objects in lists["through"])
        if from_open and to_open and through_open:
            faults.append("covers the loops' paths (by their clock or an open end)")

    elif name == "set_disable_timing":
        index = 1
        while index < len(words):
            word = words[index]
            if word in ("-from", "-to"):
                index += 2
                continue
            if word.startswith("-"):
                raise Unjudged(f"unknown option {word} of {name}")
            named.extend(objects_of(word))
            index += 1

    elif name == "set_case_analysis":
        positional = [word for word in words[1:] if not word.startswith("-")]
        if len(positional) != 2:
            raise Unjudged(f"cannot read {' '.join(words)}")
        named.extend(objects_of(positional[1]))

    for kind, pattern in named:
        loop = loop_of(kind, pattern)
        if loop:
            faults.append(f"names {pattern}, an object of loop {loop}")
    return faults


def walk(commands, found, file_name):
    # exceptions, also inside the scripts of control commands
    for words in commands:
        name = words[0]
        if name in EXCEPTIONS:
            location = f"{file_name}: {' '.join(words)[:160]}"
            for fault in judge(words):
                found.append(f"{location}: {fault}")
            continue
        for raw in words[1:]:
            if not is_braced(raw):
                continue
            body = unbraced(raw)
            if not any(exception in body for exception in EXCEPTIONS):
                continue
            if name not in CONTROL:
                raise Unjudged(f"{file_name}: an exception inside {name} {{...}} is not judged")
            walk(split_commands(body), found, file_name)
        # exceptions in a substitution of any command
        for raw in words:
            scripts, outside = substitutions(raw)
            for script in scripts:
                walk(split_commands(script), found, file_name)


def repository_sdc_files(root):
    paths = []
    for folder, subfolders, files in os.walk(root):
        subfolders[:] = sorted(name for name in subfolders if name not in (".git", "build"))
        for file in sorted(files):
            if file.endswith(".sdc"):
                paths.append(os.path.join(folder, file))
    return paths


# exits 1 on a violation, 2 on an input that cannot be read or judged
def main(arguments):
    # without arguments every .sdc file of the repository is read
    paths = arguments
    if not paths:
        root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
        paths = repository_sdc_files(root)
    if not paths:
        print("loop_exceptions: no SDC file found", file=sys.stderr)
        return 2

    found = []
    for path in paths:
        try:
            with open(path, encoding="utf-8", errors="strict") as handle:
                walk(split_commands(handle.read()), found, path)
        except (OSError, UnicodeDecodeError, Unjudged, IndexError) as error:
            print(f"loop_exceptions: cannot judge {path}: {error or 'a command ends early'}", file=sys.stderr)
            return 2

    for fault in found:
        print(f"loop_exceptions: {fault}")
    if found:
        print(f"loop_exceptions: FAIL, {len(found)} faults in {len(paths)} files")
        return 1
    print(f"loop_exceptions: pass, {len(paths)} files")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
