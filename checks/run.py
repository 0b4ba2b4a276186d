import argparse
import os
import subprocess
import sys

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

CHECKS = {
    "floorplan": ["openroad", "-python", "-exit", "-no_init", "-threads", "2", "flow/check_floorplan.py",
                  "build/pixel_aggregator/9_final.odb", "--chains", "8"],
    "utilization": ["openroad", "-python", "-exit", "-no_init", "-threads", "2", "checks/utilization.py"],
    "port_clocks": [sys.executable, "checks/port_clocks.py"],
    "clock_plan": [sys.executable, "checks/clock_plan.py"],
    "flow_targets": [sys.executable, "checks/flow_targets.py"],
    "pad_current": ["openroad", "-python", "-exit", "-no_init", "-threads", "2", "checks/pad_current.py"],
    "scan_shift": [sys.executable, "checks/scan_shift.py"],
    "reset_unknowns": [sys.executable, "checks/reset_unknowns.py"],
    "recommended_rules": [sys.executable, "checks/recommended_rules.py"],
}

parser = argparse.ArgumentParser(description="The project's own checks of the final layout and netlist.")
parser.add_argument("names", nargs="*", default=list(CHECKS), help="checks to run (default: all)")
parser.add_argument("--pending", default=os.path.join(REPOSITORY, "signoff", "pending"))
arguments = parser.parse_args()

# OPEN ITEMS
# Rows of the pending list whose key has no colon name an own check.
pending = {}
if os.path.exists(arguments.pending):
    with open(arguments.pending) as rows:
        for row in rows:
            words = row.split(None, 1)
            if words and not words[0].startswith("#") and ":" not in words[0]:
                pending[words[0]] = words[1].strip() if len(words) > 1 else ""

unknown = [name for name in arguments.names if name not in CHECKS]
if unknown:
    sys.exit(f"checks: no check named {' '.join(unknown)}")

results = {}
for name in arguments.names:
    print(f"checks: {name}", flush=True)
    run = subprocess.run(CHECKS[name], cwd=REPOSITORY, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    verdicts = [line for line in run.stdout.splitlines() if line.startswith(("PASS", "FAIL"))]
    sys.stdout.write(run.stdout[-4000:])
    if run.returncode == 0 and verdicts and verdicts[-1].startswith("PASS"):
        results[name] = "pass"
    elif name in pending:
        results[name] = "open"
    else:
        results[name] = "fail"

print()
for name, result in results.items():
    note = f"  (pending: {pending[name]})" if result == "open" else ""
    print(f"{name:16s} {result}{note}")
for name in pending:
    if name in results and results[name] == "pass":
        print(f"checks: {name} passes, so its pending row must go")
        results[name] = "fail"

sys.exit(1 if "fail" in results.values() else 0)
