#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

FLAVORS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


# The kit models only its RVT cells. The LVT and SLVT cells have the same function, so copies
# are made under their names, without the primitives that the RVT files already define.
# Each flop and latch output gets 10 ps of delay in every copy. In a zero-delay simulation a
# register behind a clock buffer or gate would otherwise take the data that its neighbour
# launched at the same edge. A simulation with annotated delays needs no such delay, and it
# would add to every clock-to-output delay, so those models keep the kit's outputs.
def cell_models(folder, register_delay=True):
    stdcell = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
    sources = sorted(stdcell.glob("asap7sc7p5t_*_RVT_*.v"))
    if len(sources) < 5:
        raise FileNotFoundError(f"cell models not found in {stdcell}")
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    models = [stdcell / "empty.v"]
    for suffix, flavor in FLAVORS.items():
        for source in sources:
            text = source.read_text()
            if suffix != "R":
                text = re.sub(r"^primitive\b.*?^endprimitive\b", "", text, flags=re.S | re.M)
                text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text)
            if "_SEQ_" in source.name and register_delay:
                text, count = re.subn(r"^\s*buf \((QN?), (int_fwire_IQN?)\);", r"\tassign #0.01 \1 = \2;", text,
                                      flags=re.M)
                if count == 0:
                    raise FileNotFoundError(f"no register output found in {source}")
            copy = folder / source.name.replace("_RVT_", f"_{flavor}_")
            copy.write_text(text)
            models.append(copy)
    return models


if __name__ == "__main__":
    arguments = sys.argv[1:]
    register_delay = "--annotated" not in arguments
    folders = [argument for argument in arguments if argument != "--annotated"]
    if len(folders) != 1:
        sys.exit("usage: cell_models.py [--annotated] FOLDER")
    print("\n".join(str(path) for path in cell_models(folders[0], register_delay)))
