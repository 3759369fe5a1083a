# FBC reference model

from collections import namedtuple

TILE_COORD_W = 12
SUBBLOCKS = 16
WORDS_PER_BEAT = 8
RAW_WORDS = 32
FIELD_WORDS = 5
HDR_SETS = 64
HDR_PLACES = 4

# Y, Co, Cg, A
CHANNEL_WIDTHS = (8, 9, 9, 8)
CHANNEL_BIAS = 256

Subblock = namedtuple("Subblock", "size raw words minimums keeps")
BodyBeat = namedtuple("BodyBeat", "addr strobe data last")
Tile = namedtuple("Tile", "index subblocks beats header")
HeaderBeat = namedtuple("HeaderBeat", "addr strobe data last")


def tile_index(tile_x, tile_y):
    return (tile_y << TILE_COORD_W) | tile_x


def pack_pixel(r, g, b, a):
    return (a << 24) | (b << 16) | (g << 8) | r


def unpack_pixel(pixel):
    return pixel & 0xFF, (pixel >> 8) & 0xFF, (pixel >> 16) & 0xFF, (pixel >> 24) & 0xFF


def ycocg_forward(r, g, b):
    """Return Y and the biased Co and Cg of one pixel."""
    co = r - b
    t = b + (co >> 1)
    cg = g - t
    y = t + (cg >> 1)
    return y, co + CHANNEL_BIAS, cg + CHANNEL_BIAS


def ycocg_inverse(y, co_biased, cg_biased):
    co = co_biased - CHANNEL_BIAS
    cg = cg_biased - CHANNEL_BIAS
    t = y - (cg >> 1)
    g = cg + t
    b = t - (co >> 1)
    r = b + co
    return r, g, b


def pixel_channels(pixel):
    r, g, b, a = unpack_pixel(pixel)
    y, co, cg = ycocg_forward(r, g, b)
    return y, co, cg, a


def pack_quad(pixels):
    data = 0
    for p, pixel in enumerate(pixels):
        data |= pixel << (32 * p)
    return data


def quad_pixels(data):
    return [(data >> (32 * p)) & 0xFFFFFFFF for p in range(4)]


def subblock_pixel_index(q, p):
    """Return the subblock pixel number of pixel p of quad q."""
    return 8 * (q >> 1) + 4 * (p >> 1) + 2 * (q & 1) + (p & 1)


def subblock_pixels(quads):
    pixels = [0] * 16
    for q, data in enumerate(quads):
        for p, pixel in enumerate(quad_pixels(data)):
            pixels[subblock_pixel_index(q, p)] = pixel
    return pixels


def quad_slot(quad_x, quad_y):
    """Return the subblock and quad number of a quad position in its tile."""
    subblock = ((quad_y >> 1) << 2) | (quad_x >> 1)
    quad = ((quad_y & 1) << 1) | (quad_x & 1)
    return subblock, quad


def field_words(minimums, keeps):
    field = 0
    shift = 0
    for value, width in zip(minimums, CHANNEL_WIDTHS):
        field |= value << shift
        shift += width
    for value, width in zip(keeps, CHANNEL_WIDTHS):
        field |= value << shift
        shift += width
    return [(field >> (16 * w)) & 0xFFFF for w in range(FIELD_WORDS)]


def split_field(words):
    field = 0
    for w, word in enumerate(words[:FIELD_WORDS]):
        field |= word << (16 * w)
    values = []
    shift = 0
    for width in CHANNEL_WIDTHS + CHANNEL_WIDTHS:
        values.append((field >> shift) & ((1 << width) - 1))
        shift += width
    return values[:4], values[4:]


def raw_words(quads):
    return [(quads[q] >> (16 * w)) & 0xFFFF for q in range(4) for w in range(8)]


def encode_subblock(quads):
    """Encode one subblock from its four quads, in quad order 0 to 3."""
    channels = [pixel_channels(pixel) for pixel in subblock_pixels(quads)]
    minimums = []
    keeps = []
    planes = []

    # find each channel's minimum and its kept residual planes
    for c, width in enumerate(CHANNEL_WIDTHS):
        values = [pixel[c] for pixel in channels]
        low = min(values)
        residuals = [value - low for value in values]
        keep = 0
        for j in range(width):
            plane = 0
            for i, residual in enumerate(residuals):
                plane |= ((residual >> j) & 1) << i
            if plane:
                keep |= 1 << j
                planes.append(plane)
        minimums.append(low)
        keeps.append(keep)

    # fall back to raw where coding saves nothing
    size = FIELD_WORDS + len(planes)
    if size >= RAW_WORDS:
        return Subblock(RAW_WORDS, True, raw_words(quads), tuple(minimums), tuple(keeps))
    words = field_words(minimums, keeps) + planes
    return Subblock(size, False, words, tuple(minimums), tuple(keeps))


def subblock_beats(size):
    return (size + WORDS_PER_BEAT - 1) // WORDS_PER_BEAT


def body_beats(index, subblocks):
    """Lay the subblocks of one tile out as body beats in address order."""
    beats = []
    for subblock in subblocks:
        for start in range(0, subblock.size, WORDS_PER_BEAT):
            chunk = subblock.words[start:start + WORDS_PER_BEAT]
            data = 0
            strobe = 0
            for w, word in enumerate(chunk):
                data |= word << (16 * w)
                strobe |= 1 << w
            addr = (index << 6) | len(beats)
            beats.append(BodyBeat(addr, strobe, data, False))
    beats[-1] = beats[-1]._replace(last=True)
    return beats


def tile_header(index, sizes):
    header = 0
    for s, size in enumerate(sizes):
        header |= size << (6 * s)
    length = sum(subblock_beats(size) for size in sizes)
    header |= length << 96
    header |= index << 104
    return header


def header_fields(header):
    """Return the subblock sizes, body length and tile index of a header."""
    sizes = [(header >> (6 * s)) & 0x3F for s in range(SUBBLOCKS)]
    length = (header >> 96) & 0x7F
    index = (header >> 104) & 0xFFFFFF
    return sizes, length, index


def subblock_offsets(sizes):
    offsets = []
    offset = 0
    for size in sizes:
        offsets.append(offset)
        offset += subblock_beats(size)
    return offsets


def tile_subblock_quads(tile_quads, subblock):
    """Pick the four quads of a subblock from a tile's 64 quads (index 8 quad_y + quad_x)."""
    quads = [0] * 4
    for quad_y in range(8):
        for quad_x in range(8):
            s, q = quad_slot(quad_x, quad_y)
            if s == subblock:
                quads[q] = tile_quads[8 * quad_y + quad_x]
    return quads


def encode_tile(index, tile_quads):
    subblocks = [encode_subblock(tile_subblock_quads(tile_quads, s)) for s in range(SUBBLOCKS)]
    beats = body_beats(index, subblocks)
    header = tile_header(index, [subblock.size for subblock in subblocks])
    return Tile(index, subblocks, beats, header)


def frame_tile_quads(pixels, width, tile_x, tile_y):
    """Cut the 64 quads of one tile out of a raster frame of 32-bit pixels."""
    quads = []
    for quad_y in range(8):
        for quad_x in range(8):
            x = 16 * tile_x + 2 * quad_x
            y = 16 * tile_y + 2 * quad_y
            quads.append(pack_quad([
                pixels[y * width + x],
                pixels[y * width + x + 1],
                pixels[(y + 1) * width + x],
                pixels[(y + 1) * width + x + 1],
            ]))
    return quads


def encode_frame(pixels, width, height):
    tiles = []
    for tile_y in range(height // 16):
        for tile_x in range(width // 16):
            quads = frame_tile_quads(pixels, width, tile_x, tile_y)
            tiles.append(encode_tile(tile_index(tile_x, tile_y), quads))
    return tiles


class HeaderCache:
    """Direct-mapped header cache, 64 sets of one four-header line each."""

    def __init__(self):
        self.lines = {}

    @staticmethod
    def split_index(index):
        return (index >> 2) & (HDR_SETS - 1), index >> 8, index & 3

    def write_back(self, set_index):
        tag, headers = self.lines.pop(set_index)
        line = (tag << 6) | set_index
        beats = []
        for place in range(HDR_PLACES):
            present = place in headers
            beats.append(HeaderBeat(
                (line << 2) | place,
                int(present),
                headers[place] if present else 0,
                place == HDR_PLACES - 1,
            ))
        return beats

    def insert(self, index, header):
        """Insert one header and return the header-line beats it causes."""
        set_index, tag, place = self.split_index(index)
        beats = []

        # write the old line back first on a tag miss
        if set_index in self.lines and self.lines[set_index][0] != tag:
            beats += self.write_back(set_index)

        # fill the place, overwriting an earlier header of the same tile
        if set_index not in self.lines:
            self.lines[set_index] = (tag, {})
        headers = self.lines[set_index][1]
        headers[place] = header

        # write a full line back at once
        if len(headers) == HDR_PLACES:
            beats += self.write_back(set_index)
        return beats

    def flush(self):
        """Write back every valid line in set order and leave the cache empty."""
        beats = []
        for set_index in sorted(self.lines):
            beats += self.write_back(set_index)
        return beats

    def presence(self, set_index):
        if set_index not in self.lines:
            return None
        tag, headers = self.lines[set_index]
        return tag, sum(1 << place for place in headers)


def header_stream(insertions, flush=True):
    """Return the header-line beats for (tile index, header) pairs inserted in order."""
    cache = HeaderCache()
    beats = []
    for index, header in insertions:
        beats += cache.insert(index, header)
    if flush:
        beats += cache.flush()
    return beats
