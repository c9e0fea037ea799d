"""Static IR drop of the top's grid, our own stand-in while sign-off's ir check cannot run there.

Each of VDD and VSS is fed at the bump feed points that the grid stage wrote
(build/zircon_redm/power_sources.toml), each point a 1.6 um source on its M9
strap, and loaded by the top's cells at SS and by each partition at the power of
the partition's own sign-off run. The worst drop of each net is judged against
the top's 1.8% of the plan's split. A missing input, a failed run or a report
without its drop line fails.
"""
import json
import os
import re
import subprocess
import sys
import tempfile

LIMIT_PCT = 1.8
SUPPLY_V = 0.63  # SS
DB = os.environ.get("IR_TOP_DB", "build/zircon_redm/final.odb")
SOURCES = os.environ.get("IR_TOP_SOURCES", "build/zircon_redm/power_sources.toml")
PARTITION_REPORT = os.environ.get("IR_TOP_PARTITION_REPORT", "build/signoff/redm_stream/report.json")
OUT = os.environ.get("IR_TOP_OUT", "build/zircon_redm/ir_top")


def fail(message):
    print(f"ir_top.py: {message}")
    print("FAIL ir_top")
    sys.exit(1)


def main():
    for path in (DB, SOURCES, PARTITION_REPORT):
        if not os.path.isfile(path):
            fail(f"missing {path}")
    with open(PARTITION_REPORT) as file:
        figures = json.load(file).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{PARTITION_REPORT} has no power_mw figure")
    partition_w = figures["power_mw"] / 1000.0
    with open(SOURCES) as file:
        text = file.read()
    os.makedirs(OUT, exist_ok=True)
    jobs = {}
    for net, voltage in (("VDD", SUPPLY_V), ("VSS", 0.0)):
        match = re.search(rf"^sources\.{net} = (.*)$", text, re.M)
        points = re.findall(r'\["M9", ([-\d.]+), ([-\d.]+)\]', match.group(1)) if match else []
        if not points:
            fail(f"no M9 feed points for {net} in {SOURCES}")
        vsrc = os.path.join(OUT, f"{net}.vsrc")
        with open(vsrc, "w") as file:
            for x, y in points:
                file.write(f"{x},{y},1.6,{voltage}\n")
        env = dict(os.environ, IR_TOP_NET=net, IR_TOP_DB=DB, IR_TOP_VOLTAGE=str(voltage),
                   IR_TOP_PARTITION_W=str(partition_w), IR_TOP_VSRC=vsrc)
        log = open(os.path.join(OUT, f"{net}.log"), "w")
        jobs[net] = (subprocess.Popen(["openroad", "-threads", "2", "-exit", "-no_init",
                                       "flow/zircon_redm/ir_top.tcl"],
                                      stdout=log, stderr=subprocess.STDOUT, env=env), log, len(points))
    failed = False
    print(f"partitions at {partition_w * 1000:.2f} mW each, from {PARTITION_REPORT}")
    for net, (process, log, count) in jobs.items():
        status = process.wait()
        log.close()
        with open(log.name) as file:
            report = file.read()
        worst = re.search(r"^Worstcase IR drop: *([-\d.e+]+) V", report, re.M)
        total = re.search(r"^Total power *: *([-\d.e+]+) W", report, re.M)
        if status != 0 or not worst or not total:
            fail(f"{net}: the analysis did not report its drop (exit {status}), see {log.name}")
        drop_pct = 100.0 * abs(float(worst.group(1))) / SUPPLY_V
        verdict = "pass" if drop_pct <= LIMIT_PCT else "FAIL"
        failed |= verdict != "pass"
        print(f"{net}: {count} feed points, {float(total.group(1)):.3f} W, worst drop "
              f"{float(worst.group(1)) * 1000:.2f} mV, {drop_pct:.2f}% (at most {LIMIT_PCT}%)  {verdict}")
    print("FAIL ir_top" if failed else "PASS ir_top")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
