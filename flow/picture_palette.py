import collections
import struct
import sys
import zlib

COLOURS = 256
NEAR = 64


def distance(first, second):
    return sum((a - b) ** 2 for a, b in zip(first, second)) ** 0.5


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        raise SystemExit(f"{path}: not a PNG file")
    position = 8
    compressed = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour_type, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            compressed += body
    if depth != 8 or colour_type not in (2, 6) or interlace:
        raise SystemExit(f"{path}: expected 8-bit RGB or RGBA without interlace")
    step = 4 if colour_type == 6 else 3
    stride = width * step
    raw = zlib.decompress(compressed)

    # Undo the row filters
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for x in range(stride):
            left = line[x - step] if x >= step else 0
            up = previous[x]
            corner = previous[x - step] if x >= step else 0
            if kind == 1:
                line[x] = (line[x] + left) & 0xFF
            elif kind == 2:
                line[x] = (line[x] + up) & 0xFF
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 0xFF
            elif kind == 4:
                estimate = left + up - corner
                distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                if distances[0] <= distances[1] and distances[0] <= distances[2]:
                    line[x] = (line[x] + left) & 0xFF
                elif distances[1] <= distances[2]:
                    line[x] = (line[x] + up) & 0xFF
                else:
                    line[x] = (line[x] + corner) & 0xFF
        rows.append([bytes(line[x:x + 3]) for x in range(0, stride, step)])
        previous = line
    return width, height, rows


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))


def main():
    source, target = sys.argv[1:3]
    width, height, rows = read_png(source)

    # The most frequent colour joins the palette and takes every colour near
    # it out of the count, and so on. The viewer smooths every edge, so the
    # plain most frequent colours would all be shades of the macros.
    frequency = collections.Counter(pixel for row in rows for pixel in row)
    remaining = dict(frequency)
    palette = []
    while remaining and len(palette) < COLOURS:
        leader = max(remaining, key=remaining.get)
        palette.append(leader)
        remaining = {colour: count for colour, count in remaining.items()
                     if distance(colour, leader) > NEAR}
    index = {}
    for colour in frequency:
        index[colour] = min(range(len(palette)),
                            key=lambda entry: distance(colour, palette[entry]))

    packed = bytearray()
    for row in rows:
        packed.append(0)
        packed.extend(index[pixel] for pixel in row)

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    with open(target, "wb") as output:
        output.write(b"\x89PNG\r\n\x1a\n")
        output.write(chunk(b"IHDR", header))
        output.write(chunk(b"PLTE", b"".join(palette)))
        output.write(chunk(b"IDAT", zlib.compress(bytes(packed), 9)))
        output.write(chunk(b"IEND", b""))


if __name__ == "__main__":
    main()
