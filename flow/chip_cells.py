#!/usr/bin/env python3
import csv
import sys

COPIES = {"sce_slice": 4, "sce_merge": 1, "sce_top": 1}
NUMBERS = ["cells", "flops", "buffers", "lvt", "rvt", "slvt", "macros"]

lines = open(sys.argv[1]).read().splitlines()
comments = [line for line in lines if line.startswith("#")]
rows = list(csv.DictReader(line for line in lines if not line.startswith("#")))
fields = ["level", "stage", "cells", "flops", "buffers", "lvt", "rvt", "slvt", "slvt_pct", "macros"]

found = {(row["level"], row["stage"]): row for row in rows}
for chip, merge in (("chip", "sce_merge"), ("chip_b0", "sce_merge_b0")):
    for stage in ("synth", "place", "route"):
        levels = {"sce_slice": "sce_slice", "sce_merge": merge, "sce_top": "sce_top"}
        parts = [(found.get((levels[level], stage)), copies) for level, copies in COPIES.items()]
        if any(part is None for part, _ in parts):
            if chip == "chip":
                sys.exit(f"chip_cells: a level has no {stage} row")
            continue
        total = {name: sum(int(part[name]) * copies for part, copies in parts) for name in NUMBERS}
        # The top counts its five partitions as blocks beside its own SRAMs.
        total["macros"] -= 5
        total["slvt_pct"] = f"{100.0 * total['slvt'] / total['cells']:.1f}"
        rows.append({"level": chip, "stage": stage, **{name: str(value) for name, value in total.items()}})

writer = csv.DictWriter(sys.stdout, fieldnames=fields, lineterminator="\n")
print("\n".join(comments))
writer.writeheader()
writer.writerows(rows)
