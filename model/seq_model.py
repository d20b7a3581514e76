# =============================================================================
# seq_model.py : transaction model of the sequencer top
# =============================================================================

from collections import deque

import regmap as rm
from arbiter import Arbiter
from engine import Plane

CREDITS = 2


class Sequencer:
    """Register port, rings, dispatch and result buffers, without timing.

    Operations execute when `run_plane` is called; an operation whose
    result finds the buffer full waits until word 17 is read.
    """

    def __init__(self, senses=None, constant_sense=False):
        self.microcode = [dict() for _ in range(4)]
        self.trim = [dict() for _ in range(4)]
        self.profile = {}
        self.senses = senses or [dict() for _ in range(4)]
        self.constant_sense = constant_sense
        self.planes = [Plane(p, self.microcode[p], self.trim[p], self.profile,
                             self.senses[p], constant_sense) for p in range(4)]
        self.epoch = 0
        self.ldctl = 0
        self.ldaddr = 0
        self.ldd = [0, 0, 0]
        self.core_reset(first=True)

    # -------------------------------------------------------------------------
    # Core reset: SRAM contents survive
    # -------------------------------------------------------------------------

    def core_reset(self, first=False):
        if not first:
            self.epoch += 1
        self.rings = [deque() for _ in range(4)]
        self.drops = [0] * 4
        self.err = 0
        self.half = None
        self.arbiter = Arbiter(0)
        self.slots = [deque() for _ in range(4)]      # sent, not yet completed
        self.credits = [CREDITS] * 4
        self.results = [[0] * rm.RESULT_WORDS for _ in range(4)]
        self.full = [False] * 4
        self.waiting = [None] * 4                      # completed, buffer full
        self.next_ring = 0
        for plane in self.planes:
            plane.reset(self.epoch)

    # -------------------------------------------------------------------------
    # Register port
    # -------------------------------------------------------------------------

    def write(self, address, data):
        data &= 0xFFFF
        if address == rm.ERR:
            self.err &= ~data
        elif address == rm.OPLO:
            self.half = data
        elif address == rm.OPHI:
            if self.half is None:
                self.err |= rm.ERR_HALF
            else:
                self.push(data << 16 | self.half)
                self.half = None
        elif rm.RDROP <= address < rm.RDROP + 4:
            self.drops[address - rm.RDROP] = 0
        elif address == rm.BUDGET:
            self.arbiter.budget = data
        elif address == rm.LDCTL:
            self.ldctl = data & 0xF3
        elif address == rm.LDADDR:
            self.ldaddr = data & 0xFF
        elif rm.LDD0 <= address <= rm.LDD2:
            self.ldd[address - rm.LDD0] = data
            self.commit(address - rm.LDD0)

    def read(self, address):
        if address == rm.ID:
            return rm.ID_VALUE
        if address == rm.ERR:
            return self.err
        if address == rm.PLSTAT:
            busy = sum(1 << p for p in range(4) if self.busy(p))
            full = sum(1 << p for p in range(4) if self.full[p])
            return busy | full << 4 | 0xF << 8
        if rm.RFREE <= address < rm.RFREE + 4:
            return rm.RING_DEPTH - len(self.rings[address - rm.RFREE])
        if rm.RDROP <= address < rm.RDROP + 4:
            return self.drops[address - rm.RDROP]
        if address == rm.BUDGET:
            return self.arbiter.budget
        if address == rm.TOTAL:
            return self.arbiter.total
        if address == rm.LDCTL:
            return self.ldctl
        if address == rm.LDADDR:
            return self.ldaddr
        if address == rm.LDD0:
            return self.window_read()
        if address in (rm.LDD1, rm.LDD2):
            return self.ldd[address - rm.LDD0]
        if address >= rm.RESULT_BASE:
            plane, word = divmod(address - rm.RESULT_BASE, rm.RESULT_STRIDE)
            if plane < 4 and word < rm.RESULT_WORDS:
                value = self.results[plane][word]
                if word == rm.RESULT_WORDS - 1 and self.full[plane]:
                    self.full[plane] = False
                    self.retire(plane)
                return value
        return 0

    # -------------------------------------------------------------------------
    # Load window
    # -------------------------------------------------------------------------

    def targets(self):
        return [p for p in range(4) if self.ldctl >> (4 + p) & 1]

    def commit(self, index):
        target = self.ldctl & 3
        top = {rm.TARGET_TRIM: 0, rm.TARGET_MICROCODE: 1, rm.TARGET_PROFILE: 2}.get(target)
        if top is None or index != top:
            return
        if target == rm.TARGET_PROFILE:
            word = self.ldd[2] << 32 | self.ldd[1] << 16 | self.ldd[0]
            self.profile[self.ldaddr] = (word & 0xFFFF, word >> 16 & 0xFF,
                                         word >> 24 & 0xFFFF, word >> 40 & 0xFF)
        else:
            for plane in self.targets():
                if self.busy(plane):
                    self.err |= rm.ERR_REFUSED
                elif target == rm.TARGET_MICROCODE:
                    self.microcode[plane][self.ldaddr] = self.ldd[1] << 16 | self.ldd[0]
                else:
                    self.trim[plane][self.ldaddr] = self.ldd[0]
        self.ldaddr = (self.ldaddr + 1) & 0xFF

    def window_read(self):
        target = self.ldctl & 3
        if target == rm.TARGET_PROFILE:
            demand, resources, ramp, fixed = self.profile.get(self.ldaddr, (0, 0, 0, 0))
            word = fixed << 40 | ramp << 24 | resources << 16 | demand
        else:
            planes = self.targets()
            if not planes:
                return 0
            if self.busy(planes[0]):
                self.err |= rm.ERR_REFUSED
                word = 0
            elif target == rm.TARGET_MICROCODE:
                word = self.microcode[planes[0]].get(self.ldaddr, 0)
            else:
                word = self.trim[planes[0]].get(self.ldaddr, 0)
        self.ldd = [word & 0xFFFF, word >> 16 & 0xFFFF, word >> 32 & 0xFFFF]
        return self.ldd[0]

    # -------------------------------------------------------------------------
    # Rings, dispatch and completion
    # -------------------------------------------------------------------------

    def push(self, op):
        ring = op >> 30 & 3
        if len(self.rings[ring]) == rm.RING_DEPTH:
            self.drops[ring] = min(self.drops[ring] + 1, 0xFFFF)
            self.err |= rm.ERR_DROPPED
            return False
        self.rings[ring].append(op)
        return True

    def busy(self, plane):
        return bool(self.slots[plane]) or self.waiting[plane] is not None

    def dispatch(self):
        """Sends ring heads while credits last, round-robin over the rings."""
        sent = True
        while sent:
            sent = False
            for offset in range(4):
                ring = (self.next_ring + offset) % 4
                if self.rings[ring] and self.credits[ring] > 0:
                    self.slots[ring].append(self.rings[ring].popleft())
                    self.credits[ring] -= 1
                    self.next_ring = (ring + 1) % 4
                    sent = True
                    break

    def run_plane(self, plane):
        """Completes the executing operation of a plane, if it can."""
        if not self.slots[plane] or self.waiting[plane] is not None:
            return False
        op = self.slots[plane][0]
        words = self.planes[plane].run(op >> 28 & 3, op >> 20 & 0xFF, op & 0xFFFFF,
                                       self.arbiter.budget)
        if words[0] & 0xF == 2:
            self.err |= rm.ERR_DENIED
        self.waiting[plane] = words
        self.retire(plane)
        return True

    def retire(self, plane):
        if self.waiting[plane] is None or self.full[plane]:
            return
        self.results[plane] = self.waiting[plane]
        self.full[plane] = True
        self.waiting[plane] = None
        self.slots[plane].popleft()
        self.credits[plane] += 1
