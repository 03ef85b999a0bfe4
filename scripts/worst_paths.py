import pathlib
import re
import sys

# WORST PATHS
# Usage: worst_paths.py SIGNOFF_DIR RUN_NAME OUTPUT
signoff = pathlib.Path(sys.argv[1])
run_name = sys.argv[2]
output = pathlib.Path(sys.argv[3])


def worst_path(report):
    text = report.read_text()
    paths = re.split(r"\n(?=Startpoint: )", text)
    best = None
    for path in paths:
        match = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", path, re.M)
        if not match:
            continue
        slack = float(match.group(1))
        if best is None or slack < best[0]:
            best = (slack, path.strip())
    if best is None:
        sys.exit(f"worst_paths: no path with a slack line in {report}")
    return best


lines = [f"Worst setup and hold path of each mode, from the sign-off timing reports of flow run {run_name}.",
         "Written by scripts/worst_paths.py (make worst_paths). Times in ns.", ""]
for mode in ["func", "shift", "capture", "mbist"]:
    for corner, kind in [("SS", "setup"), ("FF", "hold")]:
        report = signoff / "timing" / mode / corner / f"{kind}.rpt"
        if not report.exists():
            sys.exit(f"worst_paths: {report} is missing")
        slack, path = worst_path(report)
        lines += [f"==== {mode} {corner} {kind}: slack {slack:+.4f} ns", "", path, ""]
output.write_text("\n".join(lines))
