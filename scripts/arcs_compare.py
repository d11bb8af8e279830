#!/usr/bin/env python3
import argparse
import sys

LABELS = ("setup", "hold", "latest", "earliest")


def fail(message):
    sys.exit(f"arcs_compare: {message}")


def read_arcs(path):
    arcs = {}
    try:
        results = open(path)
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with results:
        lines = results.read().splitlines()
    if not lines or not lines[0].startswith("# written by"):
        fail(f"{path}: the first line does not say which script wrote it")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if len(fields) != 5 or fields[1] not in LABELS:
            fail(f"{path}:{number}: cannot read '{line}'")
        try:
            value = float(fields[2])
        except ValueError:
            fail(f"{path}:{number}: cannot read the value '{fields[2]}'")
        key = (fields[0], fields[1])
        if key in arcs:
            fail(f"{path}:{number}: {fields[0]} {fields[1]} appears twice")
        arcs[key] = (value, fields[3], fields[4])
    if not arcs:
        fail(f"{path}: no arcs")
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corners", required=True, nargs="+")
    parser.add_argument("--flat", required=True, help="file name with CORNER in place of the corner")
    parser.add_argument("--model", required=True, help="file name with CORNER in place of the corner")
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    rows = []
    worst = 0.0
    for corner in arguments.corners:
        flat = read_arcs(arguments.flat.replace("CORNER", corner))
        model = read_arcs(arguments.model.replace("CORNER", corner))
        if flat.keys() != model.keys():
            fail(f"{corner}: the flat and model files list different arcs")
        for key in flat:
            difference = model[key][0] - flat[key][0]
            worst = max(worst, abs(difference))
            rows.append((corner, *key, flat[key][0], model[key][0], difference, flat[key][1], flat[key][2]))

    lines = [
        f"{'corner':6} {'port':10} {'arc':8} {'flat_ps':>9} {'model_ps':>9} {'diff_ps':>8}  flat path",
    ]
    for corner, port, label, flat, model, difference, start, end in rows:
        lines.append(
            f"{corner:6} {port:10} {label:8} {flat:9.2f} {model:9.2f} {difference:+8.2f}  {start} -> {end}"
        )
    lines.append(f"worst_difference_ps {worst:.2f}")
    lines.append(f"bound_ps {arguments.bound_ps}")
    verdict = worst <= arguments.bound_ps
    lines.append("result " + ("passed" if verdict else "FAILED"))
    with open(arguments.output, "w") as report:
        report.write("# written by scripts/arcs_compare.py\n")
        report.write("# setup and hold at the input's clock port; latest and earliest output arrival after the clock edge\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not verdict:
        fail(f"a model arc differs from flat timing by {worst:.2f} ps, over {arguments.bound_ps} ps")


if __name__ == "__main__":
    main()
