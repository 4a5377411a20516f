import re
import sys

# Writes the removed and moved cells of the ECO stage's report into the except list of the [frozen] table.
report, config = sys.argv[1], sys.argv[2]
with open(report) as source:
    text = source.read()
names = []
for kind in ("removed", "moved"):
    section = re.search(r"^# cells %s\n(.*?)(?=^#|\Z)" % kind, text, re.M | re.S)
    if not section:
        sys.exit("%s has no '# cells %s' section" % (report, kind))
    names += section.group(1).split()


def order(name):
    return re.sub(r"\d+", "", name), int(re.sub(r"\D", "", name) or 0), name


names = sorted(set(names), key=order)
rows = ["  " + ", ".join('"%s"' % name for name in names[start:start + 10]) + ","
        for start in range(0, len(names), 10)]
with open(config) as source:
    text = source.read()
head, found, tail = text.partition("except = [\n")
if not found:
    sys.exit("%s has no except list" % config)
tail = tail[tail.index("]\n"):]
with open(config, "w") as target:
    target.write(head + found + "\n".join(rows) + ("\n" if rows else "") + tail)
print("%d cells under except in %s" % (len(names), config))
