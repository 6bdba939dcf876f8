#!/usr/bin/env python3
"""SRAM macro set for the flow"""

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

# The memory release withdrew the 512x32 shape, so it never reaches the flow.
WITHDRAWN = {"sky130_sram_2kbyte_1rw1r_32x512_8"}

# The kit's typical view is the only one that the release ships.
VIEWS = {
    "lef": "lef/{name}.lef",
    "lib": "lib/{name}_TT_1p8V_25C.lib",
    "gds": "gds/{name}.gds",
    "verilog": "verilog/{name}.v",
}

ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"


def fail(message):
    print(f"make_macros: error: {message}", file=sys.stderr)
    sys.exit(1)


def release_macros(kit):
    names = sorted(path.stem for path in (kit / "lef").glob("sky130_sram_*.lef"))
    if not names:
        fail(f"no SRAM macros under {kit}")
    return [name for name in names if name not in WITHDRAWN]


def write_if_changed(path, text):
    if path.exists() and path.read_text() == text:
        print(f"  {path.name} unchanged")
        return
    path.write_text(text)
    print(f"  {path.name} written")


def copy_if_changed(source, target):
    if target.exists() and target.stat().st_size == source.stat().st_size \
            and target.read_bytes() == source.read_bytes():
        print(f"  {target.name} unchanged")
        return
    shutil.copyfile(source, target)
    print(f"  {target.name} copied")


def patch_lef(text, name):
    # Add a gate area to every input pin, since the kit's LEF has none and
    # the antenna checker would otherwise pass nets that break the rule.
    pins = re.findall(r"^\s*PIN (\S+)\s*\n\s*DIRECTION INPUT ;", text, re.M)
    if not pins:
        fail(f"{name}: no input pins found in the LEF")
    text, count = re.subn(r"^(\s*PIN \S+\s*\n\s*DIRECTION INPUT ;\n)",
                          lambda match: match.group(1) + ANTENNA_LINE, text, flags=re.M)
    if count != len(pins):
        fail(f"{name}: patched {count} of {len(pins)} input pins")
    print(f"  {name}: gate area on {len(pins)} input pins")
    return text


def patch_lib(text, name):
    # Drop the 0.04 ns input slew limits, which no driver meets at the slow
    # corner; the constraints keep a slew limit of their own on these pins.
    text, count = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.M)
    if count == 0:
        fail(f"{name}: no 0.04 ns max_transition found in the Liberty view")
    if re.search(r"^\s*max_transition\s*:\s*0\.04\b", text, re.M):
        fail(f"{name}: a 0.04 ns max_transition is left")
    print(f"  {name}: removed {count} pin slew limits")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk"))
                        / "sky130A/libs.ref/sky130_sram_macros")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--need", nargs="*", default=[],
                        help="macros that the design instantiates")
    args = parser.parse_args()

    if not args.kit.is_dir():
        fail(f"kit folder {args.kit} not found")
    names = release_macros(args.kit)
    print(f"make_macros: release set {', '.join(names)}")
    print(f"make_macros: withdrawn {', '.join(sorted(WITHDRAWN))}")

    # Check the design's macros against the release
    for name in args.need:
        if name in WITHDRAWN:
            fail(f"{name} is withdrawn from the memory release")
        if name not in names:
            fail(f"{name} is not in the memory release")

    # Check every view before writing any
    for name in names:
        for view, pattern in VIEWS.items():
            source = args.kit / pattern.format(name=name)
            if not source.is_file():
                fail(f"{name}: {view} view {source} is missing")

    args.out.mkdir(parents=True, exist_ok=True)

    # Remove views of withdrawn shapes left by an earlier release
    for path in sorted(args.out.iterdir()):
        if any(path.name.startswith(name) for name in WITHDRAWN):
            path.unlink()
            print(f"  {path.name} removed")

    for name in names:
        print(f"make_macros: {name}")
        lef = args.kit / VIEWS["lef"].format(name=name)
        write_if_changed(args.out / lef.name, patch_lef(lef.read_text(), name))
        lib = args.kit / VIEWS["lib"].format(name=name)
        write_if_changed(args.out / lib.name, patch_lib(lib.read_text(), name))
        for view in ("gds", "verilog"):
            source = args.kit / VIEWS[view].format(name=name)
            copy_if_changed(source, args.out / source.name)

    print(f"make_macros: {len(names)} macros in {args.out}")


if __name__ == "__main__":
    main()
