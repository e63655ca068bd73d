#!/usr/bin/env python3
# SRAM Liberty copies for the flow

import argparse
import os
import re
import sys
from pathlib import Path

MACROS = ("sky130_sram_2kbyte_1rw1r_32x512_8", "sky130_sram_1kbyte_1rw1r_32x256_8")

# The kit gives addr0, wmask0 and addr1 a 0.04 ns transition limit that no
# standard cell can drive, and repair_design stops on it at the slow corner.
# The copy gives those pins the view's default limit (0.5 ns) instead. The
# timer applies a view's default limit to output pins only, so a copy that
# dropped the line left the pins at the constraints' 1.0 ns data limit, and
# run 23's repairs let five chirp-table address pins reach 0.50 to 0.69 ns at
# ss_100C_1v60.
PIN_LIMIT = re.compile(r"^(\s*max_transition\s*:\s*)0\.04(\s*;)", re.M)
DEFAULT_LIMIT = re.compile(r"^\s*default_max_transition\s*:\s*([0-9.]+)\s*;", re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="build/views")
    args = parser.parse_args()

    if not os.environ.get("PDK_ROOT"):
        sys.exit("copy_sram_views: PDK_ROOT is not set")
    source_dir = Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref/sky130_sram_macros/lib"
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)

    for macro in MACROS:
        views = sorted(source_dir.glob(f"{macro}_*.lib"))
        if len(views) != 1:
            sys.exit(f"copy_sram_views: expected one Liberty view of {macro}, found {len(views)}")
        text = views[0].read_text()

        # give the pins the default limit and check that no other limit moved
        defaults = DEFAULT_LIMIT.findall(text)
        if len(defaults) != 1:
            sys.exit(f"copy_sram_views: {views[0].name}: found {len(defaults)} default transition limits, expected 1")
        limit = defaults[0]
        copy, removed = PIN_LIMIT.subn(lambda match: f"{match.group(1)}{limit}{match.group(2)}", text)
        if removed != 3:
            sys.exit(f"copy_sram_views: {views[0].name}: replaced {removed} pin limits, expected 3")
        others = re.findall(r"^\s*max_transition\s*:\s*([0-9.]+)\s*;", copy, re.M)
        if others != [limit] * 3:
            sys.exit(f"copy_sram_views: {views[0].name}: pin limits {others} in the copy, expected {limit} three times")

        target = output / views[0].name
        if target.exists() and target.read_text() == copy:
            print(f"copy_sram_views: {target} unchanged")
            continue
        target.write_text(copy)
        print(f"copy_sram_views: wrote {target} with {removed} pin limits at {limit} ns")


if __name__ == "__main__":
    main()
