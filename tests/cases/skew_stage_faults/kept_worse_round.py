import shutil
import sys
from pathlib import Path

# Lays out a build folder in which the skew stage kept a round that made the tree worse: the measurement
# lines of run 11's two skew-stage logs (5_skew_1.log and 5_skew_2.log beside this script: round 1 took
# the skew from 1.109 to 1.204 ns and the setup slack at ss from 0.264 to 0.073 ns) and stand-in database
# files, with 5_skew.odb equal to skew/round_1.odb. The check compares only the bytes of these files.
case = Path(__file__).resolve().parent
folder = Path(sys.argv[1])
shutil.rmtree(folder, ignore_errors=True)
(folder / "logs").mkdir(parents=True)
(folder / "skew").mkdir()
for log in ("5_skew_1.log", "5_skew_2.log"):
    shutil.copy(case / log, folder / "logs" / log)
(folder / "5_route.odb").write_text("stand-in for the routed database\n")
(folder / "skew" / "round_1.odb").write_text("stand-in for the database of round 1\n")
shutil.copy(folder / "skew" / "round_1.odb", folder / "5_skew.odb")
print(f"kept_worse_round: {folder} keeps round_1.odb")
