import math
import random
import sys
from pathlib import Path

import vcap_model as model

CW_ENTRIES = 8
SCENE_WIDTH = 3840
SCENE_HEIGHT = 2160
AUDIO_HEADERS = (0x00, 0x01, 0x02, 0x03, 0x7F)
INFOFRAME_HEADERS = (0x81, 0x82, 0x83, 0x84, 0x85, 0x86, 0x87, 0x80)

# blanking of the random test's video timing, for the staging rates of every case: 3 to 18
# vid_clk cycles (12 to 72 core cycles) between lines and 2 to 5 blank lines ahead of the first
LINE_GAPS = (12, 72)
LEAD_LINES = (2, 5)


# content

class Scene:
    def __init__(self, rng, noise=1.6, edge_count=14, texture_count=3):
        self.rng = rng
        self.components = []
        for component in range(3):
            scale = 1.0 if component == 0 else 0.45
            self.components.append({
                "base": rng.uniform(300, 600) if component == 0 else rng.uniform(420, 600),
                "slope_x": rng.uniform(-160, 160) * scale / SCENE_WIDTH,
                "slope_y": rng.uniform(-120, 120) * scale / SCENE_HEIGHT,
                "waves": [(rng.uniform(15, 70) * scale, rng.uniform(500, 1800), rng.uniform(-0.3, 0.3),
                           rng.uniform(0, 2 * math.pi)) for _ in range(2)],
                "noise": noise * (1.0 if component == 0 else 0.6),
            })
        self.edges = []
        for _ in range(edge_count):
            step = rng.choice((-1, 1)) * rng.uniform(30, 220)
            chroma = (rng.uniform(-0.4, 0.4), rng.uniform(-0.4, 0.4))
            self.edges.append((rng.uniform(0, SCENE_WIDTH), rng.uniform(-0.8, 0.8), rng.uniform(0.6, 2.5),
                               (step, step * chroma[0], step * chroma[1])))
        self.textures = []
        for _ in range(texture_count):
            start = rng.uniform(0, SCENE_WIDTH)
            self.textures.append((start, start + rng.uniform(60, 260), rng.uniform(2.5, 5.0)))

    def value(self, component, x, y):
        parameters = self.components[component]
        level = parameters["base"] + parameters["slope_x"] * x + parameters["slope_y"] * y
        for amplitude, period, tilt, phase in parameters["waves"]:
            level += amplitude * math.sin(2 * math.pi * (x + tilt * y) / period + phase)
        for position, slant, softness, steps in self.edges:
            edge = position + slant * y
            level += steps[component] * min(1.0, max(0.0, (x - edge) / softness + 0.5))
        return level

    def rows(self, width, height, left=0, top=0):
        rng = self.rng
        result = []
        for y in range(top, top + height):
            row = []
            for x in range(left, left + width):
                gain = 1.0
                for start, end, factor in self.textures:
                    if start <= x < end:
                        gain = factor
                pixel = []
                for component in range(3):
                    level = self.value(component, x, y) + rng.gauss(0, self.components[component]["noise"] * gain)
                    pixel.append(min(1023, max(0, int(round(level)))))
                row.append(tuple(pixel))
            result.append(row)
        return result


def noise_rows(rng, width, height):
    return [[tuple(rng.randrange(1024) for _ in range(3)) for _ in range(width)] for _ in range(height)]


def natural_rows(rng, width, height, noise=1.6):
    scene = Scene(rng, noise=noise)
    left = rng.randrange(0, max(1, SCENE_WIDTH - width + 1))
    top = rng.randrange(0, SCENE_HEIGHT - height + 1)
    return scene.rows(width, height, left, top)


# packets

def packet(rng, header):
    first = header | rng.randrange(256) << 8 | rng.randrange(32) << 16 | rng.randrange(256) << 24
    return [first] + [rng.getrandbits(32) for _ in range(model.PACKET_WORDS - 1)]


def packets(rng, headers):
    return [packet(rng, header) for header in headers]


# A DisplayPort InfoFrame SDP has HB0 = 0 and the InfoFrame type (0x80 + type) in HB1. The link
# layer moves the type to HB0, where the ingress reads it as in an HDMI data island.
def displayport_infoframe(rng, header, mapped):
    first = (header if mapped else header << 8) | rng.randrange(256) << 16 | rng.randrange(256) << 24
    return [first] + [rng.getrandbits(32) for _ in range(model.PACKET_WORDS - 1)]


# tables

def absent_symbol_table(frames, unused_symbols, cw_entries):
    # entries that can never match: used ones carry symbols absent from every frame, the others
    # carry the most frequent symbols with length 0. escape is 12 bits, so a pixel costs 66 bits.
    counts = model.symbol_counts(frames)
    tables = []
    for component in range(3):
        present = set(counts[component])
        absent = [symbol for symbol in range(1023, -1, -1) if symbol not in present]
        frequent = [symbol for symbol, _ in counts[component].most_common(unused_symbols)]
        frequent += [0] * (unused_symbols - len(frequent))
        table = []
        for index in range(cw_entries):
            if index < unused_symbols:
                table.append((frequent[index], index + 1, 0))
            else:
                table.append((absent[index], index, model.CODE_LIMIT))
        table.append((0, 0xFFF, model.CODE_LIMIT))
        tables.append(table)
    return tables


def random_lengths(rng, count):
    lengths = [rng.randint(1, model.CODE_LIMIT) for _ in range(count)]
    while sum(2.0 ** -length for length in lengths) > 1:
        index = rng.randrange(count)
        if lengths[index] < model.CODE_LIMIT:
            lengths[index] += 1
    return lengths


def junk_bits(rng, length):
    return rng.getrandbits(model.CODE_LIMIT - length) << length if rng.random() < 0.3 else 0


def random_tables(rng, frames, cw_entries):
    counts = model.symbol_counts(frames)
    tables = []
    for component in range(3):
        table = model.build_table(counts[component], cw_entries)
        positions = [index for index, entry in enumerate(table) if entry[2]]
        pairs = [table[index][1:] for index in positions]
        if rng.random() < 0.5:
            lengths = random_lengths(rng, len(pairs))
            pairs = list(zip(model.canonical_codes(lengths), lengths))
        rng.shuffle(pairs)
        for index, pair in zip(positions, pairs):
            table[index] = (table[index][0],) + pair

        # unused entries keep their symbol, duplicates and bits above the length test the match
        randomized = []
        for symbol, code, length in table[:-1]:
            draw = rng.random()
            if draw < 0.12:
                code = rng.getrandbits(model.CODE_LIMIT)
                length = 0
            elif draw < 0.22 and randomized:
                symbol = rng.choice(randomized)[0]
            if length:
                code |= junk_bits(rng, length)
            randomized.append((symbol, code, length))
        escape_code, escape_length = table[-1][1:]
        randomized.append((0, escape_code | junk_bits(rng, escape_length), escape_length))
        tables.append(randomized)
    return tables


# cases

def workload(rng):
    rows = Scene(rng).rows(3840, 4, 0, 1068)
    frames = [(rows, packets(rng, (0x82, 0x02, 0x87)))]
    return model.build_tables([rows], CW_ENTRIES), frames


def replay(rng):
    frames = [
        (natural_rows(rng, 64, 8), packets(rng, (0x82, 0x02, 0x83))),
        (natural_rows(rng, 32, 4), packets(rng, (0x01, 0x84))),
        (natural_rows(rng, 64, 8), packets(rng, (0x82, 0x87, 0x81, 0x02))),
    ]
    return model.build_tables([rows for rows, _ in frames], CW_ENTRIES), frames


def wide_narrow(rng):
    frames = [
        (natural_rows(rng, 128, 8), packets(rng, (0x82,))),
        (natural_rows(rng, 64, 8), packets(rng, (0x82, 0x83))),
    ]
    return model.build_tables([rows for rows, _ in frames], CW_ENTRIES), frames


def large(rng):
    reference = natural_rows(rng, 256, 8, noise=0.8)
    frames = [(natural_rows(rng, 1024, height, noise=60.0), packets(rng, (0x82,))) for height in (22, 24, 26)]
    return model.build_tables([reference], CW_ENTRIES), frames


def mode_change(rng):
    scene = Scene(rng)
    frames = [
        (scene.rows(1920, 4, 960, 540), packets(rng, (0x82,))),
        (scene.rows(3840, 4, 0, 1080), packets(rng, (0x82, 0x87))),
    ]
    return model.build_tables([rows for rows, _ in frames], CW_ENTRIES), frames


def packets_case(rng):
    mixed = [0x02, 0x82, 0x01, 0x83, 0x00, 0x84, 0x02, 0x81, 0x7F, 0x85, 0x03, 0x86, 0x87, 0x02, 0x80, 0x82, 0x84]
    frames = [
        (natural_rows(rng, 32, 4), packets(rng, mixed)),
        (natural_rows(rng, 32, 4), packets(rng, (0x02, 0x01, 0x00))),
        ([], packets(rng, (0x82, 0x02, 0x83))),
        (natural_rows(rng, 32, 4), packets(rng, INFOFRAME_HEADERS)),
    ]
    tables = model.build_tables([rows for rows, _ in frames if rows], CW_ENTRIES)

    # DisplayPort layout: mapped InfoFrames are kept, unmapped ones and other SDPs are not
    layout = ((0x82, True), (0x87, False), (0x83, True), (0x82, False), (0x01, False), (0x84, True))
    displayport = [displayport_infoframe(rng, header, mapped) for header, mapped in layout]
    displayport.insert(2, packet(rng, 0x81))
    frames.append((natural_rows(rng, 32, 4), displayport))
    return tables, frames


def random_1(rng):
    sizes = [(rng.randrange(1, 65) * 4, rng.randint(1, 12)) for _ in range(4)] + [(4, 1), (4096, 2)]
    frames = []
    for width, height in sizes:
        if rng.random() < 0.3 and width * height < 2048:
            rows = noise_rows(rng, width, height)
        else:
            rows = natural_rows(rng, width, height, noise=rng.uniform(0.5, 8.0))
        headers = [rng.choice(AUDIO_HEADERS + INFOFRAME_HEADERS) for _ in range(rng.randint(0, 10))]
        frames.append((rows, packets(rng, headers)))
    return random_tables(rng, [rows for rows, _ in frames], CW_ENTRIES), frames


def escape_heavy(rng):
    frames = [
        (natural_rows(rng, 3840, 2), packets(rng, (0x82,))),
        (natural_rows(rng, 128, 4), []),
    ]
    return absent_symbol_table([rows for rows, _ in frames], 4, CW_ENTRIES), frames


CASES = {
    "workload": (workload, 101),
    "replay": (replay, 102),
    "wide_narrow": (wide_narrow, 103),
    "large": (large, 104),
    "mode_change": (mode_change, 105),
    "packets": (packets_case, 106),
    "random_1": (random_1, 1),
    "escape_heavy": (escape_heavy, 108),
}


def make_case(name):
    builder, seed = CASES[name]
    tables, frames = builder(random.Random(seed))
    errors = model.table_errors(tables, CW_ENTRIES)
    if errors:
        raise SystemExit("{}: {}".format(name, "; ".join(errors)))
    case_frames = []
    for rows, frame_packets in frames:
        words = model.encode_frame(rows, frame_packets, tables, CW_ENTRIES)
        width = len(rows[0]) if rows else 0
        capture_rate, drop_rate = model.staging_rates(rows, frame_packets, tables, CW_ENTRIES, LINE_GAPS, LEAD_LINES)
        case_frames.append(model.CaseFrame(width, len(rows), frame_packets, rows, words, capture_rate, drop_rate))
    return model.Case(CW_ENTRIES, tables, case_frames)


def summary(name, case, path):
    lines = []
    for index, frame in enumerate(case.frames):
        words = len(frame.words) if frame.words else 0
        text = "{} frame {}: {} x {}, packets {} kept {}, words {}".format(
            name, index, frame.width, frame.height, len(frame.packets),
            len(model.kept_packets(frame.packets)) if frame.words else 0, words)
        if frame.words:
            bits = model.coded_bits(frame.rows, case.tables)
            pixels = frame.width * frame.height
            line_words = (words - model.header_words(case.cw_entries)) / frame.height
            text += ", {:.3f} bits per pixel, {:.2f} words per line, staging rates {} and {}".format(
                bits / pixels, line_words, frame.capture_rate, frame.drop_rate)
        lines.append(text)
    lines.append("{}: {} bytes".format(name, path.stat().st_size))
    return lines


def main():
    target = Path(sys.argv[1]) if len(sys.argv) > 1 else Path(__file__).resolve().parent.parent / "tests" / "cases"
    target.mkdir(parents=True, exist_ok=True)
    for name in CASES:
        case = make_case(name)
        path = target / "{}.hex".format(name)
        model.write_case(path, "generated by model/make_cases.py (case {}, seed {}), do not edit".format(
            name, CASES[name][1]), case)
        print("\n".join(summary(name, case, path)))


if __name__ == "__main__":
    main()
