#!/usr/bin/env python3
"""Cells touched by the timing ECO rounds, from the COMPONENTS of each DEF"""
import argparse
import fnmatch
import os
import re
import sys

PHYSICAL_MASTERS = ["TAPCELL*", "FILLER*", "DECAP*", "ENDCAP*"]

# A token is a run of escaped or plain characters, or a quoted string.
# Anything else left over (a lone backslash, an open quote) is an error.
TOKEN = re.compile(r'"(?:\\.|[^"\\])*"|(?:\\.|[^\s"\\])+|(\S)', re.S)
ESCAPE = re.compile(r"\\(.)", re.S)

ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
SOURCES = {"NETLIST", "DIST", "USER", "TIMING"}


class InputError(Exception):
    pass


def component_section(path):
    try:
        source = open(path, errors="strict")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    design = None
    declared = None
    body = []
    with source:
        try:
            for number, line in enumerate(source, 1):
                if declared is None:
                    words = line.split()
                    if words[:1] == ["DESIGN"]:
                        design = words[1] if len(words) > 1 else None
                    if words[:1] == ["COMPONENTS"]:
                        if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                            raise InputError(f"{path}:{number}: cannot parse the COMPONENTS line")
                        declared = int(words[1])
                        first_line = number + 1
                    continue
                if line.split()[:2] == ["END", "COMPONENTS"]:
                    return design, declared, first_line, body
                body.append(line)
        except UnicodeDecodeError:
            raise InputError(f"{path}: not a text file")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    raise InputError(f"{path}: no END COMPONENTS")


# Statements of the section: "- name master [+ attribute ...] ;"
def statements(path, first_line, lines):
    statement = []
    start = first_line
    for offset, line in enumerate(lines):
        number = first_line + offset
        if line.lstrip().startswith("#"):
            continue
        for match in TOKEN.finditer(line):
            if match.group(1) is not None:
                raise InputError(f"{path}:{number}: cannot parse {line.strip()!r}")
            if not statement:
                start = number
            token = match.group(0)
            if token == ";":
                yield start, statement
                statement = []
            else:
                statement.append(token)
    if statement:
        raise InputError(f"{path}:{start}: component without a closing ';'")


def is_integer(text):
    return re.fullmatch(r"-?\d+", text) is not None


def check_attributes(path, number, tokens):
    index = 0
    while index < len(tokens):
        if tokens[index] != "+" or index + 1 == len(tokens):
            raise InputError(f"{path}:{number}: cannot parse {' '.join(tokens[index:])!r}")
        keyword = tokens[index + 1]
        rest = tokens[index + 2:]
        following = next((position for position, token in enumerate(rest) if token == "+"), len(rest))
        arguments = rest[:following]
        if keyword in ("PLACED", "FIXED", "COVER"):
            valid = (len(arguments) == 5 and arguments[0] == "(" and arguments[3] == ")"
                     and is_integer(arguments[1]) and is_integer(arguments[2]) and arguments[4] in ORIENTATIONS)
        elif keyword == "UNPLACED":
            valid = not arguments
        elif keyword == "SOURCE":
            valid = len(arguments) == 1 and arguments[0] in SOURCES
        elif keyword in ("WEIGHT", "MASKSHIFT"):
            valid = len(arguments) == 1 and is_integer(arguments[0])
        elif keyword in ("EEQMASTER", "REGION"):
            valid = len(arguments) == 1
        elif keyword == "HALO":
            numbers = arguments[1:] if arguments[:1] == ["SOFT"] else arguments
            valid = len(numbers) == 4 and all(is_integer(value) for value in numbers)
        elif keyword == "ROUTEHALO":
            valid = len(arguments) == 3 and is_integer(arguments[0])
        elif keyword == "PROPERTY":
            valid = len(arguments) >= 2 and len(arguments) % 2 == 0
        else:
            valid = False
        if not valid:
            raise InputError(f"{path}:{number}: cannot parse + {keyword} {' '.join(arguments)}")
        index += 2 + following


# Every component by its unescaped name, with its master
def read_components(path):
    design, declared, first_line, lines = component_section(path)
    components = {}
    count = 0
    for number, tokens in statements(path, first_line, lines):
        if len(tokens) < 3 or tokens[0] != "-" or tokens[1] == "+" or tokens[2] == "+":
            raise InputError(f"{path}:{number}: cannot parse component {' '.join(tokens)!r}")
        check_attributes(path, number, tokens[3:])
        name = ESCAPE.sub(r"\1", tokens[1])
        if name in components:
            raise InputError(f"{path}:{number}: component {name} appears twice")
        components[name] = tokens[2]
        count += 1
    if count != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared} and lists {count}")
    return design, components


def functional(components, physical):
    return {name: master for name, master in components.items()
            if not any(fnmatch.fnmatchcase(master, pattern) for pattern in physical)}


def compare(before, after):
    added = set(after) - set(before)
    removed = set(before) - set(after)
    resized = {name for name in set(before) & set(after) if before[name] != after[name]}
    return added, removed, resized


# Rounds named 7_eco_N.def must come as 1, 2, 3 and so on, so that a
# lexical sort (7_eco_10 before 7_eco_2) or a missing round is caught.
def check_round_order(rounds):
    numbers = [re.fullmatch(r"7_eco_(\d+)\.def", os.path.basename(path)) for path in rounds]
    if all(numbers):
        found = [int(match.group(1)) for match in numbers]
        if found != list(range(1, len(rounds) + 1)):
            raise InputError(f"ECO rounds are {found}, expected 1 to {len(rounds)} in order")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base", help="DEF of the base's routed database")
    parser.add_argument("rounds", nargs="+", help="DEF of each ECO round, in order")
    parser.add_argument("--cap", type=float, default=3.0, help="most cells touched, in percent of the base's functional cells")
    parser.add_argument("--physical", action="append", default=[], metavar="PATTERN",
                        help="another master pattern without function, beside " + " ".join(PHYSICAL_MASTERS))
    arguments = parser.parse_args()
    physical = PHYSICAL_MASTERS + arguments.physical

    try:
        check_round_order(arguments.rounds)
        design, base = read_components(arguments.base)
        previous = functional(base, physical)
        base_count = len(previous)
        if base_count == 0:
            raise InputError(f"{arguments.base}: no functional cells")
        rows = []
        touched = {"added": set(), "removed": set(), "resized": set()}
        for path in arguments.rounds:
            round_design, components = read_components(path)
            if round_design != design:
                raise InputError(f"{path}: design {round_design}, but the base is {design}")
            current = functional(components, physical)
            added, removed, resized = compare(previous, current)
            rows.append((path, len(added), len(removed), len(resized), len(added | removed | resized)))
            touched["added"] |= added
            touched["removed"] |= removed
            touched["resized"] |= resized
            previous = current
    except InputError as error:
        print(f"FAIL (not run): {error}")
        sys.exit(2)

    # A cell added in one round and resized in a later one is counted once
    total = len(touched["added"] | touched["removed"] | touched["resized"])
    percent = 100.0 * total / base_count
    width = max(len(path) for path, *_ in rows + [("total",)])
    print(f"{design}: {base_count} functional cells in {arguments.base}")
    print(f"{'round':<{width}}  {'added':>7}  {'removed':>7}  {'resized':>7}  {'touched':>7}")
    for path, added, removed, resized, count in rows:
        print(f"{path:<{width}}  {added:>7}  {removed:>7}  {resized:>7}  {count:>7}")
    print(f"{'total':<{width}}  {len(touched['added']):>7}  {len(touched['removed']):>7}  "
          f"{len(touched['resized']):>7}  {total:>7}")
    verdict = "FAIL" if percent > arguments.cap else "pass"
    print(f"{verdict} cells touched: {total} of {base_count} ({percent:.2f}%), at most {arguments.cap:g}%")
    sys.exit(1 if verdict == "FAIL" else 0)


if __name__ == "__main__":
    main()
