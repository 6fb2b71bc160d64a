import unittest

from sce_model import (ALL_ROWS, ACT_CLEAR, ACT_SET, Engine, Entry, MASK32, OP_ADD, OP_EQ,
                       OP_GE, OP_LT, OP_LTU, OP_MIN, OP_MINU, OP_NPRED, OP_PRED, OP_SEL,
                       OP_SUB, REJECT_COUNT, REJECT_LOAD, REJECT_MACRO, REJECT_OUTPUTS,
                       REJECT_RESERVED, REJECT_TLAST, REJECT_TYPE, load_beats, packet_beats)


def zero_columns():
    return [[0] * 2048 for _ in range(4)]


def run(batches, engine=None):
    engine = engine or Engine()
    beats = []
    for entries, final, columns in batches:
        beats += packet_beats(entries, final) + load_beats(columns)
    engine.run(beats)
    return engine


def selection(egress, first=0):
    vector = 0
    for i in range(8):
        vector |= egress[first + i][2] << (256 * i)
    return vector


def row_value(egress, row, first=0):
    beat = egress[first + 8 + row // 8]
    return beat[2] >> (32 * (row % 8)) & MASK32, beat[3] >> (32 * (row % 8)) & MASK32


class LayoutTest(unittest.TestCase):

    def test_load_beat_position(self):
        # Beat 0x105 is column 1, group 5: rows 40 to 47, row 43 in bits 127:96.
        columns = zero_columns()
        columns[1][43] = 0x12345678
        beat = load_beats(columns)[0x105]
        self.assertEqual(beat[2], 0x12345678 << 96)
        self.assertEqual(load_beats(columns)[1023][1], 1)

    def test_entry_bits(self):
        entry = Entry(op=OP_LT, act=ACT_SET, sel=2, pred=3, out=9, chain_end=0,
                      use_imm=1, col_a=1, col_b=2, imm=0xDEADBEEF)
        self.assertEqual(entry.encode(), 0xDEADBEEF_2123_9460)
        self.assertEqual(Entry.decode(entry.encode()), entry)

    def test_packet_layout(self):
        entries = [Entry(imm=j) for j in range(5)]
        beats = packet_beats(entries, final=7)
        self.assertEqual(len(beats), 3)
        self.assertEqual(beats[0], (1, 0, 0x705C5))
        self.assertEqual(beats[2][1], 1)
        self.assertEqual(beats[2][2], entries[4].encode())
        self.assertEqual(beats[1][2] >> 192, entries[3].encode())


class PassTest(unittest.TestCase):

    def test_signed_and_unsigned_compare(self):
        # Rows 0 to 2 hold -1, 5 and 0x80000000 against an immediate of 3.
        columns = zero_columns()
        columns[0][0] = 0xFFFFFFFF
        columns[0][1] = 5
        columns[0][2] = 0x80000000
        columns[0][3] = 3
        signed_lt = Entry(op=OP_LT, out=0, use_imm=1, imm=3)
        unsigned_lt = Entry(op=OP_LTU, out=0, use_imm=1, imm=3)
        engine = run([([signed_lt], 0, columns), ([unsigned_lt], 0, columns)])
        # Signed: -1, MIN and every zero row are below 3, but not 5 or 3.
        self.assertEqual(selection(engine.egress), ALL_ROWS & ~0b1010)
        # Unsigned: only the zero rows.
        self.assertEqual(selection(engine.egress, 264), ALL_ROWS & ~0b1111)
        self.assertEqual((engine.irqs, engine.dones), (0, 2))

    def test_clear_rows_fill_ones(self):
        # Slot 8 holds rows 0 and 1. Act 2 on it: rows 0 and 1 are filled with 1, row 2
        # passes col0 == 5, every other row fails.
        columns = zero_columns()
        columns[0][0] = 1
        columns[0][1] = 1
        columns[0][2] = 5
        program = [Entry(op=OP_EQ, out=8, use_imm=1, imm=1),
                   Entry(op=OP_EQ, act=ACT_CLEAR, sel=8, out=0, use_imm=1, imm=5)]
        engine = run([(program, 0, columns)])
        self.assertEqual(selection(engine.egress), 0b111)

    def test_two_column_projection_on_selection(self):
        # Rows 9 and 300 are selected by col2 == 7, then get col0 - col1.
        columns = zero_columns()
        columns[2][9] = 7
        columns[2][300] = 7
        columns[0][9] = 10
        columns[1][9] = 12
        columns[0][300] = 100
        columns[1][300] = 1
        program = [Entry(op=OP_EQ, out=4, col_a=2, use_imm=1, imm=7),
                   Entry(op=OP_SUB, proj=1, act=ACT_SET, sel=4, col_a=0, col_b=1)]
        engine = run([(program, 4, columns)])
        self.assertEqual(selection(engine.egress), 1 << 9 | 1 << 300)
        self.assertEqual(row_value(engine.egress, 9), (0xFFFFFFFE, MASK32))
        self.assertEqual(row_value(engine.egress, 300), (99, MASK32))
        self.assertEqual(row_value(engine.egress, 8), (0, 0))
        self.assertEqual(engine.egress[8 + 300 // 8][1], 0)
        self.assertEqual(engine.egress[263][1], 1)

    def test_case_select_and_branches(self):
        # Predicate slot 1: row 0 only. SEL gives col0 on row 0 and the immediate elsewhere.
        # Then a CASE: min on the rows of slot 9, unsigned min on the others.
        columns = zero_columns()
        columns[0][0] = 40
        columns[0][1] = 0xFFFFFFF0
        columns[1][1] = 2
        columns[3][0] = 1
        columns[3][1] = 0
        select = [Entry(op=OP_EQ, out=1, col_a=3, use_imm=1, imm=1),
                  Entry(op=OP_SEL, proj=1, pred=1, col_a=0, use_imm=1, imm=77)]
        case = [Entry(op=OP_EQ, out=9, col_a=3, use_imm=1, imm=0),
                Entry(op=OP_MIN, proj=1, act=ACT_SET, sel=9, col_a=0, col_b=1),
                Entry(op=OP_MINU, proj=1, branch=1, act=ACT_CLEAR, sel=9, col_a=0, col_b=1)]
        engine = run([(select, 1, columns), (case, 9, columns)])
        self.assertEqual(row_value(engine.egress, 0), (40, MASK32))
        self.assertEqual(row_value(engine.egress, 1), (77, MASK32))
        # Row 1 is in slot 9: signed min of -16 and 2. Row 0 is not: unsigned min of 40 and 0.
        self.assertEqual(row_value(engine.egress, 1, 264), (0xFFFFFFF0, MASK32))
        self.assertEqual(row_value(engine.egress, 0, 264), (0, MASK32))

    def test_pred_combines_two_vectors(self):
        # X = rows 0 and 1 (slot 8), Y = rows 1 and 2 (slot 9).
        columns = zero_columns()
        columns[0][0:3] = [1, 1, 0]
        columns[1][0:3] = [0, 1, 1]
        program = [Entry(op=OP_EQ, out=8, col_a=0, use_imm=1, imm=1),
                   Entry(op=OP_EQ, out=9, col_a=1, use_imm=1, imm=1),
                   Entry(op=OP_PRED, act=ACT_CLEAR, sel=8, pred=9, out=2),
                   Entry(op=OP_NPRED, act=ACT_SET, sel=8, pred=9, out=3),
                   Entry(op=OP_PRED, pred=3, out=10)]
        engine = run([(program, 2, columns), (program, 10, columns)])
        self.assertEqual(selection(engine.egress), 0b111)
        self.assertEqual(selection(engine.egress, 264), 0b001)


class ShortCircuitTest(unittest.TestCase):

    def test_and_chain_skipped(self):
        # Nothing is below zero unsigned, so entries 1 and 2 are skipped and slot 5 reads zeros.
        columns = zero_columns()
        program = [Entry(op=OP_LTU, out=1, chain_end=0, use_imm=1, imm=0),
                   Entry(op=OP_GE, act=ACT_SET, sel=1, out=9, chain_end=0, use_imm=1),
                   Entry(op=OP_GE, act=ACT_SET, sel=9, out=5, chain_end=1, use_imm=1),
                   Entry(op=OP_ADD, proj=1, act=ACT_CLEAR, sel=5, col_a=0, use_imm=1, imm=3)]
        engine = run([(program, 5, columns)])
        self.assertEqual(engine.trace, [("filter", 0), ("skip", 1, 2), ("project", 3)])
        self.assertEqual(selection(engine.egress), 0)
        self.assertEqual(engine.egress[0][3], (1 << 256) - 1)
        self.assertEqual(row_value(engine.egress, 2047), (3, MASK32))

    def test_or_chain_to_last_entry(self):
        # GEU 0 is always true, and the chain has no end mark, so it runs to the last entry.
        columns = zero_columns()
        program = [Entry(op=OP_GE, out=2, chain_end=0, use_imm=1, imm=0x80000000),
                   Entry(op=OP_EQ, act=ACT_CLEAR, sel=2, out=10, chain_end=0, use_imm=1, imm=9),
                   Entry(op=OP_EQ, act=ACT_CLEAR, sel=10, out=6, chain_end=0, use_imm=1, imm=9)]
        engine = run([(program, 6, columns)])
        self.assertEqual(engine.trace, [("filter", 0), ("skip", 1, 2)])
        self.assertEqual(selection(engine.egress), ALL_ROWS)
        self.assertEqual(engine.slot_tag[6], ALL_ROWS)

    def test_write_clears_tag(self):
        columns = zero_columns()
        columns[0][5] = 1
        skipped = [Entry(op=OP_LTU, out=1, chain_end=0, use_imm=1, imm=0),
                   Entry(op=OP_EQ, act=ACT_SET, sel=1, out=9, use_imm=1)]
        rewrite = [Entry(op=OP_EQ, out=9, use_imm=1, imm=1)]
        engine = run([(skipped, 9, columns), (rewrite, 9, columns)])
        self.assertEqual(selection(engine.egress), 0)
        self.assertEqual(selection(engine.egress, 264), 1 << 5)


class RejectTest(unittest.TestCase):

    def rejected(self, beats):
        engine = Engine()
        good = packet_beats([Entry(op=OP_EQ, out=0, use_imm=1)], 0) + load_beats(zero_columns())
        engine.run(beats + good)
        self.assertEqual((engine.irqs, engine.dones, len(engine.egress)), (1, 1, 264))
        return engine.rejections[0]

    def test_codes(self):
        load = load_beats(zero_columns())
        filter_entry = Entry(op=OP_EQ, out=0, use_imm=1)
        projection = Entry(op=OP_ADD, proj=1, use_imm=1)

        self.assertEqual(self.rejected(packet_beats([filter_entry], 0, packet_type=0xC4) + load),
                         REJECT_TYPE)
        self.assertEqual(self.rejected(packet_beats([], 0) + load), REJECT_COUNT)
        early = packet_beats([filter_entry] * 5, 0)
        early[1] = (1, 1, early[1][2])
        self.assertEqual(self.rejected(early + load), REJECT_TLAST)
        self.assertEqual(self.rejected(packet_beats([Entry(op=12, use_imm=1)], 0) + load),
                         REJECT_RESERVED)
        self.assertEqual(self.rejected(packet_beats([projection, projection], 0) + load),
                         REJECT_OUTPUTS)
        self.assertEqual(self.rejected(packet_beats([Entry(op=OP_PRED, pred=8, out=9)], 0)
                                       + load), REJECT_MACRO)
        bad_load = list(load)
        bad_load[77] = (1, 0, 0)
        self.assertEqual(self.rejected(packet_beats([filter_entry], 0) + bad_load), REJECT_LOAD)
        self.assertEqual(self.rejected(load), REJECT_TYPE)

    def test_branch_rules(self):
        load = load_beats(zero_columns())
        root = Entry(op=OP_ADD, proj=1, use_imm=1)
        branch = Entry(op=OP_ADD, proj=1, branch=1, act=ACT_CLEAR, sel=0, use_imm=1)
        self.assertEqual(self.rejected(packet_beats([branch], 0) + load), REJECT_OUTPUTS)
        self.assertEqual(self.rejected(packet_beats([root, branch, branch], 0) + load),
                         REJECT_OUTPUTS)
        engine = Engine()
        engine.run(packet_beats([Entry(op=OP_EQ, out=0, use_imm=1), root, branch], 0) + load)
        self.assertEqual(engine.rejections, [0])


if __name__ == "__main__":
    unittest.main()
