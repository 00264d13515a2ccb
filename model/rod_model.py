# ============================================================================
# rod_model.py : reference model of records, events and readout beats
# ============================================================================
import zlib

# Sizes
LINKS_PER_PORT = 4
PORTS = 8
LINKS = PORTS * LINKS_PER_PORT
CHANNELS = 16
FIELDS_PER_WORD = 8
BUNCHES = 3564
MAX_WINDOW = 4
WORD_MASK = (1 << 128) - 1

# Record header fields (lsb, width)
HDR_EVENT = (112, 16)
HDR_ORBIT = (80, 32)
HDR_BUNCH = (68, 12)
HDR_PORT = (65, 3)
HDR_LINK = (63, 2)
HDR_WINDOW = (61, 2)
HDR_FRAMES = (58, 3)
HDR_STATUS = (55, 3)

# Record trailer fields
TRL_CRC = (0, 32)
TRL_LENGTH = (32, 4)

# Status bits
STATUS_TIMEOUT = 1 << 0
STATUS_LOCK = 1 << 1
STATUS_RX_RESET = 1 << 2

# Event header and trailer fields
EVH_EVENT = (112, 16)
EVH_ORBIT = (80, 32)
EVH_BUNCH = (68, 12)
EVH_WINDOW = (66, 2)
EVH_LENGTH = (54, 12)
EVH_INCOMPLETE = (48, 6)
EVT_CRC = (0, 32)
EVT_LENGTH = (32, 12)
EVT_EVENT = (112, 16)


def put(field, value):
    lsb, width = field
    if value < 0 or value >= (1 << width):
        raise ValueError(f"value {value} does not fit {width} bits")
    return value << lsb


def get(field, word):
    lsb, width = field
    return (word >> lsb) & ((1 << width) - 1)


# ----------------------------------------------------------------------------
# CRC-32 and sizes
# ----------------------------------------------------------------------------

def crc32_words(words):
    """Ethernet CRC-32 over 128-bit words, each taken little-endian."""
    return zlib.crc32(b"".join(word.to_bytes(16, "little") for word in words))


def region_words(window):
    """Ring words reserved for one event at window w (1 to 4)."""
    return LINKS * (2 + -(-17 * window // 8))


def max_record_words(window):
    return 2 + -(-17 * window // 8)


def next_trigger(orbit, bunch, spacing):
    """Orbit and bunch of the next spy firing, with orbits of 3,564 bunches."""
    bunch += spacing
    if bunch >= BUNCHES:
        bunch -= BUNCHES
        orbit = (orbit + 1) & 0xFFFF_FFFF
    return orbit, bunch


def spy_firings(target, spacing, count, orbit_lengths, first_orbit=0):
    """Orbit and bunch of each spy firing for any spacing of orbit markers.

    orbit_lengths gives the bunch crossings between successive markers,
    the first marker starting orbit first_orbit. Within an orbit the bunch
    counter wraps from 3563 to 0 when no marker comes. The first firing is
    at the target (orbit, bunch), and each later one spacing crossings
    after the one before, as far as the given orbits reach.
    """
    firings = []
    countdown = None
    for index, length in enumerate(orbit_lengths):
        orbit = (first_orbit + index) & 0xFFFF_FFFF
        for crossing in range(length):
            if len(firings) == count:
                return firings
            bunch = crossing % BUNCHES
            if countdown is None:
                fire = (orbit, bunch) == target
            else:
                countdown -= 1
                fire = countdown == 0
            if fire:
                firings.append((orbit, bunch))
                countdown = spacing
    return firings


# ----------------------------------------------------------------------------
# Zero suppression and records
# ----------------------------------------------------------------------------

def frame_channels(frame):
    return [(frame >> (16 * channel)) & 0xFFFF for channel in range(CHANNELS)]


def zero_suppress(frame):
    """Occupancy mask followed by the non-zero channels, in channel order."""
    channels = frame_channels(frame)
    mask = 0
    for channel, value in enumerate(channels):
        if value:
            mask |= 1 << channel
    return [mask] + [value for value in channels if value]


def pack_fields(fields):
    words = []
    for start in range(0, len(fields), FIELDS_PER_WORD):
        word = 0
        for position, value in enumerate(fields[start:start + FIELDS_PER_WORD]):
            word |= value << (16 * position)
        words.append(word)
    return words


def record_header(event, orbit, bunch, port, link, window, frames, status=0):
    return (put(HDR_EVENT, event & 0xFFFF)
            | put(HDR_ORBIT, orbit)
            | put(HDR_BUNCH, bunch)
            | put(HDR_PORT, port)
            | put(HDR_LINK, link)
            | put(HDR_WINDOW, window - 1)
            | put(HDR_FRAMES, frames)
            | put(HDR_STATUS, status))


def build_record(event, orbit, bunch, port, link, window, frames, status=0):
    """Words of one record: header, packed payload, trailer.

    frames holds the captured frames (up to w; fewer for an incomplete
    window, none for a link that captured nothing).
    """
    if not 1 <= window <= MAX_WINDOW:
        raise ValueError(f"window {window} out of range")
    if len(frames) > window:
        raise ValueError(f"{len(frames)} frames for window {window}")
    if len(frames) < window and status == 0:
        raise ValueError("an incomplete window needs a status bit")
    fields = []
    for frame in frames:
        fields += zero_suppress(frame)
    header = record_header(event, orbit, bunch, port, link, window,
                           len(frames), status)
    words = [header] + pack_fields(fields)
    length = len(words) + 1
    trailer = put(TRL_LENGTH, length) | put(TRL_CRC, crc32_words(words))
    return words + [trailer]


# ----------------------------------------------------------------------------
# Events and readout beats
# ----------------------------------------------------------------------------

def build_event(event, orbit, bunch, window, records):
    """Words of one event from its 32 records, given in link order 0..31."""
    if len(records) != LINKS:
        raise ValueError(f"{len(records)} records, expected {LINKS}")
    body = [word for record in records for word in record]
    pad = len(body) % 2
    length = 2 + len(body) + pad
    incomplete = sum(1 for record in records if get(HDR_STATUS, record[0]))
    header = (put(EVH_EVENT, event & 0xFFFF)
              | put(EVH_ORBIT, orbit)
              | put(EVH_BUNCH, bunch)
              | put(EVH_WINDOW, window - 1)
              | put(EVH_LENGTH, length)
              | put(EVH_INCOMPLETE, incomplete))
    words = [header] + body + [0] * pad
    trailer = (put(EVT_CRC, crc32_words(words))
               | put(EVT_LENGTH, length)
               | put(EVT_EVENT, event & 0xFFFF))
    return words + [trailer]


def event_beats(words):
    """256-bit beats of one event as (sop, eop, data), first word in 127:0."""
    if len(words) % 2:
        raise ValueError("event length is odd")
    beats = []
    for index in range(0, len(words), 2):
        data = words[index] | (words[index + 1] << 128)
        beats.append((index == 0, index + 2 == len(words), data))
    return beats


def complete_event(event, orbit, bunch, window, link_frames):
    """Event in which every link captured its whole window."""
    records = [build_record(event, orbit, bunch, link // LINKS_PER_PORT,
                            link % LINKS_PER_PORT, window, link_frames[link])
               for link in range(LINKS)]
    return build_event(event, orbit, bunch, window, records)
