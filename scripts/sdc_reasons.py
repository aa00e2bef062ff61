#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import math
import re
import sys

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay")
FLAGS = {"-setup", "-hold", "-rise", "-fall", "-start", "-end", "-ignore_clock_latency", "-reset_path"}
POINTS = {"-from", "-to", "-through", "-rise_from", "-fall_from", "-rise_to", "-fall_to", "-rise_through",
          "-fall_through"}
QUERIES = ("get_ports", "get_pins", "get_clocks", "get_cells", "get_nets", "get_lib_cells", "get_lib_pins")
LABEL = re.compile(r"#+\s*([A-Z0-9_]+(\s+[A-Z0-9_]+)*)?\s*")


class SdcError(Exception):
    pass


# TCL WORDS
def split_words(text, where):
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        depth = {"{": 0, "[": 0}
        quoted = False
        while position < len(text):
            character = text[position]
            if character == "\\":
                position += 2
                continue
            if depth["{"] > 0:
                depth["{"] += {"{": 1, "}": -1}.get(character, 0)
            elif character == "{" and (position == start or depth["["] > 0):
                depth["{"] += 1
            elif character == '"' and depth["["] == 0 and (position == start or quoted):
                quoted = not quoted
            elif character == "[":
                depth["["] += 1
            elif character == "]" and depth["["] > 0:
                depth["["] -= 1
            elif character.isspace() and depth["["] == 0 and not quoted:
                break
            position += 1
        if depth["{"] or depth["["] or quoted:
            raise SdcError(f"{where}: unbalanced braces, brackets or quotes")
        words.append(text[start:position])
    return words


def braced(word):
    return len(word) >= 2 and word[0] == "{" and word[-1] == "}"


# COMMANDS
class Command:
    def __init__(self, line, last_line, words, comments):
        self.line = line
        self.last_line = last_line
        self.words = words
        self.comments = comments

    def name(self):
        return self.words[0]


def read_commands(path):
    try:
        with open(path, encoding="utf-8") as text:
            lines = text.read().split("\n")
    except OSError as error:
        raise SdcError(f"{path}: {error.strerror}")
    commands = []
    comments = []
    number = 0
    while number < len(lines):
        start = number
        stripped = lines[number].strip()
        number += 1
        if not stripped:
            comments = []
            continue
        if stripped.startswith("#"):
            comments.append(stripped)
            continue
        # A braced body, such as that of a loop, runs on until its braces close.
        while True:
            if stripped.endswith("\\"):
                joined = stripped[:-1] + " "
            else:
                try:
                    words = split_words(stripped, f"{path}:{start + 1}")
                    break
                except SdcError:
                    joined = stripped + "\n"
            if number == len(lines):
                raise SdcError(f"{path}:{start + 1}: command continues past the end of the file")
            stripped = joined + lines[number].strip()
            number += 1
        commands.append(Command(start + 1, number, words, comments))
        comments = []
    return commands


def reasons(command):
    return [line for line in command.comments if not LABEL.fullmatch(line)]


# OBJECTS
def objects(word, where):
    if not (word.startswith("[") and word.endswith("]")):
        return [("name", word.strip("{}"))]
    inner = split_words(word[1:-1], where)
    if not inner:
        raise SdcError(f"{where}: empty command substitution")
    if inner[0] == "list":
        return [found for argument in inner[1:] for found in objects(argument, where)]
    if inner[0] in QUERIES and not any(argument.startswith("-") for argument in inner[1:]):
        kind = inner[0][4:]
        names = []
        for argument in inner[1:]:
            names += argument[1:-1].split() if braced(argument) else [argument]
        return [(kind, name.replace("\\", "")) for name in names]
    return [("query", " ".join(inner))]


def to_number(word, where):
    try:
        return float(word)
    except ValueError:
        raise SdcError(f"{where}: {word} is not a number")


class TimingException:
    def __init__(self, command, path):
        where = f"{path}:{command.line}"
        self.command = command
        self.where = where
        self.flags = set()
        self.points = []
        self.value = None
        words = command.words[1:]
        index = 0
        while index < len(words):
            word = words[index]
            if word in FLAGS:
                self.flags.add(word)
            elif word in POINTS and index + 1 < len(words):
                self.points.append((word, objects(words[index + 1], where)))
                index += 1
            elif word.startswith("-"):
                raise SdcError(f"{where}: option {word} of {command.name()} is not handled")
            elif self.value is None and command.name() != "set_false_path":
                self.value = to_number(word, where)
            else:
                raise SdcError(f"{where}: unexpected word {word} in {command.name()}")
            index += 1
        if command.name() != "set_false_path" and self.value is None:
            raise SdcError(f"{where}: {command.name()} without a value")

    def kind(self):
        return (self.command.name(), frozenset(self.flags), tuple(option for option, _ in self.points))

    def same_value(self, other):
        if self.value is None or other.value is None:
            return self.value is other.value
        return math.isclose(self.value, other.value, rel_tol=1e-6, abs_tol=1e-9)

    # Each combination of one object from each option, as the timing tool may merge or split the lists.
    def combinations(self):
        return itertools.product(*[found for _, found in self.points])

    def covers(self, combination):
        for (_, patterns), (kind, name) in zip(self.points, combination):
            if not any(kind == pattern_kind and fnmatch.fnmatchcase(name, pattern)
                       for pattern_kind, pattern in patterns):
                return False
        return True


def exceptions(commands, path):
    return [TimingException(command, path) for command in commands if command.name() in EXCEPTIONS]


# Source exceptions of each written one. Fails where a written exception has no source, a source exception never
# reaches the written file, or a source exception has no reason.
def match(written, source):
    found = {}
    used = set()
    for exception in written:
        sources = []
        for combination in exception.combinations():
            covering = [index for index, candidate in enumerate(source)
                        if candidate.kind() == exception.kind() and candidate.same_value(exception)
                        and candidate.covers(combination)]
            if not covering:
                raise SdcError(f"{exception.where}: {exception.command.name()} matches no exception of the "
                               f"constraints at {' '.join(name for _, name in combination)}")
            for index in covering:
                if index not in sources:
                    sources.append(index)
        used.update(sources)
        found[exception] = [source[index] for index in sorted(sources)]
    dropped = [candidate for index, candidate in enumerate(source) if index not in used]
    if dropped:
        raise SdcError(f"{dropped[0].where}: {dropped[0].command.name()} is not in the written constraints")
    for candidate in source:
        if not reasons(candidate.command):
            raise SdcError(f"{candidate.where}: {candidate.command.name()} has no written reason")
    return found


def source_exceptions(paths):
    found = []
    for path in paths:
        found += exceptions(read_commands(path), path)
    return found


def main():
    parser = argparse.ArgumentParser(description="Puts the written reason of each timing exception back into SDC "
                                                 "written by the timing tool.")
    parser.add_argument("--written", required=True)
    parser.add_argument("--source", required=True, nargs="+", help="the mode's constraints")
    parser.add_argument("--title", required=True, help="first comment line of the output")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        commands = read_commands(arguments.written)
        written = exceptions(commands, arguments.written)
        found = match(written, source_exceptions(arguments.source))
    except SdcError as error:
        print(f"error: {error}")
        return 1

    inserted = {}
    for exception, sources in found.items():
        lines = []
        for candidate in sources:
            for line in reasons(candidate.command):
                if line not in lines:
                    lines.append(line)
        inserted[exception.command.line] = lines

    with open(arguments.written, encoding="utf-8") as text:
        lines = text.read().split("\n")
    with open(arguments.output, "w", encoding="utf-8") as output:
        output.write(f"# {arguments.title}\n")
        for number, line in enumerate(lines, 1):
            for reason in inserted.get(number, []):
                output.write(reason + "\n")
            output.write(line + ("\n" if number < len(lines) else ""))
    print(f"{len(written)} exceptions written with the reasons of {sum(len(s) for s in found.values())} in "
          f"{' '.join(arguments.source)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
