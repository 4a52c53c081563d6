#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import tempfile
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PDK = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A"
CELL_LIBS = PDK / "libs.ref/sky130_fd_sc_hd/lib"
RCX_RULES = PDK / "libs.tech/openlane"
CORNER_RC = {"ss": "max", "tt": "nom", "ff": "min"}

# Each sink's rising-edge arrival at one corner, with the SDC's derates and propagated clocks.
# Flops, SRAM clock pins and clock gates are kept apart; the gates are no sinks.
MEASURE = r"""
read_db {odb}
read_liberty {cell_lib}
read_liberty {sram_lib}
set ::clock_tree_built 1
read_sdc {sdc}
set_propagated_clock [all_clocks]
{parasitics}
foreach pin [get_pins -hierarchical * -filter "is_clock==1"] {{
  if {{[get_property $pin direction] ne "input"}} continue
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set master [$inst getMaster]
  set cell [$master getName]
  if {{[$master isBlock]}} {{
    set kind sram
  }} elseif {{[regexp {{dlclkp_}} $cell]}} {{
    set kind gate
  }} else {{
    set kind flop
  }}
  set edge [expr {{[get_property $pin lib_pin_name] eq "CLK_N" ? "fall" : "rise"}}]
  set clocks [get_property $pin clocks]
  if {{![llength $clocks]}} {{
    puts "SINK [get_full_name $pin] $kind - - - -"
    continue
  }}
  foreach clock $clocks {{
    puts "SINK [get_full_name $pin] $kind [get_name $clock] [get_property $pin arrival_max_$edge] [get_property $pin arrival_min_$edge] [get_property $pin slew_max]"
  }}
}}
puts "DONE"
"""


def parasitics(odb_routed, rc, spef):
    if spef:
        return f"read_spef {spef}"
    if odb_routed:
        rules = RCX_RULES / f"rules.openrcx.sky130A.{rc}.calibre"
        if not rules.is_file():
            raise SystemExit(f"clock_report: extraction rules {rules} are missing")
        return (f"define_process_corner -ext_model_index 0 X\n"
                f"extract_parasitics -ext_model_file {rules}\n"
                f"write_spef [file join {{{{TMP}}}} corner.spef]\n"
                f"read_spef [file join {{{{TMP}}}} corner.spef]")
    return "source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl\nestimate_parasitics -placement"


def measure(corner, args):
    cell_lib = CELL_LIBS / f"sky130_fd_sc_hd__{corner}.lib"
    if not cell_lib.is_file():
        raise SystemExit(f"clock_report: no Liberty for corner {corner} ({cell_lib})")
    rc = CORNER_RC.get(corner[:2])
    if rc is None:
        raise SystemExit(f"clock_report: corner {corner} is not slow, typical or fast")
    spef = None
    if args.spef_dir:
        spef = Path(args.spef_dir) / f"{corner}.spef"
        if not spef.is_file():
            raise SystemExit(f"clock_report: {spef} is missing")
    with tempfile.TemporaryDirectory(prefix="clock_report_") as tmp:
        script = MEASURE.format(odb=args.odb, cell_lib=cell_lib, sram_lib=args.sram_lib, sdc=args.sdc,
                                parasitics=parasitics(args.routed, rc, spef).replace("{TMP}", tmp))
        path = Path(tmp) / "measure.tcl"
        path.write_text(script)
        result = subprocess.run(["openroad", "-no_init", "-exit", str(path)], cwd=ROOT,
                                capture_output=True, text=True)
    lines = result.stdout.splitlines()
    if result.returncode != 0 or "DONE" not in lines:
        sys.stderr.write(result.stdout[-3000:] + result.stderr[-3000:])
        raise SystemExit(f"clock_report: openroad failed at corner {corner}")
    sinks = []
    for line in lines:
        if line.startswith("SINK "):
            name, kind, clock, late, early, slew = line.split()[1:7]
            if kind == "gate":
                continue
            if clock == "-":
                raise SystemExit(f"clock_report: {name} has no clock at corner {corner}")
            sinks.append((name, kind, clock, float(late), float(early), float(slew)))
    if not sinks:
        raise SystemExit(f"clock_report: no clock sinks found at corner {corner}")
    return corner, sinks


def summarize(corner, sinks):
    rows = []
    for clock in sorted({sink[2] for sink in sinks}):
        mine = [sink for sink in sinks if sink[2] == clock]
        flops = [sink[3] for sink in mine if sink[1] == "flop"]
        srams = [sink[3] for sink in mine if sink[1] == "sram"]
        late = [sink[3] for sink in mine]
        if not flops:
            raise SystemExit(f"clock_report: clock {clock} reaches no flop at corner {corner}")
        flop_mean = sum(flops) / len(flops)
        sram_offset = f"{sum(srams) / len(srams) - flop_mean:+.3f}" if srams else "-"
        sram_range = f"{min(srams):.3f} to {max(srams):.3f}" if srams else "-"
        rows.append([clock, corner, str(len(flops)), str(len(srams)),
                     f"{min(late):.3f}", f"{sum(late) / len(late):.3f}", f"{max(late):.3f}",
                     f"{max(late) - min(late):.3f}", f"{max(flops) - min(flops):.3f}",
                     sram_range, sram_offset, f"{max(sink[5] for sink in mine) * 1000:.0f}"])
    return rows


def table(rows):
    header = ["clock", "corner", "flops", "SRAM pins", "min (ns)", "mean (ns)", "max (ns)", "skew (ns)",
              "flop skew (ns)", "SRAM pins (ns)", "SRAM - flops (ns)", "slew (ps)"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew at every corner, SRAM clock pins included.")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--sdc", default="constraints/jeddah_eq_func.sdc")
    parser.add_argument("--sram-lib", default=os.environ.get("SRAM_LIB", ""))
    parser.add_argument("--corners", default="ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95")
    parser.add_argument("--spef-dir", help="read CORNER.spef from here instead of extracting")
    parser.add_argument("--placed", dest="routed", action="store_false",
                        help="estimate wires from placement, for a database without routing")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    for name, path in (("database", args.odb), ("SDC", args.sdc), ("SRAM Liberty", args.sram_lib)):
        if not path or not (ROOT / path).is_file():
            raise SystemExit(f"clock_report: {name} {path or '(unset)'} not found")
    args.odb = str((ROOT / args.odb).resolve())
    args.sdc = str((ROOT / args.sdc).resolve())
    args.sram_lib = str((ROOT / args.sram_lib).resolve())
    corners = [corner for corner in args.corners.split(",") if corner]
    if not corners:
        raise SystemExit("clock_report: no corners given")

    with ThreadPoolExecutor(max_workers=len(corners)) as pool:
        results = list(pool.map(lambda corner: measure(corner, args), corners))
    rows = []
    for corner, sinks in results:
        rows += summarize(corner, sinks)
    rows.sort(key=lambda row: (row[0], row[1]))
    text = table(rows)
    out = ROOT / args.out
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
