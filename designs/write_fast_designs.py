#!/usr/bin/env python3
import json
import pathlib

FAST_PERIOD_NS = 0.909

root = pathlib.Path(__file__).resolve().parent
for name in ("rdl_lane", "rdl_sequencer", "rdl_unit_eco"):
    design = json.loads((root / f"{name}.json").read_text())
    for clock in design["clocks"]:
        if clock["port"] == "clk":
            clock["period_ns"] = FAST_PERIOD_NS
            clock["target_ns"] = FAST_PERIOD_NS
    text = json.dumps(design, indent=4) + "\n"
    (root / f"{name}_fast.json").write_text(text)
