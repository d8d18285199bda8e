# Case replay check

import os
import sys
import time

from . import caseio
from .tiler_model import TilerModel, StimulusError


def replay(folder):
    errors = []
    lines = caseio.read_lines(os.path.join(folder, "stim.hex"))
    items = [caseio.decode_item(line) for line in lines]
    model = TilerModel()
    expected_beats = []
    phase_start = None

    # Run the items in file order
    for number, (kind, aux, payload) in enumerate(items):
        if kind == caseio.CLIP_BEAT:
            if not expected_beats:
                errors.append("item %d: clip beat not expected" % number)
                continue
            entry, layout, last = expected_beats.pop(0)
            if (payload, aux) != (entry, layout | last << 1):
                errors.append("item %d: clip beat differs" % number)
            continue
        if expected_beats:
            errors.append("item %d: %d clip beats missing" % (number, len(expected_beats)))
            expected_beats = []
        if kind in (caseio.VERTEX, caseio.CLIP_VERTEX):
            model.vertex(aux & 0x7F, payload)
        elif kind in (caseio.PACKET, caseio.CLIP_PACKET):
            expected_beats = list(model.packet(payload & ((1 << 64) - 1)))
        elif kind == caseio.PHASE and aux in (3, 5):
            phase_start = (number, payload, len(model.statistics.binned))
        elif kind == caseio.PHASE and aux in (4, 6) and phase_start is not None:
            # Check the tiles tested after the phase's first triangle
            start, stated, first = phase_start
            tested = 4 * sum(model.statistics.binned[first + 1:])
            if stated != tested:
                errors.append("item %d: marker states %d tiles, the model tests %d"
                              % (start, stated, tested))
            phase_start = None
        elif kind == caseio.END:
            if number != len(items) - 1:
                errors.append("item %d: end before the last line" % number)
            break
        elif kind not in (caseio.IDLE, caseio.PHASE):
            errors.append("item %d: unknown type %d" % (number, kind))
    else:
        errors.append("no end item")

    # Compare the image and the keys
    beats = model.memory.beats()
    image = [caseio.decode_beat(line)
             for line in caseio.read_lines(os.path.join(folder, "image.hex"))]
    if not image or image[-1] != (0, 0, 0):
        errors.append("image.hex lacks its terminating line")
    elif image[:-1] != beats:
        differing = [beat for beat, other in zip(beats, image) if beat != other]
        errors.append("image differs: %d model beats, %d file beats, first at 0x%x"
                      % (len(beats), len(image) - 1,
                         (differing or beats or [(0,)])[0][0]))
    keys = caseio.read_keys(os.path.join(folder, "case.txt"))
    wanted = {"items": len(items), "beats": len(image), "passes": model.passes}
    for name, value in wanted.items():
        if keys.get(name) != value:
            errors.append("case.txt %s=%s, expected %d" % (name, keys.get(name), value))
    return errors


def main():
    folders = sys.argv[1:]
    if not folders:
        sys.exit("usage: python3 -m model.replay CASE_FOLDER...")

    failed = 0
    for folder in folders:
        start = time.time()
        try:
            errors = replay(folder)
        except (OSError, ValueError, StimulusError) as error:
            errors = [str(error)]
        status = "FAIL" if errors else "ok"
        print("%-32s %s (%.1f s)" % (folder, status, time.time() - start))
        for error in errors:
            print("    " + error)
        failed += bool(errors)

    print("%d of %d cases replayed without difference" % (len(folders) - failed, len(folders)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
