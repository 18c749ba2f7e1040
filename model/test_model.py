import random
import sys
from pathlib import Path

import vcap_model as model
from make_cases import CW_ENTRIES, LEAD_LINES, LINE_GAPS

CASE_NAMES = ("workload", "replay", "wide_narrow", "large", "mode_change", "packets", "random_1", "escape_heavy")
CASE_LIMIT = 2 * 1024 * 1024


def flat_table(cw_entries, entries, escape):
    table = [(0, 0, 0)] * cw_entries
    for index, entry in entries.items():
        table[index] = entry
    return table + [escape]


def check(condition, message):
    if not condition:
        raise AssertionError(message)


def first_difference(expected, found):
    for offset, (left, right) in enumerate(zip(expected, found)):
        if left != right:
            return "word {}: model {:032x}, file {:032x}".format(offset, left, right)
    return "model {} words, file {} words".format(len(expected), len(found))


# case files

def check_case(path):
    with open(path) as handle:
        check("make_cases.py" in handle.readline(), "first line does not name the generator")
    check(path.stat().st_size < CASE_LIMIT, "file is {} bytes".format(path.stat().st_size))
    case = model.read_case(path)
    check(case.cw_entries == CW_ENTRIES, "made for CW_ENTRIES {}".format(case.cw_entries))
    errors = model.table_errors(case.tables, case.cw_entries)
    check(not errors, "; ".join(errors))
    for index, frame in enumerate(case.frames):
        expected = model.encode_frame(frame.rows, frame.packets, case.tables, case.cw_entries) or []
        check(expected == frame.words, "frame {} {}".format(index, first_difference(expected, frame.words)))
        rates = model.staging_rates(frame.rows, frame.packets, case.tables, case.cw_entries, LINE_GAPS, LEAD_LINES)
        check(rates == (frame.capture_rate, frame.drop_rate),
              "frame {} staging rates {} in the model, {} in the file".format(
                  index, rates, (frame.capture_rate, frame.drop_rate)))
        if not expected:
            continue
        header = model.parse_header(expected[0])
        kept = model.kept_packets(frame.packets)
        check((header["width"], header["height"], header["packet_count"], header["size"]) ==
              (frame.width, frame.height, len(kept), len(expected)), "frame {} header".format(index))
        decoded = model.decode_frame(frame.words, case.cw_entries)
        check(decoded.rows == frame.rows, "frame {} pixels differ after decoding".format(index))
        check(decoded.packets == kept, "frame {} packets differ after decoding".format(index))
        check(decoded.tables == [[entry if position < case.cw_entries else (0,) + entry[1:]
                                  for position, entry in enumerate(table)] for table in case.tables],
              "frame {} tables differ after decoding".format(index))


# layout and coding

def test_prediction():
    rows = [[(700, 5, 1023), (702, 5, 0)], [(690, 6, 1), (695, 9, 2)]]
    symbols = model.frame_symbols(rows)
    check(symbols[0][0] == (647, 10, 1), "first pixel {}".format(symbols[0][0]))
    check(symbols[0][1] == (4, 0, 2), "left only {}".format(symbols[0][1]))
    check(symbols[1][0] == (19, 2, 4), "above only {}".format(symbols[1][0]))
    check(symbols[1][1] == (6, 6, 4), "median {}".format(symbols[1][1]))
    for symbol in range(1024):
        for prediction in (0, 511, 1023):
            check(model.zigzag(model.unzigzag(symbol, prediction), prediction) == symbol, "zigzag")


def test_header_fields():
    rng = random.Random(7)
    rows = [[tuple(rng.randrange(1024) for _ in range(3)) for _ in range(8)] for _ in range(2)]
    packets = [[0x82 | rng.getrandbits(24) << 8] + [rng.getrandbits(32) for _ in range(8)] for _ in range(3)]
    packets.insert(1, [0x02] + [1] * 8)
    tables = model.build_tables([rows], 16)
    tables[1][-1] = (0x155,) + tables[1][-1][1:]
    words = model.encode_frame(rows, packets, tables, 16)
    size = len(words)
    check(words[0] == 8 | 2 << 13 | 3 << 26 | size << 32 | 16 << 64 | 1 << 72, "header word {:032x}".format(words[0]))
    check(model.header_words(16) == 40 and model.table_words(16) == 5, "header area size")
    for component in range(3):
        for index in range(17):
            word = words[1 + 5 * component + index // 4] >> 32 * (index % 4) & 0xFFFFFFFF
            symbol, code, length = tables[component][index]
            if index == 16:
                symbol = 0
            check(word == symbol | code << 10 | length << 22, "table {} entry {}".format(component, index))
        check(words[5 + 5 * component] >> 32 == 0, "table {} padding".format(component))
    kept = [packets[0], packets[2], packets[3]]
    for slot in range(8):
        for group in range(3):
            value = words[16 + 3 * slot + group]
            if slot < 3:
                packet = kept[slot]
                check(value == packet[3 * group] | packet[3 * group + 1] << 32 | packet[3 * group + 2] << 64,
                      "slot {} group {}".format(slot, group))
            else:
                check(value == 0, "unused slot {}".format(slot))
    check(model.decode_frame(words, 16).packets == kept, "packets after decoding")


def test_unused_entry():
    table = flat_table(16, {0: (0, 0b0, 0), 1: (0, 0b10, 2), 3: (3, 0b0, 1)}, (0, 0b11, 2))
    tables = [table] * 3
    rows = [[(0, 0, 0)] * 8]
    lookups = [model.encoder_lookup(table) for table in tables]
    bits = model.encode_line(model.frame_symbols(rows)[0], lookups)
    check(bits == "10" * 24, "unused entry matched: {}".format(bits))
    words = model.encode_frame(rows, [], tables, 16)
    check(model.decode_frame(words, 16).rows == rows, "round trip")


def test_two_entries():
    table = flat_table(16, {2: (0, 0b01, 2), 5: (0, 0b001, 3), 6: (1, 0b1, 1)}, (0, 0b000, 3))
    tables = [table] * 3
    rows = [[(0, 0, 0)] * 4]
    words = model.encode_frame(rows, [], tables, 16)
    check(words[40] == int("01" * 12, 2) << 104, "lowest entry not used: {:032x}".format(words[40]))
    words[40] = int("001" * 12, 2) << 92
    check(model.decode_frame(words, 16).rows == rows, "second entry decodes to another symbol")


def test_escape_only():
    rng = random.Random(3)
    tables = [flat_table(16, {}, (0, 0x5A5, 12))] * 3
    for width in (4, 12, 3840):
        rows = [[tuple(rng.randrange(1024) for _ in range(3)) for _ in range(width)] for _ in range(2)]
        words = model.encode_frame(rows, [], tables, 16)
        check(model.coded_bits(rows, tables) == 66 * width * 2, "width {} not 66 bits per pixel".format(width))
        check(len(words) == 40 + 2 * -(-66 * width // 128), "width {} gives {} words".format(width, len(words)))
        check(model.decode_frame(words, 16).rows == rows, "width {} round trip".format(width))


def test_staging_rates():
    # 66-bit pixels at 1.188 Gpixel/s against one 128-bit beat per ns need 0.6126 of the cycles,
    # which lies between the two rates for lines back to back
    rng = random.Random(5)
    tables = [flat_table(16, {}, (0, 0x5A5, 12))] * 3
    rows = [[tuple(rng.randrange(1024) for _ in range(3)) for _ in range(3840)] for _ in range(4)]
    capture, drop = model.staging_rates(rows, [], tables, 16, (0, 0), (2, 2))
    check(drop < 612.6 < capture, "escape-only 3840-pixel lines give rates {} and {}".format(capture, drop))
    check(capture - drop < 80, "band from {} to {} is too wide".format(drop, capture))
    small = [[(0, 0, 0)] * 4]
    check(model.staging_rates(small, [], tables, 16, (12, 72), (2, 5)) == (0, 0), "a one-word line can drop")
    check(model.staging_rates([], [], tables, 16, (12, 72), (2, 5)) == (0, 0), "a frame with no line has rates")


def test_staging_line():
    # one 3840-pixel line of 66-bit pixels, 1980 words in 3232 ns: a drain of 0.582 words per ns
    # leaves at most 100 words behind, one of 0.572 more than 130
    tables = [flat_table(16, {}, (0, 0x5A5, 12))] * 3
    rows = [[(0, 0, 0)] * 3840]
    times = model.staged_word_times(rows, [], tables, 16, 0, 0)[3 * model.table_words(16):]
    check(len(times) == 1980, "{} words in the line".format(len(times)))
    check(model.staging_peak(times, 0.582) <= model.STAGING_BACKLOG, "backlog above 100 words at 0.582")
    check(model.staging_peak(times, 0.572) > model.STAGING_HELD, "backlog within 130 words at 0.572")


def test_malformed():
    line = [(1, 2, 3)] * 8
    check(model.encode_frame([], [], None, 16) is None, "no line")
    check(model.encode_frame([line, line[:4]], [], None, 16) is None, "lines of two widths")
    check(model.encode_frame([[(0, 0, 0)] * 6], [], None, 16) is None, "width 6")
    check(model.encode_frame([[(0, 0, 0)] * 4100], [], None, 16) is None, "width 4100")


def test_decoder_checks():
    rows = [[(9, 9, 9)] * 4]
    tables = model.build_tables([rows], 16)
    words = model.encode_frame(rows, [], tables, 16)
    for change, text in ((1 << 73, "version"), (1 << 64 | 1 << 68, "CW_ENTRIES"), (1 << 100, "reserved")):
        try:
            model.decode_frame([words[0] ^ change] + words[1:], 16)
        except model.FormatError:
            continue
        raise AssertionError("{} mismatch accepted".format(text))


def test_table_builder():
    fibonacci = [1, 1]
    while len(fibonacci) < 32:
        fibonacci.append(fibonacci[-1] + fibonacci[-2])
    lengths = model.limited_lengths(fibonacci + [1], 12)
    check(max(lengths) == 12, "limit not reached: {}".format(max(lengths)))
    check(sum(2.0 ** -length for length in lengths) <= 1, "Kraft sum above 1")
    for cw_entries in (8, 32):
        rng = random.Random(cw_entries)
        rows = [[tuple(min(1023, 500 + x + int(rng.gauss(0, 6))) for _ in range(3)) for x in range(16)] for _ in range(3)]
        tables = model.build_tables([rows], cw_entries)
        check(not model.table_errors(tables, cw_entries), "tables for CW_ENTRIES {}".format(cw_entries))
        words = model.encode_frame(rows, [], tables, cw_entries)
        check(model.parse_header(words[0])["cw_entries"] == cw_entries, "header CW_ENTRIES")
        check(model.decode_frame(words, cw_entries).rows == rows, "round trip at CW_ENTRIES {}".format(cw_entries))


def main():
    directory = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "tests" / "cases"
    checks = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    for name in CASE_NAMES:
        path = directory / "{}.hex".format(name)
        checks.append(("case " + name, lambda path=path: check_case(path)))
    failures = 0
    for name, function in checks:
        try:
            function()
            print("ok    {}".format(name))
        except (AssertionError, model.FormatError, OSError, ValueError) as error:
            failures += 1
            print("FAIL  {}: {}".format(name, error))
    print("{} checks, {} failed".format(len(checks), failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
