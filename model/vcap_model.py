import math
from collections import Counter
from dataclasses import dataclass

FORMAT_VERSION = 1
PACKET_SLOTS = 8
PACKET_WORDS = 9
GROUPS_PER_PACKET = 3
CODE_LIMIT = 12
RAW_BITS = 10
WORD_BITS = 128
MAX_WIDTH = 4096
MAX_HEIGHT = 4095
CW_MINIMUM = 8
CW_MAXIMUM = 32
CASE_MAGIC = 0x56434150
CASE_END = 0x454E4421


class FormatError(Exception):
    pass


def table_words(cw_entries):
    return (cw_entries + 1 + 3) // 4


def header_words(cw_entries):
    return 1 + 3 * table_words(cw_entries) + GROUPS_PER_PACKET * PACKET_SLOTS


def packet_base(cw_entries):
    return 1 + 3 * table_words(cw_entries)


def pixel_word(pixel):
    return pixel[0] | pixel[1] << 10 | pixel[2] << 20


def word_pixel(value):
    return (value & 0x3FF, value >> 10 & 0x3FF, value >> 20 & 0x3FF)


# prediction

def predict(left, above, above_left):
    low = min(left, above)
    high = max(left, above)
    if above_left >= high:
        return low
    if above_left <= low:
        return high
    return left + above - above_left


def zigzag(value, prediction):
    signed = (value - prediction) % 1024
    if signed >= 512:
        signed -= 1024
    return 2 * signed if signed >= 0 else -2 * signed - 1


def unzigzag(symbol, prediction):
    signed = symbol >> 1 if symbol % 2 == 0 else -((symbol + 1) >> 1)
    return (prediction + signed) % 1024


def neighbour_predictions(rows, y, x):
    above_row = rows[y - 1] if y > 0 else None
    result = []
    for component in range(3):
        left = rows[y][x - 1][component] if x > 0 else 0
        above = above_row[x][component] if above_row is not None else 0
        above_left = above_row[x - 1][component] if above_row is not None and x > 0 else 0
        result.append(predict(left, above, above_left))
    return result


def frame_symbols(rows):
    symbols = []
    for y, row in enumerate(rows):
        line = []
        for x, pixel in enumerate(row):
            predictions = neighbour_predictions(rows, y, x)
            line.append(tuple(zigzag(pixel[c], predictions[c]) for c in range(3)))
        symbols.append(line)
    return symbols


# tables

def entry_word(entry, escape=False):
    symbol, code, length = entry
    if escape:
        symbol = 0
    return (symbol & 0x3FF) | (code & 0xFFF) << 10 | (length & 0xF) << 22


def word_entry(word):
    return (word & 0x3FF, word >> 10 & 0xFFF, word >> 22 & 0xF)


def code_string(code, length):
    return format(code & ((1 << length) - 1), "0{}b".format(length))


def table_errors(tables, cw_entries):
    errors = []
    if not CW_MINIMUM <= cw_entries <= CW_MAXIMUM:
        return ["CW_ENTRIES {} outside {}..{}".format(cw_entries, CW_MINIMUM, CW_MAXIMUM)]
    if len(tables) != 3:
        return ["three component tables needed"]
    for component, table in enumerate(tables):
        if len(table) != cw_entries + 1:
            errors.append("component {} has {} entries".format(component, len(table)))
            continue
        codes = []
        for index, (symbol, code, length) in enumerate(table):
            if not 0 <= symbol < 1024 or not 0 <= code < 4096 or not 0 <= length <= CODE_LIMIT:
                errors.append("component {} entry {} out of range".format(component, index))
            elif length:
                codes.append(code_string(code, length))
        if table[-1][2] == 0:
            errors.append("component {} escape unused".format(component))
        for first in range(len(codes)):
            for second in range(len(codes)):
                if first != second and codes[second].startswith(codes[first]):
                    errors.append("component {} not prefix-free".format(component))
    return errors


def encoder_lookup(table):
    lookup = {}
    for symbol, code, length in table[:-1]:
        if length and symbol not in lookup:
            lookup[symbol] = code_string(code, length)
    escape = code_string(table[-1][1], table[-1][2])
    return lookup, escape


def decoder_candidates(table):
    candidates = [(code_string(code, length), symbol) for symbol, code, length in table[:-1] if length]
    candidates.append((code_string(table[-1][1], table[-1][2]), None))
    return candidates


def limited_lengths(weights, limit):
    count = len(weights)
    if count == 1:
        return [1]
    if count > 1 << limit:
        raise ValueError("too many codes for the length limit")

    # package-merge
    leaves = sorted(((weight, (index,)) for index, weight in enumerate(weights)), key=lambda item: item[0])
    items = list(leaves)
    for _ in range(limit - 1):
        packages = [(items[k][0] + items[k + 1][0], items[k][1] + items[k + 1][1]) for k in range(0, len(items) - 1, 2)]
        items = sorted(leaves + packages, key=lambda item: item[0])
    lengths = [0] * count
    for _, members in items[:2 * count - 2]:
        for index in members:
            lengths[index] += 1
    return lengths


def canonical_codes(lengths):
    order = sorted((length, index) for index, length in enumerate(lengths) if length)
    codes = [0] * len(lengths)
    code = 0
    previous = order[0][0]
    for length, index in order:
        code <<= length - previous
        previous = length
        codes[index] = code
        code += 1
    return codes


def symbol_counts(frames):
    counts = [Counter(), Counter(), Counter()]
    for rows in frames:
        for line in frame_symbols(rows):
            for triple in line:
                for component in range(3):
                    counts[component][triple[component]] += 1
    return counts


def build_table(counts, cw_entries):
    # selective code after "Test-Data Compression Based on Variable-to-Variable Huffman Encoding
    # with Codeword Reusability", sections II and III.A: the most frequent symbols get entries,
    # every other symbol shares the escape codeword and is sent raw behind it, and the code is
    # built once all frequencies, the escape's included, are known.
    ranked = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[:cw_entries]
    ranked = [(symbol, count) for symbol, count in ranked if count > 0]
    escape_weight = max(1, sum(counts.values()) - sum(count for _, count in ranked))
    weights = [count for _, count in ranked] + [escape_weight]
    lengths = limited_lengths(weights, CODE_LIMIT)
    codes = canonical_codes(lengths)
    table = [(symbol, codes[index], lengths[index]) for index, (symbol, _) in enumerate(ranked)]
    table += [(0, 0, 0)] * (cw_entries - len(ranked))
    table.append((0, codes[-1], lengths[-1]))
    return table


def build_tables(frames, cw_entries):
    counts = symbol_counts(frames)
    return [build_table(counts[component], cw_entries) for component in range(3)]


# frame layout

def frame_error(rows):
    if not rows:
        return "no line"
    width = len(rows[0])
    if any(len(row) != width for row in rows):
        return "lines differ in width"
    if width % 4 or not 4 <= width <= MAX_WIDTH:
        return "width {}".format(width)
    if len(rows) > MAX_HEIGHT:
        return "height {}".format(len(rows))
    return None


def kept_packets(packets):
    return [list(packet) for packet in packets if packet[0] & 0x80][:PACKET_SLOTS]


def group_value(packet, group):
    value = 0
    for word in range(GROUPS_PER_PACKET):
        value |= (packet[GROUPS_PER_PACKET * group + word] & 0xFFFFFFFF) << 32 * word
    return value


def header_word(width, height, packet_count, size, cw_entries):
    return (width | height << 13 | packet_count << 26 | size << 32
            | cw_entries << 64 | FORMAT_VERSION << 72)


def parse_header(word):
    return {
        "width": word & 0x1FFF,
        "height": word >> 13 & 0x1FFF,
        "packet_count": word >> 26 & 0xF,
        "reserved": (word >> 30 & 0x3) | (word >> 80) << 2,
        "size": word >> 32 & 0xFFFFFFFF,
        "cw_entries": word >> 64 & 0xFF,
        "version": word >> 72 & 0xFF,
    }


def table_area(tables, cw_entries):
    words = [0] * (3 * table_words(cw_entries))
    for component, table in enumerate(tables):
        for index, entry in enumerate(table):
            word = component * table_words(cw_entries) + index // 4
            words[word] |= entry_word(entry, index == cw_entries) << 32 * (index % 4)
    return words


def line_words(bits):
    bits += "0" * (-len(bits) % WORD_BITS)
    return [int(bits[start:start + WORD_BITS], 2) for start in range(0, len(bits), WORD_BITS)]


def encode_line(symbol_line, lookups):
    pieces = []
    for triple in symbol_line:
        for component in range(3):
            lookup, escape = lookups[component]
            symbol = triple[component]
            bits = lookup.get(symbol)
            if bits is None:
                bits = escape + format(symbol, "010b")
            pieces.append(bits)
    return "".join(pieces)


def encode_frame(rows, packets, tables, cw_entries):
    if frame_error(rows) is not None:
        return None
    kept = kept_packets(packets)
    words = [0] + table_area(tables, cw_entries) + [0] * (GROUPS_PER_PACKET * PACKET_SLOTS)
    base = packet_base(cw_entries)
    for slot, packet in enumerate(kept):
        for group in range(GROUPS_PER_PACKET):
            words[base + GROUPS_PER_PACKET * slot + group] = group_value(packet, group)

    lookups = [encoder_lookup(table) for table in tables]
    for symbol_line in frame_symbols(rows):
        words.extend(line_words(encode_line(symbol_line, lookups)))

    words[0] = header_word(len(rows[0]), len(rows), len(kept), len(words), cw_entries)
    return words


def coded_bits(rows, tables):
    lookups = [encoder_lookup(table) for table in tables]
    return sum(len(encode_line(line, lookups)) for line in frame_symbols(rows))


# write staging

# The staging buffer takes a word while it holds at most 124. Of these, up to 15 belong to the
# burst being assembled and about 9 cover the descriptor crossing and the level's lag, which
# leaves 100 for a backlog. At most about 130 words can wait inside the block in all, with the
# pushes in flight, the read-ahead buffer and the W registers.
CORE_PERIOD_NS = 0.84175
MEM_PERIOD_NS = 1.0
STAGING_BACKLOG = 100
STAGING_HELD = 130
RATE_SCALE = 1000
RATE_SIGMAS = 4.0


def staged_word_times(rows, packets, tables, cw_entries, line_gap, lead_lines):
    # ns from the frame start at which each word is complete in the packer. The table words and
    # packet slots are staged at the start, and every line takes one pixel per core cycle with
    # line_gap core cycles of blanking, after lead_lines blank lines.
    lookups = [encoder_lookup(table) for table in tables]
    width = len(rows[0])
    line_cycles = width + line_gap
    times = [0.0] * (3 * table_words(cw_entries) + GROUPS_PER_PACKET * len(kept_packets(packets)))
    for y, symbol_line in enumerate(frame_symbols(rows)):
        start = (lead_lines + y) * line_cycles
        bits = 0
        for x, triple in enumerate(symbol_line):
            for component in range(3):
                lookup, escape = lookups[component]
                code = lookup.get(triple[component])
                bits += len(code) if code is not None else len(escape) + RAW_BITS
            while bits >= WORD_BITS:
                bits -= WORD_BITS
                times.append((start + x) * CORE_PERIOD_NS)
        if bits:
            times.append((start + width - 1) * CORE_PERIOD_NS)
    return times


def staging_peak(times, rate):
    backlog = 0.0
    peak = 0.0
    previous = 0.0
    drain = rate / MEM_PERIOD_NS
    for time in times:
        backlog = max(0.0, backlog - drain * (time - previous)) + 1.0
        previous = time
        peak = max(peak, backlog)
    return peak


def staging_bound(times, rate, sigmas):
    # WREADY is drawn per cycle, so over a window of w cycles the beats taken spread by
    # sqrt(w * rate * (1 - rate)). With sqrt(w) <= (w / a + a) / 2 for any a, sigmas of that
    # spread become a change of the drain rate and a constant, and the best a is taken: the
    # least upper bound of the peak backlog for positive sigmas, the largest lower bound for
    # negative ones.
    spread = abs(sigmas) * math.sqrt(rate * (1.0 - rate) / MEM_PERIOD_NS)
    bounds = []
    window = 32.0
    while window < 1.0e6:
        shifted = rate - math.copysign(spread / (2.0 * window), sigmas)
        if shifted > 0.0:
            bounds.append(staging_peak(times, shifted) + math.copysign(spread * window / 2.0, sigmas))
        window *= 1.5
    if not bounds:
        return float(len(times))
    return min(bounds) if sigmas > 0 else max(bounds)


def staging_rates(rows, packets, tables, cw_entries, line_gaps, lead_lines):
    # W-channel acceptance, in thousandths of mem_clk cycles, at and above which the frame is
    # always captured, and at and below which it is always dropped (0 when no rate drops it).
    # The first holds for the shortest blanking given, the second for the longest.
    if frame_error(rows) is not None:
        return 0, 0
    tight = staged_word_times(rows, packets, tables, cw_entries, line_gaps[0], lead_lines[0])
    loose = staged_word_times(rows, packets, tables, cw_entries, line_gaps[1], lead_lines[1])

    low, high = 0, RATE_SCALE + 1
    while low < high:
        middle = (low + high) // 2
        if middle <= RATE_SCALE and (staging_bound(tight, middle / RATE_SCALE, RATE_SIGMAS)
                                     <= STAGING_BACKLOG):
            high = middle
        else:
            low = middle + 1
    capture = low

    low, high = 0, RATE_SCALE
    while low < high:
        middle = (low + high + 1) // 2
        if staging_bound(loose, middle / RATE_SCALE, -RATE_SIGMAS) > STAGING_HELD:
            low = middle
        else:
            high = middle - 1
    drop = low
    return capture, drop


# decoder

@dataclass
class DecodedFrame:
    width: int
    height: int
    packets: list
    tables: list
    rows: list


def decode_frame(words, cw_entries):
    header = parse_header(words[0])
    if header["version"] != FORMAT_VERSION:
        raise FormatError("format version {}".format(header["version"]))
    if header["cw_entries"] != cw_entries:
        raise FormatError("frame made for CW_ENTRIES {}".format(header["cw_entries"]))
    if header["reserved"]:
        raise FormatError("reserved header bits set")
    first_line = header_words(cw_entries)
    size = header["size"]
    width = header["width"]
    height = header["height"]
    if size < first_line or size > len(words):
        raise FormatError("frame size {} with {} words present".format(size, len(words)))
    if width % 4 or not 4 <= width <= MAX_WIDTH or not 1 <= height <= MAX_HEIGHT:
        raise FormatError("frame of {} x {}".format(width, height))
    if header["packet_count"] > PACKET_SLOTS:
        raise FormatError("packet count {}".format(header["packet_count"]))

    # tables
    tables = []
    for component in range(3):
        table = []
        for index in range(cw_entries + 1):
            word = words[1 + component * table_words(cw_entries) + index // 4]
            table.append(word_entry(word >> 32 * (index % 4) & 0xFFFFFFFF))
        tables.append(table)
    for component, table in enumerate(tables):
        if table[-1][2] == 0 or any(length > CODE_LIMIT for _, _, length in table):
            raise FormatError("component {} table has an illegal length".format(component))

    # packets
    packets = []
    base = packet_base(cw_entries)
    for slot in range(header["packet_count"]):
        packet = []
        for group in range(GROUPS_PER_PACKET):
            value = words[base + GROUPS_PER_PACKET * slot + group]
            if value >> 96:
                raise FormatError("packet slot {} bits 127:96 set".format(slot))
            packet.extend(value >> 32 * word & 0xFFFFFFFF for word in range(GROUPS_PER_PACKET))
        packets.append(packet)

    # lines
    stream = "".join(format(word, "0128b") for word in words[first_line:size])
    candidates = [decoder_candidates(table) for table in tables]
    rows = []
    position = 0
    for y in range(height):
        if position >= len(stream):
            raise FormatError("line {} starts beyond the frame".format(y))
        row = []
        rows.append(row)
        for x in range(width):
            predictions = neighbour_predictions(rows, y, x)
            pixel = []
            for component in range(3):
                for bits, symbol in candidates[component]:
                    if stream.startswith(bits, position):
                        position += len(bits)
                        if symbol is None:
                            raw = stream[position:position + RAW_BITS]
                            if len(raw) < RAW_BITS:
                                raise FormatError("raw field beyond the frame")
                            symbol = int(raw, 2)
                            position += RAW_BITS
                        break
                else:
                    raise FormatError("no codeword at line {} pixel {}".format(y, x))
                pixel.append(unzigzag(symbol, predictions[component]))
            row.append(tuple(pixel))
        if position > len(stream):
            raise FormatError("line {} runs beyond the frame".format(y))
        end = position + (-position % WORD_BITS)
        if "1" in stream[position:end]:
            raise FormatError("line {} padding not zero".format(y))
        position = end
    if position != len(stream):
        raise FormatError("{} words left after the last line".format((len(stream) - position) // WORD_BITS))
    return DecodedFrame(width, height, packets, tables, rows)


# case files

@dataclass
class CaseFrame:
    width: int
    height: int
    packets: list
    rows: list
    words: list = None
    capture_rate: int = 0
    drop_rate: int = 0


@dataclass
class Case:
    cw_entries: int
    tables: list
    frames: list


def word_lanes(value):
    return [value >> 32 * lane & 0xFFFFFFFF for lane in range(4)]


def case_values(case):
    values = [CASE_MAGIC, case.cw_entries, len(case.frames)]
    for table in case.tables:
        for index, entry in enumerate(table):
            values.append(entry_word(entry, index == case.cw_entries))
    for frame in case.frames:
        values += [frame.width, frame.height, len(frame.packets), frame.capture_rate, frame.drop_rate]
        for packet in frame.packets:
            values += packet
        for row in frame.rows:
            values += [pixel_word(pixel) for pixel in row]
        words = frame.words or []
        values.append(len(words))
        for word in words:
            values += word_lanes(word)
    values.append(CASE_END)
    return values


def write_case(path, comment, case):
    with open(path, "w") as handle:
        handle.write("// {}\n".format(comment))
        handle.write("".join("{:08x}\n".format(value) for value in case_values(case)))


def read_case(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("//"):
        raise FormatError("first line is not a comment")
    values = [int(line, 16) for line in lines[1:] if line.strip()]
    position = 0

    def take(count=1):
        nonlocal position
        if position + count > len(values):
            raise FormatError("case file ends early")
        taken = values[position:position + count]
        position += count
        return taken

    if take()[0] != CASE_MAGIC:
        raise FormatError("bad magic")
    cw_entries, frame_count = take(2)
    tables = []
    for _ in range(3):
        tables.append([word_entry(word) for word in take(cw_entries + 1)])
    frames = []
    for _ in range(frame_count):
        width, height, packet_count, capture_rate, drop_rate = take(5)
        packets = [take(PACKET_WORDS) for _ in range(packet_count)]
        pixels = [word_pixel(value) for value in take(width * height)]
        rows = [pixels[y * width:(y + 1) * width] for y in range(height)]
        word_count = take()[0]
        lanes = take(4 * word_count)
        words = [sum(lanes[4 * index + lane] << 32 * lane for lane in range(4)) for index in range(word_count)]
        frames.append(CaseFrame(width, height, packets, rows, words, capture_rate, drop_rate))
    if take()[0] != CASE_END:
        raise FormatError("bad end marker")
    if position != len(values):
        raise FormatError("{} values after the end marker".format(len(values) - position))
    return Case(cw_entries, tables, frames)
