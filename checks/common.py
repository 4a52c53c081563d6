import fcntl
import hashlib
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILD = ROOT / "build" / "checks"
RESULTS = ROOT / "runs" / "checks.txt"

SRAM = "sky130_sram_1kbyte_1rw1r_32x256_8"


def kit_path(*parts):
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("checks: PDK_ROOT is not set")
    path = Path(pdk, "sky130A", "libs.ref", *parts)
    if not path.exists():
        sys.exit(f"checks: {path} is missing")
    return path


def rtl_files(rtl_dir=None):
    files = json.loads((ROOT / "design.json").read_text())["files"]
    if rtl_dir is None:
        return [ROOT / name for name in files]
    return [Path(rtl_dir) / Path(name).name for name in files]


# RUN-TIME SRAM MODEL
# Icarus 13 rejects the kit's model because it reads mem before declaring it,
# so the copy moves the declaration up. Its per-access messages are switched off.
def sram_model(out_dir):
    source = kit_path("sky130_sram_macros", "verilog", f"{SRAM}.v").read_text()
    declaration = re.search(r"^reg \[DATA_WIDTH-1:0\]\s+mem \[0:RAM_DEPTH-1\];\n", source, re.M)
    first_use = source.find("always @(posedge clk0)")
    if declaration is None or first_use < 0:
        sys.exit("checks: the kit's SRAM model no longer has the expected layout")
    text = source[:declaration.start()] + source[declaration.end():]
    first_use = text.find("always @(posedge clk0)")
    text = text[:first_use] + declaration.group(0) + "\n  " + text[first_use:]
    text = re.sub(r"parameter VERBOSE = 1", "parameter VERBOSE = 0", text)
    out = Path(out_dir) / f"{SRAM}.v"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("`timescale 1ns/1ps\n" + text)
    return out


# Cell models are read where they lie, as libraries, so that only the cells in use are compiled.
def cell_library_args():
    verilog = kit_path("sky130_fd_sc_hd", "verilog")
    return ["-DFUNCTIONAL", "-DUNIT_DELAY=",
            "-l", str(verilog / "primitives.v"),
            "-l", str(verilog / "sky130_fd_sc_hd.v")]


def run(command, log, timeout):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# RTL SIMULATION IN ICARUS
# Returns the run's output and the failures found in it. Assertions that fire
# on unknown values before the bench asserts the resets are expected.
def icarus(bench, top, sources, out, timeout=300):
    out = Path(out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / f"{top}.vvp"
    compile_log = out / "compile.log"
    sram = sram_model(out / "models")
    status = run(["iverilog", "-g2012", "-o", str(image), "-s", top, *cell_library_args(),
                  str(sram), str(bench), *map(str, sources)], compile_log, timeout=120)
    if status != 0:
        print(compile_log.read_text()[-3000:])
        return "", ["the bench does not compile"]

    run_log = out / "run.log"
    status = run(["vvp", "-n", str(image)], run_log, timeout=timeout)
    text = run_log.read_text()
    failures = []
    if status is None:
        failures.append(f"simulation stopped after {timeout} s")
    match = re.search(r"resets asserted at (\d+) ps", text)
    if match is None:
        failures.append("the bench never asserted the resets")
    else:
        for line, time in re.findall(r"^ERROR: (\S+)\s*\n\s*Time: (\d+)", text, re.M):
            if int(time) >= int(match.group(1)):
                failures.append(f"assertion at {line} failed at {time} ps")
    return text, failures


def digest(paths):
    hasher = hashlib.sha256()
    for path in paths:
        hasher.update(Path(path).read_bytes())
    return hasher.hexdigest()[:8]


def commit(paths=("rtl", "design.json")):
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                              text=True, check=True).stdout.strip()
        edits = subprocess.run(["git", "status", "--porcelain", "--", *paths], cwd=ROOT, capture_output=True,
                               text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "no commit"
    return f"{head} with edits" if edits else head


# RESULT TABLE
# One row per check, replaced on each run.
def record(check, passed, figure, source):
    # Checks run side by side under make -j, so the table is read and written under a lock.
    BUILD.mkdir(parents=True, exist_ok=True)
    with open(BUILD / "record.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        _record(check, passed, figure, source)


def _record(check, passed, figure, source):
    note = "# Written by the checks in checks/ and scripts/ when run with --record."
    header = f"{'check':<16} {'result':<6} {'figure':<40} input"
    rows = {}
    if RESULTS.exists():
        for line in RESULTS.read_text().splitlines():
            if line.strip() and not line.startswith(("#", "check ", "---")):
                rows[line.split()[0]] = line
    rows[check] = f"{check:<16} {'pass' if passed else 'FAIL':<6} {figure:<40} {source}"
    RESULTS.parent.mkdir(parents=True, exist_ok=True)
    RESULTS.write_text("\n".join([note, header, "-" * len(header)] + [rows[name] for name in sorted(rows)]) + "\n")
