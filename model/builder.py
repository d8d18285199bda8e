# Stimulus builder

import struct

from . import caseio, clipper, vertex
from .tiler_model import (TilerModel, StimulusError, REGISTERS, SLOTS,
                          TRIANGLE, PIECE, LAST_PIECE, MARKER,
                          triangle_packet, config_packet, link_limit)

ADDRESS = {name: address for address, name in REGISTERS.items()}
SUBPIXEL_BIAS = 128


def fixed(value):
    return int(round(value * 65536)) & 0xFFFFFFFF


def single(value):
    return struct.unpack("<f", struct.pack("<f", value))[0]


class Vertex:
    def __init__(self, slot, data):
        self.slot = slot
        self.data = data


class Builder:
    def __init__(self, name, lanes=4):
        self.name = name
        self.lanes = lanes
        self.model = TilerModel(lanes)
        self.items = []
        self.owner = [None] * SLOTS
        self.last_use = [-1] * SLOTS
        self.tick = 0
        self.view = None
        self.phase_mark = None
        self.reserved = set()
        self.waiting = {}

    # Slots

    def touch(self, slot):
        self.tick += 1
        self.last_use[slot] = self.tick

    # Recycle the least recently named slot, so that the four-cycle spacing
    # after its last packet costs nothing at full rate
    def allocate(self, exclude=()):
        return min((slot for slot in range(SLOTS)
                    if slot not in exclude and slot not in self.reserved),
                   key=lambda slot: self.last_use[slot])

    def reserve(self, handles):
        self.reserved.update(handle.slot for handle in handles)

    # Items

    def vertex(self, x, y, z, w, slot=None, exclude=(), item=caseio.VERTEX, early=False):
        data = vertex.vertex_data(x, y, z, w)
        return self.vertex_bits(data, slot, exclude, item, early)

    def vertex_bits(self, data, slot=None, exclude=(), item=caseio.VERTEX, early=False):
        if slot is None:
            slot = self.allocate(exclude)
        handle = Vertex(slot, data)
        self.owner[slot] = handle
        self.touch(slot)
        self.items.append((item, slot | (caseio.EARLY_VERTEX if early else 0), data))
        self.model.vertex(slot, data, own=item == caseio.VERTEX)
        return handle

    # A last piece or marker can release a held triangle that goes to the
    # clipper. Flag its line and follow the answer with its clip.
    def packet(self, data, item=caseio.PACKET):
        self.items.append((item, 0, data))
        beats = self.model.packet(data)
        if self.model.released is None:
            return beats
        position, handles, held, answer_slots, answer = self.waiting.pop(self.model.released)
        kind, aux, payload = self.items[position]
        self.items[position] = (kind, aux | caseio.HELD_CLIP, payload)
        self.follow_clip(beats, handles, held, answer_slots, answer)
        return []

    def triangle(self, first, second, third, kind=TRIANGLE, item=caseio.PACKET,
                 held=(), answer_slots=(), answer=None):
        handles = (first, second, third)
        for handle in handles:
            if self.owner[handle.slot] is not handle:
                raise StimulusError("slot %d no longer holds the vertex" % handle.slot)
            self.touch(handle.slot)

        # Keep the held list and answer of a held triangle until its release
        slots = [handle.slot for handle in handles]
        waits = self.model.clipping and not self.model.answering and kind == TRIANGLE
        beats = self.packet(triangle_packet(kind, slots), item)
        if waits:
            self.waiting[self.model.held_number] = (len(self.items) - 1, handles, held,
                                                     answer_slots, answer)
        elif beats:
            self.follow_clip(beats, handles, held, answer_slots, answer)
        elif held or answer_slots or answer:
            raise StimulusError("held triangles behind a triangle that is not clipped")
        return beats

    # Follow a clipped triangle with its beats, the items held behind it and
    # the clipper's answer. A held item is a triangle or a vertex of the
    # front end's own, given as a tuple of handles or a function.
    def follow_clip(self, beats, handles, held, answer_slots, answer):
        for entry, layout, last in beats:
            self.items.append((caseio.CLIP_BEAT, layout | last << 1, entry))
        for step in held:
            if callable(step):
                step()
            else:
                self.triangle(*step)
        if answer is None:
            self.respond(handles, list(answer_slots))
        else:
            answer()

    def respond(self, handles, answer_slots=()):
        polygon = clipper.clip_near([vertex.split(handle.data) for handle in handles])
        if not polygon:
            self.packet(MARKER << 61, caseio.CLIP_PACKET)
            return

        # Write the new vertices into free slots
        exclude = {handle.slot for handle in handles}
        points = []
        for origin, value in polygon:
            if origin == "old":
                points.append(handles[value])
                continue
            data = sum(bits << (32 * lane) for lane, bits in enumerate(value))
            slot = answer_slots.pop(0) if answer_slots else None
            point = self.vertex_bits(data, slot, exclude, caseio.CLIP_VERTEX)
            exclude.add(point.slot)
            points.append(point)

        # Send the fan as pieces
        pieces = clipper.fan(points)
        for index, piece in enumerate(pieces):
            kind = LAST_PIECE if index == len(pieces) - 1 else PIECE
            self.triangle(*piece, kind=kind, item=caseio.CLIP_PACKET)

    # Answer with chosen vertices and pieces rather than the clipper's own
    def clip_vertex(self, point, slot):
        return self.vertex_bits(vertex.vertex_data(*point), slot, item=caseio.CLIP_VERTEX)

    def piece(self, first, second, third, last=False):
        self.triangle(first, second, third, kind=LAST_PIECE if last else PIECE,
                      item=caseio.CLIP_PACKET)

    def config(self, name, value):
        self.packet(config_packet(ADDRESS[name], value))

    def raw_config(self, address, value):
        self.packet(config_packet(address, value))

    def idle(self, cycles):
        self.items.append((caseio.IDLE, 0, cycles))

    # Figure phases

    # A start marker counts the tiles tested for the phase's triangles after
    # the first, or for all of them with whole set. Bits above 31 of a
    # marker carry what the bench needs to find the phase's list writes.
    def phase(self, number, payload=0, whole=False):
        self.items.append((caseio.PHASE, number, payload))
        if number in (3, 5, 7):
            self.phase_mark = (len(self.items) - 1, len(self.model.statistics.binned), whole)
        elif number in (4, 6, 8):
            position, first, whole = self.phase_mark
            groups = self.model.statistics.binned[first + (0 if whole else 1):]
            kind, aux, payload = self.items[position]
            self.items[position] = (kind, aux, payload | self.lanes * sum(groups))
            self.phase_mark = None

    # Viewport and passes

    def viewport(self, scale_x, offset_x, scale_y, offset_y, scale_z=1.0, offset_z=0.0):
        # Add half a subpixel to the offsets, so that the slight underestimate
        # of the reciprocal rounds to the exact subpixel
        values = {
            "SCALE_X": fixed(scale_x), "SCALE_Y": fixed(scale_y),
            "SCALE_Z": fixed(scale_z),
            "OFFSET_X": (fixed(offset_x) + SUBPIXEL_BIAS) & 0xFFFFFFFF,
            "OFFSET_Y": (fixed(offset_y) + SUBPIXEL_BIAS) & 0xFFFFFFFF,
            "OFFSET_Z": fixed(offset_z),
        }

        # Write only the registers that change
        for name, value in values.items():
            if self.view is None or self.model.registers[name] != value:
                self.config(name, value)
        self.view = (scale_x, offset_x, scale_y, offset_y, scale_z, offset_z)

    def point(self, px, py, depth=0.5, w=1.0):
        scale_x, offset_x, scale_y, offset_y, scale_z, offset_z = self.view
        return (single((px - offset_x) / scale_x * w),
                single((py - offset_y) / scale_y * w),
                single((depth - offset_z) / scale_z * w),
                single(w))

    def screen_vertex(self, px, py, depth=0.5, w=1.0, slot=None, early=False):
        return self.vertex(*self.point(px, py, depth, w), slot=slot, early=early)

    def screen_triangle(self, corners, depth=0.5, w=1.0):
        handles = [self.screen_vertex(px, py, depth, w) for px, py in corners]
        self.triangle(*handles)
        return handles

    def start_pass(self, bases, grid=(64, 64), cull=0, links=None):
        if links is None:
            links = link_limit(self.lanes)
        self.config("GRID", (grid[0] - 1) | (grid[1] - 1) << 8)
        self.config("CULL", cull)
        for name, value in zip(("PRIM_BASE", "LIST_BASE", "TAIL_BASE", "DONE_ADDR"), bases):
            self.config(name, value >> 8)
        self.config("LIST_LINKS", links)
        self.config("PASS_START", 0)

    def end_pass(self):
        self.config("PASS_END", 0)

    # Output

    def write(self, folder, notes):
        if self.model.clipping or self.model.current is not None:
            raise StimulusError("case %s ends inside a pass or a clip episode" % self.name)
        if any(held or answer_slots or answer
               for position, handles, held, answer_slots, answer in self.waiting.values()):
            raise StimulusError("held triangles behind a held triangle that is not clipped")
        beats = self.model.memory.beats()
        items, lines = caseio.write_case(folder, self.items, beats,
                                         self.model.passes, notes, self.lanes)
        return items, lines, len(beats)


def bases(region, number=0, top=0x08_0000_0000):
    offset = top + region * 0x1000_0000 + number * 0x0100_0000
    return (offset, offset + 0x0040_0000, offset + 0x0060_0000, offset + 0x0070_0000)
