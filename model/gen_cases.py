#!/usr/bin/env python3
import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from sphene_model import (  # noqa: E402
    FMA, INT, SFU, MEM, HEADER, OPAQUE_BITS, Case, Params, StimInstr, decode, encode,
    format_stim, run_case,
)

PARAMS = Params()
DEPTH = PARAMS.window_depth
TOP_TAG = 63  # six-bit tag
MAX_CYCLES = 400
END_MARGIN = 12
INDEX_BITS = 16  # instruction number in the low opaque bits keeps every payload distinct
PATTERN_BITS = OPAQUE_BITS - INDEX_BITS


class Builder:
    def __init__(self, name: str, seed: int):
        self.name = name
        self.random = random.Random(seed)
        self.case = Case()
        self.notes = []
        self.checks = []

    def add(self, cls, latency=1, dst=None, sources=(), warp=0, gap=0, lone=False,
            tagdelay=0, creditdelay=2) -> int:
        index = len(self.case.instructions)
        opaque = index | self.random.getrandbits(PATTERN_BITS) << INDEX_BITS
        instr = encode(cls, latency, dst, sources, opaque)
        if decode(instr).tag_waiter and tagdelay < 1:
            raise ValueError(f"{self.name}: instruction {index} needs a tag delay")
        if not decode(instr).tag_waiter:
            tagdelay = 0
        self.case.instructions.append(StimInstr(gap, lone, warp, tagdelay, creditdelay, instr))
        return index

    def tag(self, cycle, port, tag):
        self.case.tags.append((cycle, port, tag))

    def credit(self, cycle, cls):
        self.case.returns.append((cycle, cls))

    def note(self, text):
        self.notes.append((len(self.case.instructions), text))

    def run(self):
        self.case.end = MAX_CYCLES - 1
        return run_case(self.case, PARAMS)

    def finish(self):
        result = self.run()
        count = len(self.case.instructions)
        if len(result.accepts) != count or len(result.issues) != count:
            raise AssertionError(f"{self.name}: {len(result.accepts)} accepted and "
                                 f"{len(result.issues)} issued of {count}")
        last = max(cycle for cycle, *_ in result.issues)
        injected = [cycle for cycle, *_ in self.case.tags + self.case.returns]
        self.case.end = max([last] + injected) + END_MARGIN
        if self.case.end >= MAX_CYCLES:
            raise AssertionError(f"{self.name}: {self.case.end} cycles")
        result = run_case(self.case, PARAMS)
        for check in self.checks:
            check(result)
        return result


# CASES
def case_latency():
    builder = Builder("latency", 101)
    builder.note("lone independent instructions of every class, each sampled five edges after transfer")
    builder.add(INT, 1, dst=1, sources=(2, 3), warp=0, lone=True)
    builder.add(FMA, 4, dst=4, sources=(5, 6, 7), warp=1, gap=3, lone=True)
    builder.add(SFU, 2, sources=(8,), warp=2, gap=6, lone=True)
    builder.add(MEM, 3, sources=(9, 10), warp=3, gap=2, lone=True)
    builder.add(MEM, 5, dst=11, sources=(12,), warp=4, gap=7, lone=True, tagdelay=4)
    builder.add(SFU, 1, dst=13, sources=(14,), warp=5, gap=1, lone=True, tagdelay=2)
    builder.add(INT, 0, dst=15, warp=6, gap=0, lone=True)
    builder.add(FMA, 7, dst=16, sources=(17, 18), warp=7, gap=9, lone=True)
    builder.add(INT, 1, dst=19, sources=(20,), warp=8, gap=0, lone=True)
    builder.add(FMA, 2, dst=21, sources=(22,), warp=9, gap=0, lone=True)
    builder.add(INT, 3, warp=10, gap=4, lone=True)
    builder.add(FMA, 1, dst=23, sources=(24, 25, 26), warp=15, gap=12, lone=True)
    return builder


def case_chain1():
    builder = Builder("chain1", 102)
    builder.note("32 latency-1 integers of warp 5, each reading the last result, offered two a cycle")
    for step in range(32):
        register = 10 + step
        sources = (register - 1,) if step % 3 else (register - 1, 200 + step % 4)
        builder.add(INT, 1, dst=register, sources=sources, warp=5)
    return builder


def case_latency_l():
    builder = Builder("latencyL", 103)
    builder.note("producers of latency 0 and 2 to 7, each paired with a consumer that reads its result")
    for warp, latency in enumerate((2, 3, 4, 5, 6, 7, 0)):
        producer_class = FMA if latency % 2 else INT
        consumer_class = INT if producer_class == FMA else FMA
        builder.add(producer_class, latency, dst=40 + warp, sources=(1,), warp=warp, gap=8)
        builder.add(consumer_class, 1, dst=60 + warp, sources=(40 + warp, 2), warp=warp, gap=0)
    builder.note("a consumer that arrives after its latency-7 producer has cleared waits for nothing")
    builder.add(FMA, 7, dst=80, warp=9, gap=8, lone=True)
    builder.add(INT, 1, dst=81, sources=(80,), warp=9, gap=12, lone=True)
    builder.note("a store counts down its latency field like any instruction without a tag")
    builder.add(MEM, 6, sources=(90, 91), warp=10, gap=8)
    builder.add(MEM, 1, sources=(92,), warp=10, gap=0)
    return builder


def case_pairs():
    builder = Builder("pairs", 104)
    builder.note("mixed classes from all 16 warps, oldest pair always of two classes: two issues a cycle")
    order = (FMA, INT, SFU, MEM, INT, FMA, MEM, SFU)
    for number in range(48):
        cls = order[number % len(order)]
        warp = number % 16
        banks = (number % 2) * 2
        sources = (4 * number % 200 + banks, 4 * number % 200 + banks + 1)
        if cls == MEM:
            builder.add(MEM, 2, sources=sources, warp=warp)
        elif cls == SFU:
            builder.add(SFU, 3, sources=sources, warp=warp)
        else:
            builder.add(cls, 1 + number % 4, dst=100 + number, sources=sources, warp=warp)
    builder.note("ten independent FMA instructions: accepted two a cycle, issued one a cycle")
    for number in range(10):
        builder.add(FMA, 1, dst=150 + number, sources=(number,), warp=number, gap=6 if number == 0 else 0)
    builder.note("FMA, FMA, INT, SFU released by one producer: pick 1 skips the second FMA for the INT")
    builder.add(INT, 2, dst=170, warp=11, gap=10, lone=True)
    builder.add(FMA, 1, dst=171, sources=(170,), warp=11)
    builder.add(FMA, 1, dst=172, sources=(170,), warp=11)
    builder.add(INT, 1, dst=173, sources=(170,), warp=11)
    builder.add(SFU, 1, sources=(170,), warp=11)
    return builder


def case_banks():
    builder = Builder("banks", 105)
    builder.note("three reads in bank 0 on pick 0: never held back, but no pick 1 fits beside it")
    builder.add(FMA, 1, dst=100, sources=(0, 4, 8), warp=0)
    builder.add(INT, 1, dst=101, sources=(1,), warp=1)

    builder.note("pick 1 held back by a third bank-2 read, a younger SFU pairs instead")
    builder.add(FMA, 3, dst=20, sources=(21,), warp=9, gap=6)
    builder.add(FMA, 1, dst=30, sources=(20, 2, 6), warp=9)
    builder.add(INT, 1, dst=31, sources=(20, 10), warp=9)
    builder.add(SFU, 1, sources=(20, 3), warp=9)

    builder.note("one register named twice counts as two reads")
    builder.add(FMA, 1, dst=102, sources=(5, 5), warp=2, gap=10)
    builder.add(INT, 1, dst=103, sources=(9,), warp=3)

    builder.note("two reads in each of banks 0 and 1 still pair")
    builder.add(FMA, 1, dst=104, sources=(0, 4), warp=4, gap=6)
    builder.add(INT, 1, dst=105, sources=(1, 5), warp=5)

    builder.note("lone integer with three bank-3 reads issues at once")
    builder.add(INT, 1, dst=106, sources=(3, 7, 11), warp=6, gap=6, lone=True)
    return builder


def case_stores():
    builder = Builder("stores", 106)
    builder.note("store of r1 to [r2], then same-warp writers of r1 and r2 wait for its latency countdown")
    builder.add(MEM, 4, sources=(1, 2), warp=2)
    builder.add(INT, 1, dst=1, sources=(3,), warp=2)
    builder.add(FMA, 1, dst=2, sources=(4,), warp=2, gap=2)
    iterations = DEPTH * 5 // 4
    builder.note(f"store loop of {iterations} iterations in warp 3, {2 * iterations} instructions "
                 f"through the {DEPTH}-entry window")
    for iteration in range(iterations):
        builder.add(MEM, 1 + iteration % 3, sources=(4, 5), warp=3, gap=6 if iteration == 0 else 0)
        builder.add(INT, 1, dst=4, sources=(6,), warp=3)

    # the loop must fill the window and then reuse its entries
    def wraps(result):
        if result.peak_occupancy != DEPTH:
            raise AssertionError("stores: the window never fills")
        if {record[2] for record in result.issues} != set(range(DEPTH)):
            raise AssertionError("stores: the loop does not reach every entry")
    builder.checks.append(wraps)
    return builder


def case_memorder():
    builder = Builder("memorder", 107)
    builder.note("FMA r1, store r1 to [r2], load r5 from [r2] in warp 6: the load waits for the store")
    builder.add(FMA, 4, dst=1, sources=(3,), warp=6)
    builder.add(MEM, 2, sources=(1, 2), warp=6)
    builder.add(MEM, 7, dst=5, sources=(2,), warp=6, tagdelay=3)
    builder.note("the same load in warp 7 does not wait")
    builder.add(MEM, 1, dst=5, sources=(2,), warp=7, tagdelay=3)
    builder.note("two loads of warp 8 do not wait for each other, a consumer of the first waits for its tag")
    builder.add(MEM, 1, dst=10, sources=(2,), warp=8, gap=12, tagdelay=20)
    builder.add(MEM, 1, dst=11, sources=(2,), warp=8, tagdelay=2)
    builder.add(INT, 1, dst=12, sources=(10,), warp=8)
    builder.add(INT, 1, dst=13, sources=(11,), warp=8)
    builder.note("a store after a load of the same warp waits for the load's tag")
    builder.add(MEM, 1, dst=14, sources=(2,), warp=9, gap=4, tagdelay=9)
    builder.add(MEM, 1, sources=(15, 2), warp=9)
    return builder


def case_tags():
    builder = Builder("tags", 108)
    builder.note("load and transcendental issued as a pair, tags back at one edge, consumers follow the tags")
    load = builder.add(MEM, 7, dst=1, sources=(2,), warp=0, tagdelay=6)
    builder.add(SFU, 7, dst=3, sources=(4,), warp=1, tagdelay=6)
    builder.add(INT, 1, dst=5, sources=(1,), warp=0)
    builder.add(FMA, 1, dst=6, sources=(3,), warp=1)
    builder.note("a load with latency field 7 whose tag comes one edge after issue")
    quick = builder.add(MEM, 7, dst=7, warp=2, gap=4, tagdelay=1)
    builder.add(INT, 1, dst=8, sources=(7,), warp=2)
    # Each long load after the sixth takes the next even entry up, so a deeper window
    # needs more of them before one sits where its tag plus 32 is above the window.
    long_count = max(6, (DEPTH - 30) // 2 + 1)
    builder.note(f"{long_count} long loads that are waiting while bad tags arrive")
    long_loads = []
    for number in range(long_count):
        long_loads.append(builder.add(MEM, 1, dst=20 + number, warp=4 + number,
                                      gap=3 if number == 0 else 0, tagdelay=40))
        builder.add(INT, 1, dst=30 + number, sources=(20 + number,), warp=4 + number)
    builder.note("a load held behind a long load of its warp, tagged before its grant")
    held = builder.add(MEM, 1, dst=40, sources=(20,), warp=4, tagdelay=3)
    builder.add(FMA, 1, dst=41, sources=(40,), warp=4)
    builder.note("transcendental that a memory tag must not clear")
    slow_sfu = builder.add(SFU, 1, dst=50, warp=15, tagdelay=30)
    builder.add(INT, 1, dst=51, sources=(50,), warp=15)

    first = builder.run()
    issued = {record[5]: record for record in first.issues}
    tag_of = {index: issued[index][2] for index in issued}
    issue_at = {index: issued[index][0] for index in issued}
    grant_at = {index: issue_at[index] - 3 for index in issued}

    def return_edge(index, port):
        return next(edge for (edge, slot_port), tag in first.tag_events.items()
                    if slot_port == port and tag == tag_of[index] and edge > issue_at[index])

    def inject(edge, port, tag, direction=1):
        while (edge, port) in first.tag_events or any(
                (cycle, slot_port) == (edge, port) for cycle, slot_port, _ in builder.case.tags):
            edge += direction
        builder.tag(edge, port, tag)
        return edge

    # two tags for one entry at one edge, only the memory one counts, then a duplicate
    quick_return = return_edge(quick, "mem")
    if inject(quick_return, "sfu", tag_of[quick]) != quick_return:
        raise AssertionError("tags: sfu port busy at the quick load's return")
    inject(quick_return + 1, "mem", tag_of[quick])

    # wrong port, above the window and to a free entry, while the long loads wait
    window_edge = issue_at[long_loads[-1]] + 1
    inject(window_edge, "sfu", tag_of[long_loads[1]])
    aliased = max(tag_of[index] for index in long_loads) + 32
    if not DEPTH < aliased < TOP_TAG:
        raise AssertionError("tags: no waiting load whose tag plus 32 is above the window")
    inject(window_edge, "mem", aliased)
    inject(window_edge + 1, "mem", TOP_TAG)
    inject(window_edge + 2, "mem", DEPTH)
    used = {record[2] for record in first.issues}
    inject(window_edge + 3, "mem", max(set(range(DEPTH)) - used))

    # tag for the held load after its transfer and before its grant
    early = inject(grant_at[held] - 1, "mem", tag_of[held], direction=-1)
    if early <= first.accept_cycle(held):
        raise AssertionError("tags: no free edge for the early tag")

    # memory tag for a waiting transcendental
    inject(issue_at[slow_sfu] + 2, "mem", tag_of[slow_sfu])

    # every injected tag is ignored, so nothing may move
    def same_as_before(result):
        if result.exp_lines()[:-1] != first.exp_lines()[:-1]:
            raise AssertionError("tags: an injected tag changed the outcome")
        if result.counters["IGNORED_TAGS"] != len(builder.case.tags):
            raise AssertionError("tags: not every injected tag was ignored")
    builder.checks.append(same_as_before)
    return builder


def case_credits():
    builder = Builder("credits", 109)
    builder.note("twelve FMA instructions with slow returns: eight issue, the rest wait for returned credits")
    for number in range(12):
        builder.add(FMA, 1, dst=100 + number, warp=number % 16, creditdelay=30)
    builder.note("after the refill, returns beyond the limit are dropped, so again only eight issue")
    burst = []
    for number in range(10):
        burst.append(builder.add(FMA, 1, dst=120 + number, warp=number,
                                 gap=80 if number == 0 else 0, creditdelay=40))
    builder.note("an integer grant and a return at one edge with the count full, then ten integers")
    single = builder.add(INT, 1, dst=140, warp=3, gap=60, lone=True, creditdelay=90)
    for number in range(10):
        builder.add(INT, 1, dst=150 + number, warp=number, gap=2 if number == 0 else 0, creditdelay=40)

    # Grants are three edges before the issue is sampled. The extra FMA returns land
    # a few edges before the burst's first grant, when every FMA credit is back, and
    # the INT return is sampled one edge before the lone integer's grant.
    first = builder.run()
    issue_at = {record[5]: record[0] for record in first.issues}
    refill = issue_at[burst[0]] - 3 - 6
    for offset in range(3):
        builder.credit(refill + offset, FMA)
    builder.credit(issue_at[single] - 3 - 1, INT)

    def placed(result):
        issued = {record[5]: record[0] for record in result.issues}
        if issued[single] != issue_at[single] or issued[burst[0]] != issue_at[burst[0]]:
            raise AssertionError("credits: injected returns moved their target grants")
        if result.counters["CREDIT_OVERFLOW"] != 3:
            raise AssertionError("credits: refill returns not dropped")
    builder.checks.append(placed)
    return builder


def case_parity():
    builder = Builder("parity", 110)
    # The tags come back about one window of cycles after the loads issue, while the
    # integers are still going in one a cycle, so some are left to go in two a cycle.
    pairs = DEPTH // 2
    builder.note(f"{pairs} pairs of a long load on the even entry and an integer on the odd one")
    for number in range(pairs):
        builder.add(MEM, 1, dst=100 + number, sources=(number,), warp=number % 16,
                    tagdelay=DEPTH + 1, creditdelay=1)
        builder.add(INT, 1, dst=130 + number, warp=(number + 8) % 16)
    builder.note(f"{DEPTH} integers offered in pairs: taken one a cycle while only odd entries "
                 f"are free, then two")
    for number in range(DEPTH):
        builder.add(INT if number % 2 else FMA, 1, dst=170 + number, warp=number % 16)

    # every even entry must hold a load before the integers arrive
    def leans(result):
        load_entries = {record[2] for record in result.issues if record[5] < 2 * pairs
                        and record[5] % 2 == 0}
        if load_entries != set(range(0, DEPTH, 2)):
            raise AssertionError("parity: the loads do not hold every even entry")
        lanes = [lane for _, lane, index in result.accepts if index >= 2 * pairs]
        if lanes[:3] != [0, 0, 0] or 1 not in lanes:
            raise AssertionError("parity: the integers are not taken one a cycle and then two")
    builder.checks.append(leans)
    return builder


def case_pending():
    builder = Builder("pending", 111)
    builder.note("14 loads of 14 warps paired with FMA work: twelve wait for tags, two are held")
    for number in range(14):
        builder.add(MEM, 1, dst=100 + number, warp=number, tagdelay=30, creditdelay=1)
        builder.add(FMA, 1, dst=120 + number, warp=(number + 1) % 16)
    builder.note("a store of warp 15 is held too while the memory class is at its limit")
    builder.add(MEM, 1, sources=(1, 2), warp=15, gap=2, lone=True)
    builder.add(INT, 1, dst=140, warp=15, lone=True)
    builder.note("10 transcendentals against PENDING_SFU 8, with integer work beside them")
    for number in range(10):
        builder.add(SFU, 1, dst=150 + number, warp=number, gap=30 if number == 0 else 0,
                    tagdelay=25, creditdelay=1)
        builder.add(INT, 1, dst=170 + number, warp=(number + 5) % 16)
    return builder


def case_warfaw():
    builder = Builder("warfaw", 112)
    builder.note("anti dependence in warp 4: the writer of r3 waits for the latency-5 reader")
    builder.add(FMA, 5, dst=40, sources=(3,), warp=4, lone=True)
    builder.add(INT, 1, dst=3, sources=(9,), warp=4, gap=1, lone=True)
    builder.note("output dependence in warp 5: two writers of r7")
    builder.add(FMA, 6, dst=7, warp=5, gap=6, lone=True)
    builder.add(INT, 1, dst=7, sources=(8,), warp=5, gap=1, lone=True)
    builder.note("the same two dependences between the lanes of one pair")
    builder.add(FMA, 3, dst=41, sources=(9,), warp=6, gap=8)
    builder.add(INT, 1, dst=9, warp=6)
    builder.add(FMA, 4, dst=12, warp=7, gap=8)
    builder.add(INT, 1, dst=12, warp=7)
    builder.note("the same registers across two warps: no dependence, the pair issues together")
    builder.add(FMA, 5, dst=42, sources=(3,), warp=8, gap=8)
    builder.add(INT, 1, dst=3, warp=9)
    builder.note("a write after a write after a read, all in warp 10")
    builder.add(SFU, 4, sources=(20,), warp=10, gap=8)
    builder.add(FMA, 2, dst=20, warp=10)
    builder.add(INT, 1, dst=20, sources=(21,), warp=10)
    return builder


BUILDERS = (case_latency, case_chain1, case_latency_l, case_pairs, case_banks, case_stores,
            case_memorder, case_tags, case_credits, case_parity, case_pending, case_warfaw)


def build_all():
    cases = []
    for make in BUILDERS:
        builder = make()
        cases.append((builder, builder.finish()))
    return cases


def write_case(directory: pathlib.Path, builder: Builder, result) -> None:
    records = format_stim(builder.case)
    lines = [HEADER]
    for position, record in enumerate(records):
        lines += [f"# {text}" for before, text in builder.notes if before == position]
        lines.append(record)
    (directory / f"{builder.name}.stim").write_text("\n".join(lines) + "\n", encoding="ascii")
    lines = [HEADER] + result.exp_lines()
    (directory / f"{builder.name}.exp").write_text("\n".join(lines) + "\n", encoding="ascii")


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Write the directed cases and their expected issues.")
    default = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    parser.add_argument("--out", type=pathlib.Path, default=default)
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)
    for builder, result in build_all():
        write_case(args.out, builder, result)
        print(f"{builder.name}: {len(result.accepts)} instructions, end {builder.case.end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
