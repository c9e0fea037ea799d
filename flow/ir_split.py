import glob
import json
import os
import sys

# SPLIT
# Drop limits at peak power, as a share of the supply, and the whole block's
# limit at 1.25 times peak. Drop is linear in current, so the sum of the two
# levels' drops is scaled by the same factor. Each report's drop is taken at
# peak because its workload is the peak case (a DMRS symbol, then two users on
# every PRB). Its power is averaged over the whole run, ingress included, so it
# can read below the true peak.
LEVELS = {"redm_stream": 0.6, "zircon_redm": 1.8}
PEAK_SCALE = 1.25
TOTAL_LIMIT = 3.0


def give_up(message):
    print(f"ir_split.py: {message}")
    print("FAIL ir_split")
    sys.exit(1)


def has_ir(path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError):
        return False
    return "ir" in report.get("checks", {})


def find_report(level):
    override = os.environ.get(f"IR_REPORT_{level.upper()}")
    if override:
        return override
    candidates = [path for path in glob.glob(f"build/signoff/{level}*/report.json") if has_ir(path)]
    if not candidates:
        give_up(f"no report.json with an ir check under build/signoff/{level}*")
    return max(candidates, key=os.path.getmtime)


# The report gives the drop of its worst supply net (ir_drop_pct). The sum of
# the two levels' worst nets bounds the sum on each rail, so a pass holds for
# both VDD and VSS.
def worst_drop(level, path):
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        give_up(f"{path}: {error}")
    if report.get("name") != level:
        give_up(f"{path} is the report of {report.get('name')}, not {level}")
    check = report.get("checks", {}).get("ir")
    if check is None or "ir" in report.get("not_run", []):
        give_up(f"{path}: ir was not run")
    entry = check.get("figures", {}).get("ir_drop_pct")
    value = entry.get("value") if isinstance(entry, dict) else entry
    if not isinstance(value, (int, float)):
        give_up(f"{path}: no ir_drop_pct (ir status {check.get('status')})")
    power = report.get("figures", {}).get("power_mw")
    return float(value), power, check.get("status")


# TABLE
rows = []
total = 0.0
for level, limit in LEVELS.items():
    path = find_report(level)
    drop, power, status = worst_drop(level, path)
    power_text = f"{power:.2f} mW" if isinstance(power, (int, float)) else "no power figure"
    print(f"{level}: {path}, ir {status}, {power_text}")
    total += drop
    rows.append((f"{level}, worst rail, at peak", f"at most {limit:.2f}%", f"{drop:.3f}%", drop <= limit))
scaled = PEAK_SCALE * total
rows.append((f"sum at {PEAK_SCALE}x peak, each rail", f"at most {TOTAL_LIMIT:.2f}%",
             f"{scaled:.3f}% ({total:.3f}% x {PEAK_SCALE})", round(scaled, 6) <= TOTAL_LIMIT))

width = max(len(row[0]) for row in rows)
limit_width = max(len(row[1]) for row in rows)
result_width = max(len(row[2]) for row in rows)
print(f"{'figure':<{width}}  {'limit':<{limit_width}}  {'result':<{result_width}}  verdict")
for figure, limit, result, passed in rows:
    print(f"{figure:<{width}}  {limit:<{limit_width}}  {result:<{result_width}}  {'pass' if passed else 'FAIL'}")
misses = [row for row in rows if not row[3]]
if misses:
    print(f"FAIL ir_split: {len(misses)} of {len(rows)} figures over their limits")
    sys.exit(1)
print("PASS ir_split")
