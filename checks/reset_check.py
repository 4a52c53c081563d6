import argparse
import re
import sys

import common

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", help="folder holding a copy of the RTL files (default: the repository's)")
parser.add_argument("--out", default=str(common.BUILD / "reset"))
parser.add_argument("--record", action="store_true", help="write the result into the check table")
args = parser.parse_args()

sources = common.rtl_files(args.rtl)
text, failures = common.icarus(common.ROOT / "checks" / "reset_check_tb.sv", "reset_check_tb", sources, args.out)

lines = [line for line in text.splitlines() if line.startswith("RESET CHECK")]
for line in lines:
    print(line)
if not lines or lines[-1] != "RESET CHECK PASS":
    failures.append("the bench did not pass")
for failure in failures[:10]:
    print(f"reset check: {failure}")

passed = not failures
unknowns = re.search(r"(\d+) unknown control outputs", text)
figure = f"{unknowns.group(1)} unknown control outputs" if unknowns else "no result"
if args.record:
    common.record("reset_x", passed, figure, f"{common.commit()}, rtl {common.digest(sources)}")
print(f"reset check: {'PASS' if passed else 'FAIL'} ({figure})")
sys.exit(0 if passed else 1)
