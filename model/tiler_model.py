# Tile binner functional model

import copy

from . import vertex

SLOTS = 128
GRID_LIMIT = 64
TILES = GRID_LIMIT * GRID_LIMIT
TILE_SHIFT = 13
BLOCK_RECORDS = 128
BLOCK_BYTES = 2048
PRIM_BLOCKS = 2048
LINK_BASE = 4096
LIST_WORDS = 7
COUNT_LIMIT = (1 << 13) - 1
EMPTY_MARKER = 0xFFFFFFFF
WC_ENTRIES = 32
LANE_COUNTS = (2, 4, 8)
LINK_FIELD = 0x3FFF
LINK_SPACE = 61440

REGISTERS = {
    0x00: "SCALE_X", 0x01: "SCALE_Y", 0x02: "SCALE_Z",
    0x03: "OFFSET_X", 0x04: "OFFSET_Y", 0x05: "OFFSET_Z",
    0x10: "GRID", 0x11: "CULL", 0x12: "PRIM_BASE", 0x13: "LIST_BASE",
    0x14: "LIST_LINKS", 0x15: "TAIL_BASE", 0x16: "DONE_ADDR",
    0x17: "PASS_START", 0x18: "PASS_END",
}
VERTEX_STATE = range(0x00, 0x06)
BASE_REGISTERS = ("PRIM_BASE", "LIST_BASE", "TAIL_BASE", "DONE_ADDR")

TRIANGLE, PIECE, LAST_PIECE, MARKER, CONFIG = range(5)


class StimulusError(Exception):
    pass


def tile_offset(tx, ty):
    return (tx // 2 + 3 * (ty // 2)) % 7


def group_shape(lanes):
    if lanes not in LANE_COUNTS:
        raise ValueError("LANES must be 2, 4 or 8, not %r" % (lanes,))
    width = 4 if lanes == 8 else 2
    return width, lanes // width


def bank_of(tx, ty, lanes=4):
    width, height = group_shape(lanes)
    return tx % width + width * (ty % height)


def group_of(tx, ty, lanes=4):
    width, height = group_shape(lanes)
    return tx // width, ty // height


# Keep every link block inside the 65,536 blocks of the list area
def link_limit(lanes):
    return min(LINK_FIELD, LINK_SPACE // lanes)


def triangle_packet(kind, slots):
    return kind << 61 | slots[0] | slots[1] << 7 | slots[2] << 14


def config_packet(register, value):
    return CONFIG << 61 | register << 48 | (value & 0xFFFFFFFF)


class Memory:
    def __init__(self):
        self.bytes = {}

    def write(self, address, data, length):
        for index in range(length):
            value = (data >> (8 * index)) & 0xFF
            byte_address = address + index
            # Refuse a rewrite with another value, because the testbench
            # checks every write against the final image
            old = self.bytes.get(byte_address)
            if old is not None and old != value:
                raise StimulusError(
                    "byte 0x%010x written as 0x%02x and 0x%02x"
                    % (byte_address, old, value))
            self.bytes[byte_address] = value

    def write_word(self, address, value):
        self.write(address, value, 4)

    def beats(self):
        lines = {}
        for address, value in self.bytes.items():
            beat = lines.setdefault(address & ~31, [0, 0])
            offset = address & 31
            beat[0] |= 1 << offset
            beat[1] |= value << (8 * offset)
        return sorted((address, mask, data)
                      for address, (mask, data) in lines.items())


class CacheSlot:
    def __init__(self):
        self.entry = 0
        self.clip = True
        self.code = 0
        self.fresh = False
        self.version = 0


class TileList:
    def __init__(self, tile):
        self.block = tile
        self.fill = tile_offset(tile % GRID_LIMIT, tile // GRID_LIMIT)
        self.count = 0
        self.overflow = False


class PassState:
    def __init__(self, number, lanes):
        self.number = number
        self.received = 0
        self.binned = 0
        self.blocks_written = 0
        self.dropped_pieces = 0
        self.prim_overflow = False
        self.list_overflow = False
        self.links = [0] * lanes
        self.block_number = 0
        self.records = None
        self.placed = {}
        self.tiles = {}
        self.open_tiles = [[None] * WC_ENTRIES for bank in range(lanes)]


class Statistics:
    def __init__(self):
        self.triangles = 0
        self.binned = []
        self.appends = 0
        self.misses = 0
        self.clipped = 0
        self.markers = 0


class TilerModel:
    def __init__(self, lanes=4):
        group_shape(lanes)
        self.lanes = lanes
        self.registers = {name: 0 for name in REGISTERS.values()}
        self.cache = [CacheSlot() for slot in range(SLOTS)]
        self.writes = 0
        self.memory = Memory()
        self.passes = 0
        self.current = None
        self.clipping = False
        self.answering = False
        self.held = []
        self.held_number = 0
        self.released = None
        self.unnamed_vertex = None
        self.statistics = Statistics()
        self.log = None
        self.appended = []
        self.completions = []
        self.pass_tiles = []

    # Vertex port

    def vertex(self, slot, data, own=False):
        if own and self.answering:
            raise StimulusError("vertex of the front end's own inside a clip answer")
        code = vertex.outcode(data)
        cached = self.cache[slot]
        cached.code = code
        cached.clip = code != 0
        cached.fresh = True
        self.writes += 1
        cached.version = self.writes
        if self.clipping and not own:
            self.answering = True
        if cached.clip:
            cached.entry = data
        else:
            cached.entry = vertex.screen_record(data, self.signed_state())
        self.unnamed_vertex = slot

    def signed_state(self):
        return {name: vertex.signed(self.registers[name], 32)
                for name in ("SCALE_X", "SCALE_Y", "SCALE_Z",
                             "OFFSET_X", "OFFSET_Y", "OFFSET_Z")}

    # Primitive port

    def packet(self, data):
        self.released = None
        kind = data >> 61
        held = self.clipping and kind == TRIANGLE and not self.answering
        if self.clipping and kind not in (PIECE, LAST_PIECE, MARKER) and not held:
            raise StimulusError("packet kind %d during a clip episode" % kind)
        if kind in (TRIANGLE, PIECE, LAST_PIECE):
            slots = [(data >> (7 * index)) & 0x7F for index in range(3)]
            if self.unnamed_vertex in slots:
                self.unnamed_vertex = None
            beats = self.triangle(kind, slots)
            if kind == LAST_PIECE:
                beats = self.end_clip()
            return beats
        if kind == MARKER:
            self.statistics.markers += 1
            return self.end_clip()
        elif kind == CONFIG:
            self.configure((data >> 48) & 0xFF, data & 0xFFFFFFFF)
        return []

    def configure(self, register, value):
        name = REGISTERS.get(register)
        if name is None:
            return
        if register in VERTEX_STATE and self.unnamed_vertex is not None:
            raise StimulusError(
                "vertex-state write behind an unnamed vertex in slot %d"
                % self.unnamed_vertex)
        if name in BASE_REGISTERS and self.current is not None:
            raise StimulusError("%s written inside a pass" % name)
        if name == "LIST_LINKS" and value & LINK_FIELD > link_limit(self.lanes):
            raise StimulusError("LIST_LINKS %d above %d at %d lanes"
                                % (value & LINK_FIELD, link_limit(self.lanes), self.lanes))
        if name == "PASS_START":
            if self.current is None:
                self.current = PassState(self.passes, self.lanes)
        elif name == "PASS_END":
            if self.current is not None:
                self.end_pass()
        else:
            self.registers[name] = value

    # Setup

    def triangle(self, kind, slots):
        # Read the slots and clear their fresh bits
        entries = [copy.copy(self.cache[slot]) for slot in slots]
        fresh = [entry.fresh for entry in entries]
        for slot in slots:
            self.cache[slot].fresh = False

        # Hold a triangle accepted behind a clipped one until the answer ends
        if self.clipping and kind == TRIANGLE:
            self.held_number += 1
            self.held.append((self.held_number, slots, entries, fresh))
            return []
        return self.process(kind, slots, entries, fresh)

    # Release the held triangles in order. One that goes to the clipper
    # returns its beats, and the rest stay held behind its own clip.
    def end_clip(self):
        self.clipping = False
        self.answering = False
        while self.held:
            number, slots, entries, fresh = self.held.pop(0)
            beats = self.process(TRIANGLE, slots, entries, fresh)
            if beats:
                self.released = number
                return beats
        return []

    def process(self, kind, slots, entries, fresh):
        self.appended = []
        state = self.current
        if state is not None:
            state.received += 1
        self.statistics.triangles += 1

        # Reject, clip, drop or set up
        beats = []
        coverage = None
        if entries[0].code & entries[1].code & entries[2].code:
            outcome = "rejected"
        elif any(entry.clip for entry in entries):
            if kind == TRIANGLE:
                self.clipping = True
                self.statistics.clipped += 1
                beats = [(entry.entry, int(entry.clip), int(index == 2))
                         for index, entry in enumerate(entries)]
                outcome = "clipped"
            else:
                outcome = "dropped"
                if state is not None:
                    state.dropped_pieces += 1
        else:
            coverage = self.setup([entry.entry for entry in entries])
            outcome = "binned"
            if coverage is None:
                outcome = "culled"

        pointer = None
        if state is not None:
            pointer = self.block_writer(state, slots, entries, coverage)
        if self.log is not None:
            self.log.append((kind, slots, fresh, outcome, pointer, self.appended))
        return beats

    def setup(self, records):
        grid = self.registers["GRID"]
        points = [vertex.record_position(record) for record in records]
        return triangle_setup(points, self.registers["CULL"],
                              (grid & 0x3F) + 1, ((grid >> 8) & 0x3F) + 1)

    # Primitive block writer

    def block_writer(self, state, slots, entries, coverage):
        if coverage is None or state.prim_overflow:
            return None

        if len(set(slots)) != 3:
            raise AssertionError("binned triangle with a repeated slot")

        # Close the block when the new records do not fit. A vertex is found
        # by the cache write that it came from, so a triangle held behind a
        # clip finds the vertex that it read, whatever the pieces read since.
        versions = [entry.version for entry in entries]
        new = [version for version in versions if version not in state.placed]
        if state.records is not None and \
                len(state.records) + len(new) > BLOCK_RECORDS:
            self.close_block(state)
            state.block_number += 1
        if state.records is None:
            if state.block_number == PRIM_BLOCKS:
                state.prim_overflow = True
                return None
            state.records = []
            state.placed = {}

        indices = []
        for version, entry in zip(versions, entries):
            if version not in state.placed:
                state.placed[version] = len(state.records)
                state.records.append(entry.entry)
            indices.append(state.placed[version])
        pointer = (state.block_number << 21 | indices[2] << 14
                   | indices[1] << 7 | indices[0])
        state.binned += 1
        self.walk(state, pointer, *coverage)
        return pointer

    def close_block(self, state):
        base = (self.registers["PRIM_BASE"] << 8) + BLOCK_BYTES * state.block_number
        for index, record in enumerate(state.records):
            self.memory.write(base + 12 * index, record, 12)
        state.blocks_written += 1
        state.records = None
        state.placed = {}

    # Walker and lanes

    def walk(self, state, pointer, box, edges):
        for tx, ty in walk_tiles(box, edges, self.lanes):
            self.append(state, tx, ty, pointer)
        self.statistics.binned.append(group_count(box, self.lanes))

    # List banks

    def append(self, state, tx, ty, pointer):
        tile = GRID_LIMIT * ty + tx
        self.appended.append(tile)
        bank = bank_of(tx, ty, self.lanes)
        self.track_store(state, bank, *group_of(tx, ty, self.lanes))
        base = self.registers["LIST_BASE"] << 8
        self.statistics.appends += 1

        # Open the head block with its empty markers
        tile_list = state.tiles.get(tile)
        if tile_list is None:
            tile_list = state.tiles[tile] = TileList(tile)
            for word in range(tile_list.fill):
                self.memory.write_word(base + 32 * tile + 4 * word, EMPTY_MARKER)
        if tile_list.overflow:
            return

        self.memory.write_word(
            base + 32 * tile_list.block + 4 * tile_list.fill, pointer)
        tile_list.fill += 1
        tile_list.count = min(tile_list.count + 1, COUNT_LIMIT)
        if tile_list.fill < LIST_WORDS:
            return

        # Link a new block, or stop the list at the link limit
        if state.links[bank] < self.registers["LIST_LINKS"] & LINK_FIELD:
            link = LINK_BASE + self.lanes * state.links[bank] + bank
            state.links[bank] += 1
            self.memory.write_word(base + 32 * tile_list.block + 28, link)
            tile_list.block = link
            tile_list.fill = 0
        else:
            state.list_overflow = True
            tile_list.overflow = True

    # Count write-combining misses for the case summaries
    def track_store(self, state, bank, gx, gy):
        entry = (gy & 7) << 2 | (gx & 3)
        store = state.open_tiles[bank]
        if store[entry] != (gx, gy):
            self.statistics.misses += 1
            store[entry] = (gx, gy)

    # Pass end

    def end_pass(self):
        state = self.current
        if state.records is not None:
            self.close_block(state)

        # Write the tail array
        base = self.registers["TAIL_BASE"] << 8
        for tile in range(TILES):
            tile_list = state.tiles.get(tile)
            entry = 0
            if tile_list is not None:
                entry = (tile_list.block | tile_list.fill << 16
                         | tile_list.count << 19 | 1 << 32)
            self.memory.write(base + 8 * tile, entry, 8)

        # Write the completion record
        flags = int(state.prim_overflow) | int(state.list_overflow) << 1
        words = [flags, state.received, state.binned, state.blocks_written,
                 sum(state.links), state.dropped_pieces, state.number, 0]
        record = 0
        for index, word in enumerate(words):
            record |= word << (32 * index)
        self.memory.write(self.registers["DONE_ADDR"] << 8, record, 32)

        self.passes += 1
        self.current = None
        self.completions.append(words)
        self.pass_tiles.append({tile: (tile_list.block, tile_list.fill, tile_list.count)
                                for tile, tile_list in state.tiles.items()})


def triangle_setup(points, cull, width, height):
    (x0, y0), (x1, y1), (x2, y2) = points
    area = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)
    if area == 0:
        return None

    # Apply the cull mode
    front = (area > 0) != bool(cull & 4)
    if (front and cull & 2) or (not front and cull & 1):
        return None

    # Clamp the box to the grid
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    box = (max(min(xs) >> TILE_SHIFT, 0),
           min((max(xs) - 1) >> TILE_SHIFT, width - 1),
           max(min(ys) >> TILE_SHIFT, 0),
           min((max(ys) - 1) >> TILE_SHIFT, height - 1))
    if box[0] > box[1] or box[2] > box[3]:
        return None

    # Order the edges for a positive area
    if area < 0:
        points = [points[0], points[2], points[1]]
    edges = []
    for index in range(3):
        ax, ay = points[index]
        bx, by = points[(index + 1) % 3]
        edges.append((ax, ay, bx - ax, by - ay))
    return box, edges


def group_count(box, lanes=4):
    width, height = group_shape(lanes)
    tx_lo, tx_hi, ty_lo, ty_hi = box
    return (tx_hi // width - tx_lo // width + 1) * (ty_hi // height - ty_lo // height + 1)


def walk_tiles(box, edges, lanes=4):
    width, height = group_shape(lanes)
    tx_lo, tx_hi, ty_lo, ty_hi = box
    for gy in range(ty_lo // height, ty_hi // height + 1):
        for gx in range(tx_lo // width, tx_hi // width + 1):
            for lane in range(lanes):
                tx = width * gx + lane % width
                ty = height * gy + lane // width
                if tx_lo <= tx <= tx_hi and ty_lo <= ty <= ty_hi \
                        and covers(edges, tx, ty):
                    yield tx, ty


def covers(edges, tx, ty):
    for ax, ay, dx, dy in edges:
        px = tx << TILE_SHIFT if dy > 0 else (tx + 1) << TILE_SHIFT
        py = (ty + 1) << TILE_SHIFT if dx > 0 else ty << TILE_SHIFT
        if dx * (py - ay) - dy * (px - ax) <= 0:
            return False
    return True
