import json
import sys

# The design as the ECO's sign-off reads it: every source under rtl/ and tb/ from the patched copy, and the
# slice sources that the patches add among the design's files.
design_file, copy = sys.argv[1], sys.argv[2].rstrip("/")
added = sys.argv[3:]


def moved(value):
    if isinstance(value, str) and value.split("/")[0] in ("rtl", "tb"):
        return f"{copy}/{value}"
    if isinstance(value, list):
        return [moved(item) for item in value]
    if isinstance(value, dict):
        return {key: moved(item) for key, item in value.items()}
    return value


with open(design_file) as source:
    design = json.load(source)
files = design["files"] + [name for name in added if name not in design["files"]]
design = moved(design)
design["files"] = [moved(name) for name in files]
json.dump(design, sys.stdout, indent=2)
print()
