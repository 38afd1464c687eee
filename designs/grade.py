"""Writes the design files of a speed grade from release 1.1's patched ones.

Usage: grade.py [--keep-part] [--name NAME] PATCHED_TOP_JSON PART_JSON PATH_PREFIX GRADE PERIOD_NS OUT_DIR

The grade has release 1.1's function, memories and bench: its top design file
is the patched top's, and its partition's names the patched sources and the
patched bench in the same way. Only the core clock's period and synthesis
target, the flow's constraints and the partition the top places differ. The
files are written as OUT_DIR/pfc_top_GRADE.json and OUT_DIR/pfc_part_GRADE.json.
With --keep-part, only the top's file is written, and it places the partition
that the patched top names, as built for release 1.1. With --name, the top's
file is OUT_DIR/NAME.json, for a product that reads the grade's constraints
under a name of its own.
"""
import json
import re
import sys

arguments = sys.argv[1:]
keep_part = "--keep-part" in arguments
if keep_part:
    arguments.remove("--keep-part")
name = None
if "--name" in arguments:
    at = arguments.index("--name")
    name = arguments[at + 1]
    del arguments[at:at + 2]
patched_top, part, prefix, grade, period, out_dir = arguments
period = float(period)


def retime(design):
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = period
            clock["target_ns"] = period


def regrade_sdcs(design, level):
    design["flow"]["sdc"] = [name.replace(f"constraints/{level}/", f"constraints/{level}_{grade}/")
                             for name in design["flow"]["sdc"]]


with open(patched_top) as channel:
    top = json.load(channel)
with open(part) as channel:
    part_design = json.load(channel)

# The partition names the patched sources, and its bench is the patched bench
# with the patched top's runs.
pattern = re.compile(r"^(rtl|tb)/")
part_design["files"] = [pattern.sub(prefix + r"/\1/", name) for name in part_design["files"]]
part_design["bench"]["files"] = [pattern.sub(prefix + r"/\1/", name) for name in part_design["bench"]["files"]]
part_design["bench"]["plusargs"] = top["bench"]["plusargs"]
part_design["model"] = pattern.sub(prefix + r"/\1/", part_design["model"])
retime(part_design)
regrade_sdcs(part_design, "pfc_part")

part_path = f"{out_dir}/pfc_part_{grade}.json"
retime(top)
regrade_sdcs(top, "pfc_top")
outputs = [(f"{out_dir}/{name or 'pfc_top_' + grade}.json", top)]
if not keep_part:
    for macro in top["macros"]:
        if macro.get("hardened"):
            macro["hardened"] = part_path
    outputs.insert(0, (part_path, part_design))

for name, design in outputs:
    with open(name, "w") as channel:
        json.dump(design, channel, indent=2)
        channel.write("\n")
