.. ===========================================================================
.. interface.rst: ports, stream formats and registers of pusch
.. ===========================================================================

=============================
Onehunga-PUSCH port interface
=============================

1. Overview
===========

The block ``pusch`` takes one window of received resource elements at a time
on an AXI4-Stream input, decodes it, and returns the transport block and a
status word on an AXI4-Stream output. Settings and the memory self-test are
reached through a four-phase request/acknowledge register port on its own
clock. All stream ports are synchronous to ``clk``, and all register port
signals to ``clk_reg``.

2. Ports
========

The ports are listed below by interface.

=============== ====== ===== ========= ==============================================
Port            Dir    Width Clock     Function
=============== ====== ===== ========= ==============================================
``clk``         in     1     --        Core clock, 122.88 MHz
``rst_n``       in     1     async     Core reset, active low
``clk_reg``     in     1     --        Register port clock, 50 MHz, asynchronous
``rst_reg_n``   in     1     async     Register port reset, active low
``in_tvalid``   in     1     clk       Input beat valid
``in_tready``   out    1     clk       Input beat accepted
``in_tdata``    in     48    clk       Descriptor or element beat
``in_tlast``    in     1     clk       Last beat of a packet
``out_tvalid``  out    1     clk       Output beat valid
``out_tready``  in     1     clk       Output beat accepted
``out_tdata``   out    32    clk       Data word or status word
``out_tlast``   out    1     clk       Status word, last beat of a packet
``reg_req``     in     1     clk_reg   Access request
``reg_we``      in     1     clk_reg   1 for a write, 0 for a read
``reg_addr``    in     8     clk_reg   Register address
``reg_wdata``   in     32    clk_reg   Write data
``reg_ack``     out    1     clk_reg   Access done
``reg_rdata``   out    32    clk_reg   Read data, valid while ``reg_ack`` is high
``test_mode``   in     1     static    1 in scan test, bypasses the reset synchronizers
``scan_en``     in     1     static    Scan shift enable
``scan_in``     in     8     clk       Scan chain inputs
``scan_out``    out    8     clk       Scan chain outputs
=============== ====== ===== ========= ==============================================

In functional use ``test_mode`` and ``scan_en`` are held at 0.

3. Input stream
===============

3.1 Packet
----------

An input packet is one descriptor beat followed by the element beats of one
window, 84 beats per slot, with ``in_tlast`` on the last element beat. A beat
is transferred when ``in_tvalid`` and ``in_tready`` are both high.

3.2 Descriptor beat
-------------------

The descriptor fields are given in the following table.

======= ========= ==========================================================
Bits    Field     Meaning
======= ========= ==========================================================
3:0     TAG       Format tag, must be 0xB
8:4     SLOTS     Slot count S, 1 to 24
19:9    K         Block size in bits including the 24 CRC bits
24:20   GROUP     Repetitions per channel estimate G, 1 to R
47:25   --        Reserved, must be 0
======= ========= ==========================================================

K must be one of the QPP interleaver sizes of 3GPP TS 36.212, Table 5.1.3-3,
from 40 to 1,024. A codeword then occupies Nsr = K/8 + 1 data symbols, and
the window holds R = floor(6S / Nsr) whole repetitions. The descriptor is
valid when TAG is 0xB, the reserved bits are 0, S lies in 1 to 24, K is such
a size, R is at least 1 and G lies in 1 to R.

3.3 Element beats
-----------------

Element beat b (b = 0 is the first beat after the descriptor) is resource
element k = b mod 12 of SC-FDMA symbol t = b div 12, so symbol t is symbol
t mod 7 of slot t div 7. Symbol 3 of each slot carries the DMRS.

======= ===================================================
Bits    Content
======= ===================================================
11:0    Antenna 0, I (two's complement)
23:12   Antenna 0, Q
35:24   Antenna 1, I
47:36   Antenna 1, Q
======= ===================================================

Only the symbols of the R whole repetitions and the DMRS symbols that lie
between them are read (section 3.2 of the specification). The rest of the
window, DMRS symbols included, is ignored and may hold any data.

3.4 Flow control
----------------

Outside reset, ``in_tready`` is high while the block waits for a descriptor
and stays high for every beat of a packet, so a packet can be sent without
gaps. After the last beat ``in_tready`` stays low until the packet's status
word has been accepted on the output, and rises within three ``clk`` cycles of
that handshake. It is also low while the memory self-test runs and while
``rst_n`` is asserted.

3.5 Packet errors
-----------------

A packet that fails is not processed. The beats are discarded up to and
including ``in_tlast``, and a lone status word reports the error with zero
passes. The status word follows the packet's ``in_tlast``. The checks are
applied in the order of the table, and the first that fails sets the code.

==== ============ ============================================================
Code Name         Cause
==== ============ ============================================================
1    DESCRIPTOR   The descriptor is not valid (section 3.2)
2    SHORT        ``in_tlast`` arrives before element beat 84S - 1
3    LONG         Element beat 84S - 1 arrives without ``in_tlast``
4    RESET        Sent once after every core reset (section 6)
==== ============ ============================================================

After a LONG error the block keeps accepting and discarding beats until
``in_tlast``. Beats that arrive after a core reset has cut a packet form a new
packet, whose first beat is checked as a descriptor. Such a beat fails the
check unless it happens to carry the tag, zero reserved bits and legal fields,
so a cut packet normally ends with a DESCRIPTOR error.

4. Output stream
================

An output packet holds the transport block, ceil((K - 24)/32) data words,
followed by one status word with ``out_tlast``. Transport block bit j (j = 0
is the first information bit, the CRC bits are not sent) is bit j mod 32 of
data word j div 32, and unused bits of the last word are 0. A packet that
failed or a reset sends the status word alone. ``out_tdata`` and
``out_tlast`` hold while ``out_tvalid`` is high and ``out_tready`` is low, and
the block waits without limit for ``out_tready``.

The status word is laid out as follows.

======= =========== ===========================================================
Bits    Field       Meaning
======= =========== ===========================================================
0       CRC_OK      The CRC-24A of the decoded block passed; 0 with an error
2:1     PASSES      Passes run, 0 to 3
5:3     ERROR       Error code (section 3.5), 0 for none
7:6     --          0
23:8    OFFSET      Frequency offset of the last pass, phase per SC-FDMA symbol,
                    two's complement, 65,536 for a full turn; 0 with an error
31:24   SEQUENCE    Status words sent before this one since the last core
                    reset, modulo 256, so 0 in the RESET status word
======= =========== ===========================================================

5. Register port
================

5.1 Handshake
-------------

An access is a four-phase handshake on ``clk_reg``. The host raises
``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable, and holds
them until ``reg_ack`` rises. ``reg_ack`` rises with ``reg_rdata`` valid
(0 for a write) and stays high until ``reg_req`` falls. ``reg_ack`` then falls,
and the host raises the next request only once ``reg_ack`` is low. Each
access is performed exactly once in the ``clk`` domain, between the rise of
``reg_req`` and the rise of ``reg_ack``. Outside the resets and at the rated
clocks, ``reg_ack`` rises at most 12 ``clk_reg`` cycles after the rise of
``reg_req``.

5.2 Register map
----------------

``reg_addr`` selects one 32-bit register. Unlisted addresses read as 0 and
ignore writes, as do writes to read-only registers and fields. Bits outside
the listed fields read as 0 and ignore writes.

======= ============= ==== ============ =========================================
Address Name          Type Reset        Fields
======= ============= ==== ============ =========================================
0x00    ID            RO   0x50555348   Block identifier
0x01    CONTROL       RW   0x00000000   [0] BIST_START, [1] PASS_CAP
0x02    STATUS        RO   0x00000000   [0] BUSY, [1] BIST_RUN, [2] BIST_DONE,
                                        [3] BIST_PASS, [4] BIST_REFUSED,
                                        [27:16] BIST_FAIL
0x03    DMRS_PHASE    RW   0x00CBAF39   [23:0] phase code of subcarrier k in
                                        bits 2k+1:2k
0x04    DMRS_SHIFT    RW   0x00000000   [3:0] cyclic shift
0x05    LLR_SHIFT     RW   0x0000000A   [3:0] combiner output shift
0x06    EXT_SCALE     RW   0x00000005   [2:0] extrinsic scale, (value + 1)/8
0x07    COUNT         RO   0x00000000   [15:0] status words sent, RESET
                                        words included,
                                        [31:16] blocks with CRC_OK
0x08    LAST_STATUS   RO   0x00000000   The last status word sent
======= ============= ==== ============ =========================================

CONTROL.BIST_START requests the memory self-test when written as 1 and reads
as 0. CONTROL.PASS_CAP, when set, limits each window to its first pass
(section 8.3 of the specification). It takes bit 1 of every write of CONTROL
and reads back the value last written since the last core reset, or 0 if
there was no such write. A write that requests the self-test therefore also
sets or clears PASS_CAP, and a host that keeps the cap set requests the test
with 0x3. A write with BIST_START at 0 changes PASS_CAP only and requests
nothing.

PASS_CAP exists only in the database that carries the pass-cap change. In
the frozen database CONTROL bit 1 is reserved, reads as 0 and ignores writes.

A status word counts as sent when it is accepted on the output. COUNT and
LAST_STATUS change within two ``clk`` cycles of that transfer, and a read
that meets the change may return either value.

STATUS.BUSY is high from a descriptor's acceptance to the acceptance of its
status word. BIST_RUN is high while the self-test runs. BIST_DONE is set when
a self-test ends, and BIST_PASS then says whether all twelve memories passed.
BIST_FAIL has one bit per memory, in the order sample0 to sample3, llr0,
llr1, extrinsic0, extrinsic1, metric0, metric1, reference0, reference1 (bit
16 is sample0). BIST_DONE, BIST_PASS and BIST_FAIL are cleared when a start is
accepted. BIST_REFUSED is set when a start is refused and cleared when one is
accepted.

DMRS_PHASE holds the base sequence of the DMRS. Code c of subcarrier k stands
for phase(k) = 2c - 3, in units of pi/4. The reset value is base sequence 0 of
the 12-subcarrier sequences of 3GPP TS 36.211, Table 5.5.1.2-1. DMRS_SHIFT is
the cyclic shift n, 0 to 11, and values 12 to 15 act as 0 to 3. The DMRS on
subcarrier k is then exp(j pi (3 phase(k) + 2 n k) / 12).

LLR_SHIFT and EXT_SCALE set the scaling of the combiner and the decoder
(sections 5.3 and 6.3 of the specification).

5.3 Settings and windows
------------------------

DMRS_PHASE, DMRS_SHIFT, LLR_SHIFT, EXT_SCALE and CONTROL.PASS_CAP are
copied into a shadow set in the cycle that a descriptor is accepted, and the
window uses only the shadow set. A write during a window therefore applies
from the next window on. Seen at the ports, a window uses every write whose
``reg_ack`` rose before the handshake of its descriptor, and no write whose
``reg_req`` rose after that handshake. A write whose handshake overlaps the
descriptor's may apply to that window or only to the next one. The same holds
for a write that a port reset abandons at that time (section 6.2). A read
returns the register and not its shadow copy, so CONTROL can show a PASS_CAP
that the running window does not use.

5.4 Memory self-test
--------------------

A write of CONTROL.BIST_START starts the self-test only if the block is idle:
no packet in progress, no window being processed and no status word waiting.
A descriptor accepted in the same ``clk`` cycle as the write wins, and the
start is then refused. A refused start sets STATUS.BIST_REFUSED and has no
other effect. While the self-test runs ``in_tready`` is low, so no window is
accepted, and a second start is refused. A start is also refused while the
RESET status word of section 6.1 waits for ``out_tready``. The test runs
March C- on the twelve memories, two at a time, and takes 28,285 ``clk``
cycles from the cycle in which the start write is performed to the setting of
BIST_DONE. It leaves the memories' contents undefined, which no later window
depends on.

The self-test neither uses nor changes PASS_CAP. Bit 1 of a CONTROL write is
stored whether the start in the same write is accepted or refused. A write
while the test runs is stored as well, and the first window accepted after
the test takes its value.

6. Resets
=========

Each reset acts on its own domain alone, is asserted asynchronously and is
released through a two-stage synchronizer on its clock. The register file and
the ``clk`` side of the register port take both resets through two-stage
synchronizers on ``clk`` that assert them on a ``clk`` edge as well, so they
enter a reset at the second or third rising edge of ``clk`` after it is
asserted. The minimum length of each reset is three cycles of its clock, with
the clock running, which covers the synchronizers and the handshake between
the domains.

6.1 Core reset
--------------

While ``rst_n`` is low, ``in_tready`` and ``out_tvalid`` are low, the window in
progress and any output are abandoned, and every register returns to its
reset value when the register file enters the reset. By the fourth rising edge of ``clk`` after the release,
``in_tready`` is high, and the block sends a lone status word with
ERROR = RESET and SEQUENCE = 0 before any other output. It ends, and so
marks as invalid, any output packet that the reset cut.

PASS_CAP and its shadow copy return to 0, so the first window after the
reset runs uncapped unless PASS_CAP is written before its descriptor is
accepted. A CONTROL write whose ``reg_req`` rose before ``rst_n`` was asserted
and whose ``reg_ack`` rises after that leaves PASS_CAP at 0 or at the written
value, because the core may have performed it before the reset or may
perform it after the release (see below). A read after the acknowledge shows
which. A window whose descriptor is accepted before that ``reg_ack`` rises
may run capped or uncapped, but never capped if the read shows 0.

The core performs register accesses until the register file enters the reset,
and an access performed until then counts as performed before the reset. A
register access that the core had performed before ``rst_n`` was asserted is
acknowledged, even if the reset comes before the acknowledge reaches
``clk_reg``. It is never performed again. An access that the core had not yet
performed waits for the release of ``rst_n`` and is then performed once.

6.2 Register port reset
-----------------------

While ``rst_reg_n`` is low, ``reg_ack`` is low and ``reg_rdata`` is 0. An
access in progress is abandoned. It has then been performed once or not at
all, and the registers, PASS_CAP included, keep their values. An abandoned
CONTROL write thus leaves PASS_CAP at its old or its new value, and a read
after the reset shows which. The outputs are cleared asynchronously, flip-flop
by flip-flop, so from the assertion of ``rst_reg_n`` the host takes neither
``reg_ack`` nor ``reg_rdata`` for the abandoned access. A request that is high
in every ``clk_reg`` cycle of the reset is taken as held through it and not as
a new one, and the port waits for ``reg_req`` to fall. The host then drops
``reg_req``, and that request is never acknowledged. Otherwise a request
raised during the reset or in any cycle after the release is performed once,
after the port has left reset (two ``clk_reg`` cycles after the release).
Stream traffic is not affected.

6.3 Both resets
---------------

With both resets asserted, each domain behaves as above. The two releases
may come in either order. PASS_CAP is 0 at the later release, and only a
write performed after it changes PASS_CAP.
