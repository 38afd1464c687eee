"""Lists the masks that a metal-only change alters, from the start's DEF and
the changed DEF: for each routing and cut layer, the wire segments and vias
of the regular nets, and whether the supply wiring and the components are
the same.

Usage: masks.py START_DEF CHANGED_DEF OUT_REPORT
"""
import collections
import re
import sys

start_path, changed_path, out_path = sys.argv[1:]
via_layers = {"VIA12": "V1", "VIA23": "V2", "VIA34": "V3", "VIA45": "V4",
              "VIA56": "V5", "VIA67": "V6", "VIA78": "V7", "VIA89": "V8"}


def read(path):
    """Shapes of the regular nets by layer, and the text of the supply
    wiring and of the components."""
    shapes = collections.Counter()
    sections = {"COMPONENTS": [], "SPECIALNETS": []}
    section = None
    layer = None
    for line in open(path):
        head = re.match(r"^(COMPONENTS|SPECIALNETS|NETS)\s+\d+", line)
        if head:
            section = head.group(1)
            continue
        if re.match(r"^END (COMPONENTS|SPECIALNETS|NETS)", line):
            section = None
            continue
        if section in sections:
            sections[section].append(line)
        elif section == "NETS":
            for match in re.finditer(r"(?:ROUTED|NEW)\s+(M\d)\s+(\([^)]*\)\s*(?:\([^)]*\)|RECT \([^)]*\)|\w+))", line):
                layer, body = match.groups()
                words = body.split()
                if words[-1] in via_layers:
                    shapes[(via_layers[words[-1]], body)] += 1
                else:
                    shapes[(layer, body)] += 1
    return shapes, sections


start, start_sections = read(start_path)
changed, changed_sections = read(changed_path)
removed = start - changed
added = changed - start
layers = sorted({layer for layer, _ in start} | {layer for layer, _ in changed},
                key=lambda name: (name[0], int(name[1:])))
with open(out_path, "w") as out:
    out.write(f"masks of {changed_path} against {start_path}\n")
    out.write("layer  removed  added  changed\n")
    for layer in layers:
        gone = sum(count for (name, _), count in removed.items() if name == layer)
        new = sum(count for (name, _), count in added.items() if name == layer)
        out.write(f"{layer:6} {gone:8} {new:6}  {'yes' if gone or new else 'no'}\n")
    out.write("each V1 via carries its own M1 and M2 shapes, so M1 changes wherever V1 does\n")
    for section in ("COMPONENTS", "SPECIALNETS"):
        same = start_sections[section] == changed_sections[section]
        out.write(f"{section.lower()}: {'the same' if same else 'DIFFERENT'}\n")
print(open(out_path).read(), end="")
if start_sections["COMPONENTS"] != changed_sections["COMPONENTS"]:
    sys.exit("masks: the components differ, which no metal-only change may do")
