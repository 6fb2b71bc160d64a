#!/usr/bin/env python3
"""Write designs/*.json from the RTL file list, so that every level names the same sources."""
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# SOURCES
COMMON = ["rtl/sce_pkg.sv", "rtl/sce_clock_gate.sv", "rtl/sce_sram_256x32.sv", "rtl/sce_sram_256x64.sv"]


def rtl(prefix):
    return sorted(str(p.relative_to(ROOT)) for p in ROOT.glob(f"rtl/{prefix}*.sv"))


SLICE = rtl("sce_slice")
MERGE = rtl("sce_merge")
TOP = rtl("sce_top")
ALL = COMMON + SLICE + MERGE + TOP
PARTITION_COMMON = ["rtl/sce_pkg.sv", "rtl/sce_clock_gate.sv", "rtl/sce_sram_256x32.sv"]
MODELS = ["tb/models/fakeram7_256x32.v", "tb/models/fakeram_256x64.v"]
BENCH_FILES = ["tb/sce_tb.sv"]
RUNS = [
    "+test=workload", "+test=twocol", "+test=case", "+test=reject +seed=4",
    "+test=backpressure +seed=5", "+test=skip", "+test=reset_pass +seed=7",
    "+test=reset_load +seed=8", "+test=reset_egress +seed=9", "+test=sparse +seed=10",
    "+test=nested", "+test=overlap +seed=12",
]


def bench(instance=None, own=()):
    entry = {"top": "sce_tb", "files": BENCH_FILES, "inc": [], "data": ["tests/cases"],
             "seconds": 40, "plusargs": RUNS}
    if instance:
        entry = {"top": "sce_tb", "files": [f for f in ALL if f not in own] + BENCH_FILES,
                 "inc": [], "data": ["tests/cases"], "seconds": 40, "instance": instance,
                 "plusargs": RUNS}
    return entry


def design(top, files, macros, bench_entry, sdc):
    return {
        "top": top,
        "files": files,
        "inc": [],
        "clocks": [{"port": "clk", "period_ns": 1.0, "target_ns": 1.0}],
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "bench": bench_entry,
        "spec": "doc/interface.rst",
        "model": "model/sce_model.py",
        "macros": macros,
        "platform": "asap7",
        "flow": {"config": f"flow/{top}/config.mk", "sdc": [sdc]},
        "goal": {"figure": None, "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }


LEVELS = {
    "sce_top": design("sce_top", ALL, ["fakeram7_256x32", "fakeram_256x64", "sce_slice", "sce_merge"], bench(),
                      "constraints/sce_top.sdc"),
    "sce_slice": design("sce_slice", PARTITION_COMMON + SLICE, ["fakeram7_256x32"],
                        bench("dut.u_slice0", PARTITION_COMMON + SLICE), "constraints/sce_slice.sdc"),
    "sce_merge": design("sce_merge", PARTITION_COMMON + MERGE, ["fakeram7_256x32"],
                        bench("dut.u_merge", PARTITION_COMMON + MERGE), "constraints/sce_merge.sdc"),
}

check = "--check" in sys.argv
stale = []
for name, content in LEVELS.items():
    path = ROOT / "designs" / f"{name}.json"
    text = json.dumps(content, indent=2) + "\n"
    if check:
        if not path.exists() or path.read_text() != text:
            stale.append(str(path.relative_to(ROOT)))
    else:
        path.parent.mkdir(exist_ok=True)
        path.write_text(text)
if stale:
    sys.exit("designs out of date: " + " ".join(stale))
