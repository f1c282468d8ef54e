# Faulty inputs for the scan shift check

import re
import sys
from pathlib import Path

if len(sys.argv) not in (4, 5):
    sys.exit("usage: tests/scan/faults.py NETLIST CHAINS OUT_DIR [DEF]")
netlist = Path(sys.argv[1]).read_text()
chains = Path(sys.argv[2]).read_text().splitlines()
out = Path(sys.argv[3])
out.mkdir(parents=True, exist_ok=True)

# Find the scan inputs of the scan flip-flops
flops = []
for match in re.finditer(r"^ (SDF\w+) (\S+) +\((.*?)\);", netlist, re.M | re.S):
    pin = re.search(r"\.SI\(([^()]*)\)", match.group(3))
    if pin:
        flops.append((match.group(2), match.start(3) + pin.start(1), match.start(3) + pin.end(1)))
print(f"Faults: {len(flops)} scan flip-flops in {sys.argv[1]}")
if len(flops) < 2000:
    sys.exit("Faults: too few scan flip-flops to pick from")


def replace(text, edits):
    for start, end, word in sorted(edits, reverse=True):
        text = text[:start] + word + text[end:]
    return text


# Swap the scan inputs of two flip-flops
first, second = flops[0], flops[1000]
first_net = netlist[first[1]:first[2]]
second_net = netlist[second[1]:second[2]]
swapped = replace(netlist, [(first[1], first[2], second_net), (second[1], second[2], first_net)])
(out / "swapped.v").write_text(swapped)
print(f"Faults: swapped.v has {first[0]} on {second_net} and {second[0]} on {first_net}")

# Cut one chain link
cut = flops[2000]
(out / "cut.v").write_text(replace(netlist, [(cut[1], cut[2], "")]))
print(f"Faults: cut.v leaves the scan input of {cut[0]} open (was {netlist[cut[1]:cut[2]]})")

# Cut the same link in the layout
if len(sys.argv) == 5:
    layout = Path(sys.argv[4]).read_text()
    name = cut[0].lstrip("\\").replace("[", "\\[").replace("]", "\\]")
    pin = f"( {name} SI ) "
    if layout.count(pin) != 1:
        sys.exit(f"Faults: {sys.argv[4]} holds {layout.count(pin)} connections {pin}")
    (out / "cut.def").write_text(layout.replace(pin, ""))
    print(f"Faults: cut.def leaves the scan input of {name} open")

# Lengthen chain 4 by one flip-flop
lines = []
changed = 0
for line in chains:
    words = line.split()
    if len(words) == 4 and words[0] == "4":
        words[2] = str(int(words[2]) + 1)
        print(f"Faults: chains_wrong.txt gives chain 4 {words[2]} flip-flops")
        line = " ".join(words)
        changed += 1
    lines.append(line)
if changed != 1:
    sys.exit(f"Faults: {sys.argv[2]} has {changed} lines for chain 4")
(out / "chains_wrong.txt").write_text("\n".join(lines) + "\n")
