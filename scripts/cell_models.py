#!/usr/bin/env python3
import os
import re
import sys
from pathlib import Path

# The kit ships Verilog models of its RVT cells only. The LVT and SLVT cells behave
# alike, so copies renamed to their suffixes are written into the build folder.
out = Path(sys.argv[1]).absolute()
out.mkdir(parents=True, exist_ok=True)
source = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
models = sorted(source.glob("asap7sc7p5t_*_RVT_*.v"))
if not models:
    sys.exit(f"cell_models: no cell models in {source}")

files = []
for model in models:
    files.append(model)
    text = model.read_text()
    for flavour in ("L", "SL"):
        copy = out / model.name.replace("_RVT_", f"_{flavour}VT_")
        copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
        files.append(copy)
# Fill, decap and tap cells have no model, and the layout netlists list them.
physical = []
for lef in sorted((source.parent.parent / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")):
    macro = None
    for line in lef.read_text().splitlines():
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:3] in (["CLASS", "CORE", "SPACER"], ["CLASS", "CORE", "WELLTAP"]) and macro:
            physical.append(f"module {macro};\nendmodule\n")
if not physical:
    sys.exit("cell_models: no fill or tap cells found in the cell LEFs")
(out / "physical.v").write_text("".join(physical))
files.append(out / "physical.v")

print("\n".join(str(item) for item in files))
