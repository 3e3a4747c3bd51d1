#!/usr/bin/env python3
# Register file Liberty copies

import argparse
import hashlib
import os
import re
import sys

MACROS = ["fakeregfile_128x64", "fakeregfile_64x64"]


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise ValueError(f"unbalanced group at offset {start}")


def strip_power(text):
    # Drop internal_power groups with the whitespace in front of them
    pieces = []
    position = 0
    removed = 0
    for match in re.finditer(r"\n[ \t]*internal_power\s*\(\s*\)\s*\{", text):
        if match.start() < position:
            continue
        pieces.append(text[position:match.start()])
        position = group_end(text, match.start())
        removed += 1
    pieces.append(text[position:])
    text = "".join(pieces)

    # Drop the leakage figure, which the specification's macro power includes
    text, leakage = re.subn(r"\n[ \t]*cell_leakage_power\s*:[^;]*;", "", text)
    return text, removed, leakage


def timing_signature(text):
    body = re.sub(r"\s+", "", text)
    groups = re.findall(r"timing\(\)\{.*?\}\}", body)
    return hashlib.sha256("".join(groups).encode()).hexdigest(), len(groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/lib/NLDM"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--macros", nargs="*", default=MACROS)
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for name in arguments.macros:
        source = os.path.join(arguments.source, f"{name}.lib")
        target = os.path.join(arguments.out, f"{name}.lib")
        print(f"liberty_copy: reading {source}")
        with open(source) as handle:
            original = handle.read()

        if f"cell({name})" not in re.sub(r"\s+", "", original):
            sys.exit(f"liberty_copy: FAIL {source} has no cell {name}")
        try:
            copy, removed, leakage = strip_power(original)
        except ValueError as error:
            sys.exit(f"liberty_copy: FAIL {source}: {error}")

        # Check that power went and timing stayed
        if removed == 0 or "internal_power" in copy or "_power(" in copy.replace("power_lut_template(", ""):
            sys.exit(f"liberty_copy: FAIL {source}: power groups not removed cleanly ({removed} found)")
        before, count = timing_signature(original)
        after, _ = timing_signature(copy)
        if count == 0 or before != after:
            sys.exit(f"liberty_copy: FAIL {source}: timing groups changed or missing ({count} found)")
        if copy.count("{") != copy.count("}"):
            sys.exit(f"liberty_copy: FAIL {target}: unbalanced braces")

        with open(target + ".tmp", "w") as handle:
            handle.write(copy)
        os.replace(target + ".tmp", target)
        print(f"liberty_copy: wrote {target} ({removed} internal_power groups and {leakage} leakage figure removed, "
              f"{count} timing groups unchanged)")


if __name__ == "__main__":
    main()
