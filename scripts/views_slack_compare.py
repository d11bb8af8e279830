#!/usr/bin/env python3
import argparse
import re
import sys

GROUPS = ("setup", "hold", "input_setup", "input_hold", "output_setup", "output_hold")
REFERENCE = re.compile(r"-clock \[get_clocks (?:\{([^}]+)\}|(\S+?))\].*-reference_pin \[get_pins (?:\{([^}]+)\}|(\S+?))\]")


def fail(message):
    sys.exit(f"views_slack_compare: {message}")


def read_lines(path):
    try:
        with open(path, errors="replace") as text:
            return text.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")


def number(path, line_number, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: cannot read the number '{text}'")


# VIEW SLACKS
def view_slacks(path, corner):
    pattern = re.compile(rf"^({'|'.join(GROUPS)})_{re.escape(corner)}_ps (-?\d+(?:\.\d+)?)$")
    slacks = {}
    for line_number, line in enumerate(read_lines(path), start=1):
        if not line.strip():
            continue
        match = pattern.match(line.strip())
        if not match:
            fail(f"{path}:{line_number}: cannot read '{line.strip()}'")
        if match.group(1) in slacks:
            fail(f"{path}:{line_number}: {match.group(1)} appears twice")
        slacks[match.group(1)] = float(match.group(2))
    missing = [group for group in GROUPS if group not in slacks]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return slacks


# SIGN-OFF FACTS
# Every record is read by its kind. The slack records are those of each end,
# in ns, with the check's role and the path's start.
def signoff_slacks(path):
    worst = {}
    slacks = {}
    nearest = {}
    ended = False
    for line_number, line in enumerate(read_lines(path), start=1):
        fields = line.split("\t")
        kind = fields[0]
        if not re.fullmatch(r"[a-z_]+", kind):
            fail(f"{path}:{line_number}: cannot read the record '{line[:80]}'")
        if kind == "end":
            ended = True
        elif kind == "worst":
            if len(fields) != 3 or fields[1] not in ("max", "min"):
                fail(f"{path}:{line_number}: cannot read '{line}'")
            worst["setup" if fields[1] == "max" else "hold"] = 1000.0 * number(path, line_number, fields[2])
        elif kind == "slack":
            if len(fields) != 7 or fields[1] not in ("max", "min") or fields[3] not in ("0", "1"):
                fail(f"{path}:{line_number}: cannot read '{line}'")
            role, slack, start = fields[2], 1000.0 * number(path, line_number, fields[4]), fields[6]
            if role in ("setup", "hold") and start and "/" not in start:
                group = "input_" + role
            elif role in ("output setup", "output hold"):
                group = role.replace(" ", "_")
            else:
                continue
            slacks[group] = min(slack, slacks.get(group, slack))
        elif kind == "nearest":
            if len(fields) != 2 or "," not in fields[1]:
                fail(f"{path}:{line_number}: cannot read '{line}'")
            clock, pin = fields[1].split(",", 1)
            nearest[clock] = pin
    if not ended:
        fail(f"{path}: the report has no end record, so it was cut short")
    slacks.update(worst)
    missing = [group for group in GROUPS if group not in slacks]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return slacks, nearest


def view_references(path):
    references = {}
    for line_number, line in enumerate(read_lines(path), start=1):
        if "-reference_pin" not in line:
            continue
        match = REFERENCE.search(line)
        if not match:
            fail(f"{path}:{line_number}: cannot read the reference pin of '{line[:120]}'")
        clock = match.group(1) or match.group(2)
        references.setdefault(clock, set()).add(match.group(3) or match.group(4))
    return references


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--view-slacks", required=True)
    parser.add_argument("--view-sdc", required=True)
    parser.add_argument("--signoff", required=True, help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--bound-ps", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    ours = view_slacks(arguments.view_slacks, arguments.corner)
    theirs, nearest = signoff_slacks(arguments.signoff)
    references = view_references(arguments.view_sdc)

    # SLACKS
    lines = [f"{'mode':6} {'corner':6} {'check':13} {'signoff_ps':>10} {'view_ps':>10} {'diff_ps':>8}"]
    worst = 0.0
    for group in GROUPS:
        difference = ours[group] - theirs[group]
        worst = max(worst, abs(difference))
        lines.append(f"{arguments.mode:6} {arguments.corner:6} {group:13} {theirs[group]:10.3f} "
                     f"{ours[group]:10.3f} {difference:+8.3f}")

    # REFERENCE REGISTERS
    # The budgets must count from the register that sign-off chose, whose
    # clock path sets the port slacks even where two have the same mean.
    mismatched = []
    for clock in sorted(set(references) | set(nearest)):
        pins = references.get(clock, set())
        expected = nearest.get(clock)
        same = expected is not None and pins == {expected}
        lines.append(f"reference {clock} view {' '.join(sorted(pins)) or '-'} signoff {expected or '-'}")
        if not same:
            mismatched.append(clock)

    verdict = worst <= arguments.bound_ps and not mismatched
    lines += [f"worst_difference_ps {worst:.3f}", f"bound_ps {arguments.bound_ps}",
              "result " + ("passed" if verdict else "FAILED")]
    with open(arguments.output, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if not verdict:
        sys.stderr.write("\n".join(lines) + "\n")
    if mismatched:
        fail(f"the view's reference pins of {', '.join(mismatched)} are not sign-off's")
    if not verdict:
        fail(f"a slack differs from sign-off's by {worst:.3f} ps, over {arguments.bound_ps} ps")


if __name__ == "__main__":
    main()
