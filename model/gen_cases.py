# Test case generator

import argparse
import math
import os
import random
import sys
import time

from . import caseio, vertex
from .builder import Builder, bases
from .tiler_model import StimulusError, LANE_COUNTS, group_shape, walk_tiles
from .vertex import GUARD_BAND

TILE = 32
CULL_BACK, CULL_FRONT, CULL_NEGATIVE = 1, 2, 4
NEAR_PLANE = 0.5
FAR_PLANE = 64.0
PRIM_TRIANGLES_FOR_OVERFLOW = 2048 * 42 + 1


def require(condition, text):
    if not condition:
        raise StimulusError("case premise failed: " + text)


def tile_number(tx, ty):
    return 64 * ty + tx


def standard_view(builder):
    builder.viewport(1024.0, 1024.0, -1024.0, 1024.0)


def perspective_weight(row):
    return (1 + (7 * row % 32) / 32) * 2.0 ** (row % 3 - 1)


# Geometry

def mesh(builder, columns, rows, origin, step, weight=None):
    weight = weight or (lambda row: 1.0)

    def place(row, column):
        return builder.screen_vertex(origin[0] + step * column, origin[1] + step * row,
                                     (row + 8) / 64, weight(row))

    # Send each vertex row with the quads that it completes
    above = [place(0, column) for column in range(columns + 1)]
    for row in range(1, rows + 1):
        below = [place(row, 0)]
        for column in range(columns):
            below.append(place(row, column + 1))
            builder.triangle(above[column], above[column + 1], below[column + 1])
            builder.triangle(above[column], below[column + 1], below[column])
        above = below


def batched_mesh(builder, columns, rows, origin, step, batch_rows, weight, depth=8, measured=False):

    def place(row, column):
        return builder.screen_vertex(origin[0] + step * column, origin[1] + step * row,
                                     (row + depth) / 64, weight(row))

    # Send each batch of vertex rows, then the quads that they complete. The
    # idle makes the triangles of a batch wait for all of its vertices, so a
    # measured batch gives one vertex burst and one triangle burst.
    above = [place(0, column) for column in range(columns + 1)]
    for first in range(0, rows, batch_rows):
        if measured:
            builder.idle(64)
            builder.phase(1)
        grid = [above]
        builder.reserved = {handle.slot for handle in above}
        for row in range(first + 1, min(first + batch_rows, rows) + 1):
            grid.append([place(row, column) for column in range(columns + 1)])
        builder.reserved = set()
        builder.idle(1)
        for upper, lower in zip(grid, grid[1:]):
            for column in range(columns):
                builder.triangle(upper[column], upper[column + 1], lower[column + 1])
                builder.triangle(upper[column], lower[column + 1], lower[column])
        if measured:
            builder.phase(2)
        above = grid[-1]


def random_triangles(builder, source, count, area, size, weights=(1.0,)):
    left, top, right, bottom = area
    scale_z, offset_z = builder.view[4:]
    for index in range(count):
        cx = source.uniform(left, right)
        cy = source.uniform(top, bottom)
        corners = [(cx + source.uniform(-size, size), cy + source.uniform(-size, size))
                   for corner in range(3)]
        depth = offset_z + scale_z * source.uniform(0.05, 0.95)
        builder.screen_triangle(corners, depth=depth, w=source.choice(weights))


def guard_band_triangles(builder, source, count, grid):
    # Each triangle has one long edge through a random point of the grid,
    # with both ends far out in the guard band. The long edge takes each
    # place in the vertex order in turn.
    scale_x, offset_x, scale_y, offset_y = builder.view[:4]
    centre = (offset_x, offset_y)
    reach = (0.98 * GUARD_BAND * abs(scale_x), 0.98 * GUARD_BAND * abs(scale_y))
    builder.config("GRID", (grid[0] - 1) | (grid[1] - 1) << 8)

    def band_point():
        return tuple(centre[axis] + source.uniform(-reach[axis], reach[axis]) for axis in range(2))

    def room(point, direction):
        return min((centre[axis] + math.copysign(reach[axis], direction[axis]) - point[axis])
                   / direction[axis] for axis in range(2) if abs(direction[axis]) > 1e-9)

    for index in range(count):
        point = (source.uniform(0, TILE * grid[0]), source.uniform(0, TILE * grid[1]))
        angle = source.uniform(0, 2 * math.pi)
        ends = []
        for direction in ((math.cos(angle), math.sin(angle)), (-math.cos(angle), -math.sin(angle))):
            length = source.uniform(0.5, 1.0) * room(point, direction)
            ends.append((point[0] + length * direction[0], point[1] + length * direction[1]))

        # rotate so that the long edge starts at vertex index mod 3
        corners = [band_point()] + ends
        shift = (1 - index) % 3
        corners = corners[shift:] + corners[:shift]
        builder.screen_triangle(corners, depth=source.uniform(0.05, 0.95),
                                w=source.choice((1.0, 0.375, 6.0)))


def random_vertex(builder, source, behind=False):
    # w over a wide exponent range, x and y mostly inside the guard band
    w = source.uniform(1.0, 2.0) * 2.0 ** source.randint(-30, 30)

    def lateral():
        draw = source.random()
        if draw < 0.1:
            return 0.0
        if draw < 0.25:
            return source.uniform(-1.0, 1.0) * 2.0 ** source.randint(-60, -1) * w
        if draw < 0.9:
            return source.uniform(-GUARD_BAND, GUARD_BAND) * w
        return source.choice((-1.0, 1.0)) * source.uniform(GUARD_BAND * 1.001, 3 * GUARD_BAND) * w

    # depth anywhere in range, or behind the near plane
    z = source.uniform(0.0, 1.0) * w * 2.0 ** -source.choice((0, 0, 0, source.randint(1, 40)))
    if behind:
        if source.random() < 0.5:
            z = -source.uniform(0.01, 1.0) * w
        else:
            w = -w
    return builder.vertex(lateral(), lateral(), z, w)


def random_vertex_triangles(builder, source, count):
    # One triangle in three has a vertex behind the near plane, so the clip
    # beats show the stored records of the other two
    for index in range(count):
        behind = index % 3 == 2
        handles = [random_vertex(builder, source, behind and corner == 0) for corner in range(3)]
        source.shuffle(handles)
        builder.triangle(*handles)


def region_pair(builder, x0, y0, span, flip, depth=0.5, reverse=False):
    size = span * TILE
    corners = [(x0, y0), (x0 + size, y0), (x0 + size, y0 + size), (x0, y0 + size)]
    a, b, c, d = [builder.screen_vertex(px, py, depth) for px, py in corners]
    for first, second, third in ([(a, b, d), (b, c, d)] if flip else [(a, b, c), (a, c, d)]):
        if reverse:
            builder.triangle(first, third, second)
        else:
            builder.triangle(first, second, third)


def tile_pool(builder, tx, ty, count=5, depth=0.5):
    offsets = [(-12, -13), (11, -12), (13, 8), (0, 13), (-13, 6)][:count]
    return [builder.screen_vertex(TILE * tx + TILE / 2 + dx, TILE * ty + TILE / 2 + dy, depth)
            for dx, dy in offsets]


def tiles_of(builder, records):
    coverage = builder.model.setup(records)
    return [] if coverage is None else [tile_number(tx, ty) for tx, ty in walk_tiles(*coverage, builder.lanes)]


def eye_vertex(builder, x, y, distance, slot=None):
    depth = (distance - NEAR_PLANE) * FAR_PLANE / (FAR_PLANE - NEAR_PLANE)
    return builder.vertex(x, y, depth, distance, slot=slot)


# Cases

def case_workload(lanes):
    builder = Builder("workload", lanes)
    standard_view(builder)
    builder.start_pass(bases(0), cull=CULL_BACK)

    # Run the sustained mesh in batches of six vertex rows
    batched_mesh(builder, 16, 24, (64, 64), 16, 6, weight=perspective_weight)

    # Measure a decal mesh over six rows of it, whose tiles are open
    batched_mesh(builder, 16, 6, (64, 256), 16, 6, weight=perspective_weight, depth=4,
                 measured=True)
    groups = builder.model.statistics.binned
    require(len(groups) == 960 and max(groups) == 1, "mesh triangles in one tile group")

    # Cover one open set of 32 tiles per bank. The first triangle opens
    # every tile, and the idle lets it finish before the measured ones.
    # Every triangle covers all of them, and the last one fills the blocks
    # of its last tile group, so the list writes of that group mark the
    # phase's last appends.
    source = random.Random(1)
    builder.config("GRID", 7 | 15 << 8)
    builder.model.log = []
    for index in range(46):
        if index == 1:
            builder.idle(1000)
            builder.phase(3, payload=bases(0)[1] << 32, whole=True)
        jitter = [source.randint(-40, 40) for _ in range(6)]
        builder.screen_triangle([(-64 + jitter[0], -64 + jitter[1]),
                                 (1112 + jitter[2], -64 + jitter[3]),
                                 (-64 + jitter[4], 1624 + jitter[5])],
                                depth=0.25 + index / 64)
    last = builder.model.log[-1]
    builder.phase(4, payload=last[4])
    builder.model.log = None
    tiles = builder.model.current.tiles
    require(len(last[5]) == 128 and all(tiles[tile].fill == 0 for tile in last[5][-4:]),
            "the last large triangle fills the blocks of its last tile group")
    builder.end_pass()
    require(builder.model.completions[0][3] >= 3, "at least three primitive blocks")

    # Cover a whole grid of fresh tiles in a pass of its own, with two
    # triangles whose corners are given in 1/256 pixel
    builder.start_pass(bases(0, 2))
    misses = builder.model.statistics.misses
    builder.phase(5, payload=bases(0, 2)[1] << 32, whole=True)
    near, far = -1_700_000 / 256, 2_200_000 / 256
    builder.screen_triangle([(near, near), (far, near), (near, far)])
    builder.screen_triangle([(far, near), (far, far), (near, far)])
    builder.phase(6)
    builder.end_pass()
    require(builder.model.statistics.misses - misses >= 4096, "every tile of the grid opened")

    # Fill 32 tiles in step, eight per bank, from empty lists in a new pass.
    # Every triangle covers the whole 8x4 grid, so every tile takes the same
    # appends. The measured triangles follow enough others to fill setup's
    # queues, and cover eight rounds of seven.
    builder.start_pass(bases(0, 1), grid=(8, 4))
    corners = [(-64, -64), (600, -64), (-64, 400), (-40, -50), (640, -30), (-30, 420)]
    pool = [builder.screen_vertex(px, py, 0.5) for px, py in corners]
    shapes = [(0, 1, 2), (3, 4, 5), (0, 4, 2), (3, 1, 5)]
    for index in range(24 + 57):
        if index == 24:
            builder.phase(7)
        builder.triangle(*(pool[corner] for corner in shapes[index % 4]))
    builder.phase(8)
    builder.end_pass()
    marker = [item for item in builder.items if item[0] == caseio.PHASE and item[1] == 7][0]
    require(marker[2] == 56 * 32, "every measured triangle covers 32 tiles")
    return builder, [
        "Mesh of 16x24 quads in batches of six vertex rows, then a decal mesh",
        "of 16x6 quads over open tiles (phases 1 and 2), 45 large triangles",
        "over the same 8x16 tiles (phases 3 and 4). A second pass covers the",
        "whole 64x64 grid of fresh tiles with two triangles (phases 5 and 6),",
        "and a third bins triangles that each cover all 32 tiles of an 8x4",
        "grid (phases 7 and 8).",
    ]


def case_large(lanes):
    builder = Builder("large", lanes)
    standard_view(builder)
    builder.start_pass(bases(1), grid=(40, 48))

    # Repeat triangles over one open region
    for index in range(6):
        region_pair(builder, 0, 0, 8, flip=index % 2, reverse=index % 3 == 2,
                    depth=0.1 + index / 16)

    # Alternate regions that share write-combining indices in every bank.
    # They lie four group columns or 16 tiles apart.
    width = group_shape(lanes)[0]
    across = 4 * width
    for index, (x0, y0) in enumerate([(0, 16), (0, 0), (across, 0), (0, 0), (0, 16),
                                      (across, 0), (0, 0), (across, 16), (0, 16)]):
        region_pair(builder, TILE * x0, TILE * y0, 8, flip=index % 2)

    # Add random large triangles, some partly off the grid
    source = random.Random(2)
    random_triangles(builder, source, 12, (-100, -100, 1380, 1640), 400,
                     weights=(1.0, 0.625, 3.5, 0.09375))

    # Add thin slivers
    builder.screen_triangle([(10, 900), (1270, 905), (1270, 907)])
    builder.screen_triangle([(700, 3), (703, 1530), (705, 1530)])

    # Bin a triangle whose box is in the grid but which touches no tile
    builder.screen_triangle([(-200, 20), (20, -200), (-200, -200)])

    # Run edges through tile corners
    builder.screen_triangle([(64, 64), (128, 64), (64, 128)])
    corner = (TILE * (10 - 10 % width), TILE * 10)
    far = (corner[0] + 128, corner[1] + 128)
    builder.screen_triangle([corner, (corner[0], far[1]), (far[0], corner[1])])

    # Move the group corner vertex of that negative triangle to v1, then v2
    # The edge from v1 to v2 is then 0 at the corner, and its negation in
    # setup carries through all 48 bits.
    builder.screen_triangle([(far[0], corner[1]), corner, (corner[0], far[1])])
    builder.screen_triangle([(corner[0], far[1]), (far[0], corner[1]), corner])

    # Keep each lane inside the box and the grid. The edges of the first
    # triangle pass tile (1,0), which lies outside its box. On a 5x3 grid the
    # last group holds column 5 and row 3, which do not exist.
    listed = []
    builder.screen_triangle([(2, 4), (30, 16), (2, 28)])
    require(builder.model.appended == [tile_number(0, 0)], "(2,4) (30,16) (2,28) in tile (0,0) alone")
    builder.config("GRID", 4 | 2 << 8)
    for corners in ([(150, 10), (400, 12), (152, 90)], [(10, 70), (140, 80), (60, 150)],
                    [(170, 20), (300, 30), (200, 60)]):
        builder.screen_triangle(corners)
        listed += builder.model.appended
    require(tile_number(4, 0) in listed and tile_number(4, 2) in listed, "tiles (4,0) and (4,2) listed")
    require(all(t % 64 < 5 and t // 64 < 3 for t in listed), "nothing listed outside the 5x3 grid")

    # Run long edges across a small grid from vertices far out in the guard
    # band, so that edge products and edge values reach their upper bits
    source = random.Random(12)
    guard_band_triangles(builder, source, 12, (8, 8))
    builder.viewport(4096.0, 1024.0, -4096.0, 1024.0)
    guard_band_triangles(builder, source, 12, (64, 2))
    guard_band_triangles(builder, source, 12, (2, 64))
    standard_view(builder)

    builder.end_pass()
    return builder, [
        "Large triangles over open tiles, regions sharing write-combining",
        "indices (evict and reopen), list blocks filling, link allocation,",
        "random large triangles of both windings, slivers, corner touches,",
        "long edges across small grids from far out in the guard band.",
    ]


def case_config(lanes):
    builder = Builder("config", lanes)
    source = random.Random(3)
    everywhere = (0, 0, 2048, 2048)
    standard_view(builder)
    builder.start_pass(bases(2), cull=CULL_BACK)
    random_triangles(builder, source, 20, everywhere, 120, weights=(1.0, 2.0))

    # Move the viewport by one register write with seven vertices in the
    # vertex stage. The burst's last vertex is named at once, so the write is
    # accepted in the next cycle and the vertex after it is presented in the
    # cycle after that. Culling is off, so that every triangle shows its
    # records.
    builder.config("CULL", 0)
    anchor = [builder.screen_vertex(px, py) for px, py in ((300, 300), (420, 310))]
    builder.idle(32)
    burst = [builder.screen_vertex(300 + 24 * k, 420 + 9 * k) for k in range(7)]
    builder.triangle(anchor[0], anchor[1], burst[6])
    builder.viewport(1024.0, 1100.0, -1024.0, 1024.0)
    after = [builder.screen_vertex(px, py) for px, py in ((310, 520), (460, 530), (380, 600))]
    builder.triangle(burst[0], burst[3], after[0])
    builder.triangle(after[0], after[1], after[2])
    builder.triangle(burst[1], burst[5], after[1])
    builder.triangle(burst[2], burst[4], after[2])
    builder.config("CULL", CULL_BACK)

    # Change the viewport with vertices right behind it
    builder.viewport(512.0, 600.0, -512.0, 700.0, 0.5, 0.25)
    random_triangles(builder, source, 20, (100, 200, 1100, 1200), 100, weights=(1.5, 0.5))
    builder.viewport(-700.0, 1000.0, 900.0, 900.0)
    random_triangles(builder, source, 12, (300, 0, 1700, 1800), 100)
    standard_view(builder)

    # Step through the cull modes
    for cull in (CULL_FRONT, 0, CULL_BACK | CULL_FRONT, CULL_NEGATIVE | CULL_BACK,
                 CULL_NEGATIVE | CULL_FRONT, CULL_NEGATIVE, CULL_BACK):
        builder.config("CULL", cull)
        random_triangles(builder, source, 8, everywhere, 150)

    # Step through grid sizes
    builder.config("CULL", 0)
    for width, height in ((5, 3), (13, 9), (1, 1), (64, 7), (2, 64), (64, 64)):
        builder.config("GRID", (width - 1) | (height - 1) << 8)
        random_triangles(builder, source, 8, (0, 0, 2 * TILE * width, 2 * TILE * height), 160)

    # Write unlisted register addresses
    builder.raw_config(0x06, 0x00010000)
    builder.raw_config(0x1F, 0xFFFFFFFF)
    builder.raw_config(0xFF, 0x12345678)

    # Clamp positions and depths
    builder.config("GRID", 11 | 11 << 8)
    builder.viewport(8192.0, 1024.0, -8192.0, 1024.0, 2.0, -0.5)
    builder.screen_triangle([(-40000, 100), (50000, 300), (1000, 1500)], depth=-0.4)
    builder.screen_triangle([(100, -45000), (250, 41000), (350, 200)], depth=1.4, w=2.0)
    builder.screen_triangle([(300, 200), (500, 220), (350, 400)], depth=0.5)

    # Send denormal inputs
    builder.config("GRID", 63 | 63 << 8)
    standard_view(builder)
    corners = [
        (0x00000001, 0x3D000000, 0x00400000, 0x3F800000),
        (0x3D800000, 0x807FFFFF, 0x3F000000, 0x3F800000),
        (0x80000000, 0xBD800000, 0x00000000, 0x3F800000),
    ]
    handles = [builder.vertex_bits(sum(bits << (32 * lane) for lane, bits in enumerate(lanes)))
               for lanes in corners]
    builder.triangle(*handles)
    builder.triangle(handles[0], handles[2], handles[1])

    # Send random vertices over wide exponent ranges through varied viewports
    source = random.Random(13)
    builder.config("GRID", 7 | 7 << 8)
    for index in range(4):
        scale_x, scale_y = (source.choice((-1.0, 1.0)) * 2.0 ** source.uniform(7, 14) for _ in range(2))
        builder.viewport(scale_x, source.uniform(-4096, 4096), scale_y, source.uniform(-4096, 4096),
                         source.uniform(0.25, 4.0), source.uniform(-0.5, 0.5))
        random_vertex_triangles(builder, source, 18)
    standard_view(builder)

    builder.end_pass()
    return builder, [
        "Viewport changes with vertices right behind them, every cull mode,",
        "grid size changes, unlisted registers, position and depth clamps,",
        "denormal inputs, random vertices over wide exponent ranges, front",
        "end at full rate.",
    ]


def case_clip(lanes):
    builder = Builder("clip", lanes)
    standard_view(builder)
    builder.start_pass(bases(3), grid=(48, 48))

    def eye(x, y, distance, slot=None):
        return eye_vertex(builder, 0.1 * x, 0.1 * y, distance, slot)

    # Load the vertices of the packets behind the clipped triangles
    early = [eye(x, y, 2.0) for x, y in
             ((-0.9, -0.7), (0.9, -0.6), (0.1, 0.9), (-0.6, 0.6), (0.7, 0.8))]
    builder.triangle(early[0], early[1], early[3])

    # Clip one vertex, with packets presented behind it on the same tiles.
    # The clipped triangle waits for its last vertex in the vertex stage, and
    # ten packets follow it back to back, more than the block takes before
    # clip_valid rises.
    builder.triangle(eye(-0.5, -0.3, 2.0), eye(0.6, -0.2, 3.0), eye(0.0, 0.5, 0.2))
    for first, second, third in ((0, 1, 2), (1, 4, 2), (0, 2, 3), (0, 1, 4), (1, 2, 3),
                                 (0, 3, 4), (2, 3, 4), (1, 3, 4), (0, 2, 4), (0, 1, 3)):
        builder.triangle(early[first], early[second], early[third])

    # Repeat it with the queue's head held behind a large triangle and eight
    # small ones, which fill the block writer and the math pipeline. The
    # packets behind the clipped triangle then fill the post-read queue
    # before clip_valid rises. The clipped triangle's last vertex recycles
    # the slot of the last small triangle, so it is still in the vertex
    # stage when the triangle is accepted.
    builder.screen_triangle([(0, 0), (512, 0), (0, 512)])
    spare = eye(0.3, 0.1, 2.0)
    for index in range(8):
        builder.triangle(early[index % 2], early[2 + index % 3], spare if index == 7 else early[4])
    builder.triangle(eye(-0.5, -0.2, 2.0), eye(0.6, -0.3, 3.0), eye(0.1, 0.5, 0.2, spare.slot))
    for first, second, third in ((0, 1, 2), (1, 4, 2), (0, 2, 3), (0, 1, 4), (1, 2, 3),
                                 (0, 3, 4), (2, 3, 4), (1, 3, 4), (0, 2, 4), (0, 1, 3)):
        builder.triangle(early[first], early[second], early[third])

    # Clip two vertices, one of them behind the eye
    builder.triangle(eye(-0.4, 0.1, 1.5), eye(0.3, -0.5, -1.0), eye(0.5, 0.4, 0.3))

    # Change the viewport right after a clip
    builder.triangle(eye(0.2, 0.2, 0.1), eye(0.8, 0.1, 2.5), eye(0.4, 0.9, 1.2))
    builder.viewport(900.0, 1100.0, -900.0, 1000.0)
    builder.triangle(eye(-0.3, -0.3, 1.5), eye(0.5, -0.2, 1.5), eye(0.1, 0.6, 1.5))
    standard_view(builder)

    # Present a vertex behind a viewport write while the clipped triangle
    # ahead of the write waits for its last vertex in the vertex stage. The
    # vertex is still waiting when clip_valid rises, and the clipper's
    # vertices follow it, but only it takes the new viewport. Its triangle
    # lists other tiles under the old viewport.
    builder.triangle(eye(-0.5, -0.4, 1.8), eye(0.6, -0.5, 2.4), eye(0.1, 0.5, 0.2))
    old_state = builder.model.signed_state()
    builder.viewport(1024.0, 1300.0, -1024.0, 1024.0)
    late = builder.screen_vertex(1030, 1400, 0.4, early=True)
    builder.triangle(early[0], late, early[1])
    records = [builder.model.cache[handle.slot].entry for handle in (early[0], late, early[1])]
    late_tiles = builder.model.appended
    standard_view(builder)

    # Leave nothing, with one vertex on the plane and two behind it
    builder.triangle(eye(0.1, 0.1, NEAR_PLANE), eye(0.5, 0.0, 0.25), eye(0.0, 0.5, 0.3))

    # Keep pieces in clip layout with a vertex outside the guard band
    builder.triangle(eye(-2.0, 0.0, 0.3), eye(300.0, 5.0, 2.0), eye(-5.0, 8.0, 1.0))
    builder.triangle(eye(-0.5, -0.5, 1.0), eye(95.0, 0.0, 1.0), eye(-0.5, 0.5, 1.0))

    # Cull the pieces, then a culled and a rejected packet behind them
    builder.config("CULL", CULL_BACK)
    builder.triangle(eye(-0.6, 0.2, 0.15), eye(0.4, -0.7, 4.0), eye(0.6, 0.6, 2.0))
    builder.triangle(early[0], early[3], early[1])
    builder.triangle(early[0], early[1], early[3])
    builder.triangle(eye(0.0, 0.0, 70.0), eye(1.0, 0.0, 80.0), eye(0.0, 1.0, 90.0))
    builder.config("CULL", 0)

    # End the pass right after a clip on the same tiles
    builder.triangle(early[0], early[1], early[4])
    builder.triangle(eye(-0.7, -0.5, 0.05), eye(0.9, -0.4, 2.2), eye(0.2, 0.8, 1.7))
    builder.end_pass()

    require(builder.model.statistics.markers == 1, "one marker")
    stale = vertex.screen_record(late.data, old_state)
    stale_tiles = tiles_of(builder, [records[0], stale, records[2]])
    require(vertex.record_position(stale) != vertex.record_position(records[1]),
            "the late vertex moves with the viewport")
    require(late_tiles and sorted(late_tiles) != sorted(stale_tiles),
            "the late vertex's triangle lists other tiles under the old viewport")
    require(builder.model.completions[0][5] >= 2, "pieces dropped for clip layout")

    early_reader_between_clips(builder)
    return builder, [
        "Clipped triangles: pieces on shared tiles with packets presented",
        "behind them, a viewport change after a clip, a vertex waiting behind",
        "a viewport change as clip_valid rises, a marker, pieces dropped for",
        "clip layout, pass end right after a clip, an early vertex's reader",
        "between two clips.",
    ]


def record_index(entry, slot):
    return entry[4] >> 7 * entry[1].index(slot) & 0x7F


def record_indices(entry):
    return tuple(entry[4] >> 7 * index & 0x7F for index in range(3))


def delay_clip(builder, x0, y0, slots=(None, None, None)):
    # Delay the clip behind a large triangle, so that the triangles held
    # behind it are accepted before clip_valid rises
    corners = ((x0 - 200, y0 - 300), (x0 + 300, y0 - 300), (x0 - 200, y0 + 200))
    builder.triangle(*[builder.screen_vertex(px, py, 0.7, slot=slot)
                       for (px, py), slot in zip(corners, slots)])


def behind_vertex(builder, x0, y0, slot=None):
    return eye_vertex(builder, (x0 + 60 - 1024) / 1024 * 0.3, (1024 - y0 - 200) / 1024 * 0.3, 0.3, slot)


def reported_reuse(builder, origin, culled):
    # Replay the reported case with its own slots. The clipper writes its
    # first vertex into V's slot, and its only piece reads it first.
    x0, y0 = origin
    old, left, right = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4, slot=slot)
                        for (dx, dy), slot in (((40, 10), 103), ((10, 70), 43), ((90, 60), 37))]
    if culled:
        builder.triangle(old, left, old)
    else:
        builder.triangle(old, left, right)
    first = builder.model.log[-1]
    delay_clip(builder, x0, y0, (93, 42, 11))
    behind = behind_vertex(builder, x0, y0, 68)

    def answer():
        points = [builder.clip_vertex(builder.point(x0 + dx, y0 + dy, 0.3), slot)
                  for (dx, dy), slot in (((70, 40), 103), ((120, 30), 120), ((100, 90), 121))]
        builder.piece(*points, last=True)

    held = [(right, old, left)] + ([(left, right, old)] if culled else [])
    start = len(builder.model.log)
    builder.triangle(left, right, behind, held=held, answer=answer)
    entries = builder.model.log[start:]
    piece, stored = entries[1], entries[2:]
    require([entry[3] for entry in entries] == ["clipped", "binned"] + ["binned"] * len(held),
            "reported case binned: %s" % [entry[3] for entry in entries])
    require(piece[1] == [103, 120, 121] and piece[2][0], "the piece reads the clipper's vertex first")
    if culled:
        require(first[3] == "culled", "zero-area first triangle culled")
        require(record_index(stored[0], 103) > record_index(piece, 121),
                "held triangle appends V")
        require(record_index(stored[1], 103) == record_index(stored[0], 103),
                "second held triangle reuses V's record")
    else:
        require(record_indices(first) == (0, 1, 2) and record_indices(piece) == (6, 7, 8),
                "records 0 to 2 for the first triangle and 6 to 8 for the piece")
        require(record_indices(stored[0]) == (2, 0, 1), "held triangle lists (2, 0, 1)")


def held_behind_clip(builder, origin, first_reader, cull=0):
    # Hold two triangles behind a clip whose clipper rewrites one of their
    # slots. The first piece reads the new vertex first and reaches the block
    # writer ahead of the held triangles, which must still list the old
    # vertex, from its first reader's record when there is one.
    x0, y0 = origin
    old, left, right = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4)
                        for dx, dy in ((40, 10), (10, 70), (90, 60))]
    if first_reader == "binned":
        builder.triangle(old, left, right)
    elif first_reader == "culled":
        builder.triangle(old, left, old)
    first = builder.model.log[-1]
    delay_clip(builder, x0, y0)
    behind = behind_vertex(builder, x0, y0)
    builder.config("CULL", cull)
    log_start = len(builder.model.log)
    earlier = len(builder.model.current.records)
    builder.triangle(left, right, behind, held=[(right, old, left), (left, right, old)],
                     answer_slots=[old.slot])

    # Read the clipper's vertex again after the answer
    newer = builder.owner[old.slot]
    later = (newer, left, right)
    if builder.model.setup([builder.model.cache[handle.slot].entry for handle in later]) is None:
        later = (left, newer, right)
    builder.triangle(*later)
    builder.config("CULL", 0)

    # Check that the held triangles share the old vertex's record and the
    # later reader reuses the piece's record of the new one
    entries = builder.model.log[log_start:]
    outcomes = [(kind, outcome) for kind, slots, fresh, outcome, pointer, tiles in entries]
    pieces = [entry for entry in entries if entry[0] != 0]
    held, second, reader = entries[-3:]
    require(held[1] == [right.slot, old.slot, left.slot] and held[3] == "binned"
            and second[3] == "binned" and reader[3] == "binned",
            "held triangles and later reader binned: %s" % outcomes)
    require(pieces[0][2][pieces[0][1].index(old.slot)], "first piece reads the new vertex first")
    require(held[2][1] == (first_reader == "none"), "held triangle reads the old vertex first")
    kept = record_index(held, old.slot)
    if first_reader == "binned":
        require(kept == record_index(first, old.slot), "held triangle reuses the first reader's record")
    else:
        require(kept >= earlier and all(kept != record_index(piece, old.slot)
                                        for piece in pieces if piece[4] is not None),
                "held triangle appends the old vertex")
    require(record_index(second, old.slot) == kept, "second held triangle reuses the old vertex's record")
    if pieces[0][4] is not None:
        require(record_index(reader, old.slot) == record_index(pieces[0], old.slot),
                "later reader reuses the first piece's record")
    return outcomes


def rewritten_twice(builder, origin):
    # The clipper writes the held triangle's slot twice, each vertex read
    # first by a piece
    x0, y0 = origin
    old, left, right = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4)
                        for dx, dy in ((40, 10), (10, 70), (90, 60))]
    builder.triangle(old, left, right)
    first = builder.model.log[-1]
    delay_clip(builder, x0, y0)
    behind = behind_vertex(builder, x0, y0)

    def answer():
        newer = builder.clip_vertex(builder.point(x0 + 70, y0 + 40, 0.3), old.slot)
        extra = builder.clip_vertex(builder.point(x0 + 120, y0 + 30, 0.3), None)
        builder.piece(newer, extra, left)
        newest = builder.clip_vertex(builder.point(x0 + 60, y0 + 100, 0.3), old.slot)
        builder.piece(newest, right, extra, last=True)

    start = len(builder.model.log)
    builder.triangle(left, right, behind, held=[(right, old, left)], answer=answer)
    entries = builder.model.log[start:]
    require([entry[3] for entry in entries] == ["clipped", "binned", "binned", "binned"],
            "slot rewritten twice, all binned: %s" % [entry[3] for entry in entries])
    first_piece, second_piece, held = entries[1:]
    require(first_piece[2][0] and second_piece[2][0], "each piece reads its vertex first")
    require(len({record_index(first, old.slot), record_index(first_piece, old.slot),
                 record_index(second_piece, old.slot)}) == 3, "three records of the slot")
    require(record_index(held, old.slot) == record_index(first, old.slot),
            "held triangle reuses the first reader's record")


def piece_reads_held(builder, origin):
    # A piece names a front-end vertex that a held triangle read first, in a
    # slot whose older vertex has a record in the open block
    x0, y0 = origin
    old, left, right = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4)
                        for dx, dy in ((40, 10), (10, 70), (90, 60))]
    builder.triangle(old, left, right)
    first = builder.model.log[-1]
    delay_clip(builder, x0, y0)
    newer = builder.screen_vertex(x0 + 50, y0 + 20, 0.45, slot=old.slot)
    behind = behind_vertex(builder, x0, y0)

    def answer():
        extra = builder.clip_vertex(builder.point(x0 + 120, y0 + 30, 0.3), None)
        builder.piece(newer, extra, left, last=True)

    start = len(builder.model.log)
    builder.triangle(left, right, behind, held=[(right, newer, left)], answer=answer)
    entries = builder.model.log[start:]
    require([entry[3] for entry in entries] == ["clipped", "binned", "binned"],
            "piece and held triangle binned: %s" % [entry[3] for entry in entries])
    piece, held = entries[1:]
    require(held[2][1] and not piece[2][0], "the held triangle reads the vertex first")
    require(record_index(piece, old.slot) != record_index(first, old.slot),
            "the piece appends the newer vertex")
    require(record_index(held, old.slot) == record_index(piece, old.slot),
            "the held triangle reuses the piece's record")


def fill_block(builder, x0, y0, room):
    # Append small triangles until room records are left in the open block
    room = 128 - room - len(builder.model.current.records)
    while room > 0:
        corners = [builder.screen_vertex(x0 + dx, y0 + dy, 0.5) for dx, dy in ((4, 4), (20, 6), (8, 24))]
        if room < 3:
            corners[room:] = filler[room:]
        builder.triangle(*corners)
        filler = corners
        room -= 3


def piece_opens_block(builder, origin):
    # Fill the open block so that the piece opens the next one, and the held
    # triangles must append the old vertex there
    x0, y0 = origin
    old, left, right = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4)
                        for dx, dy in ((40, 10), (10, 70), (90, 60))]
    fill_block(builder, x0, y0, 6)
    builder.triangle(old, left, right)
    delay_clip(builder, x0, y0)
    require(len(builder.model.current.records) == 128, "block full after the first reader")
    behind = behind_vertex(builder, x0, y0)
    start = len(builder.model.log)
    builder.triangle(left, right, behind, held=[(right, old, left), (left, right, old)],
                     answer_slots=[old.slot])
    entries = builder.model.log[start:]
    pieces = [entry for entry in entries if entry[0] != 0]
    held, second = entries[-2:]
    block = pieces[0][4] >> 21
    require(record_indices(pieces[0]) == (0, 1, 2) and held[4] >> 21 == block,
            "the first piece opens a block, and the held triangles list in it")
    require(record_index(held, old.slot) not in [record_index(piece, old.slot) for piece in pieces]
            and record_index(second, old.slot) == record_index(held, old.slot),
            "held triangles append the old vertex in the new block")


def later_piece_opens_block(builder, origin):
    # Seven pieces each make three held vertices stale, which fills the held
    # table and the open block, and the eighth piece opens the next block.
    # The held triangles must append every old vertex there rather than keep
    # its record in the closed block. A ninth piece comes between the opening
    # and the held triangles.
    x0, y0 = origin
    corners = ((0, 0), (30, 4), (6, 40))
    olds = [[builder.screen_vertex(x0 + 36 * (number % 4) + dx, y0 + 50 * (number // 4) + dy, 0.4)
             for dx, dy in corners] for number in range(7)]
    fill_block(builder, x0, y0, 45)
    firsts = []
    for triple in olds:
        builder.triangle(*triple)
        firsts.append(builder.model.log[-1])
    delay_clip(builder, x0, y0)
    clipped = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4) for dx, dy in ((150, 10), (170, 60))]
    behind = behind_vertex(builder, x0, y0)

    def answer():
        for number, triple in enumerate(olds):
            builder.piece(*[builder.clip_vertex(builder.point(x0 + 36 * (number % 4) + dx + 2,
                                                              y0 + 50 * (number // 4) + dy + 2, 0.3),
                                                handle.slot)
                            for (dx, dy), handle in zip(corners, triple)])
        require(len(builder.model.current.records) == 128, "block full after the seventh piece")
        extra = [builder.clip_vertex(builder.point(x0 + dx, y0 + dy, 0.3), None)
                 for dx, dy in ((160, 100), (200, 110), (170, 140))]
        builder.piece(*extra)
        builder.piece(extra[0], extra[2], extra[1], last=True)

    held = [(triple[2], triple[0], triple[1]) for triple in olds]
    start = len(builder.model.log)
    builder.triangle(clipped[0], clipped[1], behind, held=held, answer=answer)
    entries = builder.model.log[start:]
    require([entry[3] for entry in entries] == ["clipped"] + ["binned"] * 16,
            "pieces and held triangles binned: %s" % [entry[3] for entry in entries])
    block = firsts[0][4] >> 21
    stale, opening, held = entries[1:8], entries[8:10], entries[10:]
    require(all(entry[4] >> 21 == block and all(entry[2]) for entry in stale),
            "the first seven pieces read their new vertices first in the full block")
    require(record_indices(opening[0]) == (0, 1, 2)
            and all(entry[4] >> 21 == block + 1 for entry in opening + held),
            "the eighth piece opens a block, and the ninth and the held triangles list in it")
    require(all(min(record_indices(entry)) > 2 for entry in held)
            and len({index for entry in held for index in record_indices(entry)}) == 21,
            "held triangles append every old vertex in the new block")


def stale_triple(builder, origin):
    # The clipper rewrites all three slots of two held triangles, so that its
    # piece keeps three records in the held table
    x0, y0 = origin
    olds = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4) for dx, dy in ((40, 10), (10, 70), (90, 60))]
    builder.triangle(*olds)
    first = builder.model.log[-1]
    delay_clip(builder, x0, y0)
    behind = behind_vertex(builder, x0, y0)

    def answer():
        newer = [builder.clip_vertex(builder.point(x0 + dx, y0 + dy, 0.3), handle.slot)
                 for (dx, dy), handle in zip(((70, 40), (120, 30), (60, 100)), olds)]
        builder.piece(*newer, last=True)

    held = [(olds[2], olds[0], olds[1]), (olds[1], olds[2], olds[0])]
    start = len(builder.model.log)
    builder.triangle(olds[1], olds[2], behind, held=held, answer=answer)
    entries = builder.model.log[start:]
    require([entry[3] for entry in entries] == ["clipped", "binned", "binned", "binned"],
            "piece and held triangles binned: %s" % [entry[3] for entry in entries])
    piece = entries[1]
    require(all(piece[2]), "the piece reads all three new vertices first")
    for entry in entries[2:]:
        require(all(record_index(entry, handle.slot) == record_index(first, handle.slot)
                    for handle in olds), "held triangles reuse the first reader's records")


def handed_from_buffer(builder, origin):
    # As piece_reads_held, but the piece that takes over the held triangle's
    # first read waits in setup's piece buffer. Pieces of 8x8 tiles ahead of
    # it keep the walker busy and fill setup's pipeline, so that a piece
    # arriving finds the one before it still at the head of setup.
    x0, y0 = origin
    old, left, right = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4)
                        for dx, dy in ((40, 10), (10, 70), (90, 60))]
    builder.triangle(old, left, right)
    first = builder.model.log[-1]
    delay_clip(builder, x0, y0)
    newer = builder.screen_vertex(x0 + 50, y0 + 20, 0.45, slot=old.slot)
    behind = behind_vertex(builder, x0, y0)

    wide_pieces = 10

    def answer():
        wide = [builder.clip_vertex(builder.point(x0 + dx, y0 + dy, 0.3), None)
                for dx, dy in ((-250, -250), (6, -250), (-250, 6))]
        for number in range(wide_pieces):
            builder.piece(*wide)
        extra = builder.clip_vertex(builder.point(x0 + 120, y0 + 30, 0.3), None)
        builder.piece(newer, extra, left)
        builder.piece(extra, wide[0], left, last=True)

    start = len(builder.model.log)
    builder.triangle(left, right, behind, held=[(right, newer, left)], answer=answer)
    entries = builder.model.log[start:]
    require([entry[3] for entry in entries] == ["clipped"] + ["binned"] * (wide_pieces + 3),
            "pieces and held triangle binned: %s" % [entry[3] for entry in entries])
    piece, held = entries[-3], entries[-1]
    require(held[2][1] and not piece[2][0], "the held triangle reads the vertex first")
    require(record_index(piece, old.slot) != record_index(first, old.slot),
            "the piece appends the newer vertex")
    require(record_index(held, old.slot) == record_index(piece, old.slot),
            "the held triangle reuses the piece's record")


def two_held_readers(builder, origin, culled):
    # Hold two triangles that read different vertices of slot 21: A, and B
    # that the front end writes there four cycles after the first of them.
    # The first piece reads B first, and the last piece reads C, which the
    # clipper writes into the slot after it.
    x0, y0 = origin
    fill_block(builder, x0, y0, 0)
    old, left, right = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4, slot=slot)
                        for (dx, dy), slot in (((40, 10), 21), ((10, 70), 66), ((90, 60), 126))]
    if culled:
        builder.triangle(old, left, old)
    else:
        builder.triangle(old, left, right)
    first = builder.model.log[-1]
    delay_clip(builder, x0, y0, (93, 42, 37))
    behind = behind_vertex(builder, x0, y0, 68)
    newer = []

    def recycle():
        newer.append(builder.screen_vertex(x0 + 50, y0 + 20, 0.45, slot=old.slot))

    def second():
        builder.triangle(left, right, newer[0])

    def answer():
        points = [builder.clip_vertex(builder.point(x0 + dx, y0 + dy, 0.3), slot)
                  for (dx, dy), slot in (((120, 30), 120), ((100, 90), 121))]
        builder.piece(newer[0], *points)
        points = [builder.clip_vertex(builder.point(x0 + dx, y0 + dy, 0.3), slot)
                  for (dx, dy), slot in (((70, 40), 21), ((130, 80), 122), ((60, 110), 123))]
        builder.piece(*points, last=True)

    start = len(builder.model.log)
    builder.triangle(left, right, behind, held=[(right, old, left), recycle, second], answer=answer)
    entries = builder.model.log[start:]
    require([entry[3] for entry in entries] == ["clipped"] + ["binned"] * 4,
            "two held readers binned: %s" % [entry[3] for entry in entries])
    pieces, held = entries[1:3], entries[3:]
    require(held[1][2][2] and not pieces[0][2][0] and pieces[1][2][0],
            "H2 reads B first, ahead of the first piece, and the last piece reads C first")
    if culled:
        require(first[3] == "culled" and record_indices(pieces[0]) == (3, 4, 5)
                and record_indices(pieces[1]) == (6, 7, 8),
                "zero-area first triangle culled, records 3 to 8 for the pieces")
        require(record_indices(held[0]) == (9, 10, 11), "the first held triangle appends A")
    else:
        require(record_indices(first) == (0, 1, 2) and record_indices(pieces[0]) == (6, 7, 8)
                and record_indices(pieces[1]) == (9, 10, 11),
                "records 0 to 2 for the first triangle, 6 to 11 for the pieces")
        require(record_indices(held[0]) == (2, 0, 1), "the first held triangle lists (2, 0, 1)")
    require(record_index(held[1], old.slot) == record_index(pieces[0], old.slot),
            "the second held triangle reuses B's record")


def held_behind_two_clips(builder, origin, rewritten):
    # Hold H behind two clipped triangles, T1 and T2. T1's clipper writes W
    # into H's slot 116, and H2, held behind T2 alone, reads W. T2's clipper
    # writes the slot again after a piece of its own.
    x0, y0 = origin
    fill_block(builder, x0, y0, 0)
    old, left, right = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4, slot=slot)
                        for (dx, dy), slot in (((40, 10), 116), ((10, 70), 73), ((90, 60), 11))]
    if not rewritten:
        builder.triangle(old, left, right)
    first = builder.model.log[-1]
    delay_clip(builder, x0, y0, (81, 57, 21))
    behind = behind_vertex(builder, x0, y0, 68)
    newer = []

    # Make T1's piece large, so that H2 is accepted before T2's clip_valid
    def first_answer():
        newer.append(builder.clip_vertex(builder.point(x0 + 70, y0 + 40, 0.3), old.slot))
        points = [builder.clip_vertex(builder.point(x0 + dx, y0 + dy, 0.3), slot)
                  for (dx, dy), slot in (((600, 30), 120), ((100, 600), 121))]
        builder.piece(newer[0], *points, last=True)

    def second_answer():
        points = [builder.clip_vertex(builder.point(x0 + dx, y0 + dy, 0.3), slot)
                  for (dx, dy), slot in (((130, 20), 122), ((150, 70), 123), ((110, 90), 124))]
        if rewritten:
            builder.piece(*points)
            newest = builder.clip_vertex(builder.point(x0 + 60, y0 + 110, 0.3), old.slot)
            builder.piece(points[0], points[1], newest, last=True)
        else:
            builder.piece(*points, last=True)

    def second_clip():
        builder.triangle(right, behind, left, answer=second_answer,
                         held=[lambda: builder.triangle(left, newer[0], right)] if rewritten else [])

    start = len(builder.model.log)
    builder.triangle(left, right, behind, held=[second_clip, (right, old, left)], answer=first_answer)
    entries = builder.model.log[start:]
    count = 2 if rewritten else 1
    pieces, held = [entries[1]] + entries[3:-count], entries[-count:]
    require([entry[3] for entry in entries] == ["clipped", "binned", "clipped"] + ["binned"] * (2 * count),
            "held behind two clips: %s" % [entry[3] for entry in entries])
    require(held[0][1] == [right.slot, old.slot, left.slot] and held[0][2][1] == rewritten,
            "H reads A, first unless A has a binned reader")
    if rewritten:
        require(min(record_indices(held[0])) > max(record_indices(pieces[-1])),
                "H appends y, A and x")
        require(record_index(held[1], old.slot) == record_index(pieces[0], old.slot)
                and record_indices(held[1])[::2] == (record_indices(held[0])[2], record_indices(held[0])[0]),
                "H2 reuses W's record and H's records of x and y")
    else:
        require(record_indices(held[0]) == (2, 0, 1), "H reuses A's record")


def held_clip_after_rewrite(builder, origin, order):
    # Hold H, which goes to the clipper itself, and H2 behind T1. Both read A
    # in slot 52, and T1's clipper then writes W there. H's beats must carry
    # A, and its first piece names slot 52 again without a write, so it reads
    # W. H2 is binned after H's answer and must list A. With "read", T0 bins
    # A first and T1's piece reads W first. With "unread", A has no binned
    # reader and H's piece reads W first. With "behind", A lies behind the
    # near plane, so its beat is in clip layout, and there is no H2.
    x0, y0 = origin
    slot = 52
    if order != "behind":
        fill_block(builder, x0, y0, 0)
        old = builder.screen_vertex(x0 + 40, y0 + 10, 0.4, slot=slot)
    else:
        old = eye_vertex(builder, (x0 + 40 - 1024) / 1024 * 0.3, (1024 - y0 - 10) / 1024 * 0.3, 0.3, slot)
    stored = [builder.model.cache[slot].entry]
    left, right = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4, slot=number)
                   for (dx, dy), number in (((10, 70), 88), ((90, 60), 29))]
    if order == "read":
        builder.triangle(old, left, right)
        first = builder.model.log[-1]
    delay_clip(builder, x0, y0, (81, 57, 21))
    behind = behind_vertex(builder, x0, y0, 68)
    newer = []

    # Write W into A's slot, and read it first in T1's last piece unless
    # H's piece is to read it first
    def first_answer():
        newer.append(builder.clip_vertex(builder.point(x0 + 70, y0 + 40, 0.3), slot))
        stored.append(builder.model.cache[slot].entry)
        corners = (((120, 30), 120), ((100, 90), 121), ((140, 70), 124))
        points = [builder.clip_vertex(builder.point(x0 + dx, y0 + dy, 0.3), number)
                  for (dx, dy), number in corners[:3 if order == "unread" else 2]]
        if order == "unread":
            builder.piece(*points, last=True)
        else:
            builder.piece(newer[0], *points, last=True)

    def second_answer():
        points = [builder.clip_vertex(builder.point(x0 + dx, y0 + dy, 0.3), number)
                  for (dx, dy), number in (((20, 110), 122), ((80, 120), 123))]
        builder.piece(newer[0], *points)
        builder.piece(points[1], points[0], right, last=True)

    def second_clip():
        if order == "behind":
            builder.triangle(right, old, left, answer=second_answer)
        else:
            builder.triangle(old, right, behind, answer=second_answer)

    held = [second_clip] + ([(right, old, left)] if order != "behind" else [])
    start = len(builder.items)
    log_start = len(builder.model.log)
    builder.triangle(left, right, behind, held=held, answer=first_answer)

    # Check the order, H's beats and the records that H2 lists
    entries = builder.model.log[log_start:]
    outcomes = [entry[3] for entry in entries]
    require(outcomes == ["clipped", "binned", "clipped", "binned", "binned"] + ["binned"] * (order != "behind"),
            "held clip after a rewrite: %s" % outcomes)
    beats = [payload for kind, aux, payload in builder.items[start:] if kind == caseio.CLIP_BEAT]
    formats = [aux & 1 for kind, aux, payload in builder.items[start:] if kind == caseio.CLIP_BEAT]
    place = 1 if order == "behind" else 0
    require(len(beats) == 6 and beats[3 + place] == stored[0] != stored[1]
            and formats[3 + place] == (order == "behind"),
            "H's beat of slot 52 carries A, not W")
    piece, own_piece = entries[1], entries[3]
    require(own_piece[1][0] == slot and own_piece[2][0] == (order == "unread")
            and (order == "unread" or piece[2][0]),
            "H's first piece reads W, first with unread")
    if order == "behind":
        return
    second = entries[-1]
    if order == "read":
        require(record_indices(first) == (0, 1, 2) and record_indices(second) == (2, 0, 1),
                "H2 reuses T0's records and lists (2, 0, 1)")
    else:
        require(record_index(second, slot) > max(record_indices(own_piece) + record_indices(piece)),
                "H2 appends A")


def held_chain(builder, origin, count, spread, again):
    # Hold triangles that setup reads in consecutive cycles. H1 reads A
    # first as its v0, and each later one names as its v0 a vertex whose
    # binned reader has left setup, so that it must open a class of its own.
    # With again, H1' follows H1 and must join A's class. The first spread
    # triangles name three vertices of their own, and the others the
    # clipped triangle's two front vertices.
    x0, y0 = origin
    builder.idle(400)
    left, right = [builder.screen_vertex(x0 + dx, y0 + dy, 0.4) for dx, dy in ((10, 70), (90, 60))]
    triples = []
    for number in range(count):
        own = 3 if number < spread else 1
        corners = [builder.screen_vertex(x0 + 6 * number + dx, y0 + 4 * number + dy, 0.4)
                   for dx, dy in ((40, 10), (20, 40), (60, 50))[:own]]
        triples.append(corners + [left, right][:3 - own])
    for triple in triples[1:]:
        builder.triangle(*triple)
    readers = builder.model.log[1 - count:]
    delay_clip(builder, x0, y0)
    behind = behind_vertex(builder, x0, y0)

    # Rewrite every v0 slot in the answer, each new vertex read first by a
    # piece, so that every class of the chain turns stale
    def answer():
        corners = ((50, 20), (90, 30), (60, 60))
        newer = []
        while len(newer) < count or len(newer) % 3:
            number = len(newer)
            dx, dy = corners[number % 3]
            slot = triples[number][0].slot if number < count else None
            newer.append(builder.clip_vertex(builder.point(x0 + 4 * number + dx, y0 + 4 * number + dy, 0.3),
                                             slot))
        for number in range(0, len(newer), 3):
            builder.piece(*newer[number:number + 3], last=number + 3 == len(newer))

    held = [tuple(triple) for triple in triples]
    if again:
        held.insert(1, (triples[0][0], triples[0][2], triples[0][1]))
    start = len(builder.model.log)
    builder.triangle(behind, left, right, held=held, answer=answer)
    entries = builder.model.log[start:]
    require([entry[3] for entry in entries[1:]] == ["binned"] * (len(entries) - 1),
            "held chain binned: %s" % [entry[3] for entry in entries])
    pieces, chain = entries[1:-len(held)], entries[-len(held):]
    first = record_index(chain[0], triples[0][0].slot)
    require(chain[0][2][0] and not any(entry[2][0] for entry in chain[1:])
            and all(first not in record_indices(piece) for piece in pieces),
            "H1 reads A first and appends it")
    if again:
        require(record_index(chain[1], triples[0][0].slot) == first, "H1' reuses H1's record of A")
        chain = chain[:1] + chain[2:]
    require(all(record_indices(entry) == record_indices(reader) for entry, reader in zip(chain[1:], readers)),
            "each later held triangle keeps its reader's records")


def held_chains(builder):
    # Run the chains in a pass ahead of the rest of the case, while setup
    # numbers its classes as it did from reset. A wrong class hit that comes
    # to nothing earlier can leave a class counted forever, and the chains
    # would then never use it.
    builder.start_pass(bases(4, 3), grid=(64, 64))
    for number, (count, spread, again) in enumerate(((6, 0, True), (7, 7, False), (7, 2, False),
                                                     (7, 4, False), (7, 1, False), (6, 3, True))):
        held_chain(builder, (300 + 250 * number, 1700), count, spread, again)
    builder.end_pass()


def held_mixture(builder, source, origin):
    # Hold triangles behind one to three clips, with the front end's
    # recycles of their slots between them, and answers whose clipper names
    # and rewrites those slots. Each clipped triangle names two slots of its
    # own, which nothing rewrites before its beats.
    x0, y0 = origin

    def place(depth):
        return builder.point(x0 + source.randrange(160), y0 + source.randrange(160), depth)

    pool = [builder.vertex(*place(0.4)) for number in range(5)]
    for number in range(source.randrange(3)):
        builder.triangle(*source.sample(pool, 3))
    if source.randrange(3) == 0:
        builder.triangle(pool[0], pool[1], pool[0])
    clips = source.randrange(1, 4)
    anchors = [[builder.vertex(*place(0.4)) for corner in range(2)] for number in range(clips)]

    behind = behind_vertex(builder, x0, y0)

    # Delay the clips behind a large triangle and small ones that fill the
    # math pipeline and the block writer, so that the first clipped
    # triangle waits at the head of setup until the walk ends
    delay_clip(builder, x0, y0)
    fillers = [builder.vertex(*place(0.6)) for number in range(3)]
    for number in range(8):
        builder.triangle(*fillers[number % 3:], *fillers[:number % 3])
    spares = []
    for number in range(2):
        spares.append(builder.allocate(exclude=[handle.slot for handle in pool + sum(anchors, [behind])]
                                       + spares))

    # Recycle a slot that a held triangle has read, where there is one
    read = set()

    def held_triangle():
        triple = source.sample(pool, 3)
        read.update(handle.slot for handle in triple)
        builder.triangle(*triple)

    def recycle():
        index = source.choice([index for index, handle in enumerate(pool) if handle.slot in read]
                              or range(len(pool)))
        pool[index] = builder.vertex(*place(0.45), slot=pool[index].slot)

    def answer():
        named = {}
        pieces = source.randrange(1, 4)
        for number in range(pieces):
            for write in range(source.randrange(3)):
                if source.randrange(2):
                    index = source.randrange(len(pool))
                    pool[index] = builder.clip_vertex(place(0.3), pool[index].slot)
                else:
                    slot = source.choice(spares)
                    named[slot] = builder.clip_vertex(place(0.3), slot)
            builder.piece(*source.sample(pool + list(named.values()), 3), last=number == pieces - 1)

    def clipped(number):
        return lambda: builder.triangle(*anchors[number], behind, answer=answer)

    # Hold at most five packets behind the first clipped triangle, which
    # with it fill setup's post-read queue while the fillers wait, and up
    # to three recycles after the first held triangle
    steps = [held_triangle] * source.randrange(6 - clips) + [recycle] * source.randrange(4)
    source.shuffle(steps)
    held = [clipped(number) for number in range(1, clips)] + [held_triangle] + steps
    builder.triangle(*anchors[0], behind, held=held, answer=answer)
    builder.triangle(*source.sample(pool, 3))


def held_triangles(builder):
    # Triangles held behind clips in a pass of their own on the 64x64 grid
    builder.start_pass(bases(4, 1), grid=(64, 64))
    reported_reuse(builder, (300, 400), False)
    reported_reuse(builder, (700, 400), True)
    for number, (first_reader, cull) in enumerate((("binned", 0), ("culled", 0), ("none", 0),
                                                   ("binned", CULL_FRONT))):
        held_behind_clip(builder, (300 + 400 * number, 1200), first_reader, cull)
    rewritten_twice(builder, (1100, 400))
    piece_reads_held(builder, (1500, 400))
    piece_opens_block(builder, (1500, 1600))
    later_piece_opens_block(builder, (300, 1600))

    # Eight answers of three copies each, more in the pass than the held
    # table's 21 entries, so that only a table emptied for each answer keeps
    # them all
    for origin in ((700, 1600), (1100, 1600), (300, 800), (700, 800),
                   (1100, 800), (1500, 800), (1700, 1200), (1700, 400)):
        stale_triple(builder, origin)
    handed_from_buffer(builder, (1700, 1700))
    two_held_readers(builder, (500, 600), False)
    two_held_readers(builder, (900, 600), True)
    held_behind_two_clips(builder, (1300, 600), True)
    held_behind_two_clips(builder, (1700, 600), False)

    # Mix held triangles, recycles and rewrites at random
    source = random.Random(21)
    for number in range(16):
        held_mixture(builder, source, (600 + 260 * (number % 4), 600 + 260 * (number // 4)))

    # Clip a held triangle after the answer ahead of it rewrote one of its slots
    for number, order in enumerate(("read", "unread", "behind")):
        held_clip_after_rewrite(builder, (500 + 400 * number, 1000), order)
    builder.end_pass()


def case_hazards(lanes):
    builder = Builder("hazards", lanes)
    builder.model.log = []
    standard_view(builder)
    held_chains(builder)
    width = group_shape(lanes)[0]
    builder.start_pass(bases(4), grid=(8 * width, 16), cull=CULL_BACK)

    # Load every pool ahead of the packets, so that they run back to back.
    # Tile U shares tile A's bank, and the shared tile also its
    # write-combining index.
    tile_a = tile_pool(builder, 0, 0)
    tile_u = tile_pool(builder, width, 0, 3)
    tile_v = tile_pool(builder, 1, 0, 3)
    tile_w = tile_pool(builder, 0, 1, 3)
    tile_x = tile_pool(builder, 3, 3, 3)
    tile_shared = tile_pool(builder, 4 * width, 0, 4)
    tile_fresh = tile_pool(builder, 4, 6, 4)
    tile_p = tile_pool(builder, 10, 2, 4)
    partner = 10 + width
    right = TILE * partner + 30
    strip = [builder.screen_vertex(px, py) for px, py in
             ((322, 66), (right - 4, 70), (326, 92), (right, 94))]
    builder.idle(8)

    def pool(handles, first, second, third):
        builder.triangle(handles[first], handles[second], handles[third])

    # Append to one tile 1 to 4 cycles apart
    pool(tile_a, 0, 1, 2)
    pool(tile_a, 0, 2, 3)
    pool(tile_u, 0, 1, 2)
    pool(tile_a, 0, 3, 4)
    pool(tile_v, 0, 1, 2)
    pool(tile_w, 0, 1, 2)
    pool(tile_a, 1, 2, 3)
    pool(tile_v, 0, 1, 2)
    pool(tile_w, 0, 1, 2)
    pool(tile_x, 0, 1, 2)
    pool(tile_a, 1, 3, 4)

    # Cull a triangle between two appends to one tile
    pool(tile_a, 2, 3, 4)
    pool(tile_a, 4, 3, 2)
    pool(tile_a, 0, 1, 4)

    # Evict and reopen with a tile sharing the index
    pool(tile_shared, 0, 1, 2)
    pool(tile_a, 0, 1, 3)
    pool(tile_shared, 1, 2, 3)
    pool(tile_shared, 0, 2, 3)
    pool(tile_a, 0, 2, 4)
    pool(tile_u, 0, 1, 2)
    pool(tile_shared, 0, 1, 3)

    # Miss twice on a fresh tile
    pool(tile_fresh, 0, 1, 2)
    pool(tile_fresh, 0, 2, 3)

    # Fill two tiles of one bank back to back, twice. The partner's head
    # block starts width / 2 words further in, so tile P takes that many
    # appends first.
    for first, second, third in ((0, 1, 2), (0, 2, 3))[:width // 2]:
        pool(tile_p, first, second, third)
    for index in range(13):
        if index % 2:
            builder.triangle(strip[1], strip[3], strip[2])
        else:
            builder.triangle(strip[0], strip[1], strip[2])

    # Recycle a slot while its last reader waits behind a full-grid triangle
    # The full 64x64 grid takes 4,096 / LANES walker cycles, and the two
    # triangles after it fill the block writer's entry and spare registers,
    # so the last reader of the old vertex is still in setup when the new
    # one is written to the cache.
    builder.config("GRID", 63 | 63 << 8)
    builder.screen_triangle([(-600, -600), (4800, -600), (-600, 4800)], depth=0.9)
    pool(tile_u, 0, 1, 2)
    pool(tile_v, 0, 1, 2)
    log_start = len(builder.model.log)
    pool(tile_a, 0, 1, 2)
    recycled = builder.screen_vertex(20, 24, 0.3, slot=tile_a[0].slot)
    builder.triangle(recycled, tile_a[1], tile_a[2])
    builder.triangle(recycled, tile_a[2], tile_a[3])

    # Recycle it again with a culled first reader, once with the binned
    # reader right behind it and once with another triangle between them,
    # so that the binned reader meets the ended mapping in the slot table
    # rather than in the block writer's bypass
    again = builder.screen_vertex(6, 26, 0.35, slot=recycled.slot)
    builder.triangle(again, tile_a[2], tile_a[1])
    builder.triangle(again, tile_a[1], tile_a[2])
    again = builder.screen_vertex(8, 22, 0.35, slot=recycled.slot)
    builder.triangle(again, tile_a[2], tile_a[1])
    pool(tile_a, 1, 2, 3)
    builder.triangle(again, tile_a[1], tile_a[2])

    # Recycle it with a clipped first reader, whose pieces keep the new vertex
    clipped = builder.screen_vertex(12, 6, 0.4, slot=recycled.slot)
    behind = builder.vertex(-0.97, 0.99, -0.5, 1.0)
    builder.triangle(clipped, tile_a[1], behind)
    builder.triangle(tile_a[1], tile_a[2], tile_a[3])

    # Recycle it with a rejected first reader, then a binned one
    rejected = builder.vertex(9.5, 0.0, 0.5, 1.0, slot=recycled.slot)
    right = [builder.vertex(9.0, y, 0.5, 1.0) for y in (-0.5, 0.5)]
    builder.triangle(rejected, right[0], right[1])
    last = builder.screen_vertex(24, 8, 0.45, slot=recycled.slot)
    builder.triangle(last, tile_a[1], tile_a[2])

    builder.end_pass()

    # Check that each new vertex of the recycled slot takes a new record
    slot = recycled.slot
    readers = [entry for entry in builder.model.log[log_start:] if slot in entry[1]]
    firsts = [outcome for kind, slots, fresh, outcome, pointer, tiles in readers
              if fresh[slots.index(slot)]]
    require(firsts == ["binned", "culled", "culled", "clipped", "rejected", "binned"],
            "first readers of the recycled slot: %s" % firsts)
    generations = []
    for kind, slots, fresh, outcome, pointer, tiles in readers:
        if fresh[slots.index(slot)]:
            generations.append(set())
        if pointer is not None and generations:
            generations[-1].add(pointer >> 7 * slots.index(slot) & 0x7F)
    binned = [indices for indices in generations if indices]
    require(len(binned) == 5 and all(len(indices) == 1 for indices in binned)
            and all(a != b for a, b in zip(binned, binned[1:])),
            "recycled slots take new records: %s" % binned)
    tiles = builder.model.pass_tiles[-1]
    require(tiles[tile_number(partner, 2)][0] == tiles[tile_number(10, 2)][0] + lanes,
            "two tiles of one bank filling back to back")

    held_triangles(builder)
    early_readers_then_recycle(builder)
    return builder, [
        "List writer hazards: a pass of chains of held triangles read in",
        "consecutive cycles, whose classes turn stale, appends to one tile 1 to",
        "4 cycles apart, T-U-T and T-culled-T in one bank, evict and reopen,",
        "double miss, two tiles of one bank filling back to back, slots recycled",
        "behind a full-grid triangle, a pass with triangles held behind clips",
        "whose clipper rewrites one of their slots once or twice, or all three",
        "in eight answers that make more copies than the held table holds, or",
        "whose piece reads a held triangle's vertex, straight or from setup's",
        "piece buffer, or opens a block with or after the piece that makes the",
        "vertex stale, two held triangles that read different vertices of one",
        "slot, a triangle held behind two clips, 16 random clips with held",
        "triangles, recycles and rewrites of their slots, held triangles that",
        "go to the clipper after the answer ahead rewrote one of their slots,",
        "a slot recycled behind the readers of an early vertex.",
    ]


def early_reader_between_clips(builder):
    builder.start_pass(bases(3, 1), grid=(48, 48))
    markers = builder.model.statistics.markers

    # Clip two triangles with a marker each, both accepted ahead of a
    # viewport write. Their vertex behind the plane comes last, so that the
    # first waits for it in the vertex stage while the write and the early
    # vertex are presented. The early vertex is taken as the first clip
    # begins, and its reader follows the first marker, ahead of the answer
    # to the second clip.
    near = [builder.screen_vertex(px, py, 0.0) for px, py in ((200, 180), (300, 190))]
    behind = builder.vertex(-0.7, -0.6, -0.5, 1.0)
    builder.triangle(near[0], near[1], behind)
    builder.triangle(behind, near[0], near[1])
    builder.viewport(1024.0, 1090.0, -1024.0, 1024.0)
    early = builder.screen_vertex(1250, 1300, 0.6, early=True)
    builder.triangle(early, near[0], near[1])
    require(builder.model.appended, "the early vertex's reader is binned")
    standard_view(builder)
    builder.end_pass()
    require(builder.model.statistics.markers == markers + 2, "two markers ahead of the early vertex's reader")


def early_readers_then_recycle(builder):
    builder.start_pass(bases(4, 2), cull=CULL_BACK)

    # Hold a depth write behind a full-grid triangle's walk with a binning
    # write, and park an early vertex as the clipped triangle ahead of them
    # begins. Two readers of the early vertex follow the last piece, then a
    # reader of the same other slots, whose slot is recycled long before
    # the depth write is applied.
    pool = [builder.screen_vertex(px, py, 0.4) for px, py in ((610, 600), (700, 640), (640, 700))]
    builder.screen_triangle([(-600, -600), (4800, -600), (-600, 4800)], depth=0.9)
    corners = [builder.vertex(x, y, z, 1.0)
               for x, y, z in ((-0.4, -0.3, 0.5), (0.3, -0.4, 0.5), (0.0, 0.4, -0.5))]
    builder.triangle(*corners)
    builder.config("CULL", CULL_BACK)
    builder.viewport(1024.0, 1024.0, -1024.0, 1024.0, offset_z=0.125)
    early = builder.screen_vertex(560, 650, 0.5, early=True)
    builder.triangle(early, pool[0], pool[1])
    require(builder.model.appended, "the early vertex's first reader is binned")
    builder.triangle(early, pool[1], pool[0])
    builder.triangle(pool[2], pool[0], pool[1])
    recycled = builder.screen_vertex(720, 560, 0.45, slot=pool[1].slot)
    builder.triangle(recycled, pool[2], pool[0])
    standard_view(builder)
    builder.end_pass()


def case_overflow(lanes):
    builder = Builder("overflow", lanes)
    standard_view(builder)

    # Run out of links, with three links per bank and two groups across the
    # grid
    width = group_shape(lanes)[0]
    builder.start_pass(bases(5, 0), grid=(2 * width, 2), links=3)
    for index in range(13):
        builder.screen_triangle([(-300 - index, -200), (700, -180 + index), (-250, 600)],
                                depth=0.2 + index / 64)
    for index in range(7):
        builder.screen_triangle([(-300, 2), (700, 4 + index), (-250, 30)])

    # Fill the head block of a new tile in bank 0 after the links ran out
    head = 2 * width
    shift = TILE * (head - 4)
    builder.config("GRID", (4 * width - 1) | 7 << 8)
    for index in range(12):
        builder.screen_triangle([(shift + 130 + index, 4), (shift + 158, 10), (shift + 136, 28 - index)])
    for index in range(3):
        builder.screen_triangle([(shift + 164 + index, 36), (shift + 190, 42), (shift + 170, 60 - index)])
    builder.end_pass()
    require(builder.model.pass_tiles[0][tile_number(head, 0)][:2] == (tile_number(head, 0), 7),
            "head block of tile (%d,0) full and unlinked" % head)

    # Bin with no link blocks at all
    builder.start_pass(bases(5, 1), links=0)
    pool = tile_pool(builder, 0, 4)
    other = tile_pool(builder, 1, 0)
    for first, second, third in ((0, 1, 2), (0, 2, 3), (0, 3, 4), (1, 2, 3)):
        builder.triangle(pool[first], pool[second], pool[third])
    for index in range(9):
        builder.triangle(other[index % 3], other[index % 3 + 1], other[4])
    builder.end_pass()

    # Saturate the pointer count of one long list
    builder.start_pass(bases(5, 2))
    pool = tile_pool(builder, 6, 5)
    triples = [(a, b, c) for a in range(5) for b in range(a + 1, 5) for c in range(b + 1, 5)]
    for index in range(8200):
        first, second, third = triples[index % len(triples)]
        builder.triangle(pool[first], pool[second], pool[third])
    builder.end_pass()

    flags = [words[0] for words in builder.model.completions]
    require(flags == [2, 2, 0], "list overflow in passes 0 and 1")
    require(builder.model.pass_tiles[2][tile_number(6, 5)][2] == 8191, "count saturated")
    return builder, [
        "List link overflow (LIST_LINKS 3, then 0) and a pointer count",
        "saturating at 8,191 (8,200 appends to one tile). Primitive block",
        "overflow is not covered: it needs at least %d binned triangles."
        % PRIM_TRIANGLES_FOR_OVERFLOW,
    ]


def case_passes(lanes):
    builder = Builder("passes", lanes)
    source = random.Random(7)
    standard_view(builder)

    # Send packets before the first pass
    builder.config("GRID", 63 | 63 << 8)
    kept = tile_pool(builder, 5, 3)
    builder.reserve(kept)
    builder.triangle(kept[0], kept[1], kept[2])
    builder.end_pass()

    # Use the shared tile in pass 0
    builder.start_pass(bases(6, 0), cull=CULL_BACK)
    builder.triangle(kept[0], kept[1], kept[2])
    random_triangles(builder, source, 30, (0, 0, 1024, 1024), 80)
    builder.config("PASS_START", 0)
    builder.triangle(kept[0], kept[2], kept[3])
    builder.end_pass()

    # Send packets and reserved kinds between passes
    builder.triangle(kept[1], kept[2], kept[3])
    for kind in (5, 6, 7):
        builder.packet(kind << 61)
    builder.end_pass()

    # Keep pass 1 away from the shared tile
    builder.start_pass(bases(6, 1), grid=(32, 32))
    random_triangles(builder, source, 30, (512, 512, 1024, 1024), 80)
    builder.end_pass()

    # Use the shared tile again in pass 2, at high addresses
    builder.start_pass(bases(0, 0, top=0xF0_0000_0000), cull=CULL_BACK)
    builder.triangle(kept[0], kept[1], kept[2])
    builder.triangle(kept[0], kept[3], kept[4])
    random_triangles(builder, source, 20, (0, 0, 1024, 1024), 80)
    builder.triangle(kept[0], kept[2], kept[3])
    builder.end_pass()

    shared = tile_number(5, 3)
    require([shared in tiles for tiles in builder.model.pass_tiles] == [True, False, True],
            "tile (5, 3) used in passes 0 and 2 only")
    return builder, [
        "Three passes with their own base addresses, a tile used in passes 0 and 2,",
        "packets outside a pass, PASS_START inside and PASS_END outside a pass,",
        "reserved packet kinds, cached vertices reused across passes.",
    ]


def case_backpressure(lanes):
    builder = Builder("backpressure", lanes)
    source = random.Random(8)
    standard_view(builder)
    builder.start_pass(bases(7), grid=(32, 32), cull=CULL_BACK)
    mesh(builder, 12, 12, (40, 40), 40)
    random_triangles(builder, source, 150, (0, 0, 1024, 1024), 150, weights=(1.0, 1.25))
    for index in range(4):
        region_pair(builder, 512, 512, 8, flip=index % 2)
    builder.end_pass()
    return builder, [
        "Ordinary traffic with many list, primitive block and tail writes,",
        "for write-channel back-pressure, latency and error responses.",
    ]


def case_reset(lanes):
    builder = Builder("reset", lanes)
    source = random.Random(9)
    standard_view(builder)
    builder.start_pass(bases(8), cull=CULL_BACK)
    mesh(builder, 10, 10, (200, 300), 24, weight=perspective_weight)

    # Clip one vertex of each, so that a reset can meet a clip beat
    for index in range(3):
        x = 0.2 * index - 0.2
        builder.triangle(eye_vertex(builder, x - 0.05, -0.03, 2.0), eye_vertex(builder, x + 0.06, -0.02, 3.0),
                         eye_vertex(builder, x, 0.05, 0.2))

    random_triangles(builder, source, 60, (0, 0, 2048, 2048), 120, weights=(1.0, 0.5))
    region_pair(builder, 1024, 256, 8, flip=0)
    builder.end_pass()
    require(builder.model.statistics.clipped == 3, "three clipped triangles")
    return builder, [
        "Ordinary pass with three clipped triangles, replayed from its start",
        "after each reset in mid-traffic.",
    ]


def case_bist(lanes):
    builder = Builder("bist", lanes)
    source = random.Random(10)
    standard_view(builder)
    builder.start_pass(bases(9))
    random_triangles(builder, source, 24, (0, 0, 2048, 2048), 100)
    builder.end_pass()
    return builder, [
        "Short ordinary pass, run after memory BIST.",
    ]


CASES = {
    "workload": case_workload,
    "large": case_large,
    "config": case_config,
    "clip": case_clip,
    "hazards": case_hazards,
    "overflow": case_overflow,
    "passes": case_passes,
    "backpressure": case_backpressure,
    "reset": case_reset,
    "bist": case_bist,
}

# The workload's figures and rates are required at four lanes only
FOUR_LANE_CASES = ("workload",)


def summary(builder):
    statistics = builder.model.statistics
    return ("triangles %d, binned %d, groups %d, appends %d, misses %d, clipped %d"
            % (statistics.triangles, len(statistics.binned), sum(statistics.binned),
               statistics.appends, statistics.misses, statistics.clipped))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--lanes", type=int, default=4, choices=LANE_COUNTS)
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()
    lanes = arguments.lanes

    known = [name for name in CASES if lanes == 4 or name not in FOUR_LANE_CASES]
    names = arguments.names or known
    unknown = [name for name in names if name not in known]
    if unknown:
        sys.exit("no case %s at %d lanes" % (" ".join(unknown), lanes))

    for name in names:
        start = time.time()
        builder, notes = CASES[name](lanes)
        items, lines, beats = builder.write(os.path.join(arguments.out, name), notes)
        print("%-12s items %5d  image lines %5d  passes %d  %.1f s"
              % (name, items, lines, builder.model.passes, time.time() - start))
        print("             %s" % summary(builder))


if __name__ == "__main__":
    main()
