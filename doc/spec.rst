=========================
Sense-DOB specification
=========================

Sense-DOB is the DMA ordering bridge of a fault-tolerant avionics processor.
It sits between three CPU replicas that run in lockstep and one memory
fabric. Every request beat of the three replicas is voted two of three, so a
single faulty replica can neither corrupt memory nor stall the others. Voted
writes are ordered per AXI ID, merged in a 16-word window or completed by a
SEC-DED read-modify-write, and moved from the core clock to the memory clock
through SRAM buffers. Read data returns through a second set of buffers and
is corrected before it reaches all three replicas.

The block is one flat level, ``sense_dob``, in IHP SG13G2, at 140 MHz on the
core clock and 125 MHz on the memory clock, with eight SRAM macros and about
32,000 standard cells. The ports, registers and the outcome of every
collision are given in the Sense-DOB interface reference, which is part of
this specification.

1. Function
===========

1.1 Data flow
-------------

Each replica drives an AXI4 subordinate port (32-bit address, 64-bit data,
4-bit ID). The port turns AW and W into one queue entry a write beat, with
the beat's word address generated from the burst, and AR into one queue
entry a read. The three request queues are held in flops. Their heads are
voted bit by bit, and a replica whose head disagrees is flagged to the
lockstep controller for resynchronization.

Voted write beats enter the merge window. A beat that hits a pending entry
of the same word and attributes is merged into it lane by lane, unless the
entry already holds beats of two other transactions. A full-strobe
beat that misses takes a free entry. A partial beat that misses takes a free
entry and a fill read of the word, and becomes ready once the fill returns.
The window writes its oldest ready entry to the write buffer, which crosses
to the memory clock. The memory manager reads the buffer, adds the SEC-DED
check bits on WUSER and writes each word as one single-beat, full-strobe
AXI4 write.

Voted reads wait until no window entry covers their address range, cross to
the memory clock through the request crossing, and are issued with the
replica's ARID once the write buffer ahead of them has drained to memory
and the read buffer has room for their beats. Fills cross in a request
queue of their own and take turns with the reads on the memory port's AR
channel. Read data returns through the read buffer and fill data through
a fill crossing of flops, so that a fill never waits for read data that
the replicas have not taken. Both are corrected on the core side and go
to the three replicas (reads) or to the window (fills). Releases 1.0 to
1.8 carry fills in the reads' request queue and read buffer (section
16.6).

The tracker keeps the transaction records. A write's B response is returned
once every memory write that carries one of its beats has completed. Write
transactions take one of 128 tags in AW order and their B responses leave
in tag order, which keeps the order of every ID and is stricter than AXI
asks. A port takes the first W beat of a transaction only when a tag is
sure for it and for every first beat already in its queue, so no voted
beat waits for a tag (section 16.3).

1.2 Units
---------

The units are listed below in data-flow order, with the clock they run on.
Their structure is described in the three unit chapters: the replica side
and top level, the buffers, crossings and memory port, and the clocks,
resets and configuration registers. The protocol models are described in
their own chapter.

.. table:: Units

   =====================  ===========  ====================================================
   Unit                   Clock        Function
   =====================  ===========  ====================================================
   dob_rep_port (x3)      clk_core     AXI4 subordinate, burst address generation,
                                       request queue, head register, first-beat count
   dob_voter              clk_core     two-of-three vote of the heads, open bursts and
                                       B/R ready, mismatch and lag detection, resync and
                                       readmission, free write tags
   dob_merge_window       clk_core     16 word entries, match, merge, allocation, read
                                       and fill request registers, drain register
   dob_tracker            clk_core     transaction records in two single-port SRAMs,
                                       B attribution and per-ID order
   dob_wbuf               both         write buffer control, Gray pointers, parity,
                                       attribute FIFO
   dob_req_cdc            both         read and fill request crossings, 8 entries each,
                                       ordered pointers
   dob_ecc_enc            clk_mem      (72,64) SEC-DED encoder
   dob_mem_mgr            clk_mem      AXI4 manager, AR turn of reads and fills,
                                       outstanding counts, completion crossing
   dob_rbuf               both         read buffer control, control-field code, fill
                                       crossing of 8 entries
   dob_ecc_dec            clk_core     (72,64) SEC-DED corrector
   dob_resp               clk_core     R and B delivery to three replicas
   dob_csr                clk_cfg      AXI4-Lite registers, error log, interrupt
   dob_csr_events         clk_core     event collection for the registers
   dob_clk_ctrl           roots        test muxes, root gates, stop handshakes,
                                       divide-by-2 gate
   dob_rst_sync           roots        reset synchronizers
   =====================  ===========  ====================================================

The SRAMs, clock gates, clock multiplexers and synchronizers are used only
through the wrappers ``dob_sram_1p``, ``dob_sram_2p``, ``dob_icg``,
``dob_clk_mux`` and ``dob_sync``.

1.3 Pipeline
------------

A full-strobe write beat passes the stages below. The stage numbers are core
cycles counted from the port handshake.

.. table:: Write beat pipeline

   =====  ====================================================================
   Cycle  Stage
   =====  ====================================================================
   C1     AW/W handshake, beat written into the replica queue or its head
   C2     heads voted, word address matched against the 16 entries, lanes
          merged or an entry allocated
   C3     oldest ready entry selected for drain, mismatch flag registered
   C4     drain register drives the write buffer, ``lock_resync_req`` registered
   C5-C6  spare, for a register stage that placement may need
   =====  ====================================================================

The loop of C2 runs from the three head registers through the vote, the
address match and the lane select back to the window entries in one cycle,
because back-to-back partial writes to one word must see each other. The
limit from the port to the buffer write is seven cycles, and five from a
disagreement to the resynchronization request.

Both limits are counted in core cycles as the table numbers them. The
cycle of the port handshake is cycle 1. The buffer write counts in the
cycle at whose end the write buffer SRAMs take the word. For the beat
above that is C5, because the write buffer registers the word at the end
of C4, so two more register stages would reach the limit. The request
counts in the first cycle in which ``lock_resync_req`` is high, which is
C4 for a flipped write bit. A beat that the replicas hand over in
different cycles is counted from the handshake that completes its
majority, that is the second of three replicas, or the later of two while
one is out. The one-cycle wait for a late third replica is therefore
latency, not back-pressure.

A beat's count leaves out the back-pressure cycles below, each cycle once
even where several causes meet.

.. table:: Back-pressure on the port-to-buffer path

   =================  ====================================================================
   Cause              Cycles left out
   =================  ====================================================================
   stop               every core cycle in which the core clock is stopped
   full write buffer  the drain register holds a word that the write buffer refuses (buffer
                      or attribute FIFO full, memory side not linked), or the beat's entry
                      is selected but cannot drain for that reason or for a full
                      completion queue
   fill wait          the beat's window entry waits for the fill of a partial write
   window refusal     the voted beat is not taken: no free entry, the ordering wait of
                      section 1.5, no free tag, or fill data being written into an entry
   queueing           the beat has been handed over, but an older entry holds the head of
                      a contributing replica's queue, or its entry is ready while an older
                      ready word drains
   merge              a later beat merges into the beat's entry while the entry is
                      selected, and so cancels its drain (section 1.5)
   =================  ====================================================================

Beats that a reset or the flush after a memory-side loss removes, and words
discarded after a fill error, are not counted. A disagreement is counted
from the handshake of the disagreeing beat, and stopped cycles and the
queueing of the table above are left out. A replica that is late or
silent is counted from the other replicas' handshake as cycle 1. It
disagrees once the one-cycle lag that the voter waits for (section 1.4)
has passed, and its request is high in cycle 5, for a W beat, a lone AR
and an AW alike (sections 16.2 and 16.4). In releases 1.0 to 1.8 a late
or silent read replica reaches its request in cycle 6, and a replica late
or silent on AW is never flagged.

An AR that the other replicas hand over in the same cycle as a W beat
enters their queues a cycle later. The voter therefore compares the ARs
taken in that cycle and waits for a missing one until ARREADY is high
again, so a replica silent on such an AR, or three or more cycles late
with it, also reaches its request in cycle 5 (section 16.4).

1.4 Voting and resynchronization
--------------------------------

A head that is missing while the other two are present is waited for one
cycle and then outvoted, and the missing replica is flagged. The open
write bursts of the ports (an AW held for its W beats) are compared in the
same way, so a replica silent or late on AW is flagged and the others go
on (section 16.2). A flagged
replica is left out of the vote at once, so throughput does not fall while
it is out. Readmission after the lockstep controller's handshake follows
section 7.2 of the interface reference. It closes all three ports until the
two healthy queues are empty, because a returning replica with an empty
queue would otherwise compare its next beat against older beats of the
others.

1.5 Ordering rules
------------------

Every memory-side write has AWID 0, so the fabric completes them in issue
order. The rules that keep memory equal to the voted write order are these.

* The window drains its oldest ready entry and passes over entries waiting
  for a fill. Later beats to such a word merge into its entry, so order per
  word holds.
* A beat that matches a pending entry's word but not its attributes waits
  in C2 until that entry is in the write buffer, because the two cannot
  merge and the later one must not reach memory first.
* A beat whose entry already holds beats of two other transactions waits
  in C2 in the same way, because a word's completion record lists two
  transactions at most.
* A beat that hits the entry selected for drain cancels the drain, and the
  entry is selected again with the merged lanes.
* A fill of window entry n uses ARID 16 + n, and the entry is freed only
  after its fill has returned, so a late fill can never land in a reused
  entry.
* Every fill and every replica read carries the count of words that have
  entered the drain register before it, and the memory manager issues it
  only when that many buffered words have been written and answered. AXI
  does not order a read behind an earlier write to the same word, so this
  is the only guarantee that a read-modify-write sees the last write.

A write's B response waits for every word that carries one of its beats,
not only for the word of its last beat, since the drain passes over
entries that wait for fills.

2. Memories
===========

The block holds eight SRAM macros of the PDK, each behind a wrapper. Every
BIST input is tied inactive, A_DLY and B_DLY are tied to 1, and every read
output is captured by a flop next to the macro's pins. The read access is
5.25 to 5.40 ns at the slow corner (two-port) and 5.13 to 5.26 ns
(single-port), which leaves about 0.9 ns of the core period for the capture
after uncertainty and OCV.

.. table:: SRAM macros

   ======================  ================================  =============================  =============
   Instance                Macro                             Role                           Clocks
   ======================  ================================  =============================  =============
   u_trk_ram0, u_trk_ram1  RM_IHPSG13_1P_256x32_c2_bm_bist   completion and read records,   clk_core
                                                             even and odd indices
   u_wbuf_ram0..2          RM_IHPSG13_2P_256x32_c2_bm_bist   write buffer, 256 words        A clk_core,
                                                                                            B clk_mem
   u_rbuf_ram0..2          RM_IHPSG13_2P_256x32_c2_bm_bist   read buffer, 256 beats         A clk_mem,
                                                                                            B clk_core
   ======================  ================================  =============================  =============

Each buffer is three macros side by side, one 96-bit entry. The entry
layouts are these.

.. table:: Buffer entry layouts

   ============  ===========  ==================================================
   Buffer        Bits         Field
   ============  ===========  ==================================================
   write buffer  [63:0]       data
                 [92:64]      word address [31:3]
                 [95:93]      parity of data [31:0], data [63:32], address
   read buffer   [63:0]       data
                 [71:64]      SEC-DED check bits from RUSER
                 [83:72]      RID, RRESP, RLAST and their own SEC-DED check bits
                 [95:84]      unused, written as 0
   ============  ===========  ==================================================

Only read beats pass the read buffer, so its RID has 4 bits. In releases
1.0 to 1.8 fill beats pass it too, with RIDs of 16 and up, and the RID
fields take [84:72] (section 16.6).

The write buffer has no room for check bits, since 64 data bits, 29 address
bits and 8 check bits do not fit in 96. The check bits are therefore
computed on the memory side after the buffer read, and the buffer itself is
covered by parity. A parity error on a data half writes the word poisoned
(its check bits with bits 0 and 1 inverted, which always decodes as
uncorrectable, whatever the data). A parity error on the address writes
nothing, since the address cannot be trusted. AWCACHE and AWPROT cross in a
small flop FIFO beside the buffer, with one entry per change of attributes.

3. Clocks
=========

3.1 Clock domains
-----------------

The four clocks are listed below. Setup uncertainty is 3% of each period and
hold uncertainty is 50 ps.

.. table:: Clocks

   =========  ==============================  =========  ===========  ==========
   Clock      Source                          Period     Setup unc.   Mode
   =========  ==============================  =========  ===========  ==========
   clk_core   port clk_core                   7.142 ns   0.214 ns     func
   clk_cfg    divide-by-2 gate of clk_core    14.284 ns  0.429 ns     func
   clk_mem    port clk_mem                    8.000 ns   0.240 ns     func
   clk_scan   port clk_scan                   40.0 ns    1.200 ns     shift
   =========  ==============================  =========  ===========  ==========

clk_core and clk_mem are asynchronous to each other. clk_cfg has a fixed
phase to clk_core, so paths between them are timed both ways without
synchronizers.

3.2 Clock structure
-------------------

Each functional root is a test multiplexer (``test_mode`` selects
clk_scan), then a root clock gate (``sg13g2_slgcp_1``, test enable on
``test_mode``), then the tree. The root gate is opened and closed by the
stop handshake. clk_cfg is made by a second gate beside the core gate, on
the same free-running root net. Its enable is a divide-by-2 toggle ANDed
with the core gate's open state. The toggle and ``cfg_phase`` are clocked
by the free-running root, so the phase of clk_cfg never freezes or slips
across a stop, and an external CSR transfer started on the free-running
clock keeps its full 7.8 ns budget. The generated clock is defined on that
gate's output with edges 1, 2 and 5 of clk_core. While the core reset is
held, the clk_cfg gate follows the core gate, so the configuration
registers see clock edges during reset. Nothing is launched in that
domain during reset, so the generated clock's definition still covers every
timed path. Register banks have their own clock gates (``sg13g2_slgcp_1``,
test enable on ``scan_en``).

3.3 Stop handshake
------------------

A stop request is synchronized on the free-running root clock of its
domain. The domain then stops accepting new work, completes every
handshake in progress, and closes its root gate only when all its valid and
ready outputs are low. The memory domain also waits until nothing is
outstanding on the memory port. The acknowledge then rises. Reopening is
the reverse. The gate's latch keeps every clock pulse whole, and the enables
come from registers on the free-running clock, so no gated clock can show a
pulse shorter than the period's high or low phase.

4. Resets
=========

4.1 Reset structure
-------------------

``rst_core_n`` resets the core and configuration logic, and ``rst_mem_n``
the memory-side logic. Each asserts asynchronously and releases through a
two-flop synchronizer on its domain's free-running root, placed at the
domain's load centroid, whose output reaches every flop of the domain within
one cycle. In shift mode ``test_mode`` bypasses the synchronizers, so the
reset ports control the flops directly.

Every crossing (buffer pointers and their synchronizer stages, the request
crossings, the fill crossing, the completion crossing) has state on both
sides. When one domain's reset asserts, the other domain sees it through a
synchronizer on its own free-running root, first isolates its logic from
the crossing, and only then clears its side. Clearing the far side
directly from the raw reset would change signals that the running domain
samples at arbitrary times. For the same reason the buffers, the request
crossings and the attribute FIFO step the pointer that the other side
samples at least one edge after the word or entry that it publishes, from a
register that this side's reset clears, so a push that meets the reset's
assertion is never published (section 16.8). Because the peer synchronizer runs on the free-running root, the far
side is cleared even while that domain's clock is stopped at its gate.

4.2 Minimum reset length
------------------------

Each reset must be held long enough for the other domain to see it, isolate
and clear, and for its own synchronizer to have been cleared. The steps and
their lengths are these.

.. table:: Minimum reset length

   ==================================================  ==============  ===============
   Step                                                rst_core_n      rst_mem_n
   ==================================================  ==============  ===============
   peer synchronizer, two stages                       2 clk_mem       2 clk_core
   isolate the peer's logic                            1 clk_mem       1 clk_core
   clear the peer's side of the crossings              1 clk_mem       1 clk_core
   total                                               32.0 ns         28.6 ns
   required length, with a factor of two               64 ns           64 ns
   ==================================================  ==============  ===============

Both resets are therefore specified at 64 ns, eight clk_mem cycles or nine
clk_core cycles. The factor of two covers the synchronizer's metastability
window and an edge that falls just after the reset's assertion.

4.3 One domain in reset
-----------------------

A domain that sees the other in reset never lets its ports accept a new
transfer. After a memory reset, the core ends every outstanding replica
transaction (section 10 of the interface reference). After a core reset,
the memory manager keeps RREADY and BREADY high and discards responses
until its outstanding counts reach zero, and the core keeps its ports closed
until that drain is reported. ``rst_mem_n`` also resets the memory fabric,
so no response is owed on the memory port after it.

4.4 Reset timing
----------------

Recovery and removal are timed at every register whose reset is released by
a synchronizer, in both functional domains and at every corner, and no
timing exception applies to the reset trees. The release is launched by the
synchronizer's last stage and is checked for recovery against the next edge
of the same clock, one period later (7.142 ns on clk_core, which also bounds
the clk_cfg registers, and 8.000 ns on clk_mem), so every flop of the domain
leaves reset in the same cycle. Removal is checked against the launching
edge itself.

The exceptions on the reset ports end at the synchronizers. The path from
each port into its synchronizer is bounded by one period of its domain, and
its hold check is waived because the assertion is asynchronous. The same
bound times the eight watch registers of the memory manager that are reset
by the OR of both ports: the isolation and clear requests and both stages of
each peer synchronizer. The first stage of a peer synchronizer samples the
other reset port and is followed by its second stage, and each of the other
six holds its reset value when that reset releases it, which the testbench
asserts at every release. In
shift mode the synchronizers are bypassed, so the ports reach every flop
within one scan period, and removal is not checked because the tester
changes the resets only between shifts.

5. Modes and scan
=================

The two modes are listed below.

.. table:: Modes

   =======  ==========  =======  ==============================================
   Mode     test_mode   scan_en  Clocks
   =======  ==========  =======  ==============================================
   func     0           0        clk_core, clk_cfg, clk_mem
   shift    1           1        clk_scan on every flop through the test muxes
   =======  ==========  =======  ==============================================

Scan is full, with 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``,
stitched by location after placement. No chain mixes the flops of the core
and memory trees, so no lockup latch is needed, and no chain ends on the
first stage of a synchronizer.

6. Floorplan and power
======================

6.1 Outline
-----------

The core is a rectangle with its width 1.4 times its height, sized so that
the standard-cell area at synthesis plus the macro area is 53% of the core.
The macros take 676,600 um2 (six two-port macros of 702.83 x 136.97 um and
two single-port macros of 416.64 x 118.78 um). With the plan's 620,000 um2
of cells, the core is 2.45 mm2, about 1,850 x 1,320 um. The outline is
computed from the first synthesis and then frozen.

6.2 Placement
-------------

The replica ports lie on the north edge, rep0 to rep2 from west to east,
each in AXI channel order, so each replica's queue sits under its own pins
and the three copies stay apart. The memory port is on the east edge, its
R and AR channels in the north part and its AW, W and B channels in the
south part. The configuration and lockstep ports are on the west edge, the
stop, phase and scan ports at its south end, and the clocks and resets at
the southwest corner.

The six two-port macros stand in a column near the east edge as three
facing pairs, their pin edges toward a shared channel of at least 70 um.
The north pair and the upper half of the middle pair hold the read buffer,
the rest the write buffer. A strip about 150 um wide between the column and
the east edge holds the memory manager, the encoder, the request crossing
and the memory-side pointers. The two single-port macros lie along the
south edge under the window, pins facing north. The voter and window are
in the centre and the configuration registers at the west edge.

6.3 Power grid
--------------

The power grid has Metal1 follow-pin rails, Metal5 horizontal straps that
cross every macro's Metal4 supply pins, and TopMetal1 vertical straps, which
are the block's supply pins. TopMetal2 is left to the chip. Signals route on
Metal1 to Metal5. The static IR drop is at most 3% of the supply on each
rail.

6.4 Clock distribution
----------------------

Every clock and reset enters at the southwest corner and the loads lie
north and east. The root gates of clk_core, clk_cfg and clk_mem stand
beside their test multiplexers in the corner, with the free-running
registers of the clock and reset controls. A trunk of buffers placed by
script carries each gated clock along the south side to the centre of its
tree, and the tree, also the project's own, reaches every clock pin of the
domain through the same number of cells, with at most 8 loads on any net;
each register bank's clock gate is cloned beside every group of its
registers. The reset synchronizers stand at the centre of their domain's
tree. The targets are an insertion delay of at most 2.7 ns and a skew of
at most 0.6 ns in each functional domain.

7. Budgets
==========

7.1 Timing
----------

The main timing budgets at the slow corner are derived below.

.. table:: Timing budgets

   =====================================  ==========  ==================================
   Path                                   Available   Derivation
   =====================================  ==========  ==================================
   core cycle                             6.928 ns    7.142 - 0.214 uncertainty
   replica input or output, inside        3.728 ns    6.928 - 3.2 outside
   memory input or output, inside         4.560 ns    8.000 - 0.240 - 3.2 outside
   CSR input or output, inside            6.055 ns    14.284 - 0.429 - 7.8 outside
   SRAM read to capture flop              about 0.9   6.928 - 5.40 access - setup and
                                                      5% derate
   C2 loop                                6.928 ns    estimated at 3.5 to 4.5 ns
   =====================================  ==========  ==================================

Every port has a register next to its pin, and no combinational path runs
from an input to an output. The voted B and R ready reach the three
replicas' output registers within the 3.7 ns inside budget, so those
registers lie near their pins. They hold equal values by design, and
synthesis keeps the three copies apart, since one merged register would be
a single point of failure driving three pin groups 600 um apart.

7.2 Throughput
--------------

The memory port carries one 8-byte word per clk_mem cycle, 1000 MB/s. The
replica ports vote one beat per clk_core cycle, 1120 MB/s, so under
sustained full-strobe writes the write buffer fills at 15 M words a second
and is full after about 17 us, after which the ports are held at the memory
rate.

7.3 Size
--------

The requirements estimate about 32,000 instances with replica queues of 8
entries, and accept depths from 6 to 10. ``QUEUE_DEPTH`` was set to 10 at
the first synthesis, since that depth came nearest the estimate in logic
cells (31,425, run 01), and it is not changed again. One queue entry holds
one beat (kind, ID, word address, length, size, burst, cache, prot, 64 data
bits, 8 strobes, last), and one entry more or less in each of the three
queues moves the logic count by about 810 cells.

The size is counted as logic cells of the synthesized netlist, without
buffers and tie cells, because buffers, ties and the clock tree depend on
settings. The planned size is that of the frozen RTL at ``QUEUE_DEPTH`` = 10,
measured on the synthesized netlist and the final layout of run 09 by
``make cell-counts``, and given in the table below. The logic count is above run 01's, which came
from an earlier RTL synthesized without the register keep policy.

.. table:: Planned size, frozen RTL

   ====================================  ========  ==============================
   Count                                 Cells     Source
   ====================================  ========  ==============================
   logic cells, buffers and ties aside   35,129    synthesized netlist
   all synthesized cells, macros aside   36,727    synthesized netlist
   registers                             11,562    synthesized netlist
   clock gates                           383       synthesized netlist
   placed instances, fill apart          52,567    final layout
   SRAM macros                           8         final layout
   ====================================  ========  ==============================

The final instances break down by the step that placed them as follows.

.. table:: Final instances by origin

   ====================================  ========  ==============================
   Instances                             Cells     Added by
   ====================================  ========  ==============================
   registers                             11,562    synthesis, swapped to scan
   logic gates                           22,201    synthesis, resized by repair
   clock gates                           1,248     synthesis (383) and their
                                                   clones in the clock trees
   clock tree buffers                    2,258     clock trees
   repair buffers                        9,655     design and timing repair
   gates remapped by repair              363       timing repair
   hold buffers                          851       hold repair
   port buffers                          1,185     port buffering
   tie cells                             3,207     floorplan, one for each tied
                                                   pin (tie fan-out repair)
   antenna diodes                        37        antenna repair
   total                                 52,567
   fill cells                            245,084   fill, not counted
   ====================================  ========  ==============================

8. Release 1.1
==============

8.1 Change
----------

Release 1.1 adds the interrupt COUNT_SAT (IRQ_STATUS and IRQ_ENABLE bit 7)
and raises the revision in ID to 0x01, as the interface reference gives.
ERR_CORR_COUNT, ERR_UNC_COUNT and the three RESYNC_COUNT bytes saturate
silently in release 1.0, so software that reads a saturated count cannot
tell that events were lost. Nothing else changes.

Release 1.0 is signed off and its layout is what the chip carries, so 1.1
is made as a functional ECO on 1.0's routed database, and no cell of 1.0
moves. The RTL and bench changes are patches under ``eco/release_1_1/``,
which make applies to a copy of the sources, so that the flow still
rebuilds release 1.0 from its own.

8.2 ECO targets
---------------

The targets below were set before the recorded ECO run. The patch is what
synthesis of the new RTL gives behind the changed registers, less what
the layout already computes: about 30 to 40 gates, three registers, a
clock branch of two buffers, a port buffer for the newly read write data
bit and a few tie cells. Timing repair may add cells only on the nets
that the patch touched. The setup margin is 50 ps, under 1% of either
period, and the hold margin 20 ps, half of release 1.0's smallest hold
slack.

.. table:: ECO targets

   ===========================================  ===========================================
   Item                                         Target
   ===========================================  ===========================================
   cells added by the patch                     at most 80
   cells removed by the patch                   at most 40
   cells added by timing repair                 at most 20
   spare cells                                  at least 200, in clusters at the
                                                configuration registers, voter, merge
                                                window and memory manager
   release 1.0 cells moved (cells_moved)        0
   nets rerouted (nets_rerouted)                at most 400
   setup slack, each mode and corner            not below release 1.0's by more than
                                                0.050 ns
   hold slack, each mode and corner             not below release 1.0's by more than
                                                0.020 ns, and never negative
   clock trees                                  insertion and skew within section 6.4
   scan                                         new registers in a chain, every chain
                                                shifts
   ===========================================  ===========================================

Run 10 met every target; its record (``runs/10_release_1_1_eco.rst``)
gives each measured figure beside its target.

8.3 Spare cells
---------------

Release 1.1 leaves a set of spare cells for later metal-only fixes, in
eleven clusters beside the units that are most likely to need one: three
at the configuration registers, two at the voter, three at the merge
window and three at the memory manager. Each cluster's centre is the
centroid of a group of that unit's cells, moved to the nearest tile with
room where the group sits in a crowded region. Every input is tied low
through a tie cell of its own cluster (at most eight pins a tie), and
every output is left open. A spare flop has D, CLK and RESET_B tied low,
so it stays reset and off the clock and reset trees, and a fix that uses
it connects all three.

.. table:: Spare cells per cluster

   ===============================  =====  =====  =====  =====  ======  ======  =====  ========  ====
   Clusters                         inv_2  buf_2  nand2  nor2   a21oi   o21ai   mux2   dfrbpq_1  ties
   ===============================  =====  =====  =====  =====  ======  ======  =====  ========  ====
   configuration registers (3)      4      4      4      4      2       2       3      3         8
   voter (2), merge window (3),     4      4      4      4      2       2       2      2         7
   memory manager (3)
   ===============================  =====  =====  =====  =====  ======  ======  =====  ========  ====

The set holds 270 spares and 80 ties, 4,015 um2 in all, which is 0.6% of
the free row area that release 1.0 leaves (658,000 um2 outside the
blockages), so the local density barely changes. One cluster of a unit
holds more than release 1.1's own patch needs (about 40 gates and three
flops), and each unit has two or three such clusters. The configuration
registers get one multiplexer and one flop more a cluster, because a fix
there is most often a new register bit with its write select. The mix
and count are given in ``flow/eco_spares.txt``, which the ECO stage and
the spare check both read.

Release 1.2 showed three faults of this plan (section 9.3). No cluster
lies near the read buffer's decoder output, where the flags that a read
buffer fix needs are computed, so a fix there taps long, loaded nets from
400 um or more away. Routing runs over the clusters on Metal2, so the
router finds no access to 37 spare pins once the other nets are held,
which rules out those spares and the spares on their ties. And the tie
wiring of a cluster runs on Metal3 and Metal4 beside signal routes, which
cost release 1.1's worst path 4.6 ps of coupling. The next spare set adds
two clusters at the read buffer's decoder output, keeps Metal2 and Metal3
routing off the clusters with routing blockages, keeps tie wiring on
Metal1 and Metal2, and is checked for pin access by the ECO's probe
(``flow/eco2.mk``) when it is placed.

9. Release 1.2
==============

9.1 Change
----------

Release 1.2 counts each corrected codeword in ERR_CORR_COUNT, and raises
the revision in ID to 0x02, as the interface reference gives. A read beat
carries two codewords, the data word and the control field, and releases
1.0 and 1.1 count a beat with both corrected once, although
ERR_UNC_COUNT already counts a beat with both uncorrectable twice.
IRQ_STATUS bit 2 and ERR_INFO are unchanged. Nothing else changes.

9.2 Shape of the fix
--------------------

The two corrections are apart only in the read buffer, where the data
word's decoder and the control field's check meet. Three shapes were
weighed.

.. table:: Shapes weighed

   ======================================  ==================================================
   Shape                                   Outcome
   ======================================  ==================================================
   collector window counts up to two a     the window count and the 16-bit saturating adder
   cycle                                   widen, which changes every sum bit; far more XOR
                                           capacity than a spare cluster holds
   read buffer holds the beat for a cycle  a fetch already under way would overwrite the hold
   to send the second event                stage, since the launch loop assumes that a held
                                           beat moves unless the output queue is full
   read buffer owes the second count and   chosen: two new registers, a fan-in of three
   launches no read while one is owed      signals, no change to the window or the adder
   ======================================  ==================================================

In the chosen shape, the read buffer keeps a 2-bit count of owed
codewords (``corr_owed``). A beat with both corrections adds one. The
collector counts a corrected codeword in every core cycle in which the
corrected event pulse is high or a count is owed, and an owed count is
settled in a cycle with the pulse low, so the collector takes at most one
a cycle and the window keeps its width. No read is launched while a count
is owed. Only the beat in the hold stage and the one being fetched can
then add to the count, so it never passes three, and it falls to zero
within six core cycles. The formal proofs in the verification plan show
both bounds. The second count is no event, so IRQ_STATUS and ERR_INFO see
a beat once.

9.3 Metal-only trial and the spare shortfall
--------------------------------------------

The fix was first built as a metal-only ECO on release 1.1's spare cells.
The patch, found by the cone search of release 1.1 followed by a rewiring
step (``scripts/eco_rewire.py``), is two rewired nets (the launch enable
and the collector's corrected count input), corrections of read-data bits
0 and 1 for the new ID, and the owed count's next-state logic, 18 gates
and two registers. Mapped onto spare types and assigned by distance, it
used 45 spares, and the router joined it on Metal1 to Metal3 with every
other net held (section 9.4). The frozen check passed with Via3 and all
layers above it unchanged.

Timing did not close. The owed count's increment needs the data word's
corrected flag and the read buffer's corrected event, which are computed
beside the decoder output near (1,100, 1,190) um and reach their other
loads through long wires on buffers that release 1.0 sized for those
loads. The nearest spare cluster lies 480 um away (memory manager 0), and
the spare flops with room on a clock leaf 600 to 900 um away. The best
trial missed setup at the slow corner by 0.976 ns on the owed count, and
the added taps slowed existing paths into ``u_rbuf.back_evt_id`` to
-0.293 ns. No spare buffer lies within reach of the decoder output to
isolate the taps, and without one no shape of the fix reaches the
register in time, since all need the same two flags.

.. table:: Shortfall of the spares in reach

   =========================  ======  =========================================
   Cell type                  Needed  Nearest spare to the decoder output
   =========================  ======  =========================================
   buffer                     2       480 um (memory manager 0)
   NAND2 or NOR2              2       480 um
   MUX2                       2       600 um (voter 1)
   DFRBPQ on a clock leaf     2       600 to 900 um from a leaf with room
   =========================  ======  =========================================

Release 1.2 is therefore made as a base-layer ECO with release 1.1's
method: the same rewired patch in new cells, placed by their connections
with every release 1.1 cell locked, and repaired and routed as in
section 8. Section 8.3 is revised for the next fix.

9.4 Masks
---------

The metal-only trial was planned to change Metal1 to Metal3 and Via1 and
Via2 only, five masks, because every new wire of the patch is short and
local and the spare pins are on Metal1. TopMetal1, TopMetal2, their vias
and the supply grid were to stay, and so were Via3 to Metal5, which carry
the long signal routes. Every net that the patch did not touch was held
as fixed wiring, so that the router could not move it. A touched net kept
its old wiring on Via3 and above, and the router joined its new wiring
below to that. The trial met this plan.

The base-layer ECO places new cells, so it changes the base layers under
them and may change any routing layer. Its router runs with release 1.1's
settings (Metal2 to Metal5). TopMetal1, TopMetal2 and the supply grid are
untouched by the ECO scripts, and the frozen check holds pins and ports.

9.5 ECO targets
---------------

The targets below were set before the recorded ECO run, from the trial
runs. They follow section 8.2, with the counts of this patch: about 20
gates, two registers and a clock branch of two buffers.

.. table:: Release 1.2 ECO targets

   ===========================================  ===========================================
   Item                                         Target
   ===========================================  ===========================================
   cells added by the patch                     at most 40
   cells removed by the patch                   at most 10
   cells added by timing repair                 at most 40
   release 1.1 cells moved (cells_moved)        0
   nets rerouted (nets_rerouted)                at most 300
   spare cells of release 1.1                   all 270 and their ties kept, tied and open
   setup slack, each mode and corner            not below release 1.1's by more than
                                                0.050 ns
   hold slack, each mode and corner             not below release 1.1's by more than
                                                0.020 ns, and never negative
   clock trees                                  insertion and skew within section 6.4
   scan                                         new registers in a chain, every chain
                                                shifts
   ===========================================  ===========================================

10. Release 1.3
===============

10.1 Purpose
------------

Release 1.3 is release 1.2's function laid out anew, from the floorplan
to the GDS, for less power and area. It keeps release 1.2's die, core
outline, pins and pin order, so that the chip takes it in place of
release 1.2, and its netlist is release 1.2's resynthesized netlist: the
RTL, the bench and the model are unchanged, ID reads 0x5D0B0102, and
release 1.3 is told apart by its sums and its hand-off views. Releases
1.0, 1.1 and 1.2 stay rebuildable byte for byte.

10.2 Where release 1.2's power and area go
------------------------------------------

``make breakdown RELEASE=1.2`` (``scripts/power_breakdown.py``) reads the
sign-off run's power table and activity (run 11), the final DEF and the
instance names of the flow's stage databases. The register clock pins are
the registers' internal power per clock edge, measured on the registers
whose output never toggles, times each register's clock edges; the clock
nets are the switching power that the clock gates and buffers drive,
register clock pins included. The clock gating efficiency is the share
of register clock edges that the gates stop.

.. table:: Release 1.2 power on the sign-off workload (typical corner)

   ===========================  ========  ======
   Class                        mW        Share
   ===========================  ========  ======
   clock gates                  3.45      4.1%
   clock buffers                10.72     12.8%
   clock nets                   8.38      10.0%
   register clock pins          19.45     23.3%
   registers' data              11.13     13.3%
   logic                        3.27      3.9%
   repair buffers               3.03      3.6%
   hold buffers                 0.35      0.4%
   port buffers                 0.29      0.3%
   SRAM macros                  23.37     28.0%
   leakage                      0.02      0.0%
   total                        83.46
   ===========================  ========  ======

The clock gates stop 71.0% of the registers' clock edges. The clock tree
(gates, buffers and nets) takes 22.55 mW, more than the logic, the
registers' data and every buffer of repair together. Within it the 231
level buffers above the gates take 8.44 mW and the 325 leaves of the
ungated registers 5.33 mW, all at the full clock rate, and the 1,248 clock
gates 3.71 mW: each of the 1,248 is a sink of the free-running tree,
because release 1.0's tree cloned a bank's gate beside every group of
eight registers.

.. table:: Release 1.2 instances and area by origin

   ===============================  ========  ===========
   Origin                           Cells     Area (um2)
   ===============================  ========  ===========
   registers                        11,567    735,378
   logic gates                      22,241    223,407
   gates remapped by repair         374       3,594
   clock gates                      1,248     38,494
   clock tree buffers               2,262     52,772
   repair buffers                   9,674     71,411
   hold buffers                     852       11,249
   port buffers                     1,185     8,735
   ties                             3,208     23,282
   antenna diodes                   37        201
   placed, spares and fill apart    52,648    1,168,524
   spares and their ties            350       4,015
   placed, fill apart               52,998    1,172,540
   ===============================  ========  ===========

.. table:: Release 1.2 repair buffers by what made them

   ==========================================  =======  ===========
   Cause                                       Cells    Area (um2)
   ==========================================  =======  ===========
   slew and capacitance during placement       5,893    41,767
   fan-out (the kit's limit of 8)              1,943    14,410
   setup, after the clock tree and at          1,512    11,126
   global routing
   maximum slew                                249      3,250
   capacitance                                 63       708
   after the last stage listed (the ECOs)      14       151
   ==========================================  =======  ===========

By the nets that they drive, the repair buffers serve the scan enable
(1,357), logic into the merge window (1,431) and into the replica queues
(about 1,350), the tracker (552) and the memory manager (307). Of the
3,208 ties, about 1,600 drive SRAM test, mask and unused data pins one a
pin, and the rest hold the reset pins of registers without a reset, six
pins a tie.

10.3 Targets
------------

The targets were set from the breakdown, before the recorded run. The
power and area targets are goals of release 1.3's sign-off configuration
(``signoff/sense_dob_r13.toml``), with the placed instances as a goal on a
formula of the placed cells less the spare set.

.. table:: Release 1.3 targets

   ===========================================  ===========================================
   Item                                         Target
   ===========================================  ===========================================
   power_mw, same workload and corner           at most 75.1 mW (10% below 83.46)
   standard-cell area, cell_area_um2            at most 1,113,900 um2 (5% below 1,172,540)
   placed instances, spares, their ties and     at most 47,380 (10% below 52,648)
   fill apart
   setup and hold, every mode and corner        at least 0, same OCV and uncertainty
   insertion delay and skew, each functional    at most 2.7 and 0.6 ns, by the project's
   domain                                       clock-tree check
   recovery, removal, one-cycle reset release,  as for release 1.2
   clock slew, port budgets, IR drop, pin
   sides, layers, nothing on TopMetal2
   stop-restart run                             release 1.2's counts, no pulse violation
   die, core outline, pins, pin order           release 1.2's (frozen check), with 53%
                                                utilization at the start
   ===========================================  ===========================================

10.4 Recovery by class
----------------------

Release 1.3 is built by ``make r13`` (``flow/release_1_3.mk``) with release
1.0's settings and scripts, and these changes, each for a cause in the
breakdown (``flow/config_1_3.mk`` and the files it names). Each was judged
on layouts to GDS with the project's clock-tree check and a sign-off run,
since the flow takes about three minutes from floorplan to GDS.

Clock trees (``flow/clock_tree_1_3.tcl``)
   Release 1.0 cloned a bank's clock gate beside every group of eight
   registers: 1,248 gates, each a sink of the free-running tree, over 231
   level buffers. In release 1.3 a gate stands at the centre of up to four
   of its bank's leaves and drives them; it is cloned only where the bank
   has more leaves, or where they spread so far that the gate's net would
   pass 32 fF (its span at Metal4's capacitance and each leaf's input),
   which keeps the gate's edge near 0.2 ns at the slow corner. The leaves
   are sg13g2_buf_2, sg13g2_buf_4 where their eight clock pins span over
   150 um and sg13g2_buf_8 over 250 um, in place of sg13g2_buf_8 for all;
   the first level above the gates is sg13g2_buf_8. The free-running
   tree so has 938 sinks in clk_core instead of 1,473, and 887 gates in
   all. The nets from the gates to their leaves are kept from the repairs.
   Fewer, lighter drivers made the tree slower, and three changes won the
   time back: the trunks, levels and gate nets, which reach no register,
   route on Metal4 and Metal5 (``flow/fastroute_1_3.tcl``), whose
   resistance is a quarter of Metal2's; the clk_core trunks take a buffer
   every 1,400 um instead of 600 um, 3 stages instead of 5; and the
   clk_cfg branch is brought to the median clk_core arrival instead of the
   earliest tenth (``flow/post_cts_1_3.tcl``), which keeps the
   configuration outputs' hold in shift mode. The clk_mem trunks keep
   600 um, since with the long stages that tree ended 0.55 ns before
   clk_core and the memory outputs missed hold in shift mode. Clock power
   fell from 22.55 to 13.40 mW.

Ties (``flow/share_ties.tcl``)
   After the last repair, every tie net that drives neither a flop reset
   nor a port is taken apart and its pins are grouped anew, at most eight
   (the kit's fan-out limit) within a span of 40 um, one tie each. The
   SRAMs' tied pins, one tie a pin in release 1.2, now share a tie with
   their neighbours on the macro edge. Flop resets keep the ties that the
   repairs gave them (six pins a tie), since a glitch there clears a flop
   and the repairs weigh those wires against switching neighbours. The
   repairs split shared ties again wherever they run after the sharing,
   so the sharing comes last. Ties fell from 3,208 to 1,823.

Repair buffers
   The breakdown puts 5,893 of release 1.2's repair buffers at placement
   (slew and capacitance, while the timing-driven placement buffers at
   overflow 0.3 and 0.18) and 1,512 at setup repair. Release 1.3 replaces
   the stock repair at global routing, which sized all cells and buffered
   paths that met (about 1,000 buffers for three failing endpoints), by a
   repair of the design limits and of the failing paths alone
   (``flow/post_grt_1_3.tcl``), and then recovers power on the paths with
   slack, keeping 0.1 ns of setup slack, with hold repaired again at
   release 1.0's margin. Repair buffers fell from 9,674 to 7,971, and the
   gates remapped by repair rose from 374 to 675.

Hold
   The margin stays 0.1 ns in the flow. The hold cells fell from 852 to
   782, with the tree's smaller skew; the repair already takes delay
   cells (sg13g2_dlygate4sd*) for most of them.

Port buffers
   The placement's repair had renamed the buffers of a few ports, and
   later repairs took them out. Release 1.3 keeps every port's buffer
   from repair after the clock step and buffers any input again after
   the power recovery.

RTL
   Unchanged. The gating efficiency stays 71.0%, and the register clock
   pins 19.1 mW, a quarter of the power. The registers that the power
   table shows clocked at the full rate (each replica's head register, the
   tracker's counts and the window's order bits) load every cycle by
   design, and the head register has a hold multiplexer instead of a gate
   because a gate's enable would carry the pop against the gate's early
   clock (``rtl/dob_rep_port.sv``); a gated head would need a new timing
   closure of the vote loop, which this release does not take on.

10.5 What did not serve
-----------------------

.. table:: Trials kept out of release 1.3

   ==============================================  ====================================================
   Trial                                           Result
   ==============================================  ====================================================
   gate drives up to 8 leaves over up to 400 um    clk_core insertion 3.38 ns: a single gate cannot
                                                   drive the net
   every leaf sg13g2_buf_2                         clock slew 280 ps at 309 register pins (limit 150
                                                   ps)
   leaves split to a span of 80 um                 1,306 gates and 4,077 tree buffers, area over its
                                                   target, insertion 2.90 ns
   tree builder above the gates                    insertion 2.92 ns, no better than the own levels
   double-width rule on trunks and levels          no gain at the levels, insertion 2.90 ns
   late leaves sized up after the tree             1,190 leaves grew, the gates slowed, insertion 2.92
                                                   ns
   timing-driven placement's buffers left out      the repair after placement added 7,237 buffers for
   (overflow share 0)                              1,009 fan-out faults, and more area
   flop-reset ties shared at 6 pins within 40 um   3,354 tie-high cells where the repairs left 1,866
   synthesis buffers removed at the floorplan      49,167 instances, insertion 2.734 ns
   ties shared before the clock step               the repairs split them again, 4,810 ties
   ==============================================  ====================================================

The trials on the placement's buffers, the flop-reset ties and the
synthesis buffers, with the clock tree itself, are the attempts on the
placed-instance target, which is missed: 49,143 against 47,380
(``signoff/pending``). The registers (11,567), logic gates (22,268 and 675
remapped) and port buffers (1,193) are the netlist's and the sign-off
rules', and the 7,971 repair buffers that remain are the limits' (the
kit's fan-out limit of 8 and the slew and capacitance limits at
placement).

10.6 Spares
-----------

Release 1.3's spare set follows section 8.3 as release 1.2 revised it
(``flow/spares_1_3.txt``, placed by ``flow/pre_grt_1_3.tcl`` before global
routing): release 1.1's eleven clusters and two at the read buffer's
decoder output, centred on the read buffer's output registers and the two
logic levels in front of them, 318 spares and 94 ties. Global routing
cuts Metal2 and Metal3 capacity over each cluster's box by 80%, so that
only nets with pins inside use those layers there, and each cluster's
ties stand among its spares. The ECO's pin-access probe (``make
r13-probe``), run on the final layout with every other net held, reached
every spare input; 12 spare outputs (of 318 spares) have no access point
on Metal2 and Metal3, against 37 pins in release 1.2, and are the
shortfall. ``make check-spares-r13`` holds the set to its mix.

11. Release 1.4, the 160 MHz grade
==================================

11.1 Purpose
------------

The faster part of the processor runs the chip clock unit at 160 MHz.
Release 1.4 is release 1.2's function (ID 0x5D0B0102) laid out anew from
release 1.3's flow and closed with clk_core at 6.25 ns. It keeps the die,
core outline, pins and pin order of releases 1.2 and 1.3, so that the chip
takes it in their place; macro places, placement and clock trees may be
new. Its netlist is release 1.2's resynthesized netlist, as release 1.3's,
and the bench, the model and the bench patches are the locked ones.
Releases 1.0 to 1.3 stay at 140 MHz and rebuildable byte for byte.

11.2 Clocks and constraints of the grade
----------------------------------------

.. table:: Clocks of the two grades

   =========  ====================  ====================  ==========================
   Clock      Releases 1.0 to 1.3   Release 1.4           Source
   =========  ====================  ====================  ==========================
   clk_core   7.142 ns (140 MHz)    6.25 ns (160 MHz)     chip clock unit
   clk_cfg    14.284 ns             12.5 ns (80 MHz)      divide-by-2 of clk_core
   clk_mem    8.0 ns (125 MHz)      8.0 ns                memory fabric, unchanged
   clk_scan   40 ns (25 MHz)        40 ns                 tester, unchanged
   =========  ====================  ====================  ==========================

One set of constraint files serves both grades. ``constraints/functional.sdc``
reads the clk_core period from the variable ``CORE_PERIOD`` where a run
sets it in the environment, and takes 7.142 ns otherwise; every figure
below that follows the core period is written from it, and clk_cfg follows
through its divider's edges. The layout of release 1.4 sets
``CORE_PERIOD`` = 6.25 (``flow/config_1_4.mk``), and so do its sign-off
modes (``signoff/sense_dob_r14.toml``) and every make run with
``RELEASE=1.4``. With the variable unset, the constraints that OpenSTA
writes back from func.sdc, shift.sdc and flow.sdc are byte for byte those
of the files before the change, so releases 1.0 to 1.3 read exactly as
before.

The locked limits were written for 140 MHz. Their periods are ceilings,
which 6.25 and 12.5 ns meet. Their setup uncertainty floors and port
budgets lie above the requirements' shares at the new periods, and they
bind: the grade is held to the stricter of the two.

.. table:: Figures derived from the periods, release 1.4

   ======================================  ===========  =====================================
   Figure                                  Value        Derivation
   ======================================  ===========  =====================================
   clk_core setup uncertainty              0.215 ns     3% of 6.25 is 0.1875; the locked floor
                                                        binds
   clk_cfg setup uncertainty               0.429 ns     3% of 12.5 is 0.375; the locked floor
                                                        binds
   clk_mem, clk_scan setup uncertainty     0.24, 1.2    3% of their periods, unchanged
   hold uncertainty                        0.05 ns      every clock
   replica port budget, outside            3.2 ns       45% of 6.25 is 2.81; the locked 3.2
                                                        binds, 2.835 ns inside
   memory port budget, outside             3.2 ns       40% of 8.0, unchanged, 4.56 ns inside
   configuration port budget, outside      7.8 ns       55% of 12.5 is 6.875; the locked 7.8
                                                        binds, 4.271 ns inside
   crossing bound, both ways               6.25 ns      the shorter period, clk_core's
   stop_core_req, rst_core_n bound         6.25 ns      one clk_core period
   stop_mem_req, rst_mem_n bound           8.0 ns       one clk_mem period
   reset release                           6.25 ns      one period on clk_core (clk_cfg
                                                        registers within it), 8.0 ns on
                                                        clk_mem
   SRAM read to capture register           about 0.05   6.035 - 5.40 access x 1.05 - 0.32
                                           ns           setup, before any clock offset
   latencies                               43.75 ns,    seven and five core cycles
                                           31.25 ns
   replica port rate                       1280 MB/s    one 8-byte beat a clk_core cycle
   memory port rate                        1000 MB/s    one 8-byte word a clk_mem cycle
   ======================================  ===========  =====================================

The SRAM read is the one budget that the grade leaves near zero: the
two-port macro's clock-to-output (5.25 to 5.40 ns at the slow corner, 5.55
to 5.60 ns with the 5% derate and the load of a short wire) and the scan
register's setup (0.32 ns) take all of 6.035 ns but about 0.1 ns. The
capture register must stand at the macro's pins with no cell between, and
the macro's clock must arrive no later than the register's.

11.3 Targets
------------

.. table:: Release 1.4 targets beside release 1.3's figures

   ===========================================  ===========================  ===========================
   Item                                         Target                       Release 1.3 (run 12)
   ===========================================  ===========================  ===========================
   clk_core period                              at most 6.25 ns (goal)       7.142 ns
   setup and hold, both modes, every corner,    at least 0                   setup +0.418, hold +0.083
   5% OCV                                                                    func and +0.035 shift
   insertion delay and skew in each             at most 2.7 and 0.6 ns       clk_core 2.687 and 0.421,
   functional domain, every clock pin,                                       clk_mem 2.362 and 0.294
   macros included (own check)
   recovery and removal, reset release          met within one 6.25 ns       recovery +1.093 ns
                                                period
   clock slew, IR drop, pin sides and layers,   as the locked limits         met
   nothing on TopMetal2
   latencies, vote-then-merge loop              at most 7 and 5 core         met, loop in one cycle
                                                cycles, loop in one cycle
   throughput                                   at least 1000 MB/s           1000 MB/s
   starting utilization                         in the outline check's band  53.2%
                                                at 53%
   power on the sign-off workload               at most 83.45 mW (goal)      73.66 mW at 140 MHz
   standard-cell area                           at most 1,163,000 um2        1,107,678 um2
                                                (goal)
   placed instances by origin                   recorded, no goal            49,143
   stop-restart run at 6.25 ns                  within 40,000 cycles, 200    17,680 cycles at 7.142 ns
                                                stops, 20 resets, nothing
                                                lost, no pulse violation
   ===========================================  ===========================  ===========================

The power goal is release 1.3's breakdown (run 12) with the dynamic power
of each clock domain scaled by its new frequency, plus 2%. ``make breakdown
RELEASE=1.3`` with ``--scale core=160/140`` (``scripts/power_breakdown.py``)
puts each register in the domain of the clock port that its clock pin
climbs to, each clock cell with the registers below it, each other cell
with the domains whose registers or ports reach it through logic, and each
two-port SRAM half in each port's domain, since the power table gives one
figure a macro. Release 1.3's 73.66 mW split into 57.02 mW of clk_core and
clk_cfg, 16.41 mW of clk_mem, 0.02 mW reached from both, 0.20 mW from no
register and 0.01 mW of leakage; 57.02 and 0.02 scaled by 160/140 give
81.81 mW, and 2% more 83.45 mW. The area goal is 5% above release 1.3's.

11.4 Release 1.3 at the grade
-----------------------------

Release 1.3's final layout, timed unchanged with the grade's constraints
and run 12's sign-off parasitics (``make paths RELEASE=1.3
PATHS_PERIOD=6.25``, ``scripts/failing_paths.tcl``), misses setup at 369
endpoints, all at the slow corner in func mode; the typical and fast
corners have none, and shift mode does not read the core period. The
script puts each failing endpoint in the first class that its worst path
matches: port (from an input or to an output port), reset (a recovery
check), crossing (between clk_core or clk_cfg and clk_mem), SRAM
(launched at a macro's clock pin), vote-then-merge (captured in the voter
or the merge window), and other.

.. table:: Release 1.3 at 6.25 ns, slow corner, func mode

   ================  =========  ===========  ================================  ==============================
   Class             Endpoints  Worst slack  Worst path                        Planned fix
   ================  =========  ===========  ================================  ==============================
   SRAM read         77         -0.474 ns    u_rbuf_ram0 B_DOUT[24] to         capture registers at the
                                             u_rbuf.hold_data[24]: macro       macro's pins, no cell between;
                                             clock 0.29 ns after the           macro clock from the tree's
                                             register's, a buffer and 0.36 ns  tap, delayed to just ahead of
                                             of slew on a long wire            its capture registers
   vote-then-merge   165        -0.382 ns    u_rep2.head[71] to                repair at 6.25 ns: the weak
   loop                                      u_window.entry_discard[6]:        cells that power recovery left
                                             sg13g2_buf_1 at 0.90 ns and       at 7.142 ns are sized again;
                                             other small cells on long wires   logic unchanged
   port              57         -0.338 ns    rep1_rready to                    repair at 6.25 ns, port
                                             u_resp.r_copy_valid[1]:           buffers kept
                                             sg13g2_nor2_1 at 0.90 ns
   other             70         -0.223 ns    u_window.entry_valid[11] to       repair at 6.25 ns
                                             u_tracker.cq_stage[7]
   crossing          0          met                                            none needed
   reset release     0          met                                            none needed
   ================  =========  ===========  ================================  ==============================

Every class but the SRAM read is a path that release 1.3 closed at 7.142
ns and whose cells its power recovery then downsized to keep 0.1 ns; its
cells, not its logic depth, miss the shorter period. The SRAM read is
structural: the macro's clock arrived 0.29 ns after its capture
register's, and a repair buffer and a long wire stood between them.

11.5 Closure, class by class
----------------------------

Release 1.4 is built by ``make r14`` (``flow/release_1_4.mk``) with
release 1.3's settings and these changes (``flow/config_1_4.mk``). Each
was judged after the clock step with ``scripts/failing_paths.tcl`` on the
stage database (wires estimated from placement), and then on a routed
layout with a sign-off run.

Speed grade
   The layout reads the constraints with ``CORE_PERIOD`` = 6.25, so that
   every repair (after placement, after the clock step and at global
   routing) and the power recovery work to the grade's period.

SRAM reads (``flow/sram_capture.tcl``)
   Every register whose data input an SRAM data output drives directly
   is placed at that pin, one row beyond the macro's halo, ahead of global
   placement, and held there (FIRM) through it, so that the timing-driven
   placement finds no long wire to buffer; it is freed before the scan
   stitch, which orders the chains by these places, and the detailed
   placement makes it legal beside the pin. 229 registers are so placed:
   the read buffer's hold register, the write buffer's capture register
   and the tracker's capture registers. A first trial that moved them
   after global placement found 153 of them already behind the placement's
   buffers, which stayed.

SRAM clocks (``macro_clock_tap``, ``macro_capture_lead``)
   Each macro's clock pin hangs on a buffer at the tap of its tree, ahead
   of every level, through a leaf of sg13g2_buf_4 at the macro, so that
   it arrives early (``flow/clock_tree_1_3.tcl``); the branch balancing
   after the tree then delays each port's clock to 0.1 ns ahead of the
   earliest register that takes that port's read data, or to the domain's
   early tenth where no register does (``flow/post_cts.tcl``). A first
   trial delayed the macros to the domain's early tenth, as releases 1.0
   to 1.3 do, which left the macro clock 0.31 ns after its capture
   registers' (-0.32 ns after the clock step). The offset costs the
   macro's own input paths (address, enables and write data into the
   macro, timed against the earlier macro clock) the same time on setup
   and gives it on hold; in release 1.4 their worst setup slack is 0.70
   ns (u_trk_ram1's address, slow corner) and their worst hold slack 0.15
   ns (u_rbuf_ram0's write address, fast corner), read by an STA query
   on run 13's sign-off database and parasitics with the grade's func
   constraints, which is not a make target. The skew
   target counts the macros' clock pins, which the project's check takes
   among the register clock pins.

Vote-then-merge loop, ports and the rest
   No change beyond the period: the repair after the clock step closes
   them, and the loop's logic is release 1.2's. No RTL change was needed,
   so the netlist is release 1.3's and equivalence and the RTL check run
   against release 1.2's resynthesized netlist, as for release 1.3.

11.6 Result
-----------

The results are those of the sign-off run of release 1.4 (run 13); the
run record gives the table at the start and at the end, and the power
and area breakdowns of releases 1.3 and 1.4 side by side.

.. table:: Release 1.4 at 6.25 ns, slow corner, func mode: worst slack by class

   ================  =========================  ===========================
   Class             Release 1.3 at 6.25 ns     Release 1.4
   ================  =========================  ===========================
   SRAM read         -0.474 ns, 77 failing      +0.093 ns
   vote-then-merge   -0.382 ns, 165 failing     +0.526 ns
   port              -0.338 ns, 57 failing      +0.223 ns
   other             -0.223 ns, 70 failing      +0.431 ns
   crossing          met                        +0.752 ns
   reset release     met                        +0.830 ns
   ================  =========================  ===========================

The SRAM read binds the grade: its worst path has the macro's clock at
2.38 ns (late) against the register's 2.21 ns (early), since the 5% OCV
derates the two branches below the tap in opposite directions, while the
balancing, on estimated wires, compares late arrivals on both sides. A larger
lead would move the macros to the early edge of the domain, where the
skew target counts them (section 11.7).

.. table:: Release 1.4 against its targets (run 13)

   ===========================================  ===========================  ======
   Item                                         Release 1.4                  Target
   ===========================================  ===========================  ======
   setup, func, slow / typical / fast           +0.093 / +1.215 / +1.759 ns  met
   setup, shift, slow                           +24.84 ns                    met
   hold, fast corner, func / shift              +0.078 / +0.017 ns           met
   clk_core insertion and skew (own check)      2.669 and 0.401 ns           met
   clk_mem insertion and skew (own check)       2.361 and 0.274 ns           met
   recovery, clk_core, func, slow               +0.831 ns in 6.25 ns         met
   clock slew at register pins, typical         136.0 ps                     met
   IR drop, VDD                                 0.164%                       met
   throughput, memory port                      1000 MB/s                    met
   disagreement to resynchronization request    5 core cycles                met
   starting utilization                         53.2%                        met
   power on the sign-off workload               75.71 mW                     met
   standard-cell area                           1,123,034 um2                met
   placed instances, spares and fill apart      50,700                       recorded
   stop-restart run at 6.25 ns                  18,285 cycles, 200 stops,    met
                                                20 resets, 6,270 beats, no
                                                violation
   ===========================================  ===========================  ======

11.7 Trials
-----------

.. table:: Trials kept out of release 1.4

   ==============================================  ====================================================
   Trial                                           Result
   ==============================================  ====================================================
   SRAM read registers moved after global          76 of 229 moved; the other 153 already stood behind
   placement, macro clocks to the domain's early   the placement's buffers. SRAM read -0.32 ns after
   tenth                                           the clock step (macro clock 0.31 ns after its
                                                   capture register's); every other class met there
   lead of 0.2 ns in place of 0.1 ns (a layout at  setup +0.175 ns (a port path binds), SRAM read
   four threads, from release 1.4's placement,     +0.195 ns, shift hold +0.027 ns; clk_core insertion
   judged by the sign-off slack check and the      2.694 ns and skew 0.496 ns by the project's check,
   project's clock-tree check)                     6 ps under the insertion limit; not taken
   ==============================================  ====================================================

12. Release 1.5, the smaller outline
====================================

12.1 Purpose
------------

A smaller member of the processor family has less room for the bridge.
Release 1.5 is release 1.2's function (ID 0x5D0B0102) at the 140 MHz
grade, laid out anew in a smaller outline: 62% utilization at the start
instead of 53%, with the aspect of 1.4. Its netlist is release 1.2's
resynthesized netlist, as in releases 1.3 and 1.4, and the bench, the
model and the bench patches are the locked ones. It keeps release 1.3's
ports, and each pin keeps its edge and its order along the edge, so that
the chip's wiring to the block keeps its order; the pins stand at new
places on the shorter edges. Releases 1.0 to 1.4 stay rebuildable byte
for byte. Release 1.5 is built by ``make r15`` (``flow/release_1_5.mk``,
``flow/config_1_5.mk``).

12.2 Outline
------------

The start netlist holds 823,888 um2 of standard cells and 676,577 um2 of
macros, 1,500,465 um2 in all. At 62% the core is 2,420,105 um2, and with
the aspect of 1.4 it is 1,840.7 x 1,314.8 um. The flow snaps it to the
rows (3.78 um) and sites (0.48 um), and the margin of two rows between
core and die stays.

.. table:: Outlines of releases 1.3 and 1.5

   ==========================  =======================  =======================
   Figure                      Release 1.3              Release 1.5
   ==========================  =======================  =======================
   die                         2,004.20 x 1,435.89 um   1,855.81 x 1,329.90 um
   die area                    2,877,811 um2            2,468,043 um2 (-14.2%)
   core                        1,988.64 x 1,417.50 um   1,840.32 x 1,311.66 um
   core area                   2,818,897 um2            2,413,874 um2
   core aspect                 1.403                    1.403
   utilization at the start    53.2%                    62.2%
   ==========================  =======================  =======================

The outline check (``scripts/check_outline.tcl``, ``make check-outline
RELEASE=1.5``) holds the start utilization to 62% within half a point,
and the aspect to 1.4 within 1%. The die-area goal of the sign-off
configuration is the die that 62% gives, at most 2,468,100 um2.

12.3 Floorplan
--------------

The floorplan keeps release 1.3's order of the data flow, which the
pins fix: replica ports on the north edge, rep0 to rep2 from west to
east, the memory port on the east edge with its read channels in the
north half, the configuration port and resynchronization on the west
edge, and clocks and resets at the southwest corner. ``flow/pins.tcl``
spreads the same pins in the same order over the new edges. The
sizes between the macros are derived again for the smaller core by
``flow/macros_1_5.tcl``, which finds the macros and the units' registers
by name.

.. table:: Macro places and channels (lower-left corners, um)

   ===============================  ===================  ===================
   Item                             Release 1.3          Release 1.5
   ===============================  ===================  ===================
   two-port column, x               1,069.52             968.30
   write buffer, y (orientation)    15.12 (MX), 222.09   the same
                                    (R0), 374.18 (MX)
   read buffer, y (orientation)     581.15 (R0), 733.24  the same
                                    (MX), 940.21 (R0)
   channel between facing pins      70 um                70 um
   east strip beside the column     224.0 um             176.9 um
   band above the column            347.9 um             242.0 um
   single-port macros, x            110.82, 542.58       104.94, 536.70
   window between west edge and     1,054.3 um           953.1 um
   column
   ===============================  ===================  ===================

Two-port column
   The six two-port macros stand in one column of three facing pairs on
   the south edge, the lower of each pair mirrored so that both pin edges
   face a channel of 70 um. The channel takes the address, data and
   control of both macros out of its ends, and so its width follows the
   pins, not the core. The write buffer takes the south pair and the lower
   half of the middle pair, next to the memory port's write pins, and the
   read buffer the rest, next to its read pins. The column is 1,062.1 um
   long with its halos, as before.

East strip
   The strip between the column and the east edge holds the memory
   manager, the encoder and the request crossing. Its width is their
   registers' area (96,927 um2 as scan flops) grown by 1.2 for the trees
   and repair, at 62% over the column's length: 176.6 um, and 176.9 um
   once the column snaps to the site grid, above the design review's
   floor of 150 um. Release 1.3's script sized it at 53% with a growth of
   1.3, which gave 224.0 um.

Band above the column
   The rep2 queue lies under its pins, which span the east third of the
   north edge, all of it above the column and the strip. The band between
   the column's top and the core's top is 242.0 um (234.5 um outside the
   halo). The queue's registers (about 106,700 um2) grown by 1.2 at 62%
   over the band's width need 232.8 um, and the script stops the
   floorplan if the band is short of that. This is the tightest size of
   the floorplan.

Single-port macros
   The tracker's two macros lie side by side on the south edge, pins
   facing north, with the eastern one against the column's halo, so that
   the tracker's logic lies between the merge window and the write
   buffer. The slot left at the west edge is 89.7 um wide. The clock and
   reset pins enter there and the clock roots stand in it, so it takes a
   soft blockage against other logic. It is wider than the TopMetal1
   strap pitch plus a strap's width, so that a strap of each supply feeds
   its rails, and the floorplan script stops if it is not (section 12.7).

Channels and halos
   Every macro keeps a hard halo of two rows (7.56 um). The stock macro
   step rings the macros with a soft blockage of 40 um, which in release
   1.3 covered the channels; at 62% that ring would take 254,000 um2 (15%)
   of the free area from global placement. Release 1.5 sets the stock
   ring to the halo and puts a soft blockage over each channel itself,
   so that global placement leaves the channels to the macros' pin wiring
   and the strip and the band are open to logic.

Units
   The voter and the merge window lie in the centre of the area between
   the west edge and the column, the replica queues under their pins, the configuration registers at the
   west edge and the clock and reset controls at the southwest corner, as
   in release 1.3. The netlist is flat, and the placer puts the logic by
   its connections within that frame.

Spares
   Release 1.3's revised spare set (``flow/spares_1_3.txt``, 13 clusters,
   two of them at the read buffer's decoder output) is placed by
   ``flow/pre_grt_1_3.tcl``, which finds each cluster's centre from its
   unit's registers, so the clusters follow the new floorplan unchanged.
   Their 318 spares and 94 ties take 4,705 um2, 1.10% of the free area
   at global routing (0.66% in release 1.3).

12.4 Power grid
---------------

The grid is release 1.3's script (``flow/pdn.tcl``) on the new core:
Metal1 follow-pin rails, TopMetal1 straps 4.0 um wide at a pitch of 75.6
um, which are the block's supply pins, and Metal5 straps 1.6 um wide at
a pitch of 30.24 um across every macro, joining the macros' Metal4
supply pins to TopMetal1. Nothing is drawn on TopMetal2. The chip feeds
the straps where its TopMetal2 lines cross them, 300 um apart
(``signoff/power_sources_1_5.toml``, written by ``make power-sources
RELEASE=1.5`` from the final DEF). The drop follows the current that a
strap segment and its rails carry, and the same power in 14% less area
raises that by 2,877,811 / 2,468,043 = 1.17: from release 1.3's 0.158%
(VDD) the estimate is 0.19% on VDD and less on VSS, against 3% each.

12.5 Targets
------------

.. table:: Release 1.5 targets beside release 1.3's figures

   ===========================================  ===========================  ===========================
   Item                                         Target                       Release 1.3 (run 12)
   ===========================================  ===========================  ===========================
   setup and hold, both modes, every corner,    at least 0                   setup +0.418, hold +0.083
   5% OCV, same uncertainty                                                  func and +0.035 shift
   insertion delay and skew in each             at most 2.7 and 0.6 ns       clk_core 2.687 and 0.421,
   functional domain, every clock pin,                                       clk_mem 2.362 and 0.294
   macros included (own check)
   clock slew                                   as the locked limits         met
   recovery and removal, reset release          met within one period        recovery +1.093 ns
   latencies, vote-then-merge loop              at most 7 and 5 core         met, loop in one cycle
                                                cycles, loop in one cycle
   throughput                                   at least 1000 MB/s           1000 MB/s
   IR drop, each rail                           at most 3%                   0.158% (VDD)
   signals on Metal1 to Metal5, nothing on      as the locked limits         met
   TopMetal2
   starting utilization                         62%, within half a point     53.2%
   die area                                     at most 2,468,100 um2        2,877,811 um2
                                                (goal)
   power on the sign-off workload               at most 75.1 mW (goal)       73.66 mW
   standard-cell area                           at most 1,130,000 um2        1,107,678 um2
                                                (goal)
   placed instances by origin                   recorded, no goal            49,143
   stop-restart run                             within 40,000 cycles, 200    17,680 cycles
                                                stops, 20 resets, nothing
                                                lost, no pulse violation
   ===========================================  ===========================  ===========================

The power goal is release 1.3's own target, 10% below release 1.2, and
the area goal is release 1.3's area plus 2%, which leaves room for the
repair buffers that a denser core calls for.

12.6 Risks of the denser core
-----------------------------

.. table:: Risks and how each is met

   ====================================  ==========================================================
   Risk                                  Measure
   ====================================  ==========================================================
   congestion in the channels, at the    soft blockages over the channels keep global placement
   macros' pin fields                    out; the channel width stays 70 um
   congestion at the north port field    816 replica pins at 2.26 um on Metal4 (2.44 um in
   (816 pins)                            release 1.3); judged at global routing
   congestion in the merge window        the window's address compares are the densest wiring of
                                         the block; the placer's swelling aims below the routing
                                         capacity (section 12.7)
   repair buffers on longer detours      release 1.3's repair of failing paths alone, then power
                                         recovery to 0.1 ns; the area goal leaves 2%
   hold buffers                          release 1.3's margin of 0.1 ns and delay cells, within
                                         the area goal
   free area taken by spares and their   1.10% of the free area at global routing; Metal2 and
   keep-outs                             Metal3 cut by 80% over each cluster's box only
   band above the column                 the floorplan script stops when the rep2 queue does not
                                         fit at 62%
   ====================================  ==========================================================

12.7 Closure
------------

Release 1.5 is built by ``make r15`` with release 1.3's settings and
scripts, and the changes of ``flow/config_1_5.mk`` and
``flow/macros_1_5.tcl``. Release 1.3's clock trees (``flow/pre_cts_1_3.tcl``
and ``flow/clock_tree_1_3.tcl``), the branch balancing
(``flow/post_cts_1_3.tcl``), the spares and their keep-outs
(``flow/pre_grt_1_3.tcl``), the repair of failing paths with power
recovery and shared ties (``flow/post_grt_1_3.tcl``) and the trunks'
layers (``flow/fastroute_1_3.tcl``) serve unchanged; release 1.4's SRAM
capture and macro clock lead are left out, since the 140 MHz grade gives
the SRAM read about 0.5 ns. Each idea was judged at global routing from
the routing usage, the gcell edges over their adjusted capacity (each
with free tracks, which the router reports apart from overflow), the
congested nets and the repair's slack, and detailed routing started once
the edges were few and the timing met. The flow takes about a minute from
the floorplan to global routing.

The table gives for each trial the placer's least feasible density (its
cell area over its free area, after the timing-driven buffering) with its
utilization at the start in brackets, and the gcell edges over their
adjusted capacity after the last repair at global routing.

.. table:: Trials of release 1.5 at global routing

   =====  ================================  ===========  ============  ========================================
   Trial  Change                            Placement    Edges over    Result
                                            density      capacity
   =====  ================================  ===========  ============  ========================================
   1      release 1.3's floorplan rules at  0.81 (77%)   15            congestion in the merge window and at
          62%, stock 40 um macro ring                                  the north edge; the ring takes 254,000
                                                                       um2 (15%) of the free area
   2      stock ring cut to the halo        0.69 (66%)   962           the channels fill with logic: 566 of the
                                                                       698 edges of the congestion report lie
                                                                       in them
   3      own soft blockages over the       0.73 (71%)   24            the narrow slots beside the tracker
          channels                                                     macros fill, six edges at the west edge;
                                                                       the window remains
   4      soft blockages over the slots     0.74 (71%)   42            every edge of the congestion report lies
                                                                       in the merge window
   5      placer's swelling aimed at 90%    0.74 (71%)   14            routed clean; every sign-off check
          of routing capacity                                          passed but the record, with the IR drop
                                                                       at 1.74% on VDD in the western slot,
                                                                       which no VDD strap crossed
   6      tracker pair against the column,  0.74 (71%)   10            routed clean, SIGNOFF PASS, IR drop
          one western slot of 89.7 um with                             0.17%; the final layout
          a strap of each supply
   =====  ================================  ===========  ============  ========================================

Global placement's free area excludes the soft blockages, so its density
is higher than the floorplan's: cells at the start fill 65.7% of the area
beside the macros and halos, and 71% of what global placement may use.
The repair at global routing met setup in every trial, with a worst slack
of 0.114 to 0.213 ns against its margin of 0.1 ns, and hold at its
margin; no endpoint failed at global routing in any trial, so the
failing-path table by class was empty at each, and the routed trials
were timed by the sign-off command.

Trial 5 passed every check of the sign-off command but the record,
which it did not write, and its worst IR drop, 1.74% on VDD, stood in
the 45 um slot west of the tracker macros, where
the clock roots and trunk buffers are placed by script: the TopMetal1
VDD strap nearest the slot fell on the macro, so the slot's rails were
fed only from afar. Trial 6 puts the tracker pair against the column's
halo, which leaves one slot of 89.7 um at the west edge with a strap of
each supply across it, and the drop fell to 0.17%. The floorplan script
stops if that slot is narrower than a strap pitch and a strap.

12.8 Result
-----------

The results are those of release 1.5's sign-off run; the run record
gives the trials, the congestion picture at global routing and the
breakdowns of releases 1.3 and 1.5 side by side. No RTL change was needed,
so the netlist is release 1.2's resynthesized netlist, and equivalence
and the RTL check run against it.

.. table:: Release 1.5 at 140 MHz, slow corner, func mode: worst slack by class

   ================  ===========  ===========
   Class             Endpoints    Worst slack
   ================  ===========  ===========
   SRAM read         229          +0.508 ns
   vote-then-merge   5,952        +0.545 ns
   port              5,560        +0.572 ns
   other             13,078       +0.681 ns
   crossing          303          +1.322 ns
   reset release     1,445        +1.396 ns
   ================  ===========  ===========

.. table:: Release 1.5 against its targets

   ===========================================  ===========================  ===========================
   Item                                         Release 1.5                  Release 1.3 (run 12)
   ===========================================  ===========================  ===========================
   setup, func, slow / typical / fast           +0.508 / +1.840 / +2.532 ns  +0.418 / +1.787 / +2.492 ns
   setup, shift, slow                           +24.83 ns                    +24.54 ns
   hold, fast corner, func / shift              +0.089 / +0.028 ns           +0.083 / +0.035 ns
   clk_core insertion and skew (own check)      2.664 and 0.501 ns           2.687 and 0.421 ns
   clk_mem insertion and skew (own check)       2.357 and 0.299 ns           2.362 and 0.294 ns
   recovery, clk_core, func, slow               +1.396 ns                    +1.093 ns
   clock slew at register pins, typical         112.3 ps                     120.0 ps
   IR drop, VDD / VSS                           0.17% / 0.08%                0.158% (VDD)
   throughput, memory port                      1000 MB/s                    1000 MB/s
   disagreement to resynchronization request    5 core cycles                5 core cycles
   starting utilization                         62.2%                        53.2%
   die area                                     2,468,043 um2                2,877,811 um2
   power on the sign-off workload               73.07 mW                     73.66 mW
   standard-cell area                           1,104,128 um2                1,107,678 um2
   final utilization                            73.8%                        63.3%
   placed instances, spares and fill apart      48,902                       49,143
   stop-restart run                             17,680 cycles, 200 stops,    the same counts
                                                20 resets, 7,141 beats, no
                                                violation
   spare probe                                  every input reached, 9       every input reached, 12
                                                outputs without access       outputs without access
   ===========================================  ===========================  ===========================

The smaller core shortened the wires: 3.48 m of signal wire against 3.76
m, clock buffers and nets 10.51 mW against 10.98 mW, and 7,751 repair
buffers against 7,971. Skew in clk_core rose to 0.501 ns, within the
target, between the configuration registers at the west edge (earliest)
and the rep1 queue under the north edge (latest). The earliest pins are
the clk_cfg branch, which the balancing after the clock step brings to
the median clk_core arrival on estimated wires: its mean arrival ends
0.172 ns before clk_core's, against 0.090 ns in release 1.3, while the
latest pins moved by less than 25 ps. The branch is not balanced again
after routing. Section 12.9 traces the skew further: the clk_cfg branch
is one of two early ends, and a lone clk_core leaf is the other.

12.9 Clock skew
---------------

The clk_core domain's skew of 0.501 ns has two early ends that arrive
together at 2.163 ns: the earliest clk_cfg register
(``u_csr.aw_word[7]``) and one clk_core register
(``u_rep2.ar_prot[0]``). The latest pin is ``u_rep1.g_entry[3].entry_q[34]``
at 2.664 ns. Moving either early end alone leaves the skew at 0.500 ns.
The figures below come from ``scripts/clock_branch_trace.tcl``
(``runs/notes/clk_cfg_skew_1_5.txt``), which traces each stage from the
clk_core port to these pins at the slow corner in func mode without OCV.
It uses the flow's own wire estimate on the clock step's database and
the hand-off extraction of the final layout. Its mean arrivals are late
arrivals, so its gaps differ by a few ps from the sign-off run's
mid-point means (0.180 against 0.172 ns in release 1.5).

The table below compares the clk_cfg branch with clk_core at each step.
The mean gap is the clk_core mean arrival less the clk_cfg mean, and the
residual is the clk_core median less the latest clk_cfg pin, which
the balancing after the clock step aims to bring to zero.

.. table:: clk_cfg against clk_core, slow corner (ns)

   ===========================================  ============  ============
   Figure                                       Release 1.3   Release 1.5
   ===========================================  ============  ============
   residual after balancing, flow's estimate    -0.039        +0.033
   mean gap, flow's estimate at the clock step  0.055         0.129
   mean gap, flow's estimate on the final       0.051         0.136
   placement
   mean gap, extracted                          0.095         0.180
   clk_core's own spread, extracted             0.405         0.500
   domain skew, extracted                       0.421         0.501
   ===========================================  ============  ============

clk_cfg branch
   The balancing chain (``flow/post_cts_1_3.tcl``) is built from
   sg13g2_buf_2 stages of 0.10 ns each, and so it stops within 0.05 ns
   of its target. In release 1.3 it stopped 0.039 ns late, and in release
   1.5 it stopped 0.033 ns early. This difference of 0.072 ns accounts for
   most of the 0.085 ns growth in the mean gap. The estimate then costs
   both releases the same 0.044 ns. Its clock wires carry 0.162 fF/um,
   against 0.117 to 0.135 fF/um extracted. The clk_cfg trunks run
   straight up the west edge at their estimated length (ratio 1.01), so
   the branch arrives 0.085 to 0.095 ns earlier than estimated.
   On the path to the earliest clk_cfg pin, 0.028 ns of the 0.085 ns is
   lost in the port and multiplexer stages that clk_core shares. The
   three trunk stages lose 0.027 ns, the root gate 0.012 ns, the chain
   0.009 ns and the leaf stages 0.009 ns. The clk_core trunks, levels
   and gate nets route 28 to 33% longer than estimated, round the SRAM
   column. This cancels the lower capacitance, so the clk_core mean
   arrives only 0.046 ns earlier than estimated. On the median clk_core
   path the levels gain 0.035 ns and the other stages lose 0.079 ns.
   Coupling adds at most 4.4 fF to any clk_cfg net. The divider's toggle
   register is not on the clock path, since clk_cfg is defined on the
   root gate's output.

clk_core early pin
   The leaf grouping of ``flow/clock_tree_1_3.tcl`` sorts clock pins to
   the west, east or north of the SRAM column by the column's edges
   before it tests the height. In the smaller core the rep2 read-address
   bank straddles the column's east edge above the column. The clock pin
   of ``u_rep2.ar_prot[0]``, 3.5 um east of that edge, is therefore
   grouped alone. It gets a gate clone and a leaf of its own, whose two
   stages take 0.26 ns, where the latest pin's take 0.59 ns. It is
   the only single-register leaf of the tree, and release 1.3 has none.
   The next clk_core pin arrives at 2.224 ns.

Either early end can be moved in the next layout, by scripts of its own
so that releases 1.3 and 1.5 stay rebuildable. The grouping should treat
every pin above the column's top as north. The clk_cfg branch
should be balanced again after global routing, on the global router's
parasitics, which see the layers and the detours. Its chain should aim
at the clk_core mean, which the port budgets count from, and end with a
finer stage. With both changes and the branch one stage later, this
layout's routed arrivals give a skew of about 0.44 ns. This is an
estimate and was not run, and hold in shift mode and the port budgets
must be checked again.


13. Release 1.6, OVERFLOW as a metal-only ECO
=============================================

13.1 Change
-----------

ERR_INFO holds the first logged event since software cleared it, so a
single error cannot be told from a burst, which an error handler needs
in order to choose between a retry and a resynchronization. Release 1.6
adds ERR_INFO bit 30, OVERFLOW, which is set when a logged event arrives
while the log is valid, and raises ID's revision to 0x03. The interface
reference, section 8, gives the bit's outcome on every clk_cfg edge.

The collector window spans two core cycles, and OVERFLOW must also catch
the second logged event of the window that fills an empty log. The
configuration registers see the window only as a whole, so the collector
gains one register on clk_core, ``u_csr_events.window_info_more``, set in
the window's second core cycle when both cycles have events. OVERFLOW
itself is ``u_csr.info_overflow`` on clk_cfg. No other register changes.

Release 1.6 is made on release 1.5's routed layout with release 1.5's
spare cells (section 8.3, clusters of section 10.6). Every cell keeps its
place and orientation, and only wires and vias change.

13.2 Patch on spare cells
-------------------------

The cone search of release 1.2's trial (section 9.3) compares release
1.5's final netlist with the synthesized netlist of release 1.6. The
patch is the next-state cones of the two new registers and of read-data
bits 0 and 30 of ``u_csr.csr_rdata``. Each gate is mapped onto the spare
types (inverter, buffer, NAND2, NOR2, AOI21, OAI21, MUX2, DFRBPQ), every
mapping is checked against the Liberty functions, and each mapped gate
takes a free spare, nearest first and then improved by swaps. The spares
whose pins release 1.5's probe found without router access are left out,
with every spare on the same tie. The assignment is written to the run
record before routing.

The connected patch is proved equal to the synthesized netlist by the
sign-off command's equiv check before any wire is drawn. A map with one
NAND2 gate placed on a free NOR2 spare must fail that check.

13.3 New registers, clock, reset and scan
-----------------------------------------

The netlist has no clock gate of synthesis, so every clk_cfg leaf hangs
below the configuration root gate ``u_clk_ctrl.u_cfg_gate`` alone, and
every clk_core leaf of the core tree below ``u_clk_ctrl.u_core_gate``
alone. The cfg gate opens on every clk_cfg edge while the core runs.
OVERFLOW can change only on such an edge, because its inputs are the
window, which the registers take on that edge, and a clear, which is a
write of the configuration port on clk_cfg. While the core is stopped,
the collector is stopped with it and the port is quiesced, so nothing can
change the bit. The same holds for ``window_info_more`` and the core
gate, which is open in every core cycle except during a stop.

A leaf takes at most eight sinks, the kit's fanout limit. In release 1.5
only 14 of 217 clk_core leaves and 6 of 22 clk_cfg leaves have room, and
the nearest clk_core leaf with room is 355 um from the collector. A flop's
clock wire therefore weighs twelve times a data wire in the assignment,
so that each spare flop lands beside a leaf with room, and the data wires
are long instead. This is a shortfall of the spare plan of section 8.3,
which places spare flops but reserves no room for them on the clock
trees: the next layout should leave a leaf of each tree beside each
cluster with room for its spare flops, so that a fix joins them to the
tree near the cluster at a known arrival. Each flop's reset pin joins the core domain's
synchronized reset tree, which resets the collector and the configuration
registers. Each flop joins a scan chain through a spare MUX2 on its D
pin, behind the nearest chain link of its own clock tree, with that
link's scan enable.

13.4 Masks
----------

The patch may change five masks: Metal1, Via1, Metal2, Via2 and Metal3.
The spare pins are on Metal1, and the new wires are local except those
to and from the core-domain flop, which Metal2 and Metal3 can carry.
Via3 to TopMetal2, the base layers and the supply grid do not change.
Every net that the patch does not touch is held as fixed wiring, so that
the router cannot move it, and a touched net keeps its old wiring on Via3
and above, to which the router joins its new wiring below. Release 1.2's
trial met the same plan (section 9.4). The frozen check holds the held
layers, the base layers, the ports, the pins and their order, and the
outline.

13.5 ECO targets
----------------

The targets below were set before the ECO run.

.. table:: Release 1.6 ECO targets

   ===========================================  ===========================================
   Item                                         Target
   ===========================================  ===========================================
   cells_added, cells_removed, cells_resized,   0
   cells_moved (sign-off frozen figures)
   spare cells used                             at most 40, every one reachable by the
                                                router
   nets rerouted (nets_rerouted)                at most 100
   masks changed                                Metal1, Via1, Metal2, Via2, Metal3 at most
   setup slack, each mode and corner            not below release 1.5's by more than
                                                0.050 ns
   hold slack, each mode and corner             not below release 1.5's by more than
                                                0.020 ns, and never negative
   new paths, setup at the slow corner          at least +0.5 ns
   new paths, hold at the fast corner           at least +0.05 ns
   clock trees                                  insertion at most 2.7 ns and skew at most
                                                0.6 ns (section 6.4)
   reset timing                                 recovery and removal met on every reset
                                                pin (own check)
   scan                                         both new registers in a chain, every chain
                                                shifts
   ===========================================  ===========================================

14. Release 1.7, a 512-word write buffer
========================================

14.1 Purpose
------------

The write buffer of releases 1.0 to 1.6 holds 256 words. Under sustained
full-strobe writes it fills in about 17 us, and a memory fabric that
stalls its write channel holds the replicas once about 256 words wait.
Release 1.7 is a derivative for chips whose fabric stalls writes for
longer: with the memory port stalled, the bridge takes a 4 KB DMA burst
(512 words) and the replicas are not held. It has release 1.6's function
(release 1.2's with OVERFLOW) at 140 MHz, clk_cfg 70 MHz and clk_mem
125 MHz, and a write buffer of 512 words on the kit's deeper macros. It
is a new layout in release 1.3's die and pins, the slot that releases 1.0
to 1.4 fill on the chip. Its RTL change is a patch after release 1.6's
(``eco/release_1_7/design.patch``), so that releases 1.0 to 1.6 stay
rebuildable byte for byte. It is built by ``make r17``
(``flow/release_1_7.mk``, ``flow/config_1_7.mk``,
``flow/macros_1_7.tcl``).

14.2 Memories
-------------

The block keeps eight macros. The write buffer becomes three two-port
512x32 macros, one 96-bit entry across the three as before. The tracker
needs room for more than 512 completion records (section 14.3) beside
its 256 read records. A single-port 512x32 macro reads in 6.38 to 6.52
ns, which does not fit one core cycle (below), and four 256x32 macros
would break the count of eight. The tracker therefore takes two
single-port 256x64 macros, which read within a core cycle like today's
and give each record index a 64-bit row with bit masks. The read buffer
is unchanged.

.. table:: SRAM macros of release 1.7 (slow corner, 1.08 V, 125 C)

   ======================  ================================  ===============  ===============  =======================
   Instance                Macro                             Size (um)        Read access      Role
   ======================  ================================  ===============  ===============  =======================
   u_wbuf_ram0..2          RM_IHPSG13_2P_512x32_c2_bm_bist   685.49 x 219.77  6.56 to 6.70 ns  write buffer, 512 words,
                                                                                               A clk_core, B clk_mem
   u_rbuf_ram0..2          RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  5.25 to 5.39 ns  read buffer, 256 beats,
                                                                                               A clk_mem, B clk_core
   u_trk_ram0, u_trk_ram1  RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  5.15 to 5.29 ns  completion and read
                                                                                               records, clk_core
   ======================  ================================  ===============  ===============  =======================

The macros take 927,111 um2, against 676,577 um2 in release 1.3. Every
read output is captured by a scan flop at the macro's pins. The budgets
below are taken at the slow corner with 5% OCV on the access, the
uncertainty of the capturing clock, and the capture flop's setup at the
output slew of the largest load in the macro's table (0.064 pF), which
the kit gives as 0.39 to 0.40 ns.

.. table:: SRAM read budgets at the slow corner

   ====================  =========  ==============================================  ==========
   Read                  Clock      Budget                                          Left
   ====================  =========  ==============================================  ==========
   write buffer, port B  clk_mem    8.000 - 0.240 - 6.70 x 1.05 - 0.40              0.325 ns
   tracker (256x64)      clk_core   7.142 - 0.214 - 5.30 x 1.05 - 0.40              0.963 ns
   tracker, 512x32       clk_core   7.142 - 0.214 - 6.52 x 1.05 - 0.40              -0.318 ns
   (not used)
   read buffer, port B   clk_core   7.142 - 0.214 - 5.41 x 1.05 - 0.40              0.848 ns
   ====================  =========  ==============================================  ==========

The write buffer's read leaves about 0.33 ns before the capture
register's clock offset. The 140 MHz layouts of releases 1.3 and 1.5
lost 0.43 to 0.5 ns between this kind of budget and routed slack, mostly
to a macro clock that arrived 0.29 to 0.31 ns after its capture
register's. Release 1.7 therefore uses release 1.4's remedy on every
macro: the capture registers stand at the macro's output pins from
before global placement (``flow/sram_capture.tcl``), inside the channel
blockage, so that the output net is a short wire and well under the
macro's load limit; and each macro's clock pin hangs at its tree's tap,
so that the branch balancing brings it 0.1 ns ahead of its capture
registers. The lead costs the same time on the paths into the macro's
inputs, whose setup is short or negative, from registers beside the
pins.

14.3 Tracker records
--------------------

Each drained word leaves a completion record, and each read a 12-bit read
record (ID, length). The window stops draining when the completion
records reach the room, and a word's record is retired when its memory
write completes.

.. table:: Completion record (24 bits)

   ========  ==========  ===================================================
   Bits      Field       Meaning
   ========  ==========  ===================================================
   [23]      discard     the word was dropped and completes without a write
   [22]      has_second  the word carries a second transaction's beat
   [21:15]   tag_first   tag of the word's first transaction
   [14:8]    tag_second  tag of the second transaction
   [7:0]     tag_limit   oldest tag that may still own an undrained word
   ========  ==========  ===================================================

Records cover every word past the window: the drain register, the
buffer and the memory side's words written but not yet answered. With a
room of 512, as a count sized to the buffer would give, the buffer would
stop near 506 words. Release 1.7 gives the completion records a ring of
1,024 and a room of 1,021, three short of full as before, because two
records can be on their way between the drain and the staging register.

A record index selects a macro by its bit 0, a row by its bits 8 to 1
and a field by its bit 9, so that a row holds the records of indices i
and i + 512. A read record index (ring of 256, as before) selects a macro
by its bit 0 and a row by its bits 7 to 1. A write sets only its field's
bits through the macro's bit mask, and a read returns the whole row, from
which the fetch buffer takes the field that its index names. With the
field on the index's top bit, the mask of a macro changes once a lap of
the ring. Without a write, the mask and data pins keep the staged
record's values rather than returning to zero. The two tracker macros
took 10.97 mW on the sign-off workload with the field on bit 1 and the
pins returning to zero, 10.24 mW with the pins held, and 9.33 mW with the
field on bit 9 (run 16), since each toggle of a mask or data pin costs
internal power in the macro.

.. table:: Tracker row layout (each macro, 256 rows of 64 bits)

   ========  ======================================================
   Bits      Field
   ========  ======================================================
   [23:0]    completion record with index bit 9 = 0
   [47:24]   completion record with index bit 9 = 1
   [59:48]   read record
   [63:60]   unused, never written
   ========  ======================================================

The records outstanding are bounded by what can lie past the window.
The buffer holds at most 512 words, its write and publish stages
included, since its full flag counts every accepted word until the
memory side reads it. The memory side holds at most 66 words taken from
the buffer and not yet taken by the core (``OWED_LIMIT``, the completion
crossing's 64 entries and the B queue's 2). With the drain register and
the two records on their way, that is at most 581 records, below the
room of 1,021. The room therefore never stops the drain: the buffer's
own full flag does, at 512 words.

14.4 Pointers, sequence counts and crossings
--------------------------------------------

Every count that is sized to 256 words follows the new depth.

.. table:: Widths that change

   ===============================  ==============  ==============  ==========================================
   Item                             Release 1.6     Release 1.7     Reason
   ===============================  ==============  ==============  ==========================================
   write buffer address             8 bits          9 bits          512 entries
   write and read pointers, their   9 bits          10 bits         512 entries and a wrap bit, full at 512
   Gray codes and synchronizers
   attribute FIFO word index        9 bits          10 bits         compared with the read pointer
   words handed, word base,         10 bits         11 bits         a read may wait behind up to 577 words,
   ``rq_wseq``, ``req_wseq``,                                       so the gap must stay below 1,024
   done count, gap
   completion record index          8 bits          10 bits         section 14.3
   tracker row                      32 bits         64 bits,        section 14.3
                                                    bit masks
   ===============================  ==============  ==============  ==========================================

The pointers cross between the clocks in Gray code through two-flop
synchronizers as before, one bit changing a step, and both sides of
every crossing are still cleared by either reset.

The write stage's SRAM write enable is cleared by the core reset alone,
so that a crossing clear never moves the macro's write pins next to the
edge that samples them. In releases 1.0 to 1.6 the same register marked
the word for publication, and a memory reset that passed while the core
clock was stopped, with a word accepted in the cycle before the stop,
left it set: after the restart the word was published as one that the
memory side had not been cleared of, and the memory side then wrote a
stale entry and ran one word behind. Release 1.7's proof found this
(doc/verification.rst, section 12). In release 1.7 a copy of the enable
that the crossing clear also clears marks the word for publication, so a
word accepted before the clear is written to the macro, which no reader
points at, but never published.

A read or fill request
waits in the request crossing while its count is ahead of the words
completed, a comparison modulo 2,048. A request that waits on ARREADY
or for read buffer room while more than 1,024 later writes complete
would see its count as ahead again and wait for the count to come
round. At the 64 writes that the memory side may have unanswered, a
wait on ARREADY needs the fabric to refuse the AR for over 1,024 write
completions, which the integration notes exclude. A wait for read
buffer room needs the replicas to hold the data of earlier reads for as
long. Release 1.9 remembers a request once its count is reached
(section 16.7), and release 1.7 keeps the rule.

14.5 Limits below 512
---------------------

The buffer holds 512 words, but other limits bind first for some
traffic, and they stay as they are.

.. table:: Limits that stay below 512 words

   =====================================  ========  ====================================================
   Limit                                  Value     Effect
   =====================================  ========  ====================================================
   write tags                             128       every write transaction takes a tag until its B
                                                    response leaves, and a burst needs one tag. A first
                                                    beat without a free tag waits in the vote stage, so
                                                    each port takes up to 11 more single-beat writes
                                                    (queue and head).
   memory writes outstanding              64        words taken from the buffer and not yet answered
                                                    (``WRITE_LIMIT``); the buffer keeps filling behind
   read records                           255       outstanding reads, as in release 1.6
   attribute FIFO                         4         changes of AWCACHE or AWPROT in the buffer
   =====================================  ========  ====================================================

Release 1.9 holds a first beat without a sure tag at the port instead,
with WREADY low (section 16.3). Release 1.7 carries that fault and the
others of section 16.1.

14.6 Fill with the memory port stalled
--------------------------------------

With AWREADY and WREADY held low at the memory port and 16-beat
full-strobe bursts of one ID on all three replicas, the words that the
replicas complete before their first WREADY falls are the words that
each stage can hold.

.. table:: Words held with the write channel stalled

   ==================================================  =====
   Stage                                               Words
   ==================================================  =====
   memory side: issue registers, queued word, capture  3
   write buffer, its write and publish stages          512
   included
   drain register                                      1
   merge window                                        16
   head register                                       1
   replica request queue                               10
   total W beats taken on each replica port            543
   ==================================================  =====

The buffer reaches 512 because no record or tag limit binds before it:
the 543 words are 34 transactions of the 128 tags, and 516 records of the
room of 1,021. Release 1.6's RTL takes fewer, since its completion room
of 253 binds before its buffer of 256 is full. Once the port opens, every
word reaches memory once and in order, and the B responses follow in AW
order.

A read (or a fill) is issued only after every word handed to the buffer
before it has been written and answered. That is at most 577 words: 512
in the buffer, 1 in the drain register and 64 taken by the memory side
and not yet answered (``WRITE_LIMIT``). With the write channel stalled
the memory side holds 3 of them, so a read behind a full buffer waits
for 516 words. For an always-ready memory port the wait is those words
at one a memory cycle plus the last B latency; a stalled write channel
bounds it by nothing.

14.7 ID
-------

ID's revision byte is split: bits [3:0] are the function revision (3,
OVERFLOW, as in release 1.6) and bits [7:4] the write buffer depth code
(0 for 256 words, 1 for 512 words). Release 1.7 reads 0x5D0B0113.
Software that sizes a DMA burst or a read's wait reads the depth from
ID, and releases 1.0 to 1.6 read depth code 0.

14.8 Floorplan
--------------

The die, core, ports, pins and pin order are release 1.3's, frozen
against its final DEF: die 2,004.20 x 1,435.89 um, core 1,988.64 x
1,417.50 um. The first synthesis of release 1.7 (828,120 um2 of cells)
and the new macros (927,111 um2) fill 62.3% of this core, against the
requirements' 53%, because the macros alone grow by 250,534 um2 while the
core is release 1.3's. The outline check holds the start utilization to
62.3% within half a point, as release 1.5's holds it to 62%.

Release 1.3's column does not fit. Its three facing pairs of three
219.77 um macros and three 136.97 um macros make it about 1,325 um of the
1,417.5 um core height with its halos, which leaves no band for rep2's
queue under its pins (233 um in release 1.5). The macros are therefore
arranged again from the data flow and the pin sides. Two floorplans were
judged at global routing (run 16); the second, floorplan B, is the
release's.

.. table:: Floorplans judged at global routing (run 16)

   ========================================  ===========  ==========  ==========================================
   Floorplan                                 Overflow     Setup at    Cause
                                             (tracks)     GRT         
   ========================================  ===========  ==========  ==========================================
   A1: east column of wbuf0 to wbuf2 and     1,441        met after   tracker pair's channel mouths (854), the
   rbuf0, read buffer pair beside it,                     repair      junction of the two upper channels
   tracker pair facing across 50 um                                   
   A2: A1, trackers both facing north, a     4,815        met after   the corridor drew the north to south
   100 um corridor between the columns                    repair      wiring of the centre into 100 um
   A3: A2 with the columns two halos apart,  635          met after   the merge window split across the macro
   upper channel 90 um                                    repair      wall; its halves wire through the gap
   B1: write buffer column east, read        604          met after   configuration strip of 54 um beside the
   buffer column west above the trackers                  repair      read column; tracker channel under it
   B2: B1 with a 150 um configuration strip  3            met after   
   and a 70 um channel over the trackers                  repair      
   ========================================  ===========  ==========  ==========================================

Floorplan A put both buffers' macros in a wall across the middle of the
core, between the replica queues in the north band and the window's
drain to the write buffer in the south, and the window was placed half
on each side. Floorplan B keeps the centre open from the south edge to
the replica queues, as release 1.3's column did, and puts the macros on
the east and west sides.

Write buffer column
   wbuf0 (MX) and wbuf1 (R0) face each other across a 70 um channel on
   the south edge, and wbuf2 (MX) stands above them with its pins facing
   north into open logic under half a channel's soft blockage. The
   column's west mouths face the window, which drains into it, and its
   east side faces the memory manager in the strip and the write
   channel's pins in the south half of the east edge.

East strip
   The strip between the column and the east edge holds the memory
   manager, the encoder and the request crossing. With the column only
   767 um high, the memory side's logic also fills the open area above
   it, where the read and AR channels' pins and their registers lie, so
   the strip is sized over the core's height and held to the design
   review's floor of 150 um.

Read buffer column
   rbuf0 (MX) and rbuf1 (R0) face each other across a 70 um channel at
   the west side, above the tracker macros, and rbuf2 (MX) stands above
   them facing north. Their core side reads out of the channel's east
   mouth toward the response unit and the replicas' R registers, and
   their memory side takes the read channel's beats across the core, 80
   wires on clk_mem. The clk_mem tree reaches the column from the clock
   corner below it.

Configuration strip
   A strip of 150 um between the read column and the west edge carries
   the configuration port's pins, which lie along the column's height,
   north and south to the configuration registers. Sized from the
   registers' area (54 um), it was 400 tracks short at global routing.

Tracker macros
   The two 256x64 macros stand on the south edge, one above the other,
   both with their pins facing north. The lower one's pins face a 50 um
   channel under the upper one, and the upper one's a 70 um channel
   under the read column, both with mouths at each end. Their east edge
   stands 100 um west of the write buffer column, so that the write
   channel's west mouth faces the window.

North band
   The band above the read column is 514 um high across the core and
   holds the three replica queues under their pins (312 um of their
   registers at the start utilization with a growth of 1.2), the
   voter's head registers, the replicas' R and B registers, and in its
   east end the memory port's AR and upper R registers.

Slot and halos
   The clock and reset roots take a soft-blocked slot one TopMetal1
   strap pitch wide at the southwest corner. Every macro keeps a hard
   halo of 7.56 um, and each channel a soft blockage against global
   placement; the capture registers stand at the pins before it runs.

Clock reach
   Both clocks must reach all six two-port macros within 2.7 ns, and
   the macro clock pins hang at their trees' taps, which the balancing
   delays to the early part of the domain. The insertion is therefore
   set by the registers farthest from the clock corner, the replicas' R
   and B registers at the northeast corner, as in release 1.3.

Power grid
   The grid is release 1.3's script on the same core. Its Metal5 straps,
   30.24 um apart, run across every macro. The macros' VDD and VSS pins
   are Metal4 stripes over their whole height, and their array supply
   (VDDARRAY) covers a band of 73 um (tracker), 84 um (read buffer) and
   166 um (write buffer) of the macro's height, so at least two straps
   cross every band. The static drop target is 3% per rail, and the
   TopMetal2 spacing check runs as before.

14.9 Clock trees
----------------

The clock tree script is release 1.3's, with release 1.4's macro clock
tap, which now leaves the tap room among the trunk's eight loads when
the levels would fill them. The sign-off record gives each domain's
insertion and skew with the cause of its early end.

14.10 Targets
-------------

The targets below were set before the layout run.

.. table:: Release 1.7 targets

   ===========================================  ================================================
   Item                                         Target
   ===========================================  ================================================
   frozen against release 1.3's final DEF       ports, pins, pin order, outline
   setup and hold, both modes, every corner     at least 0
   insertion and skew, each functional domain   at most 2.7 ns and 0.6 ns
   IR drop, each rail                           at most 3%
   starting utilization                         62.3% within half a point (requirements: 53%)
   power on the sign-off workload               at most 85.7 mW (goal)
   standard-cell area                           at most 1,134,600 um2 (goal)
   fill with the write channel stalled          543 words on each replica port (bench)
   stop-restart run on the final netlist        within 40,000 cycles, 200 stops, 20 resets,
                                                no violation
   ===========================================  ================================================

The power goal starts from release 1.3's 73.66 mW in this die and adds
OVERFLOW's logic (0.02 mW, release 1.6 against release 1.5) and the
macros' difference on the same accesses. The kit's Liberty gives a write
and a read of 42.32 and 36.01 pJ for the 512x32 two-port macro against
33.45 and 26.01 pJ for the 256x32 one, and 63.44 and 49.63 pJ for the
256x64 single-port macro against 33.45 and 26.01 pJ. Each buffered word
is written and read once, so the write buffer's 18.31 mW of release 1.3
grow by 1.318 to 24.13 mW, and the tracker's 5.05 mW, whose records are
each written and read once, by 1.902 to 9.61 mW. That is 84.05 mW, and
2% on that gives 85.7 mW. The area goal is release 1.3's 1,107,678 um2
plus the 4,468 um2 that release 1.7's synthesis adds to release 1.2's
(the wider pointers and counts, the tracker's wider capture and
OVERFLOW's registers), 1,112,146 um2, and 2% on that, 1,134,600 um2.

15. Release 1.8, the stale-word fix as a metal-only ECO
=======================================================

15.1 Fault
----------

The write stage of the write buffer holds two flags on the gated core
clock. The SRAM write enable (``u_wbuf.write_valid``) follows the accept
of a word and is cleared by the core reset alone, so that a crossing
clear never moves an SRAM write pin just after the edge that samples it.
The publish flag (``u_wbuf.written``) follows the write enable one cycle
later, and the published pointer counts it. Both the flag and the
pointer are cleared by the crossing clear that a memory reset starts.

In releases 1.0 to 1.6 a word accepted in the core cycle before the root
gate closes for a stop leaves the write enable set through the stop. A
memory reset during the stop clears the publish flag and the pointers on
both sides, but not the enable. When the stop ends, the enable's word is
written and then published, so the memory side reads an entry that holds
no word of the new stream. It writes one stale word and then runs one
word behind, and every later write lands with the data of the word before
it. Release 1.7's proof found the fault (verification, section 12.1);
the integration notes, section 12, give the rule that avoids it for
releases 1.0 to 1.6.

15.2 Change
-----------

Release 1.8 is release 1.6's function with release 1.7's fix at 256
words. A new register on the gated core clock,
``u_wbuf.write_owned``, takes the accept of a word as the write enable
does, and is cleared by the same reset as the publish flag, the AND of
the synchronized core reset and the crossing clear
(``u_wbuf.core_link_rst_n``). The publish flag follows ``write_owned``
instead of the write enable. A word whose write enable survives a
crossing clear is therefore still written, to the entry that its address
register holds, but never published. The memory side reads that entry
only after the new stream's word of the same entry has been written and
published. ID reads 0x5D0B0104: depth code 0 and function revision 4.
The fix is present in every release whose revision is 4 or more or whose
depth code is 1 (release 1.7). No other register changes.

Release 1.8 is made on release 1.6's routed layout with the spare cells
that release 1.6 left free. Every cell keeps its place and orientation,
and only Metal1 to Metal3 with Via1 and Via2 change, as in section 13.4.

15.3 Patch on spare cells
-------------------------

The patch is found and mapped as in section 13.2, against release 1.6's
final netlist and DEF. It is the new register, the publish flag's new
data net, and the next-state cones of read-data bits 0 to 2 of
``u_csr.csr_rdata``, where ID's revision changes from 3 to 4. The new
register's data is the accept net of the write stage, which already
exists in the layout and takes one more load. The spares that release
1.6 used, and those that release 1.5's probe found without router
access, are left out. The connected patch must pass the sign-off
command's equiv check before routing, and a map with one NAND2 on a NOR2
spare must fail it.

Release 1.6's two registers sit on spare flops with their scan
multiplexers, so the cone search reads a view of release 1.6's netlist
in which each has its register's name and its multiplexer's functional
input on D. The publish flag's D pin lies about 1,250 um from the write
stage, at the end of a buffer that drives it alone, so the patch
reconnects that buffer's input instead and reuses its wires. The map
weighs the pins that the new register's output takes over, moves the
flop and its scan multiplexer as a pair, and lets a NAND2, NOR2, AOI21 or
OAI21 with inputs joined stand in for an inverter, a NOR2 or a NAND2, so
that the ID's gates stay in the configuration clusters, whose inverters
and NOR2 gates release 1.6 took.

15.4 Register, clock, reset and scan
------------------------------------

The spare flop of ``write_owned`` must join a clk_core leaf that has
room below its fanout limit of eight sinks, since the spare plan of
section 8.3 reserves no leaf room beside the clusters (section 13.3).
The map weighs the flop's clock wire twelve times a data wire and takes
no leaf whose latest arrival at the slow corner exceeds 2.62 ns, so the
flop lands beside a leaf with room and its two data wires, from the
accept net and to the publish flag, carry the distance. The run record
gives that distance. The flop's reset pin joins
``u_wbuf.core_link_rst_n``, the reset of the publish flag, whose
release follows the clk_core synchronizers and the crossing clear's
synchronizer, so recovery and removal are timed in one core period.
The flop joins a scan chain through a spare MUX2 on its D pin, behind
the nearest chain link of the clk_core tree, with that link's scan
enable, and the chain is traced in shift mode.

15.5 Cases for review
---------------------

The fix must hold in each case below, with every word reaching memory
once, in order and uncorrupted, and B in AW order.

.. table:: Cases of the stale-word fix

   ==============================================  ==================================================
   Case                                            Outcome
   ==============================================  ==================================================
   stop, then a memory reset during it             the enable's word is written but not published;
                                                   the memory side restarts at entry 0 with the
                                                   next accepted word
   memory reset, then a stop before the clear      the clear still reaches the core side, because
   has crossed                                     the peer watch, the link and the clear request
                                                   run on the free-running core root, and the clear
                                                   acts asynchronously
   core reset during a memory stop                 the core side's flags and pointers are cleared;
                                                   the memory side discards its unpresented words
                                                   as for any core reset
   both resets together                            every flag and pointer is cleared, and no word
                                                   is written or published from before the resets
   a clear and an accept in one core cycle         the clear wins, and the word is refused or
                                                   discarded with its transaction, which ends with
                                                   SLVERR
   scan shift through the new register             the register shifts in its chain on clk_scan in
                                                   shift mode, with the synchronizers bypassed
   ==============================================  ==================================================

15.6 Targets
------------

The targets below are set before the ECO run, and the sign-off
configuration of release 1.8 holds those that the sign-off command
measures as goals or in its frozen table.

.. table:: Release 1.8 targets

   ===========================================  ================================================
   Item                                         Target
   ===========================================  ================================================
   frozen against release 1.6's final DEF       base layers, placement, ports, pins, pin order,
                                                outline, and Via3 to TopMetal2
   cells added, removed, resized and moved      0
   masks changed                                Metal1, Via1, Metal2, Via2, Metal3 at most
   spare cells used, nets rerouted              at most 40 and 100, as for release 1.6
   slack outside the patch                      the worst slack of each check within 1 ps of
                                                release 1.6's, in both modes at every corner
   the patch's own paths                        setup, hold, recovery and removal met in both
                                                modes at every corner
   clock trees                                  insertion at most 2.7 ns and skew at most
                                                0.6 ns with the new sink, slew at most 150 ps
                                                at typical at every pin of the tree
   IR drop, each rail                           at most 3%
   power on the sign-off workload               at most 73.45 mW, release 1.6's 73.09 mW and
                                                0.5% (goal)
   scan                                         the new register in a chain, every chain shifts
   stop-restart run on the final netlist        within 40,000 cycles, 200 stops, 20 resets,
                                                no violation
   ===========================================  ================================================

A path belongs to the patch when its data or its clock passes a net
whose pins or wiring the patch changes: the accept net, the new
register's nets, the publish flag's data net, the reset and scan-enable
branches, the ID cones, the spares' ties and the clock leaf that takes
the new sink. Outside the patch the worst slack of each check keeps
release 1.6's within 1 ps, and every endpoint whose own slack moved by
more is listed with its shift, since a new wire's coupling moves its
neighbours' delays (design review R18-9). Every endpoint meets its
check, and the run record lists the patch's endpoints with their slack
beside release 1.6's.

If three spare maps, each with a reason, miss a target, the best routed
database goes on to hand-off, each miss stays in ``signoff/pending`` with
its figure and cause, and release 1.8 is not signed off.

16. Release 1.9, the flow-control mends
=======================================

16.1 Purpose
------------

Releases 1.0 to 1.8 carry the seven faults below, all in lines of RTL that
every release shares. Release 1.9 is release 1.8's function with each of
them mended at its cause, and with the count of a late or silent read
replica brought within the five cycles of section 1.3 (section 16.4). Its RTL change is
a patch after release 1.8's (``eco/release_1_9/design.patch``), so that
releases 1.0 to 1.8 stay rebuildable byte for byte. It is built by ``make
r19`` (``flow/release_1_9.mk``, ``flow/config_1_9.mk``).

.. table:: Faults of releases 1.0 to 1.8 and their mends

   ============================================  ======================================================  =====
   Fault                                         Outcome in releases 1.0 to 1.8                          Mend
   ============================================  ======================================================  =====
   a replica silent or late on AW                WREADY stays low on every port, and no replica is       16.2
                                                 flagged
   128 write tags in use, BREADY held low        an AR taken behind a first W beat waits for B           16.3
                                                 handshakes, so the read returns no data
   an AR one cycle after the other replicas'     the late replica is flagged, and a late or silent read  16.4
                                                 replica reaches ``lock_resync_req`` in cycle 6
   uncorrectable read buffer control field       the block stops, but ``csr_irq`` stays low with         16.5
                                                 IRQ_ENABLE at its reset value
   partial write while RREADY is held low        no fill is issued while read data fills the read        16.6
                                                 buffer, so the write gets no B
   read waiting for read buffer room or ARREADY  once more than 512 later words complete (1,024 in       16.7
                                                 release 1.7), it waits for the count to come round
   core reset at a request push                  a stale or mixed AR can be presented on the memory      16.8
                                                 port
   ============================================  ======================================================  =====

16.2 Open write bursts in the vote
----------------------------------

A port takes W beats only while it holds an AW, and WREADY is common to
the admitted ports. In releases 1.0 to 1.8 a replica silent or late on AW
therefore held WREADY low on every port. No W beat was taken from any
replica, so no head was missing and the lag rule of section 1.4 never
ran.

Each port now reports its open write burst (``burst_valid``, an AW held
for its W beats), and the voter compares the three like queue heads. A
burst open on some admitted replicas and not on the others is waited for
one cycle. If the same difference holds in the next cycle, the replica
whose burst is missing is flagged, or the replica whose burst alone is
open. With one replica out the difference is fatal, as for heads. A
replica one cycle late on AW is waited for and not flagged. A replica
later or silent is flagged, and ``lock_resync_req`` rises in cycle 5,
counted from the cycle in which the others' burst opened as cycle 1 (their
AW handshake, or the last W beat of their burst before when the AW waited
as the pending one). WREADY rises on the other ports in the same cycle.

16.3 Write tags at the port
---------------------------

Every first W beat takes a write tag at the vote. In releases 1.0 to 1.8
a first beat that found all 128 tags in use waited in the vote stage until
a B handshake freed one, while ARREADY did not depend on tags. An AR taken
behind such a beat in a port's queue then waited for B responses, and a
manager that takes a B only after the data of an earlier read deadlocks.

Each port now counts the first write beats in its queue and head
(``first_count``), and the voter gives every port the number of free tags
(``tag_free``), worked out from the tracker's ``tag_floor`` and
``tag_head`` and a copy of the tracker's open-transaction flag. A port
accepts a first beat only when a tag is sure for it and for every first
beat already waiting, and tags freed in the same cycle are not counted. A
first beat without a sure tag waits at the port with WREADY low, so no
port takes write transactions beyond the 128 tags, no voted beat waits
for a tag, and an AR never queues behind one that does. The vote stage's
tag wait is kept.

16.4 Reads taken alone
----------------------

In releases 1.0 to 1.8 a port held every accepted AR in its own register
for a cycle and dropped its ARREADY for that cycle. The voter ANDs the
ports' acceptance, so ARREADY fell on every port in the cycle after each
AR handshake. A replica that presented its AR one cycle after the others
was taken two cycles after them and flagged, and a late or silent read
replica reached ``lock_resync_req`` in cycle 6 of the others' handshake.

An AR taken in a cycle without a W beat now enters its queue, or the head
register, in its handshake cycle, and ARREADY stays high. Only an AR taken
in the same cycle as a W beat waits a cycle in the AR register, since a
queue takes one entry a cycle and the W beat goes first. WREADY and
ARREADY are low in the cycle after such a pair, and ARREADY is also low
while the queue has no room. A replica one cycle late with a lone AR is
waited for and not flagged. A replica later or silent reaches
``lock_resync_req`` in cycle 5 of the others' handshake, as for a W beat.
Back-to-back ARs are taken one a cycle, where releases 1.0 to 1.8 take one
every second cycle.

An AR taken together with a W beat still enters its queue one cycle after
the others' handshake, so a missing one would time out at the heads in
cycle 6. Each port therefore reports the AR that it takes (``ar_taken``)
and the AR that it holds (``ar_held``). In the cycle after such a pair
the voter records which admitted ports took the AR, and waits for a
missing one until ARREADY is high again, which is cycle 3 unless a queue
is full. The voter also takes each port's ARVALID in cycle 2, while
ARREADY is low (``ar_late``). A replica that presents ARVALID in cycle 2
and whose AR is taken in the reopening cycle is one cycle late and is not
flagged. A replica silent or later is flagged in that cycle, and reaches
``lock_resync_req`` in cycle 5 of the others' handshake, or the fatal
error is raised with one replica out.

A replica one cycle late with both the W beat and the AR of such a pair
is taken two cycles after the others and flagged by its W beat. A W beat
and an AR taken in one cycle need two queue entries, and the queue takes
one a cycle, so the on-time ports hold the AR and take nothing in the
next cycle. With equal readies on every admitted port, the late port
cannot take anything then either, and waiting a second cycle for its pair
would put a silent replica's request in cycle 6. A replica one cycle late
on the last W beat of a burst, when the others have no further AW
waiting, is flagged for the same reason, since WREADY falls on every port
after the others' beat.

16.5 Fatal interrupt of the read buffer control field
-----------------------------------------------------

An uncorrectable control field in the read buffer raises RBUF_CTRL
(IRQ_STATUS bit 5) and stops the block through ``back_fatal``. In releases
1.0 to 1.8 it does not set FATAL (bit 0), whose enable is always set, and
the enable of bit 5 resets to 0, so ``csr_irq`` stays low unless software
has enabled bit 5. ``dob_csr`` now sets FATAL together with RBUF_CTRL, so
``csr_irq`` rises with the reset enables. ERR_INFO still logs the event as
RBUF_CTRL with the RID as stored, and ERR_UNC_COUNT counts it once.

16.6 Fills apart from reads
---------------------------

In releases 1.0 to 1.8 fills return through the read buffer, and the
memory manager loads an AR, fill or read, only when the read buffer has
room for all its beats. Read data that the replicas have not taken holds
that room, so with RREADY held low no fill is issued and the partial write
gets no B. Once 16 partial writes wait, the window is full and every later
write waits as well.

A fill now has a path of its own at each step:

* the window issues it from a fill request register beside the read
  request register,
* the request crossing has a fill queue of 8 entries beside the read queue
  of 8,
* the memory manager gives the one AR channel to a fill or a read,
  alternating when both are ready,
* the fill's beat returns through a fill crossing of 8 flop entries in
  ``dob_rbuf``, in which a place is reserved when the fill's AR is loaded.

A fill therefore depends neither on read buffer room nor on read data that
the replicas have not taken, nor on a read that waits ahead of it. The
ARID is still 16 + entry. On the core side a fill beat takes the decoder
for one core cycle, in which no read beat is launched or moved on, and
goes straight to the window. Like a read beat it is launched only while no
corrected codeword is owed to the event collector (interface reference,
section 8). ERR_INJECT bits 3 to 6 act on the next memory R beat to reach
the decoder, a read beat or a fill beat, with the effect that release 1.8
has on either.

Read beats no longer carry RID bit 4, which only fills set. The read
buffer's control field is then 7 bits with 5 check bits, and the request
queue's ARID 4 bits.

.. table:: Read buffer entry of release 1.9

   ===========  ==================================================
   Bits         Field
   ===========  ==================================================
   [63:0]       data
   [71:64]      SEC-DED check bits from RUSER
   [78:72]      RID [3:0], RRESP and RLAST
   [83:79]      check bits of [78:72], stored inverted
   [95:84]      unused, written as 0
   ===========  ==================================================

16.7 Ordered requests
---------------------

In releases 1.0 to 1.8 the memory manager compares the head request's word
count with the completed words modulo 1,024 (2,048 in release 1.7) in
every cycle, also while the request waits for read buffer room or for
ARREADY. Once more than 512 (1,024) later words have completed, the
request reads as ahead again and waits until the count comes round. The
fabric rule of the interface reference, section 3.4, covers the wait for
ARREADY, and nothing covers the wait for read buffer room.

Each request queue of ``dob_req_cdc`` now keeps an ordered pointer on the
memory side. The first entry not yet seen to reach its count is compared
with the completed words (``words_done``) in every cycle. When it reaches
its count the pointer moves past it, and every entry passed stays ordered
until the memory manager takes it. A waiting read is therefore issued as
soon as the read buffer has room, however many words complete meanwhile,
and the fabric rule does not apply to release 1.9.

The compare stays exact. Let W be an entry's count and D the completed
words, both as true integers. The compare modulo 1,024 is exact for
-512 <= W - D <= 511. W - D is at most the words handed over and not
complete: 256 in the buffer, 1 in the drain register, 64 on the memory
side and a few in flight, about 325. An entry becomes the compared one
when it becomes visible on the memory side, with W - D of at least about
-5, or in the cycle after the entry ahead of it was found. D grows by at
most 1 a cycle, and once W - D <= 0 every entry ahead has reached its
count too and is found at its first compare, so the pointer reaches the
entry within 8 cycles. Every compare is therefore made with W - D of at
least -13.

16.8 Publication after a push
-----------------------------

In the request crossing of releases 1.0 to 1.8 the push is the AND of
registers that the core reset clears asynchronously, and the pointer that
the memory side samples steps at the edge of the entry write. A core reset
asserted in the setup window of a push edge can let the entry's clock gate
and the pointer take different values of the push. The memory side
isolates itself from the core reset one edge after its peer synchronizer,
so it can still load the entry and present a duplicate read of an old
address, or an AR with mixed fields. The write buffer's attribute FIFO
has the same pattern.

Both request queues and the attribute FIFO now write the entry at the push
and step the pointer one edge later, from a register of the push
(``pushed``, ``attr_pushed``) that the core reset clears. A push that
meets the reset's assertion is never published, whatever the entry's gate
took. The write buffer publishes each word two core cycles after its SRAM
write instead of one, so that a word still becomes visible two cycles
after its attributes.

16.9 Sizes of the fill queues
-----------------------------

A fill's place in the fill crossing is held from its AR to the core side's
turn, about the fabric's read latency plus 12 memory cycles. At the
testbench's nominal read latency of 12 memory cycles the 16-entry window
sustains about 0.33 fills a memory cycle, and 0.33 x 24 is about 8
places. A place in the fill request queue is held for the pointer round
trip and the ordering wait, about 22 cycles, which also gives 8. Further
fills wait in their window entries until a place frees.

A directed testbench run of 400 single-beat partial writes to new words
gave the core cycles below.

.. table:: 400 partial writes to new words, core cycles

   ==========================================  ============  ============
   Fill delay of the testbench's memory model  Release 1.8   Release 1.9
   ==========================================  ============  ============
   0 cycles (nominal)                          1,364         1,380
   40 cycles                                   2,460         3,608
   ==========================================  ============  ============

With the slower fabric the 8 places bind before the window's 16 entries.
Each place is then held about 64 memory cycles, and 400 fills through 8
places take about 3,200 memory cycles, or 3,580 core cycles.

16.10 Latency
-------------

The mends change the latencies below. The other figures of sections 1.3
and 7.2, the port-to-buffer limit among them, are unchanged.

.. table:: Latencies of release 1.9 against release 1.8

   ==================================================  ========================  ========================
   Quantity                                            Release 1.8               Release 1.9
   ==================================================  ========================  ========================
   word, SRAM write to the memory side (B latency)     1 core cycle              2 core cycles
   read or fill request, push to the memory side       pointer at the push       pointer 1 core cycle later
   fill data, read to the window on the core side      read buffer launch,       fill turn, 2 core cycles
                                                       capture and output queue  sooner
   read beat behind a fill beat                        in the read buffer's      1 core cycle later for
                                                       order                     each fill beat decoded
   AR late or silent, to ``lock_resync_req``           cycle 6                   cycle 5
   replica late or silent on AW                        never flagged             cycle 5
   back-to-back lone ARs                               one every second cycle    one a cycle
   ==================================================  ========================  ========================

16.11 ID and size
-----------------

ID reads 0x5D0B0105, depth code 0 and function revision 5. The mends are
present in a release whose revision is 5 or more, and release 1.7, whose
revision is 3, does not have them. The register map is otherwise release
1.8's.

The added queues, counters and registers give the synthesized netlist
below, by the synthesis settings of section 7.3 and the counts of ``make
cell-counts``, against release 1.8's netlist resynthesized with the same
settings.

.. table:: Synthesized size of releases 1.8 and 1.9

   ====================================  ============  ============
   Count                                 Release 1.8   Release 1.9
   ====================================  ============  ============
   logic cells, buffers and ties aside   34,833        38,599
   all synthesized cells, macros aside   36,457        40,235
   registers                             11,570        12,755
   clock gates                           383           400
   ====================================  ============  ============

16.12 Layout
------------

Release 1.9 is laid out anew in release 1.5's die, with release 1.5's
settings and the same signal pins (``doc/flow.rst``, section 19). The
netlist fills 65.4% of release 1.5's core at the start and 79.3% at the
end, against 62.2% and 73.8%. The strip beside the two-port column is
held at 186.3 um so that the west slot keeps its supply straps, the scan
chains split 14 and 2 as the SDC times them, and a hold ECO puts delay
cells ahead of 14 configuration outputs that met hold in shift mode by
less than 0.05 ns. Run 18 gives the figures (``runs/18_release_1_9.rst``).

17. Release 1.10, the vote's waits
==================================

17.1 Purpose
------------

A single faulty replica must neither corrupt memory nor stall the others
(section 1). In release 1.9 the voter judges its wait for an AR taken with
a W beat (section 16.4) against the replicas admitted in the cycle in which
it ends, not those admitted when it began. When the replica that took such
a pair alone is flagged in the next cycle by its W beat, its AR leaves the
recorded set with it, the two replicas that remain have none, and the wait
ends in a fatal error although those two agree. Release 1.10 is release
1.9's function with the voter's waits judged against the replicas admitted
when they began, and ID 0x5D0B0106. Its RTL change is a patch after
release 1.9's (``eco/release_1_10/design.patch``), and it is built by
``make r110`` (``flow/release_1_10.mk``).

17.2 Waits in the vote
----------------------

The voter waits in three cases: for a missing queue head (section 1.4),
for an open write burst that some admitted replicas lack (section 16.2),
and for an AR that some admitted replicas took with a W beat (section
16.4). Each wait is now judged only in a cycle in which the set of
admitted replicas equals that of the cycle before (``admitted_same``).
In a cycle in which a replica leaves the vote, or is readmitted, no wait
times out. The head and burst waits start again with the replicas that
remain and are judged a cycle later, and the AR wait ends, leaving a
missing AR to the heads.

A flagged replica's own head, burst or AR therefore never counts as a
disagreement of the others, which go on without it. A disagreement of the
two replicas that remain is still fatal, one core cycle later than it
would be if judged at once. With three replicas admitted throughout, the
waits and the counts of sections 1.3 and 16.4 are those of release 1.9.

17.3 ID, size and layout
------------------------

ID reads 0x5D0B0106: depth code 0 and function revision 6. The voter
keeps the admitted set of the cycle before in three registers, and
synthesis gives 40,600 cells, macros aside, 12,758 of them registers, and
38,892 logic cells with buffers and ties aside. Release 1.10 is laid out
anew in release 1.5's die with release 1.9's settings and signal pins,
and the scan stitch gives each scan output a buffer of its own
(``doc/flow.rst``, section 20). The netlist fills 65.4% of the core at
the start and 78.4% at the end. Run 19 gives the figures
(``runs/19_release_1_10.rst``).

18. Release 1.11, the 160 MHz grade of release 1.10
===================================================

18.1 Purpose
------------

Release 1.4 is the 160 MHz grade of release 1.2's function and carries
every fault of sections 16.1 and 17.1. Release 1.11 is release 1.10's RTL
and function, ID 0x5D0B0106, laid out anew with clk_core at 6.25 ns and
clk_cfg at 12.5 ns in release 1.3's die and with its pins, so that the
chip takes it in release 1.4's place. Its netlist is release 1.10's copy
synthesized with the flow constraints at 6.25 ns, and it is built by
``make r111`` (``flow/release_1_11.mk``, ``flow/config_1_11.mk``).

18.2 Size and layout
--------------------

Synthesis at 6.25 ns gives 40,346 cells, macros aside, and 38,560 logic
cells with buffers and ties aside, against 40,600 and 38,892 at 7.142 ns
for the same area. The netlist fills 56.1% of release 1.3's core at the
start and 67.7% at the end. The layout takes release 1.4's SRAM capture
registers at the macro pins, with each macro clock 0.1 ns ahead of its
capture registers, and release 1.7's placement of the clock tree's tap
and levels, without which the latest clk_core pin arrived at 2.739 ns
(``doc/flow.rst``, section 21). Run 20 gives the figures
(``runs/20_release_1_11.rst``): setup +0.167 ns at the slow corner at
6.25 ns, where a replica port's ARVALID binds.

19. Release 1.12, the 512-word grade of release 1.10
====================================================

19.1 Purpose
------------

Release 1.7 has the write buffer of 512 words (section 14) and every
fault of sections 16.1 and 17.1. Release 1.12 is release 1.10's function
with release 1.7's write buffer of 512 words on the kit's deeper macros,
laid out anew in release 1.3's die and with its pins, so that the chip
takes it in release 1.7's place. Its RTL change is a patch after release
1.10's (``eco/release_1_12/design.patch``), which carries release 1.7's
changes of sections 14.2 to 14.4 over onto the mended RTL, and it is built
by ``make r112`` (``flow/release_1_12.mk``, ``flow/config_1_12.mk``).

19.2 The mends at 512 words
---------------------------

Each mend of sections 16 and 17 holds with the deeper buffer as below.

.. table:: Mends of releases 1.9 and 1.10 in release 1.12

   ==============================  ===========================================================
   Mend                            Release 1.12
   ==============================  ===========================================================
   open write bursts (16.2), AR    as release 1.10, since the voter and the ports do not depend
   taken alone (16.4), RBUF_CTRL   on the buffer's depth
   (16.5), the vote's waits (17)
   write tags at the port (16.3)   as release 1.10; the limit of section 14.5 that let each
                                   port take up to 11 more single-beat writes is gone, since a
                                   first beat without a sure tag waits at the port
   fills apart from reads (16.6)   as release 1.10, with the fill requests' counts at 11 bits
   ordered requests (16.7)         every count of the request crossing is 11 bits and the
                                   compare is made modulo 2,048, as release 1.7's
   publication after a push        as release 1.10; the extra publish stage lies inside the
   (16.8)                          count of the full flag
   ==============================  ===========================================================

The ordered compare stays exact by the argument of section 16.7 with the
deeper buffer. W - D is at most the words handed over and not complete,
512 in the buffer, 1 in the drain register, 64 on the memory side and a
few in flight, about 583, and at least about -13, so every compare lies
within -1,024 <= W - D <= 1,023, where the compare modulo 2,048 is exact.
At 10 bits a read behind 516 words would be issued early, which the
planted fault ``tests/faults/r112_wseq_gap_sign.patch`` shows.

19.3 Fill with the memory port stalled
--------------------------------------

The stages of section 14.6 hold the same words in release 1.12: 3 on the
memory side, 512 in the write buffer, 1 in the drain register, 16 in the
merge window, 1 in the head register and 10 in the replica request queue,
543 W beats on each replica port before WREADY falls. The 543 words are
34 transactions of the 128 tags and 516 records of the room of 1,021, so
neither binds first. A read or fill waits behind at most 577 words handed
to the buffer before it, as in section 14.6.

19.4 ID, size and layout
------------------------

ID reads 0x5D0B0116: depth code 1 and function revision 6. Synthesis
gives 39,977 cells, macros aside, 12,879 of them registers, and 38,232
logic cells with buffers and ties aside. The netlist fills 65.1% of
release 1.3's core at the start and 76.5% at the end, with release 1.7's
floorplan B and the free-running clock leaves split by span
(``doc/flow.rst``, section 22). Run 21 gives the figures
(``runs/21_release_1_12.rst``).

20. Releases 1.13 to 1.15, eight completion slots
=================================================

20.1 Purpose
------------

Full-strobe writes must be sustained at one per memory cycle (section
7.2). In releases 1.0 to 1.12 a stream of single-beat full-strobe writes
can settle below that rate and stay there. Release 1.11, the 160 MHz
grade, settles at 931 MB/s once the stream has run for 2,000 core cycles.
At 7.142 ns releases 1.10 and 1.12 hold 1000 MB/s from idle, but in the
four-state runs they settle at 815 MB/s once the memory's B delay steps
from one cycle to two after some 2,000 core cycles of stream, and stay
there through the later steps of the delay and of the IDs.
Releases 1.13 to 1.15 give the tracker eight completion record slots,
where the earlier releases have four, and take the place of the three
releases offered before them.

.. table:: Releases with eight completion slots

   =======  ==========  =========================  ======================================  ================
   Release  ID          Function                   Layout                                  In the place of
   =======  ==========  =========================  ======================================  ================
   1.13     0x5D0B0107  release 1.10's, eight      release 1.11's settings at 6.25 ns,     1.4, 1.11
                        completion slots           release 1.3's die and pins
   1.14     0x5D0B0107  as 1.13                    release 1.10's settings at 7.142 ns,    1.5, 1.6, 1.8,
                                                   release 1.5's outline and pins          1.9, 1.10
   1.15     0x5D0B0117  release 1.12's, eight      release 1.12's settings at 7.142 ns,    1.7, 1.12
                        completion slots           release 1.3's die and pins
   =======  ==========  =========================  ======================================  ================

The RTL change is a patch after release 1.10's for releases 1.13 and 1.14
(``eco/release_1_13/design.patch``) and after release 1.12's for release
1.15 (``eco/release_1_15/design.patch``). They are built by ``make r113``,
``make r114`` and ``make r115`` (``flow/release_1_13.mk`` to
``flow/release_1_15.mk``).

20.2 Completion fetch
---------------------

The tracker fetches completion records from its SRAMs into a slot buffer
ahead of the memory side's completions, which arrive at up to one a
clk_mem cycle, and takes a completion only once its record is in a slot.
A fetch takes three core cycles from its grant to its slot, and it is
granted only a macro that no record write holds. Consecutive record
writes alternate between the two macros, but after a core cycle without
a record write the next one may fall on the macro that the next fetch
needs, and the fetch is refused for that cycle. Each gap in the record
writes therefore costs the fetch a cycle, so the fetch keeps pace with
the writes but seldom gets ahead of them.

With four slots the buffer can then run dry, and once it does the fetch
and the completions fall into step with the refusals. In a four-state
run of the stream at 6.25 ns (16 IDs, B two memory cycles after each W
beat), with a probe of the tracker's fetch and completion handshakes
bound in for the trial and not kept in the project, 1,047 of 3,840 core
cycles refused the fetch, and a completion
waited for its record in the same 1,047. The completion crossing filled,
the write buffer never emptied and the memory port settled at 0.931
writes a clk_mem cycle. At 7.142 ns the same lock-step sets in at the
step of the B delay, with 545 refused cycles and 545 waiting completions
in every 2,000, and the port settles at 0.815. The state is reached only
from some states of the stream: with the delay stepped every 500 or 1,000
core cycles, after test=workload's bursts, or in the two-state
simulation of the sign-off bench, the four slots kept the port at one
write a clk_mem cycle. With eight slots, which
hold the fetches that three cycles of latency and the refusals leave
outstanding, 840 of the 3,840 cycles refused the fetch and no completion
waited, and the port took one write a clk_mem cycle at both periods.
Trials of five and six slots on the same stream sustained it too. Eight
leave room for the read record writes, which also take a macro ahead of
a fetch, and keep the slot pointers a power of two.

Read records are retired off the memory path, since a retirement only
frees room in the record window, and keep four slots.

20.3 ID, size and layout
------------------------

ID reads 0x5D0B0107 in releases 1.13 and 1.14 (depth code 0, function
revision 7) and 0x5D0B0117 in release 1.15 (depth code 1). The four
further slots of 24 bits, their clock gates and the wider pointers add
100 registers. Synthesis gives the sizes below.

.. table:: Synthesized size of releases 1.13 to 1.15

   =======  ============  ===============  =========  ======================================
   Release  clk_core      Cells, macros    Registers  Logic cells, buffers and ties aside
                          aside
   =======  ============  ===============  =========  ======================================
   1.13     6.25 ns       40,417           12,858     38,819
   1.14     7.142 ns      40,030           12,858     38,262
   1.15     7.142 ns      40,229           12,979     38,570
   =======  ============  ===============  =========  ======================================

Each release is laid out anew with the settings of the release that it
replaces (``doc/flow.rst``, section 23). Runs 22 to 24 give the figures
(``runs/22_release_1_13.rst`` to ``runs/24_release_1_15.rst``).
