#!/usr/bin/env python3
# usage: scripts/frozen_except.py PATCH CONFIG
import re
import sys

BEGIN = "# begin except"
END = "# end except"

patch, config = sys.argv[1], sys.argv[2]
removed = []
added = []
with open(patch) as lines:
    for line in lines:
        words = re.findall(r"\{([^{}]*)\}|(\S+)", line)
        words = [braced or bare for braced, bare in words]
        if not words:
            continue
        if words[0] in ("remove", "remove_register"):
            removed.append(words[1])
        elif words[0] == "register":
            added.append(words[1])
names = sorted({name.replace("\\", "") for name in removed + added})
if any('"' in name for name in names):
    sys.exit("frozen_except: a name holds a quote")

block = [
    BEGIN,
    "# written by scripts/frozen_except.py (make eco-frozen-except) from the ECO's patch: the gates and",
    f"# registers that it removes ({len(removed)}) leave the placement, and the registers that it adds ({len(added)})",
    "# join the clock tree",
    "except = [",
]
block += [f'  "{name}",' for name in names]
block += ["]", END]

with open(config) as handle:
    text = handle.read()
begin = [match.start() for match in re.finditer("^" + re.escape(BEGIN) + "$", text, re.M)]
end = [match.end() for match in re.finditer("^" + re.escape(END) + "\n", text, re.M)]
if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
    sys.exit(f"frozen_except: {config}: no single pair of the lines '{BEGIN}' and '{END}'")
text = text[:begin[0]] + "\n".join(block) + "\n" + text[end[0]:]
with open(config, "w") as handle:
    handle.write(text)
print(f"{config}: {len(names)} names excepted, {len(removed)} removed and {len(added)} added")
