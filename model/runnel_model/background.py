# ============================================================================
# background.py
# Test data backgrounds of the write and read lanes
# ============================================================================

WORD_BITS = 144
PINS = 36
BEATS = 4

SOLID = 0
CHECKERBOARD = 1
ROW_STRIPES = 2
COLUMN_STRIPES = 3
LFSR = 4

WORD_MASK = (1 << WORD_BITS) - 1


# ----------------------------------------------------------------------------
# Address fields
# ----------------------------------------------------------------------------

def make_address(sid, bank, row, column):
    return (sid & 0x3) << 26 | (bank & 0xF) << 22 | (row & 0xFFFF) << 6 | (column & 0x3F)


def split_address(address):
    return (address >> 26) & 0x3, (address >> 22) & 0xF, (address >> 6) & 0xFFFF, address & 0x3F


# ----------------------------------------------------------------------------
# LFSR
# ----------------------------------------------------------------------------

def lfsr_step(state):
    feedback = (state >> 31 ^ state >> 21 ^ state >> 1 ^ state) & 1
    return (state << 1 | feedback) & 0xFFFFFFFF


def lfsr_step32(state):
    for _ in range(32):
        state = lfsr_step(state)
    return state


def lfsr_states(address, seed):
    address &= 0xFFFFFFF
    states = [(seed ^ ((address & 0xF) << 28 | address)) & 0xFFFFFFFF]
    for _ in range(4):
        states.append(lfsr_step32(states[-1]))
    return states


# ----------------------------------------------------------------------------
# Constant patterns
# ----------------------------------------------------------------------------

def _pattern(function):
    word = 0
    for i in range(WORD_BITS):
        if function(i // PINS, i % PINS):
            word |= 1 << i
    return word


PIN_STRIPES = _pattern(lambda beat, pin: pin & 1)
CHECKER = _pattern(lambda beat, pin: (pin ^ beat) & 1)


# ----------------------------------------------------------------------------
# Background word
# ----------------------------------------------------------------------------

def background(address, code, polarity, seed):
    _, _, row, column = split_address(address)
    code &= 0x7
    if code == CHECKERBOARD:
        word = CHECKER ^ (WORD_MASK if (row ^ column) & 1 else 0)
    elif code == ROW_STRIPES:
        word = WORD_MASK if row & 1 else 0
    elif code == COLUMN_STRIPES:
        word = PIN_STRIPES
    elif code == LFSR:
        x = lfsr_states(address, seed)
        word = (x[4] & 0xFFFF) << 128 | x[3] << 96 | x[2] << 64 | x[1] << 32 | x[0]
    else:
        word = 0
    return word ^ (WORD_MASK if polarity & 1 else 0)


def pin_mask(word):
    mask = 0
    for beat in range(BEATS):
        mask |= (word >> (PINS * beat)) & ((1 << PINS) - 1)
    return mask


def word_bit(beat, pin):
    return PINS * beat + pin
