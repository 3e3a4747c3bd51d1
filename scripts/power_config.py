#!/usr/bin/env python3
"""Power comparison configuration"""
import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("config", help="the sign-off configuration to copy")
parser.add_argument("out", help="configuration to write")
parser.add_argument("--odb", required=True)
parser.add_argument("--workload", required=True, help="a bench run's name, such as test=random,seed=1")
parser.add_argument("--from-ns", type=float, required=True)
parser.add_argument("--to-ns", type=float, required=True)
args = parser.parse_args()


def fail(message):
    print(f"power_config: FAIL {message}")
    sys.exit(1)


text = open(args.config).read()

# Point the copy at the database under study
text, count = re.subn(r'^odb = ".*"$', f'odb = "{args.odb}"', text, flags=re.M)
if count != 1:
    fail(f"{args.config} has {count} odb lines, expected one")

# Replace the run and its window in the [power] table, and nothing else.
# The table with the run (its workload line) may stand in the configuration
# or in one of its includes
# (paths from the project root, the configuration's folder's parent); an
# include that holds it is copied beside the output with the table changed,
# and the copy's include list names that copy in its place.
def set_power(text, name):
    table = re.search(r"^\[power\]\n(.*?)(?=^\[|\Z)", text, flags=re.M | re.S)
    if not table or not re.search(r"^workload = ", table.group(1), flags=re.M):
        return None
    body = table.group(1)
    for key, value in (("workload", f'"{args.workload}"'), ("from_ns", f"{args.from_ns:g}"),
                       ("to_ns", f"{args.to_ns:g}")):
        body, count = re.subn(rf"^{key} = .*$", f"{key} = {value}", body, flags=re.M)
        if count != 1:
            fail(f"[power] of {name} has {count} {key} lines, expected one")
    return text[:table.start(1)] + body + text[table.end(1):]


changed = set_power(text, args.config)
if changed is not None:
    text = changed
else:
    include = re.search(r"^include = \[(.*)\]$", text, flags=re.M)
    if not include:
        fail(f"{args.config} has no [power] table with a workload and no include")
    names = re.findall(r'"([^"]+)"', include.group(1))
    root = os.path.dirname(os.path.dirname(os.path.abspath(args.config)))
    found = []
    for name in names:
        path = os.path.join(root, name)
        if not os.path.isfile(path):
            fail(f"{args.config} includes {name}, which is not at {path}")
        copied = set_power(open(path).read(), name)
        if copied is not None:
            found.append((name, copied))
    if len(found) != 1:
        fail(f"{len(found)} files of {args.config} and its includes have a [power] table with a workload, expected one")
    name, copied = found[0]
    copy_path = os.path.join(os.path.dirname(os.path.abspath(args.out)),
                             os.path.splitext(os.path.basename(args.out))[0] + "-" + os.path.basename(name))
    with open(copy_path, "w") as file:
        file.write(copied)
    listed = [copy_path if entry == name else os.path.join(root, entry) for entry in names]
    text = text[:include.start(1)] + ", ".join(f'"{entry}"' for entry in listed) + text[include.end(1):]
    print(f"power_config: [power] of {name} copied to {copy_path}")

with open(args.out, "w") as file:
    file.write(text)
print(f"power_config: wrote {args.out} for {args.workload}, {args.from_ns:g} to {args.to_ns:g} ns")
