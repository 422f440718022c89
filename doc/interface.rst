Presteigne-FRX interface
========================

Presteigne-FRX (module ``frx``) receives one switch port's cells over ten fabric-plane links, aligns the
stripes of each cell by sequence number and rebuilds the six data stripes from any six good planes. Each cell
leaves on a 192-bit valid/ready stream as eight beats. An AXI4-Lite slave holds the plane enables, the
timeout, the lock status and the counters. This document gives everything that can be seen at the ports and
registers. The parameter ``FORNEY_UNITS`` (2 to 4, default 3) sets the number of erased data stripes that a
cell may have and still be rebuilt.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz (889 ps)
   * - ``axi_clk``
     - in
     - 1
     -
     - register clock, 562.5 MHz, rising with every second rising edge of ``clk``
   * - ``rst_n``
     - in
     - 1
     - none
     - core domain reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - none
     - register domain reset, active low
   * - ``plP_data`` (P = 0 to 9)
     - in
     - 32
     - ``clk``
     - beat of plane link P
   * - ``plP_valid``
     - in
     - 1
     - ``clk``
     - the beat is valid
   * - ``plP_sos``
     - in
     - 1
     - ``clk``
     - start of stripe, meaningful only with ``plP_valid``
   * - ``eg_data``
     - out
     - 192
     - ``clk``
     - six lanes of 32 bits, one for each data plane
   * - ``eg_seq``
     - out
     - 16
     - ``clk``
     - sequence number of the cell
   * - ``eg_lost``
     - out
     - 1
     - ``clk``
     - the cell could not be rebuilt
   * - ``eg_last``
     - out
     - 1
     - ``clk``
     - last beat of a cell
   * - ``eg_valid``
     - out
     - 1
     - ``clk``
     - a beat is offered
   * - ``eg_ready``
     - in
     - 1
     - ``clk``
     - the switch core takes the beat
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr``
     - in, out, in
     - 1, 1, 8
     - ``axi_clk``
     - write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata``, ``s_axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - ``axi_clk``
     - write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp``
     - out, in, out
     - 1, 1, 2
     - ``axi_clk``
     - write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr``
     - in, out, in
     - 1, 1, 8
     - ``axi_clk``
     - read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata``, ``s_axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - ``axi_clk``
     - read data channel
   * - ``scan_en``
     - in
     - 1
     - none
     - scan shift enable, also opens every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - shift clock
     - scan chains, one clock domain each

The AXI4-Lite slave has no protection signals. The scan chains are stitched after placement, so in the RTL
``scan_in`` is unread and ``scan_out`` is tied low. In functional operation ``scan_en`` must be low.

Clocks and resets
-----------------

Both clocks come from the same source with a fixed phase. ``axi_clk`` rises together with every second
rising edge of ``clk``, and the skew between the two pins must not exceed 10 ps. Paths between the two
domains are ordinary synchronous paths of one core period, so the core reads the enables and timeout
directly and the register domain reads the status and counters directly.

Each reset pin is asynchronous at the pin and passes through a two-flop synchroniser, and the logic behind
it resets synchronously. A pin must be held low for at least four cycles of its clock. The two resets are
independent. The core logic takes its reset two ``clk`` edges after the synchroniser's output, so that the
register domain, which samples that output at its own edges, has stopped the slave first. In the table the
edges of each pin's own clock are counted from the first edge that samples the pin at its new level (edge 0).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - event
     - ``rst_n`` (``clk`` edges)
     - ``axi_rst_n`` (``axi_clk`` edges)
   * - pin falls: the logic behind it is reset
     - from edge 4
     - from edge 2
   * - pin falls: last edge at which the slave can take a transfer
     - the first ``axi_clk`` edge at or after edge 2 (edge 2 or 3)
     - edge 1
   * - pin rises: the logic behind it runs
     - from edge 4
     - from edge 2
   * - pin rises: first edge at which the slave can take a transfer
     - the third ``axi_clk`` edge at or after edge 2 (edge 6 or 7)
     - edge 3

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - state
     - core reset alone (``rst_n``)
     - register reset alone (``axi_rst_n``)
   * - lock state, expected sequence and bad count of each plane
     - HUNT, cleared
     - kept
   * - flags, pointers, deadlines, resync flag
     - cleared, pointers invalid
     - kept
   * - rebuild pipeline, egress and skid registers
     - emptied, ``eg_valid`` low
     - kept
   * - counters
     - zero
     - kept
   * - ``CTRL``, ``TIMEOUT``
     - kept
     - reset values, which the core uses at once
   * - AXI4-Lite slave
     - takes no transfer, holds a pending response until it is taken
     - takes no transfer, drops any pending response
   * - plane link beats
     - ignored, a stripe in progress is lost
     - received as usual

The deskew memories are never reset and their contents are not defined after power-up. No stored word is
used unless its plane has filed the cell as valid. The AXI4-Lite slave takes no transfer while either domain
is in reset, because the counters and status lie in the core domain. A transfer taken before the core logic
is reset completes normally, and a counter clear in it is overridden by the reset. Once both domains run, the
slave takes transfers as usual, and it may accept a transfer offered then one ``axi_clk`` cycle later. After
a core reset a plane link is read from the next beat with ``sos`` high, and valid beats before it are ignored.

Plane links
-----------

Stripe format
~~~~~~~~~~~~~

Each link carries one stripe of each cell. A stripe is ten beats in cycles with ``plP_valid`` high, and
cycles with ``plP_valid`` low are gaps that the receiver skips. A valid beat with ``plP_sos`` high always
starts a new stripe. A stripe that a new ``sos`` cuts before its trailer is a cut stripe. Valid beats with
``sos`` low outside a stripe (after a trailer and before the next ``sos``) are ignored.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - beat
     - content
   * - 0
     - header, sent with ``sos`` high, with the cell sequence in bits 31 to 16, the plane number in bits 3 to 0,
       and bits 15 to 4 reserved (sent as zero, ignored, covered by the CRC)
   * - 1 to 8
     - payload bytes 0 to 31, byte 4(b-1)+j of beat b in bits 8j+7 to 8j
   * - 9
     - trailer, the CRC in bits 15 to 0, bits 31 to 16 ignored

The CRC is CRC-16 with the polynomial x^16+x^12+x^5+1 (0x1021), preset to 0xFFFF, not reflected and with no
final inversion. It covers beats 0 to 8, each taken from bit 31 to bit 0. A stripe of plane 3 for sequence
0x1234 whose payload bytes are 0x00 to 0x1F, that is beats 0x12340003, 0x03020100, 0x07060504, ... 0x1F1E1D1C,
has the CRC 0x8CD1. A complete stripe is intact when its CRC matches and its plane number equals the link's
number P.

Lock
~~~~

Each plane locks to the sequence with HUNT, PRESYNC and SYNC states, eight good stripes to lock and seven
bad stripes to lose lock, the hysteresis of ATM cell delineation (*A Forward Error Correcting System for
Wireless E1 ATM Links*, section III.B). The plane keeps an expected sequence E. Sequence arithmetic is
modulo 2^16, and "s lies k ahead of E" means (s - E) mod 2^16 = k. A plane whose enable bit in ``CTRL`` is
clear is held in HUNT and neither writes nor files. A stripe in progress when a plane is enabled may or may not
count toward lock.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - state
     - event
     - action
   * - HUNT
     - intact stripe with sequence s
     - E = s+1, good count 1, go to PRESYNC
   * - HUNT
     - anything else
     - stay
   * - PRESYNC
     - intact stripe with s = E
     - E = E+1, good count +1, at a count of 8 go to SYNC with the bad count at 0
   * - PRESYNC
     - any other complete stripe, or a cut stripe
     - go to HUNT

In SYNC the plane keeps a count of consecutive bad events. When it reaches 7 the plane returns to HUNT.

.. list-table::
   :header-rows: 1
   :widths: 6 40 32 22

   * - case
     - event in SYNC
     - filing
     - E and bad count
   * - 1
     - intact stripe, s = E
     - valid under s
     - E = s+1, bad = 0
   * - 2
     - intact stripe, s lies 1 to 31 ahead of E (a jump)
     - valid under s
     - E = s+1, bad +1
   * - 3
     - cut stripe
     - nothing
     - E kept, bad +1
   * - 4
     - any other complete stripe (CRC error, wrong plane number, s behind E or more than 31 ahead)
     - erased under E
     - E = E+1, bad +1
   * - 5
     - deadline miss (below)
     - nothing
     - E kept, bad +1

The cells that a jump passes over get no flag from the plane. They are settled for it because E has passed
them, and they count it as erased. One missing stripe therefore costs that plane one cell, and a spurious
``sos`` costs it the stripe that it cuts, without a loss of lock.

A trailer beat sampled at the pins at ``clk`` edge T takes its lock action at edge T+3, so a ``STATUS`` read
taken at edge T+4 or later shows it, and the filing sets its flag at edge T+4.

Filing and memory writes
~~~~~~~~~~~~~~~~~~~~~~~~

Each plane has a memory of 32 slots, slot s[4:0] holding the four 64-bit words of cell s. Word w
(w = 0 to 3) holds payload bytes 8w to 8w+7, beat 2w+1 in bits 31 to 0 and beat 2w+2 in bits 63 to 32, at
row {s[4:0], w}.

Whether a stripe may be written is decided at its header. Its write is granted only if, at the header,
the plane is enabled and in SYNC, the pointers are valid, no resync is pending, s lies in the write window,
s lies 0 to 31 ahead of E, and the plane holds neither flag for slot s. A plane therefore writes a slot at
most once for each cell. This keeps a header with a corrupted sequence from overwriting a stripe that the
plane has already filed, also after the plane has lost lock and locked again behind that cell. The grant is
withdrawn in any later cycle in which s leaves the write window, a resync is set, the pointers become
invalid, or the plane leaves SYNC or is disabled. A withdrawn grant writes no further word. Each word is
written when its second beat arrives.

Filing sets the plane's valid or erased flag of a slot at the trailer cycle, and only if the filed sequence
lies in the write window in that cycle. A stripe is filed as valid only if its words were written and the
grant was kept to the trailer. An intact stripe whose header was refused, or whose grant was withdrawn, files
nothing, while its lock action stands. A slot with both flags of a plane set counts as valid for it. Data left
in a slot by a stripe that was written and then found bad is never used, because the plane has no valid flag
there.

Deskew and release
------------------

Pointers and write window
~~~~~~~~~~~~~~~~~~~~~~~~~

The release pointer rp names the next cell to release (the head), and the oldest-slot pointer op names the
oldest cell whose slot is still being read. Both are 16-bit sequences with a common valid bit, which a core
reset clears. The write window holds the sequences s for which (s - rp) mod 2^16 is at most
(op + 31 - rp) mod 2^16. Since rp runs at most two cells ahead of op, the window holds at least the head
and the 29 cells after it. It holds 31 cells while one released cell is still being read and 32 when none is.
A stripe is therefore always written when it lies less than 30 cells ahead of the head. The head trails the
slowest plane's stripe by the release latency, so the supported skew between planes is 29 cells.

While the pointers are invalid and some enabled plane is in SYNC, the pointers are loaded (rp = op). A search
finds the slowest enabled plane in SYNC, the one whose E is not ahead of any other's as a signed 16-bit
difference, and rp takes its E. The search samples the lock states and E of the planes as they stand six
edges before the loading edge. When the first plane reaches SYNC at edge X (the edge at which its lock state
changes) the pointers are valid from edge X+11 (from X+6 when an earlier round has left the probe within 63
cells of the plane's E), and when a plane is already in SYNC as the pointers become
invalid at edge D they are valid from D+10, so loading follows within 16 cycles. The search runs again, five
cycles a round, if every plane found has left SYNC by the loading edge or the planes in SYNC lie more than 63
cells apart. A plane that reaches SYNC too late for the search is settled for each cell once its E has passed
it, like any active plane behind the head. A header that arrives before the pointers
are valid is not written. Nothing is released before the pointers are valid.

A plane is active when it is enabled, in SYNC and its offset (E - rp), taken as a signed 16-bit number, lies
from -32 to +32.

Resync
~~~~~~

When the pointers are valid and no plane is active, the resync flag is set and stays set. While it is set no
stripe is written or filed, every plane is settled, and the head is released as long as some slot not yet
released holds a flag. Once all flags are clear and no read is in flight, the pointers become invalid, the
resync flag clears and loading follows as above. The resync flag is set at most three edges after the last
active plane leaves SYNC, is disabled or falls out of reach of rp. The pointers become invalid at the edge
after the read that clears the last flag, and no sooner than eight edges after the resync flag was set. A reload after a resync counts one in ``RESYNC``, and when the new
rp lies 1 to 32767 ahead of the old one it adds the difference to ``SKIPPED``. A reload behind the old rp (a
sender restart) adds nothing to ``SKIPPED``. The first load after a core reset counts nothing. The same rule
covers the case in which no enabled plane is left in SYNC.

Settled planes and release
~~~~~~~~~~~~~~~~~~~~~~~~~~

Plane p is settled for the head h = rp when any of these holds:

* it is disabled, not in SYNC or not active,
* the resync flag is set,
* its valid or erased flag of slot h is set,
* its E has passed the head, that is (E - h) as a signed 16-bit number is at least 1.

The head is released when the pointers are valid, all planes are settled or the head's deadline has expired,
and the rebuild pipeline can take a new cell. A release sees the lock action of a trailer sampled at the pins
seven or more ``clk`` edges before the edge at which rp advances, and its filing six or more edges before, so a
plane whose trailer lands exactly six edges before a release by deadline is valid in the cell and takes no
miss. A later trailer is not seen. When the head's last flag is set at edge F and the pipeline can take the cell, rp advances at edge
F+3. On release rp advances by one, and the erasure mask of the cell is taken. Plane p is erased in the cell
when its valid flag of slot h is clear or it is disabled. Without backpressure the memories take the cell's
first read address at the fifth edge after the release. The slot's flags are cleared, and
op advances, with the last read of the cell. The block releases at most one cell every 8 cycles.

Deadlines
~~~~~~~~~

A cell starts when a plane files it, and in any cycle in which it lies in the write window and an active
plane's E has passed it. A plane that leaves SYNC or is disabled still counts as active in the cycle after
that edge, with the E that it has after the edge, so the cells in the window that its last lock action passed
start as well. The head also starts in any cycle in which some enabled plane in SYNC has passed it (at any
distance) or is not active, or in which it lies behind the furthest E with which some plane has left SYNC or
been disabled since the pointers loaded. Every cell that a plane's E passes while the plane is enabled and in
SYNC therefore starts by the time it is the head, and no head is left without a deadline while a plane that is
not settled for it keeps the block out of resync. A plane that files a cell and loses lock at the same trailer
still starts it. Its deadline expires ``TIMEOUT`` core cycles after the start. The block may act on a deadline
up to 48 cycles late and never early. A timeout of 0 makes a cell due as soon as it starts. Each slot keeps
its own deadline, so the timeouts of successive cells overlap and a dead link costs latency and not
throughput. A cell whose deadline expired before it became the head is released as soon as it is the head and
the pipeline can take it, rp advancing at the third edge after it became the head when the pipeline can take
the cell then. When a cell is released by its deadline, each plane still unsettled (in SYNC) takes a deadline
miss, which counts as one bad event. The miss reaches the plane one edge after the release, and a plane whose
E, as it stands after the release edge, has passed the released cell does not count it. The misses and the
counts of a release take effect at the edge after it, so a read taken at the second edge after the release
sees them. A silent link therefore leaves SYNC after seven cells. A change of ``TIMEOUT`` applies to cells
that start after it, and cells already started may use the old or the new value.

Rebuild arithmetic
------------------

Each payload byte column (byte n of the ten planes, n = 0 to 31) is one codeword of a Reed-Solomon code over
GF(2^8), the symbol arithmetic being that of *A Forward Error Correcting System for Wireless E1 ATM Links*,
section III.E, shortened to ten symbols.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - item
     - definition
   * - field
     - GF(2^8) with the polynomial x^8+x^4+x^3+x^2+1 (0x11D), alpha = 0x02
   * - positions
     - plane p is codeword position i = 9 - p, so data planes 0 to 5 hold positions 9 to 4 and parity planes 6
       to 9 hold positions 3 to 0
   * - encoding
     - m(x) = sum over p = 0 to 5 of d_p x^(5-p), parity = m(x) x^4 mod g(x), with
       g(x) = (x+1)(x+alpha)(x+alpha^2)(x+alpha^3) = x^4 + 0F x^3 + 36 x^2 + 78 x + 40 (hex)
   * - received symbols
     - r_i is the plane's byte, or zero when the plane is erased in the cell
   * - syndromes
     - S_j = sum over i of r_i alpha^(ij), j = 0 to 3
   * - erasure locator
     - Lambda(x) = product over the erased positions of (1 + alpha^i x), once per cell
   * - evaluator
     - Omega(x) = S(x) Lambda(x) mod x^4, for each column
   * - rebuilt byte
     - for an erased data position with X = alpha^i, X Omega(1/X) / Lambda'(1/X) = sum over m = 0 to 3 of
       Omega_m c(k,m)
   * - Forney coefficients
     - c(k,m) = X_k^(1-m) / Lambda'(1/X_k), m = 0 to 3, once per cell for each unit k
   * - units
     - unit 0 serves the lowest-numbered erased data plane, unit 1 the next, in plane order
   * - lost cell
     - more than four planes erased, or more erased data planes than ``FORNEY_UNITS``

Lambda'(x) is the formal derivative, Lambda_1 + Lambda_3 x^2. Bytes of data planes that are not erased pass
unchanged, and no check is made on syndromes that the erasures leave unused, so a stripe with an undetected
error passes into the rebuilt bytes as the formula gives. Bytes are bit-exact against the reference model.

In the worked case below one column carries data 11 22 33 44 55 66 with planes 1, 4 and 7 erased (hex). The
parity is d4 e9 fa b0, so planes 0 to 9 carry 11 22 33 44 55 66 d4 e9 fa b0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - quantity
     - value (hex)
   * - received r, planes 0 to 9
     - 11 00 33 44 00 66 d4 00 fa b0
   * - S_0 to S_3
     - 9e 4c 3d 7a
   * - Lambda
     - 1 + 39x + 73x^2 + 26x^3
   * - Omega
     - 9e + 69x + 3e x^2
   * - unit 0, plane 1 (X = 1d)
     - Lambda'(1/X) = b7, c(0,m) = 1a af e1 e7, byte 22
   * - unit 1, plane 4 (X = 20)
     - Lambda'(1/X) = 19, c(1,m) = c2 de ba 14, byte 55

Egress
------

A cell leaves as eight beats k = 0 to 7.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - field
     - content in beat k
   * - ``eg_data[32L+31:32L]``
     - lane L (L = 0 to 5), data plane L, byte j in bits 32L+8j+7 to 32L+8j holding payload byte 4k+j of the
       plane, rebuilt when the plane is erased
   * - ``eg_seq``
     - sequence of the cell, on all eight beats
   * - ``eg_last``
     - high on beat 7
   * - ``eg_lost``
     - high on all eight beats of a lost cell, whose ``eg_data`` is zero

A beat transfers in a cycle with ``eg_valid`` and ``eg_ready`` both high. Once ``eg_valid`` is high it stays
high, with the beat unchanged, until the beat transfers. Cells leave in release order, with sequences
increasing by one modulo 2^16, except across a resync. Each released cell leaves, rebuilt or lost, so each
sequence from a pointer load up to the next resync is delivered once.

Without backpressure the egress register takes the two beats of a read 7 and 8 cycles after the memories
sample the read address, within the limit of 10. The block then delivers a cell in 8 cycles, so it keeps up
with links that each bring a stripe every 10 cycles and drains a backlog. While ``eg_ready`` is low the links
are still received. Once the window is full, stripes beyond it are refused, the planes' E passes those cells,
and they leave as lost cells at one every 8 cycles when ``eg_ready`` returns, unless a resync skips them.

Registers
---------

The slave decodes byte addresses. A mapped address equals one in the table, with bits 1 and 0 zero. Bits
that the table does not name read as zero and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 14 52

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``CTRL``
     - RW
     - 0x000003FF
     - bits 9 to 0, enable of plane 9 to 0
   * - 0x04
     - ``TIMEOUT``
     - RW
     - 0x00000100
     - bits 14 to 0, timeout in core cycles
   * - 0x08
     - ``STATUS``
     - RO
     - 0x00000000
     - bits 2p+1 to 2p, lock state of plane p (0 HUNT, 1 PRESYNC, 2 SYNC), bit 30 resync pending, bit 31
       pointers valid
   * - 0x10
     - ``CELLS``
     - RO, WC
     - 0
     - cells released
   * - 0x14
     - ``LOST``
     - RO, WC
     - 0
     - cells released as lost
   * - 0x18
     - ``SKIPPED``
     - RO, WC
     - 0
     - cells skipped by a resync
   * - 0x1C
     - ``RESYNC``
     - RO, WC
     - 0
     - pointer reloads after a resync
   * - 0x20 + 4p
     - ``ERASED[p]``
     - RO, WC
     - 0
     - cells released with plane p enabled and erased (p = 0 to 9, 0x20 to 0x44)

``STATUS`` shows the reset value after a core reset. WC means that a write of any data clears the counter.

Transfers
~~~~~~~~~

A write is taken in a cycle in which ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_awready`` and
``s_axi_wready`` are all high. The two readies are high together for that one cycle only, and only while no
write response is pending. They may rise one cycle after both valids. ``s_axi_bvalid`` rises at the next edge
and stays high until ``s_axi_bready``. A read is taken likewise with ``s_axi_arvalid`` and ``s_axi_arready``,
while no read response is pending, and ``s_axi_rvalid`` rises at the next edge. One write and one read can be
outstanding, and a write and a read can be taken in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - access
     - response
     - effect
   * - write ``CTRL`` or ``TIMEOUT``
     - OKAY
     - bytes whose ``s_axi_wstrb`` bit is set are written, and the core uses the value from its next cycle
   * - write ``STATUS``
     - OKAY
     - none
   * - write a counter
     - OKAY
     - the counter is cleared, whatever the data and ``s_axi_wstrb``
   * - read a mapped address
     - OKAY
     - the value as it stood at the edge that took the read
   * - write any address not in the map (addresses are decoded in full, so 0x01 to 0x03 are not in it)
     - SLVERR (2'b10)
     - none
   * - read any address not in the map
     - SLVERR (2'b10)
     - data zero

Counters
~~~~~~~~

The counters are 32 bits wide, wrap, and live in the core domain. ``CELLS`` counts released cells,
``LOST`` released lost cells and ``ERASED[p]`` released cells in which plane p is enabled and
erased, all at the release. ``RESYNC`` and ``SKIPPED`` count at the reload, as given under Resync. A clear
taken at an ``axi_clk`` edge acts in the core cycle that follows that edge, and a read taken at any later
edge returns only events counted after the clear. Only a core reset or a clear changes a counter other than
by counting.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests that meet
     - outcome
   * - counter clear and increment in one core cycle
     - the count is the increment of that cycle, 1 (``SKIPPED`` the added gap)
   * - read and clear of one counter taken at one edge
     - the read returns the value before the clear
   * - read and write of ``CTRL`` or ``TIMEOUT`` taken at one edge
     - the read returns the old value
   * - a trailer for the head sampled at the pins less than six ``clk`` edges before its release
     - the release does not see the flag, so the plane is erased in that cell, and it takes no deadline miss
       when its E, as it stands after the release edge, has passed the cell
   * - memory write and read of one row in one cycle
     - the read returns the old contents, which are unused because the writing plane's grant was withdrawn
       when the cell was released, so the plane files nothing valid for it
   * - a stripe still being written into a slot whose cell is released
     - the grant is withdrawn, so no further word is written, and the trailer files nothing because its
       sequence has left the window
   * - a flag filed for a cell released up to two cycles earlier
     - the flag is set on the released slot and cleared with that cell's last read, and is never used
   * - a header in the cycle in which the pointers are loaded
     - the stripe is not written
   * - enable bit of a plane cleared in mid-stripe
     - the plane drops to HUNT at once and its grant is withdrawn, and a disabled plane is erased in every
       cell
   * - several bad events of one plane in one cycle
     - each counts
   * - good stripe and deadline miss of one plane in one cycle
     - the bad count ends at 0, because an intact stripe in sequence shows the link in step
