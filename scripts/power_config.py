#!/usr/bin/env python3
"""Power comparison configuration"""
import argparse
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

# Replace the run and its window in the [power] table, and nothing else
table = re.search(r"^\[power\]\n(.*?)(?=^\[|\Z)", text, flags=re.M | re.S)
if not table:
    fail(f"{args.config} has no [power] table")
body = table.group(1)
for key, value in (("workload", f'"{args.workload}"'), ("from_ns", f"{args.from_ns:g}"),
                   ("to_ns", f"{args.to_ns:g}")):
    body, count = re.subn(rf"^{key} = .*$", f"{key} = {value}", body, flags=re.M)
    if count != 1:
        fail(f"[power] of {args.config} has {count} {key} lines, expected one")
text = text[:table.start(1)] + body + text[table.end(1):]

with open(args.out, "w") as file:
    file.write(text)
print(f"power_config: wrote {args.out} for {args.workload}, {args.from_ns:g} to {args.to_ns:g} ns")
