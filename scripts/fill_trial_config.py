#!/usr/bin/env python3
"""Fill trial sign-off configuration"""

import argparse
import re
import sys


def fail(message):
    print(f"fill_trial_config: FAIL {message}", file=sys.stderr)
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("source", help="the revision's sign-off configuration")
parser.add_argument("output")
parser.add_argument("--name", required=True)
parser.add_argument("--layout", required=True, help="folder of the filled 6_final.def and 6_final.gds")
arguments = parser.parse_args()

with open(arguments.source) as source:
    lines = source.read().splitlines()

# Check the title and the layout entries
if not lines or not lines[0].startswith("# "):
    fail(f"{arguments.source} has no title line")
for key in ("def", "gds"):
    if sum(1 for line in lines if re.match(rf"{key} = \"[^\"]+\"$", line)) != 1:
        fail(f"{arguments.source} has not exactly one [files] entry {key}")
if any(line.startswith("[decks]") for line in lines):
    fail(f"{arguments.source} has a [decks] table already")

# Copy with the filled layout, the trial's own name and the density rules
output = [f"{lines[0]}, fill trial (written by scripts/fill_trial_config.py)"]
named = False
top = True
for line in lines[1:]:
    top = top and not line.startswith("[")
    if top and line.startswith("name = "):
        line = f'name = "{arguments.name}"'
        named = True
    elif top and line.startswith("design = ") and not named:
        output.append(f'name = "{arguments.name}"')
        named = True
    line = re.sub(r'^(def|gds) = "[^"]+/6_final\.(def|gds)"$',
                  lambda match: f'{match.group(1)} = "{arguments.layout}/6_final.{match.group(2)}"', line)
    output.append(line)
if not named:
    fail(f"{arguments.source} has neither a name nor a design line")
output += ["", "# Density rules of the kit, after fill", "[decks]", "density = true"]

with open(arguments.output, "w") as target:
    target.write("\n".join(output) + "\n")
print(f"fill_trial_config: wrote {arguments.output} from {arguments.source}")
