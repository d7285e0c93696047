"""A copy of a routed DEF with only the macros and the cells whose names
match a prefix, and no signal nets or groups, for a picture of where those
cells lie."""

import re
import sys

source, target, prefix = sys.argv[1:4]
lines = open(source).read().split("\n")
out = []
section = None
kept = []
for line in lines:
    if line.startswith("COMPONENTS "):
        section = "components"
        continue
    if line.startswith("END COMPONENTS"):
        out.append(f"COMPONENTS {len(kept)} ;")
        out.extend(kept)
        out.append(line)
        section = None
        continue
    if line.startswith("NETS "):
        section = "nets"
        out.append("NETS 0 ;")
        continue
    if line.startswith("END NETS"):
        out.append(line)
        section = None
        continue
    if line.startswith("GROUPS "):
        section = "groups"
        continue
    if line.startswith("END GROUPS"):
        section = None
        continue
    if section == "components":
        fields = line.split()
        if len(fields) > 2 and fields[0] == "-" and (fields[1].startswith(prefix) or not fields[2].startswith("sg13g2_")):
            kept.append(line)
        continue
    if section in ("nets", "groups"):
        continue
    out.append(line)
open(target, "w").write("\n".join(out))
print(f"{target}: {len(kept)} components kept")
