import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("out")
args = parser.parse_args()

with open(args.spef) as stream:
    lines = stream.read().split("\n")

names = {}
for line in lines:
    match = re.match(r"(\*\d+) (\S+)$", line)
    if match:
        names[match.group(1)] = match.group(2)
    elif line.startswith("*D_NET"):
        break

# NET SECTIONS
sections = []
start = None
for number, line in enumerate(lines):
    if line.startswith("*D_NET"):
        start = number
    elif line.startswith("*END") and start is not None:
        sections.append((start, number + 1))
        start = None

# CHOSEN NETS
# Two top-level nets with a driver and a load, whose names read the same in the SPEF and the gate.
chosen = []
for start, end in sections:
    key = lines[start].split()[1]
    name = names.get(key, key)
    pins = [line for line in lines[start:end] if line.startswith(("*I ", "*P "))]
    if "/" not in name and len(pins) >= 2:
        chosen.append((start, end, key, name))
    if len(chosen) == 2:
        break
if len(chosen) != 2:
    raise SystemExit(f"{args.spef}: fewer than two top-level nets with a driver and a load")

# One section is dropped, and the other is given a net name that the layout lacks.
(dropped_start, dropped_end, _, dropped), (renamed_start, _, renamed_key, renamed) = chosen
lines[renamed_start] = lines[renamed_start].replace(f"*D_NET {renamed_key} ", f"*D_NET {renamed}_absent ", 1)
del lines[dropped_start:dropped_end]

with open(args.out, "w") as stream:
    stream.write("\n".join(lines))
print(dropped)
print(renamed)
