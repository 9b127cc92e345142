#!/usr/bin/env python3
import re
import sys

# The kit ships behavioural models of its RVT cells only. The LVT, SLVT and
# HVT cells (the kit's _ASAP7_75t_SRAM class) have the same functions, so
# they are copies under their own names, and each primitive, defined in
# several of the files, is kept once.
folder, output = sys.argv[1], sys.argv[2]
files = ["asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_AO_RVT_TT_201020.v",
         "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
         "asap7sc7p5t_SEQ_RVT_TT_220101.v", "empty.v"]

modules = []
primitives = {}
for name in files:
    text = open(f"{folder}/{name}").read()
    text = re.sub(r"^`(celldefine|endcelldefine|timescale.*)$", "", text, flags=re.M)
    for block in re.finditer(r"^primitive (\w+).*?^endprimitive", text, re.S | re.M):
        primitives.setdefault(block.group(1), block.group(0))
    modules += re.findall(r"^module \w+_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M)

if len(modules) < 200:
    sys.exit(f"cell models: only {len(modules)} cells found in {folder}")

with open(output, "w") as models:
    models.write("`timescale 1ns/10ps\n")
    models.write("\n\n".join(primitives.values()) + "\n\n")
    for suffix in ("R", "L", "SL", "SRAM"):
        for module in modules:
            models.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", module, count=1) + "\n\n")
print(f"cell models: {len(modules)} cells in four threshold classes (RVT, LVT, SLVT, HVT as _ASAP7_75t_SRAM), "
      f"{len(primitives)} primitives")
