"""Nets whose routing differs between two DEF files of one design, with the layers of the difference."""

import argparse
import collections
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("before")
parser.add_argument("after")
arguments = parser.parse_args()

VIA_LAYERS = {"VIA12": ("V1",), "VIA23": ("V2",), "VIA34": ("V3",), "VIA45": ("V4",), "VIA56": ("V5",),
              "VIA67": ("V6",), "VIA78": ("V7",), "VIA89": ("V8",)}


# Routing statements of each net, as a multiset of (layer, shape) with the '*' shorthand resolved
def routes(path):
    nets = {}
    name = None
    statement = []
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("NETS", "SPECIALNETS") and section is None:
                section = words[0]
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            if section is None:
                continue
            statement += words
            if words[-1] == ";":
                if statement[0] == "-":
                    nets[(section, statement[1])] = " ".join(statement)
                statement = []
    if not nets:
        sys.exit(f"net_diff: no nets in {path}")
    return nets


def shapes(text):
    result = collections.Counter()
    for piece in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", text)[1:]:
        words = piece.split("+")[0].split()
        if not words:
            continue
        layer = words[0]
        points = []
        via = None
        for token in re.finditer(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)|RECT\s*\(([^)]*)\)()|(\S+)",
                                 " ".join(words[1:])):
            if token.group(1) is not None:
                last = points[-1] if points else ("0", "0")
                points.append((last[0] if token.group(1) == "*" else token.group(1),
                               last[1] if token.group(2) == "*" else token.group(2)))
            elif token.group(3) is not None:
                result[(layer, "rect", tuple(points), " ".join(token.group(3).split()))] += 1
                points = points[:1]
            elif token.group(5) and re.fullmatch(r"[A-Za-z_]\w*", token.group(5)):
                via = token.group(5)
        if via:
            result[(VIA_LAYERS.get(via[:5], (via,))[0], "via", via, tuple(points[-1:]))] += 1
        if len(points) > 1:
            result[(layer, "wire", tuple(points))] += 1
    return result


before = routes(arguments.before)
after = routes(arguments.after)
changed = 0
for key in sorted(set(before) | set(after)):
    if before.get(key) == after.get(key):
        continue
    old = shapes(before[key]) if key in before else collections.Counter()
    new = shapes(after[key]) if key in after else collections.Counter()
    if old == new:
        continue
    changed += 1
    difference = (old - new) + (new - old)
    layers = sorted({shape[0] for shape in difference})
    state = "new" if key not in before else "removed" if key not in after else "changed"
    print(f"{state}\t{key[1]}\t{' '.join(layers)}")
print(f"net_diff: {changed} of {len(set(before) | set(after))} nets differ", file=sys.stderr)
