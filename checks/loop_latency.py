import argparse
import re
import sys

import common

LIMIT = 12

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", help="folder holding a copy of the RTL files (default: the repository's)")
parser.add_argument("--out", default=str(common.BUILD / "loop"))
parser.add_argument("--record", action="store_true", help="write the result into the check table")
args = parser.parse_args()

# The loop starts when eq_lane's sum_valid shows that the accumulators hold the
# complete sum of a bit, and ends when eq_lane's landing_valid shows that the
# update group's landing register holds the error formed from that sum.
print("loop check: from lane[l].u_lane.sum_valid to lane[l].u_lane.landing_valid, every lane")
sources = common.rtl_files(args.rtl)
text, failures = common.icarus(common.ROOT / "checks" / "loop_latency_tb.sv", "loop_latency_tb", sources, args.out)

lines = [line for line in text.splitlines() if line.startswith("LOOP CHECK")]
for line in lines:
    print(line)
if not lines or lines[-1] != "LOOP CHECK PASS":
    failures.append("the bench did not pass")
measured = re.search(r"(\d+) pairs, (\d+) to (\d+) cycles", text)
if measured and int(measured.group(3)) > LIMIT:
    failures.append(f"latency {measured.group(3)} cycles is above {LIMIT}")
for failure in failures[:10]:
    print(f"loop check: {failure}")

passed = not failures
figure = f"{measured.group(3)} cycles (limit {LIMIT}), {measured.group(1)} pairs" if measured else "no result"
if args.record:
    common.record("loop_latency", passed, figure, f"{common.commit()}, rtl {common.digest(sources)}")
print(f"loop check: {'PASS' if passed else 'FAIL'} ({figure})")
sys.exit(0 if passed else 1)
