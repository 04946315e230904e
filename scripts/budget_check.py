#!/usr/bin/env python3
# ============================================================================
# budget_check.py
# Partition port budgets alike in SDC, sign-off and specification
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))

# The kit's Liberty files count in ps, and so do the SDCs.
NS = 1000.0

SPEC_SECTION = "Partition ports"
DIRECTIONS   = ("input", "output")
BOUNDS       = ("min", "max")


class CheckError(Exception):
    pass


def relative(path):
    name = os.path.relpath(path, ROOT)
    return path if name.startswith("..") else name


# ----------------------------------------------------------------------------
# SDC
# ----------------------------------------------------------------------------

def commands_of(text):
    """Split Tcl text into commands of words, keeping braced and bracketed words whole."""
    commands = []
    words = []
    word = ""
    depth = 0
    line = 1
    start = 1
    position = 0
    while position < len(text):
        char = text[position]
        if depth == 0 and not words and not word and char == "#":
            end = text.find("\n", position)
            position = len(text) if end < 0 else end
            continue
        if char == "\\" and position + 1 < len(text) and text[position + 1] == "\n":
            position += 2
            line += 1
            if depth > 0:
                word += " "
            elif word:
                words.append(word)
                word = ""
            continue
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
            if depth < 0:
                raise CheckError(f"line {line}: unbalanced '{char}'")
        if depth == 0 and char in " \t":
            if word:
                words.append(word)
                word = ""
        elif depth == 0 and char in "\n;":
            if word:
                words.append(word)
                word = ""
            if words:
                commands.append((start, words))
                words = []
        else:
            if not words and not word:
                start = line
            word += char
        if char == "\n":
            line += 1
        position += 1
    if depth != 0:
        raise CheckError("unbalanced braces at the end of the file")
    if word:
        words.append(word)
    if words:
        commands.append((start, words))
    return commands


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{where}: '{text}' is not a number") from None


def delay_command(words, where, references):
    """The clock, bounds, value and target of one set_input_delay or set_output_delay."""
    clock = None
    bounds = []
    value = None
    target = None
    index = 1
    while index < len(words):
        word = words[index]
        if word.startswith("{*}$"):
            name = word[4:]
            if name not in references:
                raise CheckError(f"{where}: ${name} is not set from at_mean_arrival")
            clock = references[name]
        elif word == "-clock":
            index += 1
            clock = words[index]
        elif word in ("-max", "-min"):
            bounds.append(word[1:])
        elif word == "-add_delay":
            pass
        elif re.fullmatch(r"-?[0-9.]+", word) and value is None:
            value = number(word, where)
        elif word.startswith("$") or word.startswith("[get_ports"):
            if target is not None:
                raise CheckError(f"{where}: more than one target")
            target = word
        else:
            raise CheckError(f"{where}: '{word}' is not understood")
        index += 1
    if clock is None or value is None or target is None:
        raise CheckError(f"{where}: the clock, the value or the ports are missing")
    return clock, bounds or list(BOUNDS), value, target


def port_patterns(word, where):
    match = re.fullmatch(r"\[get_ports\s+(?:\{([^{}]*)\}|([^\s{}\[\]]+))\]", word, re.DOTALL)
    if not match:
        raise CheckError(f"{where}: '{word}' is not a plain get_ports")
    return (match.group(1) or match.group(2)).split()


def read_sdc(path, found=None):
    """Port delays of one mode's SDC by direction and group, and its clock periods."""
    if found is None:
        found = {"periods": {}, "delays": {}, "references": {}, "groups": {}}
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"{relative(path)} cannot be read: {error.strerror}") from None
    try:
        commands = commands_of(text)
    except CheckError as error:
        raise CheckError(f"{relative(path)}, {error}") from None

    for line, words in commands:
        where = f"{relative(path)} line {line}"
        command = words[0]
        if command == "source":
            included = words[1] if os.path.isabs(words[1]) else os.path.join(ROOT, words[1])
            if "$" in words[1]:
                raise CheckError(f"{where}: source of a variable path")
            if os.path.abspath(included).startswith(ROOT + os.sep):
                read_sdc(included, found)
        elif command == "set" and len(words) == 3:
            match = re.fullmatch(r"\[at_mean_arrival\s+(\S+)\]", words[2])
            if match:
                found["references"][words[1]] = match.group(1)
            elif words[2].startswith("[get_ports"):
                found["groups"][words[1]] = port_patterns(words[2], where)
        elif command == "create_clock":
            name = words[words.index("-name") + 1] if "-name" in words else None
            if "-period" not in words or name is None:
                raise CheckError(f"{where}: create_clock without -name or -period")
            found["periods"][name] = number(words[words.index("-period") + 1], where)
        elif command in ("set_input_delay", "set_output_delay"):
            clock, bounds, value, target = delay_command(words, where, found["references"])
            if target.startswith("$"):
                name = target[1:]
                if name not in found["groups"]:
                    raise CheckError(f"{where}: ${name} is not set from get_ports")
                patterns = found["groups"][name]
            else:
                name = target
                patterns = port_patterns(target, where)
            direction = command[4:-6]
            group = found["delays"].setdefault(direction, {}).setdefault(name, {"patterns": patterns})
            for bound in bounds:
                group[bound] = (value, clock, where)
        elif command in ("set_units", "set_cmd_units"):
            raise CheckError(f"{where}: {command} changes the unit")
        elif any(key in word for word in words[1:] for key in ("set_input_delay", "set_output_delay")):
            raise CheckError(f"{where}: port delays inside '{command}' are not read")
    return found


# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------

def read_config(path, seen=()):
    """Modes and port entries of a configuration and the files that it includes."""
    try:
        with open(path, "rb") as handle:
            config = tomllib.load(handle)
    except OSError as error:
        raise CheckError(f"{relative(path)} cannot be read: {error.strerror}") from None
    except tomllib.TOMLDecodeError as error:
        raise CheckError(f"{relative(path)} is no valid TOML: {error}") from None
    modes = list(config.get("mode", []))
    ports = list(config.get("timing", {}).get("port", []))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        included = os.path.join(ROOT, include)
        if included in seen:
            raise CheckError(f"{include} includes itself")
        more_modes, more_ports = read_config(included, seen + (included,))
        modes += more_modes
        ports += more_ports
    return modes, ports


def config_budgets(ports, mode, period):
    """Entries of one mode as (names, direction, bounds in ps), in their order."""
    budgets = []
    for entry in ports:
        keys = [key for key in entry if re.fullmatch(r"(input|output)_(ns|pct)", key)]
        if not keys or ("modes" in entry and mode not in entry["modes"]):
            continue
        names = entry.get("name", "*")
        names = [names] if isinstance(names, str) else list(names)
        for key in keys:
            direction, unit = key.split("_")
            values = entry[key]
            if len(values) != 2 or not all(isinstance(value, (int, float)) for value in values):
                raise CheckError(f"{key} of {names} in mode {mode} is not a pair of numbers")
            if unit == "pct":
                if period is None:
                    raise CheckError(f"{key} of {names} in mode {mode} needs the period of the delays' clock")
                scale = period / 100.0
            else:
                scale = NS
            budgets.append((names, direction, dict(zip(BOUNDS, (value * scale for value in values)))))
    return budgets


def matches(pattern, glob):
    """A port pattern of the SDC against a name glob, with or without its bus index."""
    bus = re.sub(r"\[[^\]]*\]$", "", pattern)
    return fnmatch.fnmatchcase(pattern, glob) or fnmatch.fnmatchcase(bus, glob)


def covers(globs, patterns, where):
    """True when the globs take in every pattern, False when they touch none of them."""
    full = [any(matches(pattern, glob) for glob in globs) for pattern in patterns]
    touched = [any(fnmatch.fnmatchcase(glob, pattern) or fnmatch.fnmatchcase(pattern, glob) for glob in globs)
               for pattern in patterns]
    if all(full):
        return True
    if not any(touched):
        return False
    raise CheckError(f"{where} takes in part of the ports {patterns}")


def config_for_group(budgets, direction, patterns, mode):
    """The binding entry of a group: the one named entry that takes it in, else the first '*'."""
    named = []
    anywhere = []
    for names, entry_direction, bounds in budgets:
        if entry_direction != direction:
            continue
        if names == ["*"]:
            anywhere.append((names, bounds))
        elif covers(names, patterns, f"the {mode} entry {names}"):
            named.append((names, bounds))
    if len(named) > 1:
        raise CheckError(f"the {mode} {direction} ports {patterns} are taken in by entries {[n for n, _ in named]}")
    chosen = named or anywhere
    return chosen[0] if chosen else None


# ----------------------------------------------------------------------------
# Specification
# ----------------------------------------------------------------------------

def headings(lines):
    """Line numbers and titles of every section heading."""
    found = []
    for index in range(len(lines) - 1):
        title = lines[index].strip()
        rule = lines[index + 1].rstrip()
        if title and rule and len(set(rule)) == 1 and rule[0] in "=-~^" and len(rule) >= len(title):
            found.append((index, title))
    return found


def simple_table(lines, start, end):
    """Rows of the first simple table between two lines, as lists of cells."""
    borders = [index for index in range(start, end) if re.fullmatch(r"=+( +=+)+", lines[index].rstrip())]
    if len(borders) < 3:
        raise CheckError("no table in the section")
    top, header_rule, bottom = borders[:3]
    spans = [match.span() for match in re.finditer(r"=+", lines[top])]

    def cells(line):
        return [line[left:right if column < len(spans) - 1 else None].strip()
                for column, (left, right) in enumerate(spans)]

    header = [" ".join(parts) for parts in zip(*[cells(lines[index]) for index in range(top + 1, header_rule)])]
    rows = []
    for index in range(header_rule + 1, bottom):
        if not lines[index].strip():
            continue
        row = cells(lines[index])
        if row[0]:
            rows.append(row)
        elif rows:
            rows[-1] = [" ".join(filter(None, pair)) for pair in zip(rows[-1], row)]
        else:
            raise CheckError(f"line {index + 1} continues no row")
    return header, rows


def spec_delay(text, where):
    match = re.fullmatch(r"([-+]?[0-9][0-9,]*(?:\.[0-9]+)?) (ps|ns)", text.replace("\u2212", "-"))
    if not match:
        raise CheckError(f"{where}: '{text}' is not a delay in ps or ns")
    value = float(match.group(1).replace(",", ""))
    return value * NS if match.group(2) == "ns" else value


def read_spec(path):
    """min and max by mode and direction, in ps, from the table of the partition ports section."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise CheckError(f"{relative(path)} cannot be read: {error.strerror}") from None
    sections = headings(lines)
    matches = [position for position, (index, title) in enumerate(sections)
               if re.fullmatch(r"(?:[0-9.]+ )?" + SPEC_SECTION, title)]
    if len(matches) != 1:
        raise CheckError(f"the specification has {len(matches)} sections '{SPEC_SECTION}', not 1")
    position = matches[0]
    index, title = sections[position]
    end = sections[position + 1][0] if position + 1 < len(sections) else len(lines)
    label = "specification Section " + title.split()[0] if title[0].isdigit() else "specification"
    try:
        header, rows = simple_table(lines, index + 2, end)
    except CheckError as error:
        raise CheckError(f"{label}: {error}") from None
    for column in ("Group", "Ports", "Maximum", "Minimum"):
        if column not in header:
            raise CheckError(f"{label}: the table has no column '{column}'")

    budgets = []
    for row in rows:
        cell = dict(zip(header, row))
        group = cell["Group"].lower()
        direction = "input" if "input" in group else "output" if "output" in group else None
        where = f"{label}, {cell['Group']}"
        mode = cell.get("Mode", "").strip("`") or "func"
        globs = re.findall(r"``([^`]+)``", cell.get("Ports", ""))
        if not globs:
            raise CheckError(f"{where}: no port name in ``literal`` form")
        bounds = {"max": spec_delay(cell["Maximum"], where), "min": spec_delay(cell["Minimum"], where)}
        budgets.append((cell["Group"], mode, direction, globs, bounds))
    return label, budgets


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def bounds_text(bounds):
    return "-" if bounds is None else f"{bounds['min']:.1f} / {bounds['max']:.1f}"


def check(config_path, spec_path):
    modes, ports = read_config(config_path)
    if not modes:
        raise CheckError(f"{relative(config_path)} lists no mode")
    spec_label, spec = read_spec(spec_path)
    unknown = {row[1] for row in spec} - {mode["name"] for mode in modes}
    if unknown:
        raise CheckError(f"the specification gives budgets of unknown modes {sorted(unknown)}")

    rows = []
    mismatches = []
    used_entries = set()
    used_spec = set()
    for mode in modes:
        name = mode["name"]
        sdc = {"periods": {}, "delays": {}, "references": {}, "groups": {}}
        for path in mode.get("sdc", []):
            read_sdc(os.path.join(ROOT, path), sdc)
        clocks = {group[bound][1] for groups in sdc["delays"].values() for group in groups.values()
                  for bound in BOUNDS if bound in group}
        if len(clocks) > 1:
            raise CheckError(f"the port delays of mode {name} count from more than one clock: {sorted(clocks)}")
        period = sdc["periods"].get(next(iter(clocks))) if clocks else None
        budgets = config_budgets(ports, name, period)

        for direction in DIRECTIONS:
            groups = sdc["delays"].get(direction, {})
            if not groups and any(entry[1] == direction for entry in budgets):
                mismatches.append(f"{name} {direction}: budgets in {relative(config_path)} but no SDC delay")
            for group, delays in groups.items():
                missing = [bound for bound in BOUNDS if bound not in delays]
                if missing:
                    raise CheckError(f"mode {name}: {direction} group {group} has no -{missing[0]} delay")
                patterns = delays["patterns"]
                sources = [("SDC", {bound: delays[bound][0] for bound in BOUNDS})]

                entry = config_for_group(budgets, direction, patterns, name)
                if entry is None:
                    mismatches.append(f"{name} {direction} {group}: no budget in {relative(config_path)}")
                    config_name = "-"
                else:
                    used_entries.add((name, direction, tuple(entry[0])))
                    config_name = " ".join(entry[0])
                    sources.append((relative(config_path), entry[1]))

                matched = [row for row in spec if row[1] == name and row[2] in (None, direction)
                           and any(matches(pattern, glob) for glob in row[3] for pattern in patterns)]
                if len(matched) > 1:
                    raise CheckError(f"{spec_label}: rows {[row[0] for row in matched]} both name {group}")
                if matched:
                    used_spec.add(matched[0][0] + " " + name)
                    sources.append((spec_label, matched[0][4]))

                rows.append((name, direction, group, sources[0][1], config_name, entry[1] if entry else None,
                             matched[0][0] if matched else "-", matched[0][4] if matched else None))
                for bound, label in (("min", "minimum"), ("max", "maximum")):
                    if len({round(bounds[bound], 3) for _, bounds in sources}) > 1:
                        listed = ", ".join(f"{source} {bounds[bound]:.1f} ps" for source, bounds in sources)
                        mismatches.append(f"{name} {direction} {group} {label} differs: {listed}")

        for names, direction, _ in budgets:
            if names != ["*"] and (name, direction, tuple(names)) not in used_entries:
                mismatches.append(f"{name} {direction} entry {names} of {relative(config_path)} takes in no SDC group")
    for group, mode, direction, _, _ in spec:
        if group + " " + mode not in used_spec:
            mismatches.append(f"{spec_label}, {group}: names no SDC group of mode {mode}")

    print(f"{'mode':<6} {'direction':<9} {'SDC group':<16} {'SDC (ps)':>15}   "
          f"{'sign-off entry':<16} {'(ps)':>15}   {'specification':<14} {'(ps)':>15}")
    for name, direction, group, sdc_bounds, config_name, config_bounds, spec_name, spec_bounds in rows:
        print(f"{name:<6} {direction:<9} {group:<16} {bounds_text(sdc_bounds):>15}   "
              f"{config_name:<16} {bounds_text(config_bounds):>15}   {spec_name:<14} {bounds_text(spec_bounds):>15}")
    print()
    for mismatch in mismatches:
        print(f"FAIL: {mismatch}")
    print(f"FIGURE budget_mismatches {len(mismatches)}")
    if mismatches:
        print(f"BUDGET CHECK FAIL ({len(mismatches)} mismatch{'es' if len(mismatches) > 1 else ''})")
        return 1
    print("BUDGET CHECK PASS")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Compare the partition port budgets of SDC, sign-off and specification.")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "dm_partition.toml"),
                        help="sign-off configuration whose modes and port entries are compared")
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "spec.rst"),
                        help="specification with the partition ports table")
    arguments = parser.parse_args()
    try:
        return check(os.path.abspath(arguments.config), os.path.abspath(arguments.spec))
    except CheckError as error:
        print(f"FAIL: {error}")
        print("BUDGET CHECK FAIL (did not run)")
        return 1


if __name__ == "__main__":
    sys.exit(main())
