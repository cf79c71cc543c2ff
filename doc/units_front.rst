====================================
Sense-DOB replica side and top level
====================================

The replica side of Sense-DOB takes AXI4 requests from the three CPU
replicas, votes them, merges write beats into whole words, keeps the
transaction records and returns B and R to the replicas. It is built from
five units on clk_core_gated, reset by rst_core_sync_n. ``dob_rep_port``
(three instances) accepts AW, W and AR and queues one entry a cycle.
``dob_voter`` votes the three queue heads and open write bursts, counts
the free write tags, and runs flags, resynchronization, readmission,
fatal errors and the closing of the ports. ``dob_merge_window`` holds 16
word entries, requests fills, drains words to the write buffer and orders
reads behind older words. ``dob_tracker`` keeps write tags, one
completion record per drained word and one record per read, and returns B
in AW order. ``dob_resp`` drives the B and R channels of the three replicas
from three separate register sets. ``sense_dob`` instantiates every unit of
the block.

Register banks that load together (queue entries, burst registers, window
fields and byte lanes, staging registers, tag IDs and the output copies) are
clocked through ``dob_icg`` gates with ``scan_en`` as test enable, so they
need no hold multiplexers. The head registers are the exception, because
their load waits for the vote (section 2.3). Control registers have an
asynchronous reset, while data registers behind a valid bit have none.

1. Pipeline
===========

A full-strobe write beat passes the stages below. C2 is the single-cycle
loop from the head registers through the vote, the address match and the
lane select back to the window entries and to the head registers.

.. table:: Write beat stages

   =====  ==============================================================
   Cycle  Stage
   =====  ==============================================================
   C1     AW and W handshake, entry written into the queue, and also into
          the head register when the queue is empty
   C2     heads voted, word matched against the window, lanes merged or
          an entry allocated, head popped, per-replica mismatch computed
   C3     oldest ready entry loaded into the drain register, mismatch
          flag registered
   C4     drain register drives ``wb_*``, ``lock_resync_req`` registered,
          completion record of the drained word formed
   =====  ==============================================================

The latencies at the ports are these. The smoke runs measured the write
rows, and the AR and AW rows follow from the port and voter of release
1.9. A cycle count starts with the cycle of the port handshake as 1, and
for a missing request with the other replicas' handshake.

.. table:: Latencies

   ====================================================  ===================
   Quantity                                              Value
   ====================================================  ===================
   full-strobe beat, W handshake to ``wb`` handshake     cycle 4 (3 edges)
   head mismatch, W handshake to ``lock_resync_req``     high in cycle 4
   missing head, W or lone AR handshake to               high in cycle 5
   ``lock_resync_req``
   missing AW, the others' burst opening to              high in cycle 5
   ``lock_resync_req``
   missing AR of an AR and a W beat taken together,      high in cycle 5
   handshake to ``lock_resync_req``
   full-strobe single-beat writes voted                  one a core cycle
   lone ARs taken                                        one a core cycle
   ====================================================  ===================

Releases 1.0 to 1.8 hold every AR a cycle, so a missing lone AR reaches
``lock_resync_req`` in cycle 6 and ARs are taken one every second cycle,
and they do not flag a missing AW (section 3.1).

The disagreement latency holds while the queues are empty at the handshake,
which is the case when the write buffer is not full and the memory port is
ready. A beat that waits in a queue is voted later by the time it waits.

2. Replica port
===============

2.1 Queue entry
---------------

Each port holds ``QUEUE_DEPTH`` (10) queue entries and one head register, so
eleven requests in all. A W beat and an AR share the entry layout below, and a
read carries its length, size and burst type in the low data bits, which it
does not use otherwise.

.. table:: Queue entry (``request_t``, 118 bits)

   =======  =====  =====================================================
   Bits     Field  Write beat / read
   =======  =====  =====================================================
   117      read   0 / 1
   116:113  id     AWID / ARID
   112:81   addr   beat byte address / ARADDR
   80:77    cache  AWCACHE / ARCACHE
   76:74    prot   AWPROT / ARPROT
   73:10    data   WDATA / {51'b0, ARBURST, ARSIZE, ARLEN}
   9:2      strb   WSTRB / 0
   1        first  first beat of the burst / 1
   0        last   last beat by the burst counter / 1
   =======  =====  =====================================================

WLAST is not used. The port counts beats against AWLEN, so a burst always
ends at its own length.

2.2 Acceptance
--------------

The port holds an active burst and one pending AW. The active burst gives
each W beat its address, generated for FIXED, INCR and WRAP inside the
4 KB page. WREADY is raised only once an AW is held, so a single-beat write
is accepted one cycle after its AW, and back-to-back single-beat writes
then run at one a cycle. The port reports an AW held for its W beats as
``burst_valid``, which the voter compares across the ports (section 3.1).

An AR accepted in a cycle without a W beat is pushed in its handshake
cycle, with its fields taken from the port, and ARREADY stays high. An AR
accepted together with a W beat waits in its own register for the next
cycle, since the queue takes one entry a cycle and the W beat goes first,
and WREADY and ARREADY are low in that cycle. A W beat and an AR accepted
in the same cycle are therefore voted in that order. ARREADY is also low
while the queue has no room. The port reports the AR that it takes
(``ar_taken``) and the AR that it holds in the register (``ar_held``) to
the voter. In releases 1.0 to 1.8 every AR waits in the register for a
cycle, and ARREADY is low in that cycle.

Every first write beat in the queue or the head takes a write tag at the
vote. The port counts them (``first_count``) and accepts a first beat only
while the free tags (``tag_free``, from the voter) cover it and every one
already counted. Tags freed in the same cycle are not counted. A first
beat without a sure tag therefore waits at the port with WREADY low, and
no head ever waits for a B handshake. The voter works out ``tag_free``
from the tracker's ``tag_floor`` and ``tag_head`` and its own copy of the
tracker's open-transaction flag, set and cleared by the same voted beats.

The ready outputs are registers. Their next value is worked out from the
state after the current cycle, but without the current cycle's pop, which
keeps the vote loop out of the ready path and costs one cycle only when a
queue is full. The voter ANDs the conditions of every admitted port, so
all admitted replicas see equal ready values, and a replica that is out
sees them low.

2.3 Queue and head
------------------

The queue has a one-hot write slot and a one-hot read slot, so its read is
an AND-OR of the entries and never selects outside the queue. Every push
writes its entry at the write slot. When the queue is empty the entry goes
on to the head register in the same cycle, and both slots advance, so the
written copy is never read. The ready bound of section 2.2 accepts a push
only while the write slot is free, so the entry clock gates need not wait
for the vote.

The pop comes late in the cycle, at the end of the C2 loop. The head
register has a hold multiplexer in place of a clock gate, and loads the next
entry (the queue's oldest, or else the entry being pushed) on a pop or while
it is empty. That entry, the read slot, the count and the head valid bit are
worked out from registers and port inputs for both outcomes, so the pop
only selects. The next entry is kept as a net in synthesis, so that the pop
is not folded into the queue read, which lies under the port's pins while
the head is placed toward the voter.

3. Voter
========

3.1 Vote
--------

The vote is a bitwise two-of-three majority of the three head registers
over all 118 bits. A replica that is out still feeds the majority: where
the two admitted heads agree they decide the bit, and where they differ the
cycle is fatal, so the loop needs no input multiplexer. The outcome of a
cycle depends on the heads present among the admitted replicas.

.. table:: Vote outcomes

   ========  ===============================  ============================================
   Admitted  Heads present                    Outcome
   ========  ===============================  ============================================
   3         3, all equal                     voted
   3         3, one differs                   voted, the differing replica flagged
   3         3, two or three differ           fatal, nothing voted
   3         2 or 1, first cycle              wait
   3         2, second cycle                  the two voted and the missing replica
                                              flagged, or fatal if the two differ
   3         1, second cycle                  the present replica flagged, nothing voted
   2         2, equal                         voted
   2         2, different                     fatal
   2         1, second cycle                  fatal
   ========  ===============================  ============================================

The heads are also compared with each other in pairs. A head differs from
the majority in a bit exactly where it differs from both other heads, which
gives the replicas that disagree. With three heads present the vote goes
ahead when two of them are equal, and otherwise when the two heads present,
or the two replicas admitted, are equal. These compares start at the head
registers rather than behind the majority, which shortens the loop.

The B and R ready inputs are voted the same way while the matching valid
output is high: two of three with three admitted, both with two. A replica
whose ready differs from the vote is flagged, and with two admitted the
difference is fatal. These differences are registered in ``dob_resp`` and
reach the flag logic one cycle later.

The open write bursts (``burst_valid`` of the admitted ports) are compared
as well, because WREADY waits for an AW on every admitted port and a
missing AW would otherwise hold the others without a head ever missing. A
difference is waited for one cycle. If the same ports differ in the next
cycle, the replica whose burst is missing is flagged, or the replica
whose burst alone is open, and with two admitted the cycle is fatal.

An AR taken together with a W beat reaches the heads a cycle late, where a
missing one would time out a cycle after the limit. In the cycle after
such a pair the voter records the ports that took the AR, and waits for
the others until ARREADY is high again. In the cycle after the pair,
while ARREADY is low, it also keeps which of those ports present ARVALID
(``ar_late``). An AR taken in the reopening cycle counts only from such a
port, and a port without one is then flagged as for a missing head, or the
cycle is fatal with two admitted. The wait ends when a replica leaves the
vote. A burst or AR flag is taken only in a cycle in which the heads flag
nothing and nothing is fatal, and a ready flag only in a cycle in which
none of them does.

A flag is registered at the end of C2 and takes the replica out of the vote
and of the ready values in the next cycle. The RESYNC event (bit 1) pulses
with the flagged replica in ``evt_replica``. A fatal error stops the vote
and every ready output until ``rst_core_n``, sets the status bit and pulses
FATAL (bit 0). ``back_fatal`` from the memory side is fatal too, without a
FATAL pulse, since the memory side raises RBUF_CTRL for it and the
configuration registers set IRQ_STATUS bit 0 with RBUF_CTRL. Responses
owed for voted transactions are still returned.

3.2 Resynchronization and readmission
-------------------------------------

Each replica runs through the states below. ``lock_resync_ack`` is
registered at the input, and its rising edge is detected on the register.

.. table:: Replica states

   =========  ================================  ===============================================
   State      Exit                              Action on exit
   =========  ================================  ===============================================
   run        flag registered                   ``lock_resync_req`` set
   wait ack   ``lock_resync_ack`` rises         queue, head, burst and AR registers flushed,
                                                ``lock_resync_req`` cleared
   wait low   ``lock_resync_ack`` low           readmission starts
   readmit    ports quiet (below)               replica admitted, all ports open together
   =========  ================================  ===============================================

During readmission AWREADY and ARREADY are low on all three ports. W beats
of open bursts are still taken. The ports are quiet when the readies have
been low for a full cycle and all three ports hold no burst, no AR, no
queue entry and no head. The replica is admitted at the end of that cycle,
and the ready registers of all three ports rise together one cycle later.

3.3 Closed ports
----------------

New AWs and ARs are refused, and the matching status bits are set, in the
cases below. W beats of bursts already open are always taken, except after
a fatal error and during a stop.

.. table:: Conditions that close the ports

   ============================================  ===================================================
   Condition                                     Held until
   ============================================  ===================================================
   core reset released                           ``core_drained`` high and ``mem_down`` low
   ``mem_down`` high                             ``mem_down`` low, every admitted port empty and
                                                 every lost read ended (the flush, section 6)
   readmission                                   ports quiet
   ``core_quiesce`` (all readies low, no new     the quiesce falls
   B or R valid)
   fatal error                                   ``rst_core_n``
   ============================================  ===================================================

``status_ports_closed`` is high for the first two. The replica side is idle
for a core stop when every ready output and every B and R valid output is
low, and ``core_idle`` is that AND ``csr_idle``.

4. Merge window
===============

4.1 Entries
-----------

The window holds 16 entries with the fields below. The fixed fields load on
allocation through one clock gate per entry, and each byte lane of the data
loads through its own gate.

.. table:: Window entry

   ============  =====  ===================================================
   Field         Bits   Function
   ============  =====  ===================================================
   valid         1      entry in use
   addr          29     word address [31:3]
   cache, prot   7      attributes of the beats
   data          64     merged lanes, with fill data under unwritten lanes
   lanes         8      lanes written by beats
   tag_first     7      tag of the oldest transaction with a beat here
   tag_second    7      tag of a second transaction
   has_second    1      tag_second valid
   fill_need     1      allocated by a partial beat
   fill_sent     1      fill request issued
   fill_back     1      fill data laid in
   discard       1      fill returned an error, drain without writing
   ============  =====  ===================================================

An age matrix of 120 bits (one per pair of entries) records the allocation
order.

4.2 Write beats in C2
---------------------

A voted write beat is compared with every valid entry's word. It merges
into the entry that holds its word, lane by lane, or takes the lowest free
entry. A partial beat that takes an entry marks it for a fill. A beat waits
in C2 in the cases below, and the queues then fill and the ports stop.

.. table:: Reasons a write beat waits

   ==================================================  ==============================
   Case                                                Waits until
   ==================================================  ==============================
   its word is in an entry with other attributes       that entry has drained
   its word is in an entry that holds two other        that entry has drained
   transactions
   no entry holds its word and none is free            an entry drains
   first beat and all 128 tags in use (releases 1.0    the oldest B is returned
   to 1.8, section 2.2)
   fill data is laid into an entry this cycle          the next cycle
   ==================================================  ==============================

The ports of release 1.9 accept a first beat only with a sure tag
(section 2.2), and the window keeps its tag wait as a guard.

The last case lets every entry lane take its data from one bus shared by
beats and fills, which saves a multiplexer per stored bit.

A word is held by one entry at most, so the merge enable of an entry is
formed from that entry's own match, attributes and tags, and the vote's
go-ahead, without the reductions over all 16 entries that the accept
decision needs. ``tag_second`` follows the beat's tag while ``has_second``
is low, since it is read only behind that bit, so its load does not wait for
the vote either.

4.3 Drain
---------

The oldest ready entry, by the age matrix, is loaded into the drain register
in C3 when the drain register is empty or handing its word over, and the
tracker has room for a completion record. An entry is ready when it needs
no fill or its fill has returned. A beat that merges into the selected
entry in the same cycle cancels the load, and the entry is selected again
with the merged lanes. An entry whose fill returned an error drains as a
discard: it takes its place in the completion order but is not handed over
on ``wb``. An entry is freed when it is loaded into the drain register,
which happens only after its fill has returned. The data fields of the drain
register load on every offer, also when a merge cancels it. Such a load
leaves the drain register empty, and the register was empty or handing its
word over, so nothing is lost, and its clock gate does not wait for the
vote.

4.4 Fills and reads
-------------------

Reads leave through the read request register (``rq_*``) and fill requests
(the entry, its word address and attributes) through the fill request
register (``fill_rq_*``), each toward its own queue of the request
crossing, so neither waits for the other. The memory manager makes a fill
into a read of one word with ARID 16 + entry, size 3 and INCR. In
releases 1.0 to 1.8 both leave through one request register, alternating
when both wait. Every request carries ``rq_wseq`` or ``fill_rq_wseq``, the
number of words handed over on ``wb`` modulo 1024, plus one if the drain
register holds a word not yet handed over. That count runs on through a memory-side reset, since the
write buffer orders requests against the count at which its link came up.

A voted read first takes its word range inside the 4 KB page, worked out in
C2 from the AR. For INCR the last word is that of the aligned start plus
ARLEN shifted by ARSIZE, for WRAP the span of ARLEN shifted right by
3 minus ARSIZE words is used as a mask, and FIXED covers one word. A burst
that runs past the page is cut at the page end. In the next cycle the range
is compared with every valid entry, and the read enters a four-entry wait
queue with a mask of the entries it overlaps. A mask bit clears when its
entry is loaded into the drain register. The head of the queue is issued
once its mask is empty. Words in the drain register or beyond are covered
by ``rq_wseq``. Reads leave the queue in vote order, so the R order of every
ID follows AR order.

5. Tracker
==========

5.1 Write tags and B order
--------------------------

The first voted beat of every write transaction takes the next of 128 tags,
and the tag's AWID is stored with it. The AWID is written into the free tag,
and its error bit cleared, by any first write beat at the vote, taken or
not, so that the 128 tag gates do not wait for the take. Tags are handed
out in AW order and
B responses are returned in tag order, which keeps the B order of every ID
and leaves no per-ID list to walk. A transaction is complete when every
word that holds one of its beats has completed on the memory port.

Completion is known without a count per transaction, because words
complete in drain order and tags and entries are both allocated in vote
order. One cycle after a word leaves the window, the window forms its
completion record, whose limit is the oldest tag that may still own an
undrained word: the tag of the oldest valid entry, or the tag of the open
transaction, or the next tag to be handed out. When the word completes,
every tag below its limit is complete, since each of them has all its beats
in this word or in words drained before it. B responses are returned up to
that tag, one a cycle, with SLVERR for a tag marked in error.

With 64 tags, the first choice, single-beat full-strobe writes kept one
word a clk_mem cycle on the memory port's W channel while the fabric
answered B within 40 clk_mem cycles (980 MB/s at 50 cycles), by a smoke run
of the replica side. The testbench's case of 64 full-strobe writes beside
one partial write whose fill takes 300 clk_mem cycles then held the last
full-strobe word behind the fill, since every tag was in use. The tag count
was raised to 128 (``TAG_BITS`` = 7), which costs about 1,040 logic cells,
and the case passes. Bursts need a tag per burst only.

A tag is marked in error when a completion with ``cmp_status`` other than 0,
or a discarded entry, lists it. Each word lists at most two tags, the first
and the second transaction of its entry, which is why a third transaction
waits (section 4.2).

5.2 Records in the SRAMs
------------------------

The tracker SRAMs hold two kinds of record. The record index selects the
macro by its lowest bit, so consecutive records alternate between
``u_trk_ram0`` and ``u_trk_ram1``.

.. table:: Tracker records

   ==========  ======  =================  ================================================
   Record      Count   Address            Fields
   ==========  ======  =================  ================================================
   completion  256     {0, index[7:1]}    [23] discard, [22] has_second, [21:15]
                                          tag_first, [14:8] tag_second, [7:0] limit
   read        256     {1, index[7:1]}    [11:8] ARID, [7:0] ARLEN
   ==========  ======  =================  ================================================

Each drained word costs one record write and one record read, and so does
each read, which is the rate of one write a core cycle and one completion a
memory cycle that single-beat writes need. Completion records are written
first in their macro, from a staging register. Read records wait in a
two-entry staging queue, and record fetches take a macro only when no write
wants it. Every macro output is captured by its own register at the edge
after the read and moved into a fetch buffer one cycle later, so fetches
run ahead of the completions and retirements that consume them. The
buffer holds four records of each kind, and eight completion records in
release 1.13, whose completions at 160 MHz need them (the Sense-DOB
specification, section 20.2). The window stops
draining while more than 253 completion records are outstanding, and reads
wait while more than 254 read records are.

5.3 Reads
---------

Per ID the tracker counts the beats received of the oldest open read and
the reads that have ended but whose records have not yet been retired. The
oldest record is retired when the count of its ID shows it ended, since
reads of one ID end in AR order. These counts are what ends the reads that
the memory side loses (section 6).

6. Memory-side loss
===================

While ``mem_down`` is high, and after it until every admitted port is empty
and every lost read has been ended, the replica side runs a flush:

* the window entries, the drain register, fills, waiting reads, the read
  and fill request registers and the completion records are dropped, and
  no word or request is handed over,
* every tag not yet returned is marked in error and counts as complete,
* write beats still voted are dropped, their transactions get tags marked
  in error, and each B of SLVERR is returned once its burst has been
  accepted to WLAST,
* read records are walked in AR order, and every read not yet ended gets
  its remaining beats with RRESP SLVERR, RDATA 0 and RLAST on the last,
  in place of the memory side's beats,
* ``rd`` and ``cmp`` are taken and dropped.

New AWs and ARs are refused throughout (section 3.3).

7. Responses
============

B and R each pass a two-entry staging queue into three output register sets,
one per replica, which synthesis keeps apart and layout places at each
replica's pins. The staging queue's ready toward the tracker and the read
buffer is a register worked out with the current cycle's handshake, so a
beat a cycle passes. A flagged replica's outputs keep mirroring the others.

8. Top level
============

``sense_dob`` connects the units by the names of the unit boundaries. Read
data goes to the replicas, and ``rd_ready`` is the response stage's room,
or high during a flush. Fill data comes from the read buffer unit's fill
crossing (``fill_valid``, ``fill_entry``, ``fill_data``, ``fill_error``)
and goes to the window, which takes it in every cycle. In releases 1.0 to
1.8 fill data arrives on ``rd_*`` with an ARID of 16 or more. The replica side's events are merged into ``evt_pulse`` with
the memory side's. FATAL and RESYNC are the two lowest bits, so whenever
one of them pulses ``evt_id`` is 0 and ``evt_replica`` is the replica side's,
and otherwise ``evt_id`` is the memory side's and ``evt_replica`` is 0.
``scan_out`` is tied to 0 in the RTL, since the flow stitches the chains.

9. Choices within the interface reference
=========================================

The points below are left open by the interface reference and settled as
shown.

.. table:: Design choices

   ==============================================  ===============================================
   Point                                           Choice
   ==============================================  ===============================================
   B order across IDs                              AW order of all IDs (tag order)
   write transactions outstanding                  128
   transactions per window entry                   2, a third waits until the entry drains
   W beat and AR accepted in one cycle             W beat voted first, the AR queued a cycle
                                                   later
   AR accepted alone                               queued in its handshake cycle
   WREADY before the AW is held                    low, on every admitted port
   first W beat without a sure write tag           waits at the port with WREADY low
   ready disagreement of one cycle                 flagged at once, no lag cycle
   fill and read requests                          a register and a crossing queue each
   reads waiting for older words                   4, then the vote waits
   fill data laid in                               the vote waits one cycle
   fill that returns an error, entry merged into   entry drains as a discard, all its
                                                   transactions get SLVERR
   writes whose B is owed when ``mem_down`` rises  SLVERR, also if their words had completed
   R and completions arriving during a flush       dropped
   ``lock_resync_ack`` already high when flagged   its next rising edge is awaited
   ==============================================  ===============================================

10. Synthesis
=============

The replica-side units were synthesized together at the slow corner
(1.08 V, 125 C) with the technology LEF's layout estimate, at commit efe659c.
Run front-hier built a wrapper of the five units and the two tracker macros
with the unit modules kept apart, clk_core of 7.142 ns with 0.215 ns setup
uncertainty, replica ports at 3.2 ns and the boundary to the memory side
at 2.0 ns. The results are listed below. Logic cells exclude buffers and
tie cells.

.. table:: Run front-hier

   ================  ======  ===========  =========  ===========  ==========  ==============
   Unit              Cells   Logic cells  Registers  Clock gates  Area (um2)  Estimate (plan)
   ================  ======  ===========  =========  ===========  ==========  ==============
   dob_rep_port x 3  8,567   8,486        3,768      36           231,065     7,200
   dob_voter         1,133   1,133        31         0            12,725      1,500
   dob_merge_window  10,784  10,286       2,771      168          219,454     6,500
   dob_tracker       4,003   3,818        968        77           78,358      3,000
   dob_resp          668     662          406        10           22,407
   wiring            236     190          0          0            1,789
   total             25,391  24,575       7,944      291          565,798
   ================  ======  ===========  =========  ===========  ==========  ==============

Cells and areas exclude the two tracker macros (98,977 um2). The run meets
7.142 ns with 0.09 ns to spare by the layout estimate, as synthesis spends
spare time on area. The latest path runs from a head register through the
vote and the address match to a window lane's clock gate. A build of the
same wrapper for speed (run front-speed) gives a period of 5.27 ns, set by
the tracker macro's read access into its capture register (5.19 ns). In it
the C2 loop arrives at 4.54 to 4.84 ns from the head registers, so the loop
keeps 1.87 ns of the 6.93 ns after uncertainty.

The window is 4,300 cells over its estimate. Its largest parts are the
registers, the 16-to-1 selection of about 110 bits into the drain register,
the range test of reads against the 16 entries (about 1,200 cells) and the
address match. The units alone give the same counts within 2% (dob_rep_port
2,858, dob_voter 1,152, dob_merge_window 10,617, dob_tracker 3,955,
dob_resp 665).
