#!/usr/bin/env python3
import re
import sys

# Bad copies of the routed netlist, on which the figure checks must fail:
#   bypass-gates  every clock gate becomes a buffer from its clock to its output
#   slvt          every LVT cell becomes its SLVT twin
#   port-clock    the named register is clocked straight from the clock port


def bypass_gates(text):
    gate = re.compile(r"\n\s*(ICG\w*_ASAP7_75t_\w+)\s+(\\\S+|\S+)\s*\(([^;]*)\);")

    def to_buffer(found):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]*)\s*\)", found.group(3)))
        suffix = found.group(1).rsplit("_", 1)[1]
        return "\n BUFx2_ASAP7_75t_%s %s (.A(%s),\n    .Y(%s));" % (suffix, found.group(2), pins["CLK"], pins["GCLK"])

    text, count = gate.subn(to_buffer, text)
    return text, count


def slvt(text):
    return re.subn(r"^(\s*\w+)_ASAP7_75t_L(\s)", r"\1_ASAP7_75t_SL\2", text, flags=re.M)


def port_clock(text, instance, clock_port):
    start = text.find(" %s " % instance)
    if start < 0:
        sys.exit("no instance %s" % instance)
    end = text.find(";", start)
    statement = re.sub(r"\.CLK\(\s*[^()\s]*\s*\)", ".CLK(%s)" % clock_port, text[start:end], count=1)
    return text[:start] + statement + text[end:], 1


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: break_figures.py bypass-gates|slvt|port-clock NETLIST OUTPUT [INSTANCE CLOCK_PORT]")
    mode, source, target = sys.argv[1:4]
    with open(source) as netlist:
        text = netlist.read()
    if mode == "bypass-gates":
        text, count = bypass_gates(text)
    elif mode == "slvt":
        text, count = slvt(text)
    elif mode == "port-clock":
        text, count = port_clock(text, sys.argv[4], sys.argv[5])
    else:
        sys.exit("unknown mode %s" % mode)
    if count == 0:
        sys.exit("%s: nothing to change" % mode)
    with open(target, "w") as netlist:
        netlist.write(text)
    print("%s: %d changed in %s" % (mode, count, target))


if __name__ == "__main__":
    main()
