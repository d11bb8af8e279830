#!/usr/bin/env python3
import pathlib
import re
import sys

# The kit ships simulation models for its RVT cells alone. The LVT and SLVT cells
# share their function, so run-time copies take the LVT and SLVT suffixes. A cell
# that the testbench models itself is left out of the copies.

MODULE = re.compile(r"`timescale[^\n]*\n`celldefine\nmodule (\w+)\b.*?endmodule\n`endcelldefine\n", re.S)
PLAIN_MODULE = re.compile(r"module (\w+)\b[^;]*;.*?endmodule\n", re.S)


def defined_modules(paths):
    names = set()
    for path in paths:
        names.update(re.findall(r"^\s*module\s+(\w+)", pathlib.Path(path).read_text(), re.M))
    return names


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: cell_models.py KIT_MODEL_DIR OUTPUT_DIR SUFFIX[,SUFFIX] [TESTBENCH_MODEL...]")
    kit_dir = pathlib.Path(sys.argv[1])
    output_dir = pathlib.Path(sys.argv[2])
    suffixes = sys.argv[3].split(",")
    own_models = defined_modules(sys.argv[4:])

    sources = sorted(kit_dir.glob("asap7sc7p5t_*_RVT_*.v"))
    if not sources or not (kit_dir / "empty.v").exists():
        sys.exit("%s: no RVT cell models or no empty.v" % kit_dir)
    sources.append(kit_dir / "empty.v")
    output_dir.mkdir(parents=True, exist_ok=True)
    for suffix in suffixes:
        kept = []
        dropped = []

        def keep(found):
            if found.group(1) in own_models:
                dropped.append(found.group(1))
                return ""
            kept.append(found.group(1))
            return found.group(0)

        for path in sources:
            text = re.sub(r"_ASAP7_75t_R\b", "_ASAP7_75t_" + suffix, path.read_text())
            pattern = MODULE if "`celldefine" in text else PLAIN_MODULE
            text, count = pattern.subn(keep, text)
            if count == 0:
                sys.exit("%s: no cell model found" % path)
            target = output_dir / ("%s_%s.v" % (path.stem.replace("_RVT", ""), suffix))
            target.write_text("// written by scripts/cell_models.py from %s\n%s" % (path, text))
        print("cell_models_%s %d%s" % (suffix, len(kept), "".join(" (own model: %s)" % name for name in dropped)))


if __name__ == "__main__":
    main()
