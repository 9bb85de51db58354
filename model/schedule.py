#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
import kernel  # noqa: E402

FRAME = 32
REGS = 32
FLAGS = 4
MAX_LANES = 3
LANE_OFFSET = (0, 16)
RF_TURNAROUND = 2         # result cycle to first register-file operand, counted at the operand select
READ_TO_USE = 3           # slot cycle to first cycle the captured word stands
FETCH_AHEAD = 3           # ROM fetch to operand select
SELECT_AHEAD = {"fma": 1, "add": 1, "shared": 0}   # operand select to the cycle the unit takes its operands
FMA_RULE = 7
SHARED_LIMIT = 10
SHARED_EXTRA = 1          # issue register at the tile; the return buffer passes an arriving result through
SLOPE_ADDS = (5, 6, 7, 8, 9, 10, 12, 13, 14)   # slope unit steps at which its adder takes operands
SLOPE_DONE = 18           # first step at which the slope unit's row is complete
# The slope unit keeps one set of registers for all lanes. Each is written at the end of one template step and read
# until a later one (the area word and the half-slopes at the row write); another lane, whose steps lag by its offset
# distance, must not write it in between. Names and steps as in the slope unit's RTL: (written, last read).
SLOPE_REGISTERS = {"below": (2, 6), "centre": (3, 9), "above": (4, 9), "difference": (8, 13),
                   "half_slope": (15, None), "area": (None, None)}
SOFT_TILE = False         # searching: a shared-unit slot conflict costs instead of failing
SOFT_SLOPE = False        # searching for another lane count: missing slope-unit and lambda slots cost too

# SRAM-resident inputs: name -> (memory, side, word)
SRAM_INPUTS = {
    "L_rho": ("prim", "L", 0), "L_u": ("prim", "L", 1), "L_p": ("prim", "L", 2),
    "L_hrho": ("slope", "L", 0), "L_hu": ("slope", "L", 1), "L_hp": ("slope", "L", 2),
    "R_rho": ("prim", "R", 0), "R_u": ("prim", "R", 1), "R_p": ("prim", "R", 2),
    "R_hrho": ("slope", "R", 0), "R_hu": ("slope", "R", 1), "R_hp": ("slope", "R", 2),
    "face_area": ("slope", "L", 3),
    "own_p": ("prim", "O", 2), "own_darea": ("prim", "O", 3),
    "cons_0": ("cons", "O", 0), "cons_1": ("cons", "O", 1), "cons_2": ("cons", "O", 2),
    "cons_area": ("cons", "O", 3),
}
CONSTANTS = ("zero", "negzero", "one", "half", "gm1", "igm1", "lam")
CARRIES = ("carry_0", "carry_1", "carry_2")
MEMORIES = ("prim", "slope", "cons")
SIDES = ("L", "R", "O")

# operand source codes shared with the lane RTL
SOURCES = (
    ["RF", "FMA0", "FMA1", "ADD0", "ADD1", "SHR0", "SHR1"]
    + ["P%d" % w for w in range(4)] + ["S%d" % w for w in range(4)] + ["C%d" % w for w in range(4)]
    + ["K_" + c.upper() for c in CONSTANTS]
    + ["CARRY%d" % k for k in range(3)]
)
SELECT_SOURCES = ["FLAG", "FMA0", "FMA1", "ADD0", "ADD1", "SHR0", "SHR1"]
LATE_SOURCES = ["NONE", "FMA", "ADD"]   # a result taken at the unit in the cycle it appears
ADD_OPS = {"sum": 0, "half": 1, "min": 2, "max": 3, "sel": 4}
UNIT_BYPASS = {"fma": "FMA", "add": "ADD", "shared": "SHR"}


class ScheduleError(Exception):
    pass


def default_offsets(lanes):
    """Lane offsets spread evenly over the frame."""
    return tuple((FRAME * lane + lanes // 2) // lanes for lane in range(lanes))


def set_lanes(lanes, offsets=None):
    global MAX_LANES, LANE_OFFSET
    MAX_LANES = lanes
    LANE_OFFSET = tuple(offsets) if offsets else default_offsets(lanes)
    if len(LANE_OFFSET) != lanes or LANE_OFFSET[0] != 0 or sorted(set(LANE_OFFSET)) != list(LANE_OFFSET) \
            or LANE_OFFSET[-1] >= FRAME:
        raise ScheduleError("lane offsets %s: %d rising offsets from 0 within the frame" % (LANE_OFFSET, lanes))


def package_constants(path):
    text = path.read_text()
    values = {}
    for name in ("LAT_FMA", "LAT_ADD", "LAT_SHARED", "FRAME", "REGS", "LANES"):
        match = re.search(r"parameter\s+int\s+%s\s*=\s*(\d+)" % name, text)
        if not match:
            raise ScheduleError("%s not found in %s" % (name, path))
        values[name] = int(match.group(1))
    return values


# OPERATION GRAPH

class Op:
    def __init__(self, name, kind, args):
        self.name = name
        self.kind = kind
        self.args = []
        for arg in args:
            negate = arg.startswith("-")
            self.args.append((arg.lstrip("-|"), negate))
        self.unit = None
        self.time = None
        self.ports = {}

    def units(self):
        if self.kind in ("fma", "mul"):
            return ("fma",)
        if self.kind in ("div", "sqrtg"):
            return ("shared",)
        if self.kind == "sum":
            return ("add", "fma")
        if self.kind == "half":
            if self.args[1][0] == "negzero":
                return ("add", "fma")
            return ("add",)
        return ("add",)


def build_graph(direction):
    ops = [Op(*entry) for entry in kernel.operations(direction)]
    by_name = {op.name: op for op in ops}
    if len(by_name) != len(ops):
        raise ScheduleError("duplicate result names in the kernel")
    for op in ops:
        for arg, _ in op.args:
            if arg in by_name:
                continue
            if arg in SRAM_INPUTS or arg in CONSTANTS or arg in CARRIES:
                continue
            raise ScheduleError("unknown operand %s of %s" % (arg, op.name))
    return ops, by_name


def map_ports(op):
    """Unit ports of an operation: (port -> (operand, negate)), op code fields."""
    a = op.args
    if op.unit == "fma":
        if op.kind == "fma":
            ports = {"a": a[0], "b": a[1], "c": a[2]}
        elif op.kind == "mul":
            ports = {"a": a[0], "b": a[1], "c": ("negzero", False)}
        elif op.kind == "sum":
            ports = {"a": a[0], "b": ("one", False), "c": a[1]}
        elif op.kind == "half":
            ports = {"a": a[0], "b": ("half", False), "c": ("negzero", False)}
        else:
            raise ScheduleError("%s cannot run on the FMA" % op.name)
        return ports
    if op.unit == "add":
        if op.kind == "sel":
            return {"sel": a[0], "a": a[1], "b": a[2]}
        return {"a": a[0], "b": a[1]}
    if op.kind == "div":
        return {"x": a[0], "y": a[1]}
    return {"x": a[0]}


# SCHEDULER

class Tables:
    def __init__(self):
        self.lane = {"fma": [None] * FRAME, "add": [None] * FRAME}
        self.tile = {name: [None] * FRAME for name in ("shared", "wave", "prim", "slope", "cons", "sadd")}

    def lane_free(self, unit, time):
        return self.lane[unit][time % FRAME] is None

    def tile_free(self, table, time, lanes=None):
        lanes = lanes or MAX_LANES
        return all(self.tile[table][(time + LANE_OFFSET[l]) % FRAME] is None for l in range(lanes))

    def take_tile(self, table, time, owner, lanes=None):
        lanes = lanes or MAX_LANES
        for l in range(lanes):
            slot = (time + LANE_OFFSET[l]) % FRAME
            assert self.tile[table][slot] is None
            self.tile[table][slot] = (owner, l)


class Scheduler:
    def __init__(self, lat, slope_base, order_bias=0):
        self.lat = lat
        self.ready = {"fma": lat["LAT_FMA"], "add": lat["LAT_ADD"], "shared": lat["LAT_SHARED"] + SHARED_EXTRA}
        self.tables = Tables()
        self.reads = {m: [] for m in MEMORIES}      # (time, side)
        self.uses = {m: [] for m in MEMORIES}       # (read time, use time)
        self.slope_base = slope_base
        self.order_bias = order_bias
        self.relaxed = False

    # SRAM windows
    def window_end(self, memory, read_time, extra=None):
        """Last cycle the capture of a read at read_time stands."""
        best = None
        residues = [r for r, _ in self.reads[memory]] + ([extra] if extra is not None else [])
        for other in residues:
            if other % FRAME == read_time % FRAME:
                continue
            gap = (other - read_time) % FRAME
            if best is None or gap < best:
                best = gap
        if best is None:
            best = FRAME
        return read_time + best + READ_TO_USE - 1

    def read_for(self, memory, side, use_time, commit):
        # a read serves only its own iteration's uses
        for read_time, read_side in self.reads[memory]:
            if read_side != side:
                continue
            if read_time + READ_TO_USE <= use_time <= self.window_end(memory, read_time):
                if commit:
                    self.uses[memory].append((read_time, use_time))
                return True
        # a new read as late as possible
        for read_time in range(use_time - READ_TO_USE, use_time - READ_TO_USE - FRAME + 4, -1):
            if read_time < 0:
                break
            if any(r % FRAME == read_time % FRAME for r, _ in self.reads[memory]):
                continue
            if not self.tables.tile_free(memory, read_time):
                continue
            if use_time > self.window_end(memory, read_time):
                continue
            cut = False
            for used_read, used_time in self.uses[memory]:
                gap = (read_time - used_read) % FRAME
                if 1 <= gap <= used_time - READ_TO_USE - used_read:
                    cut = True
                    break
            if cut:
                continue
            if commit:
                self.reads[memory].append((read_time, side))
                self.tables.take_tile(memory, read_time, ("lane", side))
                self.uses[memory].append((read_time, use_time))
            return True
        return False

    def sram_ok(self, op, time, commit=False):
        """SRAM words of an operation selected at the given cycle."""
        needed = [SRAM_INPUTS[arg] for arg, _ in op.args if arg in SRAM_INPUTS]
        if not needed:
            return True
        if not commit:
            # trial on a copy so that two inputs of one memory see each other
            saved = ({m: list(v) for m, v in self.reads.items()}, {m: list(v) for m, v in self.uses.items()},
                     {k: list(v) for k, v in self.tables.tile.items()})
            ok = all(self.read_for(m, s, time, True) for m, s, _ in needed)
            self.reads, self.uses = saved[0], saved[1]
            self.tables.tile = saved[2]
            return ok
        return all(self.read_for(m, s, time, True) for m, s, _ in needed)

    def reserve_slope_unit(self):
        base = self.slope_base
        for k in range(3):
            self.tables.take_tile("prim", base + k, ("slope", "row%d" % k))
        for k in SLOPE_ADDS:
            self.tables.take_tile("sadd", base + k, ("slope", "add"))

    def schedule(self, ops, by_name):
        height = {}
        for op in reversed(ops):
            users = [u for u in ops if any(a == op.name for a, _ in u.args)]
            lat = min(self.ready[u] for u in op.units())
            height[op.name] = lat + max([height[u.name] for u in users], default=0)
        self.reserve_slope_unit()
        self.only = {"fma": sum(1 for op in ops if op.units() == ("fma",)),
                     "add": sum(1 for op in ops if op.units() == ("add",))}
        self.used = {"fma": 0, "add": 0, "shared": 0}
        done = set()
        pending = list(ops)
        while pending:
            candidates = []
            for op in pending:
                if all(a not in by_name or a in done for a, _ in op.args):
                    earliest = 0
                    for arg, _ in op.args:
                        if arg in by_name:
                            producer = by_name[arg]
                            earliest = max(earliest, producer.time + self.ready[producer.unit])
                        elif arg in SRAM_INPUTS:
                            earliest = max(earliest, READ_TO_USE)
                    if all(a in SRAM_INPUTS for a, _ in op.args):
                        rank = -1000 + ops.index(op)
                    else:
                        rank = -height[op.name]
                    candidates.append((earliest, rank, op))
            candidates.sort(key=lambda c: (c[0], c[1]))
            earliest, _, op = candidates[0]
            self.place(op, earliest)
            done.add(op.name)
            pending.remove(op)

    def place(self, op, earliest):
        units = op.units()
        if len(units) == 1 and units[0] in self.only:
            self.only[units[0]] -= 1
        for time in range(earliest, earliest + 4 * FRAME):
            for unit in units:
                if len(units) > 1 and self.used[unit] + self.only[unit] >= FRAME:
                    continue
                if unit == "shared":
                    if not self.tables.tile_free("shared", time):
                        continue
                elif not self.tables.lane_free(unit, time):
                    continue
                if op.name in kernel.WAVE:
                    if not self.tables.tile_free("wave", time + self.ready[unit]):
                        continue
                if not self.sram_ok(op, time - SELECT_AHEAD[unit]):
                    continue
                op.unit = unit
                op.time = time
                self.used[unit] += 1
                if unit == "shared":
                    self.tables.take_tile("shared", time, op.name)
                else:
                    self.tables.lane[unit][time % FRAME] = op.name
                if op.name in kernel.WAVE:
                    self.tables.take_tile("wave", time + self.ready[unit], op.name)
                self.sram_ok(op, time - SELECT_AHEAD[unit], commit=True)
                return
        if self.relaxed:
            for time in range(earliest, earliest + FRAME):
                for unit in units:
                    if unit != "shared" and self.tables.lane_free(unit, time):
                        op.unit, op.time = unit, time
                        self.used[unit] += 1
                        self.tables.lane[unit][time % FRAME] = op.name
                        return
        raise ScheduleError("no slot for %s from cycle %d" % (op.name, earliest))


# ALLOCATION

def select_time(op):
    return op.time - SELECT_AHEAD[op.unit]


def choose_sources(ops, by_name, sched):
    """Operand source of every port and the register-file lifetime of every value."""
    ready = sched.ready
    sched.late_forbidden = 0

    # The return buffer's pass-through already stands before the select, so shared results are never late.
    def late_source(op, producer, port):
        if producer.unit == "shared":
            if not SOFT_TILE:
                raise ScheduleError("%s takes %s late at port %s" % (op.name, producer.name, port))
            sched.late_forbidden += 1
    rf_reads = {}
    flag_reads = {}
    for op in ops:
        op.ports = map_ports(op)
        op.sources = {}
        for port, (arg, negate) in op.ports.items():
            # ages count from the operand select; a result of the unit's own cycle is taken late, at the unit
            select = select_time(op)
            if port == "sel":
                producer = by_name[arg]
                result = producer.time + ready[producer.unit]
                age = select - result
                if op.time < result:
                    raise ScheduleError("%s reads the sign of %s early" % (op.name, arg))
                if age < 0:
                    late_source(op, producer, port)
                    op.sources[port] = ("LATE_" + UNIT_BYPASS[producer.unit], None)
                elif age == 0:
                    op.sources[port] = (UNIT_BYPASS[producer.unit] + "0", None)
                else:
                    op.sources[port] = ("FLAG", False)
                    flag_reads.setdefault(arg, []).append(select)
                continue
            if arg in by_name:
                producer = by_name[arg]
                result = producer.time + ready[producer.unit]
                age = select - result
                if op.time < result:
                    raise ScheduleError("%s reads %s before its result" % (op.name, arg))
                if age < 0:
                    late_source(op, producer, port)
                    op.sources[port] = ("LATE_" + UNIT_BYPASS[producer.unit], negate)
                elif age <= 1:
                    op.sources[port] = (UNIT_BYPASS[producer.unit] + str(age), negate)
                elif age >= RF_TURNAROUND:
                    op.sources[port] = ("RF", negate)
                    rf_reads.setdefault(arg, []).append(select)
                continue
            if arg in SRAM_INPUTS:
                memory, _, word = SRAM_INPUTS[arg]
                op.sources[port] = (memory[0].upper() + str(word), negate)
            elif arg in CONSTANTS:
                op.sources[port] = ("K_" + arg.upper(), negate)
            else:
                op.sources[port] = ("CARRY" + arg[-1], negate)
    values = {}
    for name, reads in rf_reads.items():
        producer = by_name[name]
        write = producer.time + ready[producer.unit]
        values[name] = (write + 1, max(reads) - 1)       # occupied cycles, inclusive
    flags = {}
    for name, reads in flag_reads.items():
        producer = by_name[name]
        write = producer.time + ready[producer.unit]
        flags[name] = (write + 1, max(reads))
    return values, flags


def live_profile(intervals):
    live = [0] * FRAME
    for start, end in intervals.values():
        for cycle in range(start, end + 1):
            live[cycle % FRAME] += 1
    return live


def chain(intervals):
    """Order the lifetimes end to start on the spiral; returns positions and total length."""
    remaining = dict(intervals)
    if not remaining:
        return {}, 0
    first = min(remaining, key=lambda n: (remaining[n][0] % FRAME, -(remaining[n][1] - remaining[n][0])))
    origin = remaining[first][0]
    position = origin
    positions = {}
    name = first
    while True:
        start, end = remaining.pop(name)
        positions[name] = position
        position += end - start + 1
        if not remaining:
            break
        name = min(remaining, key=lambda n: ((remaining[n][0] - position) % FRAME,
                                              -(remaining[n][1] - remaining[n][0])))
        position += (remaining[name][0] - position) % FRAME
    # closing gap back to the first lifetime
    position += (origin - position) % FRAME
    return positions, position - origin


def allocate(intervals, size):
    """Rotating allocation: value v of iteration i sits in entry (r_v + i) mod size."""
    positions, length = chain(intervals)
    if length > FRAME * size:
        raise ScheduleError("lifetimes need %d entry-cycles on the spiral, the file has %d" % (length, FRAME * size))
    return {name: ((intervals[name][0] - position) // FRAME) % size for name, position in positions.items()}


# SCHEDULE OF ONE DIRECTION, WITH PROOFS

class Result:
    pass


def replay(lat, slope_base, assign):
    """Rebuild tables, reads and writes for a fixed (unit, cycle) of every operation."""
    ops, by_name = build_graph("up")
    sched = Scheduler(lat, slope_base)
    sched.reserve_slope_unit()
    for op in ops:
        op.unit, op.time = assign[op.name]
        if op.time < 0:
            raise ScheduleError("%s before cycle 0" % op.name)
    uncovered = 0
    for op in sorted(ops, key=lambda o: (o.time, o.name)):
        for arg, _ in op.args:
            if arg in by_name:
                producer = by_name[arg]
                if op.time < producer.time + sched.ready[producer.unit]:
                    raise ScheduleError("%s before %s" % (op.name, arg))
        unit = op.unit
        if unit == "shared":
            if not sched.tables.tile_free("shared", op.time):
                if not SOFT_TILE:
                    raise ScheduleError("shared slot of %s" % op.name)
                uncovered += 1
            else:
                sched.tables.take_tile("shared", op.time, op.name)
        else:
            if not sched.tables.lane_free(unit, op.time):
                raise ScheduleError("%s slot of %s" % (unit, op.name))
            sched.tables.lane[unit][op.time % FRAME] = op.name
        if op.name in kernel.WAVE:
            done = op.time + sched.ready[unit]
            if not sched.tables.tile_free("wave", done):
                raise ScheduleError("wave slot of %s" % op.name)
            sched.tables.take_tile("wave", done, op.name)
        if not sched.sram_ok(op, select_time(op), commit=True):
            uncovered += 1
    # FMA chains limited by an FMA producer stay within the rule
    late = 0
    for op in ops:
        if op.unit != "fma":
            continue
        last = last_arrival(by_name, sched.ready, op)
        if last and by_name[last].unit == "fma" and op.time - by_name[last].time > FMA_RULE:
            late += op.time - by_name[last].time - FMA_RULE
    values, flags = choose_sources(ops, by_name, sched)
    result = Result()
    result.ops = ops
    result.by_name = by_name
    result.sched = sched
    result.values = values
    result.flags = flags
    result.lat = lat
    result.late = late + 4 * uncovered + 4 * sched.late_forbidden
    result.uncovered = uncovered
    place_writes(result)
    place_slope_unit(result)
    result.latency = max([op.time + sched.ready[op.unit] for op in ops] + [result.prim_write, result.cons_write])
    return result


def cost(result):
    live = live_profile(result.values)
    total = sum(live)
    _, spiral = chain(result.values)
    return (total + 64 * max(0, max(live) - REGS) + 8 * max(0, spiral - FRAME * REGS) + result.latency // 4
            + 200 * (result.late + result.span))


def improve(lat, slope_base, assign, steps=30000, seed=1):
    """Anneal operation cycles and units: shifts, unit changes and residue swaps."""
    import math
    import random
    rng = random.Random(seed)
    current = replay(lat, slope_base, assign)
    current_cost = cost(current)
    best_assign, best, best_cost = assign, current, current_cost
    names = [op.name for op in current.ops]
    units = {op.name: op.units() for op in current.ops}
    successors = {name: set() for name in names}
    for op in reversed(current.ops):
        for other in current.ops:
            if any(a == op.name for a, _ in other.args):
                successors[op.name] |= {other.name} | successors[other.name]
    temperature = 40.0
    for step in range(steps):
        trial = dict(assign)
        move = rng.random()
        name = rng.choice(names)
        unit, time = trial[name]
        if move < 0.5:
            delta = rng.choice([d for d in range(-12, 13) if d])
            trial[name] = (rng.choice(units[name]) if rng.random() < 0.2 else unit, time + delta)
        elif move < 0.6:
            # shift an operation with everything that depends on it
            delta = rng.choice([d for d in range(-6, 13) if d])
            for other in {name} | successors[name]:
                other_unit, other_time = trial[other]
                trial[other] = (other_unit, other_time + delta)
        else:
            same = [n for n in names if n != name and trial[n][0] == unit]
            if not same:
                continue
            other = rng.choice(same)
            other_unit, other_time = trial[other]
            residue_a, residue_b = time % FRAME, other_time % FRAME
            shift_a = (residue_b - residue_a) % FRAME
            shift_b = (residue_a - residue_b) % FRAME
            if rng.random() < 0.5:
                shift_a -= FRAME
            if rng.random() < 0.5:
                shift_b -= FRAME
            trial[name] = (unit, time + shift_a)
            trial[other] = (other_unit, other_time + shift_b)
        try:
            candidate = replay(lat, slope_base, trial)
        except ScheduleError:
            continue
        candidate_cost = cost(candidate)
        if candidate_cost <= current_cost or rng.random() < math.exp((current_cost - candidate_cost) / temperature):
            assign, current, current_cost = trial, candidate, candidate_cost
            if current_cost < best_cost:
                best_assign, best, best_cost = assign, current, current_cost
        temperature = max(0.5, temperature * 0.9997)
    return best_assign, best


def build(lat, slope_base=14, search=True):
    ops, by_name = build_graph("up")
    sched = Scheduler(lat, slope_base)
    sched.schedule(ops, by_name)
    assign = {op.name: (op.unit, op.time) for op in ops}
    if search:
        assign, result = improve(lat, slope_base, assign)
    else:
        result = replay(lat, slope_base, assign)
    result.assign = assign
    result.reg = allocate(result.values, REGS)
    result.flag_reg = allocate(result.flags, FLAGS)
    return result


def place_writes(result):
    """Primitive and conservative row writes with their fill times and word-3 windows."""
    sched = result.sched
    by_name = result.by_name
    ready = sched.ready

    def result_time(name):
        op = by_name[name]
        return op.time + ready[op.unit]

    # a word is taken at its result, or later from an operand port of its last consumer
    takes = {}

    def fill_time(name):
        consumers = [(op.time, op) for op in result.ops if any(a == name for a, _ in op.args)]
        if not consumers:
            return result_time(name)
        time, op = max(consumers, key=lambda c: c[0])
        port = [p for p, (a, _) in op.ports.items() if a == name][0]
        takes[name] = (op.unit, port)
        return time

    prim_fill = {name: fill_time(name) for name in kernel.PRIM_ROW}
    cons_fill_1 = {name: result_time(name) for name in kernel.CONS_ROW_STAGE1}
    cons_fill_2 = {name: result_time(name) for name in kernel.CONS_ROW_STAGE2}
    result.takes = takes
    for op in result.ops:
        if op.name in cons_fill_2 and op.unit != "fma" and op.name not in takes:
            raise ScheduleError("stage-2 row word %s is not an FMA result" % op.name)
        if op.name in cons_fill_1 and op.unit != "add":
            raise ScheduleError("stage-1 row word %s is not an adder result" % op.name)
        if op.name in prim_fill and op.unit != "shared" and op.name not in takes:
            raise ScheduleError("primitive word %s is not a shared-unit result" % op.name)

    result.span = 0

    def place(memory, fills):
        first = min(min(f.values()) for f in fills)
        last = max(max(f.values()) for f in fills)
        lo = last + 1
        hi = min(min(f.values()) for f in fills) + FRAME - 1
        if hi < lo:
            result.span += lo - hi
            hi = lo + FRAME
        for time in range(lo, hi + 1):
            if not sched.tables.tile_free(memory, time):
                continue
            # word 3 of the written row is the captured word 3 of the own row
            fake = Op("write_" + memory, "write", [{"prim": "own_darea", "cons": "cons_area"}[memory]])
            saved = ({m: list(v) for m, v in sched.reads.items()}, {m: list(v) for m, v in sched.uses.items()},
                     {k: list(v) for k, v in sched.tables.tile.items()})
            if sched.sram_ok(fake, time, commit=True) and sched.tables.tile_free(memory, time):
                sched.tables.take_tile(memory, time, ("lane", "write"))
                return time
            sched.reads, sched.uses = saved[0], saved[1]
            sched.tables.tile = saved[2]
        if SOFT_TILE:
            result.span += 8
            return lo
        raise ScheduleError("no %s write slot in %d..%d (fills %d..%d)" % (memory, lo, hi, first, last))

    result.prim_fill = prim_fill
    result.cons_fill = (cons_fill_1, cons_fill_2)
    result.prim_write = place("prim", [prim_fill])
    result.cons_write = place("cons", [cons_fill_1, cons_fill_2])


def lane_gap():
    """Smallest distance in cycles from one lane's template step to the next lane's, around the frame."""
    offsets = sorted(LANE_OFFSET[:MAX_LANES])
    return min((offsets[(k + 1) % len(offsets)] - offsets[k]) % FRAME or FRAME for k in range(len(offsets)))


def slope_lifetimes(read, write):
    """Slope-unit registers as (written, last read) in template steps, for a row read and write step."""
    lifetimes = dict(SLOPE_REGISTERS)
    lifetimes["half_slope"] = (SLOPE_REGISTERS["half_slope"][0], write)
    lifetimes["area"] = (read + READ_TO_USE - 1, write)
    return lifetimes


def place_slope_unit(result):
    """Slope-row read-modify-write of the slope unit, after the lanes took their slots: the first read step and then
    the first write step that leave every slope-unit register alone until its lane has read it."""
    sched = result.sched
    base = sched.slope_base
    read = write = None
    reads = [offset for offset in range(3, 14) if sched.tables.tile_free("slope", base + offset)]
    if not reads and SOFT_SLOPE:
        result.span += 8
        result.slope_read, result.slope_write = base + 3, base + SLOPE_DONE
        result.lambda_slot = 0
        return
    if not reads:
        raise ScheduleError("no slope-row read slot for the slope unit")
    for read_step in reads:
        saved = list(sched.tables.tile["slope"])
        sched.tables.take_tile("slope", base + read_step, ("slope", "read"))
        for offset in range(SLOPE_DONE, 30):
            if offset >= read_step + READ_TO_USE and sched.tables.tile_free("slope", base + offset):
                if max(last - first for first, last in slope_lifetimes(read_step, offset).values()) <= lane_gap():
                    read, write = base + read_step, base + offset
                break
        if read is not None:
            break
        sched.tables.tile["slope"] = saved
    if read is None and SOFT_SLOPE:
        # searching: a row read and write without slots, at a cost
        result.span += 8
        result.slope_read, result.slope_write = base + 3, base + SLOPE_DONE
        result.lambda_slot = 0
        return
    if read is None:
        raise ScheduleError("no slope-row read and write slots for the slope unit within the lane distance %d"
                            % lane_gap())
    sched.tables.take_tile("slope", write, ("slope", "write"))
    result.slope_read = read
    result.slope_write = write
    # lambda and speed-pass issue slot of the shared unit
    free = [t for t in range(FRAME) if sched.tables.tile[("shared")][t] is None]
    if not free and SOFT_SLOPE:
        result.span += 8
        result.lambda_slot = 0
        return
    if not free:
        raise ScheduleError("no free shared-unit slot for lambda")
    result.lambda_slot = free[0]
    sched.tables.tile["shared"][free[0]] = ("tile", "lambda")


# PROOFS

def prove(result, frame=FRAME):
    lanes_max = MAX_LANES
    ops = result.ops
    by_name = result.by_name
    sched = result.sched
    ready = sched.ready
    lat = result.lat
    facts = []

    def check(condition, text):
        if not condition:
            raise ScheduleError("proof failed: " + text)

    # unit budgets a lane a frame
    count = {"fma": 0, "add": 0, "shared": 0}
    for op in ops:
        count[op.unit] += 1
    check(count["fma"] <= frame, "FMA operations %d > %d" % (count["fma"], frame))
    check(count["add"] <= frame, "adder operations %d > %d" % (count["add"], frame))
    check(count["shared"] <= SHARED_LIMIT, "shared operations %d > %d" % (count["shared"], SHARED_LIMIT))
    facts.append("unit operations a lane a frame: FMA %d/%d, adder %d/%d, shared %d/%d"
                 % (count["fma"], frame, count["add"], frame, count["shared"], SHARED_LIMIT))

    # one issue a unit a cycle, modulo the frame
    for unit in ("fma", "add"):
        residues = [op.time % frame for op in ops if op.unit == unit]
        check(len(residues) == len(set(residues)), "%s issue slots collide modulo %d" % (unit, frame))

    # tile-level slots: every lane's shifted copy, slope unit, lambda
    for table in ("shared", "wave", "prim", "slope", "cons", "sadd"):
        owners = {}
        def claim(slot, owner):
            slot %= frame
            check(slot not in owners, "%s slot %d taken by %s and %s" % (table, slot, owners.get(slot), owner))
            owners[slot] = owner
        for lane in range(lanes_max):
            off = LANE_OFFSET[lane]
            if table == "shared":
                for op in ops:
                    if op.unit == "shared":
                        claim(op.time + off, (lane, op.name))
            if table == "wave":
                for name in kernel.WAVE:
                    op = by_name[name]
                    claim(op.time + ready[op.unit] + off, (lane, name))
            if table in MEMORIES:
                for read_time, side in sched.reads[table]:
                    claim(read_time + off, (lane, "read", side))
                if table == "prim":
                    claim(result.prim_write + off, (lane, "write"))
                    for k in range(3):
                        claim(sched.slope_base + k + off, ("slope", lane, "row"))
                if table == "cons":
                    claim(result.cons_write + off, (lane, "write"))
                if table == "slope":
                    claim(result.slope_read + off, ("slope", lane, "read"))
                    claim(result.slope_write + off, ("slope", lane, "write"))
            if table == "sadd":
                for k in SLOPE_ADDS:
                    claim(sched.slope_base + k + off, ("slope", lane, "add"))
        if table == "shared":
            claim(result.lambda_slot, "lambda")
        if table in MEMORIES or table == "shared":
            facts.append("%s slots used at %d lanes: %d/%d" % (table, lanes_max, len(owners), frame))

    # slope-unit registers: no lane writes one between another lane's write and last read
    gap = lane_gap()
    lifetimes = slope_lifetimes(result.slope_read - sched.slope_base, result.slope_write - sched.slope_base)
    for name, (first, last) in lifetimes.items():
        check(last - first <= gap, "slope-unit register %s written at step %d and read until %d, a lane %d cycles "
              "later writes it at %d" % (name, first, last, gap, first + gap))
    facts.append("slope-unit registers held at most %d steps, lanes %d cycles apart at least"
                 % (max(last - first for first, last in lifetimes.values()), gap))

    check(getattr(result, "uncovered", 0) == 0, "%d SRAM operands outside every window" % getattr(result, "uncovered", 0))

    # operand availability, including the SRAM windows
    for op in ops:
        for port, (arg, _) in op.ports.items():
            if arg in by_name:
                producer = by_name[arg]
                check(op.time >= producer.time + ready[producer.unit],
                      "%s reads %s before it is ready" % (op.name, arg))
            elif arg in SRAM_INPUTS:
                memory, side, _ = SRAM_INPUTS[arg]
                check(covered(sched, memory, side, select_time(op)), "%s reads %s outside every window" % (op.name, arg))
    check(covered(sched, "prim", "O", result.prim_write), "primitive write word 3 outside its window")
    check(covered(sched, "cons", "O", result.cons_write), "conservative write word 3 outside its window")

    # the 7-cycle rule on FMA-to-FMA dependences
    fma_edges = []
    for op in ops:
        if op.unit != "fma":
            continue
        for arg, _ in op.args:
            if arg in by_name and by_name[arg].unit == "fma":
                producer = by_name[arg]
                fma_edges.append((producer.name, op.name, op.time - producer.time))
    # An FMA result reaches the next FMA through the late bypass, the two bypass registers of the select
    # and then the register file; the dependences that wait for an FMA result must not need the file.
    earliest_rf = lat["LAT_FMA"] + RF_TURNAROUND + SELECT_AHEAD["fma"]
    check(lat["LAT_FMA"] <= FMA_RULE, "FMA bypass read at %d cycles > %d" % (lat["LAT_FMA"], FMA_RULE))
    for producer, consumer, distance in fma_edges:
        check(distance >= lat["LAT_FMA"], "%s reads %s after %d cycles" % (consumer, producer, distance))
    limited = [e for e in fma_edges if last_arrival(by_name, ready, by_name[e[1]]) == e[0]]
    for producer, consumer, distance in limited:
        check(distance <= FMA_RULE, "%s waits %d cycles for %s" % (consumer, distance, producer))
        sources = [s for p, s in by_name[consumer].sources.items() if by_name[consumer].ports[p][0] == producer]
        check(all(s[0] != "RF" for s in sources), "%s reads %s from the register file" % (consumer, producer))
    facts.append("FMA to FMA: %d dependences, a result readable %d cycles after the producer's issue "
                 "(bypass) or %d (register file); %d dependences where the FMA result is the last operand, "
                 "all read within %d cycles (longest %d)"
                 % (len(fma_edges), lat["LAT_FMA"], earliest_rf, len(limited), FMA_RULE,
                    max([d for _, _, d in limited], default=0)))

    # register pressure and allocation
    live = live_profile(result.values)
    check(max(live) <= REGS, "live register entries %d > %d" % (max(live), REGS))
    flag_live = live_profile(result.flags)
    check(max(flag_live) <= FLAGS, "live flags %d > %d" % (max(flag_live), FLAGS))
    facts.append("register file: at most %d of %d entries live (mean %.1f), %d values allocated; flags at most %d of %d"
                 % (max(live), REGS, sum(live) / frame, len(result.values), max(flag_live), FLAGS))

    # write buffers and carry
    for fills, label in ((result.prim_fill, "primitive"), (result.cons_fill[0], "stage-1 row"),
                         (result.cons_fill[1], "stage-2 row")):
        write = result.prim_write if label == "primitive" else result.cons_write
        for name, time in fills.items():
            check(time + 1 <= write <= time + frame - 1, "%s word %s filled at %d, written at %d" % (label, name, time, write))
    for op in ops:
        for arg, _ in op.args:
            if arg in CARRIES:
                fresh = "F" + arg[-1]
                check(any(a == fresh for a, _ in op.args), "%s does not read %s" % (op.name, fresh))

    # dt-gate deadlock rule: wave speeds before the next frame's first lambda read
    wave_done = max(by_name[n].time + ready[by_name[n].unit] for n in kernel.WAVE)
    lam_first = min(select_time(op) for op in ops if any(a == "lam" for a, _ in op.args))
    check(wave_done < lam_first + frame,
          "wave speeds at %d, next frame's lambda read at %d" % (wave_done, lam_first + frame))
    facts.append("wave speeds ready at cycle %d, lambda first read at %d (next iteration at %d)"
                 % (wave_done, lam_first, lam_first + frame))

    # shared results in flight a lane (return buffer depth)
    issues = sorted(op.time % frame for op in ops if op.unit == "shared")
    depth = 0
    for start in range(frame):
        window = [(start + k) % frame for k in range(lat["LAT_SHARED"] + SHARED_EXTRA)]
        depth = max(depth, sum(1 for t in issues if t in window))
    result.return_depth = depth
    latency = max(op.time + ready[op.unit] for op in ops)
    result.latency = max(latency, result.prim_write, result.cons_write)
    facts.append("iteration latency %d cycles (%d frames), shared results in flight at most %d"
                 % (result.latency, result.latency // frame + 1, depth))
    symbolic_check(result)
    facts.append("symbolic run of %d frames: every operand read is the value the kernel names" % SYMBOLIC_FRAMES)
    for direction in ("up", "down"):
        count = rom_check(result, direction)
    facts.append("ROM run of %d iterations a direction in FP32: every primitive and stage-1 row as the kernel gives it"
                 % count)
    return facts


def last_arrival(by_name, ready, op):
    best = None
    for arg, _ in op.args:
        if arg in by_name:
            producer = by_name[arg]
            time = producer.time + ready[producer.unit]
            if best is None or time > best[0]:
                best = (time, arg)
    return best[1] if best else None


def covered(sched, memory, side, time):
    for read_time, read_side in sched.reads[memory]:
        if read_side != side:
            continue
        if read_time + READ_TO_USE <= time <= sched.window_end(memory, read_time):
            return True
    return False


# ROM CONTENTS

def events(result, direction):
    """Lane events by absolute cycle of an iteration."""
    ops_dir, by_dir = build_graph(direction)
    base = result.by_name
    sched = result.sched
    ready = sched.ready
    out = []
    for op in ops_dir:
        ref = base[op.name]
        op.unit = ref.unit
        op.time = ref.time
        op.ports = map_ports(op)
        # the down residual swaps operands of a commutative sum; keep the up ports
        if set(a for a, _ in op.args) == set(a for a, _ in ref.args) and [a for a, _ in op.args] != [a for a, _ in ref.args]:
            negate = {a: n for a, n in op.args}
            op.ports = {p: (a, negate.get(a, False)) for p, (a, _) in ref.ports.items()}
        op.sources = {}
        for port, (arg, negate) in op.ports.items():
            source, _ = ref.sources[port]
            op.sources[port] = (source, negate)
        out.append(op)
    return out


SYMBOLIC_FRAMES = 24


def symbolic_check(result):
    """Run the allocated schedule over many iterations and check every read by name."""
    ops = result.ops
    by_name = result.by_name
    ready = result.sched.ready
    horizon = SYMBOLIC_FRAMES * FRAME
    rf = {}
    flags = {}
    writes = []
    for iteration in range(SYMBOLIC_FRAMES):
        base = iteration * FRAME
        for op in ops:
            time = base + op.time + ready[op.unit]
            if op.name in result.values:
                entry = (result.reg[op.name] + iteration) % REGS
                writes.append((time, "rf", entry, (op.name, iteration)))
            if op.name in result.flags:
                entry = (result.flag_reg[op.name] + iteration) % FLAGS
                writes.append((time, "flag", entry, (op.name, iteration)))
    writes.sort()
    reads = []
    for iteration in range(SYMBOLIC_FRAMES):
        base = iteration * FRAME
        for op in ops:
            for port, (source, _) in op.sources.items():
                arg = op.ports[port][0]
                if source == "RF":
                    reads.append((base + select_time(op) - 1, "rf", (result.reg[arg] + iteration) % REGS,
                                  (arg, iteration)))
                elif source == "FLAG":
                    reads.append((base + select_time(op), "flag", (result.flag_reg[arg] + iteration) % FLAGS,
                                  (arg, iteration)))
    reads.sort()
    events_all = [(t, 1, kind, entry, value) for t, kind, entry, value in writes] + \
                 [(t, 0, kind, entry, value) for t, kind, entry, value in reads]
    events_all.sort(key=lambda e: (e[0], e[1]))
    # writes at the end of a cycle: a read in the same cycle sees the old value
    for time, is_write, kind, entry, value in events_all:
        store = rf if kind == "rf" else flags
        if is_write:
            store[entry] = value
        elif time < horizon - 8 * FRAME and value[1] >= 2:
            if store.get(entry) != value:
                raise ScheduleError("proof failed: cycle %d reads %s entry %d holding %s, expected %s"
                                    % (time, kind, entry, store.get(entry), value))


# EMISSION

SRC_CODE = {name: index for index, name in enumerate(SOURCES)}
SEL_CODE = {name: index for index, name in enumerate(SELECT_SOURCES)}

FIELDS = [
    # name, width
    ("fma_valid", 1), ("fma_src_a", 5), ("fma_src_b", 5), ("fma_src_c", 5),
    ("fma_reg_a", 5), ("fma_reg_b", 5), ("fma_reg_c", 5),
    ("fma_negate_product", 1), ("fma_negate_addend", 1),
    ("add_valid", 1), ("add_op", 3), ("add_src_a", 5), ("add_src_b", 5), ("add_reg_a", 5), ("add_reg_b", 5),
    ("add_negate_a", 1), ("add_negate_b", 1), ("add_select_src", 3), ("add_flag", 2),
    ("fma_late_a", 2), ("fma_late_b", 2), ("fma_late_c", 2), ("add_late_a", 2), ("add_late_b", 2),
    ("add_select_late", 2),
    ("shared_valid", 1), ("shared_op", 1), ("shared_src_x", 5), ("shared_src_y", 5),
    ("shared_reg_x", 5), ("shared_reg_y", 5), ("shared_age", 3), ("shared_pop", 1), ("pop_age", 3),
    ("fma_write", 1), ("fma_dest", 5), ("add_write", 1), ("add_dest", 5), ("shared_write", 1), ("shared_dest", 5),
    ("flag_write", 1), ("flag_unit", 2), ("flag_dest", 2),
    ("prim_fill", 3), ("prim_take", 3), ("cons_fill_stage1", 3), ("cons_fill_stage2", 3), ("cons_take_stage2", 3),
    ("take_port", 3), ("cons_age", 3),
    ("carry_write", 3), ("carry_port", 3), ("carry_age", 3),
    ("wave", 1), ("wave_end", 1), ("wave_age", 3),
    ("lam_read", 1), ("lam_gate", 1), ("lam_age", 3),
]
UNIT_CODE = {"fma": 0, "add": 1, "shared": 2}
LATE_CODE = {name: index for index, name in enumerate(LATE_SOURCES)}
PORT_FIELDS = ("fma_src_a", "fma_src_b", "fma_src_c", "add_src_a", "add_src_b", "shared_src_x", "shared_src_y")
CARRY_PORTS = {("fma", "a"): 0, ("fma", "b"): 1, ("fma", "c"): 2, ("add", "a"): 3, ("add", "b"): 4}


def rom_rows(result, direction):
    ops = events(result, direction)
    ready = result.sched.ready
    rows = [dict() for _ in range(FRAME)]

    def row_of(time):
        return rows[(time - FETCH_AHEAD) % FRAME]

    def frame_adjust(time):
        return (time - FETCH_AHEAD) // FRAME

    def put(time, field, value):
        row = row_of(time)
        if field in row and row[field] != value:
            raise ScheduleError("ROM field %s at cycle %d set twice" % (field, time))
        row[field] = value

    def reg_field(name, time):
        return (result.reg[name] - frame_adjust(time)) % REGS

    def flag_field(name, time):
        return (result.flag_reg[name] - frame_adjust(time)) % FLAGS

    lam_times = []
    for op in ops:
        t = op.time
        unit = op.unit
        # the FMA and adder fields sit in the row of the operand select
        s = t - SELECT_AHEAD[unit]

        def put_source(field, source):
            if source.startswith("LATE_"):
                put(s, field.replace("_src_", "_late_"), LATE_CODE[source[5:]])
            else:
                put(s, field, SRC_CODE[source])

        if unit == "fma":
            put(s, "fma_valid", 1)
            negate_product = 0
            for port in ("a", "b", "c"):
                source, negate = op.sources[port]
                arg = op.ports[port][0]
                put_source("fma_src_" + port, source)
                if source == "RF":
                    put(s, "fma_reg_" + port, reg_field(arg, s))
                if port in ("a", "b") and negate:
                    negate_product ^= 1
                if port == "c":
                    put(s, "fma_negate_addend", int(negate))
                if arg == "lam":
                    lam_times.append(s)
            put(s, "fma_negate_product", negate_product)
        elif unit == "add":
            put(s, "add_valid", 1)
            put(s, "add_op", ADD_OPS[op.kind])
            for port in ("a", "b"):
                source, negate = op.sources[port]
                arg = op.ports[port][0]
                put_source("add_src_" + port, source)
                if source == "RF":
                    put(s, "add_reg_" + port, reg_field(arg, s))
                put(s, "add_negate_" + port, int(negate))
            if "sel" in op.sources:
                source, _ = op.sources["sel"]
                arg = op.ports["sel"][0]
                if source.startswith("LATE_"):
                    put(s, "add_select_late", LATE_CODE[source[5:]])
                else:
                    put(s, "add_select_src", SEL_CODE[source])
                if source == "FLAG":
                    put(s, "add_flag", flag_field(arg, s))
        else:
            put(t, "shared_valid", 1)
            put(t, "shared_op", 0 if op.kind == "div" else 1)
            for port in ("x", "y"):
                if port not in op.sources:
                    continue
                source, negate = op.sources[port]
                if negate:
                    raise ScheduleError("negated shared operand in %s" % op.name)
                arg = op.ports[port][0]
                put(t, "shared_src_" + port, SRC_CODE[source])
                if source == "RF":
                    put(t, "shared_reg_" + port, reg_field(arg, t))
            put(t, "shared_age", t // FRAME)
            put(t + ready["shared"], "shared_pop", 1)
            put(t + ready["shared"], "pop_age", (t + ready["shared"]) // FRAME)
        # results
        done = t + ready[unit]
        if op.name in result.values:
            put(done, unit + "_write", 1)
            put(done, unit + "_dest", reg_field(op.name, done))
        if op.name in result.flags:
            put(done, "flag_write", 1)
            put(done, "flag_unit", UNIT_CODE[unit])
            put(done, "flag_dest", flag_field(op.name, done))
        # carry copies of F0..F2 taken at the residual's issue
        for port, (arg, _) in op.ports.items():
            if arg in CARRIES:
                k = int(arg[-1])
                fresh_port = [p for p, (a, _) in op.ports.items() if a == "F%d" % k][0]
                row = row_of(t)
                row["carry_write"] = row.get("carry_write", 0) | (1 << k)
                put(t, "carry_port", CARRY_PORTS[(unit, fresh_port)])
                put(t, "carry_age", t // FRAME)
        if op.name in kernel.WAVE:
            put(done, "wave", 1)
            put(done, "wave_age", done // FRAME)
            if done == max(o.time + ready[o.unit] for o in ops if o.name in kernel.WAVE):
                put(done, "wave_end", 1)
    for k, name in enumerate(kernel.PRIM_ROW):
        time = result.prim_fill[name]
        row = row_of(time)
        field = "prim_fill"
        if name in result.takes:
            field = "prim_take"
            put(time, "take_port", CARRY_PORTS[result.takes[name]])
        row[field] = row.get(field, 0) | (1 << k)
    for stage, fills in ((1, result.cons_fill[0]), (2, result.cons_fill[1])):
        for k, name in enumerate(kernel.CONS_ROW_STAGE1 if stage == 1 else kernel.CONS_ROW_STAGE2):
            time = fills[name]
            row = row_of(time)
            field = "cons_fill_stage%d" % stage
            if stage == 2 and name in result.takes:
                field = "cons_take_stage2"
                put(time, "take_port", CARRY_PORTS[result.takes[name]])
            row[field] = row.get(field, 0) | (1 << k)
            put(time, "cons_age", time // FRAME)
    for t in lam_times:
        put(t, "lam_read", 1)
        put(t, "lam_age", t // FRAME)
    put(min(lam_times), "lam_gate", 1)
    return rows


def pack(row):
    word = 0
    position = 0
    for name, width in FIELDS:
        value = row.get(name, 0)
        if value >= (1 << width):
            raise ScheduleError("ROM field %s value %d does not fit %d bits" % (name, value, width))
        word |= value << position
        position += width
    return word, position


GENERATED = "// Generated by model/schedule.py from the kernel operation list; edit the generator, not this file.\n"


def emit_pkg(result, path):
    width = sum(w for _, w in FIELDS)
    lines = ["// Lane schedule fields and tile slot constants of the solver core.",
             GENERATED.rstrip(), "package lane_rom_pkg;", ""]
    lines.append("  // ROM WORD")
    lines.append("  typedef struct packed {")
    for name, field_width in reversed(FIELDS):
        kind = "logic" if field_width == 1 else "logic [%d:0]" % (field_width - 1)
        lines.append("    %s %s;" % (kind, name))
    lines.append("  } rom_word_t;")
    lines.append("")
    lines.append("  parameter int ROM_WIDTH = %d;" % width)
    lines.append("  parameter int FLAGS = %d;" % FLAGS)
    lines.append("  parameter int AGES = %d;" % (result.latency // FRAME + 1))
    lines.append("  parameter int FETCH_AHEAD = %d;" % FETCH_AHEAD)
    lines.append("  parameter int RETURN_DEPTH = %d;" % result.return_depth)
    lines.append("  parameter int SCHEDULE_LANES = %d;" % MAX_LANES)
    offsets = list(LANE_OFFSET) + [0] * (3 - len(LANE_OFFSET))
    lines.append("  parameter int LANE_OFFSET [3] = '{%s};" % ", ".join(str(o) for o in offsets))
    lines.append("  parameter int LAMBDA_SLOT = %d;" % result.lambda_slot)
    lines.append("  parameter int SLOPE_BASE = %d;" % (result.sched.slope_base % FRAME))
    lines.append("  parameter int SLOPE_READ = %d;" % (result.slope_read - result.sched.slope_base))
    lines.append("  parameter int SLOPE_WRITE = %d;" % (result.slope_write - result.sched.slope_base))
    lines.append("")
    lines.append("  // OPERAND SOURCES")
    for index, name in enumerate(SOURCES):
        lines.append("  parameter logic [4:0] SRC_%s = 5'd%d;" % (name, index))
    for index, name in enumerate(SELECT_SOURCES):
        lines.append("  parameter logic [2:0] SELECT_%s = 3'd%d;" % (name, index))
    for index, name in enumerate(LATE_SOURCES):
        lines.append("  parameter logic [1:0] LATE_%s = 2'd%d;" % (name, index))
    lines.append("")
    lines.append("  // SOURCES THE SCHEDULE TAKES AT EACH OPERAND PORT, ONE BIT A SOURCE CODE")
    rows = rom_rows(result, "up") + rom_rows(result, "down")
    for field in PORT_FIELDS:
        used = 0
        for row in rows:
            used |= 1 << row.get(field, 0)
        lines.append("  parameter logic [31:0] USED_%s = 32'h%08x;" % (field.replace("_src", "").upper(), used))
    lines.append("")
    lines.append("endpackage")
    path.write_text("\n".join(lines) + "\n")


def emit_rom(result, path):
    up = rom_rows(result, "up")
    down = rom_rows(result, "down")
    lines = ["// Schedule ROM of one lane for both sweep directions.", GENERATED.rstrip(),
             "module lane_rom (",
             "  input  logic direction,                 // 0 up, 1 down",
             "  input  logic [4:0] index,",
             "  output lane_rom_pkg::rom_word_t word",
             ");", "",
             "  always_comb begin",
             "    case ({direction, index})"]
    for direction, rows in ((0, up), (1, down)):
        for index, row in enumerate(rows):
            value, width = pack(row)
            lines.append("      6'd%d: word = %d'h%x;" % (direction * 32 + index, width, value))
    lines.append("      default: word = '0;")
    lines.append("    endcase")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return up, down


SIDE_CODE = {"L": 0, "R": 1, "O": 2}
MASTER_NONE, MASTER_LANE, MASTER_SLOPE = 0, 1, 2


def emit_slots(result, path):
    """Global-cycle table of the solver's SRAM accesses."""
    sched = result.sched
    table = {m: [None] * FRAME for m in MEMORIES}
    for lane in range(MAX_LANES):
        off = LANE_OFFSET[lane]
        for memory in MEMORIES:
            for read_time, side in sched.reads[memory]:
                final = read_time == max(t for t, s in sched.reads[memory] if s == side)
                table[memory][(read_time + off) % FRAME] = (MASTER_LANE, lane, 0, SIDE_CODE[side],
                                                           read_time // FRAME, int(final))
        table["prim"][(result.prim_write + off) % FRAME] = (MASTER_LANE, lane, 1, SIDE_CODE["O"],
                                                             result.prim_write // FRAME, 0)
        table["cons"][(result.cons_write + off) % FRAME] = (MASTER_LANE, lane, 1, SIDE_CODE["O"],
                                                             result.cons_write // FRAME, 0)
        for k in range(3):
            table["prim"][(sched.slope_base + k + off) % FRAME] = (MASTER_SLOPE, lane, 0, k, 0, 0)
        table["slope"][(result.slope_read + off) % FRAME] = (MASTER_SLOPE, lane, 0, 3, 0, 0)
        table["slope"][(result.slope_write + off) % FRAME] = (MASTER_SLOPE, lane, 1, 3, 0, 0)
    lines = ["// Solver SRAM access slots of the frame.", GENERATED.rstrip(),
             "module tile_seq_slots (",
             "  input  logic [4:0] cycle,",
             "  output logic [2:0][1:0] master,        // per memory: 0 none, 1 lane, 2 slope unit",
             "  output logic [2:0][1:0] lane,",
             "  output logic [2:0] write,",
             "  output logic [2:0][1:0] side,          // lane: 0 left, 1 right, 2 own; slope unit: 0..2 row, 3 slope row",
             "  output logic [2:0][2:0] age,",
             "  output logic [2:0] last                 // lane: last read of its side in the iteration",
             ");", ""]
    for index, memory in enumerate(MEMORIES):
        lines.append("  // %s" % memory.upper())
        lines.append("  always_comb begin")
        lines.append("    master[%d] = 2'd0;" % index)
        lines.append("    lane[%d] = 2'd0;" % index)
        lines.append("    write[%d] = 1'b0;" % index)
        lines.append("    side[%d] = 2'd0;" % index)
        lines.append("    age[%d] = 3'd0;" % index)
        lines.append("    last[%d] = 1'b0;" % index)
        lines.append("    case (cycle)")
        for cycle in range(FRAME):
            entry = table[memory][cycle]
            if entry is None:
                continue
            master, lane, write, side, age, final = entry
            lines.append("      5'd%d: begin" % cycle)
            lines.append("        master[%d] = 2'd%d;" % (index, master))
            lines.append("        lane[%d] = 2'd%d;" % (index, lane))
            lines.append("        write[%d] = 1'b%d;" % (index, write))
            lines.append("        side[%d] = 2'd%d;" % (index, side))
            lines.append("        age[%d] = 3'd%d;" % (index, age))
            lines.append("        last[%d] = 1'b%d;" % (index, final))
            lines.append("      end")
        lines.append("      default: ;")
        lines.append("    endcase")
        lines.append("  end")
        lines.append("")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")
    return table


def rom_check(result, direction, iterations=12, seed=3):
    """Run the emitted ROM rows cycle by cycle with FP32 arithmetic and compare with the kernel."""
    import random
    import fp32
    rng = random.Random(seed)
    rows = rom_rows(result, direction)
    lat = result.lat
    ready = result.sched.ready
    gamma = fp32.from_float(1.4)
    gm1 = fp32.from_float(0.4)
    igm1 = fp32.div(fp32.ONE, gm1)
    lam = fp32.from_float(2.5e-6)
    functions = {"fma": fp32.fma, "mul": fp32.mul, "sum": fp32.sum, "half": fp32.half, "min": fp32.min,
                 "max": fp32.max, "sel": fp32.sel, "div": fp32.div, "sqrtg": lambda a: fp32.sqrtg(a, gamma)}
    # inputs and expected results of every iteration
    inputs, expected = [], []
    carry = {"carry_0": 0, "carry_1": 0, "carry_2": 0}
    for i in range(iterations):
        values = {name: fp32.from_float(rng.uniform(0.8, 1.2)) for name in SRAM_INPUTS}
        for name in ("L_u", "R_u"):
            values[name] = fp32.from_float(rng.uniform(-50, 50))
        for name in ("L_p", "R_p", "own_p"):
            values[name] = fp32.from_float(rng.uniform(0.9e5, 1.1e5))
        for name in ("L_hrho", "L_hu", "L_hp", "R_hrho", "R_hu", "R_hp", "own_darea"):
            values[name] = fp32.from_float(rng.uniform(-0.01, 0.01))
        values.update({"gm1": gm1, "igm1": igm1, "lam": lam, "zero": 0, "negzero": fp32.NEGZERO})
        values.update(carry)
        inputs.append(dict(values))
        for name, kind, operands in kernel.operations(direction):
            arguments = [values[t[1:]] ^ fp32.SIGN if t[0] == "-" else values[t] for t in operands]
            values[name] = functions[kind](*arguments)
        carry = {"carry_%d" % k: values["F%d" % k] for k in range(3)}
        expected.append(values)
    sched = result.sched
    source_names = {code: name for name, code in SRC_CODE.items()}
    constants = {"K_ZERO": 0, "K_NEGZERO": fp32.NEGZERO, "K_ONE": fp32.ONE, "K_HALF": 0x3F000000,
                 "K_GM1": gm1, "K_IGM1": igm1, "K_LAM": lam}
    side_input = {}
    for name, (memory, side, wordnum) in SRAM_INPUTS.items():
        side_input[(memory, side, wordnum)] = name
    captured = {m: [0, 0, 0, 0] for m in MEMORIES}
    capture_events = {}
    for memory in MEMORIES:
        for read_time, side in sched.reads[memory]:
            for i in range(iterations):
                capture_events.setdefault(read_time + FRAME * i + READ_TO_USE, []).append((memory, side, i))
    regs = [0] * REGS
    flags = [0] * FLAGS
    carry_regs = [0, 0, 0]
    issued = {"fma": {}, "add": {}, "shared": {}}
    entering = {}
    prim_word, cons_word = [0, 0, 0], [0, 0, 0]
    fails = []
    end = FRAME * (iterations + 1) + result.latency
    previous = list(regs)
    for time in range(FETCH_AHEAD, end):
        # the register file is read in the cycle before issue
        file_view, previous = previous, list(regs)
        for memory, side, i in capture_events.get(time, []):
            captured[memory] = [inputs[i].get(side_input.get((memory, side, w)), 0) for w in range(4)]
        row = rows[(time - FETCH_AHEAD) % FRAME]
        frame = (time - FETCH_AHEAD) // FRAME

        def value(code, reg):
            name = source_names[code]
            if name == "RF":
                return file_view[(reg + frame) % REGS]
            if name in constants:
                return constants[name]
            if name.startswith("CARRY"):
                return carry_regs[int(name[-1])]
            unit = {"FMA": "fma", "ADD": "add", "SHR": "shared"}.get(name[:3])
            if unit:
                return issued[unit].get(time - ready[unit] - int(name[-1]), 0)
            return captured[{"P": "prim", "S": "slope", "C": "cons"}[name[0]]][int(name[1])]
        def late(code):
            # a result of the next cycle, taken at the unit
            unit = {"FMA": "fma", "ADD": "add", "SHR": "shared"}[LATE_SOURCES[code]]
            return issued[unit].get(time + 1 - ready[unit], 0)

        def port(unit, name):
            if row.get("%s_late_%s" % (unit, name)):
                return late(row["%s_late_%s" % (unit, name)])
            return value(row.get("%s_src_%s" % (unit, name), 0), row.get("%s_reg_%s" % (unit, name), 0))

        results = {u: issued[u].get(time - ready[u], 0) for u in ("fma", "add", "shared")}
        operand = entering.get(time, {})
        # the FMA and adder take the operands selected here in the next cycle
        if row.get("fma_valid"):
            a, b, c = port("fma", "a"), port("fma", "b"), port("fma", "c")
            entering.setdefault(time + 1, {}).update({0: a, 1: b, 2: c})
            if row.get("fma_negate_product"):
                a ^= fp32.SIGN
            if row.get("fma_negate_addend"):
                c ^= fp32.SIGN
            issued["fma"][time + 1] = fp32.fma(a, b, c)
        if row.get("add_valid"):
            a, b = port("add", "a"), port("add", "b")
            entering.setdefault(time + 1, {}).update({3: a, 4: b})
            if row.get("add_negate_a"):
                a ^= fp32.SIGN
            if row.get("add_negate_b"):
                b ^= fp32.SIGN
            op = row.get("add_op", 0)
            select_name = SELECT_SOURCES[row.get("add_select_src", 0)]
            if row.get("add_select_late"):
                select = late(row["add_select_late"]) >> 31
            elif select_name == "FLAG":
                select = flags[(row.get("add_flag", 0) + frame) % FLAGS]
            else:
                unit = {"FMA": "fma", "ADD": "add", "SHR": "shared"}[select_name[:3]]
                select = issued[unit].get(time - ready[unit] - int(select_name[-1]), 0) >> 31
            issued["add"][time + 1] = [fp32.sum(a, b), fp32.half(a, b), fp32.min(a, b), fp32.max(a, b),
                                       b if select else a][op]
        if row.get("shared_valid"):
            x = value(row.get("shared_src_x", 0), row.get("shared_reg_x", 0))
            y = value(row.get("shared_src_y", 0), row.get("shared_reg_y", 0))
            issued["shared"][time] = fp32.div(x, y) if row.get("shared_op", 0) == 0 else fp32.sqrtg(x, gamma)
        # end of cycle: writes
        for unit in ("fma", "add", "shared"):
            if row.get(unit + "_write"):
                regs[(row[unit + "_dest"] + frame) % REGS] = results[unit]
        if row.get("flag_write"):
            unit = ("fma", "add", "shared")[row.get("flag_unit", 0)]
            flags[(row.get("flag_dest", 0) + frame) % FLAGS] = results[unit] >> 31
        for k in range(3):
            if row.get("carry_write", 0) >> k & 1 and time // FRAME - row.get("carry_age", 0) >= 0:
                carry_regs[k] = operand.get(row.get("carry_port", 0), 0)
            if row.get("prim_fill", 0) >> k & 1:
                prim_word[k] = results["shared"]
            if row.get("prim_take", 0) >> k & 1:
                prim_word[k] = operand.get(row.get("take_port", 0), 0)
            if row.get("cons_fill_stage1", 0) >> k & 1:
                cons_word[k] = results["add"]
        # writes of iteration i at their slots
        i, offset = divmod(time - result.prim_write, FRAME)
        if offset == 0 and 0 <= i < iterations:
            want = [expected[i][n] for n in kernel.PRIM_ROW]
            if prim_word != want:
                fails.append("iteration %d primitive row %s, expected %s" % (i, prim_word, want))
        i, offset = divmod(time - result.cons_write, FRAME)
        if offset == 0 and 0 <= i < iterations:
            want = [expected[i][n] for n in kernel.CONS_ROW_STAGE1]
            if cons_word != want:
                fails.append("iteration %d stage-1 row %s, expected %s" % (i, cons_word, want))
    if fails:
        first = None
        for i in range(iterations):
            for op in result.ops:
                time = op.time + FRAME * i
                got = issued[op.unit].get(time)
                if got != expected[i][op.name] and (first is None or time < first[0]):
                    first = (time, i, op.name, got, expected[i][op.name])
        raise ScheduleError("proof failed: ROM run, %s: %s; first wrong operation %s" % (direction, "; ".join(fails[:2]), first))
    return iterations


def summary(result):
    lines = []
    for op in sorted(result.ops, key=lambda o: o.time):
        srcs = " ".join("%s=%s%s" % (p, "-" if s[1] else "", s[0]) for p, s in op.sources.items())
        reg = " r%d" % result.reg[op.name] if op.name in result.reg else ""
        lines.append("  %4d %-6s %-5s %-6s %s%s" % (op.time, op.unit, op.kind, op.name, srcs, reg))
    for memory in MEMORIES:
        reads = ", ".join("%s@%d" % (s, t) for t, s in sorted(result.sched.reads[memory]))
        lines.append("  %s reads: %s" % (memory, reads))
    lines.append("  writes: prim@%d cons@%d; slope unit base %d, slope row read %d, write %d; lambda slot %d"
                 % (result.prim_write, result.cons_write, result.sched.slope_base, result.slope_read,
                    result.slope_write, result.lambda_slot))
    return lines


def search(lat):
    """Greedy list schedule, then two annealing runs; keeps the best that allocates."""
    global SOFT_TILE
    SOFT_TILE = True
    best = None
    for base in range(FRAME):
        ops, by_name = build_graph("up")
        sched = Scheduler(lat, base)
        try:
            sched.schedule(ops, by_name)
        except ScheduleError:
            ops, by_name = build_graph("up")
            sched = Scheduler(lat, base)
            sched.relaxed = True
            try:
                sched.schedule(ops, by_name)
            except ScheduleError:
                continue
        assign = {op.name: (op.unit, op.time) for op in ops}
        try:
            replay(lat, base, assign)
        except ScheduleError:
            continue
        for seed in (1, 2):
            assign, _ = improve(lat, base, assign, steps=150000, seed=seed)
        SOFT_TILE = False
        try:
            result = build_fixed(lat, base, assign)
        except ScheduleError:
            SOFT_TILE = True
            continue
        if best is None or cost(result) < cost(best):
            best = result
        break
    SOFT_TILE = False
    if best is None:
        raise ScheduleError("the search found no schedule that allocates")
    return best


def search_from(lat, base, assign):
    """Anneal a known table into one that meets the current rules, moved later by up to two cycles.
    Of the seeds that prove at the smallest move, the table with the fewest frames in flight is kept."""
    global SOFT_TILE
    for shift in range(3):
        start = {name: (unit, time + shift) for name, (unit, time) in assign.items()}
        proved = []
        for seed in (1, 2, 3):
            SOFT_TILE = True
            try:
                annealed, _ = improve(lat, base + shift, start, steps=200000, seed=seed)
            except ScheduleError:
                continue
            SOFT_TILE = False
            try:
                result = build_fixed(lat, base + shift, annealed)
                prove(result)
            except ScheduleError:
                continue
            proved.append((result.latency // FRAME, cost(result), seed, result))
        SOFT_TILE = False
        if proved:
            return min(proved, key=lambda p: p[:3])[3]
    raise ScheduleError("annealing the committed table found no schedule that meets every proof")


def search_lanes(lat, base, assign, seed, steps=3000000, temperature=5.0):
    """Anneal a table (another lane count's, or a near one) into one for the current lane count and offsets. Moves: an operation by up
    to 8 cycles or onto its other unit, an operation with everything after it, or two operations of one unit that
    swap their slots. The cost is that of improve(); the temperature falls to 0.5 over two thirds of the steps. The
    first table that meets every proof is kept."""
    import math
    import random
    global SOFT_TILE, SOFT_SLOPE
    rng = random.Random(seed)
    SOFT_TILE = SOFT_SLOPE = True

    def evaluate(trial):
        try:
            candidate = replay(lat, base, trial)
        except (ScheduleError, AssertionError):
            return None, None
        return candidate, cost(candidate)

    current, current_cost = evaluate(assign)
    if current is None:
        SOFT_TILE = SOFT_SLOPE = False
        raise ScheduleError("the starting table does not replay at %d lanes" % MAX_LANES)
    names = [op.name for op in current.ops]
    units = {op.name: op.units() for op in current.ops}
    successors = {name: set() for name in names}
    for op in reversed(current.ops):
        for other in current.ops:
            if any(a == op.name for a, _ in other.args):
                successors[op.name] |= {other.name} | successors[other.name]
    best_cost = current_cost
    cooling = (0.5 / temperature) ** (1.5 / steps)
    for _ in range(steps):
        trial = dict(assign)
        name = rng.choice(names)
        unit, time = trial[name]
        move = rng.random()
        if move < 0.5:
            delta = rng.choice([d for d in range(-8, 9) if d])
            trial[name] = (rng.choice(units[name]) if rng.random() < 0.15 else unit, time + delta)
        elif move < 0.65:
            delta = rng.choice([d for d in range(-6, 9) if d])
            for other in {name} | successors[name]:
                other_unit, other_time = trial[other]
                trial[other] = (other_unit, other_time + delta)
        else:
            other = rng.choice([n for n in names if n != name and trial[n][0] == unit])
            other_unit, other_time = trial[other]
            shift_a = (other_time - time) % FRAME
            shift_b = (time - other_time) % FRAME
            if rng.random() < 0.5:
                shift_a -= FRAME
            if rng.random() < 0.5:
                shift_b -= FRAME
            trial[name] = (unit, time + shift_a)
            trial[other] = (other_unit, other_time + shift_b)
        candidate, candidate_cost = evaluate(trial)
        if candidate is None:
            continue
        if candidate_cost <= current_cost or rng.random() < math.exp((current_cost - candidate_cost) / temperature):
            assign, current, current_cost = trial, candidate, candidate_cost
            if current_cost < best_cost:
                best_cost = current_cost
                if current.late == 0 and current.span == 0 and current.uncovered == 0:
                    SOFT_TILE = SOFT_SLOPE = False
                    try:
                        result = build_fixed(lat, base, assign)
                        prove(result)
                        return result
                    except ScheduleError:
                        pass
                    SOFT_TILE = SOFT_SLOPE = True
        temperature = max(0.5, temperature * cooling)
    SOFT_TILE = SOFT_SLOPE = False
    raise ScheduleError("annealing found no table that meets every proof in %d steps (seed %d)" % (steps, seed))


def build_fixed(lat, base, assign):
    result = replay(lat, base, assign)
    result.assign = assign
    result.reg = allocate(result.values, REGS)
    result.flag_reg = allocate(result.flags, FLAGS)
    return result


def table_path(lanes):
    return ROOT / "model" / ("lane_schedule_%d.json" % lanes)


def save_table(result, lanes, note=""):
    import json
    data = {
        "generated": "by model/schedule.py --search%s; the operation cycles of one lane iteration" % note,
        "lanes": lanes,
        "slope_base": result.sched.slope_base,
    }
    if LANE_OFFSET != default_offsets(lanes):
        data["offsets"] = list(LANE_OFFSET)
    data.update({
        "operations": {name: [unit, time] for name, (unit, time) in sorted(result.assign.items())},
    })
    table_path(lanes).write_text(json.dumps(data, indent=1) + "\n")


def load_table(lanes):
    """Lane offsets that the stored table names (or None), its slope-unit base and its operation cycles. The table
    of a lane count, or a table file."""
    import json
    path = table_path(lanes) if isinstance(lanes, int) else lanes
    data = json.loads(path.read_text())
    return data.get("offsets"), data["slope_base"], {name: (unit, time) for name, (unit, time) in data["operations"].items()}


def main():
    global FRAME
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="prove the committed schedule, write nothing")
    parser.add_argument("--search", action="store_true", help="search a new schedule and store its table")
    parser.add_argument("--start", action="store_true", help="with --search: anneal the committed table")
    parser.add_argument("--frame", type=int, default=FRAME, help="frame length to prove against")
    parser.add_argument("--verbose", action="store_true")
    parser.add_argument("--lanes", type=int, help="lane count, default the package's")
    parser.add_argument("--offsets", help="with --search: lane offsets in the frame, as 0,12,22 (default even)")
    parser.add_argument("--from", dest="start_table", type=pathlib.Path,
                        help="with --search: anneal this table (another lane count's or a near one) until it proves")
    parser.add_argument("--seed", type=int, default=1, help="with --from: seed of the annealing")
    parser.add_argument("--temperature", type=float, default=5.0, help="with --from: starting temperature")
    parser.add_argument("--steps", type=int, default=3000000, help="with --from: annealing steps at most")
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "rtl", help="folder of the generated files")
    args = parser.parse_args()
    lat = package_constants(ROOT / "rtl" / "fvs_pkg.sv")
    lanes = args.lanes or lat["LANES"]
    try:
        offsets = [int(o) for o in args.offsets.split(",")] if args.offsets else None
        set_lanes(lanes, offsets)
        if args.search and args.start_table:
            _, base, assign = load_table(args.start_table)
            result = search_lanes(lat, base, assign, args.seed, args.steps, args.temperature)
            save_table(result, lanes, " --lanes %d --offsets %s --from %s --seed %d --temperature %g --steps %d"
                       % (lanes, args.offsets, args.start_table.as_posix(), args.seed, args.temperature, args.steps))
        elif args.search and args.start:
            offsets, base, assign = load_table(lanes)
            set_lanes(lanes, offsets)
            result = search_from(lat, base, assign)
            save_table(result, lanes, " --start, annealed from the table before")
        elif args.search:
            result = search(lat)
            save_table(result, lanes, " --offsets %s" % args.offsets if args.offsets else "")
        else:
            offsets, base, assign = load_table(lanes)
            FRAME = args.frame
            set_lanes(lanes, offsets)
            result = build_fixed(lat, base, assign)
        if args.verbose:
            print("\n".join(summary(result)))
        facts = prove(result, frame=args.frame)
    except ScheduleError as error:
        print("schedule: FAILED: %s" % error)
        return 1
    except FileNotFoundError:
        print("schedule: FAILED: no schedule table for %d lanes; --search found none that meets every budget" % lanes)
        return 1
    print("schedule: %d lanes, latencies FMA %d, adder %d, shared %d (+%d issue register and return buffer)"
          % (lanes, lat["LAT_FMA"], lat["LAT_ADD"], lat["LAT_SHARED"], SHARED_EXTRA))
    for fact in facts:
        print("schedule: " + fact)
    if not args.check:
        args.out.mkdir(parents=True, exist_ok=True)
        emit_pkg(result, args.out / "lane_rom_pkg.sv")
        emit_rom(result, args.out / "lane_rom.sv")
        emit_slots(result, args.out / "tile_seq_slots.sv")
        print("schedule: wrote lane_rom_pkg.sv, lane_rom.sv and tile_seq_slots.sv to %s" % args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
