=============================
Sense-DOB interface reference
=============================

Sense-DOB connects three lockstep CPU replicas to one memory fabric. This
document gives every port, register and ordering outcome that can be seen
from outside the block, to the level needed to verify it. The function,
pipeline and structure are described in the Sense-DOB specification.

1. Conventions
==============

All AXI ports follow the AXI4 and AXI4-Lite protocols. A transfer takes
place on a rising edge of the port's clock where VALID and READY are both
high. Every output is driven from a register, and no combinational path runs
from an input port to an output port. Active-low signals end in ``_n``.

A *word* is an aligned 8-byte location, identified by address bits [31:3].
A *beat* is one transfer on a W or R channel. Response codes are OKAY (0),
SLVERR (2) and DECERR (3). EXOKAY is never returned.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the table below. All of them
enter at the southwest corner of the block, except the scan data ports on
the south end of the west edge.

.. table:: Clock, reset and test ports

   ==============  ====  =====  ========  ==================================================
   Port            Dir   Width  Clock     Function
   ==============  ====  =====  ========  ==================================================
   clk_core        in    1      \-        core clock, 140 MHz (7.142 ns)
   clk_mem         in    1      \-        memory fabric clock, 125 MHz (8.000 ns)
   clk_scan        in    1      \-        scan shift clock, 25 MHz (40.0 ns)
   rst_core_n      in    1      async     core and configuration reset, asserted low
   rst_mem_n       in    1      async     memory-side reset, asserted low
   test_mode       in    1      static    1 selects clk_scan for every flop and bypasses
                                          the reset synchronizers
   scan_en         in    1      clk_scan  1 shifts the scan chains
   scan_in         in    16     clk_scan  scan chain inputs
   scan_out        out   16     clk_scan  scan chain outputs
   ==============  ====  =====  ========  ==================================================

2.2 Replica ports
-----------------

Each replica has one AXI4 subordinate port with the prefix ``rep0_``,
``rep1_`` or ``rep2_``, clocked by clk_core. The signals are listed below
for ``rep0_``. LOCK, QOS, REGION and USER are not present.

.. table:: Replica port signals (prefix rep0\_, rep1\_, rep2\_)

   ==========  ====  =====  ==========================================
   Signal      Dir   Width  Notes
   ==========  ====  =====  ==========================================
   awvalid     in    1
   awready     out   1
   awid        in    4
   awaddr      in    32
   awlen       in    8      1 to 256 beats
   awsize      in    3      0 to 3 (1 to 8 bytes)
   awburst     in    2      FIXED, INCR or WRAP
   awcache     in    4      carried to the memory port
   awprot      in    3      carried to the memory port
   wvalid      in    1
   wready      out   1
   wdata       in    64
   wstrb       in    8
   wlast       in    1
   bvalid      out   1
   bready      in    1
   bid         out   4
   bresp       out   2
   arvalid     in    1
   arready     out   1
   arid        in    4
   araddr      in    32
   arlen       in    8
   arsize      in    3
   arburst     in    2
   arcache     in    4
   arprot      in    3
   rvalid      out   1
   rready      in    1
   rid         out   4
   rdata       out   64
   rresp       out   2
   rlast       out   1
   ==========  ====  =====  ==========================================

2.3 Memory port
---------------

The memory port is one AXI4 manager with the prefix ``mem_``, clocked by
clk_mem. Its signals are listed below.

.. table:: Memory port signals (prefix mem\_)

   ==========  ====  =====  ==================================================
   Signal      Dir   Width  Notes
   ==========  ====  =====  ==================================================
   awvalid     out   1
   awready     in    1
   awid        out   5      always 0
   awaddr      out   32     word aligned, bits [2:0] are 0
   awlen       out   8      always 0 (single beat)
   awsize      out   3      always 3 (8 bytes)
   awburst     out   2      always INCR
   awcache     out   4      from the replica write
   awprot      out   3      from the replica write
   wvalid      out   1
   wready      in    1
   wdata       out   64
   wstrb       out   8      always 0xFF
   wlast       out   1      always 1
   wuser       out   8      SEC-DED check bits of wdata (section 6)
   bvalid      in    1
   bready      out   1
   bid         in    5      expected 0; any other value is a response error
   bresp       in    2
   arvalid     out   1
   arready     in    1
   arid        out   5      replica ARID (0 to 15), or 16 + n for a fill of
                            window entry n
   araddr      out   32
   arlen       out   8
   arsize      out   3
   arburst     out   2
   arcache     out   4
   arprot      out   3
   rvalid      in    1
   rready      out   1
   rid         in    5
   rdata       in    64
   rresp       in    2
   rlast       in    1
   ruser       in    8      SEC-DED check bits of rdata
   ==========  ====  =====  ==================================================

2.4 Configuration port
----------------------

The configuration port is an AXI4-Lite subordinate with the prefix ``csr_``,
clocked by clk_cfg, the divide-by-2 of clk_core. The protection signals
(AWPROT and ARPROT) are not present, since every register is accessible at
every privilege level.

.. table:: Configuration port signals

   ============  ====  =====  ==========================================
   Port          Dir   Width  Notes
   ============  ====  =====  ==========================================
   csr_awvalid   in    1
   csr_awready   out   1
   csr_awaddr    in    12     bits [1:0] are ignored
   csr_wvalid    in    1
   csr_wready    out   1
   csr_wdata     in    32
   csr_wstrb     in    4
   csr_bvalid    out   1
   csr_bready    in    1
   csr_bresp     out   2
   csr_arvalid   in    1
   csr_arready   out   1
   csr_araddr    in    12
   csr_rvalid    out   1
   csr_rready    in    1
   csr_rdata     out   32
   csr_rresp     out   2
   csr_irq       out   1      level, high while any enabled interrupt is pending
   ============  ====  =====  ==========================================

2.5 Lockstep, stop and phase ports
----------------------------------

The ports below connect to the lockstep controller and the clock unit.

.. table:: Lockstep, stop and phase ports

   ===============  ====  =====  ==========  =====================================================
   Port             Dir   Width  Clock       Function
   ===============  ====  =====  ==========  =====================================================
   lock_resync_req  out   3      clk_core    bit i high while replica i is flagged and waits for
                                             resynchronization
   lock_resync_ack  in    3      clk_core    bit i high when replica i has been resynchronized
   stop_core_req    in    1      async       request to stop clk_core inside the block
   stop_core_ack    out   1      clk_core    high while the core clock is stopped
   stop_mem_req     in    1      async       request to stop clk_mem inside the block
   stop_mem_ack     out   1      clk_mem     high while the memory clock is stopped
   cfg_phase        out   1      clk_core    high in the core cycle that ends with a rising
                                             edge of clk_cfg
   ===============  ====  =====  ==========  =====================================================

3. Replica writes
=================

3.1 Acceptance
--------------

Every admitted replica must present the same requests in the same cycles,
and every admitted replica sees the same ready values in the same cycles.
Each port holds one pending AW in a register and accepts the W beats of the
active burst. Beat addresses are generated from AWADDR, AWLEN, AWSIZE and
AWBURST as AXI4 defines them, for FIXED, INCR and WRAP bursts of 1 to 256
beats and sizes of 1 to 8 bytes. The byte lanes written are the lanes whose
WSTRB bit is set. A port writes at most one entry into its request queue in
a cycle, either a W beat or an AR. A W beat and an AR accepted in the same
cycle are voted in that order. A burst must not cross a 4 KB boundary.

An AR accepted without a W beat enters the queue in its handshake cycle,
and ARREADY stays high. An AR accepted in the same cycle as a W beat
enters it in the next cycle, in which WREADY and ARREADY are low. WREADY
is common to the admitted ports and is high only while each of them holds
an AW for the beat, and for a first beat only while a write tag is sure
for it (section 3.4). In releases 1.0 to 1.8 every AR enters the queue in
the cycle after its handshake, and ARREADY is low in that cycle.

With full-strobe single-beat writes presented back to back on AW and W, each
port accepts one write a cycle while the queues and the merge window have
room. AWREADY, WREADY and ARREADY come from registers and can be low for any
number of cycles, for example during a clock stop, a reset, a readmission or
while the write buffer is full.

3.2 Completion
--------------

A write transaction receives one B response, after the last memory write
that carries any of its beats has completed on the memory port. B responses
of one ID are returned in the order in which their AWs were accepted. B
responses of different IDs can be returned in any order. BRESP is OKAY,
unless one of the transaction's words had an error (section 5), in which
case BRESP is SLVERR.

3.3 Merge and read-modify-write
-------------------------------

Voted write beats enter a window of 16 word entries. A beat whose word
matches a pending entry with the same AWCACHE and AWPROT is merged into that
entry, unless the entry already holds beats of two other transactions. The
merge is lane by lane, so the later beat's lanes win. A full-strobe beat
that matches no entry takes a free entry. A partial beat that matches no
entry takes a free entry and a fill read of the word (ARID 16 + entry
number), and the entry becomes ready once the fill has returned and the
beat's lanes have been laid over it. A beat with WSTRB 0 is a partial beat
that changes no lane. Memory receives only whole words (WSTRB 0xFF).

A beat that matches a pending entry's word with different AWCACHE or AWPROT
waits in the vote stage until that entry has been written into the write
buffer. It then takes a new entry. A beat whose entry already holds beats of
two other transactions waits in the vote stage until that entry has been
written into the write buffer, and then takes a new entry.

The window writes its oldest ready entry into the write buffer. An entry
that waits for its fill is passed over, and a beat that hits the entry being
written to the buffer in the same cycle cancels that write, so the entry is
written again later with the merged lanes. An entry is freed once it has
been written to the buffer and its fill, if any, has returned.

A fill read, and every replica read, is issued on the memory port only after
every word that was written into the drain register before it was voted has
been written to memory and has received its B response. This includes a
word that was in the drain register and not yet in the write buffer. Reads
and fills that wait behind the same words may be issued in either order.
A fill waits neither for room in the read buffer, nor for read data that
the replicas have not taken, nor for a read ahead of it. In releases 1.0
to 1.8 a fill is issued only when the read buffer has room for its beat,
so with RREADY held low and the read buffer full a partial write gets no
B until the replicas take read data.

3.4 Write buffer depth
----------------------

The write buffer holds 256 words in releases 1.0 to 1.6, 1.8 to 1.11,
1.13 and 1.14, and 512 words in releases 1.7, 1.12 and 1.15, which ID
tells apart (section 8). With AWREADY and WREADY held
low on the memory port, the words in flight fill the memory side's
registers, the write buffer, the drain register, the window, each port's
head register and its request queue, and each port's WREADY then falls.
With 16-beat full-strobe bursts of one ID, each port takes the number of W
beats below before WREADY first falls, and the bursts then wait at the
ports without loss.

.. table:: W beats taken with the memory port's write channel stalled

   =========================  ==========  ============================================
   Release                    Beats       Limit that stops the buffer
   =========================  ==========  ============================================
   1.0 to 1.6                 282         completion records (253), before the
                                          256-word buffer is full (measured on
                                          release 1.6's RTL)
   1.7 and 1.12               543         the 512-word buffer itself
   =========================  ==========  ============================================

Other limits bind first for some traffic: 128 write transactions
outstanding, 64 memory writes unanswered, and 4 changes of AWCACHE or
AWPROT in the buffer. A port takes a first W beat only when a write tag is
sure for it and for every first beat already in its queue, so at the tag
limit a first beat waits at the port with WREADY low, and no port takes
write transactions beyond the 128 tags. A read accepted meanwhile is not
held behind it. In releases 1.0 to 1.8 a first beat without a free tag
waits in the vote stage instead, so each port takes up to 11 more
single-beat writes (queue and head), 139 in all, and a read accepted
behind them returns only once B handshakes free tags.

A read or fill waits behind every word handed to the buffer before it. In
releases 1.7 and 1.12 that is at most 577 words: 512 in the buffer, 1 in the drain
register and 64 written on the memory port and not yet answered. Behind a
full buffer with the write channel stalled it is 516 words. The wait in
cycles is given only for an always-ready memory port: the words ahead at
one a clk_mem cycle, plus the B latency of the last. A stalled write
channel bounds it by nothing. A read or fill that waits on ARREADY or for
read buffer room is issued once it can be, however many writes complete
meanwhile. In releases 1.0 to 1.8 such a request waits again until the
count comes round if more than 512 later writes complete while it waits
(1,024 in release 1.7).

4. Replica reads
================

Each replica read is issued on the memory port as one read with the same
ARADDR, ARLEN, ARSIZE, ARBURST, ARCACHE and ARPROT, and with ARID equal to
the replica's ARID. The read is issued only when the read buffer has room
for all of its beats. The R beats are returned to all three replicas in the
order in which they arrived from the memory port, with the same RID, RLAST
and corrected data. RRESP is the memory port's RRESP, or SLVERR where the
beat had an uncorrectable data error.

A read first waits while the window or the drain register holds a word
inside the read's address range, and is then ordered behind the buffered
words as stated in section 3.3. Its data therefore contains every write
beat to its words that was voted before the read.

5. Ordering and collision outcomes
==================================

The table below gives the outcome wherever two requests can meet on one
word, ID or resource. "Voted order" is the order in which beats leave the
vote stage, which is the order in which the ports accepted them.

.. table:: Ordering and collision outcomes

   ===  ============================================  ==============================================================
   No.  Case                                          Outcome
   ===  ============================================  ==============================================================
   1    Two writes to one word, same attributes       Memory holds the lanes of the later beat over the earlier.
                                                      Both transactions get OKAY after the merged word is written.
   2    Full write, then partial write, one word      The partial beat merges into the pending entry, or, if that
                                                      entry has already been written to the buffer, takes a fill
                                                      that is issued after the full word's B. Memory holds the full
                                                      word with the partial lanes laid over it.
   3    Partial write, then full write, one word,     The full beat merges into the entry that waits for its fill.
        same attributes                               Memory holds the full word.
   4    Partial write, then full write, one word,     The full beat waits in the vote stage until the partial
        different attributes                          entry has been written to the buffer. Memory holds the full
                                                      word, written with its own attributes.
   5    Writes of one ID                              B responses in AW order.
   6    Writes of different IDs                       B order is free.
   7    Window full, or write buffer full             The beat waits in the vote stage. The queues fill and the
                                                      ports stop accepting. Nothing is dropped.
   8    Fill returns SLVERR, DECERR or an             The entry is discarded and nothing is written to that word.
        uncorrectable error                           Every transaction with a beat in the entry gets SLVERR.
   9    Fill returns a correctable error              The fill data is corrected and the write proceeds.
   10   Read of a word with a write voted earlier     The read returns data that includes that write.
   11   Read of a word with a write voted later       Order free: old or new data.
   12   Reads of one ID                               R beats in AR order, as the memory port returns them.
   13   Reads of different IDs                        Order and interleaving free, as the memory port returns them.
   14   Write and read of one ID                      The B and R channels are independent. Order free.
                                                      Releases 1.0 to 1.8 tie them in the cases of sections
                                                      3.3 and 3.4.
   15   Memory write error (BRESP not OKAY, or a      Every transaction with a beat in that word gets SLVERR.
        BID other than 0)
   16   Write buffer parity error on a data half      The word is written with check bits that always decode as
                                                      uncorrectable. The owning transactions get SLVERR.
   17   Write buffer parity error on the address      Nothing is written. The owning transactions get SLVERR.
   18   Read beat with an uncorrectable error         RRESP is SLVERR and the data is passed uncorrected.
   19   Requests from a flagged replica               Not accepted. Its ready outputs are low until readmission.
   20   Responses to a flagged replica                Its B and R outputs keep mirroring the other replicas'.
   ===  ============================================  ==============================================================

Errors of cases 8, 9, 15, 16, 17 and 18 are also counted and logged in the
configuration registers (section 8).

6. SEC-DED code
===============

The memory port carries a (72,64) SEC-DED code of odd-weight columns. Each
data bit j has an 8-bit column. Columns 0 to 55 are the 56 values with
exactly three bits set, in increasing numeric order (0x07, 0x0B, 0x0D,
0x0E, 0x13, ...). Columns 56 to 63 are the first eight values with exactly
five bits set, in increasing numeric order (0x1F, 0x2F, 0x37, 0x3B, 0x3D,
0x3E, 0x4F, 0x57). Check bit i is the XOR of every data bit whose column has
bit i set, and WUSER[i] carries check bit i.

On a read, the syndrome is the received check bits XOR the check bits
computed from the received data. A zero syndrome is no error. A syndrome
equal to a data column flips that data bit, and a syndrome with one bit set
marks a check bit in error. Both are correctable. Every other syndrome is
uncorrectable. A poisoned word carries the check bits of its data with bits
0 and 1 inverted, so its syndrome always has two bits set.

7. Replica voting and resynchronization
=======================================

7.1 Vote
--------

Each cycle the heads of the three request queues are voted bit by bit, two
of three, over every field of the entry. A replica whose head differs from
the voted entry in any bit is flagged. When two heads are present and the
third is missing, the vote waits one cycle. If the third head is still
missing, the two present heads are voted and the missing replica is
flagged. A head present on one replica alone is waited for one cycle, and
that replica is flagged. The B and R ready inputs of the admitted replicas
are voted in the same way while the matching valid output is high.

The open write bursts of the ports (an AW accepted whose W beats are not
all accepted) are compared in the same way, since WREADY waits for an AW
on every admitted port. A burst open on some admitted replicas and not on
the others is waited for one cycle. If the same difference holds in the
next cycle, the replica whose burst is missing is flagged, or the replica
whose burst alone is open, and WREADY rises on the other ports.

A disagreement reaches ``lock_resync_req`` within five core cycles of the
cycle in which the port accepted the disagreeing beat, leaving out the
cycles in which it waits behind older requests of its queue. A replica
late by one cycle with a lone AR or with an AW is waited for and not
flagged. A replica later or silent reaches ``lock_resync_req`` in cycle 5,
counting the other replicas' handshake as cycle 1, and for an AW the cycle
in which their burst opened (their AW handshake, or the last W beat of
their burst before when the AW waited behind it). A B or R ready
disagreement reaches ``lock_resync_req`` within five core cycles of the
response handshake. In releases 1.0 to 1.8 a replica late or silent on AW
holds WREADY low on every port and is never flagged, a replica whose AR
comes one cycle after the others' is flagged, and a late or silent read
replica reaches ``lock_resync_req`` in cycle 6.

An AR that the other replicas hand over in the same cycle as a W beat is
waited for until ARREADY is high again, which is cycle 3 unless a queue
is full. A replica that presents ARVALID in cycle 2 and whose AR is
accepted in that cycle is one cycle late and is not flagged. One silent
or later reaches ``lock_resync_req`` in cycle 5. A replica one cycle late
with both the W beat and the AR is accepted two cycles after the others
and flagged.

7.2 Flagged replica
-------------------

A flagged replica is left out of the vote at once. Its AWREADY, WREADY and
ARREADY stay low, and its B and R outputs keep mirroring the other two.
``lock_resync_req[i]`` stays high until ``lock_resync_ack[i]`` rises. The
block then flushes the replica's queue, head register and port state, and
lowers ``lock_resync_req[i]``. Once ``lock_resync_ack[i]`` has fallen, the
replica is readmitted as follows. New AWs and ARs are refused on all three
ports, the open write bursts of the other two ports are completed, and the
block waits until their queues and heads are empty. All three ports then
open together, in the same cycle.

With one replica out, the other two must agree, in their heads and in their
open write bursts. A disagreement between them, or between all three, is
fatal. A wait of section 7.1 that is still open when a replica is flagged
or readmitted is not judged in that cycle. A wait for a head or an open
burst starts again with the replicas then admitted, and a wait for an AR
taken with a W beat ends, so a flagged replica's own request never counts
as a disagreement of the other two. Release 1.9 ends that wait for an AR
in a fatal error. A fatal error stops acceptance on every port until ``rst_core_n``,
is logged, and raises ``csr_irq``. In releases 1.0 to 1.8 the fatal error
of an uncorrectable read buffer control field (RBUF_CTRL) raises
``csr_irq`` only once software has enabled IRQ_ENABLE bit 5. Responses owed
for transactions already voted are still returned. After a fatal ready
disagreement a response is offered until the voted ready takes it, so a
replica may see it twice.

8. Configuration registers
==========================

The registers below are reached through the configuration port. Addresses
are byte addresses. An access to an address not listed returns SLVERR,
with read data 0. A write to a read-only field is ignored. Bits that the
map does not list read as 0 and ignore writes. WSTRB selects the bytes
written, and the clear-on-write counters clear the bytes that WSTRB
enables, so each byte of RESYNC_COUNT clears its own replica's count. A
write takes effect on the clk_cfg edge on which the port raises BVALID.

.. table:: Register map

   =======  ==============  ======  ===========  =================================================
   Address  Name            Access  Reset        Function
   =======  ==============  ======  ===========  =================================================
   0x000    ID              RO      0x5D0B0107   block identification, with each release's
                                                 value in the fields below
   0x004    STATUS          RO      0x00000000   [2:0] replicas out of the vote, from the flag
                                                 until readmission, [3] fatal error, [4] memory
                                                 side in reset, [5] ports held closed after a
                                                 reset, or while the memory side is in reset or
                                                 its words are flushed
   0x008    IRQ_STATUS      W1C     0x00000000   pending events, bits below
   0x00C    IRQ_ENABLE      RW      0x00000001   enables for IRQ_STATUS bits [7:0], bit 0 always 1
   0x010    ERR_INFO        RO/W1C  0x00000000   first error since cleared: [3:0] event bit
                                                 number plus 1, [8:4] memory-side ID, [11:9]
                                                 replica mask, [30] OVERFLOW, [31] valid (write
                                                 1 to clear all)
   0x014    ERR_CORR_COUNT  RO/WC   0x00000000   corrected codewords, 16 bits, saturating; a
                                                 write clears it
   0x018    ERR_UNC_COUNT   RO/WC   0x00000000   uncorrectable and response errors, 16 bits,
                                                 saturating; a write clears it
   0x01C    RESYNC_COUNT    RO/WC   0x00000000   flags per replica, 8 bits each ([7:0] replica 0),
                                                 saturating; a write clears it
   0x020    ERR_INJECT      RW      0x00000000   error injection, bits below, each clears itself
                                                 when used
   =======  ==============  ======  ===========  =================================================

ID identifies the block and its release, so that software can tell the
releases apart.

.. table:: ID fields

   =======  ======  ==========================================================
   Bits     Value   Field
   =======  ======  ==========================================================
   [31:16]  0x5D0B  block number
   [15:8]   0x01    version of the register map
   [7:4]    0x0     write buffer depth: 0x0 for 256 words (releases 1.0 to 1.6,
                    1.8 to 1.11, 1.13 and 1.14), 0x1 for 512 words (releases
                    1.7, 1.12 and 1.15)
   [3:0]    0x7     function revision: 0x0 in release 1.0, 0x1 in release 1.1,
                    0x2 in releases 1.2 to 1.5, 0x3 in releases 1.6 and 1.7, 0x4
                    in release 1.8, 0x5 in release 1.9, 0x6 in releases 1.10 to
                    1.12, 0x7 in releases 1.13 to 1.15
   =======  ======  ==========================================================

Release 1.7 reads 0x5D0B0113. Its register map and function are release
1.6's, and its depth field tells software the buffer depth from which a
DMA burst's size and a read's wait follow (section 3.4).

Release 1.8 reads 0x5D0B0104. Revision 4 is release 1.6's register map
and function with the write stage's fix for a memory reset during a core
stop (section 10). The fix is present in a release whose revision is 4
or more or whose depth code is 1, so releases 1.7 to 1.9 have it and
releases 1.0 to 1.6 do not.

Release 1.9 reads 0x5D0B0105. Revision 5 is release 1.8's register map
and function with the flow-control mends below, which a release has when
its revision is 5 or more. Releases 1.0 to 1.8 carry every one of these
faults, release 1.7 included.

* A replica silent or late on AW is flagged, where it held WREADY low on
  every port (section 7.1).
* A first W beat without a sure write tag waits at the port, where it
  waited in the vote stage and held later reads of its queue (section
  3.4).
* An AR accepted alone enters its queue at once, so a replica one cycle
  late with an AR is not flagged, and a late or silent read replica
  reaches ``lock_resync_req`` in cycle 5, where it did in cycle 6 (section
  7.1).
* RBUF_CTRL sets FATAL, so ``csr_irq`` rises with IRQ_ENABLE at its reset
  value (section 7.2).
* A fill depends neither on read buffer room nor on read data that the
  replicas have not taken (section 3.3).
* A read or fill that waits is issued however many writes complete
  meanwhile, where a fabric rule applied (section 3.4).
* A core reset never presents a request on the memory port that was not
  pushed whole before it (section 10).

Releases 1.10 and 1.11 read 0x5D0B0106, and release 1.12 reads
0x5D0B0116. Revision 6 is release 1.9's register map and function with the
vote's waits of section 7.2, and release 1.12 has them with the write
buffer of 512 words (depth code 1).

Releases 1.13 and 1.14 read 0x5D0B0107, and release 1.15 reads
0x5D0B0117. Revision 7 is revision 6 with eight completion record slots
in the tracker, so that single-beat full-strobe writes are sustained at
one a clk_mem cycle (section 11).

The interrupt events are these. ``csr_irq`` is high while any bit of
IRQ_STATUS AND IRQ_ENABLE is set. IRQ_ENABLE bit 7 resets to 0, so
COUNT_SAT raises ``csr_irq`` only once software enables it.

.. table:: IRQ_STATUS bits

   ===  ===========  ==========================================================
   Bit  Name         Set when
   ===  ===========  ==========================================================
   0    FATAL        a fatal vote error occurs, or RBUF_CTRL is set (releases
                     1.9 to 1.15)
   1    RESYNC       a replica is flagged
   2    ECC_CORR     a read beat or a fill had a correctable error
   3    ECC_UNC      a read beat or a fill had an uncorrectable error
   4    WBUF_PARITY  a write buffer word had a parity error
   5    RBUF_CTRL    a read buffer control field had an uncorrectable error,
                     which is also fatal (the beat is still delivered, with
                     RRESP SLVERR and with the RID and RLAST as stored, which
                     may be wrong)
   6    MEM_RESP     the memory port returned BRESP or RRESP other than OKAY,
                     or a BID other than 0
   7    COUNT_SAT    an event was not counted, because ERR_CORR_COUNT,
                     ERR_UNC_COUNT or a RESYNC_COUNT byte would have passed
                     its maximum (release 1.1)
   ===  ===========  ==========================================================

COUNT_SAT is set in the cycle in which a counter drops an event: the
counter is already at its maximum, or one collector window brings more
events than the counter has room for. The event that brings a counter
exactly to its maximum does not set it. A write that clears a counter
leaves COUNT_SAT as it is. COUNT_SAT is not an error, so ERR_INFO does not
log it.

Events of a window count as arriving after a write in the same cycle, for
every bit of IRQ_STATUS. A W1C of bit 7 in the cycle in which a counter
drops an event therefore leaves COUNT_SAT set, and a counter write in the
same cycle as events clears the count first and then counts the events.

ERR_CORR_COUNT counts corrected codewords, and ERR_UNC_COUNT counts
uncorrectable ones and response errors. A read beat carries two
codewords, its 64-bit data word and its 8-bit control field, each
corrected on its own. A beat with both corrected counts two in
ERR_CORR_COUNT (release 1.2; release 1.0 and 1.1 count one), just as a
beat with both uncorrectable counts two in ERR_UNC_COUNT. Each of the two
counts saturates on its own, so at 0xFFFE such a beat takes the count to
0xFFFF and sets COUNT_SAT, and at 0xFFFF it sets COUNT_SAT and leaves the
count. The beat sets IRQ_STATUS bit 2 and is logged in ERR_INFO once, as
in release 1.1. A write buffer parity error counts once in ERR_UNC_COUNT,
also when ERR_INJECT bits 0 and 1 flip both data halves of one word.

The first count of such a beat is taken in the core cycle after the beat
leaves the read buffer's hold stage, like any corrected event. The second
is owed by the read buffer and taken in the first later core cycle in
which no corrected event is taken, at most three core cycles after the
first. ERR_CORR_COUNT shows the first at the next clk_cfg edge and the
second at the same edge or at one of the next two. While a count is
owed, the read buffer launches no read beat from its store and no fill
beat, so a stream of such beats loses no count. Each such beat pauses launches for two to
six core cycles, which delays later read data by as much and leaves its
order unchanged.

ERR_INFO logs the first event since it was cleared. A logged event is a
core cycle in which any of IRQ_STATUS bits 0 to 6 is raised. Bits raised
in the same core cycle form one event, logged as the lowest of them.
COUNT_SAT and the owed second count of a beat with two corrected
codewords are not logged events, and neither is the FATAL bit that
RBUF_CTRL sets, so an uncorrectable control field is logged as RBUF_CTRL
with its RID as stored. The memory-side ID, ERR_INFO [8:4], is
the RID for events of a read beat or a fill, and 0 for write events and
for FATAL and RESYNC. The replica mask, [11:9], holds the flagged replica
for RESYNC and is 0 for the events of bits 2 to 6. For FATAL its value is
free.

OVERFLOW, ERR_INFO bit 30 (release 1.6), tells a single error from a
burst. It is set when a logged event arrives while the log is valid. This
includes the second of two logged events in the collector window that
fills an empty log, because the first has filled it. OVERFLOW is cleared
with the rest of ERR_INFO (a write of 1 to bit 31) and by ``rst_core_n``.
A memory-side reset alone leaves it unchanged. It is never set while the
valid bit is clear.

ERR_INFO and OVERFLOW change on the clk_cfg edge that takes the
collector window, which is the edge on which the event's IRQ_STATUS bit
is set. Every read whose data is taken after that edge returns the new
values. A clear in the same cycle as the window acts first, and the
window's events arrive after it, as for IRQ_STATUS. The table below gives
the outcome on one clk_cfg edge.

.. table:: ERR_INFO on one clk_cfg edge

   ==========  =======  ================  ==========================  ==============
   Log before  Clear    Logged events in  ERR_INFO fields and valid   OVERFLOW after
                        the window        after
   ==========  =======  ================  ==========================  ==============
   empty       no       none              empty                       0
   empty       no       one               that event                  0
   empty       no       two or more       the first of them           1
   valid       no       none              unchanged                   unchanged
   valid       no       one or more       unchanged                   1
   any         yes      none              empty                       0
   any         yes      one               that event                  0
   any         yes      two or more       the first of them           1
   ==========  =======  ================  ==========================  ==============

A clk_cfg window holds two core cycles, so it holds at most two logged
events. A write without bit 31 set, or with WSTRB bit 3 clear, leaves
ERR_INFO and OVERFLOW unchanged.

Error injection flips stored bits so that every check can be exercised in
the field. The bits of ERR_INJECT are listed below. Bits 0 to 2 act on
the next write buffer write. Bits 3 to 6 act on the next R beat of the
memory port to reach the read decoder, a read beat from the read buffer
or a fill beat from the fill crossing, as in release 1.8, in which both
pass the read buffer. Each bit clears itself when used.

.. table:: ERR_INJECT bits

   ===  ============================================================
   Bit  Effect
   ===  ============================================================
   0    flip data bit 0 of the next write buffer word
   1    flip data bit 32 of the next write buffer word
   2    flip address bit 3 of the next write buffer word
   3    flip data bit 5 of the next R beat (correctable)
   4    flip data bits 5 and 7 of the next R beat
   5    flip one control bit of the next R beat (correctable)
   6    flip two control bits of the next R beat
   ===  ============================================================

9. Clock stops
==============

Each functional domain can be stopped inside the block. ``stop_core_req``
and ``stop_mem_req`` are asynchronous levels. After a request rises, the
domain stops accepting new transfers, completes every handshake in progress
and waits until all its valid and ready outputs are low. For the memory
domain it also waits until every read and write issued on the memory port
has been answered. The domain's root clock gate then closes and the
acknowledge rises. When the request falls, the gate opens and the
acknowledge falls. The gate's latch keeps every clock pulse whole. clk_cfg
stops with clk_core, and ``cfg_phase`` keeps toggling during a stop, so
clk_cfg restarts in phase.

10. Resets
==========

``rst_core_n`` resets the core and configuration logic, and ``rst_mem_n``
the memory-side logic. Each asserts asynchronously and releases through a
two-flop synchronizer of its own domain. Each must be held low for at
least 64 ns (eight clk_mem cycles, nine clk_core cycles), so that the other
domain has seen it, isolated its side of every crossing and cleared it.
After release the domain's ports accept transfers again only once the other
domain is out of reset and, after a core reset, once the memory side has
reported that it has drained every response owed for earlier transactions.

A core reset also ends the configuration access in progress. From the
reset's assertion every configuration port output is low (``csr_awready``,
``csr_wready``, ``csr_arready``, ``csr_bvalid``, ``csr_rvalid`` and
``csr_irq``), also a B or R response that waited for its ready, and no
response for an access begun before the reset is offered after it. The
reset returns every register to its reset value, so a write whose B was
not taken leaves nothing behind it.

A memory reset alone leaves the core logic running. The core refuses new
AWs and ARs until the memory side is back, accepts and discards the rest of
any write burst already open, and ends every outstanding replica
transaction. Every write whose B has not left gets a B of SLVERR, also one
whose words had completed, and every read gets its remaining beats (RRESP
SLVERR, data 0). A beat that the memory port returned before the reset is
delivered with its data or ended as a remaining beat. Words still in the
window or the write buffer are not written. ``rst_mem_n`` also resets the
memory fabric, so no response is owed on the memory port after it.

A core reset alone leaves the memory logic running. Words still in the
write buffer when the memory side sees the reset, three clk_mem cycles after
its assertion at the latest, are discarded, and so are the words taken
from it and not yet presented on the memory port. A write already presented
on the memory port completes. An AR presented after the reset's assertion
is a read or fill that the core side handed over whole before it. In
releases 1.0 to 1.8 a core reset whose assertion meets the edge at which
a read or fill request is handed over can instead present a duplicate
read of an old address, or an AR with mixed fields. The memory side keeps
RREADY and BREADY high and discards the responses owed for earlier
transactions, then reports the drain to the core. A write channel that stays stalled therefore keeps the
ports closed after a core reset until the fabric takes the presented
write.

A memory reset during a core stop ends the memory side's stream as any
memory reset does: every word accepted before the reset and not yet
written to memory is dropped, and the core's outstanding writes end with
SLVERR. In releases 1.0 to 1.6 a word that the write buffer accepted in
the core cycle before the root gate closed for the stop is instead
published after the restart. The memory side then writes that stale
word with its old address and stays one word behind, writing each word
only once the next one is published, so for those releases ``rst_mem_n`` must not be asserted while the core
domain is stopped (integration notes, section 12). Releases 1.7 and 1.8
drop the word, and an error injection that the word took (ERR_INJECT) is
then used up without an error.

In shift mode (``test_mode`` = 1) the reset synchronizers are bypassed, so
the reset ports act on every flop directly.

11. Performance
===============

The figures below hold with the write buffer not full and the memory port
always ready, and are those that the testbench measures.

.. table:: Latency and throughput

   ==================================================  ======================================
   Quantity                                            Value
   ==================================================  ======================================
   Full-strobe write beat, port to write buffer        at most 7 core cycles
   Disagreement, port to ``lock_resync_req``           at most 5 core cycles, queueing aside
   Full-strobe writes voted                            one beat per core cycle
   Full-strobe writes sustained on the memory port     one per clk_mem cycle (1000 MB/s)
   ==================================================  ======================================

Releases 1.0 to 1.12 fetch completion records at most four ahead, and a
stream of single-beat full-strobe writes can then settle below the
table's rate. Release 1.11, with clk_core at 6.25 ns, sustains 0.931
writes a clk_mem cycle (931 MB/s) once such a stream has run for 2,000
core cycles. Releases 1.10 and 1.12, at 7.142 ns, can settle at 0.815
(815 MB/s) after the memory's B delay steps from one cycle to two.
Releases 1.13 to 1.15 fetch eight ahead and meet the table.
