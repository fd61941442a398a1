# Margay-PQE reference model

import math

POLY_ARG_WIDTH = 18

LUMA_WEIGHTS = (17216, 44433, 3886)

COMPONENT_MAX = (1 << 20) - 1
CODE_MAX = 4095
GAIN_ONE = 1 << 16
G_MIN = -16 * 65536
G_MAX = 4 * 65536 - 1

BANK_WORDS = 256
CURVE_WORDS = 256
PQ_WORDS = 32
BANK_NAMES = ("ee", "eo", "oe", "oo")

STATUS_VBLANK = 1 << 0
STATUS_MAP_CUT = 1 << 8
STATUS_SHORT_FRAME = 1 << 9
STATUS_LONG_FRAME = 1 << 10
STATUS_MAP_LENGTH = 1 << 11
STATUS_TABLE_BLANK = 1 << 12
STATUS_MAP_STALE = 1 << 13


# Arithmetic primitives

def round_shift(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def clamp(value, low, high):
    return max(low, min(high, value))


def fit(field, width, arg_width=POLY_ARG_WIDTH):
    if width <= arg_width:
        return field << (arg_width - width)
    return field >> (width - arg_width)


def quadratic(c0, c1, c2, t, arg_width=POLY_ARG_WIDTH):
    sq = round_shift(t * t, arg_width)
    acc = (c0 << arg_width) + c1 * t + c2 * sq
    y = round_shift(acc, arg_width)
    return y


def leading_one(value):
    return value.bit_length() - 1


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


# Constant tables

def _round_half_up(value):
    return math.floor(value + 0.5)


def segment_coefficients(function, scale, segment):
    def g(u):
        return scale * function((segment + u) / 16)

    c2 = _round_half_up(2 * (g(0) - 2 * g(0.5) + g(1)))
    c1 = _round_half_up(g(1) - g(0)) - c2
    c0 = _round_half_up(g(0))
    return c0, c1, c2


def constant_table(function, scale):
    rows = [segment_coefficients(function, scale, s) for s in range(16)]
    return tuple(list(column) for column in zip(*rows))


LOG2_C0, LOG2_C1, LOG2_C2 = constant_table(lambda x: math.log2(1 + x), 1 << 16)
EXP2_C0, EXP2_C1, EXP2_C2 = constant_table(lambda x: 2 ** x, 1 << 19)


# Luminance and log2

def luminance(r, g, b):
    Y = round_shift(LUMA_WEIGHTS[0] * r + LUMA_WEIGHTS[1] * g + LUMA_WEIGHTS[2] * b, 16)
    return Y


def log2_luma(Y, arg_width=POLY_ARG_WIDTH):
    if Y == 0:
        return 0
    e = leading_one(Y)
    f = (Y << (19 - e)) % (1 << 19)
    s = f >> 15
    t = fit(f % (1 << 15), 15, arg_width)
    q = quadratic(LOG2_C0[s], LOG2_C1[s], LOG2_C2[s], t, arg_width)
    Lp = min(65535, e * 2048 + round_shift(q, 5))
    return Lp


# Map geometry and storage

def map_grid(width, height):
    cols = ((width - 1) >> 7) + 2
    rows = ((height - 1) >> 7) + 2
    return cols, rows


def beats_per_row(cols):
    return (cols + 3) >> 2


def map_beats(width, height):
    cols, rows = map_grid(width, height)
    return rows * beats_per_row(cols)


def words_per_bank(width, height):
    cols, rows = map_grid(width, height)
    return ((rows + 1) >> 1) * beats_per_row(cols)


def map_fits(width, height):
    return words_per_bank(width, height) <= BANK_WORDS


def map_geometry_register(width, height):
    cols, rows = map_grid(width, height)
    return (cols & 0x7F) | ((rows & 0x7F) << 8) | ((beats_per_row(cols) & 0x1F) << 16)


def corner_location(row, col, cols):
    """Return (bank, word, half) of corner (row, col); bank 0..3 is ee, eo, oe, oo."""
    bank = (row % 2) * 2 + (col % 2)
    word = ((row >> 1) * beats_per_row(cols) + (col >> 2)) % BANK_WORDS
    half = (col >> 1) % 2
    return bank, word, half


def map_stream(corners, width, height, padding=None):
    """Beats (last, data) for a map given as corners[row][col].

    padding(row, col) gives the entry sent past the last column (0 if None).
    """
    cols, rows = map_grid(width, height)
    per_row = beats_per_row(cols)
    beats = []
    for row in range(rows):
        for beat in range(per_row):
            data = 0
            for entry in range(4):
                col = 4 * beat + entry
                if col < cols:
                    value = corners[row][col]
                elif padding is not None:
                    value = padding(row, col)
                else:
                    value = 0
                data |= (value & 0xFFFF) << (16 * entry)
            beats.append([False, data])
    beats[-1][0] = True
    return [tuple(beat) for beat in beats]


class MapStore:
    """The four map banks and the map writer with its own geometry copy."""

    def __init__(self):
        self.banks = [[0] * BANK_WORDS for _ in range(4)]
        self.written = [[False] * BANK_WORDS for _ in range(4)]
        self.beat_index = 0
        self.geometry = None
        self.wrote = False

    def reset(self):
        self.beat_index = 0
        self.geometry = None

    def in_transfer(self):
        return self.beat_index > 0

    def write_beat(self, last, data, width, height):
        """Accept one beat; width and height are the registers at this beat.

        Returns the status bits that the beat sets.
        """
        if self.beat_index == 0:
            self.geometry = map_grid(width, height)
        cols, rows = self.geometry
        per_row = beats_per_row(cols)
        expected = rows * per_row
        index = self.beat_index
        status = 0
        self.wrote = index < expected

        if index < expected:
            row, beat = divmod(index, per_row)
            word = ((row >> 1) * per_row + beat) % BANK_WORDS
            entries = [(data >> (16 * k)) & 0xFFFF for k in range(4)]
            even_bank = (row % 2) * 2
            self.banks[even_bank][word] = entries[0] | (entries[2] << 16)
            self.banks[even_bank + 1][word] = entries[1] | (entries[3] << 16)
            self.written[even_bank][word] = True
            self.written[even_bank + 1][word] = True

        if last and index != expected - 1:
            status |= STATUS_MAP_LENGTH
        if not last and index >= expected:
            status |= STATUS_MAP_LENGTH

        self.beat_index = 0 if last else index + 1
        return status

    def corner(self, row, col, cols):
        bank, word, half = corner_location(row, col, cols)
        return (self.banks[bank][word] >> (16 * half)) & 0xFFFF

    def copy(self):
        other = MapStore()
        other.banks = [list(bank) for bank in self.banks]
        other.written = [list(flags) for flags in self.written]
        other.beat_index = self.beat_index
        other.geometry = self.geometry
        return other


# Adaptation interpolator

def interpolate(store, x, y, width, height):
    cols, _ = map_grid(width, height)
    xe = min(x, width - 1)
    ye = min(y, height - 1)
    tx = xe >> 7
    ty = ye >> 7
    fx = xe % 128
    fy = ye % 128
    A = store.corner(ty, tx, cols)
    B = store.corner(ty, tx + 1, cols)
    C = store.corner(ty + 1, tx, cols)
    D = store.corner(ty + 1, tx + 1, cols)
    top = round_shift(A * (128 - fx) + B * fx, 7)
    bot = round_shift(C * (128 - fx) + D * fx, 7)
    La = round_shift(top * (128 - fy) + bot * fy, 7)
    return La


# Band select

def band_select(La, band_offset, band_scale):
    d = La - band_offset
    if d <= 0:
        pos = 0
    else:
        pos = round_shift(d * band_scale, 11)
    if pos >= 31 * 256:
        return 30, 256, pos
    return pos >> 8, pos % 256, pos


# Table words

def pack_curve_word(c0, c1, c2):
    return (to_unsigned(c0, 24) << 40) | (to_unsigned(c1, 20) << 20) | to_unsigned(c2, 20)


def unpack_curve_word(word):
    return to_signed(word >> 40, 24), to_signed(word >> 20, 20), to_signed(word, 20)


def pack_pq_word(c0, c1, c2):
    return (to_unsigned(c0, 16) << 30) | (to_unsigned(c1, 16) << 14) | to_unsigned(c2, 14)


def unpack_pq_word(word):
    return (word >> 30) & 0xFFFF, to_signed(word >> 14, 16), to_signed(word, 14)


class Tables:
    """Curve banks (even, odd) and the PQ tables for R, G and B, as words."""

    def __init__(self, curve_even, curve_odd, pq_r, pq_g, pq_b):
        self.curve_even = list(curve_even)
        self.curve_odd = list(curve_odd)
        self.pq = [list(pq_r), list(pq_g), list(pq_b)]
        self._curve = [[unpack_curve_word(w) for w in self.curve_even],
                       [unpack_curve_word(w) for w in self.curve_odd]]
        self._pq = [[unpack_pq_word(w) for w in table] for table in self.pq]

    def curve_coefficients(self, band, segment):
        return self._curve[band % 2][((band >> 1) * 16 + segment) % CURVE_WORDS]

    def pq_coefficients(self, component, segment):
        return self._pq[component][segment]

    def words(self):
        return self.curve_even + self.curve_odd + self.pq[0] + self.pq[1] + self.pq[2]


# Local curve

def local_curve(tables, Lp, b, w, arg_width=POLY_ARG_WIDTH):
    s = Lp >> 12
    t = fit(Lp % 4096, 12, arg_width)
    q_lo = quadratic(*tables.curve_coefficients(b, s), t, arg_width)
    q_hi = quadratic(*tables.curve_coefficients(b + 1, s), t, arg_width)
    G = round_shift(q_lo * (256 - w) + q_hi * w, 8)
    G = clamp(G, G_MIN, G_MAX)
    return G


# Exp2

def exp2_gain(G, arg_width=POLY_ARG_WIDTH):
    n = G >> 16
    f = G % 65536
    s = f >> 12
    t = fit(f % 4096, 12, arg_width)
    m = clamp(quadratic(EXP2_C0[s], EXP2_C1[s], EXP2_C2[s], t, arg_width), 0, (1 << 20) - 1)
    gain = round_shift(m, 3 - n)
    return gain


# Gain

def apply_gain(component, gain):
    return min(COMPONENT_MAX, round_shift(component * gain, 16))


# PQ encoder

def pq_segment(v, arg_width=POLY_ARG_WIDTH):
    if v < 32:
        return v >> 4, fit(v % 16, 4, arg_width)
    e = leading_one(v)
    seg = 2 * (e - 4) + ((v >> (e - 1)) & 1)
    t = fit(v % (1 << (e - 1)), e - 1, arg_width)
    return seg, t


def pq_encode(tables, component, v, arg_width=POLY_ARG_WIDTH):
    seg, t = pq_segment(v, arg_width)
    y = quadratic(*tables.pq_coefficients(component, seg), t, arg_width)
    code = clamp(round_shift(y, 4), 0, CODE_MAX)
    return code


# Whole pixel

class Settings:
    def __init__(self, width, height, band_offset=0, band_scale=0x100, control=1):
        self.width = width
        self.height = height
        self.band_offset = band_offset
        self.band_scale = band_scale
        self.control = control

    @property
    def adapt_en(self):
        return self.control & 1


def encode_pixel(r, g, b, x, y, settings, store, tables, arg_width=POLY_ARG_WIDTH, trace=None):
    Y = luminance(r, g, b)
    Lp = log2_luma(Y, arg_width)
    La = interpolate(store, x, y, settings.width, settings.height)
    band, weight, pos = band_select(La, settings.band_offset, settings.band_scale)

    if settings.adapt_en:
        G = local_curve(tables, Lp, band, weight, arg_width)
        gain = exp2_gain(G, arg_width)
    else:
        G = None
        gain = GAIN_ONE

    gained = [apply_gain(c, gain) for c in (r, g, b)]
    codes = [pq_encode(tables, k, gained[k], arg_width) for k in range(3)]

    if trace is not None:
        trace.update(Y=Y, Lp=Lp, La=La, pos=pos, b=band, w=weight, G=G, gain=gain,
                     gained=gained, codes=codes)
    return codes


# Pixel stream

def pixel_positions(pixels):
    """Column and line of each pixel, counted from sof and eol."""
    x = y = 0
    positions = []
    for sof, eol, *_ in pixels:
        if sof:
            x = y = 0
        positions.append((x, y))
        if eol:
            x = 0
            y += 1
        else:
            x += 1
    return positions


def run_frame(pixels, settings, store, tables, arg_width=POLY_ARG_WIDTH, traces=None):
    """Expected (sof, eol, Rcode, Gcode, Bcode) of each (sof, eol, R, G, B)."""
    out = []
    for (sof, eol, r, g, b), (x, y) in zip(pixels, pixel_positions(pixels)):
        trace = {} if traces is not None else None
        codes = encode_pixel(r, g, b, x, y, settings, store, tables, arg_width, trace)
        if traces is not None:
            trace.update(x=x, y=y, r=r, g=g, b_in=b)
            traces.append(trace)
        out.append((sof, eol, *codes))
    return out


# Output port

def output_bus(pixel):
    """pix_out_valid, pix_out_sof, pix_out_eol and pix_out_data in one cycle.

    pixel is the (sof, eol, Rcode, Gcode, Bcode) that leaves in the cycle, or
    None for a cycle without a pixel, in reset too.
    """
    if pixel is None:
        return 0, 0, 0, 0
    sof, eol, r, g, b = pixel
    return 1, sof, eol, (r << 24) | (g << 12) | b


# Status events

class CoreTracker:
    """Sticky status and frame counter from the order of map beats and pixels."""

    def __init__(self):
        self.store = MapStore()
        self.reset()

    def reset(self):
        self.store.reset()
        self.map_written = False
        self.status = 0
        self.frame_count = 0
        self.seen_sof = False
        self.lines = 0
        self.height = None

    def map_beat(self, last, data, width, height):
        self.status |= self.store.write_beat(last, data, width, height)
        self.map_written |= self.store.wrote

    def pixel(self, sof, eol, height):
        """height is FRAME_HEIGHT as the shadow copy takes it at this sof.

        A beat transferred at the edge after the sof's capture counts for this
        frame's MAP_STALE but not for its MAP_CUT, which this order of calls
        cannot give; MapStaleTimeline takes the cycles.
        """
        if sof:
            if self.store.in_transfer():
                self.status |= STATUS_MAP_CUT
            if not self.map_written:
                self.status |= STATUS_MAP_STALE
            self.map_written = False
            if self.seen_sof and self.lines < self.height:
                self.status |= STATUS_SHORT_FRAME
            self.seen_sof = True
            self.height = height
            self.lines = 0
            self.frame_count = (self.frame_count + 1) % 65536
        elif not self.seen_sof or self.lines >= self.height:
            self.status |= STATUS_LONG_FRAME
        if eol and self.seen_sof:
            self.lines += 1

    def clear(self, mask):
        self.status &= ~mask

    def vblank_after_drain(self):
        """True when the pipeline, once empty, will be in vertical blanking."""
        return not self.seen_sof or self.lines >= self.height


# Blanking and core access timing
# Cycle k is the clk cycle after rising edge k. A pixel captured at edge c is
# in stage 0 in cycle c.

VBLANK_DELAY = 25
MAP_READY_DELAY = VBLANK_DELAY + 1
ACCESS_DECISION_DELAY = 2
TABLE_WRITE_DELAY = 3


class BlankingTimeline:
    """VBLANK, map_ready and core access outcomes from the captured pixels."""

    def __init__(self, height):
        self.height = height
        self.captures = {}

    def capture(self, edge, sof=False, eol=False):
        self.captures[edge] = (sof, eol)

    def _frame_closed(self, cycle):
        """True when the last configured line has been captured by cycle."""
        closed = True
        lines = 0
        for edge in sorted(self.captures):
            if edge > cycle:
                break
            sof, eol = self.captures[edge]
            if sof:
                closed = False
                lines = 0
            if eol and not closed:
                lines += 1
                closed = lines >= self.height
        return closed

    def vblank(self, cycle):
        earlier = [edge for edge in self.captures if edge <= cycle]
        if earlier and cycle - max(earlier) < VBLANK_DELAY:
            return False
        return self._frame_closed(cycle)

    def map_ready(self, cycle):
        # map_ready leaves a register, so a capture at edge c clears it from cycle c + 1
        return self.vblank(cycle - 1)

    def beat_edge(self, first_edge):
        """Edge at which a beat offered from first_edge on is transferred."""
        edge = first_edge
        while not self.map_ready(edge - 1):
            edge += 1
        return edge

    def table_access(self, handshake_edge):
        """Response of a curve or PQ access whose AXI handshake is at this edge."""
        decision = handshake_edge + ACCESS_DECISION_DELAY
        if self.vblank(decision) and self.vblank(decision + 1):
            return "OKAY"
        return "SLVERR"

    def table_write_edge(self, handshake_edge):
        return handshake_edge + ACCESS_DECISION_DELAY + TABLE_WRITE_DELAY


def status_clear_keeps(event_cycle, handshake_edge):
    """True when a STATUS write-1-to-clear leaves the bit of this event set."""
    return event_cycle >= handshake_edge + ACCESS_DECISION_DELAY


# MAP_STALE to the cycle
# A pixel captured at edge c reads the map banks in cycle c + MAP_READ_STAGE, and
# a sof pixel's read is the event's cycle.

MAP_READ_STAGE = 2


class MapStaleTimeline:
    """MAP_STALE in each cycle from captures, beat transfers, core resets and STATUS writes."""

    def __init__(self):
        self.captures = {}
        self.transfers = {}
        self.reset_edges = set()
        self.clears = set()

    def capture(self, edge, sof=False):
        self.captures[edge] = sof

    def transfer(self, edge, written=True):
        """A beat transferred at this edge; a beat past its map's last beat is not written."""
        self.transfers[edge] = written

    def core_reset(self, first_edge, last_edge):
        """Edges first_edge to last_edge clear the core's flops."""
        self.reset_edges.update(range(first_edge, last_edge + 1))

    def clear(self, decision_cycle):
        """A STATUS write naming MAP_STALE, decided in this cycle."""
        self.clears.add(decision_cycle)

    def run(self, last_cycle):
        """The bit in each cycle 0 to last_cycle, the event cycles and the write cycles."""
        bits = []
        events = []
        writes = []
        fresh = False
        bit = False
        waiting = 0
        pipeline = {}
        event = write = read_sof = False
        for k in range(last_cycle + 1):
            # Edge k
            if k in self.reset_edges:
                fresh = bit = False
                waiting = 0
                pipeline.clear()
            else:
                if write:
                    fresh = True
                if read_sof:
                    fresh = False
                if event:
                    bit = True
                elif k - 1 in self.clears:
                    bit = False
                if k in self.captures:
                    pipeline[k] = self.captures[k]
                if self.transfers.get(k):
                    waiting += 1
            bits.append(bit)

            # Cycle k: a pixel read keeps a waiting beat in the buffer
            read = k - MAP_READ_STAGE in pipeline
            read_sof = read and pipeline.pop(k - MAP_READ_STAGE)
            event = read_sof and not fresh
            write = waiting > 0 and not read
            if write:
                waiting -= 1
                writes.append(k)
            if event:
                events.append(k)
        return bits, events, writes

    def read(self, decision_cycle):
        """MAP_STALE as a STATUS read decided in this cycle returns it."""
        return self.run(decision_cycle)[0][decision_cycle]
