from __future__ import annotations

import dataclasses
import re
from dataclasses import dataclass, field

# CLASSES AND FIELDS
FMA, INT, SFU, MEM = 0, 1, 2, 3
CLASS_NAMES = ("FMA", "INT", "SFU", "MEM")
PORT_CLASS = {"mem": MEM, "sfu": SFU}
CLASS_PORT = {MEM: "mem", SFU: "sfu"}

INSTR_BITS = 138
INSTR_DIGITS = 35
OPAQUE_LSB = 41
OPAQUE_BITS = INSTR_BITS - OPAQUE_LSB
BANKS = 4

COUNTER_NAMES = (
    "ISSUE_FMA",
    "ISSUE_INT",
    "ISSUE_SFU",
    "ISSUE_MEM",
    "DUAL_CYCLES",
    "IDLE_CYCLES",
    "IGNORED_TAGS",
    "CREDIT_OVERFLOW",
)


@dataclass(frozen=True)
class Params:
    window_depth: int = 48
    class_credits: int = 8
    pending_mem: int = 12
    pending_sfu: int = 8

    def pending_limit(self, cls: int) -> int | None:
        if cls == MEM:
            return self.pending_mem
        if cls == SFU:
            return self.pending_sfu
        return None


# DECODED INSTRUCTION
@dataclass(frozen=True)
class Decoded:
    cls: int
    latency: int
    dst_valid: bool
    dst: int
    sources: tuple  # (valid, register) three times

    @property
    def tag_waiter(self) -> bool:
        return self.cls in (MEM, SFU) and self.dst_valid

    @property
    def clear_latency(self) -> int:
        return max(1, self.latency)

    def read_registers(self) -> list[int]:
        return [register for valid, register in self.sources if valid]

    def bank_reads(self) -> list[int]:
        reads = [0] * BANKS
        for register in self.read_registers():
            reads[register % BANKS] += 1
        return reads


def decode(instr: int) -> Decoded:
    sources = tuple(
        (bool((instr >> (14 + 9 * k)) & 1), (instr >> (15 + 9 * k)) & 0xFF)
        for k in range(3)
    )
    return Decoded(
        cls=instr & 0x3,
        latency=(instr >> 2) & 0x7,
        dst_valid=bool((instr >> 5) & 1),
        dst=(instr >> 6) & 0xFF,
        sources=sources,
    )


def encode(cls: int, latency: int = 1, dst: int | None = None,
           sources: tuple | list = (), opaque: int = 0) -> int:
    if not 0 <= cls <= 3 or not 0 <= latency <= 7 or len(sources) > 3:
        raise ValueError("bad instruction fields")
    if opaque >> OPAQUE_BITS:
        raise ValueError("opaque field wider than 97 bits")
    word = cls | latency << 2
    if dst is not None:
        word |= 1 << 5 | (dst & 0xFF) << 6
    for k, register in enumerate(sources):
        word |= 1 << (14 + 9 * k) | (register & 0xFF) << (15 + 9 * k)
    return word | opaque << OPAQUE_LSB


def depends(younger: Decoded, older: Decoded) -> bool:
    """Producer bit rule for two instructions of one warp."""
    if older.dst_valid and older.dst in younger.read_registers():
        return True
    if younger.dst_valid and younger.dst in older.read_registers():
        return True
    if older.dst_valid and younger.dst_valid and older.dst == younger.dst:
        return True
    if older.cls == MEM and younger.cls == MEM:
        return not (older.dst_valid and younger.dst_valid)
    return False


# PORTS
@dataclass
class Inputs:
    dec0_valid: bool = False
    dec0_instr: int = 0
    dec0_warp: int = 0
    dec1_valid: bool = False
    dec1_instr: int = 0
    dec1_warp: int = 0
    wb_mem_valid: bool = False
    wb_mem_tag: int = 0
    wb_sfu_valid: bool = False
    wb_sfu_tag: int = 0
    cr_return: int = 0
    class_en: int = 0xF


@dataclass
class IssueLane:
    valid: bool = False
    instr: int | None = None  # undefined until the first issue
    warp: int | None = None
    tag: int | None = None


@dataclass
class Outputs:
    dec0_ready: bool = False
    dec1_ready: bool = False
    issue: list = field(default_factory=lambda: [IssueLane(), IssueLane()])


# WINDOW ENTRY
@dataclass
class Entry:
    taken: bool = False
    written: bool = False  # entry fields and rows written
    picked: bool = False
    waiting: bool = False
    clear_edge: int | None = None
    age: int = 0
    warp: int = 0
    instr: int = 0
    fields: Decoded | None = None
    row: set = field(default_factory=set)


@dataclass
class Insert:
    entry: int
    warp: int
    instr: int


@dataclass
class Grant:
    entry: int
    warp: int
    instr: int


class Scheduler:
    def __init__(self, params: Params = Params()):
        if params.window_depth % 2 or not 2 <= params.window_depth <= 64:
            raise ValueError("window depth must be even and fit a 6-bit tag")
        self.params = params
        self.outputs = Outputs()
        self.reset()

    def reset(self) -> None:
        depth = self.params.window_depth
        self.edge = 0
        self.entries = [Entry() for _ in range(depth)]
        self.inserts: list[Insert] = []
        self.tag_clears: set[int] = set()
        self.credit_returns = 0
        self.credits = [self.params.class_credits] * 4
        self.pending = {MEM: 0, SFU: 0}
        self.grants: dict[int, list[Grant]] = {}
        self.next_age = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.last_transfer: list[tuple[int, int]] = []  # (lane, entry)
        self.last_picks: list[int] = []
        self.last_clears: set[int] = set()

        # the state seen once reset has been released, and the issue payload kept
        issue = [dataclasses.replace(lane, valid=False) for lane in self.outputs.issue]
        self.outputs = Outputs(dec0_ready=True, dec1_ready=True, issue=issue)

    # QUERIES
    def free_entries(self) -> list[int]:
        return [index for index, entry in enumerate(self.entries) if not entry.taken]

    def occupancy(self) -> int:
        return sum(entry.taken for entry in self.entries)

    def ready_entries(self) -> list[int]:
        return [
            index
            for index, entry in enumerate(self.entries)
            if entry.taken and entry.written and not entry.picked and not entry.row
        ]

    def eligible_entries(self, class_en: int) -> list[int]:
        eligible = []
        for index in self.ready_entries():
            cls = self.entries[index].fields.cls
            limit = self.params.pending_limit(cls)
            if not (class_en >> cls) & 1:
                continue
            if self.credits[cls] <= 0:
                continue
            if limit is not None and self.pending[cls] >= limit:
                continue
            eligible.append(index)
        return sorted(eligible, key=lambda index: self.entries[index].age)

    def select(self, class_en: int) -> list[int]:
        eligible = self.eligible_entries(class_en)
        if not eligible:
            return []
        first = eligible[0]
        first_fields = self.entries[first].fields
        first_reads = first_fields.bank_reads()
        for index in eligible[1:]:
            fields = self.entries[index].fields
            if fields.cls == first_fields.cls:
                continue
            reads = fields.bank_reads()
            if all(first_reads[bank] + reads[bank] <= 2 for bank in range(BANKS)):
                return [first, index]
        return [first]

    @staticmethod
    def lowest(free: list[int], parity: int) -> int | None:
        return next((index for index in free if index % 2 == parity), None)

    # ONE RISING EDGE
    def step(self, inputs: Inputs) -> Outputs:
        """Advance one clk edge with the inputs sampled there; return the next cycle's outputs."""
        edge = self.edge
        depth = self.params.window_depth
        free_before = self.free_entries()

        # picks of the cycle ending at this edge
        picks = self.select(inputs.class_en)
        waiting_to_pick = any(
            entry.taken and entry.written and not entry.picked for entry in self.entries
        )

        # columns clearing at this edge
        clears = {index for index, entry in enumerate(self.entries)
                  if entry.clear_edge == edge}
        tag_clears = self.tag_clears
        clears |= tag_clears
        for index in picks:
            fields = self.entries[index].fields
            if not fields.tag_waiter and fields.clear_latency == 1:
                clears.add(index)

        # rows of last edge's transfers
        rows = []
        for position, insert in enumerate(self.inserts):
            new_fields = decode(insert.instr)
            row = set()
            for index, entry in enumerate(self.entries):
                if entry.written and entry.warp == insert.warp and depends(new_fields, entry.fields):
                    row.add(index)
            for older in self.inserts[:position]:
                if older.warp == insert.warp and depends(new_fields, decode(older.instr)):
                    row.add(older.entry)
            rows.append(row)

        # grants
        grant_classes = []
        for index in picks:
            entry = self.entries[index]
            fields = entry.fields
            entry.picked = True
            grant_classes.append(fields.cls)
            self.counters["ISSUE_" + CLASS_NAMES[fields.cls]] += 1
            if fields.tag_waiter:
                entry.waiting = True
                self.pending[fields.cls] += 1
            else:
                entry.clear_edge = edge + fields.clear_latency - 1
        self.grants[edge] = [
            Grant(index, self.entries[index].warp, self.entries[index].instr)
            for index in picks
        ]
        if len(picks) == 2:
            self.counters["DUAL_CYCLES"] += 1
        if not picks and waiting_to_pick:
            self.counters["IDLE_CYCLES"] += 1

        # credits, a return and a grant at one edge cancel
        for cls in range(4):
            returned = bool((self.credit_returns >> cls) & 1)
            granted = cls in grant_classes
            if returned and granted:
                continue
            if granted:
                self.credits[cls] -= 1
            elif returned:
                if self.credits[cls] >= self.params.class_credits:
                    self.counters["CREDIT_OVERFLOW"] += 1
                else:
                    self.credits[cls] += 1
        self.credit_returns = inputs.cr_return & 0xF

        # tags sampled here, matched against entries waiting after this edge
        for index in tag_clears:
            self.pending[self.entries[index].fields.cls] -= 1
        next_tag_clears = set()
        for port, valid, tag in (("mem", inputs.wb_mem_valid, inputs.wb_mem_tag),
                                 ("sfu", inputs.wb_sfu_valid, inputs.wb_sfu_tag)):
            if not valid:
                continue
            matched = (
                tag < depth
                and tag not in clears
                and tag not in next_tag_clears
                and self.entries[tag].waiting
                and self.entries[tag].fields.cls == PORT_CLASS[port]
            )
            if matched:
                next_tag_clears.add(tag)
            else:
                self.counters["IGNORED_TAGS"] += 1
        self.tag_clears = next_tag_clears

        # write rows of last edge's transfers
        for insert, row in zip(self.inserts, rows):
            entry = self.entries[insert.entry]
            entry.written = True
            entry.row = row
            entry.fields = decode(insert.instr)

        # free cleared entries, their columns cleared in the new rows as well
        for index in clears:
            self.entries[index] = Entry()
            for entry in self.entries:
                entry.row.discard(index)

        # transfers at this edge take the lowest free entries of the cycle before
        lane_valid = (inputs.dec0_valid and self.outputs.dec0_ready,
                      inputs.dec1_valid and self.outputs.dec1_ready)
        lanes = [lane for lane in (0, 1) if lane_valid[lane]]
        even = self.lowest(free_before, 0)
        odd = self.lowest(free_before, 1)
        if len(lanes) == 2:
            targets = [even, odd]
        elif lanes:
            targets = [even if even is not None else odd]
        else:
            targets = []
        if None in targets:
            raise AssertionError(f"edge {edge}: transfer without a free entry")
        self.inserts = []
        self.last_transfer = []
        for lane, index in zip(lanes, targets):
            instr = inputs.dec0_instr if lane == 0 else inputs.dec1_instr
            warp = inputs.dec0_warp if lane == 0 else inputs.dec1_warp
            self.entries[index] = Entry(taken=True, age=self.next_age, warp=warp & 0xF,
                                        instr=instr)
            self.inserts.append(Insert(index, warp & 0xF, instr))
            self.last_transfer.append((lane, index))
            self.next_age += 1

        # registered ready from the free entries of the cycle before this edge
        offered = set()
        if self.outputs.dec1_ready:
            offered = {index for index in (even, odd) if index is not None}
        elif self.outputs.dec0_ready:
            offered = {even if even is not None else odd} - {None}
        spare = [index for index in free_before if index not in offered]
        ready0 = bool(spare)
        ready1 = any(index % 2 == 0 for index in spare) and any(index % 2 for index in spare)

        # issue registers, loaded two edges after the grant
        issue = [dataclasses.replace(lane, valid=False) for lane in self.outputs.issue]
        for lane, grant in enumerate(self.grants.pop(edge - 2, [])):
            issue[lane] = IssueLane(True, grant.instr, grant.warp, grant.entry)
        self.outputs = Outputs(dec0_ready=ready0, dec1_ready=ready1, issue=issue)

        self.last_picks = picks
        self.last_clears = clears
        self.edge += 1
        return self.outputs


# CASE FILES
HEADER = "# generated by model/gen_cases.py from model/sphene_model.py; do not edit"


@dataclass
class StimInstr:
    gap: int
    lone: bool
    warp: int
    tagdelay: int
    creditdelay: int
    instr: int


@dataclass
class Case:
    instructions: list = field(default_factory=list)
    tags: list = field(default_factory=list)  # (cycle, port, tag)
    returns: list = field(default_factory=list)  # (cycle, class)
    end: int = 0


class CaseError(ValueError):
    pass


def format_instr(instr: int) -> str:
    return f"{instr:0{INSTR_DIGITS}x}"


def parse_instr(text: str, line_number: int) -> int:
    if not re.fullmatch(r"[0-9a-fA-F]{35}", text):
        raise CaseError(f"line {line_number}: instruction is not 35 hex digits")
    value = int(text, 16)
    if value >> INSTR_BITS:
        raise CaseError(f"line {line_number}: instruction wider than 138 bits")
    return value


def parse_stim(text: str) -> Case:
    case = Case()
    ended = False
    for line_number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(" ")
        kind = words[0]
        if ended:
            raise CaseError(f"line {line_number}: record after E")
        shapes = {"I": "nnnnnh", "T": "npn", "R": "nn", "E": "n"}
        shape = shapes.get(kind)
        if shape is None or len(words) != len(shape) + 1:
            raise CaseError(f"line {line_number}: cannot parse {line!r}")
        values = []
        for word, sort in zip(words[1:], shape):
            if sort == "n":
                if not re.fullmatch(r"[0-9]+", word):
                    raise CaseError(f"line {line_number}: bad number {word!r}")
                values.append(int(word))
            elif sort == "p":
                if word not in PORT_CLASS:
                    raise CaseError(f"line {line_number}: bad port {word!r}")
                values.append(word)
            else:
                values.append(parse_instr(word, line_number))
        if kind == "I":
            gap, lone, warp, tagdelay, creditdelay, instr = values
            if lone > 1 or warp > 15 or creditdelay < 1:
                raise CaseError(f"line {line_number}: field out of range")
            if (tagdelay >= 1) != decode(instr).tag_waiter:
                raise CaseError(f"line {line_number}: tagdelay must be >= 1 exactly for a tag waiter")
            case.instructions.append(StimInstr(gap, bool(lone), warp, tagdelay, creditdelay, instr))
        elif kind == "T":
            cycle, port, tag = values
            if tag > 63:
                raise CaseError(f"line {line_number}: tag wider than 6 bits")
            case.tags.append((cycle, port, tag))
        elif kind == "R":
            cycle, cls = values
            if cls > 3:
                raise CaseError(f"line {line_number}: class out of range")
            case.returns.append((cycle, cls))
        else:
            case.end = values[0]
            ended = True
    if not ended:
        raise CaseError("no E record")
    if not case.instructions:
        raise CaseError("no instructions")
    return case


def format_stim(case: Case) -> list[str]:
    lines = []
    for item in case.instructions:
        lines.append(f"I {item.gap} {int(item.lone)} {item.warp} {item.tagdelay} "
                     f"{item.creditdelay} {format_instr(item.instr)}")
    for cycle, port, tag in sorted(case.tags):
        lines.append(f"T {cycle} {port} {tag}")
    for cycle, cls in sorted(case.returns):
        lines.append(f"R {cycle} {cls}")
    lines.append(f"E {case.end}")
    return lines


@dataclass
class CaseResult:
    accepts: list = field(default_factory=list)  # (cycle, lane, index)
    issues: list = field(default_factory=list)  # (cycle, lane, tag, warp, instr, index)
    tag_events: dict = field(default_factory=dict)  # (edge, port) -> tag
    credit_events: set = field(default_factory=set)  # (edge, class)
    counters: dict = field(default_factory=dict)
    peak_occupancy: int = 0
    scheduler: Scheduler | None = None

    def accept_cycle(self, index: int) -> int:
        return next(cycle for cycle, _, number in self.accepts if number == index)

    def issue_cycle(self, index: int) -> int:
        return next(record[0] for record in self.issues if record[5] == index)

    def exp_lines(self) -> list[str]:
        lines = [f"A {cycle} {lane} {index}" for cycle, lane, index in self.accepts]
        lines += [f"S {cycle} {lane} {tag} {warp} {format_instr(instr)}"
                  for cycle, lane, tag, warp, instr, _ in self.issues]
        lines.append(f"N {len(self.accepts)} {len(self.issues)}")
        return lines


def parse_exp(text: str) -> CaseResult:
    """Read an expected file back; issue records carry no instruction number (None)."""
    result = CaseResult()
    totals = None
    for line_number, line in enumerate(text.splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(" ")
        if totals is not None:
            raise CaseError(f"line {line_number}: record after N")
        try:
            if words[0] == "A" and len(words) == 4:
                cycle, lane, index = (int(word) for word in words[1:])
                result.accepts.append((cycle, lane, index))
            elif words[0] == "S" and len(words) == 6:
                cycle, lane, tag, warp = (int(word) for word in words[1:5])
                instr = parse_instr(words[5], line_number)
                result.issues.append((cycle, lane, tag, warp, instr, None))
            elif words[0] == "N" and len(words) == 3:
                totals = (int(words[1]), int(words[2]))
            else:
                raise CaseError(f"line {line_number}: cannot parse {line!r}")
        except ValueError:
            raise CaseError(f"line {line_number}: bad number in {line!r}") from None
    if totals != (len(result.accepts), len(result.issues)):
        raise CaseError("N record missing or not equal to the record counts")
    return result


def _claim(slots, edge: int, key) -> int:
    while (edge, key) in slots:
        edge += 1
    return edge


def run_case(case: Case, params: Params = Params()) -> CaseResult:
    """Drive a case through the model with the decode column and collector of the case format."""
    instructions = case.instructions
    by_instr = {}
    for index, item in enumerate(instructions):
        if item.instr in by_instr:
            raise CaseError(f"instructions {by_instr[item.instr]} and {index} are identical")
        by_instr[item.instr] = index

    result = CaseResult()
    for cycle, port, tag in case.tags:
        if (cycle, port) in result.tag_events:
            raise CaseError(f"two injected tags at edge {cycle} on port {port}")
        result.tag_events[(cycle, port)] = tag
    for cycle, cls in case.returns:
        if (cycle, cls) in result.credit_events:
            raise CaseError(f"two injected returns at edge {cycle} for class {cls}")
        result.credit_events.add((cycle, cls))

    scheduler = Scheduler(params)
    result.scheduler = scheduler
    next_index = 0
    last_transfer = 0

    for edge in range(case.end + 1):
        outputs = scheduler.outputs

        # collector
        for lane in (0, 1):
            issue = outputs.issue[lane]
            if not issue.valid:
                continue
            index = by_instr.get(issue.instr)
            if index is None:
                raise AssertionError(f"edge {edge}: unknown instruction issued")
            item = instructions[index]
            fields = decode(item.instr)
            result.issues.append((edge, lane, issue.tag, issue.warp, issue.instr, index))
            credit_edge = _claim(result.credit_events, edge + item.creditdelay, fields.cls)
            result.credit_events.add((credit_edge, fields.cls))
            if fields.tag_waiter:
                port = CLASS_PORT[fields.cls]
                tag_edge = _claim(result.tag_events, edge + item.tagdelay, port)
                result.tag_events[(tag_edge, port)] = issue.tag

        # decode column
        lane0 = lane1 = None
        if next_index < len(instructions):
            if next_index == 0 or edge >= last_transfer + instructions[next_index].gap + 1:
                lane0 = next_index
                following = next_index + 1
                if (not instructions[next_index].lone and following < len(instructions)
                        and instructions[following].gap == 0):
                    lane1 = following
        inputs = Inputs()
        if lane0 is not None:
            inputs.dec0_valid = True
            inputs.dec0_instr = instructions[lane0].instr
            inputs.dec0_warp = instructions[lane0].warp
        if lane1 is not None:
            inputs.dec1_valid = True
            inputs.dec1_instr = instructions[lane1].instr
            inputs.dec1_warp = instructions[lane1].warp
        if (edge, "mem") in result.tag_events:
            inputs.wb_mem_valid = True
            inputs.wb_mem_tag = result.tag_events[(edge, "mem")]
        if (edge, "sfu") in result.tag_events:
            inputs.wb_sfu_valid = True
            inputs.wb_sfu_tag = result.tag_events[(edge, "sfu")]
        inputs.cr_return = sum(1 << cls for cls in range(4) if (edge, cls) in result.credit_events)

        transfers = []
        if lane0 is not None and outputs.dec0_ready:
            transfers.append((0, lane0))
        if lane1 is not None and outputs.dec1_ready:
            transfers.append((1, lane1))
        if edge == 0 and not transfers:
            raise AssertionError("first instruction not taken at cycle 0")

        scheduler.step(inputs)
        result.peak_occupancy = max(result.peak_occupancy, scheduler.occupancy())

        for lane, index in transfers:
            result.accepts.append((edge, lane, index))
            next_index = index + 1
            last_transfer = edge

    result.counters = dict(scheduler.counters)
    return result


def run_stim_file(path) -> CaseResult:
    with open(path, encoding="ascii") as handle:
        return run_case(parse_stim(handle.read()))
