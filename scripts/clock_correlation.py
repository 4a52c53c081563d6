#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import statistics
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

import numpy

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
CELL_LIBS = PDK / "libs.ref/sky130_fd_sc_hd/lib"
SET_RC = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/setRC.tcl"
RCX_RULES = PDK / "libs.tech/openlane"
CORNER_RC = {"ss": "max", "tt": "nom", "ff": "min"}
LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]


class Unmeasured(Exception):
    pass


# Every clock sink with its chain of drivers, every driver's pin arrivals and every driven net's wires.
# Arrivals are late (max) rising arrivals with the SDC's derates and propagated clocks.
DUMP = r"""
read_db @ODB@
read_liberty @CELL_LIB@
read_liberty @SRAM_LIB@
set ::clock_tree_built 1
read_sdc @SDC@
set_propagated_clock [all_clocks]
@PARASITICS@
set block [ord::get_db_block]

proc driver_pins {inst} {
  foreach {input output} {A X CLK GCLK} {
    set in_term [$inst findITerm $input]
    set out_term [$inst findITerm $output]
    if {$in_term ne "NULL" && $out_term ne "NULL"} { return [list $in_term $out_term] }
  }
  return {}
}

proc arrival {iterm} {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  set value [get_property $pin arrival_max_rise]
  if {$value eq ""} { return - }
  return $value
}

# WIRES BY LAYER
# Path segments are summed per layer in database units, and vias are counted.
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return - }
  set lengths [dict create]
  set vias 0
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [[$decoder getLayer] getName]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {$last ne ""} {
        dict incr lengths $layer [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set layer [[$decoder getLayer] getName]
      incr vias
    }
  }
  set fields [list vias=$vias]
  dict for {name length} $lengths { lappend fields $name=$length }
  return [join $fields ,]
}

set drivers [dict create]
set nets [dict create]
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  if {[get_property $pin direction] ne "input"} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[regexp {dlclkp_} [$master getName]]} continue
  set kind [expr {[$master isBlock] ? "sram" : "flop"}]
  if {[get_property $pin lib_pin_name] eq "CLK_N"} {
    puts "FALLING [get_full_name $pin]"
    continue
  }
  set chain {}
  set root ""
  for {set level 0} {$level < 40} {incr level} {
    set net [$iterm getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      if {[$net getBTermCount]} { set root [$net getName] }
      break
    }
    set driver_inst [$driver getInst]
    set name [$driver_inst getName]
    lappend chain $name
    set pins [driver_pins $driver_inst]
    if {![llength $pins]} break
    lassign $pins in_term out_term
    if {![dict exists $drivers $name]} {
      dict set drivers $name 1
      lassign [$driver_inst getLocation] x y
      set out_net [$out_term getNet]
      puts "DRIVER $name [[$driver_inst getMaster] getName] [arrival $in_term] [arrival $out_term] $x $y [[$in_term getNet] getName] [$out_net getName]"
      dict set nets [$out_net getName] $out_net
    }
    set iterm $in_term
  }
  if {$root eq ""} {
    puts "ORPHAN [get_full_name $pin] [join $chain ,]"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} { set arrival - }
  puts "SINK [get_full_name $pin] [$master getName] $kind $root $arrival [get_property $pin slew_max] [join $chain ,]"
}

# NETS OF THE TREES
dict for {name net} $nets {
  set loads 0
  set diodes 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    if {[regexp {__diode_} [[[$iterm getInst] getMaster] getName]]} { incr diodes }
  }
  puts "NET $name $loads $diodes [wire_layers $net]"
}
puts "DONE"
"""

PLACEMENT = """source @SET_RC@
@CLOCK_WIRE@
estimate_parasitics -placement -spef_file @SPEF@"""

GLOBAL_ROUTING = """source @SET_RC@
estimate_parasitics -global_routing -spef_file @SPEF@"""


def fill(template, **values):
    for key, value in values.items():
        template = template.replace(f"@{key}@", str(value))
    return template


def dump(label, odb, parasitics, spef, args, work):
    if parasitics == "spef":
        text = f"read_spef {spef}\nreport_parasitic_annotation"
    else:
        spef = args.out_dir / f"{label}.estimate.spef"
        clock_wire = ""
        if args.clock_wire:
            resistance, capacitance = args.clock_wire
            clock_wire = f"set_wire_rc -clock -resistance {resistance} -capacitance {capacitance}"
        text = fill(PLACEMENT if parasitics == "placement" else GLOBAL_ROUTING, SET_RC=SET_RC, SPEF=spef,
                    CLOCK_WIRE=clock_wire)
    script = work / f"{label}.tcl"
    script.write_text(fill(DUMP, ODB=odb, CELL_LIB=args.cell_lib, SRAM_LIB=args.sram_lib, SDC=args.sdc,
                           PARASITICS=text))
    log = args.out_dir / f"{label}.log"
    with open(log, "w") as out:
        result = subprocess.run(["openroad", "-no_init", "-threads", "2", "-exit", str(script)], cwd=ROOT,
                                stdout=out, stderr=subprocess.STDOUT, text=True)
    lines = log.read_text().splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        sys.stderr.write("\n".join(lines[-40:]) + "\n")
        raise Unmeasured(f"openroad failed on {odb} (log {log})")
    problems = [line for line in lines if re.match(r"\[(ERROR|WARNING) (ORD|ODB|STA|EST|RSZ)-", line)]
    return parse_dump(label, lines), Path(spef), problems


def number(text):
    return None if text in ("-", "") else float(text)


def parse_dump(label, lines):
    drivers, sinks, nets = {}, {}, {}
    orphans = falling = 0
    for line in lines:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "DRIVER":
            name, master, arrival_in, arrival_out, x, y, in_net, out_net = fields[1:9]
            drivers[name] = {"master": master, "in": number(arrival_in), "out": number(arrival_out),
                             "x": int(x) / 1000, "y": int(y) / 1000, "in_net": in_net, "net": out_net}
        elif fields[0] == "SINK":
            pin, master, kind, root, arrival, slew = fields[1:7]
            chain = fields[7].split(",")[::-1] if len(fields) > 7 else []
            sinks[pin] = {"master": master, "kind": kind, "root": root, "arrival": number(arrival),
                          "slew": number(slew), "chain": chain}
        elif fields[0] == "NET":
            name, loads, diodes, wires = fields[1:5]
            layers = None
            if wires != "-":
                layers = {layer: 0.0 for layer in LAYERS}
                for item in wires.split(","):
                    key, value = item.split("=")
                    layers[key] = int(value) / 1000 if key != "vias" else int(value)
            nets[name] = {"loads": int(loads), "diodes": int(diodes), "layers": layers}
        elif fields[0] == "ORPHAN":
            orphans += 1
        elif fields[0] == "FALLING":
            falling += 1
    if falling:
        raise Unmeasured(f"{label}: {falling} falling-edge clock pins, which this comparison does not trace")
    if not sinks:
        raise Unmeasured(f"{label}: no clock sinks traced")
    return {"drivers": drivers, "sinks": sinks, "nets": nets, "orphans": orphans}


# SPEF PARASITICS
# Total resistance, grounded and coupling capacitance of the named nets. A net that the file lacks is
# an error, so the wire model is never taken as zero.
def read_spef(path, wanted):
    # SPEF escapes more characters than the database does, so names are compared without escapes
    plain = {name.replace("\\", ""): name for name in wanted}
    units = {"R": None, "C": None}
    scale = {"OHM": 1.0, "KOHM": 1e3, "PF": 1.0, "FF": 1e-3}
    index = {}
    found = {}
    current = None
    section = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*R_UNIT"):
                value, unit = line.split()[1:3]
                units["R"] = float(value) * scale[unit.upper()]
            elif line.startswith("*C_UNIT"):
                value, unit = line.split()[1:3]
                units["C"] = float(value) * scale[unit.upper()]
            elif line.startswith("*D_NET"):
                key, total = line.split()[1:3]
                name = index.get(key, plain.get(key.replace("\\", ""), key))
                current = None
                if name in wanted:
                    current = found[name] = {"total": float(total), "R": 0.0, "ground": 0.0, "coupling": 0.0}
                section = None
            elif current is None:
                if line.startswith("*") and section == "map":
                    fields = line.split()
                    if len(fields) == 2 and fields[1].replace("\\", "") in plain:
                        index[fields[0]] = plain[fields[1].replace("\\", "")]
                elif line.startswith("*NAME_MAP"):
                    section = "map"
                continue
            elif line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif line.startswith("*"):
                section = None
            elif section == "cap":
                fields = line.split()
                if len(fields) == 3:
                    current["ground"] += float(fields[2])
                elif len(fields) == 4:
                    current["coupling"] += float(fields[3])
                else:
                    raise Unmeasured(f"{path}: unparsed capacitance line {line.strip()}")
            elif section == "res":
                fields = line.split()
                if len(fields) != 4:
                    raise Unmeasured(f"{path}: unparsed resistance line {line.strip()}")
                current["R"] += float(fields[3])
    if units["R"] is None or units["C"] is None:
        raise Unmeasured(f"{path}: no R_UNIT or C_UNIT")
    missing = sorted(set(wanted) - set(found))
    if missing:
        raise Unmeasured(f"{path}: {len(missing)} clock nets without parasitics, first {missing[0]}")
    for item in found.values():
        item["R"] *= units["R"]
        for key in ("total", "ground", "coupling"):
            item[key] *= units["C"]
    return found


def clock_wire_rc():
    text = SET_RC.read_text()
    layer = re.search(r"set_wire_rc\s+-clock\s+-layer\s+(\S+)", text)
    if not layer:
        raise Unmeasured(f"{SET_RC}: no clock wire layer")
    rcs = {}
    for match in re.finditer(r"set_layer_rc\s+-layer\s+(\S+)\s+-capacitance\s+(\S+)\s+-resistance\s+(\S+)", text):
        # Liberty units: kohm and pF per um
        rcs[match[1]] = (float(match[3]) * 1e3, float(match[2]))
    if layer[1] not in rcs:
        raise Unmeasured(f"{SET_RC}: no resistance and capacitance for {layer[1]}")
    return layer[1], rcs


# Resistance per um of each routing layer at the first width and spacing of the extraction rules.
# The rules number their metals from li1 up and give ohms per nm.
def rule_resistance(path):
    resistance = {}
    lines = path.read_text().splitlines()
    for position, line in enumerate(lines):
        match = re.match(r"Metal (\d+) RESOVER 0$", line.strip())
        if match:
            fields = lines[position + 2].split()
            resistance[LAYERS[int(match[1]) - 1]] = float(fields[3]) * 1000
    if not all(layer in resistance for layer in LAYERS[1:5]):
        raise Unmeasured(f"{path}: no resistance for every metal from met1 to met4")
    return resistance


# TREE LEVELS
# A driver's level comes from its place on the clock-tree stage's path: the root buffer, trunk levels
# counted from it, the clock gate with the buffers at its clock pin, the gated tree below the gate,
# the leaf's parent and the leaf. A stage is a driver with its output net, up to the next driver's input.
def levels(chain, drivers):
    names = []
    gate = None
    for position, name in enumerate(chain):
        master = drivers[name]["master"]
        if "dlclkp_" in master:
            gate = position
    for position, name in enumerate(chain):
        master = drivers[name]["master"]
        if position == 0:
            names.append("root buffer")
        elif position == len(chain) - 1:
            names.append("SRAM leaf" if name.startswith("sram_clock_buffer") else "leaf")
        elif "dlclkp_" in master:
            names.append("clock gate")
        elif name.startswith("gate_clock_buffer"):
            names.append("gate tap buffer")
        elif name.split("/")[-1].startswith("gate_balance"):
            names.append("gate balance")
        elif position == len(chain) - 2:
            names.append("leaf parent")
        elif gate is not None and position > gate:
            names.append(f"gated tree {position - gate}")
        else:
            names.append(f"trunk {position}")
    return names


LEVEL_ORDER = ["port to root", "root buffer"] + [f"trunk {depth}" for depth in range(1, 20)] + \
    ["gate tap buffer", "gate balance", "clock gate"] + [f"gated tree {depth}" for depth in range(1, 20)] + \
    ["leaf parent", "later repeater", "leaf", "SRAM leaf"]


def is_repeater(name):
    return name.startswith(("clock_repeater", "clock_tree_repeater"))


def stages(sink, data, chain, repeaters):
    """Stage delays along chain (the clock-tree stage's driver names), in one database."""
    drivers = data["drivers"]
    full = sink["chain"]
    values = []
    if drivers[full[0]]["in"] is None:
        return None
    values.append(drivers[full[0]]["in"])
    for position, name in enumerate(chain):
        following = drivers[chain[position + 1]]["in"] if position + 1 < len(chain) else sink["arrival"]
        if following is None or drivers[name]["in"] is None:
            return None
        values.append(following - drivers[name]["in"])
    extra = None
    if repeaters:
        # The repeater's own stage, a part of its parent's routed stage
        following_index = full.index(repeaters[-1]) + 1
        following = drivers[full[following_index]]["in"] if following_index < len(full) else sink["arrival"]
        extra = following - drivers[repeaters[0]]["in"]
    return values, extra


def stats(values):
    values = [value for value in values if value is not None]
    if not values:
        return None
    return {"n": len(values), "mean": statistics.fmean(values), "sd": statistics.pstdev(values),
            "min": min(values), "max": max(values)}


def show(value, digits=3, signed=False):
    if value is None:
        return "-"
    return f"{value:+.{digits}f}" if signed else f"{value:.{digits}f}"


def rst_table(header, rows):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def compare(args, estimate, routed):
    unmatched = []
    rows = []
    clock = args.clock
    cts_sinks = {pin: sink for pin, sink in estimate["sinks"].items() if sink["root"] == clock}
    routed_sinks = {pin: sink for pin, sink in routed["sinks"].items() if sink["root"] == clock}
    unmatched += [f"{pin} only in the clock-tree database" for pin in sorted(set(cts_sinks) - set(routed_sinks))]
    unmatched += [f"{pin} only in the routed database" for pin in sorted(set(routed_sinks) - set(cts_sinks))]
    split_leaves = set()
    for pin in sorted(set(cts_sinks) & set(routed_sinks)):
        before, after = cts_sinks[pin], routed_sinks[pin]
        chain = before["chain"]
        if not chain:
            unmatched.append(f"{pin} has no clock buffer in the clock-tree database")
            continue
        extra = [name for name in after["chain"] if name not in chain]
        if [name for name in after["chain"] if name in chain] != chain or any(not is_repeater(name) for name in extra):
            unmatched.append(f"{pin} has another path in the routed database ({','.join(extra) or 'reordered'})")
            continue
        if before["arrival"] is None or after["arrival"] is None:
            unmatched.append(f"{pin} has no arrival")
            continue
        labels = levels(chain, estimate["drivers"])
        cts_stages = stages(before, estimate, chain, [])
        routed_stages = stages(after, routed, chain, extra)
        if cts_stages is None or routed_stages is None:
            unmatched.append(f"{pin} has a driver without an arrival")
            continue
        leaf = chain[-1]
        if "_split_" in leaf:
            split_leaves.add(leaf)
        gated = any("dlclkp_" in estimate["drivers"][name]["master"] for name in chain)
        if extra:
            group = "under an later repeater"
        elif before["kind"] == "sram":
            group = "SRAM clock pin"
        elif "_split_" in leaf:
            group = "under a split leaf"
        elif gated:
            group = "behind a clock gate"
        else:
            group = "other flops"
        parent = estimate["drivers"][chain[-2]] if len(chain) > 1 else None
        leaf_place = estimate["drivers"][leaf]
        reach = abs(parent["x"] - leaf_place["x"]) + abs(parent["y"] - leaf_place["y"]) if parent else None
        rows.append({"pin": pin, "kind": before["kind"], "group": group, "chain": chain, "labels": labels,
                     "repeaters": extra, "cts": before["arrival"], "routed": after["arrival"],
                     "cts_stages": cts_stages[0], "routed_stages": routed_stages[0], "repeater_stage": routed_stages[1],
                     "leaf": leaf, "reach": reach, "cts_slew": before["slew"], "routed_slew": after["slew"]})
    if len(unmatched) > args.max_unmatched:
        for line in unmatched[:20]:
            sys.stderr.write(f"clock_correlation: {line}\n")
        raise Unmeasured(f"{len(unmatched)} sinks unmatched, more than the {args.max_unmatched} allowed")
    if not rows:
        raise Unmeasured("no sinks matched")
    return rows, unmatched


def net_rows(rows, estimate, routed, estimate_rc, routed_rc, clock_layer, layer_rc):
    c_clock = layer_rc[clock_layer][1]
    r_clock = layer_rc[clock_layer][0]
    by_level = collections.defaultdict(set)
    for row in rows:
        for label, name in zip(row["labels"], row["chain"]):
            by_level[label].add(name)
        for name in row["repeaters"]:
            by_level["later repeater"].add(name)
    nets = []
    for label in LEVEL_ORDER:
        for name in sorted(by_level.get(label, ())):
            before = estimate["drivers"].get(name)
            after = routed["drivers"][name]
            net_before = before["net"] if before else None
            net_after = after["net"]
            estimated = estimate_rc.get(net_before) if net_before else None
            extracted = routed_rc[net_after]
            layers = routed["nets"][net_after]["layers"]
            nets.append({
                "level": label, "driver": name, "net": net_after,
                "loads": routed["nets"][net_after]["loads"], "diodes": routed["nets"][net_after]["diodes"],
                "estimate_length": estimated["total"] / c_clock if estimated else None,
                "estimate_length_r": estimated["R"] / r_clock if estimated else None,
                "estimate_R": estimated["R"] if estimated else None,
                "estimate_C": estimated["total"] if estimated else None,
                "routed_R": extracted["R"], "routed_C": extracted["total"], "routed_coupling": extracted["coupling"],
                "layers": layers,
                "routed_length": sum(value for key, value in layers.items() if key != "vias") if layers else None,
            })
    return nets


def report(args, rows, unmatched, nets, layer_rc, clock_layer, titles, rules):
    out = []
    cts = [row["cts"] for row in rows]
    routed = [row["routed"] for row in rows]
    cts_title, routed_title = titles
    out.append(f"Sinks of {args.clock}: {len(rows)} matched, {len(unmatched)} unmatched "
               f"(allowed {args.max_unmatched}), corner {args.corner}.\n")
    header = ["database", "parasitics", "earliest (ns)", "mean (ns)", "latest (ns)", "skew (ns)"]
    out.append(rst_table(header, [
        [cts_title[0], cts_title[1], show(min(cts)), show(statistics.fmean(cts)), show(max(cts)), show(max(cts) - min(cts))],
        [routed_title[0], routed_title[1], show(min(routed)), show(statistics.fmean(routed)), show(max(routed)),
         show(max(routed) - min(routed))]]))

    # STAGES BY LEVEL
    collected = collections.defaultdict(lambda: {"cts": [], "routed": [], "drivers": set()})
    for row in rows:
        labels = ["port to root"] + row["labels"]
        names = ["port"] + row["chain"]
        for label, name, before, after in zip(labels, names, row["cts_stages"], row["routed_stages"]):
            collected[label]["cts"].append(before)
            collected[label]["routed"].append(after)
            collected[label]["drivers"].add(name)
        if row["repeater_stage"] is not None:
            collected["later repeater"]["routed"].append(row["repeater_stage"])
            collected["later repeater"]["drivers"].update(row["repeaters"])
    total = len(rows)
    header = ["level", "drivers", "sinks", "tree stage mean (ns)", "sd", "routed mean (ns)", "sd",
              "difference mean (ns)", "sd", "max", "share of mean arrival change (ns)"]
    table = []
    for label in LEVEL_ORDER:
        if label not in collected:
            continue
        item = collected[label]
        before, after = stats(item["cts"]), stats(item["routed"])
        differences = [b - a for a, b in zip(item["cts"], item["routed"])] if item["cts"] else []
        change = stats(differences)
        share = sum(differences) / total if differences else None
        table.append([label, len(item["drivers"]), len(item["routed"]),
                      show(before and before["mean"]), show(before and before["sd"]),
                      show(after["mean"]), show(after["sd"]),
                      show(change and change["mean"], signed=True), show(change and change["sd"]),
                      show(change and change["max"], signed=True), show(share, signed=True)])
    out.append("\nStage delay (driver cell and its output net) by tree level, over the sinks below each stage.\n"
               "A later repeater is a clock buffer put in after the clock-tree stage, by the global-route stage or the ECO stage. "
               "The later repeater row is a part of the leaf parent's routed stage.\n\n")
    out.append(rst_table(header, table))

    # SKEW BY LEVEL
    # The change of each level's stage, summed over the latest and the earliest routed sinks and divided by
    # their count, so that the columns add up to the two ends' mean arrival change.
    count = max(1, round(len(rows) / 100))
    ordered = sorted(rows, key=lambda row: row["routed"])
    ends = {"early": ordered[:count], "late": ordered[-count:]}
    sums = {end: collections.defaultdict(float) for end in ends}
    for end, members in ends.items():
        for row in members:
            for label, before, after in zip(["port to root"] + row["labels"], row["cts_stages"], row["routed_stages"]):
                sums[end][label] += (after - before) / count
    table = []
    for label in LEVEL_ORDER:
        if label not in sums["early"] and label not in sums["late"]:
            continue
        early = sums["early"].get(label)
        late = sums["late"].get(label)
        table.append([label, show(late, signed=True), show(early, signed=True),
                      show((late or 0.0) - (early or 0.0), signed=True) if late is not None or early is not None else "-"])
    late_change = statistics.fmean(row["routed"] - row["cts"] for row in ends["late"])
    early_change = statistics.fmean(row["routed"] - row["cts"] for row in ends["early"])
    table.append(["all", show(late_change, signed=True), show(early_change, signed=True),
                  show(late_change - early_change, signed=True)])
    out.append(f"\nStage change by level at the two ends of the routed arrivals, the {count} latest and the {count} "
               "earliest sinks (ns per sink of the end). A level that a sink's path lacks adds nothing for it.\n\n")
    out.append(rst_table(["level", "latest sinks (ns)", "earliest sinks (ns)", "latest less earliest (ns)"], table))

    # SINK GROUPS
    groups = collections.defaultdict(list)
    for row in rows:
        groups[row["group"]].append(row)
    header = ["sinks", "count", "tree stage mean (ns)", "routed mean (ns)", "change mean (ns)", "change max (ns)",
              "routed earliest (ns)", "routed latest (ns)", "routed skew without them (ns)"]
    table = []
    for group in ["other flops", "under a split leaf", "behind a clock gate", "SRAM clock pin", "under an later repeater"]:
        members = groups.get(group)
        if not members:
            continue
        rest = [row["routed"] for row in rows if row["group"] != group]
        table.append([group, len(members), show(statistics.fmean(row["cts"] for row in members)),
                      show(statistics.fmean(row["routed"] for row in members)),
                      show(statistics.fmean(row["routed"] - row["cts"] for row in members), signed=True),
                      show(max(row["routed"] - row["cts"] for row in members), signed=True),
                      show(min(row["routed"] for row in members)), show(max(row["routed"] for row in members)),
                      show(max(rest) - min(rest)) if rest else "-"])
    out.append("\nSinks by group. A sink under an later repeater counts there, whatever else it is.\n\n")
    out.append(rst_table(header, table))

    # LEAF REACH
    bins = [(0, 100), (100, 200), (200, 400), (400, 100000)]
    table = []
    for low, high in bins:
        members = [row for row in rows if row["reach"] is not None and low <= row["reach"] < high and not row["repeaters"]]
        if not members:
            continue
        table.append([f"{low} to {high if high < 100000 else 'more'}", len(members), len({row['leaf'] for row in members}),
                      show(statistics.fmean(row["cts_stages"][-2] for row in members)),
                      show(statistics.fmean(row["routed_stages"][-2] for row in members)),
                      show(statistics.fmean(row["routed"] - row["cts"] for row in members), signed=True),
                      show(max(row["routed"] for row in members))])
    out.append("\nSinks by the distance from leaf parent to leaf (um, Manhattan, clock-tree stage places), "
               "sinks under later repeaters left out.\n\n")
    out.append(rst_table(["parent to leaf (um)", "sinks", "leaves", "parent stage tree (ns)", "parent stage routed (ns)",
                          "change mean (ns)", "routed latest (ns)"], table))

    # LATEST AND EARLIEST
    for title, row in (("latest routed sink", max(rows, key=lambda row: row["routed"])),
                       ("earliest routed sink", min(rows, key=lambda row: row["routed"])),
                       ("largest change", max(rows, key=lambda row: row["routed"] - row["cts"]))):
        out.append(f"\n{title}: {row['pin']} ({row['group']}), {show(row['cts'])} ns to {show(row['routed'])} ns\n\n")
        table = []
        names = ["port"] + row["chain"]
        labels = ["port to root"] + row["labels"]
        for name, label, before, after in zip(names, labels, row["cts_stages"], row["routed_stages"]):
            table.append([label, name, show(before), show(after), show(after - before, signed=True)])
        if row["repeaters"]:
            table.append(["later repeater", ",".join(row["repeaters"]), "-", show(row["repeater_stage"]), "-"])
        out.append(rst_table(["level", "driver", "tree stage (ns)", "routed (ns)", "change (ns)"], table))

    # WIRES BY LEVEL
    r_clock, c_clock = layer_rc[clock_layer]
    header = ["level", "nets", "estimate (mm)", "routed (mm)", "routed / estimate"] + \
             [f"{layer} %" for layer in ("met1", "met2", "met3", "met4")] + \
             ["R tree stage (kohm)", "R routed (kohm)", "C tree stage (pF)", "C routed (pF)", "diodes"]
    table = []
    level_nets = collections.defaultdict(list)
    for net in nets:
        level_nets[net["level"]].append(net)
    for label in LEVEL_ORDER:
        members = level_nets.get(label)
        if not members:
            continue
        known = [net for net in members if net["estimate_length"] is not None]
        estimate_length = sum(net["estimate_length"] for net in known) if known else None
        routed_nets = [net for net in members if net["routed_length"] is not None]
        routed_length = sum(net["routed_length"] for net in routed_nets) if routed_nets else None
        compared = [net for net in known if net["routed_length"] is not None]
        ratio = (sum(net["routed_length"] for net in compared) / sum(net["estimate_length"] for net in compared)
                 if compared and sum(net["estimate_length"] for net in compared) else None)
        shares = []
        for layer in ("met1", "met2", "met3", "met4"):
            shares.append(show(100 * sum(net["layers"][layer] for net in routed_nets) / routed_length, 0)
                          if routed_length else "-")
        table.append([label, len(members), show(estimate_length and estimate_length / 1000, 2),
                      show(routed_length and routed_length / 1000, 2), show(ratio, 2)] + shares +
                     [show(sum(net["estimate_R"] for net in known) / 1000 if known else None, 2),
                      show(sum(net["routed_R"] for net in members) / 1000, 2),
                      show(sum(net["estimate_C"] for net in known) if known else None, 2),
                      show(sum(net["routed_C"] for net in members), 2), sum(net["diodes"] for net in members)])
    out.append("\nClock nets by the level of their driver. The estimate's length is its capacitance over "
               f"{clock_layer}'s {c_clock * 1000:.4f} fF/um, because its resistance also holds a via stack at every pin. "
               "Capacitances are wire only, coupling included.\n\n")
    out.append(rst_table(header, table))

    # WIRES BY LAYER
    routed_nets = [net for net in nets if net["layers"] is not None]
    if routed_nets:
        lengths = {layer: sum(net["layers"][layer] for net in routed_nets) for layer in LAYERS}
        vias = sum(net["layers"]["vias"] for net in routed_nets)
        total_length = sum(lengths.values())
        total_R = sum(net["routed_R"] for net in routed_nets)
        total_C = sum(net["routed_C"] for net in routed_nets)
        coupling = sum(net["routed_coupling"] for net in routed_nets)
        used = [layer for layer in LAYERS if lengths[layer] > 0]
        # Capacitance per um by least squares over the clock nets, vias as one more term. The resistance of the
        # wires comes from the rules, and what the extracted nets hold beyond it is put on the vias.
        matrix = numpy.array([[net["layers"][layer] for layer in used] + [net["layers"]["vias"]] for net in routed_nets])
        capacitance = numpy.linalg.lstsq(matrix, numpy.array([net["routed_C"] for net in routed_nets]), rcond=None)[0]
        wire_R = sum(rules[layer] * lengths[layer] for layer in used)
        via_R = (total_R - wire_R) / vias if vias else None
        table = []
        for position, layer in enumerate(used):
            estimate = layer_rc.get(layer)
            table.append([layer, show(lengths[layer] / 1000, 2), show(100 * lengths[layer] / total_length, 1),
                          show(rules[layer], 4), show(estimate and estimate[0], 4),
                          show(capacitance[position] * 1000, 4), show(estimate and estimate[1] * 1000, 4)])
        table.append(["all", show(total_length / 1000, 2), "100.0", show(total_R / total_length, 4),
                      show(r_clock, 4) + f" ({clock_layer})", show(total_C / total_length * 1000, 4),
                      show(c_clock * 1000, 4) + f" ({clock_layer})"])
        out.append(f"\nRouted clock wire of {len(routed_nets)} nets by layer, with {vias} vias. The extracted R per um "
                   f"is the rules' ({args.rules.name}). Wires at that R make {show(wire_R / 1000, 1)} of the "
                   f"{show(total_R / 1000, 1)} kohm extracted, which leaves {show(via_R, 2)} ohm a via. C per um is fitted "
                   "to the extracted nets (least squares, vias as a term of their own), and the last row divides the "
                   f"totals. Coupling is {show(100 * coupling / total_C, 0)} % of the extracted capacitance.\n\n")
        out.append(rst_table(["layer", "length (mm)", "share (%)", "R rules (ohm/um)", "R estimate (ohm/um)",
                              "C extracted (fF/um)", "C estimate (fF/um)"], table))
        estimated = [net for net in nets if net["estimate_length"] is not None and net["routed_length"]]
        if estimated:
            out.append(f"\nNets in both: {len(estimated)}, estimate {show(sum(n['estimate_length'] for n in estimated) / 1000, 2)} mm "
                       f"(its resistance over {clock_layer}'s alone would give {show(sum(n['estimate_length_r'] for n in estimated) / 1000, 2)} mm), routed "
                       f"{show(sum(n['routed_length'] for n in estimated) / 1000, 2)} mm, R {show(sum(n['estimate_R'] for n in estimated) / 1000, 2)} to "
                       f"{show(sum(n['routed_R'] for n in estimated) / 1000, 2)} kohm, C {show(sum(n['estimate_C'] for n in estimated), 2)} to "
                       f"{show(sum(n['routed_C'] for n in estimated), 2)} pF.\n")
    else:
        out.append("\nThe routed database has no wires on its clock nets, so no lengths by layer.\n")
    return "".join(out)


def main():
    parser = argparse.ArgumentParser(description="Clock-tree stage against routed and extracted clock arrivals, by tree level.")
    parser.add_argument("--tree-odb", required=True, help="database of the clock-tree stage")
    parser.add_argument("--routed-odb", required=True)
    parser.add_argument("--spef", help="the routed database's SPEF of the corner")
    parser.add_argument("--global-routing", action="store_true",
                        help="estimate the routed database's parasitics from its global routes instead of a SPEF")
    parser.add_argument("--clock-wire", type=float, nargs=2, metavar=("R", "C"),
                        help="clock wire model of the tree stage (kohm and pF a micron), if it set one of its own")
    parser.add_argument("--corner", default="ss_100C_1v60")
    parser.add_argument("--sdc", default="constraints/jeddah_eq_func.sdc")
    parser.add_argument("--sram-lib", default=os.environ.get("SRAM_LIB", ""))
    parser.add_argument("--clock", default="clk", help="the port of the tree")
    parser.add_argument("--max-unmatched", type=int, default=0, help="sinks allowed without a match")
    parser.add_argument("--out", required=True, help="folder for the report and tables")
    args = parser.parse_args()

    if bool(args.spef) == args.global_routing:
        sys.exit("clock_correlation: give exactly one of --spef and --global-routing")
    args.cell_lib = CELL_LIBS / f"sky130_fd_sc_hd__{args.corner}.lib"
    rc = CORNER_RC.get(args.corner[:2])
    if rc is None:
        sys.exit(f"clock_correlation: corner {args.corner} is not slow, typical or fast")
    args.rules = RCX_RULES / f"rules.openrcx.sky130A.{rc}.calibre"
    for path in (args.tree_odb, args.routed_odb, args.spef, args.sdc, args.sram_lib, args.cell_lib, SET_RC, args.rules):
        if path is not None and (not path or not Path(path).is_file()):
            sys.exit(f"clock_correlation: {path or 'the SRAM Liberty'} not found")
    for key in ("tree_odb", "routed_odb", "spef", "sdc", "sram_lib"):
        if getattr(args, key):
            setattr(args, key, Path(getattr(args, key)).resolve())
    out = args.out_dir = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    try:
        clock_layer, layer_rc = clock_wire_rc()
        rules = rule_resistance(args.rules)
        with tempfile.TemporaryDirectory(prefix="clock_correlation_", dir=out) as tmp:
            work = Path(tmp)
            with ThreadPoolExecutor(max_workers=2) as pool:
                tree_job = pool.submit(dump, "tree", args.tree_odb, "placement", None, args, work)
                routed_job = pool.submit(dump, "routed", args.routed_odb,
                                         "global_routing" if args.global_routing else "spef", args.spef, args, work)
                estimate, estimate_spef, estimate_problems = tree_job.result()
                routed, routed_spef, routed_problems = routed_job.result()
            for problem in estimate_problems + routed_problems:
                sys.stderr.write(f"clock_correlation: openroad said {problem}\n")
            if any(problem.startswith("[ERROR") for problem in estimate_problems + routed_problems):
                raise Unmeasured("openroad reported errors (see tree.log and routed.log)")
            rows, unmatched = compare(args, estimate, routed)
            wanted_before = {estimate["drivers"][name]["net"] for row in rows for name in row["chain"]}
            wanted_after = {routed["drivers"][name]["net"] for row in rows for name in row["chain"] + row["repeaters"]}
            estimate_rc = read_spef(estimate_spef, wanted_before)
            routed_rc = read_spef(routed_spef, wanted_after)
        nets = net_rows(rows, estimate, routed, estimate_rc, routed_rc, clock_layer, layer_rc)
        routed_source = "global-route estimate" if args.global_routing else f"{Path(args.spef).name}"
        text = report(args, rows, unmatched, nets, layer_rc, clock_layer,
                         ((args.tree_odb.name, "placement estimate"), (args.routed_odb.name, routed_source)), rules)
    except (Unmeasured, OSError, ValueError, KeyError) as error:
        sys.exit(f"clock_correlation: {error}")

    # TABLES
    with open(out / "sinks.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["sink", "kind", "group", "leaf", "parent to leaf (um)", "tree stage arrival (ns)",
                         "routed arrival (ns)", "change (ns)", "tree stage slew (ns)", "routed slew (ns)", "later repeater"])
        for row in sorted(rows, key=lambda row: row["routed"]):
            writer.writerow([row["pin"], row["kind"], row["group"], row["leaf"], show(row["reach"], 1), show(row["cts"]),
                             show(row["routed"]), show(row["routed"] - row["cts"], signed=True), show(row["cts_slew"]),
                             show(row["routed_slew"]), ",".join(row["repeaters"]) or "-"])
    with open(out / "nets.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "driver", "net", "loads", "diodes", "estimate (um)", "routed (um)",
                         "met1 (um)", "met2 (um)", "met3 (um)", "met4 (um)", "vias",
                         "R tree stage (ohm)", "R routed (ohm)", "C tree stage (pF)", "C routed (pF)"])
        for net in nets:
            layers = net["layers"]
            writer.writerow([net["level"], net["driver"], net["net"], net["loads"], net["diodes"],
                             show(net["estimate_length"], 1), show(net["routed_length"], 1)] +
                            [show(layers[layer], 1) if layers else "-" for layer in ("met1", "met2", "met3", "met4")] +
                            [layers["vias"] if layers else "-", show(net["estimate_R"], 1), show(net["routed_R"], 1),
                             show(net["estimate_C"], 4), show(net["routed_C"], 4)])
    stage_sums = collections.defaultdict(lambda: [0, 0.0, 0.0, ""])
    for row in rows:
        for label, name, before, after in zip(row["labels"], row["chain"], row["cts_stages"][1:], row["routed_stages"][1:]):
            item = stage_sums[name]
            item[0] += 1
            item[1] += before
            item[2] += after
            item[3] = label
    with open(out / "drivers.csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "driver", "sinks", "tree stage mean (ns)", "routed mean (ns)", "change (ns)"])
        for name, (count, before, after, label) in sorted(stage_sums.items(), key=lambda item: (LEVEL_ORDER.index(item[1][3]), item[0])):
            writer.writerow([label, name, count, show(before / count), show(after / count), show((after - before) / count, signed=True)])
    header = f"Written by scripts/clock_correlation.py from {args.tree_odb} and {args.routed_odb} " \
             f"({'global-route estimate' if args.global_routing else args.spef}).\n\n"
    if args.clock_wire:
        header += f"The tree stage's clock wires are estimated at {args.clock_wire[0]} kohm and " \
                  f"{args.clock_wire[1]} pF a micron (set_wire_rc -clock), as the clock-tree stage estimates them.\n\n"
    (out / "report.rst").write_text(header + text)
    if unmatched:
        (out / "unmatched.txt").write_text("\n".join(unmatched) + "\n")
    sys.stdout.write(header + text)


if __name__ == "__main__":
    main()
