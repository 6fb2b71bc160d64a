#!/usr/bin/env python3
"""Prove the dense row order of the merge unit's compactor under the slices' contract."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
RTL = ROOT / "rtl"
MUTANTS = ROOT / "tests" / "mutants"

# CHANGES
# order_L_H: lanes L and H in the same round with neither or both issuing leave
# lane H older, as merge mutant 106 does in slice 1. A test catches it, so the
# proof must fail on it.
def change_text(text, change):
    if change is None:
        return text
    match = re.fullmatch(r"order_(\d)_(\d)", change)
    if not match:
        sys.exit(f"order: unknown change {change}")
    low, high = match.groups()
    old = "default: older_next = (difference <= 0);"
    new = f"default: older_next = (low == {low} && high == {high}) ? (difference < 0) : (difference <= 0);"
    return replace_once(text, old, new)


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit(f"order: expected one copy of {old!r} in the compactor")
    return text.replace(old, new)


def rename(text, name):
    return replace_once(text, "module sce_merge_compactor\n", f"module {name}\n")


# SPECIFICATION OF THE ROW LANES
# Each row's lane is the rotation plus the count of active rows below it, and
# the word's count is a plain population count. The byte tree must compute the
# same, which the first proof shows.
def plain_lanes(text):
    text = replace_once(
        text,
        "      assign head_lane[8*k + i] = add_lane(byte_base[k], count_lane(bits & 8'((1 << i) - 1)));",
        "      assign head_lane[8*k + i] = lane_t'(rotation + head_rank[8*k + i]);")
    text = replace_once(
        text,
        "  // LANES OF THE NEXT WORD\n",
        "  lane_t head_rank [64];\n"
        "\n"
        "  always_comb begin\n"
        "    head_rank[0] = '0;\n"
        "    for (int j = 1; j < 64; j++) begin\n"
        "      head_rank[j] = head_rank[j - 1] + lane_t'(head_active[j - 1]);\n"
        "    end\n"
        "  end\n"
        "\n"
        "  // LANES OF THE NEXT WORD\n")
    text = replace_once(
        text,
        "  assign head_count_lane = add_lane(quad03, add_lane(pair45, pair67));",
        "  assign head_count_lane = head_total[2:0];")
    start = text.index("  assign head_total = 7'(")
    end = text.index(";\n", start) + 2
    return text[:start] + "  assign head_total = 7'($countones(head_active));\n" + text[end:]


# The invariants hold for any issue order, so the lanes issue at will.
def free_issue(text):
    text = replace_once(
        text,
        "    assign issue[l] = head_valid[l] && (proj ? write_ok : read_ok);",
        "    assign issue[l] = head_valid[l] && issue_choice[l];")
    return replace_once(text, "  // ISSUE\n", "  logic [LANES-1:0] issue_choice;\n\n  // ISSUE\n")


def run(command, log, seconds):
    with open(log, "w") as out:
        try:
            subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=seconds, check=False)
        except subprocess.TimeoutExpired:
            return False
    return True


# PROOF OF THE LANE SPECIFICATION
def prove_lanes(folder, seconds):
    sources = [RTL / "sce_pkg.sv", RTL / "sce_merge_queue.sv", folder / "compactor.sv", folder / "plain.sv",
               MUTANTS / "compactor_pair.sv"]
    script = (f"read_slang --ignore-assertions {' '.join(map(str, sources))} --top sce_merge_compactor_pair; "
              "proc; flatten; delete -port o:* w:differ %d; memory -nomap; memory_map; opt; techmap; opt -fast; "
              f"setundef -zero -init; async2sync; dffunmap; aigmap; write_aiger -zinit {folder}/lanes.aig")
    subprocess.run(["yosys", "-q", "-w", "Treating undriven bit", "-l", str(folder / "lanes_yosys.log"), "-p", script],
                   check=True)
    finished = run(["yosys-abc", "-c",
                    f"read_aiger {folder}/lanes.aig; strash; dc2; fraig -C 100000; scorr -C 100000; dc2; "
                    f"print_stats; write_aiger {folder}/lanes_reduced.aig"],
                   folder / "lanes_reduce.log", seconds)
    if not finished or not re.search(r"lat = +0 ", (folder / "lanes_reduce.log").read_text()):
        return "undecided"
    run(["yosys-abc", "-c", f"read_aiger {folder}/lanes_reduced.aig; iprove"], folder / "lanes_proof.log", seconds)
    log = (folder / "lanes_proof.log").read_text()
    if "UNSATISFIABLE" in log:
        return "proved"
    return "fails" if "SATISFIABLE" in log else "undecided"


# PROOF OF THE INVARIANTS
def prove_invariants(folder, part, shape_proved, seconds):
    sources = [RTL / "sce_pkg.sv", RTL / "sce_merge_queue.sv", folder / "issue.sv", folder / "copy.sv",
               MUTANTS / "compactor_pair.sv", MUTANTS / "compactor_contract.sv", MUTANTS / "compactor_order.sv"]
    verdict = run_sby(folder, part, sources, shape_proved, "prove", 1, seconds)
    if verdict != "unknown":
        return verdict

    # A failed induction step may start from a state that no reset reaches, so
    # a bounded run from reset decides whether the invariant really fails.
    verdict = run_sby(folder, f"{part}_trace", sources, shape_proved, "bmc", TRACE_DEPTH, seconds)
    return "fails" if verdict == "fails" else "undecided"


# A pass starts three cycles after reset at the earliest and its rows reach
# the lanes two cycles later.
TRACE_DEPTH = 12


def run_sby(folder, part, sources, shape_proved, mode, depth, seconds):
    names = " ".join(source.name for source in sources)
    files = "\n".join(str(source) for source in sources)
    (folder / f"{part}.sby").write_text(
        "[options]\n"
        f"mode {mode}\n"
        f"depth {depth}\n"
        f"timeout {seconds}\n"
        "\n"
        "[engines]\n"
        "smtbmc yices\n"
        "\n"
        "[script]\n"
        f"read_slang {names} --top sce_merge_compactor_order -G SHAPE_PROVED={int(shape_proved)}\n"
        "prep -top sce_merge_compactor_order\n"
        "chformal -remove t:$check a:src=*compactor_order.sv* %d\n"
        "memory_map\n"
        "opt -fast\n"
        "\n"
        "[files]\n"
        f"{files}\n")
    run(["sby", "-f", "-d", str(folder / part), str(folder / f"{part}.sby")], folder / f"{part}.log", seconds + 60)
    log = (folder / f"{part}.log").read_text()
    if "DONE (PASS" in log:
        return "proved"
    if "DONE (FAIL" in log:
        return "fails"
    if "DONE (UNKNOWN" in log:
        return "unknown"
    return "undecided"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("change", nargs="?")
    parser.add_argument("--out", default="build/mutants/order")
    parser.add_argument("--seconds", type=int, default=1800)
    arguments = parser.parse_args()

    folder = Path(arguments.out).resolve()
    folder.mkdir(parents=True, exist_ok=True)
    compactor = change_text((RTL / "sce_merge_compactor.sv").read_text(), arguments.change)
    (folder / "compactor.sv").write_text(compactor)
    (folder / "plain.sv").write_text(rename(plain_lanes(compactor), "sce_merge_compactor_changed"))
    (folder / "issue.sv").write_text(free_issue(plain_lanes(compactor)))
    (folder / "copy.sv").write_text(rename(compactor, "sce_merge_compactor_changed"))

    # STEPS
    steps = [
        ("lanes", lambda: prove_lanes(folder, arguments.seconds)),
        ("shape", lambda: prove_invariants(folder, "shape", False, arguments.seconds)),
        ("order", lambda: prove_invariants(folder, "order", True, arguments.seconds)),
    ]
    label = arguments.change or "compactor"
    for name, step in steps:
        verdict = step()
        print(f"{label}: {name} {verdict}", flush=True)
        if verdict == "fails":
            sys.exit(1)
        if verdict != "proved":
            sys.exit(3)
    print(f"{label}: no empty lane is older than a lane with a head")


if __name__ == "__main__":
    main()
