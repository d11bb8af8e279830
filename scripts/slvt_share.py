#!/usr/bin/env python3
import collections
import sys

from lef_cells import is_physical, read_lef_cells, read_netlist_masters

# Taps, fillers and decaps carry no logic and stay out of the count. Tie cells
# come in every threshold voltage like any logic cell, so they are counted.

VT_SUFFIXES = (("SLVT", "_ASAP7_75t_SL"), ("LVT", "_ASAP7_75t_L"), ("RVT", "_ASAP7_75t_R"))


def threshold(master):
    for name, suffix in VT_SUFFIXES:
        if master.endswith(suffix):
            return name
    return None


def main():
    if len(sys.argv) < 5:
        sys.exit("usage: slvt_share.py NETLIST MAX_SHARE REPORT LEF...")
    netlist_path, max_share, report_path = sys.argv[1], float(sys.argv[2]), sys.argv[3]
    lef_cells = read_lef_cells(sys.argv[4:])

    kinds = collections.Counter()
    thresholds = collections.Counter()
    masters = collections.Counter()
    for master, instance in read_netlist_masters(netlist_path):
        cell = lef_cells.get(master)
        if cell is None:
            sys.exit("%s: %s has no LEF view" % (netlist_path, master))
        if cell["class"].startswith("BLOCK"):
            kinds["macro"] += 1
        elif is_physical(cell["class"]):
            kinds["physical"] += 1
        else:
            vt = threshold(master)
            if vt is None:
                sys.exit("%s: no threshold voltage in the name %s" % (netlist_path, master))
            kinds["standard"] += 1
            thresholds[vt] += 1
            if cell["class"].startswith("CORE TIE"):
                kinds["tie"] += 1
            if vt == "SLVT":
                masters[master] += 1
    if kinds["standard"] == 0:
        sys.exit("%s: no standard cells" % netlist_path)

    share = thresholds["SLVT"] / kinds["standard"]
    verdict = "pass" if share <= max_share else "fail"
    lines = ["# written by scripts/slvt_share.py"]
    lines += ["cells_%s %d" % (vt, thresholds[vt]) for vt, suffix in VT_SUFFIXES]
    lines += ["slvt_master %s %d" % item for item in masters.most_common(20)]
    lines += [
        "macros %d" % kinds["macro"],
        "physical_only_cells %d" % kinds["physical"],
        "tie_cells %d" % kinds["tie"],
        "standard_cells %d" % kinds["standard"],
        "slvt_cells %d" % thresholds["SLVT"],
        "slvt_share: %.4f (at most %s) %s" % (share, sys.argv[2], verdict),
    ]
    with open(report_path, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if verdict != "pass":
        sys.exit(1)


if __name__ == "__main__":
    main()
