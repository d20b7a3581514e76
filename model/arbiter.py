# =============================================================================
# arbiter.py : pump grant rules, stepped one decision per cycle
# =============================================================================

STARVE_LIMIT = 2
RESOURCES = 8
# Time base in eighths of a tick of 1/700 us, a cycle at 6.25 ns and at 40 ns
EIGHTHS_FAST = 35
EIGHTHS_LP = 224


class Request:
    def __init__(self, plane, demand, resources, trim, ramp, fixed=0):
        self.plane = plane
        self.demand = demand
        self.resources = resources
        self.trim = trim
        self.ramp = ramp
        self.fixed = fixed
        self.others_granted = 0

    def trim_for(self, resource):
        """Effective trim: 0 for a resource that the phase runs at its fixed level."""
        return 0 if self.fixed >> resource & 1 else self.trim


class Arbiter:
    def __init__(self, budget, urgency=True):
        self.budget = budget
        self.total = 0
        self.urgency = urgency
        self.last = 3
        self.ramp_timer = 0
        self.pin_ramp = 0
        self.holders = {}               # plane -> granted request
        self.pending = {}               # plane -> waiting request

    def headroom(self):
        return self.budget - self.total

    def denied(self, request):
        return request.demand > self.budget

    def resources_on(self):
        on = 0
        for held in self.holders.values():
            on |= held.resources
        return on

    def trim_of(self, resource):
        for held in self.holders.values():
            if held.resources >> resource & 1:
                return held.trim_for(resource)
        return None

    def pump_trim(self):
        """pump_trim per resource, 0 for a resource that is off."""
        return [self.trim_of(r) or 0 for r in range(RESOURCES)]

    def pump_route(self):
        """Mask of the holding planes per resource."""
        return [sum(1 << plane for plane, held in self.holders.items() if held.resources >> r & 1)
                for r in range(RESOURCES)]

    def fits(self, request):
        if request.demand > self.headroom():
            return False
        turns_on = request.resources & ~self.resources_on()
        if turns_on and (self.ramp_timer > 0 or self.pin_ramp):
            return False
        for resource in range(RESOURCES):
            if request.resources >> resource & 1:
                trim = self.trim_of(resource)
                if trim is not None and trim != request.trim_for(resource):
                    return False
        return True

    def request(self, request):
        if self.denied(request):
            return False
        self.pending[request.plane] = request
        return True

    def release(self, plane):
        held = self.holders.pop(plane)
        self.total -= held.demand

    def step(self, rate_lp=False):
        """One decision: returns the granted plane or None."""
        self.ramp_timer = max(0, self.ramp_timer - (EIGHTHS_LP if rate_lp else EIGHTHS_FAST))
        order = [(self.last + 1 + i) % 4 for i in range(4)]
        waiting = [p for p in order if p in self.pending]
        urgent = [p for p in waiting
                  if self.urgency and self.pending[p].others_granted >= STARVE_LIMIT]
        candidates = urgent[:1] if urgent else waiting
        for plane in candidates:
            request = self.pending[plane]
            if self.fits(request):
                if request.resources & ~self.resources_on():
                    self.ramp_timer = 8 * request.ramp
                del self.pending[plane]
                self.holders[plane] = request
                self.total += request.demand
                self.last = plane
                for other in self.pending.values():
                    other.others_granted += 1
                return plane
        return None


def starvation_wait(urgency, hold=600, idle=300, cycles=20000):
    """Wait of the erase request in the budget-100 contention pattern.

    Planes 0 to 2 loop on a 40-unit program phase (hold cycles granted,
    idle cycles released) and plane 3 asks for 75 units at cycle 1000.
    Returns the cycles that plane 3 waited, or None if it never got a grant.
    """
    arbiter = Arbiter(100, urgency)
    phase_start = {0: 0, 1: 90, 2: 180}
    busy_until = {}
    asked = None
    for cycle in range(cycles):
        for plane in (0, 1, 2):
            if plane in arbiter.holders and busy_until[plane] <= cycle:
                arbiter.release(plane)
                busy_until[plane] = cycle + idle
            elif (plane not in arbiter.holders and plane not in arbiter.pending
                  and busy_until.get(plane, phase_start[plane]) <= cycle):
                arbiter.request(Request(plane, 40, 0x03, 0x40, 0))
        if cycle == 1000:
            arbiter.request(Request(3, 75, 0x0C, 0x80, 0))
            asked = cycle
        granted = arbiter.step()
        if granted == 3:
            return cycle - asked
        if granted is not None:
            busy_until[granted] = cycle + hold
    return None
