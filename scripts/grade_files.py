#!/usr/bin/env python3
# Speed-grade files
import argparse
import json
import pathlib
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--period", required=True)
parser.add_argument("--grade", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = pathlib.Path(args.out)
sdc_name = f"flow/constraints/func_{args.grade}.sdc"


def fail(message):
    print(f"grade_files: FAIL {message}")
    sys.exit(1)


# Write the constraints with the grade's period in place of the 140 MHz one
lines = pathlib.Path("flow/constraints/func.sdc").read_text().splitlines(keepends=True)
periods = [index for index, line in enumerate(lines) if line.startswith("set period ")]
if len(periods) != 1 or lines[periods[0]] != "set period 7.14\n":
    fail("flow/constraints/func.sdc has no single 'set period 7.14' line")
lines[0] = f"# Functional mode, {args.grade} MHz grade (written by scripts/grade_files.py from func.sdc)\n"
lines[periods[0]] = f"set period {args.period}\n"
(out / sdc_name).parent.mkdir(parents=True, exist_ok=True)
(out / sdc_name).write_text("".join(lines))
print(f"grade_files: wrote {out / sdc_name}")

# Write the design file with the grade's clock and constraints
design = json.loads(pathlib.Path("design.json").read_text())
clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
if len(clocks) != 1 or design["flow"]["sdc"] != ["flow/constraints/func.sdc"]:
    fail("design.json has no single clk clock or no single functional SDC")
clocks[0]["period_ns"] = float(args.period)
clocks[0]["target_ns"] = float(args.period)
design["flow"]["sdc"] = [sdc_name]
design_name = f"design_{args.grade}.json"
(out / design_name).write_text(json.dumps(design, indent=2) + "\n")
print(f"grade_files: wrote {out / design_name}")
