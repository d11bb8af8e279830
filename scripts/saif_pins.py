#!/usr/bin/env python3
import re
import sys

# The simulator records the activity of the netlist's nets but not of the pins of
# the library cells on them, and the timer's SAIF reader annotates pins only. Each
# pin therefore takes the activity of its net, which in a zero-delay run is exact.

STATEMENT_SKIP = ("module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)")


def plain_name(name):
    if name.startswith("\\"):
        return name[1:]
    return name


def saif_name(name):
    return name.replace("[", r"\[").replace("]", r"\]")


def unknown_time(figures):
    found = re.search(r"\(TX\s+(\d+)\)", figures)
    return int(found.group(1)) if found else 0


def read_netlist(path):
    with open(path) as source:
        text = source.read()
    text = re.sub(r"//[^\n]*", "", text)
    cells = []
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in STATEMENT_SKIP:
            continue
        master, instance, rest = words
        pins = []
        for pin, net in CONNECTION.findall(rest):
            if net.startswith("{"):
                bits = [plain_name(bit.strip()) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(bits):
                    pins.append(("%s[%d]" % (pin, len(bits) - 1 - index), bit))
            elif net:
                pins.append((pin, plain_name(net)))
        cells.append((master, plain_name(instance), pins))
    return cells


def read_saif(path, scope):
    with open(path) as source:
        text = source.read()
    header = {}
    for key in ("DURATION", "TIMESCALE"):
        found = re.search(r"\(%s\s+([^)]*)\)" % key, text)
        if not found:
            sys.exit("%s: no %s" % (path, key))
        header[key] = found.group(1).strip()

    # nets directly under the scope
    nets = {}
    path_names = []
    in_net_block = False
    for line in text.splitlines():
        stripped = line.strip()
        if stripped.startswith("(INSTANCE"):
            path_names.append(stripped.split(None, 1)[1].strip())
            continue
        if stripped == "(NET":
            in_net_block = True
            continue
        if stripped == ")":
            if in_net_block:
                in_net_block = False
            elif path_names:
                path_names.pop()
            continue
        if in_net_block and path_names == scope:
            found = re.match(r"\((\S+)\s+(.*)\)$", stripped)
            if not found:
                sys.exit("%s: unparsed net line: %s" % (path, stripped))
            nets[found.group(1).replace("\\", "")] = found.group(2)
    if not nets:
        sys.exit("%s: no nets under %s" % (path, "/".join(scope)))
    return header, nets


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: saif_pins.py NETLIST NET_SAIF SCOPE PIN_SAIF START_NS END_NS")
    netlist_path, net_saif_path, scope_text, output_path = sys.argv[1:5]
    start_ns, end_ns = (int(value) for value in sys.argv[5:7])
    scope = scope_text.split("/")
    header, nets = read_saif(net_saif_path, scope)

    # window
    found = re.fullmatch(r"(\d+)\s*(ps|ns|fs)", header["TIMESCALE"])
    if not found:
        sys.exit("%s: unparsed TIMESCALE %s" % (net_saif_path, header["TIMESCALE"]))
    unit_ns = int(found.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0}[found.group(2)]
    duration_ns = int(header["DURATION"]) * unit_ns
    if abs(duration_ns - (end_ns - start_ns)) > 1e-6:
        sys.exit("%s: lasts %g ns, not the window of %d ns from %d" % (net_saif_path, duration_ns, end_ns - start_ns,
                                                                     start_ns))
    unknown_share = sum(unknown_time(figures) for figures in nets.values()) / (len(nets) * int(header["DURATION"]))
    cells = read_netlist(netlist_path)

    pin_count = 0
    missing = set()
    with open(output_path, "w") as output:
        output.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DESIGN )\n")
        output.write("(PROGRAM_NAME \"scripts/saif_pins.py\")\n(DIVIDER / )\n")
        output.write("(TIMESCALE %s)\n(DURATION %s)\n" % (header["TIMESCALE"], header["DURATION"]))
        for name in scope:
            output.write("(INSTANCE %s\n" % name)

        # top-level ports and nets
        output.write("(NET\n")
        for net, figures in nets.items():
            output.write("(%s %s)\n" % (saif_name(net), figures))
        output.write(")\n")

        # cell pins
        for master, instance, pins in cells:
            lines = []
            for pin, net in pins:
                figures = nets.get(net)
                if figures is None:
                    missing.add(net)
                    continue
                lines.append("(%s %s)\n" % (saif_name(pin), figures))
            if lines:
                output.write("(INSTANCE %s\n(NET\n" % saif_name(instance))
                output.writelines(lines)
                output.write(")\n)\n")
                pin_count += len(lines)

        output.write(")\n" * len(scope))
        output.write(")\n")

    print("saif_window_ns %d %d" % (start_ns, end_ns))
    print("saif_nets %d" % len(nets))
    print("saif_unknown_time_pct %.3f" % (100.0 * unknown_share))
    print("saif_cells %d" % sum(1 for cell in cells if cell[2]))
    print("saif_pins %d" % pin_count)
    print("saif_nets_missing %d" % len(missing))
    if missing:
        sys.exit("nets with no activity, such as %s" % ", ".join(sorted(missing)[:5]))


if __name__ == "__main__":
    main()
