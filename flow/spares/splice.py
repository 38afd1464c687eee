"""Replaces the listed nets of a DEF by their routed copies from another.

Usage: splice.py BASE_DEF ROUTED_DEF NETS_FILE OUT_DEF

Every other line of BASE_DEF is kept as it stands. Via definitions that the
routed nets use and BASE_DEF lacks are added to its VIAS section.
"""
import re
import sys

base_path, routed_path, nets_path, out_path = sys.argv[1:]
targets = set(open(nets_path).read().split())


def sections(lines):
    """Gives each section's first and last line index."""
    found = {}
    for index, line in enumerate(lines):
        match = re.match(r"^(VIAS|NETS|SPECIALNETS)\s+\d+\s*;", line)
        if match:
            start = index
            name = match.group(1)
        elif re.match(r"^END (VIAS|NETS|SPECIALNETS)\b", line):
            found[line.split()[1]] = (start, index)
    return found


def statements(lines, first, last):
    """Splits a section into its statements: name, first and last index."""
    result = []
    index = first + 1
    while index < last:
        if lines[index].lstrip().startswith("- "):
            name = lines[index].split()[1]
            start = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            result.append((name, start, index))
        index += 1
    return result


base = open(base_path).read().split("\n")
routed = open(routed_path).read().split("\n")
base_sections = sections(base)
routed_sections = sections(routed)

# ROUTED NETS
routed_nets = {}
for name, first, last in statements(routed, *routed_sections["NETS"]):
    if name in targets:
        routed_nets[name] = routed[first:last + 1]
missing = targets - set(routed_nets)
if missing:
    sys.exit(f"splice: {len(missing)} nets not in {routed_path}, first {sorted(missing)[0]}")

# VIAS
base_vias = {name for name, _, _ in statements(base, *base_sections["VIAS"])}
routed_vias = {name: routed[first:last + 1] for name, first, last in statements(routed, *routed_sections["VIAS"])}
used = set()
for text in routed_nets.values():
    for line in text:
        used.update(word for word in line.split() if word in routed_vias)
added_vias = sorted(used - base_vias)

# SPLICE
output = []
net_first, net_last = base_sections["NETS"]
via_first, via_last = base_sections["VIAS"]
replaced = set()
net_spans = {first: (name, last) for name, first, last in statements(base, net_first, net_last)}
index = 0
while index < len(base):
    line = base[index]
    if index == via_first and added_vias:
        count = int(line.split()[1]) + len(added_vias)
        output.append(f"VIAS {count} ;")
    elif index == via_last and added_vias:
        for name in added_vias:
            output.extend(routed_vias[name])
        output.append(line)
    elif index in net_spans and net_spans[index][0] in targets:
        name, last = net_spans[index]
        output.extend(routed_nets[name])
        replaced.add(name)
        index = last
    else:
        output.append(line)
    index += 1
if replaced != targets:
    sys.exit(f"splice: {len(targets - replaced)} nets not in {base_path}")
open(out_path, "w").write("\n".join(output))
print(f"splice: {len(replaced)} nets replaced, {len(added_vias)} via definitions added")
