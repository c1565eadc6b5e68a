#!/usr/bin/env python3
# Reasons of the hand-off exceptions

import argparse
import ast
import itertools
import operator
import os
import re
import sys

PATH_FLAGS = {"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-reset_path", "-ignore_clock_latency"}
PATH_OBJECTS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to",
                "-rise_through", "-fall_through"}

# Options of each exception command
EXCEPTIONS = {
    "set_false_path": {"flags": PATH_FLAGS, "objects": PATH_OBJECTS, "strings": {"-comment"}, "positional": []},
    "set_multicycle_path": {"flags": PATH_FLAGS, "objects": PATH_OBJECTS, "strings": {"-comment"},
                            "positional": ["value"]},
    "set_max_delay": {"flags": PATH_FLAGS, "objects": PATH_OBJECTS, "strings": {"-comment"}, "positional": ["value"]},
    "set_min_delay": {"flags": PATH_FLAGS, "objects": PATH_OBJECTS, "strings": {"-comment"}, "positional": ["value"]},
    "set_clock_groups": {"flags": {"-logically_exclusive", "-physically_exclusive", "-asynchronous", "-allow_paths"},
                         "objects": {"-group"}, "strings": {"-name", "-comment"}, "positional": []},
    "set_case_analysis": {"flags": set(), "objects": set(), "strings": set(), "positional": ["value", "objects"]},
    "set_disable_timing": {"flags": set(), "objects": set(), "strings": {"-from", "-to"}, "positional": ["objects"]},
}
# Pairing by object
# The writer merges exceptions that differ in one start or end list alone, so the objects of these options are
# paired one by one. Every other option must agree as a whole.
EXPANDED = {"-from", "-to", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "objects"}
REPEATED = {"-through", "-rise_through", "-fall_through", "-group"}
CASE_VALUES = {"0": "0", "zero": "0", "1": "1", "one": "1", "rise": "rise", "rising": "rise",
               "fall": "fall", "falling": "fall"}
OBJECT_COMMANDS = {"get_ports": "port", "get_pins": "pin", "get_cells": "cell", "get_nets": "net",
                   "get_clocks": "clock"}

# Clocks that sign-off counts among the exceptions
# This script cannot pair them, so a written file that has one fails.
UNPAIRED_CLOCKS = {"create_generated_clock"}


def log(text):
    print(f"sdc_reasons: {text}", flush=True)


class Unresolved:
    def __init__(self, text):
        self.text = text

    def __str__(self):
        return self.text


class Objects:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names

    def __str__(self):
        return " ".join(self.names)


class Command:
    def __init__(self, words, line, comments):
        self.words = words
        self.line = line
        self.comments = comments
        self.trailing = None


# Split Tcl text into commands
# Each word keeps its quoting, so that braces stay literal and brackets can be resolved later. A command takes
# the comment lines directly above it, with no blank line between, and a comment after it on its last line.
def split_commands(text, first_line=1):
    commands = []
    block = []
    position = 0
    line = first_line
    last_end_line = None
    length = len(text)
    while position < length:
        char = text[position]
        if char in " \t;\r":
            position += 1
            continue
        if char == "\\" and text.startswith("\\\n", position):
            position += 2
            line += 1
            continue
        if char == "\n":
            position += 1
            line += 1
            continue
        if char == "#":
            end = position
            while end < length and text[end] != "\n":
                end += 1
                if text[end - 1] == "\\" and end < length and text[end] == "\n":
                    end += 1
            comment = text[position + 1:end].replace("\\\n", " ").strip()
            if last_end_line == line and commands:
                commands[-1].trailing = comment
            else:
                if block and block[-1][0] != line - 1:
                    block = []
                block.append((line, comment))
            line += text.count("\n", position, end)
            position = end
            continue

        # Read one command's words
        start_line = line
        words = []
        while position < length and text[position] not in "\n;":
            char = text[position]
            if char in " \t\r":
                position += 1
                continue
            if text.startswith("\\\n", position):
                position += 2
                line += 1
                continue
            end = word_end(text, position)
            words.append((text[position:end], line))
            line += text.count("\n", position, end)
            position = end
        comments = [entry for entry in block if block and block[-1][0] == start_line - 1]
        commands.append(Command(words, start_line, comments))
        block = []
        last_end_line = line
    return commands


def word_end(text, position):
    length = len(text)
    if text[position] == "{":
        depth = 0
        while position < length:
            char = text[position]
            if char == "\\":
                position += 2
                continue
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return position + 1
            position += 1
        raise ValueError("unbalanced braces")
    quoted = text[position] == '"'
    if quoted:
        position += 1
    depth = 0
    while position < length:
        char = text[position]
        if char == "\\":
            if not quoted and not depth and text.startswith("\\\n", position):
                return position
            position += 2
            continue
        if char == "[":
            depth += 1
        elif char == "]" and depth:
            depth -= 1
        elif char == "{" and depth:
            position = word_end(text, position)
            continue
        elif depth == 0:
            if quoted and char == '"':
                return position + 1
            if not quoted and char in " \t\r\n;":
                return position
        position += 1
    if quoted or depth:
        raise ValueError("unbalanced quotes or brackets")
    return position


# Resolve a word as Tcl would, for the few commands that constraints use inside brackets
def resolve(word, variables):
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    if word.startswith('"') and word.endswith('"'):
        word = word[1:-1]
    parts = []
    position = 0
    while position < len(word):
        char = word[position]
        if char == "\\" and position + 1 < len(word):
            parts.append(word[position + 1])
            position += 2
        elif char == "$":
            match = re.match(r"\$(?:\{([^}]*)\}|(\w+(?:::\w+)*))", word[position:])
            if not match:
                parts.append(char)
                position += 1
                continue
            name = match.group(1) or match.group(2)
            if name not in variables:
                return Unresolved(f"${name} is not set")
            parts.append(variables[name])
            position += match.end()
        elif char == "[":
            end = position + bracket_end(word, position)
            parts.append(substitute(word[position + 1:end - 1], variables))
            position = end
        else:
            parts.append(char)
            position += 1
    if len(parts) == 1 and not isinstance(parts[0], str):
        return parts[0]
    for part in parts:
        if isinstance(part, Unresolved):
            return part
        if not isinstance(part, str):
            return Unresolved(f"'{word}' mixes objects and text")
    return "".join(parts)


def bracket_end(word, position):
    depth = 0
    start = position
    while position < len(word):
        char = word[position]
        if char == "\\":
            position += 2
            continue
        if char == "{":
            position = word_end(word, position)
            continue
        if char == "[":
            depth += 1
        elif char == "]":
            depth -= 1
            if depth == 0:
                return position + 1 - start
        position += 1
    raise ValueError(f"unbalanced brackets in '{word}'")


# Run one bracketed command
def substitute(script, variables):
    commands = split_commands(script)
    if len(commands) != 1 or not commands[0].words:
        return Unresolved(f"[{script}]")
    words = [text for text, _ in commands[0].words]
    name = words[0]
    if name == "expr":
        body = " ".join(words[1:])
        if body.startswith("{") and body.endswith("}"):
            body = body[1:-1]
        return evaluate(body, variables)
    if name == "list":
        items = []
        for word in words[1:]:
            value = resolve(word, variables)
            if isinstance(value, Unresolved):
                return value
            items.extend(value if isinstance(value, list) else [value])
        return items
    if name in OBJECT_COMMANDS:
        names = []
        for word in words[1:]:
            if word.startswith("-"):
                return Unresolved(f"[{script}]: option {word} is not resolved")
            value = resolve(word, variables)
            if not isinstance(value, str):
                return Unresolved(f"[{script}]")
            names.extend(tcl_list(value))
        return Objects(OBJECT_COMMANDS[name], names)
    return Unresolved(f"[{script}]")


# Split a Tcl list, whose elements are taken literally
def tcl_list(text):
    items = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        if text[position] == "{":
            end = word_end(text, position)
            items.append(text[position + 1:end - 1])
        else:
            end = position
            while end < len(text) and not text[end].isspace():
                end += 2 if text[end] == "\\" else 1
            items.append(re.sub(r"\\(.)", r"\1", text[position:end]))
        position = end
    return items


# Evaluate an arithmetic expression
# Tcl divides integers to an integer, and so does this.
OPERATORS = {ast.Add: operator.add, ast.Sub: operator.sub, ast.Mult: operator.mul}


def evaluate(text, variables):
    expanded = resolve(text, variables)
    if not isinstance(expanded, str):
        return expanded if isinstance(expanded, Unresolved) else Unresolved(f"expr {{{text}}}")
    try:
        tree = ast.parse(expanded.strip(), mode="eval")
        value = arithmetic(tree.body)
    except (SyntaxError, ValueError, ZeroDivisionError):
        return Unresolved(f"expr {{{text}}}")
    return repr(value) if isinstance(value, float) else str(value)


def arithmetic(node):
    if isinstance(node, ast.Constant) and isinstance(node.value, (int, float)):
        return node.value
    if isinstance(node, ast.UnaryOp) and isinstance(node.op, (ast.USub, ast.UAdd)):
        value = arithmetic(node.operand)
        return -value if isinstance(node.op, ast.USub) else value
    if isinstance(node, ast.BinOp):
        left, right = arithmetic(node.left), arithmetic(node.right)
        if isinstance(node.op, ast.Div):
            if isinstance(left, int) and isinstance(right, int):
                return left // right
            return left / right
        if type(node.op) in OPERATORS:
            return OPERATORS[type(node.op)](left, right)
    raise ValueError("not arithmetic")


class TimingException:
    def __init__(self, command, source, line):
        self.command = command
        self.source = source
        self.line = line
        self.flags = set()
        self.strings = {}
        self.objects = {}
        self.value = None
        self.reason = []

    def where(self):
        return f"{self.source}:{self.line}"

    def describe(self):
        parts = [self.command] + sorted(self.flags)
        for option, occurrences in self.objects.items():
            for objects in occurrences:
                names = " ".join(str(item) for item in objects[:3])
                if len(objects) > 3:
                    names += f" and {len(objects) - 3} more"
                parts.append(names if option == "objects" else f"{option} {names}")
        if self.value is not None:
            parts.append(str(self.value))
        return " ".join(parts)


# Read one exception command's options
def parse_exception(command, variables, source):
    name = command.words[0][0]
    schema = EXCEPTIONS[name]
    texts = [text for text, _ in command.words]
    exception = TimingException(name, source, command.line)
    positional = list(schema["positional"])
    index = 1
    while index < len(texts):
        word = texts[index]
        if word in schema["flags"]:
            exception.flags.add(word)
        elif word in schema["objects"] or word in schema["strings"]:
            if index + 1 >= len(texts):
                raise ValueError(f"{word} has no value")
            value = resolve(texts[index + 1], variables)
            if isinstance(value, Unresolved):
                raise ValueError(f"cannot resolve {word} {texts[index + 1]}: {value}")
            if word in schema["strings"]:
                exception.strings[word] = value if isinstance(value, str) else str(value)
            else:
                exception.objects.setdefault(word, []).append(object_list(value))
            index += 1
        elif word.startswith("-") and not re.fullmatch(r"-[\d.]+", word):
            raise ValueError(f"option {word} is not handled")
        else:
            if not positional:
                raise ValueError(f"extra argument {word}")
            slot = positional.pop(0)
            value = resolve(word, variables)
            if isinstance(value, Unresolved):
                raise ValueError(f"cannot resolve {word}: {value}")
            if slot == "value":
                exception.value = normal_value(name, value)
            else:
                exception.objects.setdefault("objects", []).append(object_list(value))
        index += 1
    if positional:
        raise ValueError(f"no {positional[0]}")

    # Drop a multicycle path's default clock
    # Setup counts from the end clock and hold from the start clock unless told otherwise, and the writer may state
    # that default or leave it out.
    if name == "set_multicycle_path":
        default = "-start" if "-hold" in exception.flags else "-end"
        exception.flags.discard(default)
    return exception


def normal_value(command, value):
    if not isinstance(value, str):
        raise ValueError(f"value {value} is no number")
    if command == "set_case_analysis":
        if value not in CASE_VALUES:
            raise ValueError(f"case value {value} is not handled")
        return CASE_VALUES[value]
    try:
        return float(value)
    except ValueError:
        raise ValueError(f"value {value} is no number") from None


# Flatten a resolved value to objects, a bare name being of any kind
def object_list(value):
    items = value if isinstance(value, list) else [value]
    flat = []
    for item in items:
        if isinstance(item, Objects):
            flat.extend(Objects(item.kind, [name]) for name in item.names)
        elif isinstance(item, str):
            flat.extend(Objects(None, [name]) for name in tcl_list(item))
        else:
            raise ValueError(f"cannot read objects {item}")
    return flat


# Read the committed constraints and every file they source from the project
# Paths are taken from the project's root, where make runs, as the layout session takes them.
def read_committed(path, exceptions, sources, variables):
    if not os.path.isfile(path):
        raise ValueError(f"missing {path}")
    with open(path) as source:
        text = source.read()
    sources.append(path)
    walk(split_commands(text), path, exceptions, sources, variables)


def walk(commands, path, exceptions, sources, variables):
    root = os.path.abspath(".") + os.sep
    for command in commands:
        if not command.words:
            continue
        texts = [text for text, _ in command.words]
        name = texts[0]
        if name == "set" and len(texts) == 3:
            variables[texts[1]] = resolve(texts[2], variables)
        elif name == "source" and len(texts) == 2:
            target = resolve(texts[1], variables)
            if not isinstance(target, str):
                raise ValueError(f"{path}:{command.line}: cannot resolve source {texts[1]}")
            if os.path.abspath(target).startswith(root):
                read_committed(os.path.relpath(target), exceptions, sources, variables)
            else:
                log(f"{path}:{command.line}: {target} is outside the project and not read, so an exception it "
                    f"made would stand unpaired")
        elif name in ("if", "foreach", "while", "for"):
            for word, line in command.words[1:]:
                if word.startswith("{") and "\n" in word:
                    walk(split_commands(word[1:-1], line), path, exceptions, sources, variables)
        elif name in EXCEPTIONS:
            try:
                exception = parse_exception(command, variables, path)
            except ValueError as error:
                raise ValueError(f"{path}:{command.line}: {name}: {error}") from None
            exception.reason = reason_of(command)
            exceptions.append(exception)


# Take the reason from the comments next to a command
# A block of several lines may begin with its group's label, at most five words with no full stop, which is left
# out.
def reason_of(command):
    lines = [text for _, text in command.comments if text]
    if len(lines) > 1 and len(lines[0].split()) <= 5 and not lines[0].endswith("."):
        lines = lines[1:]
    if command.trailing:
        lines.append(command.trailing)
    return lines


# Read the written constraints
def read_written(path):
    with open(path) as source:
        text = source.read()
    exceptions = []
    problems = []
    for command in split_commands(text):
        if not command.words:
            continue
        name = command.words[0][0]
        if name in EXCEPTIONS:
            try:
                exceptions.append(parse_exception(command, {}, path))
            except ValueError as error:
                problems.append(f"{path}:{command.line}: cannot read {name}: {error}")
        elif name in UNPAIRED_CLOCKS:
            problems.append(f"{path}:{command.line}: cannot pair {name}, which this script does not handle")
        elif name == "create_clock":
            for word, _ in command.words[1:]:
                value = resolve(word, {})
                if isinstance(value, Objects) and value.kind == "pin":
                    problems.append(f"{path}:{command.line}: cannot pair create_clock on pin {value}, "
                                    f"which this script does not handle")
    return text, exceptions, problems


# Match a written name against a committed pattern, where * and ? are the only wildcards
def name_matches(name, pattern):
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def object_matches(written, committed):
    if committed.kind is not None and written.kind is not None and committed.kind != written.kind:
        return False
    return any(name_matches(name, pattern) for name in written.names for pattern in committed.names)


def objects_covered(written, committed):
    return all(any(object_matches(item, pattern) for pattern in committed) for item in written)


def same_value(written, committed):
    if isinstance(written, float) and isinstance(committed, float):
        return abs(written - committed) <= 1e-4 + 1e-6 * abs(committed)
    return written == committed


# Pair one written exception's atom with a committed exception
# An atom is one object of each expanded option, with the repeated options whole.
def atom_pairs(atom, written, committed):
    if written.command != committed.command or written.flags != committed.flags:
        return False
    if not same_value(written.value, committed.value):
        return False
    if set(written.objects) != set(committed.objects):
        return False
    for option, value in committed.strings.items():
        if option != "-comment" and written.strings.get(option) != value:
            return False
    for option, item in atom.items():
        occurrences = committed.objects[option]
        if len(occurrences) != 1 or not objects_covered([item], occurrences[0]):
            return False
    for option in REPEATED & set(written.objects):
        found, wanted = written.objects[option], committed.objects[option]
        if len(found) != len(wanted):
            return False
        if option == "-group":
            if not any(all(objects_covered(group, other) for group, other in zip(found, order))
                       for order in itertools.permutations(wanted)):
                return False
        elif not all(objects_covered(group, other) for group, other in zip(found, wanted)):
            return False
    return True


def atoms(exception):
    options = sorted(option for option in exception.objects if option in EXPANDED)
    choices = []
    for option in options:
        occurrences = exception.objects[option]
        if len(occurrences) != 1:
            return None
        choices.append(occurrences[0])
    return [dict(zip(options, combination)) for combination in itertools.product(*choices)]


def main():
    parser = argparse.ArgumentParser(description="Put each committed exception's reason above its written form.")
    parser.add_argument("--committed", required=True, help="committed constraints of one mode, as the session read them")
    parser.add_argument("--written", required=True, help="constraints as the session wrote them")
    parser.add_argument("--out", required=True, help="written constraints with the reasons")
    arguments = parser.parse_args()
    name = os.path.basename(arguments.out)
    problems = []
    if os.path.exists(arguments.out):
        os.remove(arguments.out)

    # Read both sides
    committed = []
    sources = []
    try:
        read_committed(arguments.committed, committed, sources, {})
    except (ValueError, OSError) as error:
        log(f"FAIL {name}: {error}")
        return 1
    log(f"{arguments.committed}: {len(committed)} exceptions in {', '.join(sources)}")
    try:
        text, written, unreadable = read_written(arguments.written)
    except (ValueError, OSError) as error:
        log(f"FAIL {name}: {error}")
        return 1
    problems.extend(unreadable)
    log(f"{arguments.written}: {len(written)} exceptions")

    # Check that every committed exception has its reason
    missing_reasons = 0
    for exception in committed:
        if not exception.reason:
            missing_reasons += 1
            problems.append(f"{exception.where()}: {exception.command} has no reason in a comment above or after it")

    # Pair every written exception
    unpaired_written = 0
    paired = {id(exception): 0 for exception in committed}
    reasons = {}
    for exception in written:
        expanded = atoms(exception)
        if expanded is None:
            unpaired_written += 1
            problems.append(f"{exception.where()}: cannot pair {exception.describe()}, an option is repeated")
            continue
        sources_of = []
        lost = []
        for atom in expanded:
            matches = [other for other in committed if atom_pairs(atom, exception, other)]
            if not matches:
                lost.append(" ".join(f"{option} {item}" for option, item in atom.items()) or "as a whole")
            for other in matches:
                if other not in sources_of:
                    sources_of.append(other)
        if lost:
            unpaired_written += 1
            problems.append(f"{exception.where()}: cannot pair {exception.describe()} "
                            f"with any committed exception ({'; '.join(lost[:3])})")
            continue
        for other in sources_of:
            paired[id(other)] += 1
        reasons[exception.line] = sources_of
        log(f"line {exception.line}: {exception.describe()} paired with "
            f"{', '.join(other.where() for other in sources_of)}")

    # Check that every committed exception was written
    unpaired_committed = 0
    for exception in committed:
        if not paired[id(exception)]:
            unpaired_committed += 1
            problems.append(f"{exception.where()}: {exception.describe()} pairs with nothing in {arguments.written}")

    # Judge
    for problem in problems:
        log(problem)
    if problems:
        log(f"FAIL {name}: {unpaired_written} of {len(written)} written exceptions unpaired, {missing_reasons} of "
            f"{len(committed)} committed exceptions without a reason, {unpaired_committed} of {len(committed)} "
            f"committed exceptions unpaired, {len(unreadable)} written commands unread")
        return 1

    # Write the file with each reason above its exception
    script = os.path.relpath(os.path.abspath(__file__))
    lines = text.splitlines(keepends=True)
    output = [f"# Generated by {script} from {arguments.committed} as resolved below, with each exception's "
              f"reason above it\n"]
    for number, line in enumerate(lines, start=1):
        if number in reasons:
            shown = []
            for other in reasons[number]:
                for reason in other.reason:
                    if reason not in shown:
                        shown.append(reason)
            output.extend(f"# {reason}\n" for reason in shown)
        output.append(line)
    temporary = arguments.out + ".new"
    with open(temporary, "w") as sink:
        sink.writelines(output)
    os.replace(temporary, arguments.out)
    log(f"PASS {name}: {len(written)} written exceptions paired with all {len(committed)} committed ones")
    return 0


if __name__ == "__main__":
    sys.exit(main())
