import argparse
import re
import sys
from pathlib import Path

import common

SEEDS = (1, 2, 3, 4)
STOP_NS = 20_000_000
RING_FILES = ("eq_ring.sv", "eq_reset_sync.sv")

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", help="folder holding a copy of the RTL files (default: the repository's)")
parser.add_argument("--out", default=str(common.BUILD / "handshake"))
parser.add_argument("--record", action="store_true", help="write the result into the check table")
args = parser.parse_args()

out = Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
failures = []

# BUILD
# The model of eq_sync takes the place of the RTL's synchronizer, so only the ring and its reset synchronizer are read.
sources = [path for path in common.rtl_files(args.rtl) if path.name in RING_FILES]
if sorted(path.name for path in sources) != sorted(RING_FILES) or not all(path.exists() for path in sources):
    sys.exit(f"handshake probe: FAIL ({' or '.join(RING_FILES)} is missing)")

checks = common.ROOT / "checks"
binary = out / "obj" / "probe"
build_log = out / "build.log"
binary.unlink(missing_ok=True)
status = common.run(["verilator", "--binary", "--timing", "-j", "0", "-Wno-ZERODLY",
                     "--top-module", "handshake_probe_tb", "--Mdir", str(binary.parent), "-o", binary.name,
                     str(checks / "handshake_probe_tb.sv"), str(checks / "handshake_sync_model.sv"),
                     *map(str, sources)], build_log, timeout=900)
if status != 0 or not binary.exists():
    print(build_log.read_text()[-3000:])
    failures.append("the bench does not build")

# RUNS
# Each seed runs once with ideal synchronizers and once with late synchronizer resets.
runs = [(seed, skew) for skew in (False, True) for seed in SEEDS] if not failures else []
errors = 0
resets = 0
for seed, skew in runs:
    name = f"seed {seed}{' +skew' if skew else ''}"
    log = out / f"seed_{seed}{'_skew' if skew else ''}.log"
    command = [str(binary), f"+stop_ns={STOP_NS}", f"+verilator+seed+{seed}"] + (["+skew"] if skew else [])
    status = common.run(command, log, timeout=300)
    text = log.read_text()

    for line in re.findall(r"^HANDSHAKE PROBE: error at .*$", text, re.M)[:5]:
        print(f"handshake probe: {name}: {line.split(': ', 1)[1]}")
    counts = re.search(r"^HANDSHAKE PROBE: (\d+) errors, (\d+) executed, (\d+) done, (\d+) no_response, (\d+) busy$",
                       text, re.M)
    activity = re.search(r"^HANDSHAKE PROBE: (\d+) ring resets, (\d+) core resets, (\d+) directed, "
                         r"stopped at (\d+) ns$", text, re.M)
    if status is None:
        failures.append(f"{name} stopped after 300 s")
    elif status != 0:
        failures.append(f"{name} exited with status {status}")
    if counts is None or activity is None:
        failures.append(f"{name} printed no summary")
        continue

    print(f"handshake probe: {name}: {counts.group(1)} errors, {counts.group(2)} executed, {counts.group(3)} done, "
          f"{counts.group(4)} no_response, {activity.group(1)} ring and {activity.group(2)} core resets, "
          f"{activity.group(3)} directed")
    errors += int(counts.group(1))
    resets += int(activity.group(1)) + int(activity.group(2))
    if int(counts.group(1)) > 0:
        failures.append(f"{name} found {counts.group(1)} errors")
    if int(activity.group(4)) < STOP_NS:
        failures.append(f"{name} stopped at {activity.group(4)} ns, before {STOP_NS} ns")
    if min(int(counts.group(3)), int(activity.group(1)), int(activity.group(2)), int(activity.group(3))) == 0:
        failures.append(f"{name} completed no command or applied no reset of some kind")

# VERDICT
for failure in failures[:10]:
    print(f"handshake probe: {failure}")
passed = not failures
figure = f"{errors} errors, {len(runs)} runs, {resets} resets" if runs else "no result"
if args.record:
    common.record("handshake_probe", passed, figure, f"{common.commit()}, rtl {common.digest(sources)}")
print(f"handshake probe: {'PASS' if passed else 'FAIL'} ({figure})")
sys.exit(0 if passed else 1)
