import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import sphene_model as sm  # noqa: E402
from sphene_model import FMA, INT, SFU, MEM  # noqa: E402

CASES = ROOT / "tests" / "cases"
DEPTH = sm.Params().window_depth
CASE_NAMES = ("latency", "chain1", "latencyL", "pairs", "banks", "stores", "memorder", "tags",
              "credits", "parity", "pending", "warfaw")


# HELPERS
def op(cls, latency=1, dst=None, sources=(), warp=0, gap=0, lone=False, tagdelay=0,
       creditdelay=2):
    return dict(cls=cls, latency=latency, dst=dst, sources=sources, warp=warp, gap=gap,
                lone=lone, tagdelay=tagdelay, creditdelay=creditdelay)


def program(*ops, end=150, tags=(), returns=(), params=sm.Params()):
    case = sm.Case(end=end, tags=list(tags), returns=list(returns))
    for index, item in enumerate(ops):
        instr = sm.encode(item["cls"], item["latency"], item["dst"], item["sources"], opaque=index)
        case.instructions.append(sm.StimInstr(item["gap"], item["lone"], item["warp"],
                                              item["tagdelay"], item["creditdelay"], instr))
    return sm.run_case(case, params)


def accepted(result, index):
    return next((cycle, lane) for cycle, lane, number in result.accepts if number == index)


def issued(result, index):
    return next((cycle, lane, tag) for cycle, lane, tag, _, _, number in result.issues
                if number == index)


def load_case(name):
    stim = sm.parse_stim((CASES / f"{name}.stim").read_text())
    exp = sm.parse_exp((CASES / f"{name}.exp").read_text())
    by_instr = {item.instr: index for index, item in enumerate(stim.instructions)}
    accepts = {index: (cycle, lane) for cycle, lane, index in exp.accepts}
    issues = {by_instr[instr]: (cycle, lane, tag) for cycle, lane, tag, _, instr, _ in exp.issues}
    return stim, accepts, issues


class Bench:
    """Drives the scheduler edge by edge with explicit port values."""

    def __init__(self, params=sm.Params()):
        self.model = sm.Scheduler(params)
        self.samples = []  # (edge, lane, tag) seen by a collector

    def edge(self, **values):
        outputs = self.model.outputs
        edge = self.model.edge
        for lane in (0, 1):
            if outputs.issue[lane].valid:
                self.samples.append((edge, lane, outputs.issue[lane].tag))
        self.model.step(sm.Inputs(**values))
        return self.model.outputs

    def idle(self, count):
        for _ in range(count):
            self.edge()

    def lane0(self, instr, warp=0, **values):
        return self.edge(dec0_valid=True, dec0_instr=instr, dec0_warp=warp, **values)

    def pair(self, first, second, warp0=0, warp1=0):
        return self.edge(dec0_valid=True, dec0_instr=first, dec0_warp=warp0,
                         dec1_valid=True, dec1_instr=second, dec1_warp=warp1)


# INSTRUCTION FIELDS
def test_field_positions():
    # class 1, latency 1, destination valid, destination 1: 1 + 4 + 32 + 64
    assert sm.encode(INT, 1, dst=1) == 0x65
    word = sm.encode(MEM, 5, dst=0xAB, sources=(0x12, 0x34, 0x56), opaque=1)
    assert word >> 41 == 1
    assert (word >> 14) & 1 and (word >> 15) & 0xFF == 0x12
    assert (word >> 23) & 1 and (word >> 24) & 0xFF == 0x34
    assert (word >> 32) & 1 and (word >> 33) & 0xFF == 0x56
    fields = sm.decode(word)
    assert (fields.cls, fields.latency, fields.dst_valid, fields.dst) == (MEM, 5, True, 0xAB)
    assert fields.read_registers() == [0x12, 0x34, 0x56]


def test_bank_reads_and_tag_waiters():
    assert sm.decode(sm.encode(FMA, sources=(0, 4, 8))).bank_reads() == [3, 0, 0, 0]
    assert sm.decode(sm.encode(FMA, sources=(5, 5))).bank_reads() == [0, 2, 0, 0]
    assert sm.decode(sm.encode(MEM, dst=1)).tag_waiter
    assert sm.decode(sm.encode(SFU, dst=1)).tag_waiter
    assert not sm.decode(sm.encode(MEM, sources=(1,))).tag_waiter
    assert not sm.decode(sm.encode(SFU)).tag_waiter
    assert not sm.decode(sm.encode(FMA, dst=1)).tag_waiter
    assert sm.decode(sm.encode(INT, 0)).clear_latency == 1


def test_dependence_rules():
    def depends(younger, older):
        return sm.depends(sm.decode(younger), sm.decode(older))

    assert depends(sm.encode(INT, sources=(3,)), sm.encode(FMA, dst=3))
    assert depends(sm.encode(INT, dst=3), sm.encode(FMA, dst=9, sources=(3,)))
    assert depends(sm.encode(INT, dst=3), sm.encode(FMA, dst=3))
    assert not depends(sm.encode(INT, dst=4, sources=(5,)), sm.encode(FMA, dst=3, sources=(6,)))
    store = sm.encode(MEM, sources=(1, 2))
    load = sm.encode(MEM, dst=5, sources=(2,))
    assert depends(load, store)
    assert depends(store, load)
    assert depends(store, store)
    assert not depends(sm.encode(MEM, dst=6, sources=(2,)), load)
    # a source register equal to an invalid destination field is no dependence
    assert not depends(sm.encode(INT, sources=(0,)), sm.encode(FMA, sources=(7,)))


# PIPELINE TIMING
def test_lone_instruction_leaves_five_edges_after_transfer():
    bench = Bench()
    bench.lane0(sm.encode(INT, dst=1), warp=3)
    assert bench.model.last_transfer == [(0, 0)]
    bench.edge()
    assert bench.model.last_picks == []  # row written at E1, so not ready before the cycle after it
    bench.edge()
    assert bench.model.last_picks == [0]  # grant edge E2
    bench.idle(3)
    assert bench.samples == [(5, 0, 0)]
    assert bench.model.outputs.issue[0].warp == 3


def test_latency_one_chain_and_clear_mask():
    # producer granted at 2 clears there; the consumer taken at edge 1 has its row written
    # at 2, masked by that clear, so it is granted at 3 and sampled at 6
    result = program(op(INT, 1, dst=1, lone=True), op(INT, 1, dst=2, sources=(1,)))
    assert accepted(result, 1) == (1, 0)
    assert issued(result, 0)[0] == 5
    assert issued(result, 1)[0] == 6


@pytest.mark.parametrize("latency", [2, 3, 4, 5, 6, 7])
def test_latency_countdown(latency):
    # grant at 2, clear at 2 + L - 1, consumer granted at 2 + L and sampled at 5 + L
    result = program(op(FMA, latency, dst=9), op(INT, 1, sources=(9,)))
    assert issued(result, 0)[0] == 5
    assert issued(result, 1)[0] == 5 + latency


def test_late_consumer_does_not_wait():
    # latency 3 producer clears at 4, a consumer taken at 3 gets its row written at 4
    result = program(op(FMA, 3, dst=9, lone=True), op(INT, 1, sources=(9,), gap=2))
    assert accepted(result, 1) == (3, 0)
    assert issued(result, 1)[0] == 8


def test_freed_entry_offered_the_next_edge():
    # entry 0 clears at its grant edge 2, an instruction taken at 3 reuses it
    result = program(op(INT, 1, dst=1, lone=True), op(FMA, 1, dst=2, gap=2, lone=True),
                     op(FMA, 1, dst=3, lone=True))
    assert accepted(result, 1) == (3, 0) and issued(result, 1)[2] == 0
    assert issued(result, 2)[2] == 2


def test_issue_lanes_hold_while_low():
    bench = Bench()
    bench.pair(sm.encode(FMA, dst=1), sm.encode(INT, dst=2), warp0=1, warp1=2)
    bench.idle(4)
    assert [lane.valid for lane in bench.model.outputs.issue] == [True, True]
    bench.lane0(sm.encode(SFU, opaque=5), warp=7)
    held = bench.model.outputs.issue
    assert not held[0].valid and held[0].warp == 1 and held[1].tag == 1
    bench.model.reset()
    assert bench.model.outputs.issue[1].warp == 2 and not bench.model.outputs.issue[1].valid


# ENTRY ASSIGNMENT AND READY
def test_pair_and_lone_entry_parity():
    bench = Bench()
    bench.pair(sm.encode(FMA, opaque=1), sm.encode(INT, opaque=2))
    assert bench.model.last_transfer == [(0, 0), (1, 1)]
    bench.lane0(sm.encode(FMA, opaque=3))
    assert bench.model.last_transfer == [(0, 2)]
    bench.edge(dec1_valid=True, dec1_instr=sm.encode(INT, opaque=4))
    assert bench.model.last_transfer == [(1, 4)]


def test_ready_when_only_odd_entries_are_free():
    # entries 0 and 2 hold loads without tags, 1 and 3 clear at their grants
    params = sm.Params(window_depth=4)
    bench = Bench(params)
    bench.pair(sm.encode(MEM, dst=1, opaque=1), sm.encode(INT, opaque=2))
    bench.pair(sm.encode(MEM, dst=2, opaque=3), sm.encode(INT, opaque=4), warp0=1)
    bench.idle(3)
    assert bench.model.free_entries() == [1, 3]
    outputs = bench.model.outputs
    assert outputs.dec0_ready and not outputs.dec1_ready
    bench.lane0(sm.encode(FMA, opaque=5))
    assert bench.model.last_transfer == [(0, 1)]


def test_ready_excludes_entries_that_may_be_taken():
    # two free entries and an idle decode column: the registered ready cannot know
    # whether the offered pair transfers, so it alternates
    params = sm.Params(window_depth=4)
    bench = Bench(params)
    bench.pair(sm.encode(MEM, dst=1, opaque=1), sm.encode(MEM, dst=2, opaque=2), warp1=1)
    readies = []
    for _ in range(5):
        bench.edge()
        readies.append(bench.model.outputs.dec1_ready)
    assert bench.model.free_entries() == [2, 3]
    assert readies == [False, True, False, True, False]


def test_full_window_drops_ready():
    params = sm.Params(window_depth=4)
    bench = Bench(params)
    bench.pair(sm.encode(MEM, dst=1, opaque=1), sm.encode(MEM, dst=2, opaque=2), warp1=1)
    outputs = bench.pair(sm.encode(MEM, dst=3, opaque=3), sm.encode(MEM, dst=4, opaque=4),
                         warp0=2, warp1=3)
    assert not outputs.dec0_ready and not outputs.dec1_ready
    bench.idle(3)
    assert not bench.model.outputs.dec0_ready and bench.model.occupancy() == 4


def test_transfer_without_free_entry_is_caught():
    bench = Bench(sm.Params(window_depth=2))
    bench.pair(sm.encode(MEM, dst=1, opaque=1), sm.encode(MEM, dst=2, opaque=2), warp1=1)
    bench.model.outputs.dec0_ready = True  # a ready that the rules never give
    with pytest.raises(AssertionError):
        bench.lane0(sm.encode(FMA, opaque=3))


# SELECT
def test_oldest_pair_of_two_classes():
    # the producer taken at 0 is granted at 2 and clears at 3, which masks the rows of
    # 3 and 4 and clears the bits of 1 and 2, so all four are ready in the cycle after 3
    result = program(op(INT, 2, dst=9, lone=True), op(FMA, dst=1, sources=(9,)),
                     op(FMA, dst=2, sources=(9,)), op(INT, dst=3, sources=(9,)),
                     op(SFU, sources=(9,)))
    assert issued(result, 1)[:2] == (7, 0)
    assert issued(result, 3)[:2] == (7, 1)
    assert issued(result, 2)[:2] == (8, 0)
    assert issued(result, 4)[:2] == (8, 1)


def test_bank_rule():
    # pick 0 with three bank-0 reads issues alone, the INT follows a cycle later
    result = program(op(FMA, dst=1, sources=(0, 4, 8)), op(INT, dst=2, sources=(1,), warp=1))
    assert issued(result, 0)[:2] == (5, 0) and issued(result, 1)[:2] == (6, 0)
    # two reads in each of two banks pair
    result = program(op(FMA, dst=1, sources=(0, 4)), op(INT, dst=2, sources=(1, 5), warp=1))
    assert issued(result, 1)[:2] == (5, 1)
    # 2 + 1 reads in bank 2 do not
    result = program(op(FMA, dst=1, sources=(2, 6)), op(INT, dst=2, sources=(10,), warp=1))
    assert issued(result, 1)[:2] == (6, 0)


def test_class_enable_holds_entries():
    bench = Bench()
    bench.pair(sm.encode(FMA, opaque=1), sm.encode(INT, opaque=2), warp1=1)
    for _ in range(4):
        bench.edge(class_en=0b1110)
    assert bench.model.ready_entries() == [0]
    bench.edge()
    assert bench.model.last_picks == [0]
    assert bench.model.counters["ISSUE_FMA"] == 1 and bench.model.counters["ISSUE_INT"] == 1


# CREDITS
def test_credit_run_out_and_return():
    bench = Bench(sm.Params(class_credits=1))
    bench.pair(sm.encode(FMA, opaque=1), sm.encode(FMA, opaque=2), warp1=1)
    bench.idle(2)
    assert bench.model.credits[FMA] == 0 and bench.model.last_picks == [0]
    bench.idle(3)
    assert bench.model.last_picks == []
    bench.edge(cr_return=1)  # sampled at 6, adds at 7
    assert bench.model.credits[FMA] == 0
    bench.edge()
    assert bench.model.credits[FMA] == 1
    bench.edge()
    assert bench.model.last_picks == [1]


def test_return_and_grant_at_one_edge_with_count_full():
    bench = Bench()
    bench.lane0(sm.encode(FMA, opaque=1))
    bench.edge(cr_return=1)  # edge 1: adds at 2, the grant edge
    bench.edge()
    assert bench.model.last_picks == [0]
    assert bench.model.credits[FMA] == 8
    assert bench.model.counters["CREDIT_OVERFLOW"] == 0


def test_return_to_full_class_overflows():
    bench = Bench()
    bench.edge(cr_return=0b1001)
    bench.edge()
    assert bench.model.credits == [8, 8, 8, 8]
    assert bench.model.counters["CREDIT_OVERFLOW"] == 2


# TAGS
def load_and_consumer(bench):
    bench.pair(sm.encode(MEM, dst=1, opaque=1), sm.encode(INT, sources=(1,), opaque=2))
    bench.idle(2)  # load granted at 2, waiting from there
    assert bench.model.entries[0].waiting and bench.model.pending[MEM] == 1


def test_tag_clears_one_edge_later():
    bench = Bench()
    load_and_consumer(bench)
    bench.idle(2)
    bench.edge(wb_mem_valid=True, wb_mem_tag=0)  # sampled at 5
    assert bench.model.entries[0].waiting and bench.model.pending[MEM] == 1
    bench.edge()  # clears at 6
    assert not bench.model.entries[0].taken and bench.model.pending[MEM] == 0
    bench.idle(4)
    # consumer granted at 7 and sampled at 10
    assert (10, 0, 1) in bench.samples


def test_tag_at_grant_edge_is_taken():
    bench = Bench()
    bench.pair(sm.encode(MEM, dst=1, opaque=1), sm.encode(INT, sources=(1,), opaque=2))
    bench.edge()
    bench.edge(wb_mem_valid=True, wb_mem_tag=0)  # edge 2 is the grant edge
    bench.edge()
    assert not bench.model.entries[0].taken
    assert bench.model.counters["IGNORED_TAGS"] == 0


@pytest.mark.parametrize("port, tag", [("sfu", 0), ("mem", 1), ("mem", 32), ("mem", DEPTH),
                                       ("mem", 63), ("mem", DEPTH - 1)])
def test_bad_tags_are_ignored(port, tag):
    bench = Bench()
    load_and_consumer(bench)
    bench.edge(**{f"wb_{port}_valid": True, f"wb_{port}_tag": tag})
    bench.idle(2)
    assert bench.model.entries[0].waiting
    assert bench.model.pending[MEM] == 1
    assert bench.model.counters["IGNORED_TAGS"] == 1


def test_tag_before_grant_and_duplicate_are_ignored():
    bench = Bench()
    bench.pair(sm.encode(MEM, dst=1, opaque=1), sm.encode(INT, sources=(1,), opaque=2))
    bench.edge(wb_mem_valid=True, wb_mem_tag=0)  # edge 1, before the grant at 2
    bench.edge()
    assert bench.model.entries[0].waiting
    bench.edge(wb_mem_valid=True, wb_mem_tag=0, wb_sfu_valid=True, wb_sfu_tag=0)
    bench.edge(wb_mem_valid=True, wb_mem_tag=0)  # entry 0 clears at this edge
    assert not bench.model.entries[0].taken
    assert bench.model.counters["IGNORED_TAGS"] == 3
    assert bench.model.pending[MEM] == 0


def test_pending_limit_holds_class():
    params = sm.Params(pending_mem=2)
    result = program(op(MEM, dst=1, tagdelay=20), op(MEM, dst=2, warp=1, tagdelay=20),
                     op(MEM, dst=3, warp=2, tagdelay=20), op(FMA, dst=4, warp=3),
                     op(MEM, sources=(5,), warp=4), params=params)
    # first tag sampled at 5 + 20, pending falls at 26, third load granted at 27
    assert issued(result, 0)[0] == 5 and issued(result, 1)[0] == 6
    assert issued(result, 2)[0] == 30
    assert issued(result, 3)[0] == 6
    assert issued(result, 4)[0] == 31


# COUNTERS
def test_counters():
    result = program(op(FMA, dst=1), op(INT, dst=2, warp=1), op(FMA, 3, dst=3, warp=2),
                     op(INT, sources=(3,), warp=2))
    counters = result.counters
    assert counters["ISSUE_FMA"] == 2 and counters["ISSUE_INT"] == 2
    assert counters["DUAL_CYCLES"] == 1
    # instruction 3 waits out edges 4 and 5 behind its producer
    assert counters["IDLE_CYCLES"] == 2
    assert result.scheduler.occupancy() == 0


# CASE FILES
def test_case_parser_rejects_bad_lines():
    good = sm.format_instr(sm.encode(INT, dst=1))
    load = sm.format_instr(sm.encode(MEM, dst=1))
    for text in (f"I 0 0 0 0 1 {good}\n",  # no E record
                 f"I 0 0 0 0 1 {good[1:]}\nE 10\n",
                 f"I 0 0 0 0 1 {good} 5\nE 10\n",
                 f"I 0 2 0 0 1 {good}\nE 10\n",
                 f"I 0 0 16 0 1 {good}\nE 10\n",
                 f"I 0 0 0 0 0 {good}\nE 10\n",
                 f"I 0 0 0 0 1 {load}\nE 10\n",
                 f"I 0 0 0 3 1 {good}\nE 10\n",
                 f"I 0 0 0 0 1 {good}\nT 4 alu 3\nE 10\n",
                 f"I 0 0 0 0 1 {good}\nT 4 mem 64\nE 10\n",
                 f"I 0 0 0 0 1 {good}\nR 4 4\nE 10\n",
                 f"I 0 0 0 0 1 {good}\nE 10\nR 4 1\n",
                 f"I  0 0 0 0 1 {good}\nE 10\n",
                 "E 10\n"):
        with pytest.raises(sm.CaseError):
            sm.parse_stim(text)
    assert len(sm.parse_stim(f"# note\nI 0 0 0 0 1 {good}\nE 10\n").instructions) == 1


def test_expected_parser_rejects_bad_totals():
    with pytest.raises(sm.CaseError):
        sm.parse_exp("A 0 0 0\nN 1 1\n")
    with pytest.raises(sm.CaseError):
        sm.parse_exp("A 0 0 0\n")


def test_identical_instructions_rejected():
    case = sm.Case(end=20)
    for _ in range(2):
        case.instructions.append(sm.StimInstr(0, False, 0, 0, 1, sm.encode(INT)))
    with pytest.raises(sm.CaseError):
        sm.run_case(case)


def test_generator_rejects_case_that_cannot_finish():
    builder = gen_cases.Builder("stuck", 1)
    for number in range(9):
        builder.add(FMA, 1, dst=number, warp=number, creditdelay=395)
    with pytest.raises(AssertionError):
        builder.finish()


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name):
    stim_text = (CASES / f"{name}.stim").read_text()
    exp_text = (CASES / f"{name}.exp").read_text()
    assert stim_text.splitlines()[0] == sm.HEADER
    assert exp_text.splitlines()[0] == sm.HEADER
    case = sm.parse_stim(stim_text)
    assert case.end < 400
    result = sm.run_case(case)
    assert [sm.HEADER] + result.exp_lines() == exp_text.splitlines()
    assert len(result.accepts) == len(result.issues) == len(case.instructions)


def test_generator_is_deterministic(tmp_path):
    first, second = tmp_path / "first", tmp_path / "second"
    assert gen_cases.main(["--out", str(first)]) == 0
    assert gen_cases.main(["--out", str(second)]) == 0
    names = sorted(path.name for path in first.iterdir())
    assert names == sorted(path.name for path in second.iterdir())
    assert names == sorted(f"{name}.{kind}" for name in CASE_NAMES for kind in ("stim", "exp"))
    for name in names:
        text = (first / name).read_bytes()
        assert text == (second / name).read_bytes()
        assert text == (CASES / name).read_bytes()


# DIRECTED CASES, CYCLES CHECKED BY HAND
def test_case_latency():
    _, accepts, issues = load_case("latency")
    # gap 3 after a transfer at 0 is offered in the cycle after edge 3, taken at 4
    assert accepts[1] == (4, 0) and accepts[2] == (11, 0)
    for index, (cycle, _) in accepts.items():
        assert issues[index][0] == cycle + 5


def test_case_chain1():
    _, accepts, issues = load_case("chain1")
    for index in range(32):
        assert accepts[index] == (index // 2, index % 2)
        assert issues[index][:2] == (5 + index, 0)


def test_case_latency_l():
    _, _, issues = load_case("latencyL")
    for pair, latency in enumerate((2, 3, 4, 5, 6, 7, 1)):
        producer, consumer = 2 * pair, 2 * pair + 1
        assert issues[consumer][0] == issues[producer][0] + latency
    assert issues[15][0] == 81  # taken at 76, producer cleared long before
    assert issues[17][0] == issues[16][0] + 6  # store after a latency-6 store


def test_case_pairs():
    _, _, issues = load_case("pairs")
    for index in range(48):
        assert issues[index][:2] == (5 + index // 2, index % 2)
    for index in range(48, 58):
        assert issues[index][:2] == (35 + index - 48, 0)
    # producer taken at 45 clears at 48, the four behind it are ready together
    assert issues[58][0] == 50
    assert issues[59][:2] == (52, 0) and issues[61][:2] == (52, 1)
    assert issues[60][:2] == (53, 0) and issues[62][:2] == (53, 1)


def test_case_banks():
    _, _, issues = load_case("banks")
    assert issues[0][:2] == (5, 0) and issues[1][:2] == (6, 0)
    # producer granted at 9 with latency 3 clears at 11, all three ready in cycle 11
    assert issues[3][:2] == (15, 0) and issues[5][:2] == (15, 1) and issues[4][:2] == (16, 0)
    assert issues[7][0] == issues[6][0] + 1
    assert issues[8][:2] == (31, 0) and issues[9][:2] == (31, 1)
    assert issues[10][:2] == (38, 0)


def test_case_stores():
    _, accepts, issues = load_case("stores")
    # latency-4 store granted at 2 clears at 5, its source writers are granted at 6
    assert issues[0][0] == 5 and issues[1][:2] == (9, 0) and issues[2][:2] == (9, 1)
    # first loop iteration: store taken at 10 granted at 12, writer at 13, next store at 14
    assert [issues[index][0] for index in (3, 4, 5, 6, 7)] == [15, 16, 17, 19, 20]
    # Iteration k is taken as a pair at 10 + k. Its writer is granted at 13, 16, 20 plus
    # 9 for every three iterations, and its store clears one edge earlier. In the cycle
    # ending at 43, 33 pairs are in and ten iterations have left, so one odd entry is
    # free: dec1_ready falls and the store of iteration 34 goes in alone at 44.
    for iteration in range(34):
        assert accepts[3 + 2 * iteration] == (10 + iteration, 0)
        assert accepts[4 + 2 * iteration] == (10 + iteration, 1)
    assert accepts[71] == (44, 0) and accepts[72][0] > 44
    # the loop then fills the window, so every entry is used
    assert len(issues) == 3 + 2 * 60
    assert {tag for _, _, tag in issues.values()} == set(range(DEPTH))


def test_case_memorder():
    _, _, issues = load_case("memorder")
    # FMA granted at 2 clears at 5, store granted at 6 clears at 7, load granted at 8
    assert [issues[index][0] for index in (0, 1, 2)] == [5, 9, 11]
    assert issues[3][0] == 6
    assert issues[4][0] == 19 and issues[5][0] == 20
    # first load's tag sampled at 39 clears at 40, its consumer is granted at 41
    assert issues[6][0] == 44 and issues[7][0] == 27
    # tag sampled at 25 + 9 = 34, store granted at 36
    assert issues[9][0] == 39


def test_case_tags():
    stim, _, issues = load_case("tags")
    assert issues[0][:2] == (5, 0) and issues[1][:2] == (5, 1)
    # both tags sampled at 11 clear at 12, both consumers granted at 13
    assert issues[2][0] == 16 and issues[3][0] == 16
    assert issues[5][0] == 17
    # first long load granted at 12, the second beside the quick load's consumer at 14,
    # then one a cycle, on entries 6, 8, 10, 0, 2, 4 and upwards from 12
    long_loads = range(6, 26, 2)
    assert issues[6][0] == 15
    assert [issues[index][0] for index in long_loads[1:]] == list(range(17, 26))
    assert [issues[index][2] for index in long_loads] == [6, 8, 10, 0, 2, 4, 12, 14, 16, 18]
    # above the window: the first tag past it, the last load's entry plus 32, and 63
    assert {(26, "mem", 50), (27, "mem", 63), (28, "mem", 48)} <= set(stim.tags)
    assert (29, "mem", DEPTH - 1) in stim.tags
    # The held load is granted at 57 beside the first consumer. Its tag is due at 63,
    # where the loads issued at 23 to 25 hold the port, so it comes at 66 and the
    # consumer is granted at 68. The early tag at 56 is ignored.
    assert (56, "mem", issues[26][2]) in stim.tags
    assert issues[26][:2] == (60, 1) and issues[7][:2] == (60, 0)
    assert issues[27][0] == 71
    assert issues[28][0] == 26 and issues[29][0] == 26 + 30 + 5
    assert sm.run_case(stim).counters["IGNORED_TAGS"] == len(stim.tags) == 9


def test_case_credits():
    stim, _, issues = load_case("credits")
    assert [issues[index][0] for index in range(8)] == list(range(5, 13))
    # first return sampled at 35 adds at 36, ninth FMA granted at 37
    assert issues[8][0] == 40
    assert [issues[index][0] for index in range(12, 20)] == list(range(91, 99))
    assert issues[20][0] == 91 + 40 + 5
    # the integer return and grant at 153 leave the count at 8, so eight integers issue
    assert (152, INT) in stim.returns and issues[22][0] == 156
    assert [issues[index][0] for index in range(23, 31)] == list(range(159, 167))
    assert issues[31][0] == 159 + 40 + 5


def test_case_parity():
    _, accepts, issues = load_case("parity")
    for index in range(DEPTH):
        assert accepts[index] == (index // 2, index % 2)
    assert [issues[index][2] for index in range(0, DEPTH, 2)] == list(range(0, DEPTH, 2))
    # every even entry holds a load from edge 23, one transfer a cycle follows
    for index in range(48, 84):
        assert accepts[index] == (index - 24, 0)
    # Load tags sampled from 54 free entries 0, 2, 4 at 55 to 57, each taken by a lone
    # integer at the next edge. Those integers clear at their grants, so two even entries
    # are free in the cycle ending at 59 and pairs go in from 60.
    for index in range(84, 96, 2):
        assert accepts[index] == (60 + (index - 84) // 2, 0)
        assert accepts[index + 1] == (60 + (index - 84) // 2, 1)
    assert issues[24][:2] == (59, 0)  # thirteenth load, after the first tag at 54


def test_case_pending():
    _, _, issues = load_case("pending")
    assert [issues[2 * number][0] for number in range(12)] == list(range(5, 17))
    # tag sampled at 35, pending falls at 36, thirteenth load granted at 37
    assert issues[24][0] == 40 and issues[26][0] == 41
    assert issues[28][0] == 42 and issues[29][0] == 22
    assert issues[46][0] == 53 + 25 + 5


def test_case_warfaw():
    _, _, issues = load_case("warfaw")
    # reader of r3 granted at 2 with latency 5 clears at 6, writer granted at 7
    assert issues[1][0] == 10
    assert issues[3][0] == issues[2][0] + 6
    assert issues[5][0] == issues[4][0] + 3
    assert issues[7][0] == issues[6][0] + 4
    assert issues[8][:2] == (43, 0) and issues[9][:2] == (43, 1)
    assert issues[11][0] == issues[10][0] + 4 and issues[12][0] == issues[11][0] + 2
