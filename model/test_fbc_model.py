# FBC reference model tests

import random

import pytest

import fbc_model as fbc
import gen_vectors


def quads_from_subblock_pixels(pixels):
    """Build the four quads of a subblock from its sixteen pixels in raster order."""
    quads = []
    for q in range(4):
        quad = [pixels[fbc.subblock_pixel_index(q, p)] for p in range(4)]
        quads.append(fbc.pack_quad(quad))
    return quads


def decode_tile(header, beats):
    """Rebuild the 64 quads of a tile from its header and body beats."""
    sizes, length, index = fbc.header_fields(header)
    assert len(beats) == length
    words = []
    for beat in beats:
        words += [(beat.data >> (16 * w)) & 0xFFFF for w in range(8)]

    tile_quads = [None] * 64
    for s, offset in enumerate(fbc.subblock_offsets(sizes)):
        size = sizes[s]
        chunk = words[8 * offset:8 * offset + size]

        # take raw words as the quads that arrived
        if size == fbc.RAW_WORDS:
            quads = [sum(chunk[8 * q + w] << (16 * w) for w in range(8)) for q in range(4)]
        else:
            minimums, keeps = fbc.split_field(chunk)
            planes = iter(chunk[fbc.FIELD_WORDS:])
            channels = [[0] * 16 for _ in range(4)]

            # add each kept plane back onto its channel
            for c, width in enumerate(fbc.CHANNEL_WIDTHS):
                for j in range(width):
                    if (keeps[c] >> j) & 1:
                        plane = next(planes)
                        for i in range(16):
                            channels[c][i] |= ((plane >> i) & 1) << j
            assert next(planes, None) is None

            # invert the transform
            pixels = []
            for i in range(16):
                y, co, cg, a = (channels[c][i] + minimums[c] for c in range(4))
                r, g, b = fbc.ycocg_inverse(y, co, cg)
                assert 0 <= r < 256 and 0 <= g < 256 and 0 <= b < 256
                pixels.append(fbc.pack_pixel(r, g, b, a))
            quads = quads_from_subblock_pixels(pixels)

        for quad_y in range(8):
            for quad_x in range(8):
                sub, q = fbc.quad_slot(quad_x, quad_y)
                if sub == s:
                    tile_quads[8 * quad_y + quad_x] = quads[q]
    return index, tile_quads


# hand-worked subblocks

def test_flat_subblock():
    # R 0x12, G 0x34, B 0x56: Co -68, t 52, Cg 0, Y 52, so Co 188 and Cg 256 biased
    pixel = fbc.pack_pixel(0x12, 0x34, 0x56, 0xFF)
    subblock = fbc.encode_subblock([fbc.pack_quad([pixel] * 4)] * 4)
    assert subblock.size == 5
    assert not subblock.raw
    assert subblock.minimums == (52, 188, 256, 255)
    assert subblock.keeps == (0, 0, 0, 0)
    assert subblock.words == [0xBC34, 0xFE00, 0x0003, 0x0000, 0x0000]

    beats = fbc.body_beats(0x001002, [subblock] * 16)
    assert len(beats) == 16
    assert beats[0].addr == (0x001002 << 6)
    assert beats[0].strobe == 0x1F
    assert beats[0].data == 0x0000_0000_0003_FE00_BC34
    assert beats[15].addr == (0x001002 << 6) | 15
    assert [beat.last for beat in beats] == [False] * 15 + [True]


def test_incompressible_subblock_is_raw():
    generator = random.Random(7)
    quads = [generator.getrandbits(128) for _ in range(4)]
    subblock = fbc.encode_subblock(quads)
    assert subblock.raw
    assert subblock.size == 32
    for q in range(4):
        for w in range(8):
            assert subblock.words[8 * q + w] == (quads[q] >> (16 * w)) & 0xFFFF

    beats = fbc.body_beats(5, [subblock])
    assert [beat.strobe for beat in beats] == [0xFF] * 4
    assert [beat.data for beat in beats] == quads


def thirty_one_word_pixels():
    # Y reaches 255, Co and Cg residuals reach 255 and 256, alpha is flat
    pixels = [fbc.pack_pixel(0, 0, 0, 255)] * 16
    pixels[0] = fbc.pack_pixel(0, 0, 255, 255)
    pixels[2] = fbc.pack_pixel(1, 0, 0, 255)
    pixels[3] = fbc.pack_pixel(255, 0, 255, 255)
    pixels[4] = fbc.pack_pixel(0, 1, 0, 255)
    pixels[5] = fbc.pack_pixel(255, 255, 255, 255)
    return pixels


def test_subblock_of_31_coded_words():
    subblock = fbc.encode_subblock(quads_from_subblock_pixels(thirty_one_word_pixels()))
    assert subblock.size == 31
    assert not subblock.raw
    assert subblock.minimums == (0, 1, 1, 255)
    assert subblock.keeps == (0xFF, 0x1FF, 0x1FF, 0)
    field = [0x0100, 0xFC02, 0xFFFF, 0x0FFF, 0x0000]
    planes_y = [0x0029] * 6 + [0x0028, 0x0020]
    planes_co = [0xFFFA] * 8 + [0x0004]
    planes_cg = [0xFFE6] * 7 + [0xFFE7, 0x0010]
    assert subblock.words == field + planes_y + planes_co + planes_cg

    beats = fbc.body_beats(1, [subblock])
    assert [beat.strobe for beat in beats] == [0xFF, 0xFF, 0xFF, 0x7F]
    assert beats[3].data >> 112 == 0


def test_one_more_plane_goes_raw():
    pixels = thirty_one_word_pixels()
    pixels[9] = fbc.pack_pixel(0, 0, 0, 254)
    quads = quads_from_subblock_pixels(pixels)
    subblock = fbc.encode_subblock(quads)
    assert subblock.raw
    assert subblock.size == 32
    assert subblock.words == fbc.raw_words(quads)


def test_quad_pixel_order():
    quads = [fbc.pack_quad([16 * q + p for p in range(4)]) for q in range(4)]
    pixels = fbc.subblock_pixels(quads)
    assert pixels == [0, 1, 16, 17, 2, 3, 18, 19, 32, 33, 48, 49, 34, 35, 50, 51]
    assert fbc.quad_slot(0, 0) == (0, 0)
    assert fbc.quad_slot(1, 0) == (0, 1)
    assert fbc.quad_slot(0, 1) == (0, 2)
    assert fbc.quad_slot(7, 7) == (15, 3)
    assert fbc.quad_slot(2, 5) == (9, 2)


# transform

def test_ycocg_round_trip():
    generator = random.Random(2024)
    samples = [(r, g, b) for r in (0, 255) for g in (0, 255) for b in (0, 255)]
    samples += [(1, 0, 0), (0, 1, 0), (0, 0, 1), (254, 255, 255), (128, 127, 128)]
    samples += [tuple(generator.randrange(256) for _ in range(3)) for _ in range(100_000)]
    for r, g, b in samples:
        y, co, cg = fbc.ycocg_forward(r, g, b)
        assert 0 <= y < 256
        assert 0 < co < 512
        assert 0 < cg < 512
        assert fbc.ycocg_inverse(y, co, cg) == (r, g, b)


def test_ycocg_extremes():
    assert fbc.ycocg_forward(255, 0, 0) == (63, 511, 129)
    assert fbc.ycocg_forward(0, 0, 255) == (63, 1, 129)
    assert fbc.ycocg_forward(0, 255, 0) == (127, 256, 511)
    assert fbc.ycocg_forward(255, 0, 255) == (127, 256, 1)
    assert fbc.ycocg_forward(255, 255, 255) == (255, 256, 256)


# tile body and header

def random_tile_quads(generator, kind):
    pixels = []
    for i in range(256):
        if kind == "flat":
            pixels.append(0x80FF4020)
        elif kind == "noise":
            pixels.append(generator.getrandbits(32))
        elif kind == "low":
            depth = generator.randrange(9)
            channels = [min(255, 0x40 + generator.getrandbits(depth)) for _ in range(4)]
            pixels.append(fbc.pack_pixel(*channels))
        else:
            x, y = i % 16, i // 16
            pixels.append(fbc.pack_pixel(x * 16, y * 16, (x + y) * 8, 255 - x))
    return fbc.frame_tile_quads(pixels, 16, 0, 0)


@pytest.mark.parametrize("kind", ["flat", "noise", "low", "gradient"])
def test_tile_decodes_losslessly(kind):
    generator = random.Random(kind)
    for trial in range(8):
        quads = random_tile_quads(generator, kind)
        index = generator.getrandbits(24)
        tile = fbc.encode_tile(index, quads)
        assert tile.header >> 104 == index
        assert (tile.header >> 103) & 1 == 0
        decoded_index, decoded = decode_tile(tile.header, tile.beats)
        assert decoded_index == index
        assert decoded == quads


def test_tile_body_layout():
    generator = random.Random(11)
    quads = random_tile_quads(generator, "low")
    tile = fbc.encode_tile(0xABCDEF, quads)
    sizes, length, index = fbc.header_fields(tile.header)
    assert index == 0xABCDEF
    assert sizes == [subblock.size for subblock in tile.subblocks]
    assert 16 <= length <= 64
    assert [beat.addr for beat in tile.beats] == [(0xABCDEF << 6) | b for b in range(length)]
    assert sum(beat.last for beat in tile.beats) == 1 and tile.beats[-1].last

    # check strobes and zero fill of each subblock's last beat
    offsets = fbc.subblock_offsets(sizes)
    for s, size in enumerate(sizes):
        beat = tile.beats[offsets[s] + (size - 1) // 8]
        used = size - 8 * ((size - 1) // 8)
        assert beat.strobe == (1 << used) - 1
        assert beat.data >> (16 * used) == 0


def test_raw_tile_is_64_beats():
    generator = random.Random(3)
    tile = fbc.encode_tile(0, random_tile_quads(generator, "noise"))
    assert len(tile.beats) == 64
    assert all(subblock.raw for subblock in tile.subblocks)
    assert (tile.header >> 96) & 0x7F == 64
    assert all((tile.header >> (6 * s)) & 0x3F == 32 for s in range(16))


# header cache

def test_header_cache_fourth_header_writes_back():
    cache = fbc.HeaderCache()
    base = (0x123 << 8) | (5 << 2)
    for place in (2, 0, 3):
        assert cache.insert(base | place, 0x100 + place) == []
    beats = cache.insert(base | 1, 0x101)
    line = base >> 2
    assert [beat.addr for beat in beats] == [(line << 2) | p for p in range(4)]
    assert [beat.strobe for beat in beats] == [1, 1, 1, 1]
    assert [beat.data for beat in beats] == [0x100, 0x101, 0x102, 0x103]
    assert [beat.last for beat in beats] == [False, False, False, True]
    assert cache.presence(5) is None


def test_header_cache_overwrite_does_not_complete():
    cache = fbc.HeaderCache()
    for header in (1, 2, 3):
        assert cache.insert(0x40, header) == []
    assert cache.presence(0x10) == (0, 1)
    beats = cache.flush()
    assert [beat.strobe for beat in beats] == [1, 0, 0, 0]
    assert [beat.data for beat in beats] == [3, 0, 0, 0]


def test_header_cache_eviction_writes_old_line_first():
    cache = fbc.HeaderCache()
    old = (1 << 8) | (7 << 2) | 1
    new = (2 << 8) | (7 << 2) | 3
    assert cache.insert(old, 0xAA) == []
    beats = cache.insert(new, 0xBB)
    assert [beat.addr >> 2 for beat in beats] == [old >> 2] * 4
    assert [beat.strobe for beat in beats] == [0, 1, 0, 0]
    assert [beat.data for beat in beats] == [0, 0xAA, 0, 0]
    assert cache.presence(7) == (2, 8)


def test_header_cache_flush_in_set_order():
    cache = fbc.HeaderCache()
    for index in (0x0103, 0x0020, 0x0021, 0x00F0):
        assert cache.insert(index, index) == []
    beats = cache.flush()
    assert [beat.addr >> 2 for beat in beats[::4]] == [0x0103 >> 2, 0x0020 >> 2, 0x00F0 >> 2]
    assert [beat.strobe for beat in beats[4:8]] == [1, 1, 0, 0]
    assert cache.flush() == []
    assert cache.lines == {}


def test_header_cache_random_against_dictionary():
    generator = random.Random(5)
    cache = fbc.HeaderCache()
    written = {}
    latest = {}
    for step in range(5000):
        index = generator.choice([0x000000, 0x000100, 0x000200]) | generator.randrange(16)
        header = (step << 24) | index
        latest[index] = header
        for beat in cache.insert(index, header):
            if beat.strobe:
                written[beat.addr] = beat.data
    for beat in cache.flush():
        if beat.strobe:
            written[beat.addr] = beat.data
    assert written == latest


def test_header_stream_evicts_back_and_forth():
    insertions = [(index, 0x1000 + index) for index in (0x000, 0x001, 0x002, 0x003, 0x004, 0x104, 0x005)]
    beats = fbc.header_stream(insertions)
    lines = [beat.addr >> 2 for beat in beats[::4]]
    assert lines == [0x000, 0x001, 0x041, 0x001]
    assert [beat.strobe for beat in beats[4:8]] == [1, 0, 0, 0]
    assert [beat.data for beat in beats[8:12]] == [0x1104, 0, 0, 0]
    assert [beat.strobe for beat in beats[12:16]] == [0, 1, 0, 0]
    assert fbc.header_stream(insertions, flush=False) == beats[:12]


# frame vectors

def test_frame_encodes_and_decodes():
    pixels = gen_vectors.frame_pixels()
    tiles = fbc.encode_frame(pixels, gen_vectors.WIDTH, gen_vectors.HEIGHT)
    assert len(tiles) == 256
    raw = sum(subblock.raw for tile in tiles for subblock in tile.subblocks)
    sizes = {subblock.size for tile in tiles for subblock in tile.subblocks}
    keeps = {subblock.keeps for tile in tiles for subblock in tile.subblocks}
    assert 0 < raw < 4096
    assert {5, 31, 32} <= sizes
    assert len(keeps) > 200
    for tile in tiles[::17]:
        tile_x = tile.index & 0xFFF
        tile_y = tile.index >> 12
        _, decoded = decode_tile(tile.header, tile.beats)
        assert decoded == fbc.frame_tile_quads(pixels, gen_vectors.WIDTH, tile_x, tile_y)
