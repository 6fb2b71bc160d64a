#!/usr/bin/env python3
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent.parent / "model"))

from gen_cases import OP_ADD, OP_NE, Stream, filter_imm, mask_column, project_imm, wide_columns
from sce_model import ACT_SET
from skew_case import write_case

NAME = "age"
SEED = 1212
LAST_WORD = 448

# Rows 0 to 7 take lanes 0 to 7 and issue in one cycle. In the next cycle lanes 3 and 5 both want
# bank 3 (rows 11 and 19), and only their age decides which row goes first. Lane 3's next row, 28,
# is the last of the pass, so the pass is one cycle longer if lane 5 takes bank 3 first.
ROWS_OF_WORD = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 19, 22, 23, 24, 25, 26, 28]


def case_age(rng):
    stream = Stream()
    columns = wide_columns(rng)
    columns[3] = mask_column([LAST_WORD + row for row in ROWS_OF_WORD])
    stream.batch("timed: lanes 3 and 5 meet on bank 3 in the last word of slice 0, into slot 0",
                 [filter_imm(OP_NE, 3, 0, out=0)], 0, columns, timed=True)

    entry = project_imm(OP_ADD, rng.randrange(4), rng.getrandbits(32), act=ACT_SET, sel=0)
    stream.batch("timed: one-read projection over slot 0", [entry], 0, wide_columns(rng), timed=True)
    return stream


def main():
    return write_case(NAME, SEED, case_age, "eco/b0/age_case.py")


if __name__ == "__main__":
    sys.exit(main())
