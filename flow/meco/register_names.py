"""Gives the registers of a synthesized netlist the names that the same
registers have in another synthesis, where the two differ only in the cell
kind that synthesis appends after "$_" (a counter with a clear becomes
$_SDFFE_PP0P_ where it was $_SDFF_PP0_). The cone comparison names its leaves
by register, so it reads the renamed copy.

Usage: register_names.py REFERENCE_NETLIST NETLIST OUT_NETLIST
"""
import re
import sys

reference_path, netlist_path, out_path = sys.argv[1:]
instance = re.compile(r"^(\s*\w+\s+)\\(\S+\$_\w+)(\s+\()", re.M)

stems = {}
for match in instance.finditer(open(reference_path).read()):
    name = match.group(2)
    stems[name.split("$_")[0]] = name

renamed = 0


def rename(match):
    global renamed
    name = match.group(2)
    reference = stems.get(name.split("$_")[0])
    if reference is None or reference == name:
        return match.group(0)
    renamed += 1
    return f"{match.group(1)}\\{reference}{match.group(3)}"


text = instance.sub(rename, open(netlist_path).read())
open(out_path, "w").write(text)
print(f"{renamed} registers renamed after {reference_path}")
