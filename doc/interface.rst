==========================================
Huangshan-SYNC interface
==========================================

.. sectnum::
   :depth: 2

Ports
=====

Huangshan-SYNC (module ``hssync``, parameter ``ENGINES``, default 1) has the
ports listed below. Every port is active high unless its name ends in
``_n``, and every data value is two's complement unless stated otherwise.
Bit fields indexed by ``c`` belong to global channel ``c`` (0 to 7), and
fields indexed by ``e`` to engine ``e`` (0 or 1), which serves channels
``4e`` to ``4e + 3``. Channel ``c`` is slot ``c mod 4`` of its engine.

.. table:: Table 1. Ports

   ================  ===  =====  ==========  ==========================================================
   Port              Dir  Width  Clock       Description
   ================  ===  =====  ==========  ==========================================================
   clk_core          in   1      —           core clock, 120 MHz
   core_rst_n        in   1      async       core reset, active low
   clk_sample        in   1      —           sample clock, 25 MHz
   sample_rst_n      in   1      async       sample reset, active low
   sample_data       in   160    clk_sample  channel c in [20c+19:20c], I in [20c+9:20c], Q in [20c+19:20c+10]
   eq_sym_valid      out  2      clk_core    bit e: engine e gives a symbol
   eq_sym_chan       out  4      clk_core    [2e+1:2e]: slot of that symbol within engine e
   eq_sym_data       out  40     clk_core    [20e+9:20e] I, [20e+19:20e+10] Q, derotated on-time sample
   eq_sym_first      out  2      clk_core    bit e: the symbol is the first symbol of a segment
   eq_corr_valid     in   2      clk_core    bit e: a phase correction for engine e
   eq_corr_chan      in   4      clk_core    [2e+1:2e]: slot within engine e
   eq_corr_phase     in   16     clk_core    [8e+7:8e]: signed correction, LSB = 2^-14 turn
   clk_ring          in   1      —           register ring clock, 20 MHz
   ring_rst_n        in   1      async       ring reset, active low
   ring_in_data      in   8      clk_ring    ring byte from the upstream node
   ring_in_valid     in   1      clk_ring    ring byte valid
   ring_out_data     out  8      clk_ring    ring byte to the downstream node
   ring_out_valid    out  1      clk_ring    ring byte valid
   scan_en           in   1      —           scan shift enable
   test_mode         in   1      —           opens every clock gate, bypasses the reset synchronizers
   scan_in           in   12     —           scan chain inputs
   scan_out          out  12     —           scan chain outputs
   ================  ===  =====  ==========  ==========================================================

The three clocks are asynchronous to each other. In functional mode
``scan_en`` and ``test_mode`` must be held at 0. In the RTL ``scan_en`` and
``scan_in`` are not read and ``scan_out`` is driven 0. The scan chains that
use them are inserted in the netlist.

The ports are those of two engines. The block is built with ``ENGINES = 1``
and serves channels 0 to 3. The engine 1 outputs (``eq_sym_valid[1]``,
``eq_sym_chan[3:2]``, ``eq_sym_data[39:20]``, ``eq_sym_first[1]``) are then
driven 0 in every cycle, the engine 1 inputs (``eq_corr_valid[1]``,
``eq_corr_chan[3:2]``, ``eq_corr_phase[15:8]``) and ``sample_data[159:80]``
are not read, and every status register of channels 4 to 7 reads 0. With
``ENGINES = 2`` all eight channels are served.

Cycles and edges are counted as follows throughout this document. Edge
``n`` of a clock is its ``n``-th rising edge after an event (edge 1 is the
first). A value "at edge ``n``" on an input is the one that the first
flip-flop captures at that edge. An output "in cycle ``n``" is the value
driven between edges ``n - 1`` and ``n``. Every latency after an
asynchronous event assumes that the event lies clear of the receiving
synchronizer's setup and hold window. Inside that window the result moves by
one edge of the receiving clock.

Timing at the ports
===================

Every port budget counts from the mean arrival of its clock at the registers
behind the ports. The budgets in functional mode are listed below.

.. table:: Table 2. Port budgets in functional mode

   ============================  ==========  ==================  ==================
   Ports                         Clock       Outside, max / min  Inside (setup)
   ============================  ==========  ==================  ==================
   sample_data                   clk_sample  18 ns / 0 ns        20.8 ns
   eq_sym_* (out)                clk_core    5.417 ns / 0 ns     2.67 ns
   eq_corr_* (in)                clk_core    5.417 ns / 0 ns     2.67 ns
   ring_in_* (in)                clk_ring    25 ns / 0 ns        23.5 ns
   ring_out_* (out)              clk_ring    25 ns / 0 ns        23.5 ns
   scan_in, scan_out             chain's     50% / 0%            —
   scan_en, test_mode            clk_core    50% / 0%            —
   ============================  ==========  ==================  ==================

The inside figure is the period less the outside delay and the setup
uncertainty. Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 8 shift
on clk_core, chains 9 and 10 on clk_sample and chain 11 on clk_ring. In scan
shift mode every port has 50% of the 40 ns period outside. The reset ports
are asynchronous, and only their wire to the synchronizers is bounded, to
8.333 ns. Data inputs are driven by sg13g2_buf_4, clocks and resets by
sg13g2_buf_8, and every output carries 20 fF.

Every east output (``eq_sym_*``) is driven directly by a flip-flop, and
every east input (``eq_corr_*``) goes directly into one. The sample bus is
captured directly by the FIFO storage flip-flops. ``ring_out_*`` is driven
directly by flip-flops. The header decrement and the output select may lie
between ``ring_in_*`` and the ``ring_out_*`` flip-flops, which the 23.5 ns
inside the ring budget allows. Port registers are clocked within 300 ps of
the mean arrival of their clock.

Sample input
============

Every rising edge of ``clk_sample`` carries one sample of each channel on
``sample_data``. There is no valid signal. At nominal level the symbol level
+1 is 32 LSB, the pilot 40 LSB and level +7 224 LSB, and the block works
from 0.8 to 1.2 of nominal.

The sample of channel ``c`` is written into the channel's 8-word FIFO, whose
storage flip-flops capture the port directly. The core side reads one
sample from the FIFO every four core cycles, in the channel's slot. Counted
in ``clk_core`` cycles after ``core_rst_n`` rises, slot ``s`` reads in the
cycles ``n`` with ``n mod 4 = (s + 3) mod 4``. A sample written at
``clk_sample`` edge ``W`` becomes readable just after the second
``clk_core`` edge after ``W`` (the third when ``W`` falls in the
synchronizer's window), and the channel's next slot reads it. The FIFO is
never full at 25 MHz, because the read side has 30 Msample/s of slots.

The write side judges the FIFO full against the synchronized read pointer,
which lags by two to three ``clk_sample`` edges, so it can see the FIFO full
just after a word has been read. A write into a full FIFO is dropped, the
stored words are kept, and the channel's sticky overflow bit
(``CHAN_STATUS`` bit 3) is set. Only a core reset clears it. When a FIFO is
empty in its slot, the slot is idle, no interpolant is made and the
channel's state does not move.

Equalizer port
==============

Symbols
-------

Each engine gives at most one symbol per core cycle. When
``eq_sym_valid[e]`` is 1, ``eq_sym_chan[2e+1:2e]`` names the slot of the
channel within engine ``e``, ``eq_sym_data[20e+19:20e]`` carries the
derotated on-time I and Q with the pilot included, and ``eq_sym_first[e]``
is 1 when the symbol is the first symbol (the first sync symbol) of a
segment. ``eq_sym_first`` is 1 only while the channel holds segment lock.
In a cycle without a symbol, ``eq_sym_chan``, ``eq_sym_data`` and
``eq_sym_first`` of that engine are 0. There is no back-pressure, and the
equalizer must take every symbol.

An on-time interpolant made from the sample that its channel read in cycle
``t`` is on the port in cycle ``t + 6``. Each channel gives one symbol per
symbol period on average (10.762 Msymbol/s), and the symbols of one channel
are at least eight cycles apart.

Corrections
-----------

A phase correction is given by ``eq_corr_valid[e]`` with
``eq_corr_chan[2e+1:2e]`` and ``eq_corr_phase[8e+7:8e]`` (signed, LSB =
2^-14 turn). For each channel the block keeps a pending sum of 11 bits in
two's complement. A correction at edge ``k`` is registered at that edge and
added, sign-extended, to the pending sum of its channel at edge ``k + 1``.

Once every four cycles, whether or not a sample is present, the carrier loop
takes the pending sum of a channel, adds it shifted left by 10 bits to the
24-bit NCO phase, and clears it. The take falls in the cycle in which the
channel passes carrier stage C4, six cycles after the channel's FIFO read
cycle. Counted in ``clk_core`` cycles after ``core_rst_n`` rises, the take
of slot ``s`` falls in the cycles ``n`` with ``n mod 4 = (s + 1) mod 4``
from cycle 3 on, so cycle 3 takes slot 2. A take in cycle ``k + 1``
returns the sum without the correction of edge ``k`` and leaves that
correction alone in the pending sum. A take in cycle ``k + 2`` or later
includes it. At most four corrections can arrive for one channel between
two takes, so the pending sum (at most 512 in magnitude) never wraps. A
correction of ``v`` adds ``4v`` to ``CHAN_PHASE`` (modulo 2^16) beside the
loop's own update.

Register ring
=============

Packets
-------

The register ring is a daisy chain of nodes on ``clk_ring``, one byte per
cycle. A packet is one unbroken run of ``ring_in_valid = 1``, and packets
are separated by at least one idle cycle. Byte 0 of a packet is its header.

.. table:: Table 3. Packet header

   =====  ======================  ================================================================
   Bit 7  Bits 6:0                Handling at this node
   =====  ======================  ================================================================
   0      hop count, not zero     request for a later node: forwarded with the header less one
   0      hop count zero          request for this node: taken, not forwarded
   1      status (see below)      response of some node: forwarded unchanged
   =====  ======================  ================================================================

A forwarded packet leaves on ``ring_out_data`` one ``clk_ring`` cycle after
it arrives (a byte on ``ring_in`` in cycle ``n`` is on ``ring_out`` in cycle
``n + 1``). The run stays unbroken and keeps its length. Only the header of a
request changes (hop count less one). ``ring_out_data`` is 0 in every cycle
in which ``ring_out_valid`` is 0.

Requests
--------

A taken request carries its command in byte 1, ``{write, address[6:0]}``.
The request formats are listed below, with byte 0 as it reaches the node
that takes the request.

.. table:: Table 4. Request formats

   =======  ==========  ===========  ===========  ===========
   Command  Byte 0      Byte 1       Byte 2       Byte 3
   =======  ==========  ===========  ===========  ===========
   Read     0x00        {0, addr}    —            —
   Write    0x00        {1, addr}    data[15:8]   data[7:0]
   =======  ==========  ===========  ===========  ===========

A read needs at least 2 bytes and a write at least 4. A run shorter than its
command is discarded. Nothing is executed and no response is sent. Bytes
beyond the command's length are ignored. A request for this node whose
header arrives while the node still has an access in progress, from the
cycle after the previous request's last byte to its response's last byte,
is discarded whole and gets no response. The master
rule of section 5.4 keeps this from happening.

Responses
---------

Every taken request of full length gives one response of exactly 4 bytes,
sent as one unbroken run.

.. table:: Table 5. Response format

   ============================  ===================  ===========  ===========
   Byte 0                        Byte 1               Byte 2       Byte 3
   ============================  ===================  ===========  ===========
   {1, 6'b0, status}             {write, addr}        data[15:8]   data[7:0]
   ============================  ===================  ===========  ===========

Status 0 is OK and status 1 is NOT_READY (the core was in reset, and the
access has no lasting effect). The data is set as follows:

* OK read: the register value at the core edge where the access executes.
* OK write: the data of the request.
* NOT_READY write: the data of the request.
* NOT_READY read: 0x0000.

The response latency, counted from the cycle ``L`` of the request's last
byte on ``ring_in``, is listed below for a free output.

.. table:: Table 6. Response latency

   ==================================================  ===============================
   Case                                                Response byte 0 on ring_out
   ==================================================  ===============================
   OK, read or write                                   cycle L + 7
   NOT_READY, ``core_rst_n`` low at edge L             cycle L + 4
   NOT_READY, ``core_rst_n`` falls after edge L and    cycle min(X + 4, L + 7), X being
   by edge L + 4                                       the first clk_ring edge after
                                                       the fall
   ==================================================  ===============================

The OK latency is constant, because the core completes the access within one
``clk_ring`` period. Byte 0 of a response goes out in cycle ``c`` only if
``ring_out_valid`` and ``ring_in_valid`` were both 0 in cycle ``c - 1``.
Otherwise it waits cycle by cycle. A packet passing the node thus delays the
response until one idle cycle after it. The response then goes out as one
unbroken 4-byte run. A packet whose header is on ``ring_in`` in cycles ``c``
to ``c + 3`` is discarded whole. A header in cycle ``c + 4`` or later is
forwarded as usual, and ``ring_out`` is idle in cycle ``c + 4``.

Master rule
-----------

The ring master keeps one access outstanding. It sends no other packet until
that access's response has returned or 64 ``clk_ring`` cycles have passed
since the last byte of the request. A packet that reaches the node while its
response is being sent breaks this rule and is discarded whole.

Register handshake
------------------

The ring node passes a taken request to the core domain by toggling a
request bit at ``clk_ring`` edge ``L + 2``, together with the held write
flag, address and data. A new request is loaded only after the previous one
has been acknowledged. The core side synchronizes the toggle and executes
the access at the ``clk_core`` edge where the synchronized toggle differs
from its own copy, the third or fourth ``clk_core`` edge after edge
``L + 2``. At that edge a write loads its register, every access loads the
held read data, and the copy, which is also the acknowledge, follows the
toggle. The ring side synchronizes the acknowledge at edges ``L + 3`` and
``L + 4``, captures the read data at edge ``L + 5`` and loads response byte 0
with its status at edge ``L + 6``. Neither side clears a handshake register
asynchronously, and the held read data has no reset, so a core reset changes
none of them between clock edges (section 7.1).

Registers
=========

Register map
------------

Registers are 16 bits wide at 7-bit addresses. Reads of unmapped addresses
return 0. Writes to read-only or unmapped addresses change nothing and are
answered OK with the data echoed. Bits outside a register's fields read 0
and ignore writes. The configuration registers are in the core domain and
are reset only by the core reset. Each loads only on a write to its own
address. The map is given below.

.. table:: Table 7. Register map

   =========  ==============  ======  =======  ============================================
   Address    Name            Access  Reset    Content
   =========  ==============  ======  =======  ============================================
   0x00       ID              RO      0x4853   block identifier
   0x01       CARRIER_ACQ     RW      0x00C7   carrier loop gains, acquisition gear
   0x02       CARRIER_TRK     RW      0x0035   carrier loop gains, tracking gear
   0x03       TIMING_GAIN     RW      0xAC22   timing loop gains, seed weight, pilot restart
   0x04       LOCK_DETECT     RW      0x1020   lock detector threshold and count
   0x05       ACQ_TAU         RW      0x0080   outer-level threshold of the lock detector
   0x06       UNLOCK          RW      0x8020   loss-of-lock threshold and count
   0x07       SEGMENT         RW      0x4308   segment lock threshold and counts
   0x10 + c   CHAN_STATUS c   RO      0x0004   lock, gear, sweep, overflow, polarity, position, seeded
   0x18 + c   CHAN_FREQ c     RO      0x0000   carrier frequency integrator, bits 28:13
   0x20 + c   CHAN_PHASE c    RO      0x0000   carrier NCO phase, bits 23:8
   =========  ==============  ======  =======  ============================================

Configuration registers
-----------------------

The fields of the configuration registers are listed below. Thresholds are
given in 1/64 of the level unit, the distance from 0 to the symbol level +1,
which each channel measures from its own signal. The exact use of each field
is given in the specification (Huangshan-SYNC specification, sections 3.5
to 3.9).

.. table:: Table 8. Configuration fields

   ===========  ======  =====================  =======  ==============================================
   Register     Bits    Field                  Reset    Meaning
   ===========  ======  =====================  =======  ==============================================
   CARRIER_ACQ  3:0     P                      7        phase gain 2^P, acquisition gear
                7:4     I                      12       frequency gain 2^I, acquisition gear
   CARRIER_TRK  3:0     P                      5        phase gain 2^P, tracking gear
                7:4     I                      3        frequency gain 2^I, tracking gear
   TIMING_GAIN  3:0     P                      2        proportional gain 2^(12-P), acquisition
                                                        gear, and tracking gear when T is 0
                7:4     I                      2        integral gain 2^-I, tracking gear
                10:8    T                      4        proportional gain 2^(12-T), tracking
                                                        gear; 0 keeps P
                11      R                      1        carrier frequency integrator starts again
                                                        from 0 when it reaches its limit in the
                                                        pilot stage
                13:12   S                      2        timing seed divided by 2^S, rounded
                                                        towards 0, carrier part with it
                15:14   A                      2        integral gain 2^-A in acquisition from the
                                                        carrier seed, block means in the frequency
                                                        history and in-phase sync correlation in a
                                                        settled channel; 0: none of these
   LOCK_DETECT  7:0     Th                     32       slicer error below Th is small
                                                        (half a level unit)
                13:8    N                      16       consecutive small errors for tracking,
                                                        counted only in a settled channel, from
                                                        its timing seed on
   ACQ_TAU      9:0     tau                    128      outer decisions for the lock detector from
                                                        ``|I - pilot|`` of tau (2 level units)
   UNLOCK       7:0     loss threshold         32       slicer error at or above it is large
                15:8    loss count             128      loss of lock at 3 x loss count (384)
   SEGMENT      7:0     lock threshold         8        a segment counts when the winning value
                                                        has bits 15:8 above the threshold and
                                                        exceeds 1.5698 times the bank mean
                11:8    K                      3        consecutive segments won by one position
                                                        for segment lock, counted once 18
                                                        segments in a row have been above the
                                                        threshold
                15:12   loss segments          4        consecutive missed segments that end
                                                        segment lock
   ===========  ======  =====================  =======  ==============================================

A value of 0 in N, in K or in the loss segments acts as 1. Once a channel's
settle count is 2 or more, both acquisition shifts are used one step lower
(``P - 1`` and ``I - 1``, not below 0). The channel is settled when the
count is 7, that is when seven pushes of its frequency history in a row
each lay within 2.6 kHz of the mean of the eight entries before it.

Status registers
----------------

The status registers of channel ``c`` are listed below.

.. table:: Table 9. Status fields

   =============  ======  ==================  ==============================================
   Register       Bits    Field               Meaning
   =============  ======  ==================  ==============================================
   CHAN_STATUS c  0       segment lock        1 while segment lock holds
                  1       tracking            1 while the carrier loop is in tracking gear
                  2       sweep               1 while the SRAM clear sweep runs
                  3       overflow            sticky, a sample was dropped at a full FIFO
                  4       flipped             a polarity flip was given since segment lock
                                              was last declared
                  14:5    position            position of the first sync symbol, 0 to 831,
                                              held after loss of lock, 0 after core reset
                  15      seeded              1 once the timing seed has been applied, which
                                              enables the change to tracking gear. Held in
                                              tracking gear, cleared in acquisition without
                                              segment lock and by a sample reset
   CHAN_FREQ c    15:0    frequency           frequency f, bits 28:13, 2^-23 turn per
                                              interpolant
   CHAN_PHASE c   15:0    phase               NCO phase theta, bits 23:8, 2^-16 turn
   =============  ======  ==================  ==============================================

Positions count on-time symbols of the channel from 0, the first on-time
symbol after a core reset or a sample reset.

Resets at the ports
===================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain. ``core_rst_n`` clears the core registers at
once. ``sample_rst_n`` and ``ring_rst_n`` also clear the FIFO write enables
and the packet parser synchronously, and the register handshake sees
``core_rst_n`` only through two retiming flip-flops in ``clk_ring`` and in
``clk_core``. ``sample_rst_n`` and ``ring_rst_n`` must each be held low for
at least three rising edges of their own clock, with the clock running.
``core_rst_n`` must be held low for at least four rising edges of
``clk_ring``, with ``clk_ring`` running, so that the ring node clears its side
of the handshake before the core leaves reset.
No port accepts a transfer while the logic behind it is in reset. The behaviour of each port group during a reset of
one domain alone is given below.

.. table:: Table 10. Ports during a reset of one domain

   ===========  ======================================  ======================================  =====================================
   Ports        core_rst_n low                          sample_rst_n low                        ring_rst_n low
   ===========  ======================================  ======================================  =====================================
   sample_data  not written                             not written from edge 3                 written
   eq_sym_*     0                                       stop after those in flight              symbols continue
   eq_corr_*    ignored                                 taken and applied                       taken and applied
   ring_in_*    forwarded, requests NOT_READY           taken and executed                      ignored from edge 3
   ring_out_*   forwarding and responses continue       forwarding and responses continue       0 at once
   ===========  ======================================  ======================================  =====================================

Edges in the table and below are edges of the domain's own clock, counted
from the assertion or from the release of the reset.

Core reset
----------

While ``core_rst_n`` is low every core register, every configuration
register and the equalizer port are held at their reset values, and the
east outputs are 0. The FIFO write pointers, storage and overflow bits are
cleared and writes are stopped. The ring side of the register handshake is
cleared, while the ring node goes on forwarding packets.

After ``core_rst_n`` rises, the core registers run from ``clk_core`` edge 3,
so corrections at edges 1 and 2 are ignored. Every SRAM is then swept clear:
word ``k`` is written at edge ``3 + k`` (``k`` = 0 to 415) and the sweep bit
falls after edge 418. FIFO writes resume at ``clk_sample`` edge 3 after the
release, unless the sample reset is active.

The ring node takes ``core_rst_n`` through two ``clk_ring`` flip-flops, so
a decision at ``clk_ring`` edge ``n`` sees ``core_rst_n`` as it was at edge
``n - 2``. The node sees the core reset from edge ``X + 2``, ``X`` being the
first ``clk_ring`` edge after ``core_rst_n`` falls, until edge 2 after it
rises, and it clears its side of the register handshake at edge ``X + 2``.
The status of a response is decided when byte 0 is loaded, one cycle before
byte 0 leaves.

A ring access whose last byte is at ``clk_ring`` edge ``L``, and whose
response byte 0 leaves in cycle ``c``, is executed and answered OK if
``core_rst_n`` is high from before edge ``L`` through edge ``c - 3``. It is
answered NOT_READY, and never executed later, if ``core_rst_n`` is low at any
time in that window. An OK response on a free output leaves in cycle
``L + 7``, so there the window ends at edge ``L + 4``. A fall close to the
last edge of the window, or a rise close to edge ``L``, can move the outcome.
An access cut by a core reset after it was passed to the core may have
executed and then been reset, and is also answered NOT_READY, with the write
data echoed (0x0000 for a read). A core reset that falls after the window
leaves the response OK, with the read data of the core edge where the access
executed, and undoes a write so answered. An access whose header is at the
first ``clk_ring`` edge after ``core_rst_n`` rises is executed. From
``clk_core`` edge 4 after ``core_rst_n`` falls until edge 6 after it rises,
the core side follows the request without executing it, so an access
completed before the reset is not executed again.

Sample reset
------------

After ``sample_rst_n`` falls, the FIFOs still take the samples at
``clk_sample`` edges 1 and 2, and from edge 3 no sample is written. The
pointers, the storage and the overflow bits keep their values. The
synchronized sample-reset status rises two ``clk_core`` edges after
``clk_sample`` edge 2, and while it is high every FIFO reads as empty and its
read pointer follows the synchronized write pointer. The samples of edges 1 and 2 may or
may not reach the engine. Each channel drops segment lock, returns to
acquisition and keeps ``eq_sym_first`` low.

After ``sample_rst_n`` rises, the sample at ``clk_sample`` edge 5 is the
first one written. The release must lie clear of a ``clk_sample`` edge,
otherwise the first written sample is the one at edge 6. The synchronized
status falls two ``clk_core`` edges after ``clk_sample`` edge 4, before that
sample is written, so no stale sample is ever read. Each channel then sweeps
its SRAM, makes no accumulator update for one segment, and counts its
segment positions again from 0.

Ring reset
----------

When ``ring_rst_n`` falls, ``ring_out_valid`` and ``ring_out_data`` go to 0
at once and stay 0. The packet parser still acts at ``clk_ring`` edges 1
and 2 and is then held clear. A request whose last byte is at edge 0 (the
last edge before the fall) or earlier has been passed to the core and is
executed there, but its response is lost. One whose last byte is at edge 1
or later is not executed. The register handshake and the configuration are
not touched.

After ``ring_rst_n`` rises, the node ignores ``ring_in`` up to edge 4. The
first packet handled is one whose header is at edge 5 or later, with
``ring_in_valid`` low in the cycle before it. A packet in progress at edge 4
is ignored to its end, so a request in the first cycle after the release is
ignored whole and gets no response.

Requests that meet
==================

The outcome wherever two requests can meet on one address or resource is
listed below.

.. table:: Table 11. Requests on one resource

   ==============================================  ==================================================================
   Case                                            Outcome
   ==============================================  ==================================================================
   Several corrections for one channel             all are added to the pending sum, which the next take applies
   before its take
   Correction registered in the take cycle         stays pending, applied at the channel's next take
   Corrections for two channels or engines         independent
   Correlator update during a clear sweep          dropped, including an update already in flight
   Sweep start while a sweep runs                  the sweep restarts from word 0
   Two updates of one SRAM                         at least 8 cycles apart, so a read never meets a pending write
   Seed while the carrier loop runs                seed and the loop's own update are both added to the NCO phase
   Ring access during a core reset                 NOT_READY, never executed
   Ring access in flight at a core reset           NOT_READY, not replayed after the reset
   Ring reset during an access                     executed in the core if handed over, response lost
   Ring reset ending in mid-packet                 the rest of the packet is ignored
   Request while an access is in progress          discarded whole, no response
   Packet while a response is being sent           discarded whole
   Response ready while a packet is forwarded      response waits until the output is free
   Write into a full FIFO                          dropped, stored words kept, overflow set
   Read of an empty FIFO                           slot idle, no interpolant
   Status read while the engine updates it         value at the core edge where the access executes, order free
   Configuration write while the channels run      new value used from the core edge where the write executes,
                                                   order against the channels' samples free
   ==============================================  ==================================================================
