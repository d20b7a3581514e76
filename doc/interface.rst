.. ==========================================================================
.. interface.rst : ports, registers and link protocols
.. ==========================================================================

=====================================
Array Operation Sequencer: Interfaces
=====================================

1. Overview
===========

The sequencer has two levels. ``seq_top`` is the block that chip integration
places, and ``seq_plane`` is the hardened partition that it holds four times
(``u_plane0`` to ``u_plane3``). This document gives every port of both levels,
the register map of the register port, the formats of operations, microcode,
trim and profile words, and the outcome wherever two requests meet on one
address or resource. Timing budgets and the floorplan are in the
specification.

All values are active high unless the name ends in ``_n``. Widths are in bits.
The core clock is osc_fast (6.25 ns) or osc_lp (40 ns) through the clock mux.
A *core cycle* is one period of whichever runs. Time in the engine and the
arbiter is programmed in *ticks* of 1/700 us and counted in eighths of a
tick: a core cycle is 4.375 ticks (35 eighths) at osc_fast and 28 ticks (224
eighths) at osc_lp.

2. Top-level ports (``seq_top``)
================================

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
osc_fast       in    1     Fast oscillator, 160 MHz
osc_lp         in    1     Low-current oscillator, 25 MHz, asynchronous to osc_fast
osc_sel_lp     in    1     Asynchronous select: 1 runs the core on osc_lp
rst_n          in    1     Core reset, asserted asynchronously (Section 6)
dclk           in    1     I/O block clock, 100 MHz, asynchronous to both oscillators
dclk_rst_n     in    1     dclk-domain reset, asserted asynchronously (Section 6)
scan_clk       in    1     Scan shift clock, 25 MHz
test_mode      in    1     1 selects scan_clk on both trees and holds outputs safe
scan_en        in    1     Scan shift enable
scan_in        in    8     Scan chain inputs
scan_out       out   8     Scan chain outputs (0 before scan insertion)
============== ===== ===== ==============================================================

2.2 Register port (west edge, dclk)
-----------------------------------

The register port uses a four-phase level handshake. The I/O block raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, the block
raises ``reg_ack`` when the access is done (with ``reg_rdata`` valid for a
read), the I/O block drops ``reg_req``, and the block drops ``reg_ack``. The
request inputs must stay stable while ``reg_req`` is high, and ``reg_rdata``
stays stable while ``reg_ack`` is high. A new request may be raised in the
cycle after ``reg_ack`` is seen low.

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
reg_req        in    1     Request level
reg_we         in    1     1 for a write
reg_addr       in    8     Register address (Section 4)
reg_wdata      in    16    Write data
reg_ack        out   1     Acknowledge level
reg_rdata      out   16    Read data, valid while reg_ack is high after a read
============== ===== ===== ==============================================================

2.3 Pass-through bus (west in, east out, dclk)
----------------------------------------------

The bus passes through exactly two dclk register stages. A word presented on
``bus_in_*`` at dclk edge k appears on ``bus_out_*`` after dclk edge k+2 and
stays until edge k+3. The data bits have no reset. The control bits are
cleared by the synchronized dclk reset in both stages, so ``bus_out_ctl`` is
0 from the assertion of ``dclk_rst_n`` until four dclk edges after its
release (two in the reset synchronizer and two in the stages).

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
bus_in_data    in    64    Data from the I/O block
bus_in_ctl     in    8     Strobe and control bits from the I/O block
bus_out_data   out   64    Data toward the column data path
bus_out_ctl    out   8     Strobe and control bits toward the column data path
============== ===== ===== ==============================================================

2.4 Array ports (north edge, one group per plane)
-------------------------------------------------

Each plane p (0 to 3) has its own group, which connects straight to the
partition's ``sense`` and ``drive`` ports.

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
pl<p>_sense    in    512   Sense slice from plane p (Section 8.3)
pl<p>_drive    out   96    Word-line and bit-line timing and bias outputs (Section 8.1)
============== ===== ===== ==============================================================

2.5 Pump and regulator ports (south edge)
-----------------------------------------

There are eight shared resources (charge pumps and regulators), numbered r = 0
to 7. Every output is registered in the core domain and is 0 while
``test_mode`` is 1 and from the assertion of ``rst_n`` (Section 6).

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
pump_en        out   8     Bit r: resource r is on
pump_route     out   32    Bits 4r+3..4r: mask of the planes that resource r serves
pump_trim      out   64    Bits 8r+7..8r: effective trim of resource r (Section 7.1)
pump_ramp      in    8     Bit r: resource r is still ramping
pump_ok        in    8     Bit r: resource r is in regulation (status only)
============== ===== ===== ==============================================================

3. Partition ports (``seq_plane``)
==================================

Every partition input is captured by a flip-flop at the pin, and every output
comes straight from a flip-flop, with two exceptions: ``drive`` passes one AND
gate that forces it to 0 while ``test_mode`` is 1, and the clock, reset and
scan ports. All links run on the core clock, which the partition calls ``clk``.

3.1 Clock, reset, rate and test
-------------------------------

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
clk            in    1     Core clock (SDC clock ``core_clk``)
rst_n          in    1     Core reset from the top; resynchronized at the pin
rate_lp        in    1     1 while the core runs on osc_lp: 28 ticks a cycle, else 4.375
test_mode      in    1     Holds ``drive`` at 0
scan_en        in    1     Scan shift enable
scan_in        in    4     Scan chain inputs
scan_out       out   4     Scan chain outputs (0 before scan insertion)
============== ===== ===== ==============================================================

3.2 Array
---------

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
sense          in    512   Sense slice
drive          out   96    Timing and bias outputs
============== ===== ===== ==============================================================

3.3 Operation link
------------------

The dispatcher sends an operation as a one-cycle ``op_valid`` with
``op_data``. The partition holds two slots, one executing and one buffered,
and returns a one-cycle ``op_credit`` pulse for each operation that it
completes, in the cycle in which ``st_full`` rises, when its result has been
written into the result buffer.
The dispatcher starts with two credits per plane after a core reset and never
sends without a credit. ``op_ready`` is a level that is 1 once the partition's
own reset has been released. An ``op_valid`` with no free slot is a protocol
error of the sender and is ignored.

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
op_valid       in    1     One-cycle push of an operation
op_data        in    32    Operation word (Section 5.1)
op_credit      out   1     One-cycle pulse: one slot has been freed
op_ready       out   1     Level: the partition is out of reset
============== ===== ===== ==============================================================

3.4 Status link
---------------

The status levels are listed below. ``st_busy`` stays 1 until the result of
the operation that ended has been written.

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
st_busy        out   1     An operation is executing or buffered
st_full        out   1     The result buffer holds an unread result
============== ===== ===== ==============================================================

3.5 Pump link
-------------

The engine raises ``pump_req`` with ``pump_phase`` and ``pump_trim`` and holds
all three stable until it releases. The top answers with ``pump_grant`` or
``pump_deny``, each a level that stays high until ``pump_req`` falls. The
release is the fall of ``pump_req``. A new request is raised only after both
answers have been seen low.

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
pump_req       out   1     Request level
pump_phase     out   8     Operation phase: the profile SRAM address
pump_trim      out   8     Trim level of the phase's resources that are not fixed
pump_grant     in    1     Granted level
pump_deny      in    1     Denied level: the demand exceeds the whole budget
============== ===== ===== ==============================================================

3.6 Configuration link
----------------------

The top sends one configuration request at a time as a one-cycle
``cfg_valid`` and waits for the one-cycle ``cfg_done`` that answers it. A
broadcast sends the same request to several partitions at once and waits for
every answer.

============== ===== ===== ==============================================================
Port           Dir   Width Description
============== ===== ===== ==============================================================
cfg_valid      in    1     One-cycle request
cfg_we         in    1     1 for a write
cfg_sel        in    2     0 microcode SRAM, 1 trim SRAM, 2 result buffer
cfg_addr       in    8     SRAM address, or result word 0 to 17
cfg_wdata      in    32    Write data (trim uses bits 15..0)
cfg_done       out   1     One-cycle answer
cfg_refused    out   1     With cfg_done: an SRAM access refused because the plane is busy
cfg_rdata      out   32    With cfg_done: read data (result words use bits 15..0)
============== ===== ===== ==============================================================

The outcomes are as follows.

* A microcode or trim access, read or write, is refused (``cfg_refused`` 1, no
  change, read data 0) while ``st_busy`` is 1 in the cycle in which the request
  is captured at the pins. An operation that arrives in that same cycle starts
  after the write, and its first fetch sees the new word.
* A result read returns the buffer word whether or not the buffer is full.
  Reading word 17 while ``st_full`` is 1 clears ``st_full``. A write to the
  result buffer is ignored and answered.
* ``cfg_rdata`` bits above the width of the word read are 0: bits 31..16 of
  a trim or result read.

4. Register map
===============

4.1 Access rules
----------------

Registers are 16 bits wide. An address not listed reads 0 and ignores writes,
and is acknowledged. Fields not listed read 0. RO registers ignore writes.
While the core is in reset, only DSTAT (0x01) is acknowledged. Every other
access waits, with ``reg_ack`` low, until the core reset has been released.

4.2 Registers
-------------

The registers are listed below.

======= ========= ====== ===========================================================
Address Name      Access Description
======= ========= ====== ===========================================================
0x00    ID        RO     0x5EC4
0x01    DSTAT     RO     dclk side: bit 0 core in reset, bit 1 flush in progress
0x02    CLKSTAT   RO     Bit 0 rate_lp, bit 1 osc_sel_lp as synchronized, bit 2 switch in progress
0x03    ERR       RW1C   Sticky errors, a 1 written clears the bit (Section 4.3)
0x04    OPLO      WO     Operation bits 15..0; sets the first-half flag
0x05    OPHI      WO     Operation bits 31..16; pushes the operation (Section 5.2)
0x06    PLSTAT    RO     Bits 3..0 st_busy, 7..4 st_full, 11..8 op_ready of planes 0 to 3
0x08+p  RFREE<p>  RO     Free entries of ring p, 0 to 64
0x0C+p  RDROP<p>  RW     Pushes dropped at ring p, saturating at 0xFFFF; any write clears
0x10    BUDGET    RW     Current budget, reset value 0
0x11    TOTAL     RO     Running current total of the granted phases
0x12    PUMPSTAT  RO     Bits 7..0 pump_en, 15..8 pump_ok as registered
0x13    RAMPSTAT  RO     Bits 7..0 pump_ramp as registered, bit 8 ramp timer running
0x14    LDCTL     RW     Bits 1..0 target (0 microcode, 1 trim, 2 profile), bits 7..4 plane mask
0x15    LDADDR    RW     Bits 7..0 window address
0x16    LDD0      RW     Window data bits 15..0
0x17    LDD1      RW     Window data bits 31..16
0x18    LDD2      RW     Window data bits 47..32
0x40+   RES0      RO     Plane 0 result words 0 to 17 at 0x40 to 0x51
0x60+   RES1      RO     Plane 1 result words at 0x60 to 0x71
0x80+   RES2      RO     Plane 2 result words at 0x80 to 0x91
0xA0+   RES3      RO     Plane 3 result words at 0xA0 to 0xB1
======= ========= ====== ===========================================================

4.3 Error register
------------------

The ERR bits are set by the events below and cleared only by writing 1 or by a
core reset.

=== ============ ======================================================================
Bit Name         Set when
=== ============ ======================================================================
0   HALF         OPHI is written while the first-half flag is 0; nothing is pushed
1   REFUSED      A microcode or trim window access is refused by a busy plane
2   DENIED       A pump request is denied because its demand exceeds BUDGET
3   DROPPED      A push is dropped at a full ring
=== ============ ======================================================================

4.4 Load window
---------------

LDCTL selects the target SRAM and, for microcode and trim, the planes. Data
words are written to LDD0 to LDD2 and the write of the target's highest word
commits it to the SRAM at LDADDR, after which LDADDR increments by 1 (255 wraps
to 0). Trim commits on LDD0 (16 bits), microcode on LDD1 (32 bits) and profile
on LDD2 (48 bits). The lower data registers keep their values, so a repeated
word needs only its highest half written again.

A microcode or trim commit goes to every plane whose mask bit is 1 (broadcast).
If any of them refuses, ERR bit 1 is set, and planes that accepted keep the
word. The register access is acknowledged once every plane has answered, and
LDADDR increments in either case.

A read of LDD0 reads the target SRAM at LDADDR (for microcode and trim, from
the lowest plane whose mask bit is 1) and returns bits 15..0. The same read
loads bits 31..16 and 47..32 into LDD1 and LDD2, which later reads return.
Bits above the target's width load as 0, so LDD1 and LDD2 read 0 after a
read of trim and LDD2 reads 0 after a read of microcode. The read leaves the
LDD0 register as written and does not change LDADDR. A refused read returns
0 and sets ERR bit 1. With an empty plane mask, a read of microcode or trim
returns 0 and sets no ERR bit.

A profile commit takes the profile SRAM in the first cycle in which the
arbiter does not read it. The access is acknowledged after the write. A lookup
started before that cycle uses the old word.

4.5 Result buffer
-----------------

Each plane has an 18-word result buffer that it fills when an operation
completes (Section 7.4). Word 17 is the last word. Reading it while the plane's
result flag (PLSTAT bit 4+p) is 1 clears the flag.

==== ==========================================================================
Word Content
==== ==========================================================================
0    Bits 3..0 status code, bits 5..4 operation kind, bits 15..8 loop count
1    Bits 7..0 operation tag, bits 9..8 plane number
2-17 Sector totals 0 to 15, 14 bits each, zero-extended
==== ==========================================================================

The status codes are listed below.

==== ==================================================================
Code Meaning
==== ==================================================================
0    Pass: the last verify passed, or the operation ended with END 0
1    Fail: the microcode ended with END 1 (loop limit reached)
2    Denied: a pump request was denied
3    Bad microcode: an undefined opcode was fetched
4-15 The value given by END
==== ==================================================================

5. Operations and the queue
===========================

5.1 Operation word
------------------

An operation is 32 bits, written as OPLO and then OPHI.

======= ======= ==================================================================
Bits    Field   Meaning
======= ======= ==================================================================
31..30  plane   Target plane and ring
29..28  kind    0 read, 1 program, 2 erase, 3 reserved (runs from microcode vector 3)
27..20  tag     Returned in result word 1
19..0   row     Block and page address, given to the microcode (ADDR instruction)
======= ======= ==================================================================

5.2 Push
--------

A write to OPLO stores bits 15..0 and sets the first-half flag. A write to
OPHI with the flag set pushes ``{wdata, OPLO}`` into ring ``wdata[15:14]`` and
clears the flag. A write to OPHI with the flag clear is acknowledged, pushes
nothing and sets ERR bit 0. A core reset clears the flag. A second OPLO write
replaces the first half.

A push to a ring with 64 entries is dropped, increments RDROP<p> and sets ERR
bit 3. The register port never stalls on the queue.

5.3 Rings and dispatch
----------------------

The queue SRAM holds four rings of 64 entries, ring p at addresses 64p to
64p+63. Order is kept within a ring and is free between rings. The dispatcher
sends a ring's head to its plane when the ring is not empty and the plane has
a credit, choosing round-robin among the rings that qualify. A push and a
dispatch of the same ring may meet in any order: a push always lands in the
ring, and the pushed operation can be sent at the earliest two cycles after
its push. RFREE<p> counts an operation as gone from the ring once it has been
read for dispatch.

6. Resets
=========

6.1 Core reset (``rst_n``)
--------------------------

``rst_n`` low drives the pump outputs to 0 at once, asynchronously. The clock
mux sees the reset through its own two-flop synchronizer in each oscillator
domain (falling edges) and stops its output. One full oscillator cycle after
the output has stopped, the core and partition registers are reset
asynchronously, so that no register that feeds an SRAM changes near a clock
edge. The delay from the fall of ``rst_n`` to the core reset is four cycles of
osc_fast plus gate delays when it runs (at most 27 ns at 6.25 ns). At osc_lp the
osc_fast side withdraws the clock from osc_lp within three osc_fast cycles,
and the delay is at most two and a half osc_lp cycles plus gate delays
while osc_fast runs, and four with osc_fast stopped (at most 162 ns). ``drive`` reaches 0 up to 7.1 ns after the core reset, because
the reset still passes the partition's reset synchronizer and reset network,
which assert asynchronously (at most 34 ns at osc_fast and 169 ns at osc_lp
after the fall). While a switch is in progress (CLKSTAT bit 2), the bounds at
osc_lp apply.
The oscillator that runs must keep running until then. ``rst_n`` must stay
low for at least the longest of 240 ns, six osc_lp periods and three
osc_fast periods, which is 240 ns at the specified periods. A shorter pulse
can also leave the osc_lp side unaware of the reset while the osc_fast
side has withdrawn the clock from it. A shorter pulse can end before
the core reset has asserted and then leaves the core state unchanged while
the pump outputs have dropped, so it is outside this specification. At power-up, while
both sides of the mux first settle, the core reset can take up to 160 ns
even at osc_fast. At power-up both
oscillators must run for at least four of their cycles with ``rst_n`` low,
because the mux flip-flops have no reset of their own. Until that first core
reset has acted, the core and partition registers hold their power-up state
and the mux may pass a few core clock edges to them, so ``drive`` is
undefined in that window. The pump outputs are 0 from the fall of ``rst_n``,
so nothing in that window reaches a pump.

A core reset empties the queue, sets every plane idle, withdraws every pump
grant, clears the running total, BUDGET, the ramp timer, ERR, the drop
counts, the first-half flag, LDCTL, LDADDR, LDD0 to LDD2 and the result
buffers, and restores two credits per plane. SRAM contents survive it.

After ``rst_n`` rises, the mux starts the oscillator that ``osc_sel_lp``
selects. osc_fast starts at its third falling edge (two in the reset
synchronizer and one for the enable), so its first rising edge comes at
most three and a half periods after ``rst_n`` rises. osc_lp starts once the
osc_fast side has seen it out of reset, at most three and a half osc_lp
periods after the rise at the specified periods. After a core reset in
func_lp with osc_fast stopped, the osc_fast side keeps its hand-over to
osc_lp through the reset, and the core restarts on osc_lp alone once the
osc_lp side has left reset. The bound at osc_fast is
three and a half periods and 1 ns for the gates, 23 ns at 6.25 ns. The bound
at osc_lp stays at 181 ns (four and a half periods and 1 ns), one osc_lp
period more than the restart needs. The core reset is released three core cycles after the clock
restarts. Each partition releases its
own registers two cycles after that, and raises ``op_ready``.

While the core is in reset, the register port acknowledges only DSTAT. Every
other access waits until the core reset has been released and then completes
once. A dclk access in progress when ``rst_n`` falls either completes before
the core reset or waits and is performed after it, on the cleared registers.
It completes before the reset if it has taken effect by the last core edge
before the clock stops. A register access takes effect at its first core
edge, a read of the load window or of a result when its data are loaded, and
a commit when the SRAM takes the word. Such an access is acknowledged after
the reset, with its read data, and is not performed again. Any other access
is performed after the reset. A window commit performed after the reset
therefore finds an empty plane mask and writes nothing, and an OPHI finds the
first-half flag clear and sets ERR bit 0.

6.2 dclk reset (``dclk_rst_n``)
-------------------------------

A dclk reset alone drops the register port to idle with ``reg_ack`` low,
clears the bus control bits in both stages and starts a *flush*. The core
keeps running. An access whose request the core has already seen completes
once, with the address and data held at the time (the held request registers
have no reset), and its result is discarded. The flush is a level sent through
the same synchronizer depth as the request and echoed back once the core has
no access in progress. The register port accepts a new request only once the
echo of the flush has returned, the flush has been withdrawn and its echo has
fallen, and the core's busy level reads 0.
DSTAT bit 1 is 1 until then, and a request for any other register raised
earlier waits. DSTAT itself is answered at once, during the flush and
during a core reset as well, with both bits as they stand.

The I/O block may therefore raise ``reg_req`` in the first cycle after the
dclk reset ends. The access is acknowledged once the flush is complete and is
performed exactly once.

7. Pump arbitration
===================

7.1 Profile word
----------------

The profile SRAM holds one 48-bit word per phase, at the phase number.

======= ========= =================================================================
Bits    Field     Meaning
======= ========= =================================================================
15..0   demand    Current that the phase draws, in budget units
23..16  resources Mask of the resources that the phase needs
39..24  ramp      Ramp time in ticks for a resource that this grant turns on
47..40  fixed     Mask of the resources that the phase runs at their fixed level
======= ========= =================================================================

A phase can need a resource whose level steps with the operation (a program
pump) together with one whose level does not (a pass-voltage regulator). The
request's trim level applies only to the resources in ``resources`` that are
not in ``fixed``. For a resource in ``fixed`` the request's effective trim is
0, which stands for the level that the resource takes from its own setting,
so a request at trim level 0 asks for that same level. A ``fixed`` bit of a
resource outside ``resources`` has no effect. The arbiter keeps the mask and
the trim level of each grant until its release, so a profile write reaches a
plane's next request. A resource that is off shows trim 0.

7.2 Grant rules
---------------

The arbiter keeps a signed headroom, BUDGET minus TOTAL, one bit wider than
both. A pending request of plane p may be granted in a cycle when all of the
following hold:

* its demand is at most the headroom;
* it turns on no resource, or no ramp is running (the ramp timer is 0 and
  ``pump_ramp`` reads 0);
* every resource that it needs and that is already on runs at the request's
  effective trim for that resource (its trim level, or 0 for a resource in
  ``fixed``).

At most one request is granted per cycle. The order starts after the last
granted plane and rotates. A pending request that has seen two other requests
granted since it became pending is *urgent*. While any request is urgent, only
the first urgent request in rotating order may be granted. An urgent request
that waits for a resource held at another trim level therefore holds back
every other request until that resource is released, for as long as the
holder's pulse lasts. A request whose
demand exceeds BUDGET is denied at once and its operation ends with status 2.

A grant subtracts the demand from the headroom in the same update. A release
returns the demand and a BUDGET write applies the change of budget, both as
deltas one cycle later. TOTAL is the sum of the granted demands. Lowering
BUDGET below TOTAL makes the headroom negative, and no request is granted
until releases bring it back above the demand.

A grant that turns on a resource loads the ramp timer with the profile's ramp
time at the edge at which the top's grant register rises, and the timer
counts down by 4.375 or 28 ticks per core cycle, in eighths of a tick.
``pump_en`` rises one cycle after the grant register, so at the pins a ramp
runs from one ``pump_en`` rise to the next. The next turn-on's grant
register rises in the cycle after the timer reads 0, so without a switch two
turn-ons are the ramp time in whole core cycles, rounded up, and one more
cycle apart (2006.25 ns at osc_fast and 2040 ns at osc_lp for a ramp of
2000 ns).
``pump_trim`` of a resource is the effective trim of the requests that hold it,
``pump_route`` the mask of those planes, and ``pump_en`` is 1 while any plane
holds it.

7.3 Grant latency
-----------------

Edge 0 is the core clock edge at which the partition's ``pump_req`` flip-flop
rises. Without contention (no other request being looked up, the request
fits, and no ramp blocks it), the top's grant register rises at edge 3 and
the partition's ``pump_grant`` flip-flop captures 1 at edge 4. A request
therefore reaches its grant in at most 4 core cycles. The top writes one
profile lookup per cycle, so requests that rise together are looked up in
rotating order, one cycle apart.

7.4 Completion
--------------

When an operation ends, the partition writes status, tag and the 16 sector
totals into its result buffer, sets ``st_full`` and pulses ``op_credit``.
While ``st_full`` is 1, an operation that has ended waits, with its result
held, until the buffer is read out. A pump grant is released before the
operation ends.

8. Partition behaviour
======================

8.1 Drive outputs
-----------------

The 96 drive outputs form six groups of 16 bits, group g at bits 16g+15..16g.
Microcode writes whole groups. Bit 95 is the slice strobe, which the sense
sequencer drives during a SENSE instruction in place of group 5 bit 15. At
other times bit 95 shows group 5 bit 15. Every
drive output is 0 after reset, at the end of an operation, and while
``test_mode`` is 1. The meaning of groups 0 to 4 and of bits 94..80 belongs to
the microcode.

8.2 Microcode
-------------

Microcode words are 32 bits. Bits 31..28 hold the opcode. An operation of kind
k starts at microcode address k, which normally holds a JMP.

====== ===== ==============================================================================
Opcode Name  Action
====== ===== ==============================================================================
0      NOP   None
1      DRV   Group bits 26..24 takes bits 15..0
2      DRVT  Group bits 26..24 takes trim[bits 7..0]; with bit 8, plus loop x trim[bits 7..0 + 1]
3      WAIT  Waits n << s ticks, n = bits 15..0 (or trim[bits 7..0] with bit 27), s = bits 23..20
4      PUMP  Requests phase bits 23..16 at the trim level of trim[bits 7..0] bits 7..0 (with bit 8, plus loop x trim[+1] bits 7..0); waits for the answer
5      PREL  Releases the pump and waits until the grant has fallen
6      SENSE Counts one page with pass limit trim[bits 7..0]; sets the pass flag
7      LOOP  Bit 8: clears the loop count, else increments it (saturating at 255)
8      JMP   Jumps to bits 7..0 if the condition in bits 27..24 holds
9      END   Ends the operation with status bits 3..0 (0 is replaced by the pass flag's code)
10     ADDR  Group bits 26..24 takes row bits 15..0, or with bit 0 of bits 11..8 set, row bits 19..16
====== ===== ==============================================================================

The JMP conditions are 0 always, 1 pass flag set, 2 pass flag clear, 3 loop
count below trim[bits 15..8] bits 7..0, 4 loop count at or above that value.
A sum of DRVT or PUMP saturates at all ones. END with status 0 reports 0 if
the pass flag is set or no SENSE ran in the operation, and 1 otherwise. Any
other opcode ends the operation with status 3. A DRV, DRVT or ADDR to group 6
or 7 does nothing, and JMP conditions 5 to 15 are never taken. A PUMP while a
grant is held first releases it. At the end of every operation, also on a
denial or an undefined opcode, all drive groups return to 0 and then the pump
is released. The sector totals, the pass flag and the loop count are cleared
at the start of every operation, so an operation without SENSE reports zero
totals. Bits that an opcode does not name are ignored. An instruction
without a trim read takes 3 cycles, one with a trim read 7 and one with two
trim reads 8. PUMP, PREL and SENSE act one cycle after that time, when
``pump_req`` rises or falls or the first slice strobe comes. The
instruction after a granted PUMP is fetched in the cycle after the
partition's ``pump_grant`` flip-flop captures 1 and then takes its
instruction time, so one without a trim read takes effect 4 cycles after
that edge, and a PREL with no grant held takes 4 cycles.

WAIT counts ticks of the time base from the end of the previous instruction,
so its own fetch counts, and the next instruction is fetched during the wait
and takes effect at the edge at which the count reaches n << s. A drive group
written before a WAIT and changed after it is therefore held for the waited
time, to within one core cycle, whatever the rate. The shortest hold is 6 cycles with an immediate count and 10 with a
count from trim, so shorter waits are rounded up to these.

8.3 Sense and fail-bit count
----------------------------

A SENSE instruction requests 256 slices. The slice strobe (drive bit 95) is 1
in each cycle in which a slice is requested. The array presents the slice on
``sense`` two cycles after the cycle in which the strobe was at the pin and
holds it until it presents the next one. With ``FBC_LANES`` = 8 the strobe is
1 for 256 consecutive cycles. With 4 lanes it is 1 every other cycle and a
page takes 512 cycles.

A bit of ``sense`` that is 1 is a failing bit. Slices 16s to 16s+15 belong
to sector s. The counter keeps 16 sector totals of 14 bits, cleared at the
start of each SENSE and of each operation. The pass flag is set when every total is at or below the
pass limit. The SENSE instruction ends once the last slice has been counted
and compared.

9. Clock mux status and switching
=================================

``osc_sel_lp`` may change at any time. The mux stops its output, while both
clocks are low, and restarts it on the selected oscillator. No high or low
pulse at the mux output is shorter than half the osc_fast period (3.125 ns),
and the output restarts within 4 osc_lp cycles (160 ns) of the change of
``osc_sel_lp``, also when the change reverses a switch still in progress.
That bound needs a low phase of osc_lp of at least 17 ns. After such a
reversal the core may run on the oscillator of the earlier change until it
stops and restarts on the selected one. The two enables
of the mux are never set together. Both oscillators must run until the switch completes, which
CLKSTAT bit 2 shows. ``rate_lp`` follows the new oscillator within two core
cycles of the restart, and the partition's input register adds one more.
The clock stops for the switch and the time base counts nothing while it
is stopped, and the cycles before ``rate_lp`` follows are counted at the
old rate. A hold or a ramp that spans a switch therefore ends within the
bounds below, worked edge by edge from the mux sequence at 6.25 ns and
40 ns and duty cycles of 45 to 55%. The end then falls on the next edge of
the new clock, up to one of its cycles later. Without a switch a hold of W
ticks is never shorter than W ticks.

============================== ================== ==================
Switch                         Engine hold        Arbiter ramp
============================== ================== ==================
To osc_fast                    up to 80.4 ns      up to 46.7 ns
                               early              early
To osc_lp                      up to 144.7 ns     up to 110.9 ns
                               late               late
============================== ================== ==================
