#!/usr/bin/env python3
import argparse
import sys

from netlist_reader import NetlistError, port_bits, read_module

SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
# Statements of a macro that the check reads past.
IGNORED = {"FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "SHAPE", "PROPERTY", "TAPERRULE", "MUSTJOIN", "NETEXPR",
           "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "EEQ", "LEQ", "DENSITY"}


def fail(message):
    sys.exit(f"lef_ports_check: {message}")


def statements(path):
    try:
        lef = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with lef:
        for number, line in enumerate(lef, start=1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text.rstrip(";").split()


def read_macro(path, top):
    macro = None
    pin = None
    section = None
    layer = None
    for number, words in statements(path):
        keyword = words[0]
        where = f"{path}:{number}"
        if macro is None:
            if keyword == "MACRO" and len(words) == 2 and words[1] == top:
                macro = {"size": None, "class": None, "pins": {}, "obstructions": set()}
            continue
        if keyword == "END" and len(words) == 2 and words[1] == top:
            return macro
        if section == "PORT" or section == "OBS":
            if keyword == "LAYER":
                layer = words[1]
                if section == "OBS":
                    macro["obstructions"].add(layer)
            elif keyword in ("RECT", "POLYGON"):
                if layer is None:
                    fail(f"{where}: a shape before its LAYER")
                values = [float(value) for value in words[1:] if value not in ("MASK",)]
                if keyword == "RECT":
                    if len(values) not in (4, 5):
                        fail(f"{where}: cannot read '{' '.join(words)}'")
                    box = tuple(values[-4:])
                else:
                    xs, ys = values[0::2], values[1::2]
                    box = (min(xs), min(ys), max(xs), max(ys))
                if section == "PORT":
                    pin["shapes"].append((layer, box))
            elif keyword == "VIA":
                pass
            elif keyword == "END":
                section = "PIN" if section == "PORT" else None
                layer = None
            else:
                fail(f"{where}: cannot read '{' '.join(words)}' in a {section} section")
        elif section == "PIN":
            if keyword == "DIRECTION":
                pin["direction"] = words[1]
            elif keyword == "USE":
                pin["use"] = words[1]
            elif keyword == "PORT":
                section = "PORT"
            elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
                section = None
                pin = None
            elif keyword in IGNORED or keyword.startswith("ANTENNA"):
                pass
            else:
                fail(f"{where}: cannot read '{' '.join(words)}' in pin {pin['name']}")
        elif keyword == "PIN":
            name = words[1]
            if name in macro["pins"]:
                fail(f"{where}: pin {name} appears twice")
            pin = {"name": name, "direction": None, "use": "SIGNAL", "shapes": []}
            macro["pins"][name] = pin
            section = "PIN"
        elif keyword == "OBS":
            section = "OBS"
        elif keyword == "SIZE" and len(words) == 4 and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "CLASS":
            macro["class"] = " ".join(words[1:])
        elif keyword in IGNORED:
            pass
        else:
            fail(f"{where}: cannot read '{' '.join(words)}' in macro {top}")
    fail(f"{path}: no complete MACRO {top}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--supply-layer", required=True)
    parser.add_argument("--routing-layers", required=True, help="layers that the obstructions must cover")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    macro = read_macro(arguments.lef, arguments.top)
    try:
        ports = port_bits(read_module(arguments.netlist, arguments.top))
    except NetlistError as error:
        fail(str(error))
    faults = []

    # OUTLINE
    if macro["size"] is None:
        faults.append("the macro has no SIZE")
        width = height = 0.0
    else:
        width, height = macro["size"]
    if macro["class"] != "BLOCK":
        faults.append(f"the macro is of CLASS {macro['class']}, not BLOCK")

    # SIGNAL PINS
    signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(ports.keys() - signals.keys()):
        faults.append(f"port {name} of the netlist has no pin in the LEF")
    for name in sorted(signals.keys() - ports.keys()):
        faults.append(f"pin {name} of the LEF is no port of the netlist")
    on_edge = 0
    layers = set()
    for name in sorted(signals.keys() & ports.keys()):
        pin = signals[name]
        direction = DIRECTIONS.get(pin["direction"])
        if direction != ports[name]:
            faults.append(f"pin {name} is {pin['direction']} in the LEF and {ports[name]} in the netlist")
        if not pin["shapes"]:
            faults.append(f"pin {name} has no shape")
            continue
        touches = any(
            box[0] <= 0.0 or box[1] <= 0.0 or box[2] >= width or box[3] >= height for _, box in pin["shapes"]
        )
        if touches:
            on_edge += 1
        else:
            faults.append(f"pin {name} does not reach the outline")
        layers.update(layer for layer, _ in pin["shapes"])

    # SUPPLY PINS
    for name, use in SUPPLIES.items():
        pin = macro["pins"].get(name)
        if pin is None:
            faults.append(f"supply pin {name} is missing")
            continue
        if pin["use"] != use:
            faults.append(f"supply pin {name} is USE {pin['use']}, not {use}")
        count = sum(1 for layer, _ in pin["shapes"] if layer == arguments.supply_layer)
        if count == 0:
            faults.append(f"supply pin {name} has no shape on {arguments.supply_layer}")

    # OBSTRUCTIONS
    for layer in arguments.routing_layers.split():
        if layer not in macro["obstructions"]:
            faults.append(f"no obstruction on {layer}")

    lines = [
        f"lef {arguments.lef}",
        f"netlist {arguments.netlist}",
        f"outline_um {width} {height}",
        f"signal_pins {len(signals)} netlist_ports {len(ports)} on_outline {on_edge} layers {' '.join(sorted(layers))}",
        "supply_pins " + " ".join(
            f"{name}:{sum(1 for layer, _ in macro['pins'][name]['shapes'] if layer == arguments.supply_layer)}"
            for name in SUPPLIES if name in macro["pins"]
        ) + f" on {arguments.supply_layer}",
        f"obstruction_layers {' '.join(sorted(macro['obstructions']))}",
    ]
    lines += [f"fault {fault}" for fault in faults]
    lines.append("result " + ("FAILED" if faults else "passed"))
    with open(arguments.output, "w") as report:
        report.write("# written by scripts/lef_ports_check.py\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines[:20] + (["..."] if len(lines) > 20 else [])))
    if faults:
        fail(f"{len(faults)} faults, listed in {arguments.output}")


if __name__ == "__main__":
    main()
