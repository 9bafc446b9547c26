#!/usr/bin/env python3
import json
import pathlib

root = pathlib.Path(__file__).resolve().parent


def patched(path, copy):
    if path.startswith("build/eco/src/"):
        return copy + path[len("build/eco/src/"):]
    if path.startswith(("rtl/", "tb/")) or path == "tb":
        return copy + path
    return path


# Release 1.4 reads the copy with its patches, and release 1.5 a copy with its
# own after them: after release 1.4's for the 1.0 GHz unit, and after release
# 1.1's for the compact unit and its grade. Release 1.5's resets run also
# checks the ports at 32 core resets, since the sign-off takes at most twelve
# runs.
DESIGNS = (
    ("rdl_sequencer", "rdl_sequencer_capacity", "build/capacity_src/", {}),
    ("rdl_unit_eco", "rdl_unit_capacity", "build/capacity_src/", {}),
    ("rdl_unit_eco", "rdl_unit_ready", "build/ready_src/", {"+test=resets": "+test=resets +reset_ready"}),
    ("rdl_unit_eco", "rdl_unit_ready_compact", "build/ready_compact_src/", {"+test=resets": "+test=resets +reset_ready"}),
    ("rdl_unit_eco_fast", "rdl_unit_ready_fast", "build/ready_compact_src/",
     {"+test=resets": "+test=resets +reset_ready"}),
)

for source, name, copy, runs in DESIGNS:
    design = json.loads((root / f"{source}.json").read_text())
    design["files"] = [patched(path, copy) for path in design["files"]]
    design["model"] = patched(design["model"], copy)
    bench = design["bench"]
    bench["files"] = [patched(path, copy) for path in bench["files"]]
    bench["inc"] = [patched(path, copy) for path in bench["inc"]]
    bench["plusargs"] = [runs.get(run, run) for run in bench["plusargs"]]
    (root / f"{name}.json").write_text(json.dumps(design, indent=4) + "\n")
