import argparse
import shutil
import subprocess
import sys
from pathlib import Path

import common

CASES = common.ROOT / "tests" / "cases"
OPENROAD = ["openroad", "-no_init", "-no_splash", "-exit"]

parser = argparse.ArgumentParser()
parser.add_argument("checks", nargs="*", default=["reset", "loop", "handshake", "scan", "hold", "clock", "eco_clock",
                                                  "skew_stage_cells", "skew_stage_rounds"])
parser.add_argument("--hold-db", default=str(common.ROOT / "build" / "jeddah_eq" / "6_final.odb"))
parser.add_argument("--clock-db", default=str(common.ROOT / "build" / "jeddah_eq" / "6_final.odb"))
parser.add_argument("--eco-before-db", default=str(common.ROOT / "build" / "jeddah_eq" / "5_skew.odb"))
parser.add_argument("--skew-build", default=str(common.ROOT / "build" / "jeddah_eq"))
parser.add_argument("--out", default=str(common.BUILD / "faults"))
args = parser.parse_args()

out = Path(args.out).resolve()


def expected(case, spoiler_name=None):
    for line in (CASES / case / "expected.txt").read_text().strip().splitlines():
        spoiler, text = line.split(" ", 1)
        if spoiler_name is None or spoiler == spoiler_name:
            return CASES / case / spoiler, text
    raise RuntimeError(f"{case}/expected.txt has no line for {spoiler_name}")


def run(command, log):
    with open(log, "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=common.ROOT).returncode


def spoiled_rtl(name, patch):
    copy = out / name
    shutil.rmtree(copy, ignore_errors=True)
    (copy / "rtl").mkdir(parents=True)
    for source in common.rtl_files():
        shutil.copy(source, copy / "rtl")
    if run(["patch", "-p1", "-d", str(copy), "-i", str(patch)], out / f"{name}.patch.log") != 0:
        raise RuntimeError(f"{patch.name} does not apply to the RTL")
    return copy / "rtl"


# SPOILED INPUTS
def reset_case():
    patch, text = expected("reset_faults")
    rtl = spoiled_rtl("reset", patch)
    return ["python3", "checks/reset_check.py", "--rtl", str(rtl), "--out", str(out / "reset" / "run")], text


def loop_case():
    patch, text = expected("loop_faults")
    rtl = spoiled_rtl("loop", patch)
    return ["python3", "checks/loop_latency.py", "--rtl", str(rtl), "--out", str(out / "loop" / "run")], text


def handshake_case():
    patch, text = expected("handshake_faults")
    rtl = spoiled_rtl("handshake", patch)
    return ["python3", "checks/handshake_probe.py", "--rtl", str(rtl), "--out", str(out / "handshake" / "run")], text


def scan_case():
    spoiler, text = expected("scan_faults")
    folder = out / "scan"
    folder.mkdir(parents=True, exist_ok=True)
    found = subprocess.run(["python3", "checks/scan_flush.py", "--find-netlist"], cwd=common.ROOT,
                           capture_output=True, text=True)
    if found.returncode != 0:
        raise RuntimeError("; ".join(found.stdout.strip().splitlines()) or "no netlist")
    netlist = Path(found.stdout.strip().splitlines()[-1])
    chains = common.ROOT / "build" / "jeddah_eq" / "scan_chains.txt"
    broken = folder / "broken.v"
    if run(["python3", str(spoiler), str(netlist), str(chains), str(broken)], folder / "spoil.log") != 0:
        raise RuntimeError((folder / "spoil.log").read_text().strip())
    return ["python3", "checks/scan_flush.py", "--netlist", str(broken), "--out", str(folder / "run")], text


def hold_case():
    spoiler, text = expected("hold_faults")
    folder = out / "hold"
    folder.mkdir(parents=True, exist_ok=True)
    spoiled = folder / "extra_hold.odb"
    if run([*OPENROAD, "-python", str(spoiler), args.hold_db, str(spoiled)], folder / "spoil.log") != 0:
        raise RuntimeError(f"could not add hold cells to {args.hold_db}")
    return [*OPENROAD, "-python", "checks/hold_share.py", str(spoiled)], text


# The added cells have no routing, so the spoiled copy is measured with wires estimated from placement.
def clock_case():
    spoiler, text = expected("clock_faults")
    folder = out / "clock"
    folder.mkdir(parents=True, exist_ok=True)
    spoiled = folder / "late_sram_clock.odb"
    if run([*OPENROAD, "-python", str(spoiler), args.clock_db, str(spoiled)], folder / "spoil.log") != 0:
        raise RuntimeError(f"could not delay an SRAM clock pin in {args.clock_db}")
    return ["python3", "scripts/clock_report.py", "--odb", str(spoiled), "--placed",
            "--out", str(folder / "clock_tree.rst")], text


# The spoiled copy of the database before the ECO stage stands in for the database after it.
def eco_clock_case():
    spoiler, text = expected("eco_clock_faults")
    folder = out / "eco_clock"
    folder.mkdir(parents=True, exist_ok=True)
    spoiled = folder / "extra_clock_buffer.odb"
    if run([*OPENROAD, "-python", str(spoiler), args.eco_before_db, str(spoiled)], folder / "spoil.log") != 0:
        raise RuntimeError(f"could not add a clock buffer to {args.eco_before_db}")
    return [*OPENROAD, "-python", "checks/eco_clock.py", args.eco_before_db, str(spoiled)], text


# The skew-stage check on a copy of the skew stage's database with a clock repeater on a data net, the
# rounds of the real build judged alongside.
def skew_stage_cells_case():
    spoiler, text = expected("skew_stage_faults", "data_net_repeater.py")
    folder = out / "skew_stage_cells"
    folder.mkdir(parents=True, exist_ok=True)
    source = Path(args.skew_build) / "5_skew.odb"
    spoiled = folder / "data_net_repeater.odb"
    if run([*OPENROAD, "-python", str(spoiler), str(source), str(spoiled)], folder / "spoil.log") != 0:
        raise RuntimeError(f"could not put a clock repeater on a data net of {source}")
    return [*OPENROAD, "-python", "checks/skew_stage.py", "--build", args.skew_build, "--odb", str(spoiled)], text


# The skew-stage check on a build folder whose skew stage kept run 11's worse round, with the real
# database's clock cells traced alongside.
def skew_stage_rounds_case():
    spoiler, text = expected("skew_stage_faults", "kept_worse_round.py")
    folder = out / "skew_stage_rounds"
    if run(["python3", str(spoiler), str(folder)], out / "skew_stage_rounds.spoil.log") != 0:
        raise RuntimeError("could not lay out the skew-stage logs of run 11")
    return [*OPENROAD, "-python", "checks/skew_stage.py", "--build", str(folder),
            "--odb", str(Path(args.skew_build) / "5_skew.odb")], text


# DEMONSTRATIONS
# Each check must fail on its spoiled input, and for the reason that the case expects.
cases = {"reset": reset_case, "loop": loop_case, "handshake": handshake_case, "scan": scan_case, "hold": hold_case,
         "clock": clock_case, "eco_clock": eco_clock_case, "skew_stage_cells": skew_stage_cells_case,
         "skew_stage_rounds": skew_stage_rounds_case}
failed = 0
out.mkdir(parents=True, exist_ok=True)
for name in args.checks:
    try:
        command, text = cases[name]()
    except (RuntimeError, OSError) as error:
        print(f"checks-faults: {name} could not be spoiled: {error}")
        failed += 1
        continue
    log = out / f"{name}.log"
    status = run(command, log)
    report = log.read_text()
    if status == 0:
        print(f"checks-faults: {name} check accepted its spoiled input")
        failed += 1
    elif text not in report:
        print(f"checks-faults: {name} check failed without '{text}', see {log}")
        failed += 1
    else:
        line = next(line for line in report.splitlines() if text in line)
        print(f"checks-faults: {name} rejected ({line.strip()})")
sys.exit(1 if failed else 0)
