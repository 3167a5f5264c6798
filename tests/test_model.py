import random
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))

from model import waxwing_model as wm  # noqa: E402
from model import (  # noqa: E402
    DEFAULT_TABLE,
    DEFAULT_THRESHOLD,
    THRESHOLD_MAX,
    Decoder,
    Lane,
    LaneCoder,
    Segment,
    frame_sync,
    merge,
    parse_header,
    requantize,
    ring_word,
    table_writes,
    worst_plane_bits,
)

CASES = ROOT / 'tests' / 'cases'


# COMMON ROUTINES

def stream_word(stream):
    return sum(1 << index for index, bit in enumerate(stream) if bit == '1')


def block_codes(codes_by_pixel):
    codes = [0] * 1024
    for pixel, code in codes_by_pixel.items():
        codes[pixel] = code
    return codes


def make_beat(pixels, tlast=0, sof=0, frame=0):
    return (sum(pixel << (16 * index) for index, pixel in enumerate(pixels)), tlast, frame << 1 | sof)


def random_table(rng):
    thresholds = sorted(rng.randrange(0x10000) for _ in range(15))
    table = [Segment(rng.randrange(0x10000), rng.randrange(0x400), rng.randrange(16), rng.randrange(1024))]
    for thr in thresholds:
        table.append(Segment(thr, max(0, thr - rng.randrange(64)), rng.randrange(9), rng.randrange(1024)))
    return table


def random_beats(rng, blocks, frame=7):
    # Pixel scale changes per block so plane densities span zero, coded
    # and verbatim planes, and a few frames end inside a block.
    beats = []
    scales = [0, 3, 40, 400, 4000, 40000]
    for block in range(blocks):
        scale = rng.choice(scales)
        length = 128 if rng.random() < 0.8 else rng.randrange(1, 128)
        for beat in range(length):
            pixels = [min(0xFFFF, int(rng.expovariate(1.0 / scale))) if scale else 0 for _ in range(8)]
            if rng.random() < 0.02:
                pixels[rng.randrange(8)] = 0xFFFF
            last = int(beat == length - 1 and (length < 128 or rng.random() < 0.1))
            beats.append(make_beat(pixels, last, int(not beats), frame))
            if last:
                frame = (frame + 1) & 0xFF
    return beats


def expected_blocks(beats, table, threshold, commits):
    # Block split written out again here, apart from the model's own.
    blocks = []
    current = []
    for beat in beats:
        current.append(beat)
        if beat[1] or len(current) == 128:
            blocks.append(current)
            current = []
    result = []
    sof = True
    for index, block in enumerate(blocks):
        if index in commits:
            table, threshold = commits[index]
        codes = [requantize(tdata >> (16 * pixel) & 0xFFFF, table) for tdata, _, _ in block for pixel in range(8)]
        codes += [0] * (1024 - len(codes))
        result.append({'codes': codes, 'sof': sof, 'eof': bool(block[-1][1]), 'new_tables': index in commits,
                       'frame': block[0][2] >> 1 & 0xFF, 'threshold': min(threshold, THRESHOLD_MAX)})
        sof = bool(block[-1][1])
    return result


def check_round_trip(blocks, expected):
    assert len(blocks) == len(expected)
    decoder = Decoder()
    for words, want in zip(blocks, expected):
        codes, header = decoder.decode_block(words)
        assert codes == want['codes']
        for field in ('sof', 'eof', 'new_tables', 'frame'):
            assert header[field] == want[field], field
        for plane in range(10):
            ones = sum(code >> plane & 1 for code in want['codes'])
            if header['verbatim'][plane]:
                assert ones > want['threshold']
            else:
                assert header['count'][plane] == ones
                assert ones <= want['threshold']


# REQUANTIZER

def test_requantize_default_table():
    for x, code in [(0, 0), (63, 0), (64, 1), (0x1234, 0x1234 >> 6), (0xFFC0, 1023), (0xFFFF, 1023)]:
        assert requantize(x, DEFAULT_TABLE) == code


def test_requantize_segments():
    table = list(DEFAULT_TABLE)
    table[0] = Segment(0xFFFF, 10, 0, 5)
    table[3] = Segment(100, 90, 1, 200)
    table[5] = Segment(50, 60, 2, 1000)
    table[9] = Segment(0x8000, 0x9000, 0, 1020)

    assert requantize(20, table) == 15              # segment 0, its threshold unused
    assert requantize(5, table) == 5                # below base: code[s]
    assert requantize(60, table) == 1000            # segment 5
    assert requantize(120, table) == 1000 + 15      # 3 also matches, 5 is higher
    assert requantize(0x8000, table) == 1020        # below base of segment 9
    assert requantize(0x9003, table) == 1023        # saturates
    with pytest.raises(ValueError):
        requantize(0x10000, table)


# RICE CODES

def test_rice_codes_by_hand():
    assert wm.rice_bits(0, 0) == '0'
    assert wm.rice_bits(5, 0) == '111110'
    assert wm.rice_bits(7, 0) == '11111110'
    assert wm.rice_bits(8, 0) == '11111111' + '0001000000'
    assert wm.rice_bits(12, 3) == '10' + '001'
    assert wm.rice_bits(1023, 9) == '10' + '111111111'
    assert wm.rice_bits(6, 9) == '0' + '011000000'


def test_escape_boundary():
    for k in range(10):
        first_escape = 8 << k
        if first_escape < 1024:
            assert len(wm.rice_bits(first_escape - 1, k)) == 8 + k
            assert len(wm.rice_bits(first_escape, k)) == 18
            assert len(wm.rice_bits(1023, k)) == 18
        else:
            assert all(len(wm.rice_bits(run, k)) == (run >> k) + 1 + k for run in range(1024))


def test_rice_decode_every_run():
    for k in range(10):
        for run in range(1024):
            bits = wm.rice_bits(run, k)
            reader = wm.BitReader(bits + '1')
            assert reader.run(k) == run
            assert reader.position == len(bits)


# STATISTICS

def test_choose_k():
    assert wm.choose_k(0, 0) == 0
    assert wm.choose_k(1, 0) == 9
    assert wm.choose_k(10, 3) == 2
    assert wm.choose_k(12, 3) == 2
    assert wm.choose_k(13, 3) == 3
    assert wm.choose_k(60000, 1) == 9
    assert wm.choose_k(512, 1) == 9


def test_update_statistics():
    assert wm.update_statistics(0, 0, 100, 10) == (100, 10)
    assert wm.update_statistics(1000, 60, 50, 10) == (525, 35)
    assert wm.update_statistics(500, 63, 700, 326) == (1200 >> 3, 389 >> 3)
    assert wm.update_statistics(0, 32, 0, 32) == (0, 32)


def test_run_sum_fits_sixteen_bits():
    # Largest reachable run sum per count, with the most zeros a plane of
    # c ones can hold. A larger sum never gives a smaller one later, so the
    # fixed point is the exact maximum.
    largest = {0: 0}
    before_shift = 0
    changed = True
    while changed:
        changed = False
        for count, run_sum in list(largest.items()):
            for ones in range(1, THRESHOLD_MAX + 1):
                before_shift = max(before_shift, run_sum + 1024 - ones)
                after = wm.update_statistics(run_sum, count, 1024 - ones, ones)
                if after[0] > largest.get(after[1], -1):
                    largest[after[1]] = after[0]
                    changed = True
    assert max(largest.values()) == 64449
    assert before_shift == 65472


def test_statistics_carry_and_restart():
    codes = block_codes({3: 2, 5: 1, 20: 1})
    coder = LaneCoder()

    first = coder.code_block(codes, DEFAULT_THRESHOLD, True, False, False, 0x5A)
    stream = '1110' + '111110' + '11111111' + '0111000000'
    assert first == [0x5A << 120 | 1 << 30 | 2 << 20 | 1 << 7, stream_word(stream)]
    assert stream_word(stream) == 0x3BFDF7
    assert (coder.run_sum[1], coder.count[1], coder.run_sum[0], coder.count[0]) == (3, 1, 19, 2)

    # k is 2 for plane 1 and 4 for plane 0 from the first block's sums
    second = coder.code_block(codes, DEFAULT_THRESHOLD, False, True, False, 0x5A)
    assert second[1] == stream_word('011' + '01010' + '00111') == 0x1C56
    assert second[0] == 0x5A << 120 | 1 << 30 | 2 << 20 | 1 << 8
    assert (coder.run_sum[1], coder.count[1], coder.run_sum[0], coder.count[0]) == (6, 2, 38, 4)

    third = coder.code_block(codes, DEFAULT_THRESHOLD, True, False, False, 0x5A)
    assert third == first


def test_verbatim_and_zero_planes_keep_statistics():
    coder = LaneCoder()
    coder.code_block(block_codes({0: 3, 9: 3}), 160, True, False, False, 0)
    sums = (list(coder.run_sum), list(coder.count))
    dense = block_codes({pixel: 1 for pixel in range(0, 1024, 2)})
    words = coder.code_block(dense, 160, False, False, False, 0)
    header = parse_header(words[0])
    assert header['verbatim'] == [True] + [False] * 9
    assert (list(coder.run_sum), list(coder.count)) == sums


# HEADER AND PADDING

def test_header_fields():
    verbatim = [False] * 10
    verbatim[4] = True
    count = [0, 1, 2, 3, 0, 326, 0, 0, 1023, 7]
    word = wm.pack_header(127, True, False, True, verbatim, count, 0xA5)
    assert word & 0x7F == 127
    assert word >> 7 & 7 == 0b101
    assert word >> 10 & 0x3FF == 1 << 4
    assert word >> (20 + 50) & 0x3FF == 326
    assert word >> (20 + 80) & 0x3FF == 1023
    assert word >> 120 == 0xA5
    assert parse_header(word) == {'beats_m1': 127, 'sof': True, 'eof': False, 'new_tables': True,
                                  'verbatim': verbatim, 'count': count, 'frame': 0xA5}
    with pytest.raises(ValueError):
        wm.pack_header(128, False, False, False, [False] * 10, [0] * 10, 0)
    with pytest.raises(ValueError):
        wm.pack_header(0, False, False, False, verbatim, [0, 0, 0, 0, 5, 0, 0, 0, 0, 0], 0)


def test_header_random_round_trip():
    rng = random.Random(3)
    for _ in range(200):
        verbatim = [rng.random() < 0.3 for _ in range(10)]
        count = [0 if verbatim[plane] else rng.randrange(1024) for plane in range(10)]
        fields = (rng.randrange(128), rng.random() < 0.5, rng.random() < 0.5, rng.random() < 0.5,
                  verbatim, count, rng.randrange(256))
        header = parse_header(wm.pack_header(*fields))
        assert tuple(header.values()) == fields


def test_padding_word_counts():
    assert [wm.data_word_count(bits) for bits in (0, 1, 128, 129, 256, 257, 384, 385, 32610)] == \
        [1, 1, 1, 3, 3, 3, 3, 5, 255]


def test_all_zero_block():
    words = LaneCoder().code_block([0] * 1024, 160, True, True, False, 9)
    assert words == [9 << 120 | 1 << 8 | 1 << 7, 0]


def test_verbatim_block_padding():
    words = LaneCoder().code_block(block_codes({0: 1}), 0, True, False, False, 0)
    assert len(words) == 10
    assert parse_header(words[0])['beats_m1'] == 4
    assert words[1] == 1
    assert words[2:] == [0] * 8


def test_threshold_clamped():
    # 327 ones in plane 0 are coded below the clamp and verbatim at it
    codes = block_codes({pixel: 1 for pixel in range(327)})
    assert parse_header(LaneCoder().code_block(codes, 327, True, False, False, 0)[0])['verbatim'][0]
    assert parse_header(LaneCoder().code_block(codes, 1023, True, False, False, 0)[0])['verbatim'][0]
    assert parse_header(LaneCoder().code_block(codes[:326] + [0] * 698, 1023, True, False, False, 0)[0])['count'][0] == 326


# LARGEST BLOCK

def test_worst_plane_small_counts():
    assert worst_plane_bits(0, 5) == 0
    assert worst_plane_bits(1, 9) == 11
    assert worst_plane_bits(1, 0) == 18
    assert worst_plane_bits(2, 0) == 36
    assert worst_plane_bits(1024, 0) == 1024
    assert worst_plane_bits(1024, 9) == 10240


def test_worst_plane_at_k9():
    for count in range(1, 1025):
        assert worst_plane_bits(count, 9) == 10 * count + (1 if count <= 512 else 0)


def test_worst_plane_below_threshold_max():
    # For small counts a low k is worse than k = 9 (k = 0 with runs of 8
    # is 18 bits a one), but over every count up to the clamp and every k
    # the largest plane is the k = 9 plane at the clamp.
    assert worst_plane_bits(100, 0) > worst_plane_bits(100, 9)
    largest = max(worst_plane_bits(count, k) for count in range(THRESHOLD_MAX + 1) for k in range(10))
    assert largest == worst_plane_bits(THRESHOLD_MAX, 9) == 10 * THRESHOLD_MAX + 1
    above = [count for count in range(1, 1025) if any(worst_plane_bits(count, k) > 10 * count + 1 for k in range(10))]
    assert max(above) == 194


def test_threshold_max_is_largest_fitting():
    assert wm.largest_block_words(THRESHOLD_MAX) == wm.FIFO_WORDS
    assert wm.largest_block_words(THRESHOLD_MAX + 1) > wm.FIFO_WORDS
    assert wm.data_word_count(10 * (10 * THRESHOLD_MAX + 1)) == 255


def test_worst_plane_reached():
    # k = 9 plane at the clamp: one run of 698 and the rest 0
    coder = LaneCoder()
    coder.run_sum = [60000] * 10
    coder.count = [1] * 10
    codes = [0] * 698 + [1023] * 326
    words = coder.code_block(codes, 1023, False, False, False, 0)
    assert len(words) == 256
    assert parse_header(words[0])['beats_m1'] == 127


# MERGER

def test_merge_order():
    blocks = [[[lane << 8 | 0, lane << 8 | 1], [lane << 8 | 2, lane << 8 | 3, lane << 8 | 4, lane << 8 | 5]]
              for lane in range(4)]
    blocks[2] = blocks[2][:1]
    beats = merge(blocks)
    assert [lane for _, _, lane in beats] == [0, 1, 2, 3, 0, 0, 1, 1]
    assert beats[0] == (1 << 128 | 0, 1, 0)
    assert beats[1] == (0x0101 << 128 | 0x0100, 1, 1)
    assert beats[4] == (0x0003 << 128 | 0x0002, 0, 0)
    assert beats[5] == (0x0005 << 128 | 0x0004, 1, 0)
    assert merge([[], blocks[1], blocks[2], blocks[3]]) == []


def test_merge_rounds():
    blocks = [[[lane, index] for index in range(3)] for lane in range(4)]
    beats = merge(blocks)
    assert [(tdata >> 128, lane) for tdata, _, lane in beats] == \
        [(index, lane) for index in range(3) for lane in range(4)]


# FRAME SYNC

def test_frame_sync():
    beat = make_beat([0] * 8)
    start = {frame: make_beat([0] * 8, sof=1, frame=frame) for frame in (4, 5, 6)}
    lanes = [
        [beat, start[5], beat],
        [start[4], beat, start[5], beat],
        [start[4], start[5]],
        [beat, beat, start[5]],
    ]
    synced = frame_sync(lanes)
    assert [len(beats) for beats in synced] == [2, 2, 1, 1]

    # Lane 2 moves on to frame 6, and the others have no later start
    lanes[2] = [start[4], start[6], start[5]]
    with pytest.raises(ValueError):
        frame_sync(lanes)


# CONFIGURATION RING

def test_ring_words():
    assert ring_word(1, 2, 0x40, 326) == 0x5040_0146
    assert ring_word(2, 3, 0, 0) == 0x9800_0000
    assert ring_word(3, 0, 0, 0) == 0xC000_0000
    field = wm.parse_ring_word(0x5040_0146 | 7 << 24)
    assert field == {'op': 1, 'hop': 2, 'dropped': True, 'pending': True, 'done': True, 'addr': 0x40, 'data': 326}
    with pytest.raises(ValueError):
        ring_word(0, 8, 0, 0)


def test_table_writes():
    table = [Segment(index, 2 * index, index % 16, 1000 + index) for index in range(16)]
    words = table_writes(1, table, 300)
    assert len(words) == 49
    assert words[3 * 5 + 2] == ring_word(1, 1, 22, 5 << 10 | 1005)
    assert words[-1] == ring_word(1, 1, 0x40, 300)
    assert all(word >> 30 == 1 and word >> 27 & 7 == 1 for word in words)
    assert {word >> 16 & 0xFF for word in words} == {4 * s + f for s in range(16) for f in range(3)} | {0x40}


# ROUND TRIP

@pytest.mark.parametrize('seed', range(6))
def test_round_trip_random(seed):
    rng = random.Random(seed)
    table = random_table(rng) if seed % 2 else DEFAULT_TABLE
    threshold = rng.choice([0, 20, DEFAULT_THRESHOLD, THRESHOLD_MAX, 1023])
    beats = random_beats(rng, 40)
    commits = {rng.randrange(40): (random_table(rng), rng.randrange(1024)) for _ in range(3)}
    blocks = Lane(table, threshold).run(beats, commits)
    check_round_trip(blocks, expected_blocks(beats, table, threshold, commits))


def test_round_trip_every_k():
    # Each frame has up to 300 ones in every plane with equal runs, so its
    # second block takes k = ceil(log2(run))
    coder = LaneCoder()
    blocks = []
    ks = set()
    for run in [0, 2, 4, 8, 16, 32, 64, 128, 256, 512]:
        codes = [1023 if pixel % (run + 1) == run and pixel < 300 * (run + 1) else 0 for pixel in range(1024)]
        for repeat in range(2):
            ks.update(wm.choose_k(coder.run_sum[plane], coder.count[plane]) for plane in range(10))
            blocks.append(coder.code_block(codes, THRESHOLD_MAX, repeat == 0, False, False, 1))
    assert ks == set(range(10))
    decoder = Decoder()
    for words in blocks:
        decoder.decode_block(words)
    assert (decoder.run_sum, decoder.count) == (coder.run_sum, coder.count)


def test_lane_needs_start_beat():
    with pytest.raises(ValueError):
        Lane().run([make_beat([1] * 8)])


def test_lane_drops_unfinished_block():
    beats = [make_beat([64] * 8, sof=int(index == 0)) for index in range(130)]
    blocks = Lane().run(beats)
    assert len(blocks) == 1


def corrupted_block_cases():
    rng = random.Random(11)
    beats = random_beats(rng, 12)
    expected = expected_blocks(beats, DEFAULT_TABLE, DEFAULT_THRESHOLD, {})
    blocks = Lane().run(beats)
    index = max(range(len(blocks)), key=lambda number: len(blocks[number]))
    cases = []
    for word, bit in [(1, 0), (1, 77), (len(blocks[index]) // 2, 5), (len(blocks[index]) - 1, 127)]:
        damaged = [list(block) for block in blocks]
        damaged[index][word] ^= 1 << bit
        cases.append(pytest.param(damaged, expected, id=f'word{word}-bit{bit}'))
    return cases


@pytest.mark.parametrize('blocks, expected', corrupted_block_cases())
def test_round_trip_fails_on_corrupted_block(blocks, expected):
    with pytest.raises((ValueError, AssertionError)):
        check_round_trip(blocks, expected)


# CASE FILES

def data_lines(path):
    # Generated case files open with a comment line
    return [line for line in path.read_text().split('\n') if line.strip() and not line.startswith('//')]


def read_lane_hex(path):
    beats = []
    for line in data_lines(path):
        value = int(line, 16)
        assert len(line) == 35 and value >> 138 == 0, f'{path}: bad line {line}'
        beats.append((value & (1 << 128) - 1, value >> 128 & 1, value >> 129 & 0x1FF))
    return beats


def read_expect_hex(path):
    blocks = []
    words = []
    for line in data_lines(path):
        value = int(line, 16)
        assert len(line) == 65 and value >> 257 == 0, f'{path}: bad line {line}'
        words += [value & (1 << 128) - 1, value >> 128 & (1 << 128) - 1]
        if value >> 256:
            blocks.append(words)
            words = []
    assert not words, f'{path}: last block has no tlast'
    return blocks


def ring_commits(path):
    # Shadow copy of every lane at each of its commit words, in order
    shadow = [[list(segment) for segment in DEFAULT_TABLE] for _ in range(4)]
    threshold = [DEFAULT_THRESHOLD] * 4
    commits = [[] for _ in range(4)]
    if not path.exists():
        return commits
    for line in data_lines(path):
        assert len(line) == 12, f'{path}: bad line {line}'
        word = wm.parse_ring_word(int(line, 16) & 0xFFFF_FFFF)
        lane = word['hop']
        if lane >= 4:
            continue
        if word['op'] == wm.OP_WRITE and word['addr'] == wm.THRESHOLD_ADDR:
            threshold[lane] = word['data'] & 0x3FF
        elif word['op'] == wm.OP_WRITE and word['addr'] < 0x40 and word['addr'] % 4 < 3:
            segment, field = divmod(word['addr'], 4)
            if field < 2:
                shadow[lane][segment][field] = word['data']
            else:
                shadow[lane][segment][2:] = [word['data'] >> 10 & 0xF, word['data'] & 0x3FF]
        elif word['op'] == wm.OP_COMMIT:
            commits[lane].append(([Segment(*segment) for segment in shadow[lane]], threshold[lane]))
    return commits


def case_runs():
    runs = sorted({path.parent for path in CASES.glob('*/lane*.hex')})
    if runs:
        return [pytest.param(run, id=run.name) for run in runs]
    return [pytest.param(seed, id=f'no-case-files-random-seed{seed}') for seed in (101, 102)]


@pytest.mark.parametrize('run', case_runs())
def test_round_trip_case_inputs(run):
    if isinstance(run, int):
        # Lane 1 opens with an older frame, which frame sync drops
        rng = random.Random(run)
        frame = rng.randrange(256)
        lanes = [random_beats(rng, 6, frame=frame) for _ in range(4)]
        lanes[1] = random_beats(rng, 1, frame=(frame - 1) & 0xFF) + lanes[1]
    else:
        paths = sorted(run.glob('lane*.hex'))
        lanes = [read_lane_hex(path) for path in paths]
        assert lanes and all(lanes), f'{run}: empty lane file'
    if len(lanes) == 4:
        lanes = frame_sync(lanes)
    for beats in lanes:
        start = next(index for index, beat in enumerate(beats) if beat[2] & 1)
        beats = beats[start:]
        blocks = Lane().run(beats)
        assert blocks, f'{run}: no complete block'
        check_round_trip(blocks, expected_blocks(beats, DEFAULT_TABLE, DEFAULT_THRESHOLD, {}))


def expect_files():
    paths = sorted(CASES.glob('*/expect*.hex'))
    return [pytest.param(path, id=f'{path.parent.name}-{path.stem}') for path in paths]


def single_outcome(path):
    # A plan of one segment with one alternative: the stream has one outcome
    plan = [int(line, 16) for line in data_lines(path.parent / f'plan{path.stem.removeprefix("expect")}.hex')]
    return plan[0] == 1 and plan[1] & 0xFFFF == 1


@pytest.mark.parametrize('path', expect_files() or [None])
def test_case_expected_blocks(path):
    # Every expected block must decode. Where timing leaves one outcome, the
    # stream must also equal the model's, with the n-th flagged block taking
    # the n-th commit; alternatives each start at a frame start.
    expected = read_expect_hex(path)
    assert expected, f'{path}: no block'
    decoder = Decoder()
    for words in expected:
        decoder.decode_block(words)
    if not single_outcome(path):
        assert parse_header(expected[0][0])['sof'], f'{path}: first alternative does not start a frame'
        return

    lane = int(path.stem.removeprefix('expect'))
    lanes = [read_lane_hex(path.parent / f'lane{number}.hex') for number in range(4)]
    beats = frame_sync(lanes)[lane]
    flagged = [index for index, words in enumerate(expected) if parse_header(words[0])['new_tables']]
    commits = ring_commits(path.parent / 'ring.hex')[lane]
    assert len(flagged) <= len(commits), f'{path}: more new-table blocks than commits'
    blocks = Lane().run(beats, dict(zip(flagged, commits)))
    assert blocks[:len(expected)] == expected