import math
import sys

# EVENT TIMING
TRIGGER_LATENCY = 960
EVENT_SPACING = 504
EVENT_SPAN = 128
RELEASE_TIMERS = 3

# The first beat is taken on the cycle after the edge at which a word leaves and
# frees its release timer, because tready is registered from the freed count.
TREADY_RECOVERY = 1

# A configuration write started at cycle w is safe for first beats from w + 50 on.
# Earlier first beats down to w see the old value, and the generator keeps first
# beats out of that window because the register path adds a few cycles.
WRITE_SETTLE = 50

# SIZES
KEPT_TRACKS = 32
CLUSTERS = 16
SLOTS = 6
FEATURES = 8
BANKS = 4
BANK_TREES = 8
BANK_WORDS = 256

# REGISTERS
CONTROL = 0x000
STATUS = 0x004
TRACK_CUT = 0x008
Z0_WINDOW = 0x00C
VERTEX_DZ = 0x010
CLUSTER_WINDOW = 0x014
SCORE_THRESHOLD = 0x018

REGISTER_RESET = {
    TRACK_CUT: 0x400000F0,
    Z0_WINDOW: 64,
    VERTEX_DZ: 4095,
    CLUSTER_WINDOW: 0x00200040,
    SCORE_THRESHOLD: 0,
}

REGISTER_MASK = {
    TRACK_CUT: 0x7FFF00F7,
    Z0_WINDOW: 0x7FF,
    VERTEX_DZ: 0xFFF,
    CLUSTER_WINDOW: 0x0FFF0FFF,
    SCORE_THRESHOLD: 0x1FFFFF,
}


# INTEGER ARITHMETIC
def bits(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def sat(value, width):
    limit = 1 << (width - 1)
    return max(-limit, min(limit - 1, value))


def usat(value, width):
    return max(0, min((1 << width) - 1, value))


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# CONFIGURATION
class Config:
    def __init__(self, registers=None):
        self.registers = dict(REGISTER_RESET)
        for address, data in (registers or {}).items():
            self.write(address, data)

    def write(self, address, data):
        address &= ~3
        if address in REGISTER_MASK:
            self.registers[address] = data & REGISTER_MASK[address]

    def copy(self):
        return Config(self.registers)

    @property
    def quality_min(self):
        return bits(self.registers[TRACK_CUT], 0, 3)

    @property
    def chi2_max(self):
        return bits(self.registers[TRACK_CUT], 4, 4)

    @property
    def rinv_max(self):
        return bits(self.registers[TRACK_CUT], 16, 15)

    @property
    def z0_window(self):
        return self.registers[Z0_WINDOW]

    @property
    def vertex_dz(self):
        return self.registers[VERTEX_DZ]

    @property
    def cluster_xy(self):
        return bits(self.registers[CLUSTER_WINDOW], 0, 12)

    @property
    def cluster_z(self):
        return bits(self.registers[CLUSTER_WINDOW], 16, 12)

    @property
    def score_threshold(self):
        return signed(self.registers[SCORE_THRESHOLD], 21)

    @property
    def cuts(self):
        return (self.quality_min, self.chi2_max, self.rinv_max)


def pack_cuts(quality_min, chi2_max, rinv_max):
    return (quality_min << 19) | (chi2_max << 15) | rinv_max


def track_cut_register(quality_min, chi2_max, rinv_max):
    return quality_min | (chi2_max << 4) | (rinv_max << 16)


def cluster_window_register(cluster_xy, cluster_z):
    return cluster_xy | (cluster_z << 16)


# TRACK WORD
def unpack_track(tdata):
    return {
        "valid": bits(tdata, 0, 1),
        "rinv": signed(bits(tdata, 1, 15), 15),
        "phi0": bits(tdata, 16, 12),
        "tanl": signed(bits(tdata, 28, 16), 16),
        "z0": signed(bits(tdata, 44, 12), 12),
        "d0": signed(bits(tdata, 56, 13), 13),
        "chi2rphi": bits(tdata, 69, 4),
        "chi2rz": bits(tdata, 73, 4),
        "quality": bits(tdata, 77, 3),
    }


def pack_track(valid=1, rinv=0, phi0=0, tanl=0, z0=0, d0=0, chi2rphi=0, chi2rz=0,
               quality=0, reserved=0):
    return (to_unsigned(valid, 1)
            | to_unsigned(rinv, 15) << 1
            | to_unsigned(phi0, 12) << 16
            | to_unsigned(tanl, 16) << 28
            | to_unsigned(z0, 12) << 44
            | to_unsigned(d0, 13) << 56
            | to_unsigned(chi2rphi, 4) << 69
            | to_unsigned(chi2rz, 4) << 73
            | to_unsigned(quality, 3) << 77
            | to_unsigned(reserved, 16) << 80)


# TRACK RECORD
def pack_record(xc, yc, radius, z0, tanl, charge):
    return (to_unsigned(xc, 12)
            | to_unsigned(yc, 12) << 12
            | to_unsigned(radius, 12) << 24
            | to_unsigned(z0, 11) << 36
            | to_unsigned(tanl, 8) << 47
            | to_unsigned(charge, 1) << 55)


def unpack_record(record):
    return {
        "xc": signed(bits(record, 0, 12), 12),
        "yc": signed(bits(record, 12, 12), 12),
        "radius": bits(record, 24, 12),
        "z0": signed(bits(record, 36, 11), 11),
        "tanl": signed(bits(record, 47, 8), 8),
        "charge": bits(record, 55, 1),
    }


# INGRESS
SIN = [math.floor(2047 * math.sin(2 * math.pi * k / 256) + 0.5) for k in range(256)]


def track_passes(tdata, cuts):
    quality_min, chi2_max, rinv_max = cuts
    track = unpack_track(tdata)
    return (track["valid"] == 1
            and track["quality"] >= quality_min
            and track["chi2rphi"] <= chi2_max
            and track["chi2rz"] <= chi2_max
            and abs(track["rinv"]) <= rinv_max)


def convert_track(tdata):
    track = unpack_track(tdata)
    magnitude = abs(track["rinv"])
    radius = 4095 if magnitude <= 256 else (1 << 20) // magnitude
    k = track["phi0"] >> 4
    sine = SIN[k]
    cosine = SIN[(k + 64) % 256]
    charge = 1 if track["rinv"] < 0 else 0
    rs = -radius if charge else radius
    rho = rs - (track["d0"] >> 2)
    xc = sat((-(rho * sine)) >> 11, 12)
    yc = sat((rho * cosine) >> 11, 12)
    return pack_record(xc, yc, radius, track["z0"] >> 1, track["tanl"] >> 8, charge)


def ingress(tdata, cuts):
    return int(track_passes(tdata, cuts)), convert_track(tdata)


# SORTER
def sort_survivors(records):
    z_chain = []
    radius_chain = []
    for address, record in enumerate(records):
        fields = unpack_record(record)
        radius, z0 = fields["radius"], fields["z0"]
        if len(radius_chain) == KEPT_TRACKS:
            if radius <= radius_chain[-1][0]:
                continue
            _, evicted = radius_chain.pop()
            z_chain = [entry for entry in z_chain if entry[1] != evicted]
        position = len(radius_chain)
        while position > 0 and radius_chain[position - 1][0] < radius:
            position -= 1
        radius_chain.insert(position, (radius, address))
        position = len(z_chain)
        while position > 0 and z_chain[position - 1][0] > z0:
            position -= 1
        z_chain.insert(position, (z0, address))
    return [records[address] for _, address in z_chain]


# ENUMERATOR
def enumerate_pairs(register_file, z0_window):
    z0 = [unpack_record(record)["z0"] for record in register_file]
    pairs = []
    for i in range(len(z0)):
        for j in range(i + 1, len(z0)):
            if z0[j] - z0[i] > z0_window:
                break
            pairs.append((i, j))
    return pairs


# INTERSECTION LANE
def reciprocal_root(m):
    return min(1023, math.isqrt((1 << 44) // m))


def lane(anchor, partner):
    first = unpack_record(anchor)
    second = unpack_record(partner)
    x1, y1, r1 = first["xc"], first["yc"], first["radius"]
    x2, y2, r2 = second["xc"], second["yc"], second["radius"]

    dx, dy = x2 - x1, y2 - y1
    d2 = dx * dx + dy * dy
    num = d2 + r1 * r1 - r2 * r2

    # normalization and reciprocal root
    shift = 0
    m = max(d2, 1)
    while m < (1 << 24):
        m <<= 2
        shift += 1
    y = reciprocal_root(m)

    ux = sat((dx * y << shift) >> 10, 14)
    uy = sat((dy * y << shift) >> 10, 14)
    a = sat((num * y << shift) >> 23, 14)

    h2 = max(r1 * r1 - a * a, 0)
    h = math.isqrt(h2)

    side = y1 * ux - x1 * uy
    px = x1 * 4096 + a * ux
    py = y1 * 4096 + a * uy
    ox, oy = -h * uy, h * ux
    if side > 0:
        xv = sat((px - ox + 2048) >> 12, 13)
        yv = sat((py - oy + 2048) >> 12, 13)
    else:
        xv = sat((px + ox + 2048) >> 12, 13)
        yv = sat((py + oy + 2048) >> 12, 13)

    ax, ay = abs(xv), abs(yv)
    rv = usat(max(ax, ay) + ((3 * min(ax, ay)) >> 3), 13)

    z1 = sat(first["z0"] + ((first["tanl"] * rv) >> 6), 13)
    z2 = sat(second["z0"] + ((second["tanl"] * rv) >> 6), 13)
    zv = (z1 + z2 + 1) >> 1
    dz = usat(abs(z1 - z2), 12)
    return int(d2 != 0), xv, yv, zv, rv, dz


def pack_lane_output(vertex):
    d2_nonzero, xv, yv, zv, rv, dz = vertex
    return (d2_nonzero << 79
            | to_unsigned(xv, 13) << 66
            | to_unsigned(yv, 13) << 53
            | to_unsigned(zv, 13) << 40
            | to_unsigned(rv, 13) << 27
            | to_unsigned(dz, 12) << 15)


# CLUSTERER
def cluster_vertices(vertices, vertex_dz, cluster_xy, cluster_z):
    table = []
    accepted = 0
    overflow = False
    for d2_nonzero, xv, yv, zv, rv, dz in vertices:
        if not d2_nonzero or dz > vertex_dz:
            continue
        accepted += 1
        for entry in table:
            if (abs(xv - entry["x"]) <= cluster_xy and abs(yv - entry["y"]) <= cluster_xy
                    and abs(zv - entry["z"]) <= cluster_z):
                entry["count"] = min(entry["count"] + 1, 511)
                entry["dzsum"] = min(entry["dzsum"] + dz, 32767)
                break
        else:
            if len(table) < CLUSTERS:
                table.append({"x": xv, "y": yv, "z": zv, "r": rv, "count": 1, "dzsum": dz})
            else:
                overflow = True
    return table, accepted, overflow


# SELECTION
def select_top_six(table):
    order = sorted(range(len(table)), key=lambda index: (-table[index]["count"], index))
    slots = []
    for slot in range(SLOTS):
        if slot < len(order):
            entry = table[order[slot]]
            slots.append([entry["x"], entry["y"], entry["z"], entry["r"],
                          entry["count"], entry["dzsum"], 0, 0])
        else:
            slots.append(None)
    return slots


# BOOSTED TREES
def walk_tree(bank, tree, features):
    k = 0
    for _ in range(4):
        word = bank[32 * tree + k]
        if features[bits(word, 16, 3)] <= signed(word, 16):
            k = 2 * k + 1
        else:
            k = 2 * k + 2
    return signed(bank[32 * tree + k], 16)


def slot_score(trees, features):
    features = features or [0] * FEATURES
    total = 0
    for bank_index in range(BANKS):
        bank = trees[bank_index * BANK_WORDS:(bank_index + 1) * BANK_WORDS]
        for tree in range(BANK_TREES):
            total += walk_tree(bank, tree, features)
    return total


def score_event(trees, slots, threshold):
    scores = [slot_score(trees, features) for features in slots]
    best = None
    for slot, features in enumerate(slots):
        if features is not None and (best is None or scores[slot] > scores[best]):
            best = slot
    if best is None:
        return scores, None, 0, False
    return scores, best, scores[best], scores[best] >= threshold


# TRIGGER WORD
def pack_word(event, score=0, slot=7, clusters=0, vertices=0, tracks=0, accept=False,
              error=False, overflow=False):
    return (to_unsigned(score, 21)
            | slot << 21
            | clusters << 24
            | vertices << 29
            | tracks << 38
            | int(accept) << 44
            | int(error) << 45
            | int(overflow) << 46
            | to_unsigned(event, 16) << 48)


def error_word(event):
    return pack_word(event, slot=0, error=True)


def unpack_word(word):
    return {
        "score": signed(bits(word, 0, 21), 21),
        "slot": bits(word, 21, 3),
        "clusters": bits(word, 24, 5),
        "vertices": bits(word, 29, 9),
        "tracks": bits(word, 38, 6),
        "accept": bits(word, 44, 1),
        "error": bits(word, 45, 1),
        "overflow": bits(word, 46, 1),
        "event": bits(word, 48, 16),
    }


# LEGAL EVENT
def process_event(tdatas, config, trees, event=0):
    survivors = [convert_track(tdata) for tdata in tdatas if track_passes(tdata, config.cuts)]
    register_file = sort_survivors(survivors)
    pairs = enumerate_pairs(register_file, config.z0_window)
    vertices = [lane(register_file[i], register_file[j]) for i, j in pairs]
    table, accepted, overflow = cluster_vertices(vertices, config.vertex_dz,
                                                 config.cluster_xy, config.cluster_z)
    slots = select_top_six(table)
    scores, best, score, accept = score_event(trees, slots, config.score_threshold)
    word = pack_word(event,
                     score=score,
                     slot=7 if best is None else best,
                     clusters=len(table),
                     vertices=accepted,
                     tracks=len(register_file),
                     accept=accept,
                     overflow=overflow)
    return {
        "survivors": survivors,
        "register_file": register_file,
        "pairs": pairs,
        "vertices": vertices,
        "clusters": table,
        "slots": slots,
        "scores": scores,
        "word": word,
    }


# WHOLE CASE
def run_case(beats, writes=(), trees=None, config=None):
    """beats: (offer cycle, tlast, tdata) in order; writes: (cycle, address, data)."""
    trees = trees if trees is not None else [0] * (BANKS * BANK_WORDS)
    config = config.copy() if config else Config()
    writes = sorted(writes, key=lambda write: write[0])
    for cycle, address, data in writes:
        if cycle == 0:
            config.write(address, data)
    timed_writes = [write for write in writes if write[0] > 0]

    events = []
    leave_cycles = []
    current = None
    previous_first = None
    last_accept = -1
    for offer, tlast, tdata in beats:
        cycle = max(offer, last_accept + 1)
        if current is None:
            while True:
                pending = sorted(leave for leave in leave_cycles if leave >= cycle)
                if len(pending) < RELEASE_TIMERS:
                    break
                cycle = pending[0] + TREADY_RECOVERY
            for write_cycle, address, data in timed_writes:
                if write_cycle <= cycle < write_cycle + WRITE_SETTLE:
                    raise ValueError(f"first beat at {cycle} too close to write at {write_cycle}")
            current = {"first": cycle, "accepts": [], "tdatas": [],
                       "resync": not events,
                       "config": config_at(config, timed_writes, cycle)}
        current["accepts"].append(cycle)
        current["tdatas"].append(tdata)
        last_accept = cycle
        if tlast:
            events.append(finish_event(current, previous_first, len(events), trees))
            if not current["resync"]:
                previous_first = current["first"]
            leave_cycles.append(cycle + TRIGGER_LATENCY)
            current = None
    return events


def config_at(config, timed_writes, cycle):
    latched = config.copy()
    for write_cycle, address, data in timed_writes:
        if write_cycle < cycle:
            latched.write(address, data)
    return latched


def finish_event(current, previous_first, number, trees):
    first = current["first"]
    last = current["accepts"][-1]
    breach = False
    if not current["resync"]:
        early = previous_first is not None and first - previous_first < EVENT_SPACING
        late = any(accept - first >= EVENT_SPAN for accept in current["accepts"])
        breach = early or late
    event = {
        "number": number,
        "first": first,
        "last": last,
        "beats": len(current["accepts"]),
        "accepts": current["accepts"],
        "word_cycle": last + TRIGGER_LATENCY,
        "latency": TRIGGER_LATENCY,
        "kind": "resync" if current["resync"] else "breach" if breach else "legal",
        "config": current["config"],
        "result": None,
    }
    if event["kind"] == "legal":
        event["result"] = process_event(current["tdatas"], current["config"], trees,
                                        number & 0xFFFF)
        event["word"] = event["result"]["word"]
    else:
        event["word"] = error_word(number & 0xFFFF)
    return event


# CASE FILES
def read_hex_lines(path):
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if not text:
                continue
            if set(text.lower()) == {"f"}:
                break
            words.append(int(text, 16))
    return words


def load_case(stem):
    beats = [(word >> 100, bits(word, 96, 4), bits(word, 0, 96))
             for word in read_hex_lines(stem + ".beats")]
    writes = [(word >> 48, bits(word, 32, 16), bits(word, 0, 32))
              for word in read_hex_lines(stem + ".config")]
    trees = read_hex_lines(stem + ".trees")
    return beats, writes, trees


def main(arguments):
    if len(arguments) != 1:
        print("usage: dvf_model.py tests/cases/<case>", file=sys.stderr)
        return 2
    beats, writes, trees = load_case(arguments[0])
    for event in run_case(beats, writes, trees):
        fields = unpack_word(event["word"])
        pairs = len(event["result"]["pairs"]) if event["result"] else 0
        print(f"{event['number']:4d} {event['kind']:6s} first {event['first']:6d} "
              f"last {event['last']:6d} word {event['word_cycle']:6d} {event['word']:016x} "
              f"pairs {pairs:3d} tracks {fields['tracks']:2d} clusters {fields['clusters']:2d} "
              f"score {fields['score']:7d} accept {fields['accept']}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
