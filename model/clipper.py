# Front end near-plane clipper

from . import vertex


def clip_near(triangle):
    values = [[vertex.real_value(bits) for bits in lanes] for lanes in triangle]
    polygon = []
    for index in range(3):
        current = values[index]
        following = values[(index + 1) % 3]
        current_inside = current[2] >= 0
        if current_inside:
            polygon.append(("old", index))
        if current_inside == (following[2] >= 0):
            continue

        # Interpolate from the inside end, so that an end on the plane is kept exactly
        inside, outside = (current, following) if current_inside else (following, current)
        ratio = inside[2] / (inside[2] - outside[2])
        point = [vertex.float_bits(a + ratio * (b - a)) for a, b in zip(inside, outside)]
        point[2] = 0
        polygon.append(("new", tuple(point)))

    # Drop repeated points and anything without an area
    def position(item):
        return tuple(triangle[item[1]]) if item[0] == "old" else item[1]
    unique = []
    for item in polygon:
        if not unique or position(unique[-1]) != position(item):
            unique.append(item)
    while len(unique) > 1 and position(unique[0]) == position(unique[-1]):
        unique.pop()
    return unique if len(unique) >= 3 else []


def fan(polygon):
    return [(polygon[0], polygon[index], polygon[index + 1])
            for index in range(1, len(polygon) - 1)]
