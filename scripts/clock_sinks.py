#!/usr/bin/env python3
import argparse
import collections
import os
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CELL_LIBS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"

# Each sink's arrival and the chain of drivers up to the port, with each driver's output arrival.
TRACE = r"""
read_db {odb}
read_liberty {cell_lib}
read_liberty {sram_lib}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
read_spef {spef}
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {{
  if {{[get_property $pin direction] ne "input"}} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set chain {{}}
  for {{set level 0}} {{$level < 30}} {{incr level}} {{
    set net [$iterm getNet]
    if {{$net eq "NULL"}} break
    set driver [$net getFirstOutput]
    if {{$driver eq "NULL"}} {{ lappend chain "port:[$net getName]"; break }}
    set driver_inst [$driver getInst]
    set output [get_pins [$driver_inst getName]/[[$driver getMTerm] getName]]
    lassign [$driver_inst getLocation] x y
    lappend chain "[$driver_inst getName]|[[$driver_inst getMaster] getName]|[get_property $output arrival_max_rise]|[expr {{$x / 1000}}],[expr {{$y / 1000}}]|[$net getITermCount]"
    set iterm [$driver_inst findITerm A]
    if {{$iterm eq "NULL"}} {{ set iterm [$driver_inst findITerm CLK] }}
    if {{$iterm eq "NULL"}} break
  }}
  lassign [$inst getLocation] x y
  puts "SINK [get_full_name $pin] [[$inst getMaster] getName] [get_property $pin arrival_max_rise] [expr {{$x / 1000}}],[expr {{$y / 1000}}] [join $chain {{ }}]"
}}
puts "DONE"
"""


def main():
    parser = argparse.ArgumentParser(description="Where a clock's insertion delay and skew arise, leaf by leaf.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--spef", required=True, help="extracted parasitics of the corner")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--sdc", default="constraints/jeddah_eq_func.sdc")
    parser.add_argument("--sram-lib", default=os.environ.get("SRAM_LIB", ""))
    parser.add_argument("--clock", default="clk", help="the root net's port")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for path in (args.odb, args.spef, args.sdc, args.sram_lib):
        if not path or not Path(path).is_file():
            sys.exit(f"clock_sinks: {path or 'the SRAM Liberty'} not found")
    cell_lib = CELL_LIBS / f"sky130_fd_sc_hd__{args.corner}.lib"
    with tempfile.TemporaryDirectory(prefix="clock_sinks_") as tmp:
        script = Path(tmp) / "trace.tcl"
        script.write_text(TRACE.format(odb=Path(args.odb).resolve(), cell_lib=cell_lib, sram_lib=Path(args.sram_lib).resolve(),
                                       sdc=Path(args.sdc).resolve(), spef=Path(args.spef).resolve()))
        result = subprocess.run(["openroad", "-no_init", "-exit", str(script)], capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        sys.exit("clock_sinks: openroad failed\n" + result.stdout[-2000:] + result.stderr[-2000:])

    # Flops and SRAM pins of the clock, clock gates aside
    sinks = []
    for line in lines:
        if not line.startswith("SINK "):
            continue
        fields = line.split()
        chain = [link.split("|") for link in fields[5:]]
        if not chain or chain[-1][0] != f"port:{args.clock}" or "dlclkp" in fields[2]:
            continue
        sinks.append((float(fields[3]), fields[1], chain))
    if not sinks or any(len(chain) < 3 for _, _, chain in sinks):
        sys.exit(f"clock_sinks: no sinks of {args.clock} with a leaf and a parent")

    leaves = collections.defaultdict(list)
    for arrival, name, chain in sinks:
        leaves[chain[0][0]].append((arrival, name, chain))
    rows = []
    for leaf, members in leaves.items():
        chain = members[0][2]
        leaf_out, parent_out = float(chain[0][2]), float(chain[1][2])
        rows.append((max(m[0] for m in members), leaf, len(members), chain[0][3], chain[1][0], chain[1][3], chain[1][4],
                     parent_out, leaf_out - parent_out))
    rows.sort()
    stage = collections.Counter(round(row[8], 1) for row in rows)
    arrivals = [sink[0] for sink in sinks]

    text = [f"clock_sinks: {args.clock} at {args.corner}, {len(sinks)} sinks, {len(rows)} leaves",
            f"sinks: earliest {min(arrivals):.3f} ns, mean {sum(arrivals) / len(arrivals):.3f} ns, latest {max(arrivals):.3f} ns",
            f"leaves' parents: earliest {min(r[7] for r in rows):.3f} ns, latest {max(r[7] for r in rows):.3f} ns",
            "leaf stage (parent output to leaf output), leaves by delay: "
            + ", ".join(f"{delay:.1f} ns {count}" for delay, count in sorted(stage.items())),
            "", "latest leaves: latest sink, leaf, sinks, place, parent, place, parent's pins, parent output, leaf stage"]
    text += [f"  {r[0]:.3f} {r[1]} {r[2]} ({r[3]}) {r[4]} ({r[5]}) {r[6]} {r[7]:.3f} {r[8]:.3f}" for r in rows[-15:]]
    text += ["", "earliest leaves"]
    text += [f"  {r[0]:.3f} {r[1]} {r[2]} ({r[3]}) {r[4]} ({r[5]}) {r[6]} {r[7]:.3f} {r[8]:.3f}" for r in rows[:10]]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    Path(args.out).write_text("\n".join(text) + "\n")
    print("\n".join(text[:4]))


if __name__ == "__main__":
    main()
