from collections import namedtuple
from functools import lru_cache

Segment = namedtuple('Segment', 'thr base step code')

# BLOCK SHAPE
PIXELS_PER_BEAT = 8
PIXELS_PER_BLOCK = 1024
PLANES = 10
LANES = 4
CODE_MAX = 1023

# BLOCK FORMAT
WORD_BITS = 128
FIFO_WORDS = 256
BEATS_M1_MAX = 127

# RICE CODES
QUOTIENT_MAX = 7
ESCAPE_RUN_BITS = 10
K_MAX = 9
RUN_SUM_LIMIT = 1 << 16
COUNT_LIMIT = 64

# CONFIGURATION
SEGMENTS = 16
DEFAULT_TABLE = [Segment(0, 0, 6, 0)] + [Segment(0xFFFF, 0, 6, 0)] * (SEGMENTS - 1)
DEFAULT_THRESHOLD = 160
THRESHOLD_MAX = 326

# RING
OP_READ = 0
OP_WRITE = 1
OP_COMMIT = 2
OP_NOP = 3
THRESHOLD_ADDR = 0x40
STATUS_ADDR = 0x41


# REQUANTIZER

def requantize(x, table):
    if not 0 <= x <= 0xFFFF:
        raise ValueError(f'pixel {x} is not a 16-bit value')
    segment = table[0]
    for index in range(SEGMENTS - 1, 0, -1):
        if x >= table[index].thr:
            segment = table[index]
            break
    difference = x - segment.base if x >= segment.base else 0
    return min(CODE_MAX, segment.code + (difference >> segment.step))


def check_table(table):
    if len(table) != SEGMENTS:
        raise ValueError(f'a table has {SEGMENTS} segments, not {len(table)}')
    for segment in table:
        if not (0 <= segment.thr <= 0xFFFF and 0 <= segment.base <= 0xFFFF
                and 0 <= segment.step <= 15 and 0 <= segment.code <= CODE_MAX):
            raise ValueError(f'segment field out of range: {segment}')


# RICE CODES AND STATISTICS

def lsb_first(value, width):
    if width == 0:
        return ''
    return format(value, f'0{width}b')[::-1]


def rice_bits(run, k):
    if not 0 <= run < PIXELS_PER_BLOCK:
        raise ValueError(f'run {run} out of range')
    quotient = run >> k
    if quotient <= QUOTIENT_MAX:
        return '1' * quotient + '0' + lsb_first(run & ((1 << k) - 1), k)
    return '1' * (QUOTIENT_MAX + 1) + lsb_first(run, ESCAPE_RUN_BITS)


def choose_k(run_sum, count):
    for k in range(K_MAX + 1):
        if count << k >= run_sum:
            return k
    return K_MAX


def update_statistics(run_sum, count, runs_total, ones):
    run_sum += runs_total
    count += ones
    while count >= COUNT_LIMIT:
        run_sum >>= 1
        count >>= 1
    if run_sum >= RUN_SUM_LIMIT:
        raise ValueError(f'run sum {run_sum} does not fit 16 bits')
    return run_sum, count


def plane_runs(bits):
    runs = []
    previous = 0
    position = bits.find('1')
    while position >= 0:
        runs.append(position - previous)
        previous = position + 1
        position = bits.find('1', previous)
    return runs


# HEADER AND PADDING

def pack_header(beats_m1, sof, eof, new_tables, verbatim, count, frame):
    if not 0 <= beats_m1 <= BEATS_M1_MAX:
        raise ValueError(f'block of {beats_m1 + 1} beats does not fit the header')
    if not 0 <= frame <= 0xFF:
        raise ValueError(f'frame number {frame} out of range')
    word = beats_m1 | int(bool(sof)) << 7 | int(bool(eof)) << 8 | int(bool(new_tables)) << 9
    for plane in range(PLANES):
        if verbatim[plane] and count[plane]:
            raise ValueError(f'plane {plane} is verbatim and has a count')
        if not 0 <= count[plane] <= CODE_MAX:
            raise ValueError(f'count {count[plane]} of plane {plane} out of range')
        word |= int(bool(verbatim[plane])) << (10 + plane)
        word |= count[plane] << (20 + 10 * plane)
    return word | frame << 120


def parse_header(word):
    return {
        'beats_m1': word & 0x7F,
        'sof': bool(word >> 7 & 1),
        'eof': bool(word >> 8 & 1),
        'new_tables': bool(word >> 9 & 1),
        'verbatim': [bool(word >> (10 + plane) & 1) for plane in range(PLANES)],
        'count': [word >> (20 + 10 * plane) & 0x3FF for plane in range(PLANES)],
        'frame': word >> 120 & 0xFF,
    }


def data_word_count(stream_bits):
    words = max(1, -(-stream_bits // WORD_BITS))
    if words % 2 == 0:
        words += 1
    return words


def stream_to_words(stream):
    words = data_word_count(len(stream))
    padded = stream.ljust(words * WORD_BITS, '0')
    return [int(padded[index * WORD_BITS:(index + 1) * WORD_BITS][::-1], 2) for index in range(words)]


def words_to_stream(words):
    return ''.join(format(word, f'0{WORD_BITS}b')[::-1] for word in words)


# LANE CODER

def code_planes(codes):
    # Column 0 of the transposed strings is plane 9.
    rows = [format(code, '010b') for code in codes]
    columns = [''.join(column) for column in zip(*rows)]
    return {PLANES - 1 - index: column for index, column in enumerate(columns)}


class LaneCoder:

    def __init__(self):
        self.reset()

    def reset(self):
        self.run_sum = [0] * PLANES
        self.count = [0] * PLANES

    def code_block(self, codes, threshold, sof, eof, new_tables, frame):
        if len(codes) != PIXELS_PER_BLOCK:
            raise ValueError(f'a block has {PIXELS_PER_BLOCK} codes, not {len(codes)}')
        if any(not 0 <= code <= CODE_MAX for code in codes):
            raise ValueError('code out of range')
        if sof:
            self.reset()
        limit = min(threshold, THRESHOLD_MAX)
        planes = code_planes(codes)
        verbatim = [False] * PLANES
        count = [0] * PLANES
        stream = []

        for plane in range(PLANES - 1, -1, -1):
            bits = planes[plane]
            ones = bits.count('1')
            if ones == 0:
                continue
            if ones > limit:
                verbatim[plane] = True
                stream.append(bits)
                continue
            count[plane] = ones
            k = choose_k(self.run_sum[plane], self.count[plane])
            runs = plane_runs(bits)
            stream.extend(rice_bits(run, k) for run in runs)
            self.run_sum[plane], self.count[plane] = update_statistics(
                self.run_sum[plane], self.count[plane], sum(runs), ones)

        data = stream_to_words(''.join(stream))
        beats_m1 = (len(data) + 1) // 2 - 1
        header = pack_header(beats_m1, sof, eof, new_tables, verbatim, count, frame)
        return [header] + data


# DECODER

class BitReader:

    def __init__(self, stream):
        self.stream = stream
        self.position = 0

    def bit(self):
        if self.position >= len(self.stream):
            raise ValueError('bit stream ends inside a plane')
        value = self.stream[self.position]
        self.position += 1
        return value == '1'

    def field(self, width):
        end = self.position + width
        if end > len(self.stream):
            raise ValueError('bit stream ends inside a field')
        value = int(self.stream[self.position:end][::-1], 2) if width else 0
        self.position = end
        return value

    def run(self, k):
        quotient = 0
        while quotient <= QUOTIENT_MAX and self.bit():
            quotient += 1
        if quotient > QUOTIENT_MAX:
            return self.field(ESCAPE_RUN_BITS)
        return quotient << k | self.field(k)


class Decoder:

    def __init__(self):
        self.reset()

    def reset(self):
        self.run_sum = [0] * PLANES
        self.count = [0] * PLANES

    def decode_block(self, words):
        if len(words) < 2:
            raise ValueError('a block has at least a header and one data word')
        header = parse_header(words[0])
        if len(words) != 2 * (header['beats_m1'] + 1):
            raise ValueError(f'block of {len(words)} words, header gives {header["beats_m1"] + 1} beats')
        if header['sof']:
            self.reset()
        reader = BitReader(words_to_stream(words[1:]))
        planes = {}

        for plane in range(PLANES - 1, -1, -1):
            if header['verbatim'][plane]:
                if header['count'][plane]:
                    raise ValueError(f'verbatim plane {plane} has a count')
                start = reader.position
                reader.field(PIXELS_PER_BLOCK)
                planes[plane] = reader.stream[start:reader.position]
                if '1' not in planes[plane]:
                    raise ValueError(f'verbatim plane {plane} is all zeros')
                continue
            ones = header['count'][plane]
            if ones == 0:
                continue
            k = choose_k(self.run_sum[plane], self.count[plane])
            bits = ['0'] * PIXELS_PER_BLOCK
            pixel = 0
            runs_total = 0
            for _ in range(ones):
                run = reader.run(k)
                pixel += run
                if pixel >= PIXELS_PER_BLOCK:
                    raise ValueError(f'plane {plane} runs past the end of the block')
                bits[pixel] = '1'
                pixel += 1
                runs_total += run
            planes[plane] = ''.join(bits)
            self.run_sum[plane], self.count[plane] = update_statistics(
                self.run_sum[plane], self.count[plane], runs_total, ones)

        if '1' in reader.stream[reader.position:]:
            raise ValueError('padding holds a one')
        if len(words) - 1 != data_word_count(reader.position):
            raise ValueError('block has more padding words than the format allows')
        zero = '0' * PIXELS_PER_BLOCK
        columns = [planes.get(plane, zero) for plane in range(PLANES - 1, -1, -1)]
        codes = [int(''.join(bits), 2) for bits in zip(*columns)]
        return codes, header


# LANE

def beat_pixels(tdata):
    return [tdata >> (16 * index) & 0xFFFF for index in range(PIXELS_PER_BEAT)]


class Lane:

    def __init__(self, table=DEFAULT_TABLE, threshold=DEFAULT_THRESHOLD):
        check_table(table)
        self.table = list(table)
        self.threshold = threshold

    def run(self, beats, commits=None):
        commits = commits or {}
        if beats and not beats[0][2] & 1:
            raise ValueError('the first beat does not carry start of frame')
        coder = LaneCoder()
        table = self.table
        threshold = self.threshold
        blocks = []
        codes = []
        sof = True

        for tdata, tlast, tuser in beats:
            if not codes:
                new_tables = len(blocks) in commits
                if new_tables:
                    table, threshold = commits[len(blocks)]
                    check_table(table)
                frame = tuser >> 1 & 0xFF
            codes.extend(requantize(pixel, table) for pixel in beat_pixels(tdata))
            if tlast or len(codes) == PIXELS_PER_BLOCK:
                codes.extend([0] * (PIXELS_PER_BLOCK - len(codes)))
                blocks.append(coder.code_block(codes, threshold, sof, bool(tlast), new_tables, frame))
                sof = bool(tlast)
                codes = []
        return blocks


def frame_sync(beats_per_lane):
    # The top compares in rounds, so the result does not depend on timing.
    # Every lane that is behind another drops its held beat and takes its
    # next start beat.
    def next_start(lane, index):
        beats = beats_per_lane[lane]
        while index < len(beats) and not beats[index][2] & 1:
            index += 1
        if index == len(beats):
            raise ValueError(f'lane {lane} has no further start-of-frame beat')
        return index

    held = [next_start(lane, 0) for lane in range(LANES)]
    while True:
        frames = [beats_per_lane[lane][held[lane]][2] >> 1 & 0xFF for lane in range(LANES)]
        if len(set(frames)) == 1:
            return [beats_per_lane[lane][held[lane]:] for lane in range(LANES)]
        behind = [any(1 <= (other - mine) % 256 <= 127 for other in frames) for mine in frames]
        if not any(behind):
            raise ValueError(f'frame numbers {frames} differ by 128 and no lane is behind')
        for lane in range(LANES):
            if behind[lane]:
                held[lane] = next_start(lane, held[lane] + 1)


# MERGER

def block_beats(words):
    if len(words) % 2:
        raise ValueError('a block has an even count of lane words')
    last = len(words) // 2 - 1
    return [(words[2 * beat] | words[2 * beat + 1] << WORD_BITS, int(beat == last))
            for beat in range(last + 1)]


def merge(blocks_per_lane):
    # The merger waits at the first lane without its next block, so the
    # stream ends there.
    beats = []
    index = 0
    while True:
        for lane, blocks in enumerate(blocks_per_lane):
            if index >= len(blocks):
                return beats
            beats.extend((tdata, tlast, lane) for tdata, tlast in block_beats(blocks[index]))
        index += 1


# CONFIGURATION RING

def ring_word(op, hop, addr, data):
    if not (0 <= op <= 3 and 0 <= hop <= 7 and 0 <= addr <= 0xFF and 0 <= data <= 0xFFFF):
        raise ValueError('ring word field out of range')
    return op << 30 | hop << 27 | addr << 16 | data


def parse_ring_word(word):
    return {
        'op': word >> 30 & 3,
        'hop': word >> 27 & 7,
        'dropped': bool(word >> 26 & 1),
        'pending': bool(word >> 25 & 1),
        'done': bool(word >> 24 & 1),
        'addr': word >> 16 & 0xFF,
        'data': word & 0xFFFF,
    }


def table_writes(hop, table, threshold):
    check_table(table)
    if not 0 <= threshold <= CODE_MAX:
        raise ValueError(f'threshold {threshold} does not fit 10 bits')
    words = []
    for index, segment in enumerate(table):
        words.append(ring_word(OP_WRITE, hop, 4 * index, segment.thr))
        words.append(ring_word(OP_WRITE, hop, 4 * index + 1, segment.base))
        words.append(ring_word(OP_WRITE, hop, 4 * index + 2, segment.step << 10 | segment.code))
    words.append(ring_word(OP_WRITE, hop, THRESHOLD_ADDR, threshold))
    return words


# LARGEST BLOCK

@lru_cache(maxsize=None)
def worst_plane_table(k):
    # Only a code's length counts, so each length is represented by the
    # shortest run that produces it. The search over every mix of lengths
    # is then exact.
    shortest = {}
    for run in range(PIXELS_PER_BLOCK):
        shortest.setdefault(len(rice_bits(run, k)), run)
    lengths = sorted(shortest.items())

    worst = [0]
    best = [0] * (PIXELS_PER_BLOCK + 1)
    for count in range(1, PIXELS_PER_BLOCK + 1):
        budget = PIXELS_PER_BLOCK - count
        update = [0] * (budget + 1)
        for length, run in lengths:
            if run <= budget:
                update[run:] = map(max, update[run:], [value + length for value in best[:budget + 1 - run]])
        best = update
        worst.append(best[budget])
    return worst


def worst_plane_bits(count, k):
    if not 0 <= count <= PIXELS_PER_BLOCK or not 0 <= k <= K_MAX:
        raise ValueError('count or k out of range')
    return worst_plane_table(k)[count]


def largest_block_words(threshold):
    limit = min(threshold, PIXELS_PER_BLOCK)
    plane = max(worst_plane_bits(count, k) for count in range(limit + 1) for k in range(K_MAX + 1))
    if limit < PIXELS_PER_BLOCK:
        plane = max(plane, PIXELS_PER_BLOCK)
    return 1 + data_word_count(PLANES * plane)
