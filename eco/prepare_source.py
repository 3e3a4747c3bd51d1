#!/usr/bin/env python3
"""Patched copy of the design's sources: rtl/, model/ and tb/ with the
release's patches applied in the order given."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--patch", required=True, action="append", help="a patch, applied in the order given")
    parser.add_argument("--out", required=True, help="folder below the project root")
    arguments = parser.parse_args()

    root = os.getcwd()
    out = os.path.relpath(os.path.abspath(arguments.out), root)
    if out.startswith(".."):
        sys.exit(f"prepare_source: FAIL {arguments.out} is not below the project root")
    with open("design.json") as channel:
        design = json.load(channel)

    # Copy the RTL, the bench, the model and the specification, and the
    # files that the patches touch
    patched = []
    for patch in arguments.patch:
        with open(patch) as channel:
            touched = re.findall(r"^\+\+\+ b/(\S+)", channel.read(), flags=re.M)
        if not touched:
            sys.exit(f"prepare_source: FAIL {patch} changes no file")
        patched += [path for path in touched if path not in patched]
    copied = set(design["files"]) | set(design["bench"]["files"]) | {design["spec"], design["model"]} | set(patched)
    copied = {path for path in copied if not path.startswith("macros/")}
    shutil.rmtree(out, ignore_errors=True)
    for path in sorted(copied):
        target = os.path.join(out, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
    print(f"prepare_source: {len(copied)} files copied to {out}")

    # Apply the patches to the copy, each exactly
    for patch in arguments.patch:
        result = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-d", out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "offset" in result.stdout or "fuzz" in result.stdout:
            sys.exit(f"prepare_source: FAIL {patch} does not apply exactly\n{result.stderr}")

    # Point the design description at the copy
    def moved(path):
        return os.path.join(out, path) if path in copied else path

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["spec"] = moved(design["spec"])
    design["model"] = moved(design["model"])
    with open(os.path.join(out, "design.json"), "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
    print(f"prepare_source: {len(patched)} files patched, {out}/design.json written")


if __name__ == "__main__":
    main()
