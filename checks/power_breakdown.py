#!/usr/bin/env python3
# Power breakdown of the workload

import argparse
import gzip
import json
import math
import os
import re
import subprocess
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
HEADER = "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
CLASS_HEADER = "instance\tcell\tclass\tdomain\tgating\tclock_gate\tfeeds\tnets"
CLASSES = ("macro", "clock_buffer", "clock_logic", "clock_gate", "flop", "logic", "hold_buffer",
           "tie", "tap", "filler", "decap")

# Tolerances
# Figures are sums of the same rows, so they agree to rounding. The timer
# works in single precision, so a recomputed pin power agrees to about 1e-7.
FIGURE_TOLERANCE_MW = 1e-6
ROW_TOLERANCE = 1e-6
PIN_TOLERANCE = 1e-5

# Macro enables
# A clock pin does work on the edges where its enable is high. A line buffer
# reads when ce_in is high and we_in low, and its wrapper raises we_in only
# with ce_in, so its reads are ce_in's duty less we_in's.
MACRO_CLOCK_ENABLES = {
    "fakeram7_256x256": {"clk": "ce_in"},
    "fakeregfile_128x64": {"wclk": "wen_in", "rclk": "ren_in"},
}
MACRO_WRITES = {"fakeram7_256x256": "we_in", "fakeregfile_128x64": "wen_in"}
MACRO_READS = {"fakeram7_256x256": ("ce_in", "we_in"), "fakeregfile_128x64": ("ren_in", None)}


class Failure(Exception):
    pass


def fail(reason):
    raise Failure(reason)


def progress(text):
    print(f"power_breakdown: {text}", flush=True)


def read_text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as stream:
                return stream.read()
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror or error}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if not math.isfinite(value):
        fail(f"{where}: '{text}' is not a finite number")
    return value


# Sign-off outputs

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"{path} is not JSON ({error})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        fail(f"{path} has no figure {', '.join(missing)}")
    check = report.get("checks", {}).get("power", {})
    if check.get("status") != "pass":
        fail(f"{path}: the power check's status is {check.get('status')}, not pass")
    total = next((item.get("text", "") for item in check.get("items", []) if item.get("name") == "total"), "")
    run = re.search(r"on the run (.+), mode (\S+), corner (\S+)$", total)
    if not run:
        fail(f"{path}: the power check's total names no run, mode and corner")
    return figures, {"run": run[1], "mode": run[2], "corner": run[3]}


def read_instances(path):
    rows = {}
    try:
        stream = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    with stream:
        if stream.readline().rstrip("\n") != HEADER:
            fail(f"{path}: the header is not '{HEADER}'")
        for line_number, line in enumerate(stream, 2):
            if not line.endswith("\n"):
                fail(f"{path} line {line_number}: the line is cut short")
            fields = line[:-1].split("\t")
            if len(fields) != 6:
                fail(f"{path} line {line_number}: {len(fields)} fields, not 6")
            where = f"{path} line {line_number}"
            internal, switching, leakage, total = (number(field, where) for field in fields[2:])
            if abs(internal + switching + leakage - total) > ROW_TOLERANCE * abs(total) + 1e-18:
                fail(f"{where}: internal, switching and leakage do not add up to total_w")
            if fields[0] in rows:
                fail(f"{where}: instance {fields[0]} appears twice")
            rows[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not rows:
        fail(f"{path} has no instance")
    return rows


def read_clock_log(path):
    text = read_text(path)
    if not re.search(r"^SCRIPT FINISHED$", text, re.M):
        fail(f"{path} does not end with SCRIPT FINISHED")
    groups = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    periods = {source: number(period, path) * 1e12
               for source, period, _ in re.findall(r"^CLOCK (\S+) (\S+) (\d+)$", text, re.M)}
    if "clk_core" not in periods:
        fail(f"{path} gives no period for clk_core")
    return groups, periods


SETTING = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    lines = read_text(path).split("\n")
    activity = {}
    for line_number, line in enumerate(lines, 1):
        setting = SETTING.match(line)
        if setting:
            where = f"{path} line {line_number}"
            rate, duty = number(setting[2], where), number(setting[3], where)
            if rate < 0 or not 0 <= duty <= 1:
                fail(f"{where}: toggle rate {rate} or duty {duty} out of range")
            activity[re.sub(r"\\(.)", r"\1", setting[1])] = (rate, duty)
            continue
        if line.startswith("foreach {objects setter}") and "sta::set_power_pin_activity" in line:
            rest = [text for text in lines[line_number:] if text.strip()]
            if not rest or rest[-1] != "}" or len(rest) > 8:
                fail(f"{path} line {line_number}: the loop that applies the activity is not whole")
            break
        fail(f"{path} line {line_number}: cannot parse '{line[:60]}'")
    else:
        fail(f"{path} ends before the loop that applies the activity, so it is cut short")
    return activity


def power_libraries(path):
    setting = re.search(r"^set ::so::libs \[list (.*)\]$", read_text(path), re.M)
    if not setting:
        fail(f"{path} names no Liberty files")
    return re.findall(r'"([^"]+)"', setting[1])


# Liberty

LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"((?:[^"\\]|\\.)*)"|([^\s(){}:;,"\\]+)|([(){}:;,])', re.S)


class Group:
    __slots__ = ("kind", "args", "attributes", "groups")

    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def all(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_tokens(text, path):
    tokens = []
    position = 0
    while position < len(text):
        token = LIBERTY_TOKEN.match(text, position)
        if not token:
            fail(f"{path}: cannot read Liberty at line {text.count(chr(10), 0, position) + 1}")
        position = token.end()
        if token[1] is not None:
            tokens.append(("s", token[1]))
        elif token[2] is not None:
            tokens.append(("w", token[2]))
        elif token[3] is not None:
            tokens.append(("p", token[3]))
    return tokens


def read_liberty(path):
    tokens = liberty_tokens(read_text(path), path)
    root = Group("file", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        kind, text = tokens[index]
        if (kind, text) == ("p", "}"):
            if len(stack) == 1:
                fail(f"{path}: a group closes that never opened")
            stack.pop()
            index += 1
            continue
        if (kind, text) == ("p", ";"):
            index += 1
            continue
        if kind == "p" or index + 1 >= len(tokens):
            fail(f"{path}: unexpected '{text}' in Liberty")
        follow = tokens[index + 1]
        if follow == ("p", ":"):
            if index + 2 >= len(tokens) or tokens[index + 2][0] == "p":
                fail(f"{path}: attribute {text} has no value")
            stack[-1].attributes[text] = tokens[index + 2][1]
            index += 3
        elif follow == ("p", "("):
            args = []
            index += 2
            while index < len(tokens) and tokens[index] != ("p", ")"):
                if tokens[index] != ("p", ","):
                    args.append(tokens[index][1])
                index += 1
            if index >= len(tokens):
                fail(f"{path}: {text} ( never closes")
            index += 1
            if index < len(tokens) and tokens[index] == ("p", "{"):
                group = Group(text, args)
                stack[-1].groups.append(group)
                stack.append(group)
                index += 1
            else:
                stack[-1].attributes[text] = args
        else:
            fail(f"{path}: unexpected '{follow[1]}' after {text} in Liberty")
    if len(stack) != 1 or len(root.all("library")) != 1:
        fail(f"{path} does not hold exactly one whole library group")
    return root.all("library")[0]


def unit_scale(text, units, where):
    quantity = re.fullmatch(r"\s*([\d.]+)\s*([a-zA-Z]+)\s*", text)
    if not quantity or quantity[2] not in units:
        fail(f"{where}: unit '{text}' is not known")
    return float(quantity[1]) * units[quantity[2]]


class Library:
    def __init__(self, path):
        self.path = path
        library = read_liberty(path)
        load = library.attributes.get("capacitive_load_unit")
        if not isinstance(load, list) or len(load) != 2:
            fail(f"{path} has no capacitive_load_unit")
        farads = number(load[0], path) * {"ff": 1e-15, "pf": 1e-12}.get(load[1].lower(), math.nan)
        volts = unit_scale(library.attributes.get("voltage_unit", ""), {"V": 1.0, "mV": 1e-3}, path)
        self.energy = farads * volts * volts
        self.leakage = unit_scale(library.attributes.get("leakage_power_unit", ""),
                                  {"W": 1.0, "mW": 1e-3, "uW": 1e-6, "nW": 1e-9, "pW": 1e-12}, path)
        self.time_ps = unit_scale(library.attributes.get("time_unit", ""), {"ns": 1e3, "ps": 1.0}, path)
        if not all(math.isfinite(value) and value > 0 for value in (self.energy, self.leakage, self.time_ps)):
            fail(f"{path}: a unit is not known")
        self.types = {group.args[0]: group for group in library.all("type") if group.args}
        self.cells = {group.args[0]: group for group in library.all("cell") if group.args}

    def pins(self, cell):
        """(name, pin group, bus group or None) for every bit of the cell."""
        found = []
        for group in cell.groups:
            if group.kind == "pin":
                found.extend((name, group, None) for name in group.args)
            elif group.kind == "bus":
                bus_type = self.types.get(group.attributes.get("bus_type"))
                if bus_type is None:
                    fail(f"{self.path}: bus {group.args[0]} has no known bus_type")
                low, high = sorted(int(number(bus_type.attributes.get(key, ""), self.path))
                                   for key in ("bit_from", "bit_to"))
                found.extend((f"{group.args[0]}[{bit}]", group, group) for bit in range(low, high + 1))
        return found


def table_values(table, where):
    values = [number(value, where) for row in table.attributes.get("values", []) for value in row.split(",")
              if value.strip()]
    index = table.attributes.get("index_1")
    if not values:
        fail(f"{where}: a power table has no values")
    if index is None:
        if len(values) != 1:
            fail(f"{where}: a power table has {len(values)} values and no index_1")
        return [0.0], values
    index = [number(value, where) for value in index[0].split(",")]
    if "index_2" in table.attributes or len(index) != len(values):
        fail(f"{where}: only one-dimensional power tables are read")
    return index, values


def lookup(index, values, slew):
    if len(values) == 1:
        return values[0]
    for position in range(len(index) - 1):
        if slew <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (slew - low) / (high - low)


def pin_energies(pin, where):
    """(when, rise table, fall table) of each internal_power group of an input pin."""
    energies = []
    for power in pin.all("internal_power"):
        if "related_pin" in power.attributes:
            fail(f"{where}: an input pin's internal power has a related_pin")
        tables = []
        for kind in ("rise_power", "fall_power"):
            found = power.all(kind)
            tables.append(table_values(found[0], where) if found else ([0.0], [0.0]))
        energies.append((power.attributes.get("when"), tables[0], tables[1]))
    return energies


# Conditions
# The timer weighs each when condition by its duty from the pin duties, taking
# the pins as independent, and this does the same.

CONDITION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_condition(text):
    tokens = []
    for token in CONDITION_TOKEN.finditer(text):
        if token[1]:
            tokens.append(("pin", token[1]))
        elif token[2]:
            tokens.append(("constant", float(token[2])))
        elif token[3]:
            tokens.append(("operator", token[3]))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def expression():
        nonlocal position
        left = exclusive()
        while peek() in (("operator", "+"), ("operator", "|")):
            position += 1
            left = ("or", left, exclusive())
        return left

    def exclusive():
        nonlocal position
        left = product()
        while peek() == ("operator", "^"):
            position += 1
            left = ("xor", left, product())
        return left

    def product():
        nonlocal position
        left = factor()
        while peek() in (("operator", "*"), ("operator", "&")) or peek()[0] in ("pin", "constant") \
                or peek() in (("operator", "("), ("operator", "!")):
            if peek()[0] == "operator" and peek()[1] in "*&":
                position += 1
            left = ("and", left, factor())
        return left

    def factor():
        nonlocal position
        kind, value = peek()
        position += 1
        if (kind, value) == ("operator", "!"):
            node = ("not", factor())
        elif (kind, value) == ("operator", "("):
            node = expression()
            if peek() != ("operator", ")"):
                fail(f"condition '{text}' has an unbalanced parenthesis")
            position += 1
        elif kind in ("pin", "constant"):
            node = (kind, value)
        else:
            fail(f"condition '{text}' cannot be read")
        while peek() == ("operator", "'"):
            position += 1
            node = ("not", node)
        return node

    tree = expression()
    if position != len(tokens):
        fail(f"condition '{text}' cannot be read")
    return tree


def condition_duty(tree, duty_of):
    kind = tree[0]
    if kind == "pin":
        return duty_of(tree[1])
    if kind == "constant":
        return tree[1]
    if kind == "not":
        return 1.0 - condition_duty(tree[1], duty_of)
    left, right = condition_duty(tree[1], duty_of), condition_duty(tree[2], duty_of)
    if kind == "and":
        return left * right
    if kind == "or":
        return left + right - left * right
    return left + right - 2 * left * right


# Report layout

def table(lines, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[column]) if column == 0 else text.rjust(widths[column]))
        lines.append("  " + "  ".join(cells).rstrip())


def mw(watts):
    return f"{watts * 1e3:.4f}"


def count(value):
    return f"{value:,}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


# Class table from the database

def class_table(database, path):
    progress(f"classifying the instances of {database}")
    environment = dict(os.environ, ODB=str(database), TABLE=str(path))
    try:
        session = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1",
                                  str(REPOSITORY / "checks" / "power_breakdown.tcl")],
                                 env=environment, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not run: {error}")
    for line in session.stdout.splitlines():
        if line.startswith(("power_breakdown:", "  ")):
            print(line, flush=True)
    if session.returncode != 0 or "power_breakdown: wrote" not in session.stdout:
        reason = next((line for line in session.stdout.splitlines() if "FAIL" in line or "Error" in line),
                      f"openroad exited with {session.returncode}")
        fail(reason.replace("power_breakdown: FAIL, ", ""))
    classes = {}
    with open(path) as stream:
        if stream.readline().rstrip("\n") != CLASS_HEADER:
            fail(f"{path}: the header is not '{CLASS_HEADER}'")
        for line_number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8 or fields[2] not in CLASSES:
                fail(f"{path} line {line_number}: cannot parse")
            classes[fields[0]] = dict(zip(("cell", "class", "domain", "gating", "gate", "feeds", "nets"), fields[1:]))
    return classes


# One grade

class Grade:
    def __init__(self, folder, classes):
        self.folder = folder
        progress(f"reading {folder}")
        self.figures, self.run = read_report(folder)
        self.rows = read_instances(folder / "power" / "instances.tsv")
        progress(f"  instances.tsv: {len(self.rows):,} instances")
        self.groups, self.periods = read_clock_log(folder / "power" / "clocks.log")
        self.activity = read_activity(folder / "activity" / "activity.tcl")
        progress(f"  activity.tcl: {len(self.activity):,} pins and ports")
        self.libraries = power_libraries(folder / "power" / "power.tcl")
        self.name = self.run["mode"]
        self.period = self.periods["clk_core"]
        if extra := sorted(self.rows.keys() - classes.keys()):
            fail(f"{folder}: instances.tsv holds {len(extra)} instances that the database lacks (such as {extra[0]}), "
                 "so the power check read another layout")
        if missing := sorted(classes.keys() - self.rows.keys()):
            fail(f"{folder}: instances.tsv lacks {len(missing)} instances of the database (such as {missing[0]}), "
                 "so it is cut short or from another layout")
        for name, row in self.rows.items():
            if row[0] != classes[name]["cell"]:
                fail(f"{folder}: {name} is a {row[0]} in instances.tsv and a {classes[name]['cell']} in the database")

    def pin(self, instance, pin):
        found = self.activity.get(f"{instance}.{pin}")
        if found is None:
            fail(f"{self.folder}: the activity file has no entry for {instance}/{pin}")
        return found


def sums(rows):
    """[count, internal, switching, leakage, total] of rows."""
    total = [0, 0.0, 0.0, 0.0, 0.0]
    for row in rows:
        total[0] += 1
        for column in range(1, 5):
            total[column] += row[column]
    return total


def add(total, more):
    return [left + right for left, right in zip(total, more)]


def power_columns(total):
    return [count(total[0])] + [mw(value) for value in total[1:]]


POWER_HEADER = ["cells", "internal mW", "switching mW", "leakage mW", "total mW"]


# Sections

def figures_section(lines, grade, classes, allowance):
    lines.append("1. Totals and the report's figures")
    rows = grade.rows
    listed = sums(rows.values())
    macros = [name for name, entry in classes.items() if entry["class"] == "macro"]
    allowance_w = sum(allowance[classes[name]["cell"]] for name in macros) / 1e3
    group_of = dict(grade.groups)
    group_of.update({name: "macro" for name in macros})
    by_group = defaultdict(float)
    for name, row in rows.items():
        by_group[group_of.get(name, "combinational")] += row[4]
    by_group["macro"] += allowance_w
    recomputed = {
        "power_mw": listed[4] + allowance_w,
        "internal_power_mw": listed[1],
        "switching_power_mw": listed[2],
        "leakage_power_mw": listed[3],
        "clock_power_mw": by_group["clock"],
        "sequential_power_mw": by_group["sequential"],
        "combinational_power_mw": by_group["combinational"],
        "macro_power_mw": by_group["macro"],
    }
    sources = {
        "power_mw": "instances.tsv total_w + allowance",
        "internal_power_mw": "instances.tsv internal_w",
        "switching_power_mw": "instances.tsv switching_w",
        "leakage_power_mw": "instances.tsv leakage_w",
        "clock_power_mw": "total_w, clocks.log clock group",
        "sequential_power_mw": "total_w, clocks.log sequential group",
        "combinational_power_mw": "total_w, all other cells",
        "macro_power_mw": "total_w of the macros + allowance",
    }
    table_rows = []
    for name in FIGURES:
        difference = grade.figures[name] - recomputed[name] * 1e3
        if abs(difference) > FIGURE_TOLERANCE_MW:
            fail(f"{grade.folder}: {name} is {grade.figures[name]:.6f} mW in report.json and "
                 f"{recomputed[name] * 1e3:.6f} mW from instances.tsv, {difference:+.6f} mW apart")
        table_rows.append([name, f"{grade.figures[name]:.4f}", mw(recomputed[name]), f"{difference:+.1e}",
                           sources[name]])
    table(lines, ["figure", "report mW", "recomputed mW", "difference mW", "recomputed from"], table_rows)
    residual = grade.figures["power_mw"] - listed[4] * 1e3
    lines.append(f"  instances.tsv sums to {listed[4] * 1e3:.6f} mW over {listed[0]:,} instances, "
                 f"{residual:.6f} mW under power_mw.")
    parts = ", ".join(f"{sum(1 for name in macros if classes[name]['cell'] == cell)} x {milliwatts:g} mW {cell}"
                      for cell, milliwatts in sorted(allowance.items()))
    lines.append(f"  The specification's macro allowance ({parts}) is {allowance_w * 1e3:.6f} mW, "
                 f"which leaves {residual - allowance_w * 1e3:+.1e} mW.")
    lines.append("  instances.tsv holds Liberty power only. The power check adds the allowance to each macro's total,")
    lines.append("  so it is in power_mw and macro_power_mw but not in the internal, switching or leakage figures.")
    lines.append(f"  All figures agree within the {FIGURE_TOLERANCE_MW:g} mW tolerance.")
    lines.append("")

    lines.append("  Power by class")
    class_rows = []
    for name in CLASSES:
        members = [row for key, row in rows.items() if classes[key]["class"] == name]
        if members:
            total = sums(members)
            class_rows.append([name] + power_columns(total) + [share(total[4], recomputed["power_mw"])])
    class_rows.append(["macro allowance", count(len(macros)), "", "", "", mw(allowance_w),
                       share(allowance_w, recomputed["power_mw"])])
    class_rows.append(["total", count(listed[0]), mw(listed[1]), mw(listed[2]), mw(listed[3]),
                       mw(recomputed["power_mw"]), "100.0%"])
    table(lines, ["class"] + POWER_HEADER + ["of power_mw"], class_rows)
    lines.append("")
    return recomputed


def macro_section(lines, grade, classes, libraries, allowance):
    lines.append("2. Macros")
    macros = sorted(name for name, entry in classes.items() if entry["class"] == "macro")
    cells = sorted({classes[name]["cell"] for name in macros})
    lines.append("  Allowance: " + ", ".join(
        f"{allowance[cell]:g} mW each {cell} ({sum(1 for name in macros if classes[name]['cell'] == cell)})"
        for cell in cells) + f", {sum(allowance[classes[name]['cell']] for name in macros):.4f} mW in all.")
    lines.append("  Pin power is the energy of each input pin's internal_power groups, averaged over rise and fall,")
    lines.append("  weighted by the duty of its when condition and multiplied by the pin's toggle rate. Output pins")
    lines.append("  have no internal power, and the switching power of the nets that they drive is taken from")
    lines.append("  instances.tsv. Leakage is cell_leakage_power.")
    header = ["instance", "clock mW", "enable mW", "address mW", "data mW", "outputs mW", "leakage mW",
              "counted mW", "instances.tsv mW", "difference", "allowance mW", "with allowance mW"]
    rows = []
    totals = defaultdict(float)
    clock_pins = []
    models = set()
    for name in macros:
        cell_name = classes[name]["cell"]
        library, cell = libraries[cell_name]
        where = f"{library.path} cell {cell_name}"
        parts = defaultdict(float)
        duty_of = lambda pin: grade.pin(name, pin)[1]
        for pin_name, pin, bus in library.pins(cell):
            direction = pin.attributes.get("direction")
            if direction == "output":
                continue
            if direction != "input":
                fail(f"{where}: pin {pin_name} is {direction}, not input or output")
            if pin.attributes.get("clock") == "true":
                part = "clock"
            elif bus is None:
                part = "enable"
            elif "addr" in bus.args[0]:
                part = "address"
            else:
                part = "data"
            rate = grade.pin(name, pin_name)[0]
            pin_watts = 0.0
            for when, rise, fall in pin_energies(pin, f"{where} pin {pin_name}"):
                if len(set(rise[1])) > 1 or len(set(fall[1])) > 1:
                    fail(f"{where} pin {pin_name}: the energy depends on slew, which this report does not have")
                energy = (rise[1][0] + fall[1][0]) / 2 * library.energy
                weight = condition_duty(parse_condition(when), duty_of) if when else 1.0
                pin_watts += energy * weight * rate
            parts[part] += pin_watts
            if part == "clock":
                clock_pins.append((name, pin_name, rate, pin_watts, energy))
        row = grade.rows[name]
        leakage = float(cell.attributes.get("cell_leakage_power", "nan")) * library.leakage
        if not math.isfinite(leakage):
            fail(f"{where}: no cell_leakage_power")
        parts["outputs"] = row[2]
        parts["leakage"] = leakage

        # Find which pins the power check counted
        # The timer finds no internal power on the bits of a bus whose tables
        # stand at bus level, so the scalar pins alone may be what it counted.
        scalar = parts["clock"] + parts["enable"]
        bus = parts["address"] + parts["data"]
        tolerance = PIN_TOLERANCE * row[4]
        if abs(leakage - row[3]) > tolerance:
            fail(f"{name}: Liberty gives {leakage * 1e3:.6f} mW of leakage, instances.tsv {row[3] * 1e3:.6f} mW")
        if abs(scalar - row[1]) <= tolerance:
            model, counted = "scalar", scalar
        elif abs(scalar + bus - row[1]) <= tolerance:
            model, counted = "all", scalar + bus
        else:
            fail(f"{name}: the pins give {scalar * 1e3:.6f} mW of internal power on scalar pins and "
                 f"{bus * 1e3:.6f} mW on bus pins, and instances.tsv {row[1] * 1e3:.6f} mW matches neither")
        models.add(model)
        counted += row[2] + leakage
        extra = allowance[cell_name] / 1e3
        for key, value in parts.items():
            totals[key] += value
        totals["counted"] += counted
        totals["listed"] += row[4]
        totals["allowance"] += extra
        rows.append([name, mw(parts["clock"]), mw(parts["enable"]), mw(parts["address"]), mw(parts["data"]),
                     mw(parts["outputs"]), mw(leakage), mw(counted), mw(row[4]),
                     f"{(counted - row[4]) / row[4]:+.1e}", mw(extra), mw(row[4] + extra)])
    rows.append(["total", mw(totals["clock"]), mw(totals["enable"]), mw(totals["address"]), mw(totals["data"]),
                 mw(totals["outputs"]), mw(totals["leakage"]), mw(totals["counted"]), mw(totals["listed"]),
                 f"{(totals['counted'] - totals['listed']) / totals['listed']:+.1e}", mw(totals["allowance"]),
                 mw(totals["listed"] + totals["allowance"])])
    table(lines, header, rows)
    bus = totals["address"] + totals["data"]
    if models == {"scalar"}:
        lines.append("  instances.tsv matches the clock and enable pins alone, so the power check counts no internal")
        lines.append("  power on the address and data pins, whose tables stand on bus groups rather than on each bit.")
        lines.append(f"  Their {mw(bus)} mW is Liberty power that no figure of the report holds. Counted is clock,")
        lines.append("  enable, outputs and leakage.")
    elif models == {"all"}:
        lines.append("  The power check counts every input pin, bus pins included. Counted is all columns.")
    else:
        lines.append("  The power check counts the bus pins of some macros and not of others. Counted follows each.")
    lines.append(f"  Counted matches instances.tsv within {PIN_TOLERANCE:g} of each instance's power (difference,")
    lines.append("  relative). Every macro energy table is flat in slew, so no slew is needed and the figures are")
    lines.append("  exact.")
    lines.append("")
    lines.append("  Clock pins")
    table(lines, ["instance", "pin", "net", "toggles/s", "energy pJ", "mW"],
          [[name, pin, dict(item.split("=", 1) for item in classes[name]["nets"].split(",")).get(pin, "-"),
            f"{rate:.4e}", f"{energy * 1e12:.3f}", mw(watts)]
           for name, pin, rate, watts, energy in clock_pins])
    lines.append("")
    return clock_pins


def clock_section(lines, grade, classes, estimate, macro_clock_pins, recomputed):
    lines.append("3. Clock network")
    rows = grade.rows
    lines.append("  Clock cells are found by tracing clk_core, clk_px, clk_link and clk_ring from their ports")
    lines.append("  through buffers, inverters and clock gates to flop and macro clock pins. The switching power of")
    lines.append("  every clock net, the load of the flop and macro clock pins included, is in the switching_w of")
    lines.append("  the cell that drives it (root buffer, tree buffer or clock gate), so it is counted here and not")
    lines.append("  with the sinks.")
    lines.append("")
    lines.append("  Clock buffers and inverters by domain and name")
    groups = defaultdict(list)
    for name, entry in classes.items():
        if entry["class"] in ("clock_buffer", "clock_logic"):
            pattern = re.sub(r"\d+", "N", name)
            kind = "" if entry["class"] == "clock_buffer" else " (logic)"
            groups[(entry["domain"], pattern + kind)].append(rows[name])
    buffer_rows = []
    buffers = sums([])
    for key in sorted(groups, key=lambda key: (key[0], -sums(groups[key])[4])):
        total = sums(groups[key])
        buffers = add(buffers, total)
        buffer_rows.append([key[0], key[1]] + power_columns(total))
    buffer_rows.append(["all", ""] + power_columns(buffers))
    table(lines, ["domain", "name"] + POWER_HEADER, buffer_rows)
    lines.append("")

    lines.append("  Clock gates by domain")
    gate_rows = []
    gates = sums([])
    for domain in sorted({entry["domain"] for entry in classes.values() if entry["class"] == "clock_gate"}):
        total = sums(rows[name] for name, entry in classes.items()
                     if entry["class"] == "clock_gate" and entry["domain"] == domain)
        gates = add(gates, total)
        gate_rows.append([domain] + power_columns(total))
    gate_rows.append(["all"] + power_columns(gates))
    table(lines, ["domain"] + POWER_HEADER, gate_rows)
    lines.append("")

    lines.append("  Flops by domain, gated or free, with the estimated power of their clock pins")
    low_slew, high_slew = estimate["slews"]
    lines.append("  The CLK pin estimate evaluates each flop's CLK internal_power groups (both supply pins, as the")
    lines.append(f"  timer sums them) at every clock slew from {low_slew:g} ps, where the tables start, to "
                 f"{high_slew:.1f} ps,")
    lines.append("  the sign-off's worst clock slew or the one given, with each when condition weighted by the flop's pin duties,")
    lines.append("  times the toggle rate of its CLK pin. It is a range, since no slew per pin is at hand, and its")
    lines.append("  upper end can pass a nearly idle flop's own figure, which the timer took at the flop's real TT")
    lines.append("  slew. The rest of a flop's internal power comes with its data and output transitions.")
    flop_rows = []
    flops = sums([])
    clock_low = clock_high = 0.0
    for key in sorted(estimate["groups"]):
        members = estimate["groups"][key]
        total = sums(rows[name] for name in members)
        low = sum(estimate["low"][name] for name in members)
        high = sum(estimate["high"][name] for name in members)
        flops = add(flops, total)
        clock_low += low
        clock_high += high
        flop_rows.append([key[0], key[1]] + power_columns(total)
                         + [f"{mw(low)} to {mw(high)}", f"{share(low, total[1])} to {share(high, total[1])}"])
    flop_rows.append(["all", ""] + power_columns(flops)
                     + [f"{mw(clock_low)} to {mw(clock_high)}",
                        f"{share(clock_low, flops[1])} to {share(clock_high, flops[1])}"])
    table(lines, ["domain", "gating"] + POWER_HEADER + ["CLK pins mW", "of internal"], flop_rows)
    lines.append("")

    clock_set = {name for name, entry in classes.items()
                 if entry["class"] in ("clock_buffer", "clock_logic", "clock_gate")}
    check_set = {name for name, group in grade.groups.items() if group == "clock" and classes[name]["class"] != "macro"}
    macro_clock = sum(watts for _, _, _, watts, _ in macro_clock_pins)
    lines.append("  Clock network in all")
    summary = [
        ["clock buffers and inverters", mw(buffers[4])],
        ["clock gates", mw(gates[4])],
        ["macro clock pins (internal)", mw(macro_clock)],
        ["flop CLK pins (internal, estimate)", f"{mw(clock_low)} to {mw(clock_high)}"],
        ["total", f"{mw(buffers[4] + gates[4] + macro_clock + clock_low)} to "
                  f"{mw(buffers[4] + gates[4] + macro_clock + clock_high)}"],
    ]
    table(lines, ["part", "mW"], summary)
    if clock_set == check_set:
        lines.append(f"  The clock buffers and gates are the same {len(clock_set):,} instances as the power check's")
        lines.append(f"  clock group, so their {mw(buffers[4] + gates[4])} mW is its clock_power_mw "
                     f"({recomputed['clock_power_mw'] * 1e3:.4f} mW).")
    else:
        only_mine, only_check = sorted(clock_set - check_set), sorted(check_set - clock_set)
        lines.append(f"  The traced clock cells and the power check's clock group differ: {len(only_mine)} only traced"
                     f" ({', '.join(only_mine[:3]) or '-'}), {len(only_check)} only in the check's group"
                     f" ({', '.join(only_check[:3]) or '-'}).")
    lines.append("")


def unit_section(lines, grade, classes):
    lines.append("4. Flops and logic by unit")
    lines.append("  Units are the first level of the instance name. Flat names, from synthesis (_N_) and from")
    lines.append("  the repair tools, have no unit and are grouped by name pattern (digits as N).")
    groups = defaultdict(lambda: {"flop": [], "logic": []})
    for name, entry in classes.items():
        if entry["class"] in ("flop", "logic"):
            key = name.split(".", 1)[0] if "." in name else re.sub(r"\d+", "N", name)
            groups[key][entry["class"]].append(grade.rows[name])
    rows = []
    totals = {"flop": sums([]), "logic": sums([])}
    for key in sorted(groups, key=lambda key: -(sums(groups[key]["flop"])[4] + sums(groups[key]["logic"])[4])):
        flop, logic = sums(groups[key]["flop"]), sums(groups[key]["logic"])
        totals = {"flop": add(totals["flop"], flop), "logic": add(totals["logic"], logic)}
        rows.append([key, count(flop[0]), mw(flop[4]), count(logic[0]), mw(logic[4]), mw(flop[4] + logic[4])])
    rows.append(["all", count(totals["flop"][0]), mw(totals["flop"][4]), count(totals["logic"][0]),
                 mw(totals["logic"][4]), mw(totals["flop"][4] + totals["logic"][4])])
    table(lines, ["unit or name", "flops", "flops mW", "logic", "logic mW", "total mW"], rows)
    lines.append("")
    lines.append("  Logic and hold buffers by the unit that they feed")
    lines.append("  Each cell is traced forward through logic and hold buffers to the flops, macros, clock gate")
    lines.append("  enables and output ports in its fan-out, and takes their unit (top for the top level's own")
    lines.append("  flat-named flops), or several where they differ.")
    feeds = defaultdict(lambda: {"logic": [], "hold_buffer": []})
    for name, entry in classes.items():
        if entry["class"] in ("logic", "hold_buffer"):
            feeds[entry["feeds"] if entry["feeds"] != "-" else "nothing"][entry["class"]].append(grade.rows[name])
    rows = []
    logic_all = hold_all = sums([])
    for key in sorted(feeds, key=lambda key: -(sums(feeds[key]["logic"])[4] + sums(feeds[key]["hold_buffer"])[4])):
        logic, hold = sums(feeds[key]["logic"]), sums(feeds[key]["hold_buffer"])
        logic_all = add(logic_all, logic)
        hold_all = add(hold_all, hold)
        rows.append([key, count(logic[0]), mw(logic[4]), count(hold[0]), mw(hold[4])])
    rows.append(["all", count(logic_all[0]), mw(logic_all[4]), count(hold_all[0]), mw(hold_all[4])])
    table(lines, ["unit fed", "logic", "logic mW", "hold buffers", "hold mW"], rows)
    lines.append("")


def hold_section(lines, grade, classes):
    lines.append("5. Hold buffers")
    lines.append("  Hold buffers are the cells that hold repair names hold*, and every other cell of an HB* family.")
    groups = defaultdict(list)
    for name, entry in classes.items():
        if entry["class"] == "hold_buffer":
            origin = "hold repair (hold*)" if name.startswith("hold") else re.sub(r"\d+", "N", name) + " (HB* cell)"
            groups[(origin, entry["cell"])].append(grade.rows[name])
    rows = []
    everything = sums([])
    for key in sorted(groups, key=lambda key: (key[0], -len(groups[key]))):
        total = sums(groups[key])
        everything = add(everything, total)
        rows.append([key[0], key[1]] + power_columns(total))
    rows.append(["all", ""] + power_columns(everything))
    table(lines, ["named", "cell"] + POWER_HEADER, rows)
    lines.append("")


def leakage_section(lines, grade, classes):
    lines.append("6. Leakage by threshold voltage")
    groups = defaultdict(lambda: [[], []])
    for name, entry in classes.items():
        flavour = re.search(r"_ASAP7_75t_(L|R|SL)$", entry["cell"])
        if entry["class"] == "macro":
            key = "macro"
        elif flavour:
            key = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[flavour[1]]
        else:
            fail(f"{name} is a {entry['cell']}, of no known threshold voltage")
        physical = entry["class"] in ("tie", "tap", "filler", "decap")
        groups[key][physical].append(grade.rows[name])
    whole = sum(row[3] for row in grade.rows.values())
    rows = []
    for key in ("LVT", "RVT", "SLVT", "macro"):
        cells, physical = sums(groups[key][0]), sums(groups[key][1])
        rows.append([key, count(cells[0]), mw(cells[3]), count(physical[0]), mw(physical[3]),
                     mw(cells[3] + physical[3]), share(cells[3] + physical[3], whole)])
    rows.append(["all", "", "", "", "", mw(whole), "100.0%"])
    table(lines, ["flavour", "cells", "leakage mW", "tie/tap/filler/decap", "leakage mW", "total mW", "share"], rows)
    lines.append("")


def activity_section(lines, grade, classes, macro_clock_pins):
    lines.append("7. Activity")
    lines.append("  Shares of clk_core cycles are the duty of each enable over the whole workload run, set-up")
    lines.append("  included. The enables come from flops, so each holds for whole cycles. A line buffer reads on")
    lines.append("  a cycle with ce_in high and we_in low, taken as ce_in's duty less we_in's, because its wrapper")
    lines.append("  raises we_in only with ce_in.")
    rows = []
    edge_rate = 2e12 / grade.period
    for name, pin, rate, watts, _ in macro_clock_pins:
        cell = classes[name]["cell"]
        if pin not in MACRO_CLOCK_ENABLES.get(cell, {}):
            fail(f"{name}: no enable is known for clock pin {pin} of {cell}")
        enable = MACRO_CLOCK_ENABLES[cell][pin]
        write = grade.pin(name, MACRO_WRITES[cell])[1]
        access, less = MACRO_READS[cell]
        read = grade.pin(name, access)[1] - (grade.pin(name, less)[1] if less else 0.0)
        used = grade.pin(name, enable)[1]
        edges = rate / edge_rate
        idle = max(0.0, watts * (1 - used / edges)) if edges else 0.0
        gating = dict(item.split(":") for item in classes[name]["gating"].split(","))[pin]
        rows.append([name, pin, gating, enable, f"{100 * used:.2f}%", f"{100 * write:.2f}%", f"{100 * read:.2f}%",
                     f"{edges:.4f}", mw(watts), mw(idle)])
    table(lines, ["macro", "clock", "gating", "enable", "enable duty", "writes", "reads", "edges/cycle",
                  "clock pin mW", "on idle edges mW"], rows)
    lines.append("  edges/cycle is the clock pin's toggle rate over clk_core's. Idle edges are those on which the")
    lines.append("  pin's enable is low: their share of the pin power is what a gate opened only on enabled cycles")
    lines.append("  would save at the pin, before the gate's own power.")
    lines.append("")

    lines.append("  Flops behind a clock gate and free flops")
    rows = []
    for domain in sorted({entry["domain"] for entry in classes.values() if entry["class"] == "flop"}):
        members = [name for name, entry in classes.items() if entry["class"] == "flop" and entry["domain"] == domain]
        period = grade.periods.get(domain)
        for gating in ("gated", "free"):
            chosen = [name for name in members if classes[name]["gating"] == gating]
            if not chosen:
                continue
            total = sums(grade.rows[name] for name in chosen)
            edges = "-"
            if period:
                edges = f"{sum(grade.pin(name, 'CLK')[0] for name in chosen) / len(chosen) * period / 2e12:.3f}"
            rows.append([domain, gating, count(len(chosen)), share(len(chosen), len(members)), mw(total[4]), edges])
    table(lines, ["domain", "gating", "flops", "of domain", "flop mW", "mean edges/cycle"], rows)
    lines.append("  mean edges/cycle is the mean toggle rate of the flops' CLK pins over their domain clock's.")
    lines.append("")


def gate_base(name):
    """The clock gate that the tree stage cloned into name_1, name_2 and so on."""
    return re.sub(r"_\d+$", "", name)


def gated_sinks(classes):
    """{clock gate instance: [flops and macro clock pins below it]}"""
    gated = defaultdict(list)
    for name, entry in classes.items():
        if entry["class"] == "flop" and entry["gate"] != "-":
            gated[entry["gate"]].append(name)
        if entry["class"] == "macro" and entry["gate"] != "-":
            for item in entry["gate"].split(","):
                pin, gate = item.split(":", 1)
                gated[gate].append(f"{name}/{pin}")
    return gated


def gate_table(lines, grades, classes):
    lines.append("Clock gate enables, both grades")
    lines.append("  One row for each clock gate of the netlist, with the clones that the tree stage made of it")
    lines.append("  (name_1, name_2 and so on). Flops are those whose clock pin is fed by one of its cells through")
    lines.append("  clock buffers and inverters. Duty is the share of the workload run for which the ENA pins are")
    lines.append("  high, and power is the gate cells' and their flops' total.")
    gates = defaultdict(list)
    for name, entry in classes.items():
        if entry["class"] == "clock_gate":
            gates[gate_base(name)].append(name)
    gated = gated_sinks(classes)
    rows = []
    for base, members in gates.items():
        sinks = [sink for gate in members for sink in gated[gate]]
        flops = [sink for sink in sinks if "/" not in sink]
        nets = {classes[gate]["nets"] for gate in members}
        row = [base, "+".join(sorted({classes[gate]["domain"] for gate in members})), count(len(members)),
               str(len(nets)), count(len(flops)), str(len(sinks) - len(flops))]
        for grade in grades:
            duties = [grade.pin(gate, "ENA")[1] for gate in members]
            duty = f"{100 * min(duties):.2f}%"
            if max(duties) - min(duties) > 1e-9:
                duty += f" to {100 * max(duties):.2f}%"
            row += [duty, mw(sum(grade.rows[name][4] for name in members + flops))]
        rows.append(row)
    rows.sort(key=lambda row: (-int(row[4].replace(",", "")), row[0]))
    header = ["clock gate", "domain", "cells", "enable nets", "flops", "macro pins"]
    for grade in grades:
        header += [f"duty {grade.name}", f"mW {grade.name}"]
    table(lines, header, rows)
    lines.append("")


def gate_summary(lines, grade, classes):
    lines.append("  Clock gates by enable duty (each gate with its clones, the full table at the end)")
    gated = gated_sinks(classes)
    gates = defaultdict(list)
    for name, entry in classes.items():
        if entry["class"] == "clock_gate":
            gates[gate_base(name)].append(name)
    bands = [(0.0, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 1.0)]
    found = defaultdict(lambda: [0, 0, 0, 0.0])
    weighted = flops_all = 0
    for base, members in gates.items():
        duty = max(grade.pin(gate, "ENA")[1] for gate in members)
        band = next(band for band in bands if duty < band[1] or band == bands[-1])
        flops = sum(1 for gate in members for sink in gated[gate] if "/" not in sink)
        entry = found[band]
        entry[0] += 1
        entry[1] += len(members)
        entry[2] += flops
        entry[3] += sum(grade.rows[gate][4] for gate in members)
        weighted += flops * duty
        flops_all += flops
    rows = [[f"{100 * low:.0f}% to {100 * high:.0f}%", count(found[(low, high)][0]), count(found[(low, high)][1]),
             count(found[(low, high)][2]), mw(found[(low, high)][3])] for low, high in bands]
    table(lines, ["enable duty", "gates", "cells", "flops", "cells mW"], rows)
    if flops_all:
        lines.append(f"  Weighted by gated flops, the mean enable duty is {100 * weighted / flops_all:.2f}%.")
    lines.append("")


# Flop clock pins

def clock_pin(library, cell_name, cell):
    clocks = [(pin_name, pin) for pin_name, pin, _ in library.pins(cell) if pin.attributes.get("clock") == "true"]
    if len(clocks) != 1:
        fail(f"{library.path}: {cell_name} has {len(clocks)} clock pins, not one")
    return clocks[0]


def first_clock_index(classes, flop_cells):
    """The smallest slew, in ps, at which the flops' clock pin energy tables start."""
    firsts = []
    for cell_name in {entry["cell"] for entry in classes.values() if entry["class"] == "flop"}:
        if cell_name not in flop_cells:
            fail(f"no Liberty file of the power check holds the flop cell {cell_name}")
        library, cell = flop_cells[cell_name]
        pin_name, pin = clock_pin(library, cell_name, cell)
        for when, rise, fall in pin_energies(pin, f"{library.path} {cell_name} pin {pin_name}"):
            firsts += [index[0] * library.time_ps for index, values in (rise, fall) if len(values) > 1]
    if not firsts:
        fail("the flops' clock pin energy tables have no slew index")
    return min(firsts)


def flop_estimate(grade, classes, libraries_by_cell, slews):
    low_ps, high_ps = slews
    compiled = {}
    low_of, high_of = {}, {}
    groups = defaultdict(list)
    prepared = {}
    for name, entry in classes.items():
        if entry["class"] != "flop":
            continue
        groups[(entry["domain"], entry["gating"])].append(name)
        cell_name = entry["cell"]
        if cell_name not in prepared:
            if cell_name not in libraries_by_cell:
                fail(f"no Liberty file of the power check holds the flop cell {cell_name}")
            library, cell = libraries_by_cell[cell_name]
            pin_name, pin = clock_pin(library, cell_name, cell)
            energies = pin_energies(pin, f"{library.path} {cell_name} pin {pin_name}")
            points = [low_ps, high_ps] + [index * library.time_ps for when, rise, fall in energies
                                          for index in rise[0] + fall[0] if low_ps < index * library.time_ps < high_ps]
            terms = []
            for when, rise, fall in energies:
                tree = compiled.setdefault(when, parse_condition(when)) if when else None
                values = [(lookup(*rise, point / library.time_ps) + lookup(*fall, point / library.time_ps)) / 2
                          * library.energy for point in points]
                terms.append((tree, values))
            prepared[cell_name] = (pin_name, terms, len(points))
        pin_name, terms, point_count = prepared[cell_name]
        rate = grade.pin(name, pin_name)[0]
        duty_of = lambda pin: grade.pin(name, pin)[1]
        totals = [0.0] * point_count
        for tree, values in terms:
            weight = condition_duty(tree, duty_of) if tree else 1.0
            for point in range(point_count):
                totals[point] += values[point] * weight * rate
        low_of[name], high_of[name] = min(totals), max(totals)
    internal = sum(grade.rows[name][1] for name in low_of)
    if sum(low_of.values()) > internal:
        fail(f"{grade.folder}: the flops' estimated CLK pin power exceeds their internal power, so Liberty was misread")
    return {"groups": groups, "low": low_of, "high": high_of, "slews": slews}


# Main

def main():
    parser = argparse.ArgumentParser(description="Power breakdown of the workload from the sign-off's power check.")
    parser.add_argument("folders", nargs="+", type=Path, help="power check folders (power/, activity/, report.json)")
    parser.add_argument("database", type=Path, help="layout database (.odb)")
    parser.add_argument("output", type=Path, help="report file")
    parser.add_argument("--limits", type=Path, default=REPOSITORY / "signoff" / "vdcm_decoder.limits.toml")
    parser.add_argument("--table", type=Path, help="class table (default: beside the report)")
    parser.add_argument("--clock-slew-ps", type=float,
                        help="upper clock slew of the flop clock pin estimate, where no report.json gives clock_slew_ps")
    arguments = parser.parse_args()
    output = arguments.output
    table_path = arguments.table or output.with_name(output.stem + "_classes.tsv")
    for stale in (output, table_path):
        if stale.exists():
            stale.unlink()

    # Read the allowance
    try:
        limits = tomllib.loads(read_text(arguments.limits))
    except tomllib.TOMLDecodeError as error:
        fail(f"{arguments.limits} is not TOML ({error})")
    allowance = limits.get("power", {}).get("macro_mw")
    if not isinstance(allowance, dict) or not allowance:
        fail(f"{arguments.limits} has no [power] macro_mw")

    # Classify and read each grade
    for path in [arguments.database] + arguments.folders:
        if not path.exists():
            fail(f"{path} does not exist")
    classes = class_table(arguments.database, table_path)
    grades = [Grade(folder, classes) for folder in arguments.folders]
    names = [grade.name for grade in grades]
    if len(set(names)) != len(names):
        fail(f"two folders hold the same mode ({', '.join(names)})")
    macro_cells = {entry["cell"] for entry in classes.values() if entry["class"] == "macro"}
    if missing := sorted(macro_cells - allowance.keys()):
        fail(f"{arguments.limits} gives no allowance for {', '.join(missing)}")

    # Read Liberty
    # Macros use the power check's own copies in power/, and flops the kit's sequential files that it read.
    macro_libraries = {}
    flop_libraries = {}
    for grade in grades:
        for path in sorted((grade.folder / "power").glob("macro*.lib")):
            library = Library(path)
            for cell_name, cell in library.cells.items():
                macro_libraries.setdefault(grade.name, {})[cell_name] = (library, cell)
        for path in grade.libraries:
            if "_SEQ_" in Path(path).name and path not in flop_libraries:
                progress(f"reading {path}")
                flop_libraries[path] = Library(path)
        if missing := sorted(macro_cells - macro_libraries.get(grade.name, {}).keys()):
            fail(f"{grade.folder / 'power'} holds no macro Liberty for {', '.join(missing)}")
    flop_cells = {}
    for path, library in flop_libraries.items():
        for cell_name, cell in library.cells.items():
            flop_cells.setdefault(cell_name, (library, cell))
    clock_slews = [grade.figures.get("clock_slew_ps") for grade in grades
                   if isinstance(grade.figures.get("clock_slew_ps"), (int, float))]
    if not clock_slews and arguments.clock_slew_ps is not None:
        progress(f"no report.json gives clock_slew_ps, so the flop clock pin estimate stops at {arguments.clock_slew_ps:g} ps")
        clock_slews = [arguments.clock_slew_ps]
    if not clock_slews:
        fail("no report.json gives clock_slew_ps, which bounds the flop clock pin estimate")
    slews = (first_clock_index(classes, flop_cells), max(clock_slews))

    # Write the report
    lines = [f"Power breakdown of {arguments.database}", ""]
    lines.append(f"  Class table: {table_path}")
    lines.append(f"  Tolerances: {FIGURE_TOLERANCE_MW:g} mW on each report figure, {ROW_TOLERANCE:g} of total_w on each")
    lines.append(f"  row of instances.tsv, {PIN_TOLERANCE:g} of an instance's power on its macro pin sum.")
    lines.append(f"  Instances: {len(classes):,}, of which "
                 + ", ".join(f"{sum(1 for entry in classes.values() if entry['class'] == name):,} {name}"
                             for name in CLASSES if any(entry["class"] == name for entry in classes.values())))
    lines.append("")
    for grade in grades:
        progress(f"{grade.name}: breaking down")
        lines.append("=" * 100)
        lines.append(f"{grade.name}: clk_core {grade.period:,.0f} ps, corner {grade.run['corner']}, "
                     f"workload {grade.run['run']}")
        lines.append(f"  from {grade.folder}")
        lines.append("=" * 100)
        lines.append("")
        recomputed = figures_section(lines, grade, classes, allowance)
        clock_pins = macro_section(lines, grade, classes, macro_libraries[grade.name], allowance)
        estimate = flop_estimate(grade, classes, flop_cells, slews)
        clock_section(lines, grade, classes, estimate, clock_pins, recomputed)
        unit_section(lines, grade, classes)
        hold_section(lines, grade, classes)
        leakage_section(lines, grade, classes)
        activity_section(lines, grade, classes, clock_pins)
        gate_summary(lines, grade, classes)
    lines.append("=" * 100)
    gate_table(lines, grades, classes)
    text = "\n".join(lines) + "\n"
    print(text, end="")
    output.write_text(text)
    progress(f"wrote {output}")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        print(f"power_breakdown: FAIL, {failure}", file=sys.stderr)
        sys.exit(1)
    except Exception as error:
        print(f"power_breakdown: FAIL, {type(error).__name__}: {error}", file=sys.stderr)
        sys.exit(1)
