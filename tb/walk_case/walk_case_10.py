import json
import re
import sys

# The failing case of release 1.1 on release 1.0's RTL: the sign-off command's bench run of the order test
# must fail on the lone list's rate, and the rate it reads is printed. Any other outcome fails this check:
# a bench that passes, a run that stops for another reason, or a report or log that is missing.
run = sys.argv[1]
try:
    with open(f"{run}/report.json") as source:
        report = json.load(source)
    with open(f"{run}/bench/run.test=order.log") as source:
        log = source.read()
except (OSError, ValueError) as error:
    sys.exit(f"walk case 10: no report or order log in {run}: {error}")

bench = report["checks"].get("bench")
if bench is None or bench["status"] != "fail":
    sys.exit("walk case 10: the bench did not fail on release 1.0's RTL")
order = [item for item in bench["items"] if item["name"] == "run/test=order"]
if not order or order[0]["status"] != "fail":
    sys.exit("walk case 10: the order run did not fail")
misses = re.findall(r"ERROR cycle \d+: lone list rate: (rb\d) moved (\d+) parked quads .*? in (\d+) cycles", log)
if not misses:
    sys.exit("walk case 10: the order run failed, but not on the lone list's rate")
rates = re.findall(r"RATE 1 parked list of slice (\d) .*?: (\d+) quads from edge \d+ to \d+, (\d+) idle cycles.*?, "
                   r"([0-9.]+) quads a cycle", log)
if not rates:
    sys.exit("walk case 10: no RATE line of a lone list in the order run's log")
for slice_index, quads, idle, rate in rates:
    print(f"walk case 10: lone list of slice {slice_index}: {quads} quads, {idle} idle cycles, {rate} quads a cycle")
for port, quads, cycles in misses:
    print(f"walk case 10: {port} moved {quads} parked quads in {cycles} cycles, and the bench fails as it must")
