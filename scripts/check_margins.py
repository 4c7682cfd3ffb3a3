#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_margins.py  Stage slack less margin against sign-off slack
# ----------------------------------------------------------------------------
# Run as: python3 scripts/check_margins.py with SLACK_PLACE, SLACK_CTS and
# SLACK_GRT (tables from check_endpoint_slack.tcl), MARGINS (flow/margins.tcl),
# SIGNOFF_STA (sign-off's func ss_100C_1v60 sta.tsv) or, while that is
# missing, SLACK_FINAL (the same table on OpenRCX parasitics), and REPORT_DIR.
import os
import re
import sys

ENDPOINTS = 500
ROUNDING  = 0.0005                # ns, the tables carry four digits
STAGES    = ("place", "cts", "grt")


def fail(text):
    sys.exit(f"check_margins: {text}")


def read_table(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    slacks = {}
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or line.startswith("endpoint\t"):
            continue
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number} cannot be read: {line.strip()}")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        fail(f"{path} holds no endpoint")
    return slacks


# Sign-off writes one row per endpoint and path group with the slack in ns:
# slack, side, role, at port, value, endpoint, startpoint.
def read_signoff(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) < 6:
            fail(f"{path}:{number} cannot be read: {line.strip()}")
        slacks[fields[5]] = min(float(fields[4]), slacks.get(fields[5], float("inf")))
    if not slacks:
        fail(f"{path} has no setup slack rows")
    return slacks


# ----------------------------------------------------------------------------
# Margins, stage tables and the sign-off reference
# ----------------------------------------------------------------------------
margins_path = os.environ.get("MARGINS", "flow/margins.tcl")
margins = {}
for stage in STAGES:
    found = re.search(rf"^set\s+setup_margin_{stage}\s+(-?[0-9.]+)", open(margins_path).read(), re.M)
    if found is None:
        fail(f"no setup_margin_{stage} in {margins_path}")
    margins[stage] = float(found.group(1))

tables = {stage: read_table(os.environ[f"SLACK_{stage.upper()}"]) for stage in STAGES}
signoff_path = os.environ.get("SIGNOFF_STA", "")
if signoff_path and os.path.isfile(signoff_path):
    reference = read_signoff(signoff_path)
    source = f"sign-off setup slack from {signoff_path}"
else:
    final = os.environ.get("SLACK_FINAL", "")
    reference = read_table(final)
    source = f"own OpenRCX timing of the final database from {final} (no sign-off timing at '{signoff_path}')"

worst = sorted(reference, key=reference.get)[:ENDPOINTS]
if len(worst) < ENDPOINTS:
    fail(f"only {len(worst)} endpoints in the reference")

# ----------------------------------------------------------------------------
# Compare
# ----------------------------------------------------------------------------
errors = []
rows = []
for stage in STAGES:
    missing = [pin for pin in worst if pin not in tables[stage]]
    if missing:
        errors.append(f"{stage}: {len(missing)} of the {ENDPOINTS} endpoints are not timed, first {missing[0]}")
        continue
    excess = {pin: tables[stage][pin] - margins[stage] - reference[pin] for pin in worst}
    better = [pin for pin in worst if excess[pin] > ROUNDING]
    closest = max(worst, key=excess.get)
    rows.append((stage, margins[stage], len(better), excess[closest], closest))

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------
failed = bool(errors) or any(row[2] for row in rows)
figures = ", ".join(f"{stage} {count} better (most {value:+.3f} ns)" for stage, _, count, value, _ in rows)
summary = f"check_margins: {'FAIL' if failed else 'PASS'} at the {ENDPOINTS} worst endpoints: {figures}"
lines = [f"reference  {source}",
         f"endpoints  {ENDPOINTS} worst by reference setup slack at ss, from {reference[worst[0]]:.3f} "
         f"to {reference[worst[-1]]:.3f} ns",
         "",
         f"{'stage':6s} {'margin':>7s} {'better':>7s} {'most (ns)':>10s}  endpoint"]
lines += [f"{stage:6s} {margin:7.2f} {count:7d} {value:+10.3f}  {pin}" for stage, margin, count, value, pin in rows]
lines += ["", "Better means slack at the stage less its margin above the reference slack.", ""]
lines += [f"error: {error}" for error in errors] + [summary]

report_dir = os.environ.get("REPORT_DIR", "build/flowchecks")
os.makedirs(report_dir, exist_ok=True)
with open(os.path.join(report_dir, "margins.rpt"), "w") as out:
    out.write("\n".join(lines) + "\n")
for error in errors:
    print(f"error: {error}")
print(summary)
sys.exit(1 if failed else 0)
