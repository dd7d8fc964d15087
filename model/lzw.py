# ============================================================================
# lzw.py  TIFF-style LZW coder and decoder block model
# ============================================================================

from collections import namedtuple

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

STREAMS        = 7
CLEAR          = 256
EOI            = 257
FIRST_ENTRY    = 258
TABLE_SIZE     = 4096
TIFF_CLEAR_AT  = 4094
MIN_WIDTH      = 9
MAX_WIDTH      = 12
BEAT_BYTES     = 8

RESET_CONFIG   = (False, True)

Beat = namedtuple("Beat", "dest data keep last user")
Job  = namedtuple("Job", "data error cause config")


def code_width(entry, early_change):
    limit = entry + 1 if early_change else entry
    return min(MAX_WIDTH, max(MIN_WIDTH, limit.bit_length()))


# ----------------------------------------------------------------------------
# Encoder
# ----------------------------------------------------------------------------

class BitWriter:

    def __init__(self, lsb_first):
        self.lsb_first = lsb_first
        self.value = 0
        self.count = 0
        self.out = bytearray()

    def put(self, code, width):
        if code >> width:
            raise ValueError("code %d does not fit in %d bits" % (code, width))

        if self.lsb_first:
            self.value |= code << self.count
            self.count += width
            while self.count >= 8:
                self.out.append(self.value & 0xFF)
                self.value >>= 8
                self.count -= 8
        else:
            self.value = (self.value << width) | code
            self.count += width
            while self.count >= 8:
                self.count -= 8
                self.out.append((self.value >> self.count) & 0xFF)
            self.value &= (1 << self.count) - 1

    def flush(self):
        if self.count:
            if self.lsb_first:
                self.out.append(self.value & 0xFF)
            else:
                self.out.append((self.value << (8 - self.count)) & 0xFF)
        self.value = 0
        self.count = 0
        return bytes(self.out)


def lzw_codes(data, leading_clear=True, clear_at=TIFF_CLEAR_AT):
    """Code sequence for data, ending with EOI.

    clear_at is the entry count at which a Clear is sent (4094 as in TIFF
    encoders), or None to keep coding with a full table.
    """
    codes = [CLEAR] if leading_clear else []
    if not data:
        codes.append(EOI)
        return codes

    table = {}
    next_entry = FIRST_ENTRY
    current = data[0]
    for position in range(1, len(data)):
        byte = data[position]
        key = (current << 8) | byte
        code = table.get(key)
        if code is not None:
            current = code
            continue

        codes.append(current)
        if next_entry < TABLE_SIZE:
            table[key] = next_entry
            next_entry += 1
        if clear_at is not None and next_entry >= clear_at:
            codes.append(CLEAR)
            table = {}
            next_entry = FIRST_ENTRY
        current = byte

    codes.append(current)
    codes.append(EOI)
    return codes


def entry_trace(codes):
    """Entry count N of the decoder as it reads each code, then after the last.

    N runs one entry behind the encoder table, which is why the packer
    follows this count and not the encoder's.
    """
    entries = []
    entry = FIRST_ENTRY
    previous = False
    for code in codes:
        entries.append(entry)
        if code == CLEAR:
            entry = FIRST_ENTRY
            previous = False
        elif code != EOI:
            if previous and entry < TABLE_SIZE:
                entry += 1
            previous = True
    entries.append(entry)
    return entries


def pack_codes(codes, lsb_first=False, early_change=True):
    """Pack codes at the width the decoder reads them, padded to a byte.

    Codes that the decoder would reject are packed the same way, to build
    the error cases.
    """
    writer = BitWriter(lsb_first)
    for code, entry in zip(codes, entry_trace(codes)):
        writer.put(code, code_width(entry, early_change))
    return writer.flush()


def encode(data, lsb_first=False, early_change=True, leading_clear=True,
           clear_at=TIFF_CLEAR_AT):
    codes = lzw_codes(data, leading_clear, clear_at)
    return pack_codes(codes, lsb_first, early_change)


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def config_fields(data):
    return (bool(data & 1), bool(data & 2))


def config_beat(dest, lsb_first, early_change, reserved=0, keep=0xFF,
                last=False):
    data = int(lsb_first) | (int(early_change) << 1) | (reserved << 2)
    return Beat(dest, data & (2**64 - 1), keep, last, True)


def pack_beats(dest, data, keeps=None, filler=None):
    """Data beats of one packet, TLAST on the last.

    keeps gives the TKEEP mask of each beat in turn (default all lanes).
    Lanes that carry no byte hold filler() or zero.
    """
    keeps = iter(keeps) if keeps is not None else None
    beats = []
    position = 0
    while position < len(data) or not beats:
        mask = next(keeps) if keeps is not None else 0xFF
        word = 0
        keep = 0
        for lane in range(BEAT_BYTES):
            if (mask >> lane) & 1 and position < len(data):
                word |= data[position] << (8 * lane)
                keep |= 1 << lane
                position += 1
            elif filler is not None:
                word |= filler() << (8 * lane)
        beats.append(Beat(dest, word, keep, False, False))
    beats[-1] = beats[-1]._replace(last=True)
    return beats


def output_beats(dest, data):
    if not data:
        return [Beat(dest, 0, 0, True, False)]
    beats = []
    for offset in range(0, len(data), BEAT_BYTES):
        chunk = data[offset:offset + BEAT_BYTES]
        beats.append(Beat(dest, int.from_bytes(chunk, "little"),
                          (1 << len(chunk)) - 1,
                          offset + BEAT_BYTES >= len(data), False))
    return beats


# ----------------------------------------------------------------------------
# Decoder, one stream
# ----------------------------------------------------------------------------

IDLE, DECODE, ENDED, DROP = range(4)


class StreamDecoder:
    """One stream of the block, fed beat by beat in that stream's order.

    Jobs are appended to self.jobs as they end. The cause of an error is
    kept for the model's own tests only, because the block shows just the
    error flag.
    """

    def __init__(self, lsb_first=False, early_change=True):
        self.pending = (lsb_first, early_change)
        self.state = IDLE
        self.jobs = []

    def beat(self, beat):
        if beat.user:
            self.pending = config_fields(beat.data)
            return

        if self.state == DROP:
            if beat.last:
                self.state = IDLE
            return

        if self.state == IDLE:
            self._start()

        # Bytes after EOI or a failing code are shifted in but never read,
        # and the next job starts with an empty register.
        for lane in range(BEAT_BYTES):
            if (beat.keep >> lane) & 1:
                self._byte((beat.data >> (8 * lane)) & 0xFF)

        # end of packet
        if self.state == DECODE and beat.last:
            self._finish("E3")
        if self.state == ENDED:
            self.state = IDLE if beat.last else DROP

    def _start(self):
        self.config = self.pending
        self.lsb_first, self.early_change = self.config
        self.value = 0
        self.count = 0
        self.out = bytearray()
        self._clear()
        self.state = DECODE

    def _clear(self):
        self.table = [bytes([byte]) for byte in range(256)] + [b"", b""]
        self.entry = FIRST_ENTRY
        self.previous = None

    def _finish(self, cause):
        self.jobs.append(Job(bytes(self.out), cause is not None, cause,
                             self.config))
        self.state = ENDED

    def _byte(self, byte):
        if self.lsb_first:
            self.value |= byte << self.count
        else:
            self.value = (self.value << 8) | byte
        self.count += 8

        while self.state == DECODE:
            width = code_width(self.entry, self.early_change)
            if self.count < width:
                break
            if self.lsb_first:
                code = self.value & ((1 << width) - 1)
                self.value >>= width
                self.count -= width
            else:
                self.count -= width
                code = self.value >> self.count
                self.value &= (1 << self.count) - 1
            self._code(code)

    def _code(self, code):
        if code == CLEAR:
            self._clear()
            return
        if code == EOI:
            self._finish(None)
            return

        # N is always 258 when there is no previous code, so this check also
        # covers a code equal to N without one.
        if self.previous is None:
            if code >= FIRST_ENTRY:
                self._finish("E2")
                return
        elif code > self.entry:
            self._finish("E1")
            return

        # entry and output
        if self.previous is None:
            string = self.table[code]
        else:
            prior = self.table[self.previous]
            if code == self.entry:
                string = prior + prior[:1]
            else:
                string = self.table[code]
            if self.entry < TABLE_SIZE:
                self.table.append(prior + string[:1])
                self.entry += 1
        self.out += string
        self.previous = code


def decode_stream(beats, lsb_first=RESET_CONFIG[0], early_change=RESET_CONFIG[1]):
    """Jobs of one stream's beat list, starting from the given setting."""
    decoder = StreamDecoder(lsb_first, early_change)
    for beat in beats:
        decoder.beat(beat)
    return decoder.jobs


def split_streams(beats, streams=STREAMS):
    """Per-stream beat lists. Beats with TDEST at or above streams are discarded."""
    lists = {dest: [] for dest in range(streams)}
    for beat in beats:
        if beat.dest < streams:
            lists[beat.dest].append(beat)
    return lists


def run_block(beats, streams=STREAMS):
    """Jobs per stream for beats in any order that keeps each stream's own."""
    return {dest: decode_stream(stream_beats)
            for dest, stream_beats in split_streams(beats, streams).items()}
