#!/usr/bin/env python3
# SRAM run-time views

import os
import re
import sys

MACROS = ["sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8"]
PDK_MACROS = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_sram_macros")


def copy_liberty(name, out_dir):
    source = os.path.join(PDK_MACROS, "lib", f"{name}_TT_1p8V_25C.lib")
    text = open(source).read()
    # Drop the 0.04 ns pin limit, which no cell meets and which stops repair at the slow corner.
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        sys.exit(f"macro_views: no 0.04 ns limit found in {source}")
    target = os.path.join(out_dir, f"{name}.lib")
    open(target, "w").write(text)
    print(f"macro_views: {target} ({count} pin limits removed)")


def copy_lef(name, out_dir):
    source = os.path.join(PDK_MACROS, "lef", f"{name}.lef")
    lines = open(source).read().splitlines()
    output = []
    count = 0
    for line in lines:
        output.append(line)
        # Give each input a gate area, so that the router protects nets into the macro.
        if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
            indent = line[: len(line) - len(line.lstrip())]
            output.append(f"{indent}ANTENNAGATEAREA 0.06 ;")
            count += 1
    if count == 0:
        sys.exit(f"macro_views: no input pins found in {source}")
    target = os.path.join(out_dir, f"{name}.lef")
    open(target, "w").write("\n".join(output) + "\n")
    print(f"macro_views: {target} ({count} inputs given a gate area)")


def main():
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    for name in MACROS:
        copy_liberty(name, out_dir)
        copy_lef(name, out_dir)


if __name__ == "__main__":
    main()
