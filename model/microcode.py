# =============================================================================
# microcode.py : microcode encoding and a small assembler
# =============================================================================

NOP, DRV, DRVT, WAIT, PUMP, PREL, SENSE, LOOP, JMP, END, ADDR = range(11)

# JMP conditions; codes 5 to 15 are never taken
ALWAYS, PASS, FAIL, LOOP_BELOW, LOOP_AT = range(5)
NEVER = 12

# Drive groups written by the routines below
GROUP_ROW_LOW = 0
GROUP_ROW_HIGH = 1
GROUP_BIAS = 2
GROUP_PULSE = 3
GROUP_MARK = 4
GROUP_SPARE = 5

# Values of the pulse group, measured by the testbench
PROGRAM_PULSE = 0x8001
ERASE_PULSE = 0x4002

# Values of the marker group
MARK_PUMP = 0x0001
MARK_VERDICT = 0x0002
MARK_HOLD = 0x0003
MARK_CHECK = 0x0004

# Values of the spare group, whose bit 15 shows on drive bit 95
SPARE_FIRST = 0x8005
SPARE_SECOND = 0x8006
SPARE_THIRD = 0x8007


def nop():
    return 0


def drv(group, value):
    return DRV << 28 | group << 24 | (value & 0xFFFF)


def drvt(group, trim, step=False):
    return DRVT << 28 | group << 24 | int(step) << 8 | trim


def wait(count, shift=0):
    return WAIT << 28 | shift << 20 | (count & 0xFFFF)


def wait_trim(trim, shift=0):
    return WAIT << 28 | 1 << 27 | shift << 20 | trim


def pump(phase, trim, step=False):
    return PUMP << 28 | phase << 16 | int(step) << 8 | trim


def prel():
    return PREL << 28


def sense(trim):
    return SENSE << 28 | trim


def loop_clear():
    return LOOP << 28 | 1 << 8


def loop_inc():
    return LOOP << 28


def jmp(target, cond=ALWAYS, trim=0):
    return JMP << 28 | cond << 24 | trim << 8 | target


def end(status=0):
    return END << 28 | status


def addr(group, high=False):
    return ADDR << 28 | group << 24 | int(high) << 8


def bad(opcode=11):
    return opcode << 28


class Image:
    """A 256-word microcode image built from routines placed at labels."""

    def __init__(self):
        self.words = {}

    def place(self, base, words):
        for offset, word in enumerate(words):
            address = (base + offset) & 0xFF
            if address in self.words:
                raise ValueError(f"microcode address 0x{address:02x} used twice")
            self.words[address] = word

    def vectors(self, targets):
        # Kind k starts at address k
        self.place(0, [jmp(t) for t in targets])

    def word(self, address):
        return self.words.get(address & 0xFF, 0)

    def entries(self):
        return sorted(self.words.items())
