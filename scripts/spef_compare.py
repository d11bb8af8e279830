#!/usr/bin/env python3
import argparse
import sys

CAP_UNITS = {"FF": 1e-3, "PF": 1.0, "NF": 1e3}


def fail(message):
    sys.exit(f"spef_compare: {message}")


def net_caps(path):
    names = {}
    caps = {}
    unit = None
    section = None
    try:
        spef = open(path, errors="replace")
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    with spef:
        for number, line in enumerate(spef, start=1):
            if line.startswith("*C_UNIT"):
                fields = line.split()
                if len(fields) != 3 or fields[2].upper() not in CAP_UNITS:
                    fail(f"{path}:{number}: cannot read the capacitance unit")
                unit = float(fields[1]) * CAP_UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS") or line.startswith("*D_NET"):
                section = None
            elif section == "names" and line.startswith("*"):
                fields = line.split(maxsplit=1)
                if len(fields) != 2:
                    fail(f"{path}:{number}: cannot read the name map entry")
                names[fields[0]] = fields[1].strip()
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) != 3:
                    fail(f"{path}:{number}: cannot read '{line.strip()}'")
                if unit is None:
                    fail(f"{path}: a net comes before *C_UNIT")
                name = names.get(fields[1], fields[1]).replace("\\", "")
                # Escapes differ between writers, so names are compared without them.
                if name in caps:
                    fail(f"{path}:{number}: net {name} appears twice")
                caps[name] = float(fields[2]) * unit
    if not caps:
        fail(f"{path}: no *D_NET found")
    return caps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ours", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--bound-pct", type=float, required=True, help="largest difference of the total")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    ours = net_caps(arguments.ours)
    reference = net_caps(arguments.reference)
    common = ours.keys() & reference.keys()
    only_ours = sorted(ours.keys() - reference.keys())
    only_reference = sorted(reference.keys() - ours.keys())

    # TOTALS
    total_ours = sum(ours[name] for name in common)
    total_reference = sum(reference[name] for name in common)
    difference = 100.0 * (total_ours - total_reference) / total_reference
    extra_ours = sum(ours[name] for name in only_ours)
    extra_reference = sum(reference[name] for name in only_reference)

    # SPREAD OVER NETS
    # Nets under 0.1 fF are left out of the spread, where a rounding alone moves the ratio.
    ratios = sorted(
        (ours[name] - reference[name]) / reference[name]
        for name in common
        if reference[name] > 1e-4
    )
    within = sum(abs(ratio) <= 0.05 for ratio in ratios)

    def percentile(share):
        return 100.0 * ratios[min(len(ratios) - 1, int(share * len(ratios)))]

    lines = [
        f"ours {arguments.ours}",
        f"reference {arguments.reference}",
        f"nets_common {len(common)}",
        f"nets_only_ours {len(only_ours)} {extra_ours * 1e3:.3f} fF {' '.join(only_ours[:5])}",
        f"nets_only_reference {len(only_reference)} {extra_reference * 1e3:.3f} fF {' '.join(only_reference[:5])}",
        f"total_ours_pf {total_ours:.4f}",
        f"total_reference_pf {total_reference:.4f}",
        f"total_difference_pct {difference:+.3f}",
        f"net_difference_pct_p1_p50_p99 {percentile(0.01):+.2f} {percentile(0.5):+.2f} {percentile(0.99):+.2f}",
        f"nets_within_5pct {100.0 * within / len(ratios):.1f}",
        f"bound_pct {arguments.bound_pct}",
    ]
    # Another net list means another layout, on which totals say nothing.
    verdict = abs(difference) <= arguments.bound_pct and not only_ours and not only_reference
    lines.append("result " + ("passed" if verdict else "FAILED"))
    with open(arguments.output, "w") as report:
        report.write("# written by scripts/spef_compare.py\n")
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if only_ours or only_reference:
        fail(f"the two files list different nets ({len(only_ours)} and {len(only_reference)} of their own)")
    if not verdict:
        fail(f"total capacitance differs by {difference:+.3f}%, over {arguments.bound_pct}%")


if __name__ == "__main__":
    main()
