#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent

# SURVIVORS
# Each edit is made once in the mutant copy of the slice. The reason says why no input at the top's
# ports can show the survivor.
SURVIVORS = {
    "slice0": {
        "draw": "sce_slice: lane 2's second pick in bank 6 stuck at 1 in bit 5 of the row",
        "edits": [
            ("sce_slice_bank.sv",
             "second_row = second_row | ({6{second_pick[lane]}} & row_high[6*lane +: 6]);",
             "second_row = second_row | (({6{second_pick[lane]}} | ((MUTANT && lane == 2) ? 6'h20 : 6'h00)) "
             "& row_high[6*lane +: 6]);"),
            ("sce_slice.sv", "sce_slice_bank_mutant u_bank (",
             "sce_slice_bank_mutant #(.MUTANT(bank == 6)) u_bank ("),
        ],
        "expect": "FAIL",
        "reason": "caught by the issue case; the proof must find the same difference",
    },
    "slice0_gated": {
        "draw": "slice0 in the model with the reset and the root clock gate",
        "edits": [],
        "gated": True,
        "least_depth": 20,
        "expect": "FAIL",
        "reason": "the gated model must also find the difference that the issue case shows, which "
                  "takes the reset, the enable's lead and a row's nine cycles",
    },
    "slice90": {
        "draw": "sce_slice: 'nreads != 2'd0' stuck at 1 in enter_one of bank 7",
        "edits": [
            ("sce_slice_bank.sv", "assign enter_one = |request && nreads != 2'd0;",
             "assign enter_one = |request && (MUTANT || nreads != 2'd0);"),
            ("sce_slice.sv", "sce_slice_bank_mutant u_bank (",
             "sce_slice_bank_mutant #(.MUTANT(bank == 7)) u_bank ("),
        ],
        "bank": 7,
        "reason": "a pass that reads no column (PRED, NPRED) reads bank 7 into operand a, which "
                  "neither the predicate bit nor anything the merge unit takes from a filter uses",
    },
    "slice103": {
        "draw": "sce_slice: 'nreads != 2'd0' stuck at 1 in enter_one of bank 2",
        "edits": [
            ("sce_slice_bank.sv", "assign enter_one = |request && nreads != 2'd0;",
             "assign enter_one = |request && (MUTANT || nreads != 2'd0);"),
            ("sce_slice.sv", "sce_slice_bank_mutant u_bank (",
             "sce_slice_bank_mutant #(.MUTANT(bank == 2)) u_bank ("),
        ],
        "bank": 2,
        "reason": "as slice90, in bank 2",
    },
    "slice96": {
        "draw": "sce_slice: slot_b of lane 4 written in every cycle",
        "edits": [
            ("sce_slice_lane.sv", "if (waited_valid && waited_operand) begin",
             "if (MUTANT || (waited_valid && waited_operand)) begin"),
            ("sce_slice.sv", "sce_slice_lane_mutant u_lane (",
             "sce_slice_lane_mutant #(.MUTANT(lane == 4)) u_lane ("),
        ],
        "reason": "operand b always waits exactly one cycle behind operand a and is read in the "
                  "next cycle, so the extra writes only change res_data of cycles without a result",
    },
    "top3": {
        "draw": "sce_top: waited_hit bit 7 (bank 7) stuck at 1 in waited_operand of slice 2, lane 6",
        "edits": [
            ("sce_slice.sv", "assign waited_operand[lane] = |(waited_hit[lane] & channel_operand);",
             "assign waited_operand[lane] = |((waited_hit[lane] | (lane == 6 ? 8'h80 : 8'h00)) "
             "& channel_operand);"),
        ],
        "reason": "a waited read of operand a comes only in a one-read pass, in which no channel "
                  "carries operand b",
    },
    "top92": {
        "draw": "sce_top: slice_clk_en high in reset",
        "edits": [],
        "enable_in_reset": True,
        "reason": "the slice's gate is forced open in reset anyway, and the one extra gated edge "
                  "after reset moves only the operand slot phase and data registers that are "
                  "written before a row reads them",
    },
}
SURVIVORS["slice0_gated"]["edits"] = SURVIVORS["slice0"]["edits"]

SLICE_FILES = ["sce_slice.sv", "sce_slice_bank.sv", "sce_slice_lane.sv"]
RENAMES = ["sce_slice", "sce_slice_bank", "sce_slice_lane", "sce_sram_256x32"]


def mutant_copy(name, folder):
    survivor = SURVIVORS[name]
    texts = {}
    for file in SLICE_FILES:
        text = (ROOT / "rtl" / file).read_text()
        for module in RENAMES:
            text = re.sub(rf"\b{module}\b", module + "_mutant", text)
        texts[file] = text
    if any(edit[0] == "sce_slice_bank.sv" for edit in survivor["edits"]):
        texts["sce_slice_bank.sv"] = add_parameter(texts["sce_slice_bank.sv"], "sce_slice_bank_mutant")
    if any(edit[0] == "sce_slice_lane.sv" for edit in survivor["edits"]):
        texts["sce_slice_lane.sv"] = add_parameter(texts["sce_slice_lane.sv"], "sce_slice_lane_mutant")
    for file, old, new in survivor["edits"]:
        if texts[file].count(old) != 1:
            sys.exit(f"{name}: '{old}' is not found exactly once in {file}")
        texts[file] = texts[file].replace(old, new)
    paths = []
    for file, text in texts.items():
        path = folder / file.replace(".sv", "_mutant.sv")
        path.write_text(text)
        paths.append(path)
    return paths


def add_parameter(text, module):
    pattern = re.compile(rf"module {module}(\s+import sce_pkg::\*;)?\s*\(")
    match = pattern.search(text)
    if not match:
        sys.exit(f"no header of {module}")
    header = f"module {module}{match.group(1) or ''}\n#(parameter bit MUTANT = 1'b0)\n("
    return text[:match.start()] + header + text[match.end():]


def sby_text(name, mutant_files, mode, depth, timeout):
    survivor = SURVIVORS[name]
    enable = survivor.get("enable_in_reset", False)
    gated = survivor.get("gated", enable)
    files = [ROOT / "rtl" / f for f in ["sce_pkg.sv"] + SLICE_FILES] + mutant_files
    files += [HERE / "stubs.sv", HERE / "slice_pair.sv"]
    defines = "" if gated else "-D GATE_OPEN"
    differing_bank = survivor.get("bank", -1)
    connects = []
    for bank in range(8):
        good = f"u_good.g_bank[{bank}].u_bank.u_sram"
        mutant = f"u_mutant.g_bank[{bank}].u_bank.u_sram"
        for mine, theirs in (("good_value", "read_value"), ("good_reading", "reading"),
                             ("good_addr", "addr")):
            connects.append(f"connect -set {mutant}.{mine} {good}.{theirs}")
    # The gated runs leave the slice's own checks to the bench, because they compare with the ungated
    # clock, which an induction from an arbitrary gate state cannot relate to the gated flops. The
    # root gate becomes an enable of each gated flop, so these runs also take one step a cycle.
    gated_commands = ""
    if gated:
        gated_commands = "\n".join([
            "chformal -assert -remove t:$check a:src=*/sce_slice* %i",
            "opt_expr",
            "opt_clean",
            "formalff -declockgate"])
    engines = {"bmc": "abc bmc3", "pdr": "abc pdr", "step": "smtbmc --induction yices"}
    engine = engines[mode]
    sby_mode = "bmc" if mode == "bmc" else "prove"
    return f"""[options]
mode {sby_mode}
depth {depth}
timeout {timeout}

[engines]
{engine}

[script]
plugin -i slang
read_slang --top slice_pair {defines} -G GATED={int(gated)} -G MUTANT_ENABLE_IN_RESET={int(enable)} -G DIFFERING_BANK={differing_bank} {' '.join(str(f) for f in files)}
hierarchy -top slice_pair
proc
flatten
{chr(10).join(connects)}
setundef -undriven -anyseq
opt_clean
# both copies start from zeros, their operand slots included
memory_map
{gated_commands}
zinit -all
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("survivor", choices=sorted(SURVIVORS))
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--mode", choices=["prove", "pdr", "bmc"], default="prove",
                        help="k-induction (a bounded check and an induction step), property-directed "
                             "reachability or a bounded check")
    parser.add_argument("--depth", type=int, default=12, help="cycles")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds before sby gives up")
    args = parser.parse_args()

    survivor = SURVIVORS[args.survivor]
    args.depth = max(args.depth, survivor.get("least_depth", 0))
    folder = args.out.resolve() / f"{args.survivor}_{args.mode}"
    folder.mkdir(parents=True, exist_ok=True)
    files = mutant_copy(args.survivor, folder)
    print(f"{args.survivor}: {survivor['draw']}")
    print(f"  reason: {survivor['reason']}")

    # A proof is a bounded check from reset, which is the base case, and an induction step, run side
    # by side. The step alone leaves sby's status unknown, so its own log gives the verdict. Under make,
    # sby would queue its processes on the job server, so it runs outside it.
    jobs = ["bmc", "step"] if args.mode == "prove" else [args.mode]
    environment = {key: value for key, value in os.environ.items() if key not in ("MAKEFLAGS", "MFLAGS")}
    running = {}
    for job in jobs:
        name = f"pair_{job}"
        (folder / f"{name}.sby").write_text(sby_text(args.survivor, files, job, args.depth, args.timeout))
        running[job] = subprocess.Popen(["sby", "-f", f"{name}.sby"], cwd=folder, env=environment)
    codes = {jobs[0]: running[jobs[0]].wait()}
    if codes[jobs[0]] == 2 and "step" in running:
        running["step"].terminate()
    codes.update({job: process.wait() for job, process in running.items()})

    # sby gives 0 for a proof, 2 for a counterexample and other codes for no verdict.
    verdicts = {0: "PASS", 2: "FAIL"}
    verdict = verdicts.get(codes[jobs[0]], "NONE")
    if args.mode == "prove" and verdict == "PASS":
        summary = (folder / "pair_step" / "logfile.txt").read_text()
        if "returned pass for induction" not in summary:
            verdict = "NONE"
    expected = survivor.get("expect", "PASS")
    words = {"PASS": f"no difference in {args.depth} cycles" if args.mode == "bmc" else "proved",
             "FAIL": "counterexample", "NONE": f"no verdict (sby {codes})"}
    print(f"{args.survivor} {args.mode}: {words[verdict]}, expected "
          f"{'a counterexample' if expected == 'FAIL' else 'none'}")
    return 0 if verdict == expected else 1


if __name__ == "__main__":
    sys.exit(main())
