# =============================================================================
# engine.py : plane engine, fail-bit counter and result buffer
# =============================================================================

from microcode import (NOP, DRV, DRVT, WAIT, PUMP, PREL, SENSE, LOOP, JMP,
                       END, ADDR, ALWAYS, PASS, FAIL, LOOP_BELOW, LOOP_AT,
                       GROUP_PULSE, GROUP_MARK)
import sense

STATUS_PASS = 0
STATUS_FAIL = 1
STATUS_DENIED = 2
STATUS_BAD = 3

TICK_NS = 1000.0 / 700.0
STEP_LIMIT = 100000
GROUPS = 6

# Events that the testbench sees at the drive and pump pins, in order
EVENT_SNAPSHOT = 1      # groups 2, 1, 0 when the marker or pulse group rises
EVENT_GRANT = 2         # held resources at trim 0, resource mask and trim level


def op_word(plane, kind, tag, row):
    return (plane & 3) << 30 | (kind & 3) << 28 | (tag & 0xFF) << 20 | (row & 0xFFFFF)


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


def grant_event(resources, fixed, level):
    """A grant as the pins show it: the held resources at trim 0, the mask,
    and the one trim level of the others (0 if none steps)."""
    fixed &= resources
    if resources == fixed:
        level = 0
    zero = resources if level == 0 else fixed
    return zero << 16 | resources << 8 | level


class Plane:
    """One partition as seen at its result buffer and drive outputs."""

    def __init__(self, number, microcode, trim, profile, senses, constant_sense=False):
        self.number = number
        self.microcode = microcode      # address -> 32-bit word
        self.trim = trim                # address -> 16-bit word
        self.profile = profile          # phase -> (demand, resources, ramp, fixed)
        self.senses = senses            # sense number -> descriptor
        self.constant_sense = constant_sense
        self.reset(0)

    def reset(self, epoch):
        self.sense_number = 64 * epoch
        self.totals = [0] * sense.SECTORS
        self.loop = 0
        self.events = []

    def fetch_trim(self, address):
        return self.trim.get(address & 0xFF, 0)

    def run(self, kind, tag, row, budget):
        """Execute one operation and return its 18 result words.

        The pin events of the operation are left in self.events.
        """
        # Totals belong to the operation: one without SENSE reports zeros
        self.totals = [0] * sense.SECTORS
        self.events = []
        pc = kind
        passed = False
        sensed = False
        status = None
        groups = [0] * GROUPS
        elapsed = 0

        def write_group(group, value):
            if group >= GROUPS:
                return
            rises = ((group == GROUP_MARK and value not in (0, groups[group]))
                     or (group == GROUP_PULSE and groups[group] == 0 and value != 0))
            groups[group] = value
            if rises:
                self.events.append((EVENT_SNAPSHOT, groups[2] << 32 | groups[1] << 16 | groups[0]))

        for _ in range(STEP_LIMIT):
            word = self.microcode.get(pc & 0xFF, 0)
            opcode = word >> 28
            pc = (pc + 1) & 0xFF
            group = (word >> 24) & 7
            low = word & 0xFF
            step = (word >> 8) & 1

            if opcode == NOP:
                pass
            elif opcode == DRV:
                write_group(group, word & 0xFFFF)
            elif opcode == DRVT:
                value = self.fetch_trim(low)
                if step:
                    value += self.loop * self.fetch_trim(low + 1)
                write_group(group, saturate(value, 16))
            elif opcode == WAIT:
                count = self.fetch_trim(low) if (word >> 27) & 1 else word & 0xFFFF
                elapsed += count << ((word >> 20) & 0xF)
            elif opcode == PUMP:
                phase = (word >> 16) & 0xFF
                demand, resources, _, fixed = self.profile.get(phase, (0, 0, 0, 0))
                level = self.fetch_trim(low) & 0xFF
                if step:
                    level += self.loop * (self.fetch_trim(low + 1) & 0xFF)
                if demand > budget:
                    status = STATUS_DENIED
                    break
                if resources:
                    self.events.append((EVENT_GRANT, grant_event(resources, fixed, saturate(level, 8))))
            elif opcode == PREL:
                pass
            elif opcode == SENSE:
                limit = self.fetch_trim(low)
                desc = self.senses.get(0 if self.constant_sense else self.sense_number, 0)
                self.sense_number += 1
                self.totals = sense.sector_totals(desc, self.constant_sense)
                passed = all(total <= limit for total in self.totals)
                sensed = True
            elif opcode == LOOP:
                self.loop = 0 if (word >> 8) & 1 else saturate(self.loop + 1, 8)
            elif opcode == JMP:
                cond = (word >> 24) & 0xF
                limit = self.fetch_trim((word >> 8) & 0xFF) & 0xFF
                taken = {ALWAYS: True, PASS: passed, FAIL: not passed,
                         LOOP_BELOW: self.loop < limit,
                         LOOP_AT: self.loop >= limit}.get(cond, False)
                if taken:
                    pc = low
            elif opcode == END:
                status = word & 0xF
                if status == 0 and sensed and not passed:
                    status = STATUS_FAIL
                break
            elif opcode == ADDR:
                write_group(group, (row >> 16) & 0xF if step else row & 0xFFFF)
            else:
                status = STATUS_BAD
                break
        else:
            raise RuntimeError(f"plane {self.number}: microcode does not end")

        words = [status | (kind & 3) << 4 | self.loop << 8,
                 (tag & 0xFF) | self.number << 8]
        words += self.totals
        return words
