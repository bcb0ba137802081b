#!/usr/bin/env python3
# ============================================================================
# register_map.py : ring register map from the register file RTL
# ============================================================================

import argparse
import math
import re
import sys
from pathlib import Path

WIDTH = 16


def fail(message):
    sys.exit(f"FAIL register_map: {message}")


# ----------------------------------------------------------------------------
# RTL reading
# ----------------------------------------------------------------------------

class Source:
    """The register file's lines without comments, with their numbers."""

    def __init__(self, path):
        self.path = path
        self.raw = path.read_text()
        self.lines = [(number, re.sub(r"//.*", "", line).rstrip())
                      for number, line in enumerate(self.raw.splitlines(), 1)]
        self.params = {}
        self.widths = {}
        self.counts = {}

    def where(self, number):
        return f"{self.path.name}:{number}"

    def value(self, text, number):
        """An SV constant expression of literals and localparams."""
        expression = text.strip()
        expression = re.sub(r"\d+'\((\w+)\)", r"\1", expression)
        expression = re.sub(r"(?<![\w'])'0\b", "0", expression)

        def literal(found):
            base = {"h": 16, "d": 10, "b": 2}[found[1].lower()]
            return str(int(found[2].replace("_", ""), base))

        expression = re.sub(r"\d*'[sS]?([hdbHDB])([0-9a-fA-F_]+)", literal, expression)
        expression = re.sub(r"[A-Za-z_]\w*", lambda found: str(self.params[found[0]]) if found[0] in self.params
                            else found[0], expression)
        if not re.fullmatch(r"[\d\s+\-*/()]+", expression):
            fail(f"{self.where(number)}: cannot evaluate '{text.strip()}'")
        return int(eval(expression))

    def read_declarations(self):
        for number, line in self.lines:
            found = re.match(r"\s*localparam\s+(?:int|logic\s*\[([^\]]+)\])\s+(\w+)\s*=\s*([^;]+);", line)
            if found:
                self.params[found[2]] = self.value(found[3], number)
                if found[1]:
                    high, low = (self.value(part, number) for part in found[1].split(":"))
                    self.widths[found[2]] = high - low + 1
                continue
            found = re.match(r"\s*(?:input|output)?\s*logic\s*((?:\[[^\]]+\]\s*)*)(\w+)\s*[,;]?\s*$", line)
            if found:
                dimensions = [[self.value(part, number) for part in dimension.split(":")]
                              for dimension in re.findall(r"\[([^\]]+)\]", found[1])]
                self.widths[found[2]] = dimensions[-1][0] - dimensions[-1][1] + 1 if dimensions else 1
                self.counts[found[2]] = math.prod(high - low + 1 for high, low in dimensions[:-1])

    def find(self, pattern, what):
        for number, line in self.lines:
            found = re.search(pattern, line)
            if found:
                return found, number
        fail(f"{self.path.name} has no {what}")

    def assign(self, name):
        found = re.search(rf"^\s*assign\s+{name}\s*=\s*([^;]+);", self.code(), re.M)
        return found[1].strip() if found else None

    def code(self):
        return "\n".join(line for _, line in self.lines)


def fields_of(source, expression, number):
    """Bit fields of a read expression, lowest bit first, as (low, width, signal, index)."""
    expression = expression.strip()
    items = [item.strip() for item in expression[1:-1].split(",")] if expression.startswith("{") else [expression]
    if expression.startswith("{") and not expression.endswith("}"):
        fail(f"{source.where(number)}: cannot read '{expression}'")
    fields, low = [], 0
    for item in reversed(items):
        zeros = re.fullmatch(r"(\d+)'b0+", item)
        signal = re.fullmatch(r"(\w+)(?:\[(\w+)\])?", item)
        if zeros:
            low += int(zeros[1])
            continue
        if not signal or signal[1] not in source.widths:
            fail(f"{source.where(number)}: cannot read '{item}' in '{expression}'")
        name, index = signal[1], signal[2]
        if index is None and source.counts.get(name, 1) > 1:
            fail(f"{source.where(number)}: {name} is an array and needs an index")
        width = source.widths[name]
        fields.append((low, width, name, None if index is None else index if index == "i" else int(index)))
        low += width
    if low != WIDTH:
        fail(f"{source.where(number)}: '{expression}' is {low} bits wide, not {WIDTH}")
    return fields


def read_mux(source):
    """Register addresses and their read fields, and the level words."""
    default = source.find(r"^\s*reg_rdata\s*=\s*'0\s*;", "read-data default (reg_rdata = '0)")[1]
    start = next((number for number, line in source.lines
                  if number > default and re.search(r"case\s*\(\s*reg_addr\s*\)", line)), None)
    if start is None:
        fail(f"{source.path.name} has no read-data case on reg_addr")
    registers = {}
    for number, line in source.lines:
        if number <= start or not line.strip():
            continue
        if line.strip() == "endcase":
            break
        if re.fullmatch(r"\s*default\s*:\s*;", line):
            continue
        found = re.fullmatch(r"\s*(\w+|\d+'h[0-9a-fA-F]+)\s*:\s*reg_rdata\s*=\s*(.+);", line)
        if not found:
            fail(f"{source.where(number)}: unparsable line in the read-data case: '{line.strip()}'")
        label = found[1]
        address = source.value(label, number)
        if address in registers:
            fail(f"{source.where(number)}: address 0x{address:02X} is decoded twice")
        registers[address] = {"label": label if label.startswith("ADDR_") else None,
                              "fields": fields_of(source, found[2], number), "line": number}

    words = {}
    for number, line in source.lines:
        if "level_words[i][" not in line or "level_words[i][level_offset]" in line:
            continue
        found = re.fullmatch(r"\s*level_words\[i\]\[(\d+)\]\s*=\s*(.+);", line)
        if not found:
            fail(f"{source.where(number)}: unparsable level word: '{line.strip()}'")
        words[int(found[1])] = {"fields": fields_of(source, found[2], number), "line": number}
    if sorted(words) != list(range(len(words))) or not words:
        fail(f"level words {sorted(words)} are not numbered from 0")
    return registers, words


def read_levels(source, words):
    """Base addresses of the level blocks and the names of the levels."""
    hit = source.assign("level_hit")
    index = source.assign("level_index")
    found = hit and re.fullmatch(r"!reg_addr\[7\] && reg_addr\[(\d+):(\d+)\] >= (\S+) && reg_addr\[\1:\2\] <= (\S+)"
                                 r" && level_offset <= (\S+)", hit)
    if not found:
        fail(f"cannot read the level decode 'assign level_hit = {hit}'")
    shift = int(found[2])
    first, last, top = (source.value(found[k], 0) for k in (3, 4, 5))
    if top != len(words) - 1:
        fail(f"level_hit allows offsets up to {top}, the level words go up to {len(words) - 1}")
    base = re.fullmatch(rf"reg_addr\[{found[1]}:{found[2]}\] - (\S+)", index or "")
    if not base or source.value(base[1], 0) != first:
        fail(f"level_index '{index}' does not count from the first level block")
    named = re.search(r"index (\d+) to (\d+) MSC levels, (\d+) and (\d+) SDC levels", source.raw)
    if not named:
        fail("the configuration ports do not say which level index is MSC and which SDC")
    names = {}
    for level in range(last - first + 1):
        names[level] = f"MSC level {level}" if level <= int(named[2]) else f"SDC level {level - int(named[3])}"
    return {level: (first + level) << shift for level in names}, names


# ----------------------------------------------------------------------------
# Writes, resets and the configuration copy
# ----------------------------------------------------------------------------

def blocks(source):
    """Every always_ff block as (clock, reset, lines)."""
    found, current, depth = [], None, 0
    for number, line in source.lines:
        header = re.match(r"\s*always_ff\s*@\(posedge (\w+) or negedge (\w+)\)\s*begin", line)
        if header:
            current, depth = (header[1], header[2], []), 0
        if current is None:
            continue
        current[2].append((number, line))
        depth += len(re.findall(r"\bbegin\b", line)) - len(re.findall(r"\bend\b", line))
        if depth == 0:
            found.append(current)
            current = None
    return found


def headers(lines, position):
    """The conditions and case labels above one line, innermost first."""
    indent = len(lines[position][1]) - len(lines[position][1].lstrip())
    found = []
    for number, line in reversed(lines[:position]):
        depth = len(line) - len(line.lstrip())
        if depth >= indent or not line.strip():
            continue
        indent = depth
        found.append(line.strip())
    return found


def read_writes(source):
    """Reset values, ring writes and configuration copies, by signal."""
    resets, writes, copies = {}, {}, {}
    for clock, reset, lines in blocks(source):
        for position, (number, line) in enumerate(lines):
            assignment = re.fullmatch(r"\s*(?:[\w']+:\s*)?(\w+)(\[[^\]]+\])?\s*<=\s*(.+);", line)
            if not assignment:
                continue
            target, expression = assignment[1], assignment[3].strip()
            above = headers(lines, position)
            if any(re.fullmatch(rf"if \(!{reset}\) begin", header) for header in above):
                resets[target] = (source.value(expression, number), reset)
                continue
            conditions = [re.search(r"if \((.+)\) begin", header)[1] for header in above
                          if re.search(r"if \((.+)\) begin", header)]
            labels = [re.match(r"([\w']+):", header)[1] for header in above if re.match(r"[\w']+:", header)]
            inline = re.match(r"\s*([\w']+):", line)
            if inline:
                labels.insert(0, inline[1])
            cases = [re.search(r"case \((\w+)\)", header)[1] for header in above if re.search(r"case \((\w+)\)", header)]
            entry = {"conditions": conditions, "labels": labels, "cases": cases, "value": expression,
                     "clock": clock, "line": number}
            if "reg_wdata" in expression:
                writes.setdefault(target, []).append(entry)
            elif target.startswith("cfg_") and any("apply_take" in condition for condition in conditions):
                copies[target] = entry
    return resets, writes, copies


def write_offset(source, entry, words):
    """The level word offset that a write in the level case lands in."""
    label = entry["labels"][0]
    if label != "default":
        return source.value(label, entry["line"])
    listed = set()
    for number, line in source.lines:
        found = re.match(r"\s*(\d+'d\d+)\s*:", line)
        if found:
            listed.add(source.value(found[1], number))
    rest = sorted(set(range(len(words))) - listed)
    if len(rest) != 1:
        fail(f"{source.where(entry['line'])}: the default of the level case covers offsets {rest}")
    return rest[0]


def written_bits(source, entry):
    """Bits of reg_wdata that a write stores, and a limit if it clamps."""
    value = entry["value"]
    clamp = re.fullmatch(r"reg_wdata > \d+'\((\w+)\) \? \1 : reg_wdata\[(\d+):(\d+)\]", value)
    if clamp:
        return int(clamp[3]), int(clamp[2]) - int(clamp[3]) + 1, source.params[clamp[1]]
    plain = re.fullmatch(r"reg_wdata(?:\[(\d+)(?::(\d+))?\])?", value)
    if not plain:
        fail(f"{source.where(entry['line'])}: cannot read the write '{value}'")
    if plain[1] is None:
        return 0, WIDTH, None
    high, low = int(plain[1]), int(plain[2] if plain[2] else plain[1])
    return low, high - low + 1, None


# ----------------------------------------------------------------------------
# Map
# ----------------------------------------------------------------------------

def field_name(source, signal, index, copies, bit=None):
    """A field's name from its RTL signal, or from the core copy that takes it."""
    for target, entry in copies.items():
        if bit is not None and re.fullmatch(rf"{signal}\[{bit}\]", entry["value"]):
            return target[len("cfg_"):].upper()
    if signal == "status_ring":
        items = [item.strip() for item in source.assign("status_now").strip("{}").split(",")]
        return re.sub(r"^stat_", "", items[len(items) - 1 - index]).upper()
    name = re.sub(r"^ring_|_at_ring$", "", signal)
    return name.upper()


def build(source):
    source.read_declarations()
    registers, words = read_mux(source)
    bases, level_names = read_levels(source, words)
    resets, writes, copies = read_writes(source)

    # Bits that a write strobes without storing them
    strobes = {}
    for number, line in source.lines:
        found = re.match(r"\s*assign\s+(\w+)\s*=\s*reg_wr && reg_addr == (\w+) && reg_wdata\[(\d+)\];", line)
        if found:
            strobes[found[1]] = (source.value(found[2], number), int(found[3]))

    # Configuration writes that a pending apply blocks
    gate = source.assign("config_write") or ""
    blocked_by = re.search(r"!(\w+)", gate)
    blocked_by = blocked_by[1] if blocked_by else None

    override = re.search(r"if \(core_in_reset && reg_addr >= (\S+) && reg_addr <= (\S+)\)", source.code())
    zero_in_reset = range(source.value(override[1], 0), source.value(override[2], 0) + 1) if override else range(0)

    synchronised = set(re.findall(r"\.q\s*\((\w+)\)", source.code()))
    inputs = {found[1] for found in re.finditer(r"^\s*input\s+logic\s*(?:\[[^\]]+\]\s*)*(\w+)", source.raw, re.M)}

    def describe(signal, index, low, width, address, level):
        field = {"low": low, "width": width, "signal": signal if index is None else f"{signal}[{index}]"}
        read = registers[address]["fields"] if level is None else words[address]["fields"]
        signal_low = next(start for start, _, name, _ in read if name == signal)
        bit = low - signal_low if width < source.widths[signal] else None
        field["name"] = field_name(source, signal, index if isinstance(index, int) else None, copies, bit)

        # Reset
        if signal in resets:
            field["reset"] = resets[signal][0]
        elif signal in synchronised:
            field["reset"] = 0
        elif signal in source.params:
            field["reset"] = source.params[signal]
        elif signal in inputs:
            field["reset"] = None
        else:
            fail(f"no reset value for {signal}")

        # Access and when a write takes effect
        entries = writes.get(signal, [])
        mine = []
        for entry in entries:
            if level is not None and "level_offset" in entry["cases"]:
                if write_offset(source, entry, words) == address:
                    mine.append(entry)
            elif level is None and "reg_addr" in entry["cases"]:
                if source.value(entry["labels"][0], entry["line"]) == address:
                    mine.append(entry)
            elif level is None and any("reg_addr == " in condition for condition in entry["conditions"]):
                condition = next(condition for condition in entry["conditions"] if "reg_addr == " in condition)
                if source.value(re.search(r"reg_addr == (\w+)", condition)[1], entry["line"]) == address:
                    mine.append(entry)
        notes = []
        if not mine:
            field["access"] = "R"
            field["effect"] = "--"
        else:
            entry = mine[0]
            stored_low, stored_width, limit = written_bits(source, entry)
            if stored_width != source.widths[signal] or stored_low != signal_low:
                fail(f"{source.where(entry['line'])}: {signal} is written from reg_wdata bits {stored_low} up, "
                     f"{stored_width} wide, and read at bits {signal_low} up, {source.widths[signal]} wide")
            field["access"] = "RW"
            gated = any(condition == "config_write" or condition.startswith("config_write ")
                        for condition in entry["conditions"])
            copied = [target for target, copy in copies.items() if re.search(rf"\b{signal}\b", copy["value"])]
            if copied:
                field["effect"] = "at the next apply"
            else:
                field["effect"] = "at once"
            if gated and blocked_by:
                notes.append(f"ignored while {field_name(source, blocked_by, None, copies)}")
            if limit is not None:
                notes.append(f"a value above {limit:,} stores {limit:,}")
            for target in copied:
                clamp = re.fullmatch(rf"{signal} > (\w+) \? \1 : {signal}", copies[target]["value"])
                if clamp:
                    notes.append(f"the core takes a value above {field_name(source, clamp[1], None, copies)} as "
                                 f"{field_name(source, clamp[1], None, copies)}")
        if level is None and address in zero_in_reset:
            notes.append("reads 0 while the core is in reset")
        field["notes"] = notes
        return field

    def split(fields):
        """A field that the core copy takes bit by bit becomes one field a bit."""
        result = []
        for low, width, signal, index in fields:
            taken = [bit for bit in range(width)
                     if any(re.fullmatch(rf"{signal}\[{bit}\]", copy["value"]) for copy in copies.values())]
            if width > 1 and taken == list(range(width)):
                result += [(low + bit, 1, signal, None) for bit in range(width)]
            else:
                result.append((low, width, signal, index))
        return result

    table = []
    for address, register in sorted(registers.items()):
        fields = [describe(signal, index, low, width, address, None)
                  for low, width, signal, index in split(register["fields"])]
        if register["label"]:
            prefix = register["label"][len("ADDR_"):] + "_"
            for field in fields:
                field["name"] = field["name"][len(prefix):] if field["name"].startswith(prefix) else field["name"]
        for strobe, (strobe_address, bit) in strobes.items():
            if strobe_address == address:
                effect = "sets " + field_name(source, blocked_by, None, copies) if blocked_by else "--"
                stored = [field["name"] for field in fields if field["access"] == "RW"]
                notes = ["reads 0"] + ([f"the same write stores {' and '.join(stored)}"] if stored else [])
                fields.append({"low": bit, "width": 1, "signal": strobe, "name": re.sub(r"_write$", "", strobe).upper(),
                               "reset": None, "access": "W", "effect": effect, "notes": notes})
        name = register["label"][len("ADDR_"):] if register["label"] else \
            fields[0]["name"] if len(fields) == 1 else fail(f"register 0x{address:02X} has no name")
        table.append({"address": address, "name": name, "fields": sorted(fields, key=lambda field: field["low"])})

    level_table = []
    for offset, word in sorted(words.items()):
        fields = [describe(signal, index, low, width, offset, "level") for low, width, signal, index in word["fields"]]
        names = [field["name"] for field in fields]
        common = names[0] if len(names) == 1 else re.sub(r"_+$", "", re.match(r"(\w*)_", min(names))[0]) \
            if all(name.startswith(re.match(r"(\w*)_", min(names))[0]) for name in names) else None
        if not common:
            fail(f"level word {offset} has fields {names} and no common name")
        level_table.append({"offset": offset, "name": common, "fields": fields})
    return table, level_table, bases, level_names


# ----------------------------------------------------------------------------
# Interface comparison
# ----------------------------------------------------------------------------

def interface_registers(path):
    """Rows of the interface's register tables, by address or level offset."""
    rows, levels = {}, {}
    text = path.read_text()
    for line in text.splitlines():
        found = re.match(r"\s+(0x[0-9A-Fa-f]{2})\s+``(\w+)``\s+(\S+)\s+(\S+)\s+(.*)$", line)
        if found:
            rows[int(found[1], 16)] = {"name": found[2], "access": found[3], "reset": found[4], "fields": found[5]}
        found = re.match(r"\s+\+(\d+)\s+``(\w+)``\s+(.*)$", line)
        if found:
            levels[int(found[1])] = {"name": found[2], "access": "RW", "reset": "0", "fields": found[3]}
    bases = re.search(r"start at ((?:0x[0-9A-Fa-f]+[, ]*(?:and )?)+)and the SDC levels \d and \d at (0x\w+) and (0x\w+)",
                      text.replace("\n", " "))
    if not rows or not levels or not bases:
        fail(f"{path} has no register tables or level base addresses that this script can read")
    msc = [int(value, 16) for value in re.findall(r"0x[0-9A-Fa-f]+", bases[1])]
    return rows, levels, msc + [int(bases[2], 16), int(bases[3], 16)]


def documented_fields(text):
    return {(int(high), int(low if low else high)): name
            for high, low, name in re.findall(r"\[(\d+)(?::(\d+))?\]\s*(?:``(\w+)``)?", text)}


def compare(table, level_table, bases, path):
    rows, levels, documented_bases = interface_registers(path)
    differences = []

    def reset_word(fields):
        if any(field["reset"] is None for field in fields if field["access"] != "W"):
            return None
        return sum(field["reset"] << field["low"] for field in fields if field["access"] != "W")

    def check(where, register, row):
        fields = register["fields"]
        access = "RW" if any(field["access"] == "RW" for field in fields) else "R"
        if register["name"] != row["name"]:
            differences.append(f"{where}: named {row['name']} in the interface, {register['name']} in the RTL")
        if access != row["access"]:
            differences.append(f"{where}: access {row['access']} in the interface, {access} in the RTL")
        reset = reset_word(fields)
        stated = None if row["reset"] == "--" else int(row["reset"], 16 if row["reset"].startswith("0x") else 10)
        if reset != stated:
            differences.append(f"{where}: reset {row['reset']} in the interface, "
                               f"{'not fixed' if reset is None else f'0x{reset:04X}'} in the RTL")
        stated_fields = documented_fields(row["fields"])
        if stated_fields:
            for (high, low), name in stated_fields.items():
                match = [field for field in fields if field["low"] == low and field["low"] + field["width"] - 1 == high]
                if not match:
                    differences.append(f"{where}: field [{high}:{low}] {name or ''} of the interface is not a field in the RTL")
                elif name and match[0]["name"] != name:
                    differences.append(f"{where}: bits [{high}:{low}] named {name} in the interface, {match[0]['name']} in the RTL")
            for field in fields:
                key = (field["low"] + field["width"] - 1, field["low"])
                if key not in stated_fields:
                    differences.append(f"{where}: RTL field {field['name']} [{key[0]}:{key[1]}] has no bits in the interface")
        elif len(fields) != 1 or fields[0]["width"] != WIDTH:
            differences.append(f"{where}: the interface gives no bits, the RTL has "
                               + ", ".join(f"{field['name']} [{field['low'] + field['width'] - 1}:{field['low']}]"
                                           for field in fields))

    for register in table:
        row = rows.pop(register["address"], None)
        where = f"0x{register['address']:02X}"
        if row is None:
            differences.append(f"{where}: {register['name']} is decoded in the RTL and missing from the interface")
        else:
            check(where, register, row)
    for address, row in sorted(rows.items()):
        differences.append(f"0x{address:02X}: {row['name']} is in the interface and not decoded in the RTL")
    for register in level_table:
        row = levels.pop(register["offset"], None)
        where = f"level +{register['offset']}"
        if row is None:
            differences.append(f"{where}: {register['name']} is missing from the interface")
        else:
            check(where, register, row)
    if sorted(bases.values()) != sorted(documented_bases):
        differences.append(f"level bases {[hex(value) for value in documented_bases]} in the interface, "
                           f"{[hex(value) for value in bases.values()]} in the RTL")
    return differences


def adopt_names(table, level_table, path):
    """Register and field names of the interface, where it names the same bits."""
    rows, levels, _ = interface_registers(path)
    for register, row in [(register, rows.get(register["address"])) for register in table] + \
                         [(register, levels.get(register["offset"])) for register in level_table]:
        if row is None:
            continue
        stated = documented_fields(row["fields"])
        for field in register["fields"]:
            name = stated.get((field["low"] + field["width"] - 1, field["low"]))
            if name:
                field["name"] = name
            elif field["name"] == register["name"]:
                field["name"] = row["name"]
        register["name"] = row["name"]


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------

def rst_table(caption, header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    line = lambda cells: ("   " + "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths))).rstrip()
    return [f".. table:: {caption}", "", rule, line(header), rule, *map(line, rows), rule, ""]


def bits(field):
    high = field["low"] + field["width"] - 1
    return f"[{high}:{field['low']}]" if field["width"] > 1 else f"[{high}]"


def reset_text(field):
    if field["access"] == "W":
        return "--"
    if field["reset"] is None:
        return "live"
    return f"0x{field['reset']:X}" if field["width"] > 4 and field["reset"] else str(field["reset"])


def effect_text(field):
    parts = ([] if field["effect"] == "--" else [field["effect"]]) + field["notes"]
    return "; ".join(parts) if parts else "--"


def write(table, level_table, bases, level_names, source_path, names_path, out):
    named = f",\n   with the names of {names_path.parent.name}/{names_path.name}" if names_path else ""
    text = ["..",
            "   " + "=" * 74,
            "   register_map.rst : Gemshorn-CDEC ring registers and fields",
            "   " + "=" * 74,
            "",
            f"   Generated by scripts/register_map.py from {source_path.parent.name}/{source_path.name}{named}.",
            "   Edit the RTL or the generator, not this file.",
            "",
            "============================",
            "Gemshorn-CDEC register map",
            "============================",
            "",
            "1. Registers",
            "============",
            "",
            f"Every register is {WIDTH} bits wide and is reached through the register ring (Gemshorn-CDEC",
            "interface, section 4). Addresses that are not listed read 0 and ignore writes, and",
            "bits that no field covers read 0. The fields are listed below, with their reset values",
            "after ``rst_n`` and the time at which a write takes effect. A field marked \"at once\"",
            "changes on the ``ring_clk`` edge that executes the write command, and one marked \"at",
            "the next apply\" changes the ring's copy at once and the core's copy when the core takes",
            "the configuration after an apply (Gemshorn-CDEC interface, section 4.2). \"live\" fields",
            "follow the state of the chip.",
            ""]
    rows = []
    for register in table:
        for position, field in enumerate(register["fields"]):
            first = position == 0
            rows.append([f"0x{register['address']:02X}" if first else "..", register["name"] if first else "..",
                         bits(field), f"``{field['name']}``", field["access"], reset_text(field), effect_text(field)])
    # A simple table takes a blank first column as a continued row, so later
    # fields of a register repeat it as "..".
    text += rst_table("Registers", ["Address", "Register", "Bits", "Field", "Access", "Reset", "Write takes effect"], rows)

    text += ["2. Level registers",
             "==================",
             "",
             f"Each decoder level has a block of {len(level_table)} registers at a base address, listed below.",
             ""]
    text += rst_table("Level blocks", ["Level", "Base", "Addresses"],
                      [[level_names[level], f"0x{base:02X}", f"0x{base:02X} to 0x{base + len(level_table) - 1:02X}"]
                       for level, base in sorted(bases.items())])
    text += ["The registers of a block are listed below by their offset from the base.", ""]
    rows = []
    for register in level_table:
        for position, field in enumerate(register["fields"]):
            first = position == 0
            rows.append([f"+{register['offset']}" if first else "..", register["name"] if first else "..",
                         bits(field), f"``{field['name']}``", field["access"], reset_text(field), effect_text(field)])
    text += rst_table("Level registers", ["Offset", "Register", "Bits", "Field", "Access", "Reset", "Write takes effect"],
                      rows)
    Path(out).write_text("\n".join(text).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the ring register map from the register file RTL.")
    parser.add_argument("rtl", help="the register file (rtl/cdec_registers.sv)")
    parser.add_argument("out", help="reStructuredText register map")
    parser.add_argument("--interface", help="the interface specification, to compare with")
    args = parser.parse_args()
    source_path = Path(args.rtl)
    if not source_path.is_file():
        fail(f"no file {source_path}")
    if args.interface and not Path(args.interface).is_file():
        fail(f"no file {args.interface}")

    source = Source(source_path)
    table, level_table, bases, level_names = build(source)
    differences = []
    if args.interface:
        differences = compare(table, level_table, bases, Path(args.interface))
        adopt_names(table, level_table, Path(args.interface))
    write(table, level_table, bases, level_names, source_path, Path(args.interface) if args.interface else None, args.out)
    count = sum(len(register["fields"]) for register in table + level_table)
    print(f"register_map: {len(table)} registers and {len(level_table)} in each of {len(bases)} level blocks, "
          f"{count} fields, in {args.out}")
    for difference in differences:
        print(f"DIFFER {difference}")


main()
