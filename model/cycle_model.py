import argparse
import random
import sys
from collections import deque

# FIXED LATENCIES
# SLICE_LATENCY and MASK_DEPTH are the values in sce_pkg, and the lane queue and result word counts
# are the merge unit's sizes. The others give the fully active pass times of sce_pkg, and they were
# then held to the RTL, measured at the top ports, on sparse masks.
SLICE_LATENCY = 9        # idx port to res port
MASK_DEPTH = 4           # words in the mask FIFO of each compactor
LANE_QUEUE_DEPTH = 3     # rows held by each lane queue
RESULT_WORDS = 3         # filter result words in assembly in each slice
MASK_LATENCY = 3         # last macro read of a word to the word usable by the compactor
CREDIT_LATENCY = 2       # word taken from the mask FIFO to its credit usable by the mask reader
COMPACT_LATENCY = 1      # row written into a lane queue to row offered for issue
ISSUE_TO_PORT = 2        # issue to the slice idx port
PROJECTION_WRITE = 2     # res port to partial-output write
WORD_SEND = 2            # last result of a word to the word sent to the selection store
EMPTY_WORD_DONE = 3      # word with no active row, compacted to ready to send
STORE_WRITE = 2          # result word sent to written into the store
WORD_FREE = 1            # result word sent to its place in assembly usable again
EMPTY_PASS_END = 2       # projection without a row, last word compacted to the end of the pass
PASS_FIRST_SLICE = 0     # slice that the mask reader serves first in every pass

# SIZES
SLICES = 4
BANKS = 8
WORDS_PER_SLICE = 8
SLICE_ROWS = 512
ROWS = SLICES * SLICE_ROWS
LATENCY_ALLOWANCE = 24
ALL_ROWS = (1 << ROWS) - 1

# ACTIVE ROWS
ACT_ALL = 0
ACT_SET = 1
ACT_CLEAR = 2


class ContractError(Exception):
    pass


class Pass:
    """One pass of the mask reader, the merge unit and the slices, cycle by cycle from its start."""

    def __init__(self, active, nreads, projection, lanes=8, revision="A0", macro_reads=1,
                 first_slice=PASS_FIRST_SLICE, pointer=0):
        self.active = active
        self.nreads = nreads
        self.projection = projection
        self.lanes = lanes
        self.revision = revision
        self.macro_reads = max(1, macro_reads)

        self.words = [[active >> (64 * (WORDS_PER_SLICE * s + w)) & ((1 << 64) - 1)
                       for w in range(WORDS_PER_SLICE)] for s in range(SLICES)]
        self.next_word = [0] * SLICES
        self.credits = [MASK_DEPTH] * SLICES
        self.credit_returns = []
        self.reader_slice = first_slice
        self.reader_busy_until = -1

        self.arrivals = [deque() for _ in range(SLICES)]
        self.current = [None] * SLICES
        self.words_done = [0] * SLICES
        self.dense = [0] * SLICES
        self.lane_queues = [[deque() for _ in range(lanes)] for _ in range(SLICES)]
        self.bank_queues = [[deque() for _ in range(BANKS)] for _ in range(SLICES)]
        # B0's write-slot pointer is cleared only by reset, so it carries over from the last
        # projection.
        self.pointer = pointer

        self.assembly = [dict() for _ in range(SLICES)]
        self.word_writes = []
        self.last_compaction = 0

        self.issue_cycle = {}
        self.head_since = {}
        self.longest_wait = [0] * SLICES
        self.writes = {}
        self.lane_reads = {}
        self.max_queue_wait = 0

    # MASK READER

    def read_masks(self, t):
        for due, s in list(self.credit_returns):
            if due <= t:
                self.credits[s] += 1
                self.credit_returns.remove((due, s))

        if t <= self.reader_busy_until:
            return
        for offset in range(SLICES):
            s = (self.reader_slice + offset) % SLICES
            if self.credits[s] and self.next_word[s] < WORDS_PER_SLICE:
                self.credits[s] -= 1
                index = self.next_word[s]
                last_read = t + self.macro_reads - 1
                self.arrivals[s].append((last_read + MASK_LATENCY, self.words[s][index], index))
                self.next_word[s] += 1
                self.reader_slice = (s + 1) % SLICES
                self.reader_busy_until = last_read
                return

    # COMPACTOR

    def compact(self, s, t):
        if self.current[s] is None:
            if not self.arrivals[s] or self.arrivals[s][0][0] > t:
                return
            if not self.projection and len(self.assembly[s]) >= RESULT_WORDS:
                return

            # The word's credit goes back as it leaves the mask FIFO, so the compactor holds
            # MASK_DEPTH words in the FIFO and one more in hand.
            _, word, index = self.arrivals[s].popleft()
            self.current[s] = [word, index]
            self.credit_returns.append((t + CREDIT_LATENCY, s))
            if not self.projection:
                self.assembly[s][index] = {"rows": bin(word).count("1"), "done": 0, "sent": None}

        # One full lane queue holds the whole compactor, whichever lanes the next rows go to.
        if any(len(queue) >= LANE_QUEUE_DEPTH for queue in self.lane_queues[s]):
            return

        word, index = self.current[s]
        taken = 0
        while word and taken < self.lanes:
            bit = (word & -word).bit_length() - 1
            lane = self.dense[s] % self.lanes
            row = 64 * index + bit
            self.lane_queues[s][lane].append((row, t + COMPACT_LATENCY))
            self.dense[s] += 1
            word &= word - 1
            taken += 1

        if word:
            self.current[s][0] = word
            return
        self.current[s] = None
        self.words_done[s] += 1
        self.last_compaction = max(self.last_compaction, t)
        if not self.projection and self.assembly[s][index]["rows"] == 0:
            self.assembly[s][index]["done"] = t + EMPTY_WORD_DONE

    # ISSUE

    def requests(self, s, t):
        heads = []
        for lane, queue in enumerate(self.lane_queues[s]):
            if queue and queue[0][1] <= t:
                heads.append((queue[0][0], lane))
        heads.sort()

        room = []
        for queue in self.bank_queues[s]:
            queued = len(queue)
            room.append(2 - (queued - (queued != 0)))

        wanted = {}
        for row, lane in heads:
            key = (row, lane)
            self.head_since.setdefault((s, row), t)
            bank = row % BANKS
            if self.nreads > room[bank]:
                continue
            if self.projection:
                if bank not in wanted:
                    wanted[bank] = key
                    room[bank] -= self.nreads
            else:
                wanted.setdefault(bank, []).append(key)
                room[bank] -= self.nreads
        return wanted

    def arbitrate(self, requests):
        granted = [dict() for _ in range(SLICES)]
        contention = False
        for bank in range(BANKS):
            asking = [s for s in range(SLICES) if bank in requests[s]]
            if not asking:
                continue
            if len(asking) > 1:
                contention = True
            if self.revision == "A0":
                winner = asking[0]
            else:
                winner = min(asking, key=lambda s: (s - self.pointer) % SLICES)
            granted[winner][bank] = requests[winner][bank]
        if self.revision == "B0" and contention:
            self.pointer = (self.pointer + 1) % SLICES
        return granted

    def issue(self, s, t, rows):
        for row, lane in rows:
            queue = self.lane_queues[s][lane]
            assert queue[0][0] == row
            queue.popleft()
            self.issue_cycle[(s, row)] = t
            waited = t - self.head_since.pop((s, row))
            self.longest_wait[s] = max(self.longest_wait[s], waited)
            bank = row % BANKS
            for _ in range(self.nreads):
                self.bank_queues[s][bank].append((t, lane))
            result = t + ISSUE_TO_PORT + SLICE_LATENCY
            if self.projection:
                write = result + PROJECTION_WRITE
                if (write, bank) in self.writes:
                    raise ContractError(f"bank {bank} takes two writes in cycle {write}")
                self.writes[(write, bank)] = s
            else:
                word = self.assembly[s][row // 64]
                word["rows"] -= 1
                word["done"] = max(word["done"], result + WORD_SEND)

    # RESULT WORDS

    def send_words(self, t):
        # one word a cycle, lowest slice first
        ready = []
        for s in range(SLICES):
            for index, word in self.assembly[s].items():
                if word["rows"] == 0 and word["sent"] is None and 0 < word["done"] <= t:
                    ready.append((s, index))
        if not ready:
            return
        s, index = min(ready)
        self.assembly[s][index]["sent"] = t
        self.word_writes.append(t + STORE_WRITE)

    def free_words(self, s, t):
        for index, word in list(self.assembly[s].items()):
            if word["sent"] is not None and word["sent"] + WORD_FREE <= t:
                del self.assembly[s][index]

    # BANK QUEUES

    def serve_banks(self, s, t):
        for bank, queue in enumerate(self.bank_queues[s]):
            if not queue:
                continue
            entered, lane = queue.popleft()
            wait = t - entered - 1
            self.max_queue_wait = max(self.max_queue_wait, wait)
            key = (s, lane, t)
            self.lane_reads[key] = self.lane_reads.get(key, 0) + 1

    def queue_bound(self, s):
        for queue in self.bank_queues[s]:
            if len(queue) > 2:
                raise ContractError(f"slice {s} bank queue holds {len(queue)} reads")

    # RUN

    def finished(self):
        if any(self.words_done[s] < WORDS_PER_SLICE for s in range(SLICES)):
            return False
        if len(self.issue_cycle) < bin(self.active).count("1"):
            return False
        return self.projection or not any(self.assembly)

    def run(self):
        t = 0
        while not self.finished():
            self.read_masks(t)
            if not self.projection:
                self.send_words(t)
            for s in range(SLICES):
                if not self.projection:
                    self.free_words(s, t)
                self.compact(s, t)

            requests = [self.requests(s, t) for s in range(SLICES)]
            if self.projection:
                granted = self.arbitrate(requests)
                chosen = [list(granted[s].values()) for s in range(SLICES)]
            else:
                chosen = [[key for keys in requests[s].values() for key in keys]
                          for s in range(SLICES)]

            for s in range(SLICES):
                self.serve_banks(s, t)
                self.issue(s, t, chosen[s])
                self.queue_bound(s)
            t += 1
            if t > 100000:
                raise ContractError("pass does not finish")
        return self

    # RESULTS

    def issue_span(self):
        cycles = self.issue_cycle.values()
        return max(cycles) - min(cycles) + 1 if cycles else 0

    def pass_cycles(self):
        if self.projection:
            last = max((write for write, _ in self.writes), default=0)
            return max(last, self.last_compaction + EMPTY_PASS_END)
        return max(self.word_writes, default=0)

    def slice_last_write(self, s):
        cycles = [c for (slice_index, _), c in self.issue_cycle.items() if slice_index == s]
        if not cycles:
            return 0
        return max(cycles) + ISSUE_TO_PORT + SLICE_LATENCY + PROJECTION_WRITE

    def lane_read_peak(self):
        return max(self.lane_reads.values(), default=0)


# ONE-ENTRY BATCH

def active_rows(act, selection):
    if act == ACT_ALL:
        return ALL_ROWS
    if act == ACT_SET:
        return selection & ALL_ROWS
    if act == ACT_CLEAR:
        return ~selection & ALL_ROWS
    raise ValueError(f"act {act} is reserved")


def run_entry(projection, nreads, act=ACT_ALL, selection=0, reads_predicate=False, lanes=8,
              revision="A0", first_slice=PASS_FIRST_SLICE):
    """Runs the pass of one program entry and returns it.

    selection is the vector in slot sel (act 1 and 2). reads_predicate is true for PRED, NPRED
    and SEL, whose predicate word takes a second macro read when act is 1 or 2.

    Every pass starts the mask reader's round at slice 0 (PASS_FIRST_SLICE)."""
    macro_reads = int(act != ACT_ALL) + int(reads_predicate)
    active = active_rows(act, selection)
    return Pass(active, nreads, projection, lanes, revision, macro_reads, first_slice).run()


def batch_cycles(*args, **kwargs):
    """Cycles of a one-entry batch from its pass start to its last write, as the testbench takes
    them: the last load beat to the first egress beat, less START_DELAY and DRAIN_DELAY."""
    return run_entry(*args, **kwargs).pass_cycles()


# WORKLOADS

def rows_to_vector(rows):
    vector = 0
    for row in rows:
        vector |= 1 << row
    return vector


def skewed_vector():
    # Slices 0 to 2 fully active, slice 3 only its first word.
    return ((1 << (3 * SLICE_ROWS)) - 1) | ((1 << 64) - 1) << (3 * SLICE_ROWS)


def sparse_vectors(seed):
    rng = random.Random(seed)
    gaps = {1, 2, 3, 4, 5, 6, 7, 11}
    return [
        ("every eighth row", rows_to_vector(range(0, ROWS, 8))),
        ("one row a word", rows_to_vector(64 * w + rng.randrange(64) for w in range(ROWS // 64))),
        ("rows 1 to 7 and 11 of each word inactive",
         rows_to_vector(r for r in range(ROWS) if r % 64 not in gaps)),
        ("random, one row in ten", rows_to_vector(r for r in range(ROWS) if rng.random() < 0.1)),
    ]


def bound_text(value):
    return f"{value:.1f}" if value != int(value) else f"{int(value)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 7, 8])
    parser.add_argument("--seed", type=int, default=11)
    args = parser.parse_args()

    # FULLY ACTIVE PASSES
    kinds = [
        ("filter, one column vs imm", 1, False, lambda lanes: 512 / lanes),
        ("filter, two columns", 2, False, lambda lanes: 128),
        ("projection, one column", 1, True, lambda lanes: 256),
    ]
    print("Fully active batch (cycles from pass start to last write)")
    print(f"{'pass':28s} {'lanes':>5s} {'rev':>4s} {'issue':>6s} {'cycles':>7s} "
          f"{'bound':>7s} {'meets':>6s}")
    failures = []
    peaks = []
    for name, nreads, projection, issue_bound in kinds:
        for lanes in args.lanes:
            for revision in ("A0", "B0"):
                run = Pass(ALL_ROWS, nreads, projection, lanes, revision).run()
                bound = issue_bound(lanes) + LATENCY_ALLOWANCE
                meets = run.pass_cycles() <= bound
                if not meets:
                    failures.append((name, lanes, revision))
                peaks.append((run.max_queue_wait, run.lane_read_peak()))
                label = revision if projection else "-"
                print(f"{name:28s} {lanes:5d} {label:>4s} {run.issue_span():6d} "
                      f"{run.pass_cycles():7d} {bound_text(bound):>7s} "
                      f"{'yes' if meets else 'NO':>6s}")
                if not projection and revision == "A0":
                    break

    # SKEWED PROJECTION
    print()
    print("Skewed projection: slices 0 to 2 fully active, slice 3 one word (64 rows)")
    print(f"{'lanes':>5s} {'rev':>4s} {'cycles':>7s} {'slice 3 done':>13s} "
          f"{'slice 3 longest wait':>21s}")
    for lanes in args.lanes:
        for revision in ("A0", "B0"):
            run = Pass(skewed_vector(), 1, True, lanes, revision).run()
            print(f"{lanes:5d} {revision:>4s} {run.pass_cycles():7d} "
                  f"{run.slice_last_write(3):13d} {run.longest_wait[3]:21d}")

    print()
    print("Fully active projection, last write of each slice")
    for lanes in args.lanes:
        for revision in ("A0", "B0"):
            run = Pass(ALL_ROWS, 1, True, lanes, revision).run()
            done = " ".join(f"{run.slice_last_write(s):4d}" for s in range(SLICES))
            print(f"{lanes:5d} {revision:>4s} {done}")

    # SPARSE MASKS
    print()
    print(f"Sparse masks in a stored slot, act 1, one read a row (seed {args.seed})")
    print(f"{'mask':42s} {'lanes':>5s} {'filter':>7s} {'proj A0':>8s} {'proj B0':>8s}")
    for name, vector in sparse_vectors(args.seed):
        for lanes in args.lanes:
            single = Pass(vector, 1, False, lanes, "A0").run()
            fixed = Pass(vector, 1, True, lanes, "A0").run()
            rotating = Pass(vector, 1, True, lanes, "B0").run()
            for run in (single, fixed, rotating):
                peaks.append((run.max_queue_wait, run.lane_read_peak()))
            print(f"{name:42s} {lanes:5d} {single.pass_cycles():7d} {fixed.pass_cycles():8d} "
                  f"{rotating.pass_cycles():8d}")

    print()
    print(f"longest bank queue wait {max(p[0] for p in peaks)} cycles, "
          f"most reads into one lane in a cycle {max(p[1] for p in peaks)}")
    print("latencies: " + ", ".join(f"{name} {value}" for name, value in [
        ("MASK_LATENCY", MASK_LATENCY), ("CREDIT_LATENCY", CREDIT_LATENCY),
        ("COMPACT_LATENCY", COMPACT_LATENCY), ("ISSUE_TO_PORT", ISSUE_TO_PORT),
        ("SLICE_LATENCY", SLICE_LATENCY), ("PROJECTION_WRITE", PROJECTION_WRITE),
        ("WORD_SEND", WORD_SEND), ("STORE_WRITE", STORE_WRITE), ("WORD_FREE", WORD_FREE),
        ("EMPTY_WORD_DONE", EMPTY_WORD_DONE),
        ("EMPTY_PASS_END", EMPTY_PASS_END), ("LANE_QUEUE_DEPTH", LANE_QUEUE_DEPTH),
        ("RESULT_WORDS", RESULT_WORDS), ("MASK_DEPTH", MASK_DEPTH)]))
    if failures:
        print("over the bound: " + "; ".join(f"{n} at LANES {l} {r}" for n, l, r in failures))
    return 0


if __name__ == "__main__":
    sys.exit(main())
