.. ============================================================================
.. interface.rst    Wetherby-RFE ports, formats and registers
.. ============================================================================

==================================
Wetherby-RFE Interface Description
==================================

1 Overview
==========

Wetherby-RFE receives chunks of up to one slot (32 beats of 64 bytes at the
default ``SLOTS`` = 32) on one AXI4-Stream port, stores each chunk in a slot of
a 64 KB buffer and sends one copy of it to every child of its tree over two
AXI4-Stream transmit ports. Children return acknowledge and NACK events on a
64-bit event port. Software configures the trees and reads counters over an
AHB-Lite slave on ``fabric_clk``. This document gives everything that is seen at
the ports and registers, and is the reference for the testbench.

Every data port carries 64-bit lanes protected by the (72,64) SEC-DED code of
section 4. Every output, including every ready output, is driven from a
flip-flop, except that each transmit output is selected from two output
registers by a registered pointer. Every input is registered before use,
except that rx_tvalid and rx_tlast also reach the rx_tready register through
one gate level, txN_tready reaches the valid bits and select pointer of the
transmit output registers, and the AHB address-phase inputs pass the address
decode.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The block has three clock inputs and two synchronous, active-low resets.

============== ====== ======================================================
Port           Dir    Description
============== ====== ======================================================
core_clk       in     Core clock, 1.0 GHz
core_rst_n     in     Core domain reset, active low, sampled on core_clk
fabric_clk     in     Control clock, 500 MHz, asynchronous to core_clk
ahb_hresetn    in     Control domain reset, active low, sampled on fabric_clk
test_clk       in     Tester clock, 400 MHz, divided into four shift clocks
test_mode      in     0 for functional operation, 1 for scan shift and capture
scan_en        in     Scan enable, sampled by group 0 on shift_clk0
scan_in[15:0]  in     Scan chain inputs, chain k of group g on bit 4g+k
scan_out[15:0] out    Scan chain outputs, numbered as scan_in
============== ====== ======================================================

test_mode is static during operation and must be 0 for functional use.
scan_en and scan_in are don't-care when test_mode is 0.

2.2 Receive port (west edge)
----------------------------

The receive port is an AXI4-Stream slave on core_clk. The sideband is
sampled with the first beat of a chunk and ignored on later beats.

================== ===== ===================================================
Port               Dir   Description
================== ===== ===================================================
rx_tvalid          in    Beat valid
rx_tready          out   Beat accepted when rx_tvalid and rx_tready are high
rx_tdata[511:0]    in    Payload, lane l on bits 64l+63 to 64l
rx_tcheck[63:0]    in    Check bits, lane l on bits 8l+7 to 8l
rx_tlast           in    Last beat of the chunk
rx_tree[3:0]       in    Tree number, selects the child mask
rx_sequence[15:0]  in    Sequence number, echoed on transmit
rx_length[5:0]     in    Chunk length in beats, 1 to the slot size
================== ===== ===================================================

2.3 Transmit ports (east edge)
------------------------------

Each transmit port (prefix ``tx0_`` and ``tx1_``) is an AXI4-Stream master on
core_clk. All fields are valid with tvalid and stay stable until the beat is
accepted.

=================== ==== ====================================================
Port                Dir  Description
=================== ==== ====================================================
txN_tvalid          out  Beat valid
txN_tready          in   Beat accepted when txN_tvalid and txN_tready are high
txN_tdata[511:0]    out  Payload, corrected at egress
txN_tcheck[63:0]    out  Check bits, regenerated from the corrected payload.
                         An uncorrectable lane is sent with its check bits as
                         stored.
txN_tlast           out  Last beat of the copy
txN_child[2:0]      out  Child that the copy is for
txN_slot[6:0]       out  Slot that holds the chunk
txN_generation[7:0] out  Generation of the slot at the chunk's allocation
txN_tree[3:0]       out  Tree number of the chunk
txN_sequence[15:0]  out  Sequence number of the chunk
txN_length[5:0]     out  Length field of the chunk as received
txN_replay          out  The copy was started by a NACK
txN_terror          out  The beat is in error (section 5.4)
=================== ==== ====================================================

2.4 Event port (north edge)
---------------------------

The event port is a valid/ready slave on core_clk. Each accepted beat carries
two events, which are applied in the same cycle (section 5.3).

============== ==== ===================================================
Port           Dir  Description
============== ==== ===================================================
ev_valid       in   Event beat valid
ev_ready       out  Event beat accepted when ev_valid and ev_ready are high
ev_data[63:0]  in   Event 0 on bits 31 to 0, event 1 on bits 63 to 32
============== ==== ===================================================

Each 32-bit event has the layout below.

======= ========== ==================================================
Bits    Field      Description
======= ========== ==================================================
31:30   type       0 none, 1 acknowledge, 2 NACK, 3 reserved
29:27   child      Child number, 0 to 7
26:20   slot       Slot number, as sent on txN_slot
19:12   generation Generation, as sent on txN_generation
11:0    sequence   Low 12 bits of the chunk's sequence number
======= ========== ==================================================

2.5 Control port (south edge)
-----------------------------

The control port is an AHB-Lite slave on fabric_clk with a 12-bit address
and 32-bit data. Only word transfers are supported.

================== ==== ================================================
Port               Dir  Description
================== ==== ================================================
ahb_hsel           in   Slave select
ahb_haddr[11:0]    in   Byte address
ahb_htrans[1:0]    in   Transfer type (IDLE, BUSY, NONSEQ, SEQ)
ahb_hwrite         in   Write when high
ahb_hsize[2:0]     in   Transfer size, must be 2 (word)
ahb_hwdata[31:0]   in   Write data, in the data phase
ahb_hready         in   Previous transfer complete on the bus
ahb_hreadyout      out  This slave's transfer complete
ahb_hresp          out  0 OKAY, 1 ERROR
ahb_hrdata[31:0]   out  Read data, valid with ahb_hreadyout
================== ==== ================================================

3 Clocking and test modes
=========================

test_clk is divided by four in a Johnson counter into shift_clk0 to
shift_clk3. The counter is held clear while test_mode is 0. After test_mode
rises, the first rising edge of test_clk produces the first rising edge of
shift_clk0, and the next three produce those of shift_clk1, shift_clk2 and
shift_clk3, so the groups shift 2.5 ns apart in a 10 ns cycle. The clear
needs at least one rising edge of test_clk while test_mode is 0. The tester
therefore clocks test_clk with test_mode at 0, stops it, raises test_mode, and
then restarts test_clk. Raising test_mode gives the clocks of groups 2 and 3
one rising edge, because their shift clocks rest high; this happens before the
first scan load and shifts nothing of value.

Group 0's scan-enable flip-flop samples scan_en on shift_clk0, and each later
group's flip-flop takes the enable from the group before on its own shift
clock, 2.5 ns later in the same shift cycle. The tester changes scan_en within
2.0 ns after a rising edge of shift_clk0. The next edge of each shift clock
loads its group's flip-flop, and the edge after that is the first to shift or
capture with the new value. Scan outputs change after the rising edge of their
group's shift clock. Flip-flop outputs invert along a chain, because the scan
flip-flop has only an inverted output. The chain order and inversion are
listed in the scan chain description that the flow writes.

4 SEC-DED code
==============

Every 64-bit lane carries an extended Hamming (72,64) code. Data bit d[i]
(i = 0 to 63) of a lane takes the i-th position, in increasing order, among
codeword positions 1 to 71 that are not powers of two (3, 5, 6, 7, 9, ...,
71). Check bit c[j] for j = 0 to 6 is the XOR of every data bit whose
position has bit j set. Check bit c[7] is the XOR of all 64 data bits and
c[0] to c[6]. Check bit c[j] of lane l is tcheck[8l+j].

A receiver computes the syndrome s[6:0] as the check bits recomputed from
the data XOR the received c[6:0], and the parity p as the XOR of all 72
received bits. The outcome is as below.

========== ======== ===========================================================
s          p        Outcome
========== ======== ===========================================================
0          0        No error
0          1        Single error in c[7], corrected
power of 2 1        Single error in a check bit, corrected
other      1        Single error in the data bit at position s, corrected;
                    a position above 71 is uncorrectable
nonzero    0        Double error, uncorrectable
========== ======== ===========================================================

The same code is used at ingress (receive port), in the buffer and at egress.
Corrected data is sent with regenerated check bits. A lane that is
uncorrectable at ingress is stored as received, so egress finds it again. An
uncorrectable lane is sent with its check bits as stored.

5 Operation
===========

5.1 Receive and slot allocation
-------------------------------

A chunk is accepted only while CONTROL.enable is 1 and a slot is free for it.
When either fails, rx_tready stays low before the chunk's first beat. A chunk
that has begun is always received to its end. Each cycle the receive port
accepts at most one beat. With the default ``SLOTS`` of 32, a slot holds 32
beats (2 KB).

rx_tready can also be low before or within a chunk while received beats wait
inside the block for a buffer bank. A beat waits only when a transmit port
reads the bank that its write needs in the same cycle, and each such wait
costs the receive port at most one cycle (Wetherby-RFE Specification, section
4.2). With both transmit ports always ready and no replay owed, this happens
in steady state only at fanouts above two, where the ports and not the
receive port set the rate, and not at fanouts one and two.

rx_tready before a first beat is decided one cycle ahead from the count of
unallocated slots, which must exceed the first beats accepted and not yet
allocated, including one that may be accepted in the current cycle. With
fewer than three slots unallocated, rx_tready can therefore be low before a
first beat although a slot is free. When every slot is allocated, rx_tready
rises two cycles after the cycle in which a slot is freed.

A chunk is allocated its slot in the cycle after the handshake of its first
beat. It is given the lowest-numbered slot that is unallocated in that cycle,
which includes a slot freed in the cycle of the handshake. The slot's
generation is incremented (modulo 256, the first allocation after reset
giving 1), and the tree's child mask in force in that cycle is copied to the
slot. A chunk is bad when its beat count differs from its length, when its
length is 0 or above the slot size, or when any lane of any beat is
uncorrectable at ingress. Beats beyond the slot size are checked and counted
at ingress, then dropped.

5.2 Copies
----------

Every child in the chunk's mask receives one copy. A copy is a sequence of
beats on one transmit port, from beat 0 to the last stored beat, with tlast
on the last one. The copies of one chunk may use either port and may go out
in any order relative to each other and to copies of other chunks. Beats of
two copies never interleave on one port. A copy may start before its chunk
has been fully received, and may pause (tvalid low) while it waits for the
next beat to arrive.

A copy carries the chunk's tree, sequence and length fields, the slot and
generation of its allocation, and the child. Its replay bit is 1 when the
copy was started by a NACK.

The engine sustains one receive beat per cycle and one transmit beat per
port per cycle. With F children per chunk and both transmit ports always
ready, it accepts min(1, 2/F) receive beats per cycle in steady state, for
any mix of chunk lengths. The first beat of the first copy leaves at most 12
core cycles after the chunk's first beat is accepted, when both transmit ports
are idle and ready. The latency counts rising edges from the one at which the
receive handshake occurs to the one at which the first transmit handshake of
the chunk occurs. The design gives 10 cycles (Wetherby-RFE Specification,
section 3).

5.3 Events
----------

An event beat is accepted whenever ev_ready is high, which is every cycle in
which the core domain is out of reset. Its events are judged against the
slot state of the first and second cycles after the handshake, and take
effect at the third rising edge after it. Event 0 is applied before event 1 in
the same cycle, so the outcome is as if the two were taken one after the
other. An event is applied only when its slot is allocated and not bad, its
generation and sequence bits match the chunk in that slot, and its child is
pending. Otherwise it is dropped and counted in EV_DROPPED. Type 0 is
ignored and not counted. Type 3 is dropped and counted.

=============== ===========================================================
Event           Outcome
=============== ===========================================================
Acknowledge     The child is no longer pending, and any copy owed to it is
                cancelled. A copy already being sent ends normally.
NACK            A replay copy is owed to the child, unless a copy is already
                owed or being sent, in which case nothing changes.
=============== ===========================================================

A port that is ready for a copy takes an offered replay before any first
copy. Replays are offered one at a time, lowest slot first and, within a slot,
lowest child first. While no other replay is owed, a replay is offered at
the latest from the fifth rising edge after its NACK's handshake, two edges
after the NACK takes effect. Until then, ready ports take first copies, at
most one per port per cycle, so up to four first copies can be handed out
after the NACK takes effect and before its replay is offered. When both ports
are ready in the cycle of the offer, port 0 takes the replay and port 1 can
take a first copy in the same cycle. A replay that waits for other replays
also lets first copies start between them. In the cycle after a replay is
handed to a port only a replay of a lower slot can be offered, the next
replay of the same slot can be offered two cycles after the hand-out, and a
replay of a higher slot four cycles after it.

An event is matched to its chunk by slot, generation and sequence bits only,
so an event that is delayed until its slot has been allocated 256 more times
can match a later chunk whose sequence bits are equal. Children must therefore
return every event before its slot has been allocated 256 more times. Slots
are taken lowest first, so at light load one slot can take every chunk, and
with one-beat chunks the bound is then about 256 chunk times.

Two events on one slot and child in one beat follow the rule of order. An
acknowledge followed by a NACK leaves the child acknowledged and drops the
NACK. A NACK followed by an acknowledge leaves the child acknowledged. Two
acknowledges apply the first and drop the second.

A slot is freed when all of the following hold: its chunk has been fully
written, no child is pending or owed a copy, and no copy of it is under way.
A copy is under way from the cycle in which it is handed to a transmit port
until the cycle after the transmit handshake of its last beat. A freed slot
can be given to a chunk whose first beat is accepted at the end of the cycle
in which it is freed, or later. A bad chunk frees its slot when its copies
have been sent, without waiting for events, and events for it are dropped.
An event that was judged against its chunk before the chunk was marked bad is
still counted in EV_APPLIED, and a NACK among them owes nothing.

5.4 Errors
----------

The outcome of each error case is listed below.

======================================== =========================================
Case                                     Outcome
======================================== =========================================
No free slot on a first beat             rx_tready stays low until a slot frees
Fewer beats than length (tlast early)    Chunk bad; copies end at the received
                                         last beat, which has terror set
More beats than length, within the slot  Chunk bad; copies end at the received
                                         last beat, which has terror set
More beats than the slot holds           Extra beats are accepted and dropped;
                                         chunk bad; copies end at the last stored
                                         beat, which has terror set
Length 0 or above the slot size          Chunk bad, handled by its beat count
Single-bit error in a lane               Corrected and counted, at ingress or
                                         egress
Double-bit error in a lane at ingress    Stored as received; chunk bad; the beat
                                         has terror set on every copy
Double-bit error in a lane at egress     The beat has terror set; chunk bad
Tree with an empty child mask            Chunk written, counted and freed with no
                                         copy
Event that is not applied                Accepted, dropped and counted
======================================== =========================================

A bad chunk is still sent to every child in its mask once, and never
replayed.

6 Resets
========

Both resets are synchronous and active low. core_rst_n must be held low for
at least 32 core_clk cycles, and ahb_hresetn for at least 8 fabric_clk
cycles. Both may be asserted together or apart, at any time.

While the core domain is in reset, and until its reset pipeline has
cleared, rx_tready and ev_ready are low and both txN_tvalid are low. A core
reset clears every slot, counter, tree entry, CONTROL and INJECT. A chunk or
copy in progress is abandoned. AHB access to a core register while the core
domain is in reset, or one that the core reset interrupts, completes with an
ERROR response. Fabric registers are unaffected.

A control domain reset clears the AHB slave and SCRATCH. It does not affect
traffic or core registers. A core register write that the control
reset interrupts may or may not have been performed.

STATUS[0] follows the core domain's reset through a synchronizer. It rises
within 3 core_clk and 3 fabric_clk cycles after core_rst_n falls, and falls
within 3 core_clk and 3 fabric_clk cycles after core_rst_n rises. Core
registers answer with ERROR while STATUS[0] is 1. A core access that completes
in the first cycles after core_rst_n falls, before STATUS[0] rises, may still
complete with OKAY.

After a core reset CONTROL.enable is 0, so no chunk is accepted while events
from before the reset drain. Those events find no allocated slot and are
dropped. Software sets CONTROL.enable after the events from before the reset
have drained, so that none can match a new chunk.

7 Registers
===========

7.1 Access
----------

Registers are 32 bits wide at word addresses. Fabric registers respond with
no wait state. Core registers are reached through a request and acknowledge
handshake between the clock domains, and ahb_hreadyout is low for 5 to 8
fabric_clk cycles while it runs. A core register read returns the value
sampled in the core domain when the request arrives.

A transfer completes with an ERROR response, and has no effect, when its
address is unmapped, when its size is not a word, when it writes a read-only
register, or when it reaches a core register while the core domain is in
reset. A refused transfer gets the two-cycle ERROR response at once, without
wait states. Reserved bits read as 0 and ignore writes.

7.2 Register map
----------------

The register map is given below. "F" registers are in the control domain and
"C" registers in the core domain.

======= ================ ==== ====== ===================================================
Address Name             Dom  Access Description
======= ================ ==== ====== ===================================================
0x000   ID               F    RO     0x5746_0001
0x004   CONFIG           F    RO     [7:0] SLOTS, [15:8] beats per slot, [19:16] trees
                                     (16 reads as 0), [23:20] ports (2)
0x008   STATUS           F    RO     [0] core domain in reset
0x00C   SCRATCH          F    RW     Free for software, reset 0
0x010   CONTROL          C    RW     [0] enable, reset 0
0x014   INJECT           C    RW     [9:0] first bit, [25:16] second bit, [30] second
                                     bit used, [31] armed; reset 0
0x018   SLOTS_USED       C    RO     Allocated slots now
0x040   RX_CHUNKS        C    RO     Chunks allocated
0x044   TX0_COPIES       C    RO     Copies completed on port 0
0x048   TX1_COPIES       C    RO     Copies completed on port 1
0x04C   REPLAYS          C    RO     Replay copies started
0x050   EV_APPLIED       C    RO     Events applied
0x054   EV_DROPPED       C    RO     Events dropped
0x058   IN_CORRECTED     C    RO     Lanes corrected at ingress
0x05C   IN_UNCORRECTABLE C    RO     Lanes uncorrectable at ingress
0x060   EG_CORRECTED     C    RO     Lanes corrected at egress
0x064   EG_UNCORRECTABLE C    RO     Lanes uncorrectable at egress
0x068   BAD_CHUNKS       C    RO     Chunks marked bad
0x100   TREE0            C    RW     [7:0] child mask of tree 0, reset 0
...     ...              C    RW     ...
0x13C   TREE15           C    RW     [7:0] child mask of tree 15, reset 0
======= ================ ==== ====== ===================================================

Counters are 32 bits, wrap, and are cleared only by a core reset. A lane
counter adds the number of lanes that had the condition in a beat. Egress
counters count each beat as it leaves the egress check, so a replay counts
again.

7.3 Error injection
-------------------

When INJECT.armed is 1, the next beat written to the buffer has the bit at
position INJECT[9:0] inverted, and also the one at INJECT[25:16] when
INJECT[30] is 1. When both positions are equal, that bit is inverted once.
Positions 0 to 511 are the data bits of the 576-bit row (lane l, bit b at
64l+b) and positions 512 to 575 are its check bits (lane l, check bit j at
512+8l+j). Positions above 575 invert nothing. The injection
happens after ingress correction, so it is found and counted at egress.
INJECT.armed clears itself when the beat is written. A write to INJECT in
the same cycle takes precedence, so a new arming is never lost.

7.4 Order of requests
---------------------

A tree entry written by software is used by every chunk allocated from the
cycle after the core domain performs the write. A chunk uses the child mask
that was in force at its allocation, whole. A CONTROL write that clears
enable during a chunk takes effect at the next chunk boundary. A counter read
in the same cycle as its increment returns the value before the increment.
