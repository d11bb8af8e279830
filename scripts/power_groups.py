#!/usr/bin/env python3
import argparse
import collections
import gzip
import json
import math
import re
import sys
import tomllib

GROUPS = (
    ("root_tree", "Clock tree, root to the gates"),
    ("gated_tree", "Clock tree, after the gates"),
    ("clock_gate", "Clock gates"),
    ("flop", "Flip-flops"),
    ("other", "Other logic"),
)
STANDARD_GROUPS = [key for key, label in GROUPS]
TSV_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")
SCALE_MW = 1e3


class InputError(Exception):
    pass


# LIBERTY
GROUP_OPEN = re.compile(r"(\w+)\s*\(\s*(.*?)\s*\)$", re.S)
SIMPLE_ATTRIBUTE = re.compile(r'(\w+)\s*:\s*("[^"]*"|[^;"\s][^;"]*?)$')
COMPLEX_ATTRIBUTE = re.compile(r"\w+\s*\(.*\)$", re.S)
CELL_HEADER = re.compile(r'^[ \t]*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', re.M)
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{};\n]|[^"{};\n]+')


def liberty_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as source:
            text = source.read()
    except (OSError, EOFError) as error:
        raise InputError("%s: %s" % (path, error))
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return text.replace("\\\n", " ")


def liberty_statements(text, line):
    # Some views end an attribute at the line, without a semicolon.
    statement = ""
    for token in TOKEN.finditer(text):
        piece = token.group(0)
        body = statement.strip()
        if piece == "\n":
            line += 1
            if SIMPLE_ATTRIBUTE.match(body) or (COMPLEX_ATTRIBUTE.match(body) and body.count("(") == body.count(")")):
                yield line, "attribute", body
                statement = ""
            else:
                statement += " "
        elif piece == "{":
            yield line, "open", body
            statement = ""
        elif piece == "}":
            if body:
                yield line, "attribute", body
            yield line, "close", ""
            statement = ""
        elif piece == ";":
            if body:
                yield line, "attribute", body
            statement = ""
        else:
            statement += piece
    if statement.strip():
        raise InputError("text after the last closing brace: %s" % statement.strip()[:60])


def parse_cell(path, name, text, line):
    cell = {"pins": {}, "sequential": False, "clock_gate": False, "memory": False, "file": path}
    stack = [("cell", name)]
    for line, kind, body in liberty_statements(text, line):
        if kind == "open":
            match = GROUP_OPEN.match(body)
            if not match:
                raise InputError("%s:%d: unparsed group: %s" % (path, line, body[:80]))
            group, argument = match.group(1), match.group(2).strip('"')
            stack.append((group, argument))
            if len(stack) == 2 and group in ("pin", "bus"):
                cell["pins"][argument] = {"direction": None, "clock": False, "function": None}
            elif len(stack) == 2 and group in ("ff", "latch", "statetable"):
                cell["sequential"] = True
            elif len(stack) == 2 and group == "memory":
                cell["memory"] = True
        elif kind == "close":
            if not stack:
                raise InputError("%s:%d: unbalanced braces in %s" % (path, line, name))
            stack.pop()
            if not stack:
                return cell
        else:
            simple = SIMPLE_ATTRIBUTE.match(body)
            if not simple:
                if COMPLEX_ATTRIBUTE.match(body):
                    continue
                raise InputError("%s:%d: unparsed statement: %s" % (path, line, body[:80]))
            key, value = simple.group(1), simple.group(2).strip('"')
            if len(stack) == 1 and key == "clock_gating_integrated_cell":
                cell["clock_gate"] = True
            elif len(stack) == 2 and stack[-1][0] in ("pin", "bus"):
                pin = cell["pins"][stack[-1][1]]
                if key == "direction":
                    pin["direction"] = value
                elif key == "clock" and value == "true":
                    pin["clock"] = True
                elif key == "function":
                    pin["function"] = value
    raise InputError("%s: cell %s is cut short" % (path, name))


def function_kind(function, inputs):
    if len(inputs) != 1 or function is None:
        return None
    name = re.escape(inputs[0])
    plain = function.replace(" ", "")
    if re.fullmatch(r"\(?%s\)?" % name, plain):
        return "buffer"
    if re.fullmatch(r"\(?(!%s|%s')\)?|!\(%s\)" % (name, name, name), plain):
        return "inverter"
    return None


def read_liberty(paths, masters):
    # Only the cells that the netlist uses are parsed.
    cells = {}
    for path in paths:
        text = liberty_text(path)
        headers = list(CELL_HEADER.finditer(text))
        if not headers:
            raise InputError("%s: no cells" % path)
        for index, header in enumerate(headers):
            name = header.group(1)
            if name not in masters or name in cells:
                continue
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            line = text.count("\n", 0, header.end()) + 1
            cell = parse_cell(path, name, text[header.end():end], line)
            for pin_name, pin in cell["pins"].items():
                if pin["direction"] not in ("input", "output", "inout", "internal"):
                    raise InputError("%s: pin %s of %s has no direction" % (path, pin_name, name))
            inputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "input"]
            outputs = [data for data in cell["pins"].values() if data["direction"] == "output"]
            cell["repeater"] = None
            if not cell["sequential"] and not cell["clock_gate"] and len(outputs) == 1:
                cell["repeater"] = function_kind(outputs[0]["function"], inputs)
            cells[name] = cell
    return cells


# NETLIST
ESCAPED = r"\\\S+"
PLAIN = r"[A-Za-z_][\w$]*(?:\s*\[\d+\])?"
NET_TERM = r"(?:%s(?:\s*\[\d+\])?|%s|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+)" % (ESCAPED, PLAIN)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*(\{[^}]*\}|%s)?\s*\)\s*(,|$)" % NET_TERM)
INSTANCE = re.compile(r"(%s|[A-Za-z_]\w*)\s+(%s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$" % (ESCAPED, ESCAPED), re.S)


def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        return name[1:].split()[0]
    return re.sub(r"\s+", "", name)


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    statements = text.split(";")
    if not statements or not statements[0].strip().startswith("module"):
        raise InputError("%s: no module header" % path)
    if statements[-1].strip() != "endmodule":
        raise InputError("%s: does not end with endmodule (cut short?)" % path)
    instances = {}
    for statement in statements[1:-1]:
        body = statement.strip()
        if not body or body.split(None, 1)[0] in DECLARATIONS:
            continue
        match = INSTANCE.fullmatch(body)
        if not match:
            raise InputError("%s: unparsed statement: %s" % (path, body[:100]))
        master, instance, connection_text = match.groups()
        pins = []
        position = 0
        while position < len(connection_text.rstrip()):
            connection = CONNECTION.match(connection_text, position)
            if not connection:
                raise InputError("%s: unparsed connection of %s: %s" % (path, instance,
                                                                        connection_text[position:position + 60]))
            pin, net = connection.group(1), connection.group(2)
            if net and net.startswith("{"):
                bits = [plain_name(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins.append(("%s[%d]" % (pin, len(bits) - 1 - index), bit))
            elif net:
                pins.append((pin, plain_name(net)))
            position = connection.end()
        name = plain_name(instance)
        if name in instances:
            raise InputError("%s: instance %s twice" % (path, name))
        instances[name] = (master, pins)
    if not instances:
        raise InputError("%s: no instances" % path)
    return instances


# CLOCK NETS
def pin_data(cell, pin):
    return cell["pins"].get(pin) or cell["pins"].get(pin.split("[")[0])


def classify(instances, cells, netlist_path):
    drivers = {}
    clock_sinks = []
    for instance, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            if pins:
                raise InputError("%s: %s (%s) has connections but no Liberty cell" % (netlist_path, instance, master))
            continue
        for pin, net in pins:
            data = pin_data(cell, pin)
            if data is None:
                raise InputError("%s: %s has no pin %s" % (master, instance, pin))
            if re.fullmatch(r"\d+'.*", net):
                continue
            if data["direction"] == "output":
                if net in drivers:
                    raise InputError("%s: net %s has two drivers" % (netlist_path, net))
                drivers[net] = instance
            elif data["clock"]:
                clock_sinks.append((instance, net))

    # Walk back from every clock pin through repeaters and clock gates.
    clock_nets = {}
    pending = [net for instance, net in clock_sinks]
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets[net] = drivers.get(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        master, pins = instances[driver]
        cell = cells[master]
        if cell["repeater"] or cell["clock_gate"]:
            for pin, input_net in pins:
                data = pin_data(cell, pin)
                if data["direction"] == "input" and (cell["repeater"] or data["clock"]):
                    pending.append(input_net)

    # A clock net lies after the gates when a gate drives it through repeaters.
    gated = set()
    for net, driver in clock_nets.items():
        walk = net
        while walk in clock_nets and clock_nets[walk] is not None:
            master, pins = instances[clock_nets[walk]]
            cell = cells[master]
            if cell["clock_gate"]:
                gated.add(net)
                break
            if not cell["repeater"]:
                break
            walk = next(input_net for pin, input_net in pins if pin_data(cell, pin)["direction"] == "input")

    groups = {}
    for instance, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            groups[instance] = "physical"
            continue
        outputs = [net for pin, net in pins if pin_data(cell, pin)["direction"] == "output"]
        if cell["memory"]:
            groups[instance] = "sram"
        elif cell["clock_gate"]:
            groups[instance] = "clock_gate"
        elif cell["sequential"]:
            groups[instance] = "flop"
        elif cell["repeater"] and outputs and outputs[0] in clock_nets:
            groups[instance] = "gated_tree" if outputs[0] in gated else "root_tree"
        else:
            groups[instance] = "other"
    roots = sorted(net for net, driver in clock_nets.items() if driver is None)
    from_logic = sum(1 for driver in clock_nets.values()
                     if driver is not None and groups[driver] not in ("root_tree", "gated_tree", "clock_gate"))
    return groups, {"clock_nets": len(clock_nets), "clock_nets_after_gates": len(gated),
                    "clock_nets_from_logic": from_logic, "clock_roots": " ".join(roots)}


# POWER TABLES
def read_power(path, instances):
    rows = {}
    try:
        source = open(path)
    except OSError as error:
        raise InputError("%s: %s" % (path, error.strerror))
    with source:
        header = source.readline().rstrip("\n").split("\t")
        if header != TSV_HEADER:
            raise InputError("%s: header is not %s" % (path, " ".join(TSV_HEADER)))
        for number, line in enumerate(source, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(TSV_HEADER):
                raise InputError("%s:%d: unparsed row" % (path, number))
            instance, master = fields[0], fields[1]
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise InputError("%s:%d: unparsed figure" % (path, number))
            if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
                raise InputError("%s:%d: figure is not a number" % (path, number))
            if instance not in instances:
                raise InputError("%s:%d: %s is not in the netlist" % (path, number, instance))
            if instances[instance][0] != master:
                raise InputError("%s:%d: %s is %s in the netlist" % (path, number, instance, instances[instance][0]))
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise InputError("%s:%d: parts do not add up to the total" % (path, number))
            rows[instance] = (total, leakage)
    return rows


def sum_groups(rows, groups, path):
    totals = collections.defaultdict(lambda: [0.0, 0.0])
    for instance, group in groups.items():
        if instance not in rows:
            if group != "physical":
                raise InputError("%s: no row for %s" % (path, instance))
            continue
        total, leakage = rows[instance]
        if group == "physical" and (total != 0.0 or leakage != 0.0):
            raise InputError("%s: power on the physical cell %s" % (path, instance))
        totals[group][0] += total * SCALE_MW
        totals[group][1] += leakage * SCALE_MW
    return totals


def configured_macros(path):
    try:
        with open(path, "rb") as source:
            settings = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError("%s: %s" % (path, error))
    figures = settings.get("power", {}).get("macro_mw")
    if not isinstance(figures, dict) or not figures:
        raise InputError("%s: no [power] macro_mw" % path)
    return figures


def check_report(path, label, column):
    try:
        with open(path) as source:
            figures = json.load(source)["figures"]
        expected = {"power_mw": figures["power_mw"], "macro_power_mw": figures["macro_power_mw"]}
    except (OSError, ValueError, KeyError) as error:
        raise InputError("%s: no power figures (%s)" % (path, error))
    found = {"power_mw": column["total"][0], "macro_power_mw": column["sram"][0] + column["sram_configured"][0]}
    lines = []
    for key, value in expected.items():
        if abs(found[key] - value) > 1e-3:
            raise InputError("%s: %s %.4f, but the %s column gives %.4f" % (path, key, value, label, found[key]))
        lines.append("%s: %s %.4f mW matches the table" % (label, key, value))
    return lines


# TABLE
def rst_table(header, rows):
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [row[0].ljust(widths[0])] + [cell.rjust(width) for cell, width in zip(row[1:], widths[1:])]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--column", nargs=2, action="append", required=True, metavar=("LABEL", "TSV"))
    parser.add_argument("--configured", nargs=2, action="append", default=[], metavar=("LABEL", "TOML"),
                        help="adds the configured macro power of a settings file to a column")
    parser.add_argument("--report", nargs=2, action="append", default=[], metavar=("LABEL", "JSON"),
                        help="checks a column against the power figures of a report")
    parser.add_argument("--difference", nargs=2, metavar=("FROM", "TO"))
    parser.add_argument("--output")
    options = parser.parse_args()

    try:
        instances = read_netlist(options.netlist)
        cells = read_liberty(options.liberty, {master for master, pins in instances.values()})
        groups, clock_figures = classify(instances, cells, options.netlist)
        counts = collections.Counter(groups.values())
        sram_masters = collections.Counter(instances[name][0] for name, group in groups.items() if group == "sram")

        labels = [label for label, path in options.column]
        if len(set(labels)) != len(labels):
            raise InputError("a column label is given twice")
        columns = {}
        for label, path in options.column:
            totals = sum_groups(read_power(path, instances), groups, path)
            column = {group: tuple(totals[group]) for group in STANDARD_GROUPS + ["sram"]}
            column["sram_configured"] = (0.0, 0.0)
            columns[label] = column
        for label, path in options.configured:
            if label not in columns:
                raise InputError("--configured names no column %s" % label)
            figures = configured_macros(path)
            configured = 0.0
            for master, mw in figures.items():
                configured += sram_masters.get(master, 0) * float(mw)
            columns[label]["sram_configured"] = (configured, 0.0)
        for column in columns.values():
            column["cells"] = tuple(sum(column[group][part] for group in STANDARD_GROUPS) for part in (0, 1))
            column["total"] = tuple(column["cells"][part] + column["sram"][part] + column["sram_configured"][part]
                                    for part in (0, 1))
        checks = []
        for label, path in options.report:
            if label not in columns:
                raise InputError("--report names no column %s" % label)
            checks += check_report(path, label, columns[label])
        if options.difference and any(label not in columns for label in options.difference):
            raise InputError("--difference names an unknown column")
    except InputError as error:
        sys.exit("power_groups.py: %s" % error)

    rows_spec = [(key, label, counts[key]) for key, label in GROUPS]
    rows_spec += [("cells", "Standard cells", sum(counts[key] for key in STANDARD_GROUPS)),
                  ("sram", "SRAM, Liberty power", counts["sram"]),
                  ("sram_configured", "SRAM, configured figure", counts["sram"]),
                  ("total", "Total", None)]
    header = ["Group", "Cells"]
    for label in labels:
        header += [label, "leakage"]
    if options.difference:
        header.append("difference")
    rows = []
    for key, label, count in rows_spec:
        row = [label, "" if count is None else str(count)]
        for name in labels:
            total, leakage = columns[name][key]
            row += ["%.4f" % total, "%.4f" % leakage]
        if options.difference:
            before, after = (columns[name][key][0] for name in options.difference)
            row.append("%+.4f" % (after - before))
        rows.append(row)

    lines = ["Power by group in mW (written by scripts/power_groups.py)", ""]
    lines += rst_table(header, rows)
    if options.difference:
        lines += ["", "The difference is %s less %s." % (options.difference[1], options.difference[0])]
    lines += [""] + ["%s %s" % item for item in clock_figures.items()]
    lines += checks
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if options.output:
        with open(options.output, "w") as output:
            output.write(text)


if __name__ == "__main__":
    main()
