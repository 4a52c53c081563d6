#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
import common  # noqa: E402

PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
CELL_LIBS = PDK / "libs.ref/sky130_fd_sc_hd/lib"
RCX_RULES = PDK / "libs.tech/openlane"
CORNER_RC = {"ss": "max", "tt": "nom", "ff": "min"}

# TARGETS (ns)
# "SRAM pins" bounds the SRAM clock pins' mean arrival against the flops' mean, either way.
# The ss and tt skew targets bound the whole tree, while the ff target is derived for neighbouring
# flops on a link, so it bounds the link skew.
TARGETS = {
    "clk": {
        "ss_100C_1v60": {"tree skew": 0.40, "SRAM pins": 0.25, "insertion delay": 2.4},
        "tt_025C_1v80": {"tree skew": 0.23, "SRAM pins": 0.25, "insertion delay": 1.35},
        "ff_n40C_1v95": {"link skew": 0.15, "SRAM pins": 0.25, "insertion delay": 0.9},
    },
    "ring_clk": {
        "ss_100C_1v60": {"tree skew": 0.20},
        "tt_025C_1v80": {"tree skew": 0.20},
        "ff_n40C_1v95": {"tree skew": 0.20},
    },
}


class Unmeasured(Exception):
    pass


# One corner with the SDC's derates and propagated clocks
MEASURE = r"""
read_db {odb}
read_liberty {cell_lib}
read_liberty {sram_lib}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
{parasitics}
"""

# Each sink's rising-edge arrival, the arrival at the output of its leaf's parent, and the links.
# Flops, SRAM clock pins and clock gates are kept apart; the gates are no sinks.
SINKS = r"""
set flop_pins {}
set parents {}
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {
  if {[get_property $pin direction] ne "input"} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[regexp {dlclkp_} $cell]} {
    set kind gate
  } else {
    set kind flop
    dict set flop_pins [$inst getName] [get_full_name $pin]
  }
  set edge [expr {[get_property $pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    puts "SINK [get_full_name $pin] $kind - - - -"
    continue
  }
  foreach clock $clocks {
    puts "SINK [get_full_name $pin] $kind [get_name $clock] [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge] [get_property $pin slew_max]"
  }

  # LEAF AND ITS PARENT
  if {$kind eq "gate"} continue
  set leaf [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"]
  if {[llength $leaf] != 1} continue
  set leaf_cell [get_cells -of_objects $leaf]
  set leaf_input {}
  foreach input [get_pins -of_objects $leaf_cell -filter "direction==input"] {
    if {[get_property $input lib_pin_name] in {A CLK}} {
      set leaf_input $input
    }
  }
  if {$leaf_input eq ""} continue
  set parent [get_pins -quiet -of_objects [get_nets -quiet -of_objects $leaf_input] -filter "direction==output"]
  if {[llength $parent] != 1} continue
  if {[regexp {inv} [get_property $leaf_cell ref_name]]} {
    set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
  }
  foreach clock $clocks {
    set key "[get_name $clock] [get_full_name $parent]"
    if {![dict exists $parents $key]} {
      dict set parents $key 1
      puts "PARENT $key [get_property $parent arrival_max_$edge]"
    }
  }
}

# FLOP-TO-FLOP LINKS
# A link runs from a flop's output to another flop's D or SCD pin, either directly or through
# non-inverting buffers and delay cells only (the cells that hold and design repair insert). Any
# other cell on the way makes it a logic path, which is left out.
set block [ord::get_db_block]
dict for {launch launch_pin} $flop_pins {
  foreach output [[$block findInst $launch] getITerms] {
    if {![$output isOutputSignal]} continue
    set nets [list [$output getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set name [$inst getName]
        set input [[$load getMTerm] getName]
        if {[dict exists $flop_pins $name]} {
          if {$input in {D SCD} && $name ne $launch} {
            puts "LINK $launch_pin [dict get $flop_pins $name] $input"
          }
        } elseif {[regexp {__(buf|clkbuf|dlygate|clkdlybuf|dlymetal)[0-9sd]*_[0-9]+$} [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm X] getNet]
        }
      }
    }
  }
}
puts "DONE"
"""


def parasitics(odb_routed, rc, spef):
    if spef:
        return f"read_spef {spef}"
    if odb_routed:
        rules = RCX_RULES / f"rules.openrcx.sky130A.{rc}.calibre"
        if not rules.is_file():
            raise Unmeasured(f"extraction rules {rules} are missing")
        return (f"define_process_corner -ext_model_index 0 X\n"
                f"extract_parasitics -ext_model_file {rules}\n"
                f"write_spef [file join {{{{TMP}}}} corner.spef]\n"
                f"read_spef [file join {{{{TMP}}}} corner.spef]")
    return "source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl\nestimate_parasitics -placement"


def measure(corner, args):
    cell_lib = CELL_LIBS / f"sky130_fd_sc_hd__{corner}.lib"
    if not cell_lib.is_file():
        raise Unmeasured(f"no Liberty for corner {corner} ({cell_lib})")
    rc = CORNER_RC.get(corner[:2])
    if rc is None:
        raise Unmeasured(f"corner {corner} is not slow, typical or fast")
    spef = None
    if args.spef_dir:
        spef = Path(args.spef_dir) / f"{corner}.spef"
        if not spef.is_file():
            raise Unmeasured(f"{spef} is missing")
    with tempfile.TemporaryDirectory(prefix="clock_report_") as tmp:
        script = MEASURE.format(odb=args.odb, cell_lib=cell_lib, sram_lib=args.sram_lib, sdc=args.sdc,
                                parasitics=parasitics(args.routed, rc, spef).replace("{TMP}", tmp)) + SINKS
        path = Path(tmp) / "measure.tcl"
        path.write_text(script)
        result = subprocess.run(["openroad", "-no_init", "-exit", str(path)], cwd=ROOT,
                                capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise Unmeasured(f"openroad failed at corner {corner}")
    sinks = []
    links = []
    parents = []
    for line in lines:
        fields = line.split()
        if line.startswith("SINK "):
            name, kind, clock, late, early, slew = fields[1:7]
            if kind == "gate":
                continue
            if clock == "-":
                raise Unmeasured(f"{name} has no clock at corner {corner}")
            sinks.append((name, kind, clock, float(late), float(early), float(slew)))
        elif line.startswith("LINK "):
            links.append(tuple(fields[1:4]))
        elif line.startswith("PARENT "):
            parents.append((fields[1], fields[2], float(fields[3])))
    if not sinks:
        raise Unmeasured(f"no clock sinks found at corner {corner}")
    return sinks, links, parents


def summarize(corner, measured):
    sinks, links, parents = measured
    figures = {}
    for clock in sorted({sink[2] for sink in sinks}):
        mine = [sink for sink in sinks if sink[2] == clock]
        flops = [sink[3] for sink in mine if sink[1] == "flop"]
        srams = [sink[3] for sink in mine if sink[1] == "sram"]
        late = [sink[3] for sink in mine]
        if not flops:
            raise Unmeasured(f"clock {clock} reaches no flop at corner {corner}")
        flop_mean = sum(flops) / len(flops)

        # LINKS
        # Both ends on this clock, so links between the two clocks are left out.
        arrival = {sink[0]: sink[3] for sink in mine if sink[1] == "flop"}
        skews = [(arrival[capture] - arrival[launch], launch, capture, pin)
                 for launch, capture, pin in links if launch in arrival and capture in arrival]
        worst = max(skews, key=lambda link: abs(link[0])) if skews else None

        # LEAVES' PARENTS
        parent_arrivals = [parent[2] for parent in parents if parent[0] == clock]

        figures[clock, corner] = {
            "flops": len(flops), "SRAM count": len(srams),
            "min": min(late), "insertion delay": sum(late) / len(late), "max": max(late),
            "tree skew": max(late) - min(late), "flop skew": max(flops) - min(flops),
            "SRAM range": (min(srams), max(srams)) if srams else None,
            "SRAM pins": sum(srams) / len(srams) - flop_mean if srams else None,
            "slew": max(sink[5] for sink in mine),
            "links": len(skews),
            "link skew": abs(worst[0]) if worst else None,
            "worst link": worst,
            "capture later": max(link[0] for link in skews) if skews else None,
            "parents": len(parent_arrivals),
            "parent range": (min(parent_arrivals), max(parent_arrivals)) if parent_arrivals else None,
        }
    return figures


def rst_table(header, rows):
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def table(figures):
    header = ["clock", "corner", "flops", "SRAM pins", "min (ns)", "mean (ns)", "max (ns)", "tree skew (ns)",
              "flop skew (ns)", "SRAM pins (ns)", "SRAM - flops (ns)", "slew (ps)"]
    rows = []
    for (clock, corner), figure in sorted(figures.items()):
        sram_range = figure["SRAM range"]
        rows.append([clock, corner, str(figure["flops"]), str(figure["SRAM count"]),
                     f"{figure['min']:.3f}", f"{figure['insertion delay']:.3f}", f"{figure['max']:.3f}",
                     f"{figure['tree skew']:.3f}", f"{figure['flop skew']:.3f}",
                     f"{sram_range[0]:.3f} to {sram_range[1]:.3f}" if sram_range else "-",
                     f"{figure['SRAM pins']:+.3f}" if sram_range else "-",
                     f"{figure['slew'] * 1000:.0f}"])
    return rst_table(header, rows)


def link_table(figures):
    header = ["clock", "corner", "links", "link skew (ns)", "capture later (ns)", "leaves' parents",
              "parent arrival (ns)", "parent spread (ns)"]
    rows = []
    for (clock, corner), figure in sorted(figures.items()):
        worst = figure["worst link"]
        parent_range = figure["parent range"]
        rows.append([clock, corner, str(figure["links"]),
                     f"{worst[0]:+.3f}" if worst else "-",
                     f"{figure['capture later']:+.3f}" if worst else "-",
                     str(figure["parents"]),
                     f"{parent_range[0]:.3f} to {parent_range[1]:.3f}" if parent_range else "-",
                     f"{parent_range[1] - parent_range[0]:.3f}" if parent_range else "-"])
    return rst_table(header, rows)


def worst_links(figures):
    lines = []
    for (clock, corner), figure in sorted(figures.items()):
        worst = figure["worst link"]
        if worst:
            lines.append(f"- {clock} at {corner}: ``{worst[1]}`` to ``{worst[2]}`` ({worst[3]}), {worst[0]:+.3f} ns")
    return "\n".join(lines) + "\n" if lines else ""


BOUNDS = """\
The tree skew is the latest less the earliest sink of a clock, over flops and SRAM clock pins. The link
skew is the largest difference between the capture and launch flop's arrival over the clock's links,
where a link runs from one flop's output to another flop's D or SCD pin with only non-inverting buffers
or delay cells between them. A positive value means that the capture flop is clocked later, which costs
hold margin. The leaves' parents are the cells that drive the leaf buffers, taken at their outputs.

- ``clk`` skew at ss and tt and ``ring_clk`` skew bound the tree skew.
- ``clk`` skew at ff bounds the link skew. Tree skew at ff and link skew at ss and tt have no target.
- SRAM pins bound the SRAM clock pins' mean arrival against the flops' mean, either way.
"""


# VERDICT
# Every target is judged, so a clock or corner that was not measured fails, and so does a
# measured clock and corner without a target.
def judge(figures):
    results = []
    for clock, corners in TARGETS.items():
        for corner, limits in corners.items():
            figure = figures.get((clock, corner))
            for item, limit in limits.items():
                name = f"{clock} {corner} {item}"
                value = figure[item] if figure else None
                if value is None:
                    results.append((False, name, "not measured", f"{limit:.3f}"))
                else:
                    shown = f"{value:+.3f}" if item == "SRAM pins" else f"{value:.3f}"
                    results.append((abs(value) <= limit, name, shown, f"{limit:.3f}"))
    for clock, corner in sorted(figures):
        if corner not in TARGETS.get(clock, {}):
            results.append((False, f"{clock} {corner}", "no target", "-"))
    return results


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at every corner, SRAM clock pins included.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", default="constraints/jeddah_eq_func.sdc")
    parser.add_argument("--sram-lib", default=os.environ.get("SRAM_LIB", ""))
    parser.add_argument("--corners", default=",".join(TARGETS["clk"]))
    parser.add_argument("--spef-dir", help="read CORNER.spef from here instead of extracting")
    parser.add_argument("--placed", dest="routed", action="store_false",
                        help="estimate wires from placement, for a database without routing")
    parser.add_argument("--out", required=True)
    parser.add_argument("--record", action="store_true", help="write the result into the check table")
    args = parser.parse_args()

    problems = []
    for name, path in (("database", args.odb), ("SDC", args.sdc), ("SRAM Liberty", args.sram_lib)):
        if not path or not (ROOT / path).is_file():
            problems.append(f"{name} {path or '(unset)'} not found")
    corners = [corner for corner in args.corners.split(",") if corner]
    if not corners:
        problems.append("no corners given")

    figures = {}
    if not problems:
        args.odb = str((ROOT / args.odb).resolve())
        args.sdc = str((ROOT / args.sdc).resolve())
        args.sram_lib = str((ROOT / args.sram_lib).resolve())
        with ThreadPoolExecutor(max_workers=len(corners)) as pool:
            jobs = {corner: pool.submit(measure, corner, args) for corner in corners}
        for corner, job in jobs.items():
            try:
                measured = summarize(corner, job.result())
            except (Unmeasured, OSError, ValueError) as error:
                problems.append(f"{corner}: {error}")
                continue
            figures.update(measured)
            if not any(figure["links"] for figure in measured.values()):
                problems.append(f"{corner}: no flop-to-flop link found")

    results = judge(figures)
    passed = not problems and all(result[0] for result in results)
    verdict = [f"clock_report: {problem}" for problem in problems]
    verdict += [f"{'PASS' if ok else 'FAIL'} {name} {value} {limit}" for ok, name, value, limit in results]
    verdict.append(f"clock_report: {'PASS' if passed else 'FAIL'}")

    out = ROOT / args.out
    out.parent.mkdir(parents=True, exist_ok=True)
    title = "Clock trees"
    report = [f"{title}\n{'=' * len(title)}\n",
              f"Written by scripts/clock_report.py (make checks-clock) from {Path(args.odb).name}.\n", BOUNDS]
    if figures:
        report += ["Sinks\n-----\n", table(figures),
                   "Links and leaves' parents\n-------------------------\n", link_table(figures), worst_links(figures)]
    report += ["Verdict\n-------\n", "::\n\n" + "".join(f"    {line}\n" for line in verdict)]
    out.write_text("\n".join(report))
    text = table(figures) + "\n" + link_table(figures) + "\n" if figures else ""
    sys.stdout.write(text + "".join(f"{line}\n" for line in verdict))

    if args.record:
        missed = [result[1] for result in results if not result[0]]
        if passed:
            figure = f"{len(results)} of {len(results)} targets met"
        elif figures:
            figure = f"{len(results) - len(missed)} of {len(results)} met, {missed[0] if missed else 'see report'}"
        else:
            figure = "not measured"
        database = Path(args.odb)
        source = f"{database.name} {common.digest([database])}" if database.is_file() else database.name
        common.record("clock_tree", passed, figure, source)
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
