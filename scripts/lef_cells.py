import re
import sys

PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP")


def read_lef_cells(paths):
    cells = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if line.startswith("MACRO ") and len(words) > 1:
                    name = words[1]
                    cells[name] = {"class": None, "size": None}
                elif name and words[0] == "CLASS":
                    cells[name]["class"] = " ".join(words[1:])
                elif name and words[0] == "SIZE" and len(words) >= 4:
                    cells[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    for name, cell in cells.items():
        if cell["class"] is None or cell["size"] is None:
            sys.exit("LEF macro %s has no CLASS or SIZE" % name)
    return cells


def is_physical(cell_class):
    return any(cell_class.startswith(physical) for physical in PHYSICAL_CLASSES)


def read_netlist_masters(path):
    with open(path) as source:
        text = re.sub(r"//[^\n]*", "", source.read())
    instances = []
    for statement in text.split(";"):
        words = statement.split(None, 2)
        if len(words) < 3 or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "assign"):
            continue
        if not words[2].lstrip().startswith("("):
            sys.exit("%s: unparsed statement: %s" % (path, statement.strip()[:80]))
        instances.append((words[0], words[1]))
    if not instances:
        sys.exit("%s: no instances" % path)
    return instances


def read_lef_sites(paths):
    sites = {}
    for path in paths:
        name = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if line.startswith("SITE ") and len(words) > 1:
                    name = words[1]
                elif name and words[:1] == ["SIZE"] and len(words) >= 4:
                    sites[name] = (float(words[1]), float(words[3]))
                elif name and words[:1] == ["END"]:
                    name = None
    return sites
