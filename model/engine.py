# =============================================================================
# engine.py : plane engine, fail-bit counter and result buffer
# =============================================================================

from microcode import (NOP, DRV, DRVT, WAIT, PUMP, PREL, SENSE, LOOP, JMP,
                       END, ADDR, ALWAYS, PASS, FAIL, LOOP_BELOW, LOOP_AT)
import sense

STATUS_PASS = 0
STATUS_FAIL = 1
STATUS_DENIED = 2
STATUS_BAD = 3

TICK_NS = 1000.0 / 700.0
STEP_LIMIT = 100000


def op_word(plane, kind, tag, row):
    return (plane & 3) << 30 | (kind & 3) << 28 | (tag & 0xFF) << 20 | (row & 0xFFFFF)


def saturate(value, bits):
    return min(value, (1 << bits) - 1)


class Plane:
    """One partition as seen at its result buffer and drive outputs."""

    def __init__(self, number, microcode, trim, profile, senses, constant_sense=False):
        self.number = number
        self.microcode = microcode      # address -> 32-bit word
        self.trim = trim                # address -> 16-bit word
        self.profile = profile          # phase -> (demand, resources, ramp, spare)
        self.senses = senses            # sense number -> descriptor
        self.constant_sense = constant_sense
        self.reset(0)

    def reset(self, epoch):
        self.sense_number = 64 * epoch
        self.totals = [0] * sense.SECTORS
        self.loop = 0
        self.pulses = []

    def fetch_trim(self, address):
        return self.trim.get(address & 0xFF, 0)

    def run(self, kind, tag, row, budget):
        """Execute one operation and return its 18 result words."""
        # Totals belong to the operation: one without SENSE reports zeros
        self.totals = [0] * sense.SECTORS
        pc = kind
        passed = False
        sensed = False
        status = None
        pulse_start = None
        groups = [0] * 6
        elapsed = 0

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
                groups[group] = word & 0xFFFF
            elif opcode == DRVT:
                value = self.fetch_trim(low)
                if step:
                    value += self.loop * self.fetch_trim(low + 1)
                groups[group] = saturate(value, 16)
            elif opcode == WAIT:
                count = self.fetch_trim(low) if (word >> 27) & 1 else word & 0xFFFF
                elapsed += count << ((word >> 20) & 0xF)
            elif opcode == PUMP:
                phase = (word >> 16) & 0xFF
                demand = self.profile.get(phase, (0, 0, 0, 0))[0]
                if demand > budget:
                    status = STATUS_DENIED
                    break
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
                         LOOP_AT: self.loop >= limit}.get(cond)
                if taken is None:
                    raise ValueError(f"JMP condition {cond} is not defined")
                if taken:
                    pc = low
            elif opcode == END:
                status = word & 0xF
                if status == 0 and sensed and not passed:
                    status = STATUS_FAIL
                break
            elif opcode == ADDR:
                groups[group] = (row >> 16) & 0xF if step else row & 0xFFFF
            else:
                status = STATUS_BAD
                break
        else:
            raise RuntimeError(f"plane {self.number}: microcode does not end")

        words = [status | (kind & 3) << 4 | self.loop << 8,
                 (tag & 0xFF) | self.number << 8]
        words += self.totals
        return words
