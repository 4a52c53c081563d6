import argparse
import re
import sys
from pathlib import Path

import common

CHAINS = 9
CLOCKS = ["clk"] * 8 + ["ring_clk"]
EXTRA_CYCLES = 128

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", help="Verilog netlist (default: 6_final.v, else one written from 3_place.odb)")
parser.add_argument("--chains", default=str(common.ROOT / "build" / "jeddah_eq" / "scan_chains.txt"))
parser.add_argument("--out", default=str(common.BUILD / "scan"))
parser.add_argument("--record", action="store_true", help="write the result into the check table")
parser.add_argument("--find-netlist", action="store_true", help="print the netlist that would be used and stop")
args = parser.parse_args()

out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)
design = common.ROOT / "build" / "jeddah_eq"


def fail(message):
    print(f"scan check: {message}")
    if args.record:
        common.record("scan_flush", False, message, source)
    print("scan check: FAIL")
    sys.exit(1)


# NETLIST
# The final netlist is used unless the placed database is newer, as it is while a new run is on its way.
source = "no netlist"
final = design / "6_final.v"
placed = design / "3_place.odb"
if args.netlist:
    netlist = Path(args.netlist)
elif final.exists() and (not placed.exists() or final.stat().st_mtime >= placed.stat().st_mtime):
    netlist = final
elif placed.exists():
    netlist = out / "3_place.v"
    script = out / "write_netlist.tcl"
    script.write_text(f"read_db {placed}\nwrite_verilog {netlist}\n")
    if common.run(["openroad", "-no_init", "-no_splash", "-exit", str(script)], out / "write_netlist.log", 600) != 0:
        fail("openroad could not write the netlist of 3_place.odb")
    source = "3_place.odb"
else:
    fail("no stitched design: neither 6_final.v nor 3_place.odb exists")
if not netlist.exists():
    fail(f"{netlist} is missing")
if source == "no netlist":
    source = netlist.name
if args.find_netlist:
    print(netlist)
    sys.exit(0)
chain_file = Path(args.chains)
if not chain_file.exists():
    fail(f"{chain_file} is missing")
source = f"{source} {common.digest([netlist, chain_file])}"

text = netlist.read_text()
cells = {}
for cell, name, pins in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
    cells[name.lstrip("\\")] = (cell, pins)

# CHAINS
# Each chain's header gives its clock and length, then one member a line in shift order.
chains = {}
current = None
for line in chain_file.read_text().splitlines():
    header = re.match(r"chain (\d+) (\S+) (\d+) scan_in\[(\d+)\] scan_out\[(\d+)\]", line)
    if header:
        current = int(header.group(1))
        chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "members": []}
        if int(header.group(4)) != current or int(header.group(5)) != current:
            fail(f"chain {current} does not run from scan_in[{current}] to scan_out[{current}]")
    elif line.strip() and current is not None:
        fields = line.split()
        chains[current]["members"].append((fields[0], len(fields) > 1 and fields[1] == "inverted"))
    elif line.strip():
        fail(f"line before the first chain header in {chain_file.name}")

if sorted(chains) != list(range(CHAINS)):
    fail(f"{chain_file.name} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")

delays = []
inverts = []
for index in range(CHAINS):
    chain = chains[index]
    if chain["clock"] != CLOCKS[index]:
        fail(f"chain {index} is on {chain['clock']}, expected {CLOCKS[index]}")
    if len(chain["members"]) != chain["length"]:
        fail(f"chain {index} lists {len(chain['members'])} members for a length of {chain['length']}")
    falling = 0
    for name, _ in chain["members"]:
        found = cells.get(re.sub(r"\\(.)", r"\1", name))
        if found is None:
            fail(f"chain {index} member {name} is not in {netlist.name}")
        if ".CLK_N(" in found[1]:
            falling += 1
    # A falling-edge flop at the head of a chain takes its bit half a cycle early.
    delays.append(chain["length"] - (1 if falling else 0))
    inverts.append(sum(inverted for _, inverted in chain["members"]) % 2)
    print(f"scan check: chain {index} on {chain['clock']}, {chain['length']} flops, {falling} on the falling edge")

# BENCH
header = out / "scan_chains.svh"
delay_words = ", ".join(f"16'd{delay}" for delay in reversed(delays))
invert_bits = "".join(str(bit) for bit in reversed(inverts))
header.write_text(f"localparam int CHAINS = {CHAINS};\n"
                  f"localparam int CYCLES = {max(delays) + EXTRA_CYCLES};\n"
                  f"localparam logic [{16 * CHAINS - 1}:0] DELAYS = {{{delay_words}}};\n"
                  f"localparam logic [{CHAINS - 1}:0] INVERTS = {CHAINS}'b{invert_bits};\n")

# Flops get a unit delay on Q, so that a bit never passes two flops on one edge
# when the clock reaches them through buffers of different depth.
library = [argument if argument != "-DUNIT_DELAY=" else "-DUNIT_DELAY=#1" for argument in common.cell_library_args()]
image = out / "scan_flush.vvp"
status = common.run(["iverilog", "-g2012", "-o", str(image), "-s", "scan_flush_tb", "-I", str(out), *library,
                     str(common.sram_model(out / "models")), str(common.ROOT / "checks" / "scan_flush_tb.sv"),
                     str(netlist)], out / "compile.log", timeout=600)
if status != 0:
    print((out / "compile.log").read_text()[-3000:])
    fail("the bench does not compile")

status = common.run(["vvp", "-n", str(image)], out / "run.log", timeout=900)
result = (out / "run.log").read_text()
lines = [line for line in result.splitlines() if line.startswith("SCAN CHECK")]
for line in lines:
    print(line)
if status is None:
    fail("simulation stopped after 900 s")
passed = bool(lines) and lines[-1] == "SCAN CHECK PASS"
passing = sum(1 for line in lines if "passes after" in line)
figure = f"{passing} of {CHAINS} chains, {min(delays)} to {max(delays)} flops"
if args.record:
    common.record("scan_flush", passed, figure, source)
print(f"scan check: {'PASS' if passed else 'FAIL'} ({figure})")
sys.exit(0 if passed else 1)
