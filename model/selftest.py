# Model self-test

import random
import sys
from fractions import Fraction

from . import vertex
from .tiler_model import (TilerModel, StimulusError, PassState, triangle_setup, walk_tiles,
                          group_count, group_shape, group_of, bank_of, config_packet,
                          triangle_packet, TRIANGLE, REGISTERS)

ADDRESS = {name: address for address, name in REGISTERS.items()}
ONE = 0x3F800000
failures = []


def check(name, got, expected):
    status = "ok" if got == expected else "FAIL"
    print("%-52s %s" % (name, status))
    if got != expected:
        print("    got      %r\n    expected %r" % (got, expected))
        failures.append(name)


def pixels(corners):
    return [(256 * px, 256 * py) for px, py in corners]


def tiles(corners, width=64, height=64, cull=0):
    setup = triangle_setup(pixels(corners), cull, width, height)
    return [] if setup is None else list(walk_tiles(*setup))


def data(x, y, z, w):
    return x | y << 32 | z << 64 | w << 96


def configure(model, name, value):
    model.packet(config_packet(ADDRESS[name], value))


# Reciprocal

def test_reciprocal():
    # Seed 65280 for i = 0 refines to 2^24 - 1 (just below 2.0)
    check("reciprocal of w = 1.0", vertex.reciprocal(ONE), (16777215, 126))
    check("reciprocal of w = 2.0", vertex.reciprocal(0x40000000), (16777215, 125))

    # Seed 43577 for i = 64, then S1 = 11184734 and S2 = 11184810
    check("reciprocal of w = 3.0", vertex.reciprocal(0x40400000), (11184810, 125))


# Vertex stage

def test_vertex():
    model = TilerModel()
    for name, value in (("SCALE_X", 1024 << 16), ("OFFSET_X", 1024 << 16),
                        ("SCALE_Y", -1024 << 16), ("OFFSET_Y", 1024 << 16),
                        ("SCALE_Z", 1 << 16)):
        configure(model, name, value)

    # Place x = 0.5, y = -0.5 one subpixel left of and above 1536 pixels
    model.vertex(0, data(0x3F000000, 0xBF000000, 0x3E800000, ONE))
    x, y = vertex.record_position(model.cache[0].entry)
    check("x = 0.5 at w = 1.0 gives X = 393215", x, 393215)
    check("y = -0.5 at w = 1.0 gives Y = 393215", y, 393215)
    check("z = 0.25 at w = 1.0 gives Z = 4194303", (model.cache[0].entry >> 48) & 0xFFFFFF, 4194303)
    check("RW of w = 1.0 is 0x7effff", model.cache[0].entry >> 72, 0x7EFFFF)

    # Round to the exact subpixel with half a subpixel of offset
    model.packet(triangle_packet(TRIANGLE, (0, 0, 0)))
    configure(model, "OFFSET_X", (1024 << 16) + 128)
    model.vertex(1, data(0x3F000000, 0xBF000000, 0x3E800000, ONE))
    check("offset bias gives X = 393216", vertex.record_position(model.cache[1].entry)[0], 393216)

    # Outcodes on the guard band and near planes
    check("x = 8w is inside", vertex.outcode(data(0x41000000, 0, 0, ONE)), 0)
    check("x just above 8w is right", vertex.outcode(data(0x41000001, 0, 0, ONE)), vertex.RIGHT)
    check("z = w is inside", vertex.outcode(data(0, 0, ONE, ONE)), 0)
    check("w = 0 is near", vertex.outcode(data(0, 0, 0, 0)), vertex.NEAR)
    check("denormal w reads as zero", vertex.outcode(data(0, 0, 0, 0x00000010)), vertex.NEAR)
    check("z = -0.0 is inside", vertex.outcode(data(0, 0, 0x80000000, ONE)), 0)
    check("denormal -x reads as zero", vertex.outcode(data(0x80000001, 0, 0, 0x00000010)),
          vertex.NEAR)


# Tile coverage

def test_coverage():
    check("(2,4) (30,16) (2,28) lies in tile (0,0) only",
          tiles([(2, 4), (30, 16), (2, 28)]), [(0, 0)])
    check("(2,2) (60,2) (2,60) misses tile (1,1)",
          tiles([(2, 2), (60, 2), (2, 60)]), [(0, 0), (1, 0), (0, 1)])
    check("edge through the corner of tile (1,1) misses it",
          tiles([(0, 0), (64, 0), (0, 64)]), [(0, 0), (1, 0), (0, 1)])
    check("negative area gives the same tiles",
          tiles([(0, 0), (0, 64), (64, 0)]), [(0, 0), (1, 0), (0, 1)])
    check("box ending on a tile border stops there",
          tiles([(0, 0), (32, 0), (0, 32)]), [(0, 0)])
    check("back face culled with CULL = 1",
          tiles([(0, 0), (0, 64), (64, 0)], cull=1), [])
    check("front face culled with CULL = 6",
          tiles([(0, 0), (0, 64), (64, 0)], cull=6), [])
    check("width 5 walks columns 0 to 4 only",
          sorted({tx for tx, ty in tiles([(-500, -500), (2000, -500), (-500, 2000)], 5, 2)}),
          [0, 1, 2, 3, 4])


def overlap_area(corners, tx, ty):
    polygon = [tuple(map(Fraction, point)) for point in corners]
    for axis, bound, keep_above in ((0, tx << 13, True), (0, (tx + 1) << 13, False),
                                    (1, ty << 13, True), (1, (ty + 1) << 13, False)):
        clipped = []
        for index, start in enumerate(polygon):
            end = polygon[(index + 1) % len(polygon)]
            start_inside = (start[axis] >= bound) == keep_above or start[axis] == bound
            end_inside = (end[axis] >= bound) == keep_above or end[axis] == bound
            if start_inside:
                clipped.append(start)
            if start_inside != end_inside:
                ratio = (bound - start[axis]) / (end[axis] - start[axis])
                clipped.append((start[0] + ratio * (end[0] - start[0]),
                                start[1] + ratio * (end[1] - start[1])))
        polygon = clipped
        if not polygon:
            return 0
    return abs(sum(polygon[index - 1][0] * point[1] - point[0] * polygon[index - 1][1]
                   for index, point in enumerate(polygon)))


def test_overlap():
    # Compare the corner test with the exact overlap of triangle and tile
    source = random.Random(5)
    mismatches = 0
    for trial in range(150):
        size = source.choice([300, 3000, 20000, 60000])
        cx, cy = source.randint(-20000, 150000), source.randint(-20000, 150000)
        corners = [(cx + source.randint(-size, size), cy + source.randint(-size, size))
                   for corner in range(3)]
        corners = [(8192 * round(x / 8192), 8192 * round(y / 8192)) if source.random() < 0.2
                   else (x, y) for x, y in corners]
        width, height = source.randint(1, 64), source.randint(1, 64)
        setup = triangle_setup(corners, 0, width, height)
        walked = set() if setup is None else set(walk_tiles(*setup))
        xs = [x >> 13 for x, y in corners]
        ys = [y >> 13 for x, y in corners]
        exact = {(tx, ty)
                 for tx in range(max(min(xs) - 1, 0), min(max(xs) + 2, width))
                 for ty in range(max(min(ys) - 1, 0), min(max(ys) + 2, height))
                 if overlap_area(corners, tx, ty) > 0}
        mismatches += walked != exact
    check("150 random triangles list exactly the overlapped tiles", mismatches, 0)


# Whole block

def test_block():
    model = TilerModel()
    for name, value in (("SCALE_X", 1024 << 16), ("OFFSET_X", (1024 << 16) + 128),
                        ("SCALE_Y", -1024 << 16), ("OFFSET_Y", (1024 << 16) + 128),
                        ("SCALE_Z", 1 << 16), ("GRID", 4 | 3 << 8),
                        ("PRIM_BASE", 0x1000), ("LIST_BASE", 0x2000),
                        ("TAIL_BASE", 0x3000), ("DONE_ADDR", 0x4000),
                        ("LIST_LINKS", 8), ("PASS_START", 0)):
        configure(model, name, value)

    # Load a large triangle and one inside tile (0,0), pixels at w = 1.0
    def pixel_vertex(slot, px, py):
        ndc_x = vertex.float_bits((px - 1024) / 1024)
        ndc_y = vertex.float_bits((1024 - py) / 1024)
        model.vertex(slot, data(ndc_x, ndc_y, 0x3F000000, ONE))
    for slot, (px, py) in enumerate([(-1000, -1000), (3000, -1000), (-1000, 3000),
                                     (2, 4), (30, 16), (2, 28)]):
        pixel_vertex(slot, px, py)

    # Bin seven triangles over tile (0,0) so that its head block fills
    model.packet(triangle_packet(TRIANGLE, (0, 1, 2)))
    for index in range(6):
        model.packet(triangle_packet(TRIANGLE, (3, 4, 5)))

    # Reuse records, then take a new record for a rewritten slot
    model.packet(triangle_packet(TRIANGLE, (4, 5, 3)))
    pixel_vertex(3, 4, 6)
    model.packet(triangle_packet(TRIANGLE, (3, 4, 5)))
    configure(model, "PASS_END", 0)

    memory = model.memory.bytes

    def word(address):
        return sum(memory.get(address + index, 0) << (8 * index) for index in range(4))

    listed = sorted(model.pass_tiles[0])
    check("width 5 lists no tile of column 5", [t for t in listed if t % 64 >= 5], [])
    check("column 4 is listed", 64 * 1 + 4 in listed, True)
    check("tile (0,0) word 0 holds pointer 0:0,1,2", word(0x200000), 0 | 1 << 7 | 2 << 14)
    check("tile (0,0) word 1 holds pointer 0:3,4,5", word(0x200004), 3 | 4 << 7 | 5 << 14)
    check("tile (0,0) word 7 links block 4096", word(0x20001C), 4096)
    check("tile (0,0) link word 0 reuses records 4,5,3", word(0x200000 + 32 * 4096),
          4 | 5 << 7 | 3 << 14)
    check("rewritten slot takes record 6", word(0x200004 + 32 * 4096), 6 | 4 << 7 | 5 << 14)
    check("tile (2,2) o = 4 has four empty markers",
          [word(0x200000 + 32 * 130 + 4 * index) for index in range(5)],
          [0xFFFFFFFF] * 4 + [0 | 1 << 7 | 2 << 14])
    check("tile (0,0) tail entry", sum(memory[0x300000 + index] << (8 * index) for index in range(8)),
          4096 | 2 << 16 | 9 << 19 | 1 << 32)
    check("tile (5,0) tail entry is zero", [memory[0x300000 + 40 + index] for index in range(8)],
          [0] * 8)
    check("completion record", [word(0x400000 + 4 * index) for index in range(8)],
          [0, 9, 9, 1, 1, 0, 0, 0])
    check("primitive block holds seven records", max(a for a in memory if a < 0x200000),
          0x100000 + 7 * 12 - 1)


# Lane counts

def raises(error, action, *arguments):
    try:
        action(*arguments)
    except error:
        return True
    return False


def test_lanes():
    check("group shapes at 2, 4 and 8 lanes", [group_shape(lanes) for lanes in (2, 4, 8)],
          [(2, 1), (2, 2), (4, 2)])
    check("3 and 16 lanes are refused", [raises(ValueError, TilerModel, lanes) for lanes in (3, 16)],
          [True, True])
    check("tile (5,3) is in bank 1, 3 and 5", [bank_of(5, 3, lanes) for lanes in (2, 4, 8)],
          [1, 3, 5])
    check("box 3..9 x 1..4 has 16, 12 and 9 groups",
          [group_count((3, 9, 1, 4), lanes) for lanes in (2, 4, 8)], [16, 12, 9])

    # Walk groups row by row, lanes in bank order
    setup = triangle_setup(pixels([(-500, -500), (2000, -500), (-500, 2000)]), 0, 8, 4)
    check("8 lanes walk group (0,0) first, in bank order", list(walk_tiles(*setup, lanes=8))[:10],
          [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (1, 1), (2, 1), (3, 1), (4, 0), (5, 0)])
    check("2 lanes walk row 0 before row 1", list(walk_tiles(*setup, lanes=2))[6:10],
          [(6, 0), (7, 0), (0, 1), (1, 1)])

    # Name each tile once by bank and group number
    for lanes in (2, 4, 8):
        width, height = group_shape(lanes)
        names = {(bank_of(tx, ty, lanes), group_of(tx, ty, lanes)[1] * (64 // width)
                  + group_of(tx, ty, lanes)[0]) for tx in range(64) for ty in range(64)}
        check("%d lanes name 4,096 tiles below group %d" % (lanes, 4096 // lanes),
              (len(names), max(number for bank, number in names) < 4096 // lanes), (4096, True))

    # Share a write-combining entry four group columns apart
    for lanes, other, misses in ((8, 16, 4), (8, 8, 2), (2, 8, 4)):
        model = TilerModel(lanes)
        state = PassState(0, lanes)
        for tx in (0, other, 0, other):
            model.track_store(state, bank_of(tx, 0, lanes), *group_of(tx, 0, lanes))
        check("%d lanes, tiles (0,0) and (%d,0) miss %d times" % (lanes, other, misses),
              model.statistics.misses, misses)

    # Link blocks of bank k at 4096 + LANES j + k
    for lanes in (2, 4, 8):
        model = TilerModel(lanes)
        for name, value in (("SCALE_X", 1024 << 16), ("OFFSET_X", (1024 << 16) + 128),
                            ("SCALE_Y", -1024 << 16), ("OFFSET_Y", (1024 << 16) + 128),
                            ("SCALE_Z", 1 << 16), ("GRID", 7 | 7 << 8), ("LIST_BASE", 0x2000),
                            ("LIST_LINKS", 8), ("PASS_START", 0)):
            configure(model, name, value)
        for slot, (px, py) in enumerate([(34, 36), (62, 48), (34, 60)]):
            model.vertex(slot, data(vertex.float_bits((px - 1024) / 1024),
                                    vertex.float_bits((1024 - py) / 1024), 0x3F000000, ONE))
        for index in range(15):
            model.packet(triangle_packet(TRIANGLE, (0, 1, 2)))
        memory = model.memory.bytes

        def link(block):
            return sum(memory[0x200000 + 32 * block + 28 + index] << (8 * index) for index in range(4))
        first = 4096 + bank_of(1, 1, lanes)
        check("%d lanes link tile (1,1) to %d, then %d" % (lanes, first, first + lanes),
              (link(65), link(first)), (first, first + lanes))

    # Refuse LIST_LINKS above 61,440 / LANES
    for lanes, value, refused in ((2, 16383, False), (4, 15360, False), (4, 15361, True),
                                  (8, 7680, False), (8, 7681, True)):
        check("%d lanes %s LIST_LINKS %d" % (lanes, "refuse" if refused else "take", value),
              raises(StimulusError, configure, TilerModel(lanes), "LIST_LINKS", value), refused)


def main():
    for test in (test_reciprocal, test_vertex, test_coverage, test_overlap, test_block, test_lanes):
        print("%s:" % test.__name__)
        test()
    if failures:
        print("%d checks failed" % len(failures))
        sys.exit(1)
    print("all checks passed")


if __name__ == "__main__":
    main()
