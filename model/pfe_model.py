#!/usr/bin/env python3
# =============================================================================
# pfe_model.py           Transaction-level reference model of the engine
# =============================================================================

import argparse
import sys
from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes and codes
# -----------------------------------------------------------------------------

NUM_LINKS = 4
NUM_QUEUES = 2048
LENGTH_CLEAN = 0
LENGTH_ALL_DIRTY = 1023
MAX_PAGES = 1022
WHOLE_QUEUE = 1023
TIMEOUT_RESET = 2126
LOOKUP_CYCLES = 7
APB_CYCLES = 100

STATUS_TIMEOUT = 1 << 4
STATUS_ERROR = 1 << 5
STATUS_ECC = 1 << 6

REPLY_GOOD = 0
REPLY_ERROR = 1
REPLY_NONE = 2

# -----------------------------------------------------------------------------
# Intervals and ranges
# -----------------------------------------------------------------------------

CLEAN = (0, LENGTH_CLEAN)
ALL_DIRTY = (0, LENGTH_ALL_DIRTY)


def interval_pages(interval):
    start, length = interval
    return start, start + length - 1


def merge(interval, start, pages_minus_one):
    """Smallest interval holding both, all-dirty beyond MAX_PAGES pages."""
    last = start + pages_minus_one
    if interval[1] == LENGTH_ALL_DIRTY:
        return ALL_DIRTY
    if interval[1] != LENGTH_CLEAN:
        low, high = interval_pages(interval)
        start = min(start, low)
        last = max(last, high)
    if last - start + 1 > MAX_PAGES:
        return ALL_DIRTY
    return (start, last - start + 1)


def overlaps(interval, start, pages_minus_one):
    if interval[1] == LENGTH_CLEAN:
        return False
    if interval[1] == LENGTH_ALL_DIRTY or pages_minus_one == WHOLE_QUEUE:
        return True
    low, high = interval_pages(interval)
    return low <= start + pages_minus_one and start <= high


def covers(start, pages_minus_one, interval):
    if pages_minus_one == WHOLE_QUEUE:
        return True
    if interval[1] == LENGTH_ALL_DIRTY:
        return False
    if interval[1] == LENGTH_CLEAN:
        return True
    low, high = interval_pages(interval)
    return start <= low and high <= start + pages_minus_one


def restore(interval, start, pages_minus_one):
    if pages_minus_one == WHOLE_QUEUE:
        return ALL_DIRTY
    return merge(interval, start, pages_minus_one)


# -----------------------------------------------------------------------------
# Engine
# -----------------------------------------------------------------------------

@dataclass
class Read:
    link: int
    issued: int
    done_at: int | None
    failed: bool
    state: str = "pending"


@dataclass
class Flush:
    tag: int
    queue: int
    start: int
    pages_minus_one: int
    transfer: int
    status: int = 0
    reads: dict = field(default_factory=dict)
    restores_due: set = field(default_factory=set)
    acknowledged: bool = False
    expired: bool = False


class Engine:
    """Event-driven engine at transaction level.

    Times are clk cycles. A lookup is taken at its FLUSH's transfer, so it
    observes every record transferred then or earlier, and its reads are
    presented LOOKUP_CYCLES later. Cases must leave margins wide enough that
    the exact latencies inside the engine cannot change the outcome.
    """

    def __init__(self):
        self.intervals = {}
        self.link_enable = [True] * NUM_LINKS
        self.parity_flag = [False] * NUM_LINKS
        self.last_parity_error = [-1] * NUM_LINKS
        self.timeout = TIMEOUT_RESET
        self.reply = [(REPLY_GOOD, 0x40)] * NUM_LINKS
        self.contexts = []
        self.acks = []
        self.reads_presented = [0] * NUM_LINKS
        self.counters = {"parity_errors": [0] * NUM_LINKS, "timeouts": 0,
                         "completion_errors": 0, "stray": 0}

    # Intervals
    def interval(self, queue, link):
        return self.intervals.get((queue, link), ALL_DIRTY)

    def record(self, now, link, queue, start, pages_minus_one, bad_parity=False):
        if bad_parity:
            self.counters["parity_errors"][link] += 1
            self.parity_flag[link] = True
            self.last_parity_error[link] = now
            return
        self.intervals[(queue, link)] = merge(self.interval(queue, link), start, pages_minus_one)

    # Rule 2: links an older live FLUSH of the queue still has unproven
    def forced_links(self, queue):
        forced = set()
        for older in self.contexts:
            if older.queue != queue or older.acknowledged:
                continue
            for link, read in older.reads.items():
                if read.state == "pending":
                    forced.add(link)
            forced |= older.restores_due
        return forced

    def flush(self, now, tag, queue, start, pages_minus_one):
        context = Flush(tag, queue, start, pages_minus_one, now)
        forced = self.forced_links(queue)
        for link in range(NUM_LINKS):
            interval = self.interval(queue, link)
            want = (overlaps(interval, start, pages_minus_one)
                    or link in forced or self.parity_flag[link])
            if self.link_enable[link]:
                if want:
                    self.issue_read(context, link, now + LOOKUP_CYCLES)
                if covers(start, pages_minus_one, interval):
                    self.intervals[(queue, link)] = CLEAN
            elif want:
                context.status |= STATUS_ERROR
        self.contexts.append(context)
        self.try_acknowledge(context, now)
        return context

    def issue_read(self, context, link, presented):
        mode, delay = self.reply[link]
        done_at = None if mode == REPLY_NONE else presented + delay
        context.reads[link] = Read(link, presented, done_at, mode == REPLY_ERROR)
        context.status |= 1 << link
        self.reads_presented[link] += 1

    # Failed reads and restores
    def restore_read(self, context, link):
        key = (context.queue, link)
        self.intervals[key] = restore(self.interval(context.queue, link),
                                      context.start, context.pages_minus_one)
        context.restores_due.discard(link)

    def complete(self, now, context, read):
        if read.state == "timed_out":
            read.state = "done"
            return
        read.state = "done"
        if read.failed:
            self.counters["completion_errors"] += 1
            context.status |= STATUS_ERROR
            context.restores_due.add(read.link)
            self.restore_read(context, read.link)
        elif read.issued > self.last_parity_error[read.link]:
            self.parity_flag[read.link] = False
        self.try_acknowledge(context, now)

    def expire(self, now, context):
        context.expired = True
        for read in context.reads.values():
            if read.state == "pending":
                read.state = "timed_out"
                self.counters["timeouts"] += 1
                context.status |= STATUS_TIMEOUT
                self.restore_read(context, read.link)
        self.try_acknowledge(context, now)

    def write_ctrl(self, now, value):
        for link in range(NUM_LINKS):
            enable = bool(value >> link & 1)
            if self.link_enable[link] and not enable:
                for context in self.contexts:
                    read = context.reads.get(link)
                    if read is not None and read.state == "pending":
                        read.state = "done"
                        context.status |= STATUS_ERROR
                        self.restore_read(context, link)
                        self.try_acknowledge(context, now)
            self.link_enable[link] = enable

    def try_acknowledge(self, context, now):
        if context.acknowledged:
            return
        if any(read.state == "pending" for read in context.reads.values()):
            return
        if context.restores_due:
            return
        context.acknowledged = True
        self.acks.append((now, context.tag, context.status))


# -----------------------------------------------------------------------------
# Directed case runner
# -----------------------------------------------------------------------------

def next_event(engine, until):
    candidates = []
    for context in engine.contexts:
        for read in context.reads.values():
            if read.state in ("pending", "timed_out") and read.done_at is not None:
                candidates.append((read.done_at, 0, context, read))
        if not context.acknowledged and not context.expired:
            candidates.append((context.transfer + engine.timeout, 1, context, None))
    candidates = [event for event in candidates if event[0] <= until]
    if not candidates:
        return None
    return min(candidates, key=lambda event: (event[0], event[1]))


def check_margins(engine):
    """A completion inside a timeout window would leave the outcome open."""
    for context in engine.contexts:
        earliest = context.transfer + engine.timeout
        latest = context.transfer + engine.timeout * 5 // 4 + 16
        for read in context.reads.values():
            if read.done_at is not None and earliest - 16 <= read.done_at <= latest + 16:
                raise ValueError(f"tag {context.tag:#x}: completion at {read.done_at} "
                                 f"inside the timeout window {earliest}..{latest}")


def run_case(commands):
    """Run (wait, name, args) commands and return the engine at the end."""
    engine = Engine()
    now = 0

    def settle(until):
        while (event := next_event(engine, until)) is not None:
            time, kind, context, read = event
            if kind == 1:
                engine.expire(time, context)
            elif engine.link_enable[read.link]:
                engine.complete(time, context, read)
            else:
                read.done_at = None

    for wait, name, args in commands:
        now += wait
        settle(now)
        if name == "rec":
            link, queue, start, pages_minus_one, bad = args
            engine.record(now, link, queue, start, pages_minus_one, bool(bad))
        elif name == "flush":
            tag, queue, start, pages_minus_one = args
            engine.flush(now, tag, queue, start, pages_minus_one)
        elif name == "reply":
            link, mode, delay = args
            engine.reply[link] = (mode, delay)
        elif name == "write":
            address, data = args
            settle(now + APB_CYCLES)
            if address == 0x0:
                engine.write_ctrl(now + APB_CYCLES, data)
            elif address == 0x8:
                engine.timeout = data
        elif name not in ("expect", "expect_reads", "end"):
            raise ValueError(f"unknown command {name}")
    settle(float("inf"))
    check_margins(engine)
    return engine


# -----------------------------------------------------------------------------
# Self-test
# -----------------------------------------------------------------------------

# Hand-computed examples: (interval, record start, pages minus one, result)
MERGE_EXAMPLES = [
    (CLEAN, 100, 3, (100, 4)),
    ((100, 4), 110, 1, (100, 12)),
    ((100, 4), 90, 0, (90, 14)),
    ((0, 1021), 1021, 0, (0, 1022)),
    ((0, 1021), 1022, 0, ALL_DIRTY),
    (CLEAN, 5, 1023, ALL_DIRTY),
    (ALL_DIRTY, 7, 0, ALL_DIRTY),
    (CLEAN, 262143, 5, (262143, 6)),
    ((262143, 6), 0, 0, ALL_DIRTY),
]

# (interval, range start, range pages minus one, overlaps, covers)
RANGE_EXAMPLES = [
    (CLEAN, 0, 1023, False, True),
    ((200, 10), 205, 9, True, False),
    ((200, 10), 200, 9, True, True),
    ((200, 10), 210, 0, False, False),
    ((200, 10), 199, 0, False, False),
    ((200, 10), 0, 1023, True, True),
    (ALL_DIRTY, 5000, 0, True, False),
    (ALL_DIRTY, 0, 1022, True, False),
    (ALL_DIRTY, 0, 1023, True, True),
    ((262143, 6), 0, 0, False, False),
    ((262143, 6), 262143, 9, True, True),
]


def self_test():
    failures = 0
    for interval, start, pages_minus_one, expected in MERGE_EXAMPLES:
        result = merge(interval, start, pages_minus_one)
        if result != expected:
            print(f"merge {interval} + ({start}, {pages_minus_one}): {result}, expected {expected}")
            failures += 1
    for interval, start, pages_minus_one, overlap, cover in RANGE_EXAMPLES:
        result = (overlaps(interval, start, pages_minus_one), covers(start, pages_minus_one, interval))
        if result != (overlap, cover):
            print(f"range ({start}, {pages_minus_one}) on {interval}: {result}, expected {(overlap, cover)}")
            failures += 1
    total = len(MERGE_EXAMPLES) + len(RANGE_EXAMPLES)
    print(f"self-test: {total - failures} of {total} examples passed")
    return failures == 0


def main():
    parser = argparse.ArgumentParser(description="Masterton-PFE reference model")
    parser.add_argument("--self-test", action="store_true", help="check the interval rules")
    arguments = parser.parse_args()
    if arguments.self_test:
        return 0 if self_test() else 1
    parser.print_help()
    return 0


if __name__ == "__main__":
    sys.exit(main())
