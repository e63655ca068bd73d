#!/usr/bin/env python3
# SRAM LEF copies with antenna gate area

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")
GATE_AREA = "ANTENNAGATEAREA 0.06 ;"


def add_gate_area(text):
    pins = 0
    out = []
    lines = text.splitlines(keepends=True)
    for index, line in enumerate(lines):
        out.append(line)
        # The kit's LEF gives no antenna figures, so the router would not protect
        # nets into the macro. Each input pin gets a gate area in this copy.
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            if index > 0 and re.match(r"\s*PIN\s+\S+", lines[index - 1]):
                indent = re.match(r"(\s*)", line).group(1)
                out.append(f"{indent}{GATE_AREA}\n")
                pins += 1
    return "".join(out), pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="build/views")
    args = parser.parse_args()

    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        sys.exit("copy_sram_lef: PDK_ROOT is not set")
    source_dir = os.path.join(pdk_root, "sky130A", "libs.ref", "sky130_sram_macros", "lef")
    os.makedirs(args.output, exist_ok=True)

    for macro in MACROS:
        source = os.path.join(source_dir, macro + ".lef")
        with open(source) as handle:
            text = handle.read()
        inputs = len(re.findall(r"DIRECTION\s+INPUT\s*;", text))
        if GATE_AREA in text:
            sys.exit(f"copy_sram_lef: {source} already has antenna figures")
        copy, pins = add_gate_area(text)
        if pins == 0 or pins != inputs:
            sys.exit(f"copy_sram_lef: {macro}: {pins} of {inputs} input pins annotated")

        # write only on change, so the flow sees no new date
        target = Path(args.output) / (macro + ".lef")
        changed = not target.exists() or target.read_text() != copy
        if changed:
            target.write_text(copy)
        print(f"copy_sram_lef: {target} {'written' if changed else 'unchanged'}, {pins} input pins")


if __name__ == "__main__":
    main()
