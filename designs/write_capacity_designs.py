#!/usr/bin/env python3
import json
import pathlib

COPY = "build/capacity_src/"

root = pathlib.Path(__file__).resolve().parent


def patched(path):
    if path.startswith("build/eco/src/"):
        return COPY + path[len("build/eco/src/"):]
    if path.startswith(("rtl/", "tb/")) or path == "tb":
        return COPY + path
    return path


for source, name in (("rdl_sequencer", "rdl_sequencer_capacity"), ("rdl_unit_eco", "rdl_unit_capacity")):
    design = json.loads((root / f"{source}.json").read_text())
    design["files"] = [patched(path) for path in design["files"]]
    design["model"] = patched(design["model"])
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    bench["inc"] = [patched(path) for path in bench["inc"]]
    (root / f"{name}.json").write_text(json.dumps(design, indent=4) + "\n")
