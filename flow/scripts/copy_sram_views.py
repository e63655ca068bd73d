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
# The copy drops that line, so the pins fall back to the view's default limit.
PIN_LIMIT = re.compile(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", re.M)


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

        # drop the pin limits and check that no other limit moved
        copy, removed = PIN_LIMIT.subn("", text)
        if removed != 3:
            sys.exit(f"copy_sram_views: {views[0].name}: removed {removed} pin limits, expected 3")
        if "max_transition" in copy.replace("default_max_transition", ""):
            sys.exit(f"copy_sram_views: {views[0].name}: a pin limit is left in the copy")

        target = output / views[0].name
        if target.exists() and target.read_text() == copy:
            print(f"copy_sram_views: {target} unchanged")
            continue
        target.write_text(copy)
        print(f"copy_sram_views: wrote {target} without {removed} pin limits")


if __name__ == "__main__":
    main()
