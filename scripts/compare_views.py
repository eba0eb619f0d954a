#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# compare_views.py : differences between two sets of hand-off views
# ----------------------------------------------------------------------------

import argparse
import bisect
import difflib
import hashlib
import os
import re
import sys
from collections import Counter, defaultdict

CORNERS = ["slow", "fast"]
MODES = ["func", "shift", "view"]
HASHED = ["spef", "gds", "skew_schedule.rst"]
LABELS = {"netlist": "netlist file", "spef": "parasitics", "gds": "layout", "skew_schedule.rst": "skew schedule"}

PIN_LINES = 50
ARC_LINES = 30
HEADER_LINES = 20
CELL_LINES = 20
CHUNK = 8 << 20

TABLES = {"cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint"}
LIBERTY_CHILDREN = {
    "library": {"lu_table_template", "cell", "type"},
    "cell": {"pg_pin", "pin", "bus"},
    "bus": {"pin"},
    "pin": {"timing"},
    "timing": TABLES,
}
TIMING_ATTRIBUTES = {"related_pin", "timing_type", "timing_sense", "sdf_cond"}
EARLY_NOTE = "Early times stand in the groups with an sdf_cond"

LEF_HEADER = {"VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE", "MANUFACTURINGGRID"}
LEF_MACRO = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE", "EEQ", "SOURCE", "PROPERTY",
             "FIXEDMASK"}
LEF_PIN = {"DIRECTION", "USE", "SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY",
           "GROUNDSENSITIVITY", "PROPERTY"}

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"[^"]*"|\\[ \t]*\r?\n|[{}():;,]|[^\s{}():;,"\\]+|\S', re.S)
VERILOG_COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
VERILOG_MODULE = re.compile(r"(?<![\w$\\.])module\s+(\\\S+|[A-Za-z_][\w$]*)(.*?)(?<![\w$\\.])endmodule\b", re.S)
VERILOG_NAME = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*)$")
VERILOG_HEAD = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)")
VERILOG_INSTANCE = re.compile(
    r"(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[[^\]]*\]\s*)?\(", re.S)
VERILOG_RANGE = re.compile(r"\[[^\]]*\]")
BUILD_PARAGRAPH = re.compile(r"^#\s*(Written|Generated) by\b")


class ViewError(Exception):
    pass


# ==========================================================================
# Helpers
# ==========================================================================

def is_number(text):
    try:
        float(text)
    except ValueError:
        return False
    return True


def same_value(old, new):
    old_parts = [part.strip() for part in old.split(",")]
    new_parts = [part.strip() for part in new.split(",")]
    if len(old_parts) != len(new_parts):
        return False
    for old_part, new_part in zip(old_parts, new_parts):
        if is_number(old_part) and is_number(new_part):
            if float(old_part) != float(new_part):
                return False
        elif old_part != new_part:
            return False
    return True


def change_of(old, new):
    if not (is_number(old) and is_number(new)):
        return ""
    places = max(len(value.partition(".")[2]) for value in (old, new))
    return f"{float(new) - float(old):+.{places}f}"


def table(header, rows, indent="   ", text_columns=()):
    cells = [list(header)] + [[str(cell) for cell in row] for row in rows]
    count = len(header)
    widths = [max(len(row[column]) for row in cells) for column in range(count)]
    right = []
    for column in range(count):
        values = [row[column] for row in cells[1:] if row[column] not in ("", "-")]
        numeric = bool(values) and all(is_number(value.rstrip("*")) for value in values)
        right.append(numeric and column not in text_columns)
    lines = []
    for number, row in enumerate(cells):
        parts = [row[column].rjust(widths[column]) if right[column] else row[column].ljust(widths[column])
                 for column in range(count)]
        lines.append(indent + "  ".join(parts).rstrip())
        if number == 0:
            lines.append(indent + "  ".join("-" * width for width in widths))
    return lines


def capped_table(header, rows, limit, noun):
    lines = table(header, rows[:limit])
    if len(rows) > limit:
        lines.append(f"   ... and {len(rows) - limit} more {noun}")
    return lines


def read_text(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read()
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path}: cannot read: {error}")


def file_digest(path, data=None):
    digest = hashlib.sha256()
    if data is not None:
        digest.update(data)
        return len(data), digest.hexdigest()
    try:
        with open(path, "rb") as handle:
            while True:
                chunk = handle.read(CHUNK)
                if not chunk:
                    break
                digest.update(chunk)
    except OSError as error:
        raise ViewError(f"{path}: cannot read: {error}")
    return os.path.getsize(path), digest.hexdigest()


def verdict(equal):
    return "equal" if equal else "differs"


# ==========================================================================
# Liberty
# ==========================================================================

class Group:
    def __init__(self, kind, args, place):
        self.kind = kind
        self.args = args
        self.place = place
        self.simple = []
        self.complex = []
        self.groups = []


def read_liberty(path, top):
    text = read_text(path)
    tokens = []
    places = []
    for match in LIBERTY_TOKEN.finditer(text):
        token = match.group()
        if token.startswith("/*") or token.endswith("\n"):
            continue
        tokens.append(token)
        places.append(match.start())
    tokens.append(None)
    places.append(len(text))

    def stop(index, message):
        line = text.count("\n", 0, places[index]) + 1
        raise ViewError(f"{path}:{line}: {message}")

    def is_word(token):
        return token is not None and token[0] not in '{}():;,"'

    def arguments(index):
        args = []
        while tokens[index] != ")":
            token = tokens[index]
            if token is None:
                stop(index, "file ends inside an argument list")
            if token[0] == '"':
                args.append(token[1:-1])
            elif is_word(token):
                args.append(token)
            else:
                stop(index, f"unexpected {token!r} in an argument list")
            index += 1
            if tokens[index] == ",":
                index += 1
        return args, index + 1

    def body(group, index):
        while True:
            token = tokens[index]
            if token == "}":
                return index + 1
            if token is None:
                stop(index, f"file ends inside group {group.kind}")
            if not is_word(token):
                stop(index, f"unexpected {token!r} in group {group.kind}")
            following = tokens[index + 1]
            if following is None:
                stop(index, f"file ends inside group {group.kind}")
            if following == ":":
                value = tokens[index + 2]
                if value is None or not (is_word(value) or value[0] == '"') or tokens[index + 3] != ";":
                    stop(index, f"attribute {token} is not of the form 'name : value ;'")
                group.simple.append((token, value.strip('"')))
                index += 4
            elif following == "(":
                args, index = arguments(index + 2)
                if tokens[index] == "{":
                    child = Group(token, args, index)
                    group.groups.append(child)
                    index = body(child, index + 1)
                else:
                    group.complex.append((token, args))
                    if tokens[index] == ";":
                        index += 1
            else:
                stop(index, f"unrecognised statement {token!r} in group {group.kind}")

    # parse
    if tokens[0] != "library" or tokens[1] != "(":
        stop(0, "file does not start with a library group")
    args, index = arguments(2)
    if tokens[index] != "{":
        stop(index, "library group has no body")
    library = Group("library", args, index)
    index = body(library, index + 1)
    if tokens[index] is not None:
        stop(index, "text after the library group")

    def attributes(target, prefix, group):
        counts = Counter(name for name, _ in group.complex)
        for name, value in group.simple:
            key = prefix + name
            if key in target:
                stop(group.place, f"attribute {name} given twice in {group.kind}")
            target[key] = value
        for name, args in group.complex:
            key = prefix + name
            if counts[name] > 1:
                key += f"({args[0] if args else ''})"
            if key in target:
                stop(group.place, f"attribute {key} given twice in {group.kind}")
            target[key] = ", ".join(args)

    def numbers(group, args):
        try:
            return [float(part) for arg in args for part in arg.split(",")]
        except ValueError:
            stop(group.place, f"non-numeric entry in {group.kind}")

    def check_children(group):
        allowed = LIBERTY_CHILDREN.get(group.kind, set())
        for child in group.groups:
            if child.kind not in allowed:
                stop(child.place, f"unrecognised group {child.kind} in {group.kind}")
            check_children(child)

    check_children(library)

    # units
    library_attributes = {}
    attributes(library_attributes, "", library)
    if library_attributes.get("time_unit") != "1ps":
        stop(library.place, f"time_unit is {library_attributes.get('time_unit')!r}, not 1ps")
    if library_attributes.get("capacitive_load_unit", "").replace(" ", "") != "1,fF":
        stop(library.place, "capacitive_load_unit is not (1,fF)")

    # templates
    templates = {}
    for group in library.groups:
        if group.kind == "type":
            attributes(library_attributes, f"type({group.args[0]}).", group)
        if group.kind != "lu_table_template":
            continue
        variables = {}
        indexes = {}
        for name, value in group.simple:
            if not re.fullmatch(r"variable_[123]", name):
                stop(group.place, f"unrecognised attribute {name} in lu_table_template")
            variables[int(name[-1])] = value
        for name, args in group.complex:
            if not re.fullmatch(r"index_[123]", name):
                stop(group.place, f"unrecognised attribute {name} in lu_table_template")
            indexes[int(name[-1])] = numbers(group, args)
        if sorted(variables) != list(range(1, len(variables) + 1)) or any(k not in variables for k in indexes):
            stop(group.place, f"template {group.args[0]} has inconsistent variables and indexes")
        templates[group.args[0]] = ([variables[k] for k in sorted(variables)],
                                    [indexes.get(k) for k in sorted(variables)])
    library_attributes["lu_table_template groups"] = str(len(templates))

    # cell
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1 or cells[0].args != [top]:
        stop(library.place, f"library must hold exactly one cell, {top}")
    cell = cells[0]
    attributes(library_attributes, "cell.", cell)

    def table_of(group, templates):
        if group.simple:
            stop(group.place, f"unrecognised attribute {group.simple[0][0]} in {group.kind}")
        parts = {}
        for name, args in group.complex:
            if name not in ("values", "index_1", "index_2", "index_3") or name in parts:
                stop(group.place, f"unrecognised or repeated attribute {name} in {group.kind}")
            parts[name] = args
        template = group.args[0] if group.args else ""
        if template == "scalar":
            variables, indexes = [], []
        elif template in templates:
            variables, indexes = templates[template][0], list(templates[template][1])
        else:
            stop(group.place, f"{group.kind} uses unknown template {template!r}")
        for k in (1, 2, 3):
            if f"index_{k}" in parts:
                if k > len(variables):
                    stop(group.place, f"index_{k} beyond the template's variables")
                indexes[k - 1] = numbers(group, parts[f"index_{k}"])
        if len(variables) > 2:
            stop(group.place, f"{group.kind} has three dimensions, which are not handled")
        for index in indexes:
            if index is None:
                stop(group.place, f"{group.kind} has a variable without an index")
            if any(b <= a for a, b in zip(index, index[1:])):
                stop(group.place, f"{group.kind} has an index that does not increase")
        if "values" not in parts:
            stop(group.place, f"{group.kind} has no values")
        values = numbers(group, parts["values"])
        expected = 1
        for index in indexes:
            expected *= len(index)
        if len(values) != expected:
            stop(group.place, f"{group.kind} has {len(values)} values for indexes of {expected} entries")
        if len(indexes) == 2 and len(parts["values"]) != len(indexes[0]):
            stop(group.place, f"{group.kind} has {len(parts['values'])} rows for "
                              f"{len(indexes[0])} index_1 entries")
        return tuple(variables), tuple(tuple(index) for index in indexes), values

    # pins and arcs
    pins = {}
    arcs = {}
    occurrences = Counter()

    def add_pin(group):
        name = group.args[0]
        if name in pins:
            stop(group.place, f"pin {name} given twice")
        pins[name] = {}
        attributes(pins[name], "", group)
        for timing in group.groups:
            if timing.complex:
                stop(timing.place, f"unrecognised attribute {timing.complex[0][0]} in timing")
            fields = {}
            for attribute, value in timing.simple:
                if attribute not in TIMING_ATTRIBUTES or attribute in fields:
                    stop(timing.place, f"unrecognised or repeated attribute {attribute} in timing")
                fields[attribute] = value
            base = (name, fields.get("related_pin", ""), fields.get("timing_type", ""),
                    fields.get("timing_sense", ""), fields.get("sdf_cond", ""))
            key = base + (occurrences[base],)
            occurrences[base] += 1
            tables = {}
            for child in timing.groups:
                if child.kind in tables:
                    stop(child.place, f"{child.kind} given twice in one timing group")
                tables[child.kind] = table_of(child, templates)
            if not tables:
                stop(timing.place, "timing group without tables")
            arcs[key] = tables

    for group in cell.groups:
        if group.kind == "pg_pin":
            attributes(library_attributes, f"pg_pin({group.args[0]}).", group)
        elif group.kind == "pin":
            add_pin(group)
        else:
            name = f"{group.args[0]} (bus)"
            pins[name] = {}
            attributes(pins[name], "", group)
            for child in group.groups:
                add_pin(child)

    if not arcs:
        stop(index, "library holds no timing arcs")
    early_note = EARLY_NOTE in text
    if any(key[4] for key in arcs) and not early_note:
        stop(0, "sdf_cond groups without the note that marks them early, so early and late cannot be told apart")
    return {"attributes": library_attributes, "pins": pins, "arcs": arcs}


def interpolate(xs, ys, x):
    if len(xs) == 1:
        return ys[0]
    k = bisect.bisect_right(xs, x) - 1
    k = min(max(k, 0), len(xs) - 2)
    return ys[k] + (ys[k + 1] - ys[k]) * (x - xs[k]) / (xs[k + 1] - xs[k])


def resample(new_indexes, new_values, old_indexes):
    if len(old_indexes) == 1:
        return [interpolate(new_indexes[0], new_values, x) for x in old_indexes[0]]
    columns = len(new_indexes[1])
    rows = [new_values[row * columns:(row + 1) * columns] for row in range(len(new_indexes[0]))]
    across = [[interpolate(new_indexes[1], row, y) for y in old_indexes[1]] for row in rows]
    result = []
    for x in old_indexes[0]:
        for column in range(len(old_indexes[1])):
            result.append(interpolate(new_indexes[0], [row[column] for row in across], x))
    return result


def entry_label(indexes, position):
    if not indexes:
        return "scalar"
    if len(indexes) == 1:
        return f"{indexes[0][position]:g}"
    columns = len(indexes[1])
    return f"{indexes[0][position // columns]:g}/{indexes[1][position % columns]:g}"


def compare_table(old, new):
    old_variables, old_indexes, old_values = old
    new_variables, new_indexes, new_values = new
    if old_variables != new_variables:
        return "axes differ"
    if old_indexes == new_indexes:
        if old_values == new_values:
            return None
        shifted, interpolated = new_values, False
    else:
        shifted, interpolated = resample(new_indexes, new_values, old_indexes), True
    worst = max(range(len(old_values)), key=lambda position: abs(shifted[position] - old_values[position]))
    return (shifted[worst] - old_values[worst], old_values[worst], shifted[worst],
            entry_label(old_indexes, worst), interpolated)


def phase_of(key):
    return "early" if key[4] else "late"


def arc_columns(key):
    pin, related, timing_type, sense, _, occurrence = key
    if occurrence:
        timing_type += f" #{occurrence + 1}"
    return [pin, related or "-", timing_type, sense or "-", phase_of(key)]


def compare_liberty(old, new):
    lines = []
    equal = True

    # library and cell attributes
    old_attributes, new_attributes = old["attributes"], new["attributes"]
    rows = []
    for key in sorted(set(old_attributes) | set(new_attributes)):
        old_value = old_attributes.get(key, "(absent)")
        new_value = new_attributes.get(key, "(absent)")
        if key in old_attributes and key in new_attributes and same_value(old_value, new_value):
            continue
        rows.append([key, old_value, new_value, change_of(old_value, new_value)])
    equal &= not rows
    lines.append(f"   Library, cell, type and pg_pin attributes: {len(old_attributes)} old, "
                 f"{len(new_attributes)} new, {len(rows)} differ.")
    if rows:
        lines += [""] + table(["attribute", "old", "new", "change"], rows)
    lines.append("")

    # pin attributes
    old_pins, new_pins = old["pins"], new["pins"]
    only = [[name, "old"] for name in sorted(set(old_pins) - set(new_pins))]
    only += [[name, "new"] for name in sorted(set(new_pins) - set(old_pins))]
    rows = []
    per_attribute = defaultdict(list)
    for name in sorted(set(old_pins) & set(new_pins)):
        for key in sorted(set(old_pins[name]) | set(new_pins[name])):
            old_value = old_pins[name].get(key, "(absent)")
            new_value = new_pins[name].get(key, "(absent)")
            if key in old_pins[name] and key in new_pins[name] and same_value(old_value, new_value):
                continue
            change = change_of(old_value, new_value)
            rows.append([name, key, old_value, new_value, change])
            per_attribute[key].append(abs(float(change)) if change else None)
    equal &= not rows and not only
    lines.append(f"   Pins and buses: {len(old_pins)} old, {len(new_pins)} new, {len(only)} in one set only, "
                 f"attribute values differing: {len(rows)}.")
    if only:
        lines += [""] + capped_table(["pin", "only in"], only, PIN_LINES, "pins")
    if rows:
        summary = []
        for key in sorted(per_attribute):
            figures = [figure for figure in per_attribute[key] if figure is not None]
            summary.append([key, len(per_attribute[key]), f"{max(figures):g}" if figures else "-"])
        lines += [""] + table(["attribute", "pins", "largest |change|"], summary)
        lines += [""] + capped_table(["pin", "attribute", "old", "new", "change"], rows, PIN_LINES, "lines")
    lines.append("")

    # arcs
    old_arcs, new_arcs = old["arcs"], new["arcs"]
    counts = {phase: Counter() for phase in ("late", "early")}
    numeric = []
    without_figure = []
    one_side = []
    per_table = defaultdict(list)
    for key in sorted(set(old_arcs) | set(new_arcs)):
        phase = phase_of(key)
        if key not in new_arcs:
            counts[phase]["old only"] += 1
            one_side.append(arc_columns(key) + ["old"])
            continue
        if key not in old_arcs:
            counts[phase]["new only"] += 1
            one_side.append(arc_columns(key) + ["new"])
            continue
        worst = None
        moved = False
        for name in sorted(set(old_arcs[key]) | set(new_arcs[key])):
            if name not in new_arcs[key] or name not in old_arcs[key]:
                side = "old" if name in old_arcs[key] else "new"
                without_figure.append(arc_columns(key) + [name, f"table only in {side}"])
                moved = True
                continue
            result = compare_table(old_arcs[key][name], new_arcs[key][name])
            if result is None:
                continue
            moved = True
            if isinstance(result, str):
                without_figure.append(arc_columns(key) + [name, result])
                continue
            per_table[(name, phase)].append((abs(result[0]), result[4]))
            if worst is None or abs(result[0]) > abs(worst[1][0]):
                worst = (name, result)
        counts[phase]["moved" if moved else "equal"] += 1
        if worst:
            name, (change, old_value, new_value, entry, interpolated) = worst
            numeric.append((abs(change), key, name, change, old_value, new_value, entry, interpolated))

    rows = []
    for phase in ("late", "early"):
        rows.append([phase, sum(counts[phase].values()), counts[phase]["equal"], counts[phase]["moved"],
                     counts[phase]["old only"], counts[phase]["new only"]])
    moved_total = sum(counts[phase]["moved"] + counts[phase]["old only"] + counts[phase]["new only"]
                      for phase in counts)
    equal &= moved_total == 0
    lines.append(f"   Timing arcs: {len(old_arcs)} old, {len(new_arcs)} new.")
    lines += [""] + table(["times", "total", "equal", "moved", "only old", "only new"], rows)
    interpolated_total = sum(1 for item in per_table.values() for entry in item if entry[1])
    if interpolated_total:
        lines += ["", f"   {interpolated_total} moved tables have index vectors that differ between the sets. "
                  "Their new values were",
                  "   linearly interpolated (and extrapolated past the ends) onto the old indexes before "
                  "comparison,", "   and they are marked * below."]
    if per_table:
        rows = []
        for (name, phase) in sorted(per_table, key=lambda item: (item[1] != "late", item[0])):
            figures = per_table[(name, phase)]
            largest = max(figure for figure, _ in figures)
            mean = sum(figure for figure, _ in figures) / len(figures)
            marked = sum(1 for _, interpolated in figures if interpolated)
            rows.append([name, phase, len(figures), marked, f"{largest:.3f}", f"{mean:.3f}"])
        lines += ["", "   Moved tables by name, with the largest absolute change in each arc's table (ps):", ""]
        lines += table(["table", "times", "moved", "interpolated", "largest", "mean"], rows)
    if numeric:
        numeric.sort(key=lambda item: (-item[0], item[1]))
        rows = []
        for _, key, name, change, old_value, new_value, entry, interpolated in numeric[:ARC_LINES]:
            mark = "*" if interpolated else ""
            rows.append(arc_columns(key) + [name, entry, f"{old_value:.3f}", f"{new_value:.3f}{mark}",
                                            f"{change:+.3f}"])
        lines += ["", f"   Largest changes, {min(ARC_LINES, len(numeric))} of {len(numeric)} moved arcs with a "
                  "figure, at the worst entry of each arc (ps):", ""]
        lines += table(["pin", "related", "type", "sense", "times", "table", "entry", "old", "new", "change"],
                       rows)
    if without_figure:
        lines += ["", "   Moved arcs without a figure:", ""]
        lines += capped_table(["pin", "related", "type", "sense", "times", "table", "reason"], without_figure,
                              PIN_LINES, "lines")
    if one_side:
        lines += ["", "   Arcs in one set only:", ""]
        lines += capped_table(["pin", "related", "type", "sense", "times", "only in"], one_side,
                              PIN_LINES, "arcs")
    lines.append("")
    return lines, equal


# ==========================================================================
# LEF
# ==========================================================================

def read_lef(path, top):
    words = []
    numbers = []
    text = read_text(path)
    for number, line in enumerate(text.splitlines(), 1):
        for word in line.split("#", 1)[0].replace(";", " ; ").split():
            words.append(word)
            numbers.append(number)
    words.append(None)
    numbers.append(numbers[-1] if numbers else 1)

    def stop(index, message):
        raise ViewError(f"{path}:{numbers[index]}: {message}")

    def statement(index):
        end = index
        while words[end] != ";":
            if words[end] is None:
                stop(index, f"{words[index]} statement without ';'")
            end += 1
        return words[index:end], end + 1

    def shapes(index, owner):
        layer = None
        found = []
        while True:
            word = words[index]
            if word == "END":
                return found, index + 1
            if word == "LAYER":
                parts, index = statement(index)
                if len(parts) != 2:
                    stop(index - 1, f"LAYER options are not handled in {owner}")
                layer = parts[1]
            elif word in ("RECT", "POLYGON"):
                parts, index = statement(index)
                if layer is None:
                    stop(index - 1, f"{word} before any LAYER in {owner}")
                if not all(is_number(part) for part in parts[1:]):
                    stop(index - 1, f"{word} with options is not handled in {owner}")
                points = [round(float(part), 4) for part in parts[1:]]
                if word == "RECT":
                    if len(points) != 4:
                        stop(index - 1, f"RECT needs four numbers in {owner}")
                    points = [min(points[0], points[2]), min(points[1], points[3]),
                              max(points[0], points[2]), max(points[1], points[3])]
                elif len(points) < 6 or len(points) % 2:
                    stop(index - 1, f"POLYGON needs pairs of numbers in {owner}")
                found.append((layer, word, tuple(points)))
            elif word is None:
                stop(index, f"file ends inside {owner}")
            else:
                stop(index, f"unrecognised {word!r} in {owner}")

    def pin(index, name):
        record = {"attributes": {}, "shapes": []}
        while True:
            word = words[index]
            if word is None:
                stop(index, f"file ends inside PIN {name}")
            if word == "END":
                if words[index + 1] != name:
                    stop(index, f"END {words[index + 1]} inside PIN {name}")
                return record, index + 2
            if word == "PORT":
                found, index = shapes(index + 1, f"PORT of PIN {name}")
                record["shapes"] += found
            elif word in LEF_PIN or word.startswith("ANTENNA"):
                parts, index = statement(index)
                record["attributes"].setdefault(word, []).append(" ".join(parts[1:]))
            else:
                stop(index, f"unrecognised {word!r} in PIN {name}")

    header = {}
    macro = None
    index = 0
    while True:
        word = words[index]
        if word is None:
            stop(index, "file ends without END LIBRARY")
        if word == "END" and words[index + 1] == "LIBRARY":
            if words[index + 2] is not None:
                stop(index + 2, "text after END LIBRARY")
            break
        if word in LEF_HEADER:
            parts, index = statement(index)
            header[word] = " ".join(parts[1:])
        elif word == "UNITS":
            index += 1
            while words[index] != "END":
                parts, index = statement(index)
                header["UNITS " + " ".join(parts[:-1])] = parts[-1]
            if words[index + 1] != "UNITS":
                stop(index, "UNITS not closed by END UNITS")
            index += 2
        elif word == "MACRO":
            name = words[index + 1]
            if name != top or macro is not None:
                stop(index, f"unexpected MACRO {name}")
            macro = {"attributes": {}, "pins": {}, "obstructions": []}
            index += 2
            while True:
                word = words[index]
                if word is None:
                    stop(index, f"file ends inside MACRO {name}")
                if word == "END":
                    if words[index + 1] != name:
                        stop(index, f"END {words[index + 1]} inside MACRO {name}")
                    index += 2
                    break
                if word == "PIN":
                    pin_name = words[index + 1]
                    if pin_name in macro["pins"]:
                        stop(index, f"PIN {pin_name} given twice")
                    macro["pins"][pin_name], index = pin(index + 2, pin_name)
                elif word == "OBS":
                    found, index = shapes(index + 1, "OBS")
                    macro["obstructions"] += found
                elif word in LEF_MACRO:
                    parts, index = statement(index)
                    macro["attributes"].setdefault(word, []).append(" ".join(parts[1:]))
                else:
                    stop(index, f"unrecognised {word!r} in MACRO {name}")
        else:
            stop(index, f"unrecognised {word!r} at the top level")

    if macro is None:
        stop(0, f"no MACRO {top}")
    if not macro["pins"]:
        stop(0, f"MACRO {top} has no pins")
    size = macro["attributes"].get("SIZE")
    if not size or len(size) != 1 or not re.fullmatch(r"\S+ BY \S+", size[0]) \
            or not all(is_number(part) for part in size[0].split(" BY ")):
        stop(0, f"MACRO {top} has no SIZE of the form 'w BY h'")
    macro["header"] = header
    return macro


def shape_text(shape):
    layer, kind, points = shape
    coordinates = " ".join(f"{value:g}" for value in points)
    return f"{layer} {coordinates}" if kind == "RECT" else f"{layer} POLYGON {coordinates}"


def compare_lef(old, new):
    lines = []
    equal = True

    # outline and header
    rows = []
    outline_equal = True
    keys = sorted(set(old["attributes"]) | set(new["attributes"]), key=lambda key: (key != "SIZE", key))
    for key in keys:
        old_value = " | ".join(old["attributes"].get(key, ["(absent)"]))
        new_value = " | ".join(new["attributes"].get(key, ["(absent)"]))
        same = key in old["attributes"] and key in new["attributes"] and same_value(
            old_value.replace(" BY ", ","), new_value.replace(" BY ", ","))
        outline_equal &= same
        rows.append([key, old_value, new_value, verdict(same)])
    for key in sorted(set(old["header"]) | set(new["header"])):
        old_value = old["header"].get(key, "(absent)")
        new_value = new["header"].get(key, "(absent)")
        same = key in old["header"] and key in new["header"] and same_value(old_value, new_value)
        outline_equal &= same
        rows.append([key, old_value, new_value, verdict(same)])
    equal &= outline_equal
    lines += table(["statement", "old", "new", "result"], rows) + [""]

    # pins
    old_pins, new_pins = old["pins"], new["pins"]
    only = [[name, "old"] for name in sorted(set(old_pins) - set(new_pins))]
    only += [[name, "new"] for name in sorted(set(new_pins) - set(old_pins))]
    rows = []
    differing = 0
    for name in sorted(set(old_pins) & set(new_pins)):
        old_pin, new_pin = old_pins[name], new_pins[name]
        before = len(rows)
        for key in sorted(set(old_pin["attributes"]) | set(new_pin["attributes"])):
            old_value = " | ".join(old_pin["attributes"].get(key, ["(absent)"]))
            new_value = " | ".join(new_pin["attributes"].get(key, ["(absent)"]))
            if old_value != new_value:
                rows.append([name, key.lower(), old_value, new_value])
        old_layers = sorted({shape[0] for shape in old_pin["shapes"]})
        new_layers = sorted({shape[0] for shape in new_pin["shapes"]})
        if old_layers != new_layers:
            rows.append([name, "layer", " ".join(old_layers) or "-", " ".join(new_layers) or "-"])
        old_shapes, new_shapes = Counter(old_pin["shapes"]), Counter(new_pin["shapes"])
        if old_shapes != new_shapes:
            removed = sorted((old_shapes - new_shapes).elements())
            added = sorted((new_shapes - old_shapes).elements())
            if len(removed) <= 2 and len(added) <= 2:
                rows.append([name, "shapes", ", ".join(map(shape_text, removed)) or "-",
                             ", ".join(map(shape_text, added)) or "-"])
            else:
                rows.append([name, "shapes", f"{len(old_pin['shapes'])} ({len(removed)} not in new)",
                             f"{len(new_pin['shapes'])} ({len(added)} not in old)"])
        differing += len(rows) > before
    equal &= not only and not rows
    boundary_equal = outline_equal and not only and not rows
    lines.append(f"   Pins: {len(old_pins)} old, {len(new_pins)} new, {len(only)} in one set only, "
                 f"{differing} differ in direction, use, layer or shapes.")
    if only:
        lines += [""] + capped_table(["pin", "only in"], only, PIN_LINES, "pins")
    if rows:
        lines += [""] + capped_table(["pin", "item", "old", "new"], rows, PIN_LINES, "lines")
    lines.append("")

    # obstructions
    old_layers = defaultdict(Counter)
    new_layers = defaultdict(Counter)
    for shape in old["obstructions"]:
        old_layers[shape[0]][shape] += 1
    for shape in new["obstructions"]:
        new_layers[shape[0]][shape] += 1
    rows = []
    obstructions_equal = True
    for layer in sorted(set(old_layers) | set(new_layers)):
        same = old_layers[layer] == new_layers[layer]
        obstructions_equal &= same
        rows.append([layer, sum(old_layers[layer].values()), sum(new_layers[layer].values()),
                     "identical" if same else "differ"])
    equal &= obstructions_equal
    lines.append(f"   Obstructions: {verdict(obstructions_equal)}, {len(old['obstructions'])} old and "
                 f"{len(new['obstructions'])} new shapes.")
    lines += [""] + table(["layer", "old", "new", "shapes"], rows) + [""]
    return lines, equal, boundary_equal


# ==========================================================================
# Constraints and clock tables
# ==========================================================================

def split_sdc(path):
    header = []
    body = []
    in_header = True
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.rstrip()
        comment = line.lstrip().startswith("#")
        if in_header and (comment or not line):
            header.append(line)
            continue
        in_header = False
        if line and not comment:
            body.append((number, line))

    # build paragraph
    kept = []
    inside = False
    for line in header:
        if BUILD_PARAGRAPH.match(line):
            inside = True
        elif inside and line.strip() in ("", "#"):
            inside = False
        if not inside:
            kept.append(line)
    return kept, len(header) - len(kept), body


def one_side_lines(first, second):
    remaining = Counter(line for _, line in second)
    result = []
    for number, line in first:
        if remaining[line]:
            remaining[line] -= 1
        else:
            result.append((number, line))
    return result


def compare_sdc(old_path, new_path):
    old_header, old_build, old_body = split_sdc(old_path)
    new_header, new_build, new_body = split_sdc(new_path)
    lines = []
    only_old = one_side_lines(old_body, new_body)
    only_new = one_side_lines(new_body, old_body)
    order_only = not only_old and not only_new and [line for _, line in old_body] != [line for _, line in new_body]
    lines.append(f"   Commands: {len(old_body)} old and {len(new_body)} new lines outside comments, "
                 f"{len(only_old)} only in old, {len(only_new)} only in new.")
    if order_only:
        lines.append("   The same lines stand in a different order.")
    rows = [["old", number, line] for number, line in only_old]
    rows += [["new", number, line] for number, line in only_new]
    if rows:
        lines += [""] + table(["only in", "line", "text"], rows) + [""]

    header_rows = []
    for tag, i1, i2, j1, j2 in difflib.SequenceMatcher(None, old_header, new_header, autojunk=False).get_opcodes():
        if tag == "equal":
            continue
        header_rows += [["old", line] for line in old_header[i1:i2]]
        header_rows += [["new", line] for line in new_header[j1:j2]]
    if old_build == 0 or new_build == 0:
        lines.append("   No build paragraph was found in a header, so all header lines were compared.")
    lines.append(f"   Comment header: {len(old_header)} old and {len(new_header)} new lines compared after "
                 f"leaving out the build paragraph ({old_build} and {new_build} lines), "
                 f"{verdict(not header_rows)}.")
    if header_rows:
        lines += [""] + capped_table(["set", "header line"], header_rows, HEADER_LINES, "lines")
    lines.append("")
    return lines, not only_old and not only_new and not order_only and not header_rows


def read_clocks(path):
    rows = [(number, line.split()) for number, line in enumerate(read_text(path).splitlines(), 1)
            if line.strip() and not line.lstrip().startswith("#")]
    if len(rows) < 2:
        raise ViewError(f"{path}: clock table has no rows")
    header = rows[0][1]
    table_rows = {}
    for number, row in rows[1:]:
        if len(row) != len(header):
            raise ViewError(f"{path}:{number}: {len(row)} fields under {len(header)} columns")
        key = tuple(value for name, value in zip(header, row) if name not in ("count", "first", "mean", "last"))
        try:
            figures = {name: float(value) for name, value in zip(header, row)
                       if name in ("count", "first", "mean", "last")}
        except ValueError:
            raise ViewError(f"{path}:{number}: non-numeric arrival")
        if len(figures) != 4 or key in table_rows:
            raise ViewError(f"{path}:{number}: row lacks count/first/mean/last or repeats a key")
        table_rows[key] = figures
    return header, table_rows


def compare_clocks(old_path, new_path):
    old_header, old_rows = read_clocks(old_path)
    new_header, new_rows = read_clocks(new_path)
    if old_header != new_header:
        raise ViewError(f"{new_path}: columns {new_header} differ from {old_header} in {old_path}")
    rows = []
    equal = True
    for key in sorted(set(old_rows) | set(new_rows)):
        if key not in old_rows or key not in new_rows:
            equal = False
            rows.append(list(key) + ["only in " + ("old" if key in old_rows else "new")] + [""] * 9)
            continue
        old_figures, new_figures = old_rows[key], new_rows[key]
        equal &= old_figures == new_figures
        row = list(key) + [f"{old_figures['count']:g}", f"{new_figures['count']:g}"]
        for name in ("first", "mean", "last"):
            row += [f"{old_figures[name]:.1f}", f"{new_figures[name]:.1f}",
                    f"{new_figures[name] - old_figures[name]:+.1f}"]
        rows.append(row)
    key_names = [name for name in old_header if name not in ("count", "first", "mean", "last")]
    header = key_names + ["count old", "new", "first old", "new", "diff", "mean old", "new", "diff",
                          "last old", "new", "diff"]
    return table(header, rows), equal


# ==========================================================================
# Netlist
# ==========================================================================

def read_netlist(path, top):
    try:
        with open(path, "rb") as handle:
            data = handle.read()
        text = data.decode("utf-8")
    except (OSError, UnicodeDecodeError) as error:
        raise ViewError(f"{path}: cannot read: {error}")
    size, digest = file_digest(path, data)
    text = VERILOG_COMMENT.sub(" ", text)
    # Statements are split at ';', so an escaped name holding one would cut an instance in two.
    if re.search(r"\\[^\s;]*;", text):
        raise ViewError(f"{path}: escaped names holding ';' are not handled")

    modules = {match.group(1): match.group(2) for match in VERILOG_MODULE.finditer(text)}
    if top not in modules:
        raise ViewError(f"{path}: no module {top}")
    statements = modules[top].split(";")

    # port list
    header = statements[0].strip()
    if not (header.startswith("(") and header.endswith(")")):
        raise ViewError(f"{path}: module {top} header is not a port list")
    order = []
    ports = {}
    direction = None
    for item in header[1:-1].split(","):
        item = item.strip()
        words = VERILOG_RANGE.sub(" ", item).split()
        if words and words[0] in ("input", "output", "inout"):
            direction = words[0]
            width = "".join(VERILOG_RANGE.findall(item)).replace(" ", "")
            ports[words[-1]] = (direction, width)
            order.append(words[-1])
        elif direction is not None and VERILOG_NAME.match(item):
            ports[item] = ports[order[-1]]
            order.append(item)
        elif VERILOG_NAME.match(item):
            order.append(item)
        elif item:
            raise ViewError(f"{path}: port list entry {item!r} is not handled")

    # body
    cells = Counter()
    instances = set()
    assigns = 0
    for statement in statements[1:]:
        statement = statement.strip()
        if not statement:
            continue
        head = VERILOG_HEAD.match(statement)
        word = head.group(1) if head else ""
        if word in ("input", "output", "inout"):
            width = "".join(VERILOG_RANGE.findall(statement)).replace(" ", "")
            names = VERILOG_RANGE.sub(" ", statement).split(None, 1)[1]
            for name in names.replace(",", " ").split():
                if name in ("wire", "reg", "logic", "signed"):
                    continue
                ports[name] = (word, width)
        elif word in ("wire", "reg", "tri", "supply0", "supply1", "wand", "wor", "parameter", "localparam"):
            continue
        elif word == "assign":
            assigns += 1
        else:
            match = VERILOG_INSTANCE.match(statement)
            if not match:
                raise ViewError(f"{path}: unrecognised statement in module {top}: {statement[:60]!r}")
            if match.group(2) in instances:
                raise ViewError(f"{path}: instance {match.group(2)} given twice")
            cells[match.group(1)] += 1
            instances.add(match.group(2))
    missing = [name for name in order if name not in ports]
    if missing:
        raise ViewError(f"{path}: ports without a direction: {' '.join(missing[:5])}")
    if not instances:
        raise ViewError(f"{path}: module {top} has no instances")
    return {"size": size, "digest": digest, "ports": ports, "cells": cells, "instances": instances,
            "assigns": assigns}


def compare_netlist(old, new):
    lines = []
    old_ports, new_ports = old["ports"], new["ports"]
    port_rows = []
    for name in sorted(set(old_ports) | set(new_ports)):
        old_value = " ".join(filter(None, old_ports.get(name, ("(absent)", ""))))
        new_value = " ".join(filter(None, new_ports.get(name, ("(absent)", ""))))
        if old_value != new_value:
            port_rows.append([name, old_value, new_value])
    lines.append(f"   Ports of {len(old_ports)} old and {len(new_ports)} new names, directions and widths: "
                 f"{verdict(not port_rows)}.")
    if port_rows:
        lines += [""] + capped_table(["port", "old", "new"], port_rows, PIN_LINES, "ports")

    old_cells, new_cells = old["cells"], new["cells"]
    rows = []
    for name in set(old_cells) | set(new_cells):
        if old_cells[name] != new_cells[name]:
            rows.append((-abs(new_cells[name] - old_cells[name]), name))
    rows.sort()
    cell_rows = [[name, old_cells[name], new_cells[name], f"{new_cells[name] - old_cells[name]:+d}"]
                 for _, name in rows[:CELL_LINES]]
    old_total, new_total = sum(old_cells.values()), sum(new_cells.values())
    cell_rows.append(["total", old_total, new_total, f"{new_total - old_total:+d}"])
    types = len(set(old_cells) | set(new_cells))
    lines += ["", f"   Instances by cell type: {len(rows)} of {types} types differ. The table lists the "
              f"{min(CELL_LINES, len(rows))} largest", "   changes and the total.", ""]
    lines += table(["cell", "old", "new", "change"], cell_rows)
    only_old = len(old["instances"] - new["instances"])
    only_new = len(new["instances"] - old["instances"])
    lines += ["", f"   Instance names only in old: {only_old}, only in new: {only_new}. Assign statements: "
              f"{old['assigns']} old, {new['assigns']} new."]
    equal = not port_rows and not rows and not only_old and not only_new and old["assigns"] == new["assigns"]
    return lines, equal


# ==========================================================================
# Main
# ==========================================================================

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out")
    parser.add_argument("--same-boundary", action="store_true",
                        help="fail unless the abstracts' outline and pins are equal")
    args = parser.parse_args()
    top = args.top

    # file set
    names = {"lef": f"{top}.lef", "netlist": f"{top}.v"}
    for corner in CORNERS:
        names[f"lib {corner}"] = f"{top}_{corner}.lib"
        names[f"clocks {corner}"] = f"{top}_{corner}.clocks"
    for mode in MODES:
        names[f"sdc {mode}"] = f"{top}.{mode}.sdc"
    for suffix in HASHED:
        names[suffix] = f"{top}_{suffix}" if suffix.startswith("skew") else f"{top}.{suffix}"
    missing = [os.path.join(folder, name) for folder in (args.old, args.new) for name in names.values()
               if not os.path.isfile(os.path.join(folder, name))]
    if missing:
        raise ViewError("missing view files: " + ", ".join(missing))
    old = {key: os.path.join(args.old, name) for key, name in names.items()}
    new = {key: os.path.join(args.new, name) for key, name in names.items()}

    report = [f"Comparison of the {top} hand-off views", "",
              f"   old  {os.path.abspath(args.old)}", f"   new  {os.path.abspath(args.new)}", ""]
    results = []

    # 1 abstract
    lines, equal, boundary_equal = compare_lef(read_lef(old["lef"], top), read_lef(new["lef"], top))
    report += ["1. Abstract", ""] + lines + [f"   Result: {verdict(equal)}", ""]
    results.append(["1", "abstract", names["lef"], verdict(equal)])

    # 2 timing models
    report += ["2. Timing models", "",
               "   Every simple and complex attribute is compared. Arcs are keyed by pin, related pin,",
               "   timing type, timing sense, sdf_cond and an occurrence number. Groups with an sdf_cond",
               "   hold the early times and are counted apart from the late ones.", ""]
    for number, corner in enumerate(CORNERS, 1):
        lines, equal = compare_liberty(read_liberty(old[f"lib {corner}"], top),
                                       read_liberty(new[f"lib {corner}"], top))
        report += [f"2.{number} Timing model, {corner} corner", ""] + lines + [f"   Result: {verdict(equal)}", ""]
        results.append([f"2.{number}", f"timing model {corner}", names[f"lib {corner}"], verdict(equal)])

    # 3 constraints
    report += ["3. Constraints", "",
               "   Command lines are compared as a set, then for order. Comment lines are left out, except",
               "   that the leading comment header is compared without its build paragraph (the one that",
               "   begins 'Written by' or 'Generated by' and names the run and database digest).", ""]
    for number, mode in enumerate(MODES, 1):
        lines, equal = compare_sdc(old[f"sdc {mode}"], new[f"sdc {mode}"])
        report += [f"3.{number} Constraints, {names[f'sdc {mode}']}", ""] + lines
        report += [f"   Result: {verdict(equal)}", ""]
        results.append([f"3.{number}", f"constraints {mode}", names[f"sdc {mode}"], verdict(equal)])

    # 4 clock arrivals
    for number, corner in enumerate(CORNERS, 1):
        lines, equal = compare_clocks(old[f"clocks {corner}"], new[f"clocks {corner}"])
        report += [f"4.{number} Clock arrivals, {corner} corner (ps, comment lines left out)", ""] + lines
        report += ["", f"   Result: {verdict(equal)}", ""]
        results.append([f"4.{number}", f"clock arrivals {corner}", names[f"clocks {corner}"], verdict(equal)])

    # 5 netlist, parasitics, layout, skew schedule
    report += ["5. Netlist, parasitics, GDS and skew schedule", ""]
    old_netlist = read_netlist(old["netlist"], top)
    new_netlist = read_netlist(new["netlist"], top)
    rows = []
    digests = {"netlist": ((old_netlist["size"], old_netlist["digest"]),
                           (new_netlist["size"], new_netlist["digest"]))}
    for suffix in HASHED:
        digests[suffix] = (file_digest(old[suffix]), file_digest(new[suffix]))
    for key, ((old_size, old_digest), (new_size, new_digest)) in digests.items():
        same = old_size == new_size and old_digest == new_digest
        rows.append([names[key], "old", old_size, old_digest, ""])
        rows.append(["", "new", new_size, new_digest, verdict(same)])
        results.append(["5", LABELS[key], names[key], verdict(same)])
    report += table(["file", "set", "bytes", "sha-256", "result"], rows) + [""]
    lines, equal = compare_netlist(old_netlist, new_netlist)
    report += lines + ["", f"   Netlist content: {verdict(equal)}", ""]
    results.append(["5", "netlist content", names["netlist"], verdict(equal)])

    # unlisted files
    listed = set(names.values())
    for label, folder in (("old", args.old), ("new", args.new)):
        extra = sorted(name for name in os.listdir(folder) if name not in listed)
        if extra:
            report.append(f"   Not compared, in {label}: {' '.join(extra)}")
    section_equal = all(row[3] == "equal" for row in results if row[0] == "5")
    report += ["", f"   Result: {verdict(section_equal)}", ""]

    # summary
    report += ["6. Summary", ""] + table(["section", "view", "file", "result"], results, text_columns=(0,))
    differing = sum(1 for row in results if row[3] != "equal")
    report += ["", f"   {len(results) - differing} of {len(results)} comparisons equal, {differing} differ."]

    text = "\n".join(report) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)

    # outline and pins, where the caller needs them equal
    if args.same_boundary:
        if not boundary_equal:
            print("FAIL same boundary: the abstracts' outline or pins differ, see section 1")
            sys.exit(1)
        print("PASS same boundary: outline and every pin of the abstract equal")


if __name__ == "__main__":
    try:
        main()
    except (ViewError, OSError) as error:
        sys.stderr.write(f"compare_views: {error}\n")
        sys.exit(1)
