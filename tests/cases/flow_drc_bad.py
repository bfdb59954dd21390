import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("out")
args = parser.parse_args()

with open(args.report) as stream:
    text = stream.read()
if text and not text.endswith("\n"):
    text += "\n"

# One marker in the router's own format, a short between the supplies on Metal2.
marker = (
    "violation type: Short\n"
    "\tsrcs: net:VDD net:VSS\n"
    "\tbbox = (120.0000, 240.0000) - (120.2000, 240.4800) on Layer Metal2\n"
)

# REPORTS
# The marker added whole, and the same marker cut short inside its box line.
os.makedirs(args.out, exist_ok=True)
with open(os.path.join(args.out, "marker.rpt"), "w") as stream:
    stream.write(text + marker)
with open(os.path.join(args.out, "cut.rpt"), "w") as stream:
    stream.write(text + marker[: marker.index(" - (")])
print(text.count("violation type:") + 1)
