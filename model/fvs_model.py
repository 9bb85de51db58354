import re
from collections import deque
from pathlib import Path

import numpy as np

import fp32
import kernel

ROOT = Path(__file__).resolve().parents[1]

TILES = 6
CELLS = 256
ENDS = 4
RUNNER_ENDS = TILES * ENDS
REVISION = 1

# PACKET TYPES
REGISTER_WRITE = 1
ROW_WRITE = 2
BOUNDARY = 3
ROW_READ = 4
REGISTER_READ = 5
BIST = 6
END_STATES = 8
ROW_DATA = 9
REGISTER_DATA = 10
BIST_RESULT = 11
ERROR = 12

TARGET_TOP = 14
TARGET_ALL = 15

# TOP REGISTERS
TOP_ID = 0x00
TOP_STATUS = 0x01
TOP_STEPS = 0x02
TOP_CFL_DX = 0x03
TOP_DT_MAX = 0x04
TOP_STEP_COUNT = 0x05
TOP_GHOST_SRC = 0x10

# TILE REGISTERS
GAMMA = 0x00
GM1 = 0x01
IGM1 = 0x02
DX = 0x03
TILE_CELLS = 0x04
SPLIT = 0x05
AREA_A = 0x06
AREA_B = 0x07
END_KIND = 0x08
VIRUS_CYCLES = 0x09
TILE_STATUS = 0x0A
WAVE = 0x0B
TILE_WRITABLE = range(GAMMA, VIRUS_CYCLES + 1)
TILE_REGISTER_MASK = {TILE_CELLS: 0x1FF, SPLIT: 0x1FF, END_KIND: 0xFF}

MEMORIES = ("prim", "slope", "cons")
PRIM, SLOPE, CONS = 0, 1, 2

# GHOST SOURCES
HOST = 0
WALL = 1
PARTNER = 2

SIGN = np.uint32(fp32.SIGN)
MAGNITUDE = np.uint32(fp32.MAGNITUDE)


class ModelError(Exception):
    """A host sequence whose outcome the model does not define."""


def package_lanes():
    text = (ROOT / "rtl" / "fvs_pkg.sv").read_text()
    return int(re.search(r"parameter\s+int\s+LANES\s*=\s*(\d+)", text).group(1))


# PACKET FIELDS

def header(kind, target=0, address=0, first=0, count=0, immediate=0, upper=0):
    return ((kind << 124) | (target << 120) | (address << 112) | (first << 104)
            | (count << 80) | (upper << 32) | immediate)


def fields(data):
    return {
        "type": (data >> 124) & 0xF,
        "target": (data >> 120) & 0xF,
        "address": (data >> 112) & 0xFF,
        "first": (data >> 104) & 0xFF,
        "count": (data >> 80) & 0xFFFF,
        "immediate": data & 0xFFFFFFFF,
        "upper": (data >> 32) & 0xFFFFFFFF,
    }


def row_beat(row):
    return sum(int(word) << (32 * index) for index, word in enumerate(row))


def beat_row(data):
    return [(data >> (32 * index)) & 0xFFFFFFFF for index in range(4)]


def packet(head, payload=()):
    beats = [head] + list(payload)
    return [(data, index == len(beats) - 1) for index, data in enumerate(beats)]


# KERNEL EVALUATION

def operand(values, name):
    if name[0] == "-":
        return values[name[1:]] ^ fp32.SIGN
    if name[0] == "|":
        return values[name[1:]] & fp32.MAGNITUDE
    return values[name]


def evaluate(operations, values, gamma, functions=fp32.ARRAY):
    for result, name, operands in operations:
        arguments = [operand(values, text) for text in operands]
        if name == "sqrtg":
            arguments.append(gamma)
        values[result] = functions[name](*arguments)
    return values


def minmod(left, right):
    """Limited difference: the smaller of two differences of one sign, else +0."""
    magnitude_left = left & MAGNITUDE
    magnitude_right = right & MAGNITUDE
    nonzero = (magnitude_left != 0) & (magnitude_right != 0)
    same_sign = ((left ^ right) & SIGN) == 0
    smaller = np.where(magnitude_left <= magnitude_right, left, right)
    limited = np.where(nonzero & same_sign, smaller, np.uint32(0))
    nan = (magnitude_left > fp32.INF) | (magnitude_right > fp32.INF)
    return np.where(nan, np.uint32(fp32.QNAN), limited).astype(np.uint32)


def largest(speeds):
    """Maximum of words from +0 on, NaN above every number."""
    speeds = fp32.canonical_array(np.asarray(speeds, dtype=np.uint32).ravel())
    if speeds.size == 0:
        return fp32.ZERO
    if np.any(speeds == fp32.QNAN):
        return fp32.QNAN
    keys = fp32.order_array(speeds)
    best = int(np.argmax(keys))
    return int(speeds[best]) if keys[best] >= 0 else fp32.ZERO


def not_positive(words):
    words = np.asarray(words, dtype=np.uint32)
    return ((words & SIGN) != 0) | ((words & np.uint32(fp32.INF)) == 0) | ((words & MAGNITUDE) > fp32.INF)


# TILE STATE

class Tile:

    def __init__(self, index):
        self.index = index
        self.memory = [np.zeros((CELLS, 4), dtype=np.uint32) for _ in MEMORIES]
        self.memory_valid = True
        self.registers = {address: 0 for address in TILE_WRITABLE}
        self.error = False
        self.wave = fp32.ZERO
        self.lam = [None, None]

    @property
    def cells(self):
        return self.registers[TILE_CELLS]

    @property
    def split(self):
        return self.registers[SPLIT]

    def used_ends(self):
        return (0, 3) if self.split == self.cells else (0, 1, 2, 3)

    def end_cell(self, end):
        return (0, self.split - 1, self.split, self.cells - 1)[end]

    def check_configuration(self):
        cells, split = self.cells, self.split
        if not (8 <= cells <= CELLS and cells % 2 == 0 and 1 <= split <= cells):
            raise ModelError("tile %d: CELLS %d and SPLIT %d are outside their ranges" % (self.index, cells, split))
        if not self.memory_valid:
            raise ModelError("tile %d: memories hold the power-virus pattern" % self.index)

    def load_dt(self, parity, dt):
        lam = fp32.div(dt, self.registers[DX])
        self.lam[parity] = (lam, fp32.half(lam, fp32.NEGZERO))
        if fp32.is_zero(dt) or not fp32.is_finite(dt):
            self.error = True

    def status(self):
        raise ModelError("the stall count in the tile STATUS register is not modelled")


# CELL AND FACE LAYOUT

class Layout:
    """Flat numbering of every active cell, ghost and face of the six tiles."""

    def __init__(self, tiles, lanes):
        self.offsets = []
        cell_tile, cell_index, left, right, up = [], [], [], [], []
        face_left, face_right, face_tile, face_area_source = [], [], [], []
        cell_left_face, cell_right_face = [], []
        total = sum(tile.cells for tile in tiles)
        ghost_base = total
        offset = 0
        for tile in tiles:
            self.offsets.append(offset)
            if tile.split == tile.cells:
                runners = [(0, tile.cells, 0, 3)]
            else:
                runners = [(0, tile.split, 0, 1), (tile.split, tile.cells, 2, 3)]
            for first, stop, left_end, right_end in runners:
                base_face = len(face_left)
                for cell in range(first, stop + 1):
                    face = base_face + cell - first
                    left_slot = offset + cell - 1 if cell > first else ghost_base + ENDS * tile.index + left_end
                    right_slot = offset + cell if cell < stop else ghost_base + ENDS * tile.index + right_end
                    face_left.append(left_slot)
                    face_right.append(right_slot)
                    face_tile.append(tile.index)
                    if cell == first:
                        face_area_source.append((tile.index, "register", AREA_A if first == 0 else AREA_B))
                    else:
                        face_area_source.append((tile.index, "row", cell - 1))
                    if cell < stop:
                        cell_left_face.append(face)
                        cell_right_face.append(face + 1)
                for cell in range(first, stop):
                    cell_tile.append(tile.index)
                    cell_index.append(cell)
                    left.append(face_left[base_face + cell - first])
                    right.append(face_right[base_face + cell - first + 1])
                    up.append(lanes == 1 or cell < tile.cells // 2)
            offset += tile.cells
        self.count = total
        self.cell_tile = np.array(cell_tile)
        self.cell_index = np.array(cell_index)
        self.left = np.array(left)
        self.right = np.array(right)
        self.up = np.array(up)
        self.face_left = np.array(face_left)
        self.face_right = np.array(face_right)
        self.face_tile = np.array(face_tile)
        self.face_area_source = face_area_source
        self.cell_left_face = np.array(cell_left_face)
        self.cell_right_face = np.array(cell_right_face)

    def cells_of(self, tile):
        return np.nonzero(self.cell_tile == tile)[0]

    def faces_of(self, tile):
        return np.nonzero(self.face_tile == tile)[0]


# MACHINE

class Chip:

    def __init__(self, lanes=None, operations=None):
        self.lanes = lanes if lanes is not None else package_lanes()
        self.operations = {"face": kernel.FACE, "up": kernel.RESIDUAL_UP,
                           "down": kernel.RESIDUAL_DOWN, "update": kernel.UPDATE}
        self.operations.update(operations or {})
        self.tiles = [Tile(index) for index in range(TILES)]
        self.top = {TOP_STEPS: 0, TOP_CFL_DX: 0, TOP_DT_MAX: 0}
        self.ghost_source = [0] * RUNNER_ENDS
        self.step_count = 0
        self.cfl_error = False
        self.dropped = 0
        self.boundary = deque()
        self.pending = []
        self.run = None
        self.outputs = []
        self.history = []
        self.starts = 0

    # HOST STREAM

    def beat(self, data, last):
        self.pending.append(data)
        if last:
            beats, self.pending = self.pending, []
            self._decode(beats)

    def send(self, beats):
        for data, last in beats:
            self.beat(data, last)

    @property
    def running(self):
        return self.run is not None

    def _emit(self, head, payload=()):
        self.outputs.append(packet(head, payload))

    def _decode(self, beats):
        head = fields(beats[0])
        kind = head["type"]
        payload = beats[1:]
        if kind == ROW_WRITE:
            self._row_write(head, payload)
            return
        if kind == BOUNDARY:
            if head["count"] != RUNNER_ENDS or len(payload) != RUNNER_ENDS:
                self._drop()
                return
            self.boundary.append(np.array([beat_row(data) for data in payload], dtype=np.uint32))
            self._advance()
            return
        known = (REGISTER_WRITE, ROW_READ, REGISTER_READ, BIST)
        if kind not in known or payload or (kind != ROW_READ and head["count"]):
            self._drop()
            return
        memory = head["address"] & 3
        if kind == ROW_READ and (head["target"] >= TILES or memory > CONS):
            self._drop()
            return
        if kind == REGISTER_READ and head["target"] >= TILES and head["target"] != TARGET_TOP:
            self._drop()
            return
        if self.running and not (kind == REGISTER_WRITE and head["target"] == TARGET_TOP):
            raise ModelError("packet type %d while a run is active has a timing-dependent outcome" % kind)
        if kind == REGISTER_WRITE:
            self._register_write(head["target"], head["address"], head["immediate"])
        elif kind == ROW_READ:
            self._row_read(head)
        elif kind == REGISTER_READ:
            self._register_read(head)
        elif kind == BIST:
            self._bist(head["immediate"])

    def _drop(self):
        self.dropped = (self.dropped + 1) & 0xFF

    def _tile_targets(self, target):
        if target == TARGET_ALL:
            return self.tiles
        if target < TILES:
            return [self.tiles[target]]
        return []

    def _register_write(self, target, address, value):
        if target == TARGET_TOP:
            if address in (TOP_STEPS, TOP_CFL_DX, TOP_DT_MAX):
                self.top[address] = value & (0xFFFF if address == TOP_STEPS else 0xFFFFFFFF)
            elif TOP_GHOST_SRC <= address < TOP_GHOST_SRC + RUNNER_ENDS:
                self.ghost_source[address - TOP_GHOST_SRC] = value & 0x11F03
            return
        if address in TILE_WRITABLE:
            for tile in self._tile_targets(target):
                tile.registers[address] = value & TILE_REGISTER_MASK.get(address, 0xFFFFFFFF)

    def _row_write(self, head, payload):
        """Rows are written as they arrive, so a payload of the wrong length still leaves its first rows."""
        memory = head["address"] & 3
        tiles = self._tile_targets(head["target"])
        count = head["count"]
        if not tiles or memory > CONS or len(payload) != count:
            self._drop()
        if not tiles or memory > CONS:
            return
        if self.running:
            raise ModelError("row write while a run is active has a timing-dependent outcome")
        first = head["first"]
        for offset, data in enumerate(payload[:count]):
            if first + offset >= CELLS:
                raise ModelError("row write past the last row")
            for tile in tiles:
                tile.memory[memory][first + offset] = beat_row(data)

    def _row_read(self, head):
        memory = head["address"] & 3
        first, count = head["first"], head["count"]
        if count == 0 or first + count > CELLS:
            raise ModelError("row read of %d rows from row %d" % (count, first))
        tile = self.tiles[head["target"]]
        if not tile.memory_valid:
            raise ModelError("row read of a memory that holds the power-virus pattern")
        rows = tile.memory[memory][first:first + count]
        answer = header(ROW_DATA, head["target"], memory, first, count)
        self._emit(answer, [row_beat(row) for row in rows])

    def register_value(self, target, address):
        if target == TARGET_TOP:
            if address == TOP_ID:
                return (TILES << 28) | (self.lanes << 24) | (CELLS << 12) | REVISION
            if address == TOP_STATUS:
                flags = sum(int(tile.error) << tile.index for tile in self.tiles)
                return flags | (int(self.cfl_error) << 8) | (int(self.running) << 9) | (self.dropped << 16)
            if address == TOP_STEP_COUNT:
                return self.step_count
            if address in self.top:
                return self.top[address]
            if TOP_GHOST_SRC <= address < TOP_GHOST_SRC + RUNNER_ENDS:
                return self.ghost_source[address - TOP_GHOST_SRC]
            return 0
        if target >= TILES:
            raise ModelError("register read of target %d" % target)
        tile = self.tiles[target]
        if address == TILE_STATUS:
            return tile.status()
        if address == WAVE:
            return tile.wave
        return tile.registers.get(address, 0)

    def _register_read(self, head):
        value = self.register_value(head["target"], head["address"])
        self._emit(header(REGISTER_DATA, head["target"], head["address"], immediate=value))

    def _bist(self, mode):
        # March C- ends on a read of all-zero words; the virus pattern depends on its length.
        for tile in self.tiles:
            for memory in tile.memory:
                memory[:] = 0
            tile.memory_valid = mode != 1
        self._emit(header(BIST_RESULT, TARGET_TOP, immediate=0x80000000))

    # RUN CONTROL

    def start(self):
        if self.running:
            raise ModelError("sched_start while a run is active")
        self.starts += 1
        self.step_count = 0
        self.run = {"step": 0, "steps": self.top[TOP_STEPS], "waves": None}
        if any(tile.error for tile in self.tiles) or self.cfl_error:
            self._stop()
            return
        for tile in self.tiles:
            tile.check_configuration()
        self.layout = Layout(self.tiles, self.lanes)
        self._face_areas()
        self.run["waves"] = self._speed_pass()
        self._advance()

    def _stop(self):
        flags = sum(int(tile.error) << tile.index for tile in self.tiles)
        self._emit(header(ERROR, TARGET_TOP, immediate=flags | (int(self.cfl_error) << 8)))
        self.run = None

    def _advance(self):
        while self.running:
            run = self.run
            if run["step"] >= run["steps"]:
                self.run = None
                return
            if not self.boundary:
                return
            values = self.boundary.popleft()
            step = run["step"]
            dt = self._cfl(run["waves"], values)
            for tile in self.tiles:
                tile.load_dt(step & 1, dt)
            if self.cfl_error or any(tile.error for tile in self.tiles):
                self._stop()
                return
            self._step(step, dt, values)
            run["waves"] = [tile.wave for tile in self.tiles]
            if any(tile.error for tile in self.tiles):
                self._stop()
                return
            self._emit(header(END_STATES, TARGET_TOP, count=RUNNER_ENDS, immediate=step, upper=dt),
                       self._end_states())
            self.step_count = step + 1
            run["step"] = step + 1

    def _cfl(self, waves, values):
        speeds = list(waves)
        for end in range(RUNNER_ENDS):
            if self.ghost_source[end] & 3 == HOST:
                speeds.append(int(values[end][3]))
        speed = largest(speeds)
        dt = fp32.min(self.top[TOP_DT_MAX], fp32.div_rz(self.top[TOP_CFL_DX], speed))
        bad_speed = not fp32.is_finite(speed) or fp32.is_zero(speed)
        bad_dt = not fp32.is_finite(dt) or fp32.is_zero(dt)
        if bad_speed or bad_dt:
            self.cfl_error = True
        self.history.append({"step": self.run["step"], "speed": speed, "dt": dt})
        return dt

    def _end_states(self):
        beats = []
        for tile in self.tiles:
            for end in range(ENDS):
                if end in tile.used_ends():
                    rho, u, p = tile.memory[PRIM][tile.end_cell(end)][:3]
                    beats.append(row_beat([rho, u, p, 0]))
                else:
                    beats.append(0)
        return beats

    # SOLVER

    def _face_areas(self):
        areas = []
        for tile_index, kind, key in self.layout.face_area_source:
            tile = self.tiles[tile_index]
            areas.append(tile.registers[key] if kind == "register" else tile.memory[SLOPE][key][3])
        self.face_area = np.array(areas, dtype=np.uint32)

    def _constants(self, tile_of):
        gamma = np.array([tile.registers[GAMMA] for tile in self.tiles], dtype=np.uint32)[tile_of]
        gm1 = np.array([tile.registers[GM1] for tile in self.tiles], dtype=np.uint32)[tile_of]
        igm1 = np.array([tile.registers[IGM1] for tile in self.tiles], dtype=np.uint32)[tile_of]
        return gamma, gm1, igm1

    def _speed_pass(self):
        layout = self.layout
        state = self._state()
        gamma, _, _ = self._constants(layout.cell_tile)
        sound = fp32.sqrtg_array(fp32.div_array(state[:, 2], state[:, 0]), gamma)
        speed = fp32.sum_array(state[:, 1] & MAGNITUDE, sound)
        waves = [largest(speed[layout.cells_of(tile.index)]) for tile in self.tiles]
        self.history.append({"step": None, "waves": waves})
        return waves

    def _state(self):
        layout = self.layout
        rows = np.stack([tile.memory[PRIM] for tile in self.tiles])
        return rows[layout.cell_tile, layout.cell_index, :3]

    def _ghosts(self, state, values):
        ghosts = np.zeros((RUNNER_ENDS, 3), dtype=np.uint32)
        for tile in self.tiles:
            for end in tile.used_ends():
                slot = ENDS * tile.index + end
                source = self.ghost_source[slot]
                kind = source & 3
                if kind == HOST:
                    ghosts[slot] = values[slot][:3]
                    continue
                if kind == WALL:
                    partner_tile, partner_end, negate = tile, end, True
                elif kind == PARTNER:
                    partner = (source >> 8) & 0x1F
                    if partner >= RUNNER_ENDS or partner % ENDS not in self.tiles[partner // ENDS].used_ends():
                        raise ModelError("runner end %d names an unused partner end %d" % (slot, partner))
                    partner_tile = self.tiles[partner // ENDS]
                    partner_end = partner % ENDS
                    negate = bool(source >> 16 & 1)
                else:
                    raise ModelError("runner end %d has ghost kind 3" % slot)
                cell = self.layout.offsets[partner_tile.index] + partner_tile.end_cell(partner_end)
                ghosts[slot] = state[cell]
                if negate:
                    ghosts[slot][1] ^= SIGN
        return ghosts

    def _step(self, step, dt, values):
        parity = step & 1
        waves = np.zeros(TILES, dtype=np.uint32)
        for stage in (1, 2):
            stage_waves = self._stage(stage, parity, values)
            waves = [largest([waves[index], stage_waves[index]]) for index in range(TILES)]
        for tile, wave in zip(self.tiles, waves):
            tile.wave = wave
        self.history[-1]["waves"] = list(waves)

    def _stage(self, stage, parity, values):
        layout = self.layout
        state = self._state()
        ghosts = self._ghosts(state, values)
        extended = np.concatenate([state, ghosts])

        # half-slopes
        left = fp32.sum_array(state, extended[layout.left] ^ SIGN)
        right = fp32.sum_array(extended[layout.right], state ^ SIGN)
        slopes = fp32.half_array(minmod(left, right), fp32.NEGZERO)
        slopes_extended = np.concatenate([slopes, np.zeros((RUNNER_ENDS, 3), dtype=np.uint32)])

        # face fluxes
        gamma, gm1, igm1 = self._constants(layout.face_tile)
        face = {"face_area": self.face_area, "igm1": igm1,
                "zero": np.uint32(fp32.ZERO), "negzero": np.uint32(fp32.NEGZERO)}
        for side, slots in (("L", layout.face_left), ("R", layout.face_right)):
            for column, name in enumerate(("rho", "u", "p")):
                face["%s_%s" % (side, name)] = extended[slots, column]
                face["%s_h%s" % (side, name)] = slopes_extended[slots, column]
        evaluate(self.operations["face"], face, gamma)
        face_wave = fp32.max_array(face["SL"] & MAGNITUDE, face["SR"] & MAGNITUDE)
        waves = [largest(face_wave[layout.faces_of(index)]) for index in range(TILES)]

        # residuals and update
        gamma, gm1, igm1 = self._constants(layout.cell_tile)
        rows_cons = np.stack([tile.memory[CONS] for tile in self.tiles])[layout.cell_tile, layout.cell_index]
        rows_prim = np.stack([tile.memory[PRIM] for tile in self.tiles])[layout.cell_tile, layout.cell_index]
        lam = np.array([tile.lam[parity][stage - 1] for tile in self.tiles], dtype=np.uint32)[layout.cell_tile]
        result = {}
        for direction, mask in (("up", layout.up), ("down", ~layout.up)):
            if not mask.any():
                continue
            if direction == "up":
                new_face, carry_face = layout.cell_right_face[mask], layout.cell_left_face[mask]
            else:
                new_face, carry_face = layout.cell_left_face[mask], layout.cell_right_face[mask]
            cell = {"own_p": rows_prim[mask, 2], "own_darea": rows_prim[mask, 3]}
            for index in range(3):
                cell["F%d" % index] = face["F%d" % index][new_face]
                cell["carry_%d" % index] = face["F%d" % index][carry_face]
            evaluate(self.operations[direction], cell, gamma[mask])
            for name in ("R0", "R1", "R2"):
                result.setdefault(name, np.zeros(layout.count, dtype=np.uint32))[mask] = cell[name]
        update = {"R0": result["R0"], "R1": result["R1"], "R2": result["R2"], "lam": lam,
                  "cons_0": rows_cons[:, 0], "cons_1": rows_cons[:, 1], "cons_2": rows_cons[:, 2],
                  "cons_area": rows_cons[:, 3], "gm1": gm1, "igm1": igm1,
                  "zero": np.uint32(fp32.ZERO), "negzero": np.uint32(fp32.NEGZERO)}
        evaluate(self.operations["update"], update, gamma)
        written_cons = kernel.CONS_ROW_STAGE1 if stage == 1 else kernel.CONS_ROW_STAGE2
        primitive = np.stack([update[name] for name in kernel.PRIM_ROW], axis=1)
        conservative = np.stack([update[name] for name in written_cons], axis=1)

        # row writes and error flags
        for tile in self.tiles:
            cells = layout.cells_of(tile.index)
            rows = layout.cell_index[cells]
            tile.memory[SLOPE][rows, :3] = slopes[cells]
            tile.memory[PRIM][rows, :3] = primitive[cells]
            tile.memory[CONS][rows, :3] = conservative[cells]
            written = np.concatenate([slopes[cells], primitive[cells], conservative[cells]], axis=1)
            if (np.any(~fp32.finite_array(written))
                    or np.any(not_positive(primitive[cells, 0]))
                    or np.any(not_positive(primitive[cells, 2]))):
                tile.error = True
        self.last_stage = {"face": face, "update": update, "slopes": slopes, "ghosts": ghosts}
        return waves


# HOST RULES

def word(value):
    return fp32.from_float(float(value))


def gas_constants(gamma):
    """GAMMA, GM1 and IGM1 words as the host forms them."""
    gamma = word(gamma)
    gm1 = fp32.sum(gamma, fp32.ONE ^ fp32.SIGN)
    return gamma, gm1, fp32.div(fp32.ONE, gm1)


def runner_rows(face_areas, states, gamma):
    """Rows of the three memories for one runner.

    face_areas holds the n + 1 face area words from the left end on and states
    the n (rho, u, p) words. The conservative row is formed first and the
    primitive row is converted back from it by the lane's own operations, so
    that the rows agree exactly as a stage would leave them.
    """
    _, gm1, igm1 = gas_constants(gamma)
    prim, slope, cons = [], [], []
    for index, (rho, u, p) in enumerate(states):
        left_area, right_area = face_areas[index], face_areas[index + 1]
        area = fp32.half(left_area, right_area)
        darea = fp32.sum(right_area, left_area ^ fp32.SIGN)
        q0 = fp32.mul(area, rho)
        q1 = fp32.mul(q0, u)
        half_q1 = fp32.half(q1, fp32.NEGZERO)
        q2 = fp32.fma(half_q1, u, fp32.mul(fp32.mul(area, p), igm1))
        velocity = fp32.div(q1, q0)
        energy = fp32.fma(half_q1 ^ fp32.SIGN, velocity, q2)
        prim.append((fp32.div(q0, area), velocity, fp32.div(fp32.mul(gm1, energy), area), darea))
        slope.append((fp32.ZERO, fp32.ZERO, fp32.ZERO, right_area))
        cons.append((q0, q1, q2, area))
    return prim, slope, cons


def ghost_speed(rho, u, p, gamma):
    return fp32.sum(u & fp32.MAGNITUDE, fp32.sqrtg(fp32.div(p, rho), word(gamma)))


def register_write(target, address, value):
    return packet(header(REGISTER_WRITE, target, address, immediate=value))


def register_read(target, address):
    return packet(header(REGISTER_READ, target, address))


def row_write(tile, memory, first, rows):
    return packet(header(ROW_WRITE, tile, memory, first, len(rows)), [row_beat(row) for row in rows])


def row_read(tile, memory, first, count):
    return packet(header(ROW_READ, tile, memory, first, count))


def boundary_packet(ghosts):
    """ghosts: 24 (rho, u, p, speed) word tuples, one for each runner end."""
    return packet(header(BOUNDARY, TARGET_TOP, count=RUNNER_ENDS), [row_beat(ghost) for ghost in ghosts])


def bist_packet(mode):
    return packet(header(BIST, TARGET_TOP, immediate=mode))
