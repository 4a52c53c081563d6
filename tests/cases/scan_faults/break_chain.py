import re
import sys
from pathlib import Path

# Reconnects the scan input of the second flop of chain 3 to the net that feeds the first, so that the
# chain loses one flop.
netlist, chain_file, spoiled = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
CHAIN = 3

members = []
current = None
for line in chain_file.read_text().splitlines():
    header = re.match(r"chain (\d+) ", line)
    if header:
        current = int(header.group(1))
    elif line.strip() and current == CHAIN:
        members.append(re.sub(r"\\(.)", r"\1", line.split()[0]))

text = netlist.read_text()


def instance(name):
    match = re.search(r"^\s*sky130_\w+\s+\\?" + re.escape(name) + r"\s*\((.*?)\);", text, re.M | re.S)
    if match is None:
        sys.exit(f"break_chain: {name} is not in {netlist}")
    return match


first = instance(members[0])
feed = re.search(r"\.SCD\(([^()]*?)\s*\)", first.group(1)).group(1)
second = instance(members[1])
pins = second.group(1)
rewired = re.sub(r"\.SCD\(([^()]*?)\s*\)", lambda match: f".SCD({feed} )", pins, count=1)
text = text[:second.start(1)] + rewired + text[second.end(1):]
spoiled.write_text(text)
print(f"break_chain: {members[1]} now takes its scan input from {feed.strip()}")
