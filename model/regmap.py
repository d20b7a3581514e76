# =============================================================================
# regmap.py : register addresses and fields of the register port
# =============================================================================

ID = 0x00
DSTAT = 0x01
CLKSTAT = 0x02
ERR = 0x03
OPLO = 0x04
OPHI = 0x05
PLSTAT = 0x06
RFREE = 0x08
RDROP = 0x0C
BUDGET = 0x10
TOTAL = 0x11
PUMPSTAT = 0x12
RAMPSTAT = 0x13
LDCTL = 0x14
LDADDR = 0x15
LDD0 = 0x16
LDD1 = 0x17
LDD2 = 0x18
RESULT_BASE = 0x40
RESULT_STRIDE = 0x20

ID_VALUE = 0x5EC4

# ERR bits
ERR_HALF = 1 << 0
ERR_REFUSED = 1 << 1
ERR_DENIED = 1 << 2
ERR_DROPPED = 1 << 3

# LDCTL targets
TARGET_MICROCODE = 0
TARGET_TRIM = 1
TARGET_PROFILE = 2

RING_DEPTH = 64
RESULT_WORDS = 18


def result_address(plane, word):
    return RESULT_BASE + RESULT_STRIDE * plane + word


def ldctl(target, mask):
    return (mask & 0xF) << 4 | (target & 3)
