"""Rename instances of a Verilog netlist in place by a map of OLD NEW lines; each OLD must stand once."""

import re
import sys

netlist, name_map = sys.argv[1], sys.argv[2]
with open(name_map) as handle:
    pairs = [line.split() for line in handle if line.strip() and not line.startswith("#")]
if not pairs or any(len(pair) != 2 for pair in pairs):
    sys.exit(f"rename_instances: {name_map} holds no OLD NEW pairs")

with open(netlist) as handle:
    text = handle.read()
for old, new in pairs:
    escaped = "\\" + new + " " if re.search(r"[^A-Za-z0-9_]", new) else new
    pattern = re.compile(r"^(\s*\w+\s+)" + re.escape(old) + r"(\s*\()", re.M)
    found = len(pattern.findall(text))
    if found != 1:
        sys.exit(f"rename_instances: {old} stands {found} times in {netlist}")
    if re.search(r"^\s*\w+\s+" + re.escape(escaped.rstrip()) + r"\s*\(", text, re.M):
        sys.exit(f"rename_instances: {new} exists already in {netlist}")
    text = pattern.sub(lambda match: match.group(1) + escaped + match.group(2), text)
    print(f"rename_instances: {old} -> {new}")
with open(netlist, "w") as handle:
    handle.write(text)
