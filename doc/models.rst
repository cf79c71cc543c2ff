==================================
Sense-DOB ordering protocol models
==================================

Sense-DOB orders replica writes through a merge window, a drain register
and a write buffer, and completes partial writes by a fill read of the word.
The rules that keep memory data, B responses and reads in order across this
path are model-checked in Murphi, in two small models that ``make model``
runs.

1. Design under check
=====================

A voted write beat is matched against the open entries of the merge window.
A beat whose word and attributes (AWCACHE and AWPROT) match an open entry
is merged into it lane by lane. A full-strobe beat that matches no entry
takes a free entry. A partial beat that matches no entry takes a free entry
and requests a fill read of its word with ARID 16 + n, where n is the entry
number. An entry is ready when every lane holds either beat data or fill
data.

Each cycle the oldest ready entry is loaded into the drain register, which
writes the word into the write buffer in the next cycle. Words leave the
buffer in order and are written to memory with one AWID, so they complete
in order. A fill or a replica read carries a write sequence number P, and
the memory side issues it only when the first P words loaded into the drain
register have been written to memory and their B responses received.

The rules that the models check are listed below, with the constant that
turns each one off and the model that holds it. Rules marked "later" were
added to the design after the design review, for the failing case given in
section 6.

.. table:: Ordering rules and their constants

   ====  ==========================================  ======================  ========  ==========
   No.   Rule                                        Constant                Model     Origin
   ====  ==========================================  ======================  ========  ==========
   R1    A fill waits for every earlier buffered     FILL_WAITS_FOR_WRITES   message   DR-1
         word to be written and its B received
   R2    P counts every word loaded into the drain   FILL_COUNTS_DRAIN       both      later
         register, including one not yet in the
         write buffer
   R3    An entry is not freed until its fill has    FILL_HOLDS_ENTRY        message   DR-3
         returned, and fill n uses ARID 16 + n
   R4    A beat that hits the entry selected for     DRAIN_CANCEL            pipeline  DR-2
         drain in the same cycle cancels the drain
   R5    A beat whose word is held with other        ATTRIBUTE_HOLD          both      later
         attributes waits in the vote stage until
         that word is in the write buffer
   R6    A B response waits for every memory write   B_WAITS_FOR_ALL_WORDS   message   later
         that carries any beat of the transaction
   R7    B responses of one ID leave in AW order     B_PER_ID_ORDER          message   DR-10
   R8    A read whose word is in the window or the   READ_WAITS_FOR_ENTRY    message   spec.
         drain register waits in the vote stage
         until the word is in the write buffer
   ====  ==========================================  ======================  ========  ==========

Every rule is true as designed. The constants are Murphi constants, so a
rule is turned off at compile time by editing one line, which ``make model``
does for each run in section 5.

2. Models
=========

2.1 Sizes
---------

Both models run at the smallest size at which every pair of requests can
meet on one word, one entry, one ID and a full window. The sizes are given
below.

.. table:: Model sizes

   =========================================  =======  ========
   Item                                       Message  Pipeline
   =========================================  =======  ========
   Window entries                             2        2
   Words                                      2        2
   Lanes per word (halves)                    2        2
   Attribute values                           2        2
   Write IDs                                  2        2
   Write transactions per run                 2        2
   Write beats per run                        4        4
   Replica reads per run (single beat)        1        1
   Write buffer and read queues               5        5
   =========================================  =======  ========

The queues hold every request that a run can make, so they never fill. The
message model was first run with three transactions and took 395 s for
35,382,755 states, so it was cut to two transactions. Two transactions
still give two IDs, two attribute values and a transaction with a beat in
each word.

2.2 Message model
-----------------

``model/murphi/dob_order.m`` treats each step of the write path as one
message handled in one atomic rule. The rules are the voted write beat, the
voted read, the load of the drain register, the write into the buffer, the
memory write and its B response, the issue of a read request on the memory
side, the read response, and the B response to the replicas. Each rule can
fire whenever its message is present, so every interleaving of the two clock
domains and the fabric is explored. A message that arrives in a state that
does not expect it is an error. A fill response for an entry that does not
wait for one is the case that this catches.

2.3 Pipeline model
------------------

``model/murphi/dob_pipe.m`` steps the core side one clock cycle per rule,
with every register of C2, C3 and C4 and every table that they read and
write. Each cycle computes all of its decisions from the registers at the
start of the cycle and writes every update at the closing edge, as listed
below.

.. table:: Pipeline model cycle

   ===========  ========================================================
   Stage        Work in one core cycle
   ===========  ========================================================
   C2           The voted head is matched against the window and
                merged, allocated, or held. A partial allocation pushes
                its fill request with P taken from the registered load
                count.
   C3           The oldest ready open entry is loaded into the drain
                register, unless the C2 beat hits it in the same cycle.
   C4           The drain register writes its word into the write
                buffer.
   Read buffer  One fill or replica read response leaves the read
                buffer and is merged into its entry or checked.
   B            One B response is returned, for the oldest transaction
                that is due.
   ===========  ========================================================

The memory side, the fabric and the return of B to the tracker are
asynchronous rules that can fire between any two core cycles. A new voted
request can be loaded into the head register in any cycle in which the
head is empty or taken, so every spacing between beats is explored.

2.4 Conventions
---------------

A half holds the number of the beat that wrote it, and memory starts at 0,
so a lost or stale write shows as a smaller number. Words, halves, IDs and
attribute values are Murphi scalarsets, and symmetry reduction merges
states that differ only by their names. Every field of a free entry, an
empty register, an empty queue slot and a finished transaction is
undefined, so that idle contents never split states.

A run ends when every request has completed, and then restarts from reset.
Every other rule advances a count that never decreases, so the state graph
has no cycle except through the restart. A state from which no rule leads to
a different state is therefore a deadlock, and the verifier reports it as
one.

3. Checks
=========

The checks below are made in every state or at every step. Each was seen to
fail in the run named in the last column.

.. table:: Checks

   ===============================================  =========  ===================================
   Check                                            Class      Seen to fail in
   ===============================================  =========  ===================================
   No accepted write is lost: the newest bytes of   data       dob_pipe-DRAIN_CANCEL
   each half are in an open entry, the drain
   register, the write buffer or memory
   Memory write never replaces newer data           data       dob_order-FILL_WAITS_FOR_WRITES
   Read returns every earlier write                 data       dob_order-READ_WAITS_FOR_ENTRY
   B only after every word is in memory             order      dob_order-B_WAITS_FOR_ALL_WORDS
   B responses of one ID in order                   order      dob_order-B_PER_ID_ORDER
   Fill for an entry that waits for none            ownership  dob_order-FILL_HOLDS_ENTRY
   Fill data belongs to its entry (no stale fill)   ownership  dob_order-stale-fill
   One open entry per word and attributes           ownership  dob_order-match-ignored
   Owed words match the words in flight             ownership  dob_order-owed-per-beat
   No deadlock                                      deadlock   dob_order-fill-waits-for-itself,
                                                               dob_pipe-fill-waits-for-itself
   ===============================================  =========  ===================================

When the run is idle, the first check means that memory holds, for every
word, the bytes of the last write accepted for that word. Read data must
include every write beat voted before the read, which is the outcome stated
for a read after a write in the Sense-DOB interface reference (section 5,
case 10).

The checks are written once and copied into both models. A check that fails
in one model is the same text in the other. Cover statements confirm that
the passing runs reach the cases that the rules guard: a merge into an entry
that waits for its fill, a drained entry that waits for its fill, a beat
held on attributes, a beat held while its word is in the drain register, a
read held, a fill that waits for an earlier write, a full window, and, in
the pipeline model, a hit that cancels a drain, a fill and a beat merged
into one entry in one cycle, and a fill returned to a drained entry.

4. Decisions
============

The ordering rules of the specification leave some behaviour open, and the
models had to fix it. The choices below hold in both models where they
apply, and the RTL must follow them or be checked again.

.. table:: Decisions taken by the models

   ===  =========================================================================
   No.  Decision
   ===  =========================================================================
   D1   Reads and write beats leave the vote stage as one stream in port order.
        A request that cannot go on waits in the vote stage and holds every
        request behind it.
   D2   P is the load count of the drain register at the start of the cycle in
        which the fill or read leaves the vote stage. A read uses the same count
        as a fill.
   D3   Fills and replica reads cross to the memory side in one queue in order.
        The head waits for its P, and requests behind it wait too, even when
        their own P is met. The fabric may then reorder across ARIDs.
   D4   An entry that is loaded into the drain register while its fill is out
        becomes drained. It matches no beat, and it is freed when the fill
        returns, which discards the fill data.
   D5   A fill fills only lanes that no beat has written. A beat merged in the
        same cycle as the fill keeps its lanes.
   D6   The drain takes the oldest ready open entry by allocation order, and
        allocation takes the lowest-numbered free entry. An entry freed in a
        cycle can be allocated from the next cycle.
   D7   A cancelled drain is retried in the next cycle. Nothing is bypassed
        into the drain register.
   D8   The tracker counts, per transaction, the words in flight that carry
        its beats. A beat adds one when its entry does not yet carry its
        transaction, and each memory write completion subtracts one from every
        transaction that its word carries. A transaction's B is due when its
        last beat has been voted, it owes no word, and no earlier transaction
        of its ID waits. The pipeline model answers the oldest due
        transaction first, and the message model any due transaction.
   D9   The attribute hold and the read hold last while the word is in an
        open entry or in the drain register, and end in the cycle after the
        drain register has written it into the buffer.
   ===  =========================================================================

5. Results
==========

The table below gives every run of ``make model`` on four threads, with its
verdict and state count. A run named after a constant has that rule turned
off. The other runs add a fault to the model, so that every check that no
rule guards is also seen to fail. Every run gave the expected verdict.

.. table:: Model runs

   =================================  ==========================================  ==========  ====
   Run                                Verdict                                     States      s
   =================================  ==========================================  ==========  ====
   dob_order                          pass                                        6,731,871   64
   dob_order-FILL_WAITS_FOR_WRITES    memory write never replaces newer data      475,970     3
   dob_order-FILL_COUNTS_DRAIN        memory write never replaces newer data      558,778     4
   dob_order-FILL_HOLDS_ENTRY         fill for an entry that waits for none       23,099      0
   dob_order-ATTRIBUTE_HOLD           memory write never replaces newer data      387,948     2
   dob_order-B_WAITS_FOR_ALL_WORDS    B only after every word is in memory        18,787      0
   dob_order-B_PER_ID_ORDER           B responses of one ID in order              19,216      0
   dob_order-READ_WAITS_FOR_ENTRY     read returns every earlier write            4,644       0
   dob_order-stale-fill               fill data belongs to its entry              75,103      1
   dob_order-match-ignored            one open entry per word and attributes      6           0
   dob_order-owed-per-beat            owed words match the words in flight        6           0
   dob_order-fill-waits-for-itself    deadlock                                    2,365       0
   dob_pipe                           pass                                        12,941,243  160
   dob_pipe-DRAIN_CANCEL              no accepted write is lost                   94          0
   dob_pipe-FILL_COUNTS_DRAIN         memory write never replaces newer data      1,485,297   16
   dob_pipe-ATTRIBUTE_HOLD            memory write never replaces newer data      621,969     6
   dob_pipe-fill-waits-for-itself     deadlock                                    2,173       0
   =================================  ==========================================  ==========  ====

The whole of ``make model`` took 5 min 35 s. The state counts of the
failing runs vary from one run to the next, because the four threads stop
at the first error that any of them finds. The fault runs are these:
``stale-fill`` turns R3 off and drops a fill for an entry that waits for none
instead of stopping, ``match-ignored`` lets every beat allocate, ``owed-per-beat``
counts beats instead of words in the tracker, and ``fill-waits-for-itself``
gives a fill a P one larger than the load count.

6. Counterexamples
==================

The traces below are the shortest, from single-thread runs of the same
model files. ``make model`` runs four threads and can print a longer trace
that ends in the same failure. In the traces, X and Y are the two words,
"low" and "high" are the halves, and a value is the number of the beat that
wrote it.

6.1 Fill overtakes a buffered write (R1 off)
--------------------------------------------

.. table:: Trace of dob_order-FILL_WAITS_FOR_WRITES

   ====  ===================================================================
   Step  Event
   ====  ===================================================================
   1     Beat 1, full X, allocates entry 0.
   2     Entry 0 is loaded into the drain register.
   3     Beat 2, high half of X, allocates entry 1 and requests a fill with
         no wait.
   4     The drain register writes X = (1, 1) into the buffer.
   5     The fill is issued and served before that write completes, and
         returns X = (0, 0). Entry 1 becomes (0, 2).
   6     Entry 1 is loaded and buffered behind the first word.
   7     Memory is written X = (1, 1), then X = (0, 2). The low half goes back
         from 1 to 0.
   ====  ===================================================================

In the design review (DR-1) the full word has already reached the write
buffer. That case fails the same way, and the shortest trace finds the word
one stage earlier.

6.2 Fill overtakes the drain register (R2 off)
----------------------------------------------

With P taken from the buffer write count, the message model gives the trace
of section 6.1 step for step. At step 3 the fill gets P = 0, because X is
still in the drain register. The pipeline model shows the cycle at which
this happens.

.. table:: Trace of dob_pipe-FILL_COUNTS_DRAIN

   =====  ==============================================================
   Cycle  Event
   =====  ==============================================================
   1      Beat 1, full X, enters the vote stage.
   2      C2 allocates entry 0 for beat 1.
   3      C3 loads entry 0 into the drain register. Beat 2, high half of
          X, enters the vote stage.
   4      C2 finds no open entry for X and allocates entry 1 with
          P = 0, while the drain register still holds X. C4 writes X into
          the buffer.
   5-7    The fill is issued at once and returns X = (0, 0). Entry 1
          becomes (0, 2) and drains behind X.
   \-     Memory is written X = (1, 1), then X = (0, 2).
   =====  ==============================================================

The beat that exposes the fault is voted exactly two cycles after the full
beat. One cycle earlier it hits the selected entry and merges (R4), and one
cycle later the word is in the buffer and the write count already covers
it.

6.3 Stale fill in a reused entry (R3 off)
-----------------------------------------

.. table:: Trace of dob_order-FILL_HOLDS_ENTRY and dob_order-stale-fill

   ====  ===================================================================
   Step  Event
   ====  ===================================================================
   1     Beat 1, high half of X, allocates entry 0 and requests fill 16.
   2     Beat 2, low half of X, merges into entry 0, which is now complete.
   3     Entry 0 is loaded into the drain register and freed while fill 16
         is still out.
   4     Fill 16 returns to the free entry 0. The message model stops here.
   4'    In the fault run the stray fill would be dropped. Instead beat 3,
         high half of Y, takes entry 0 and requests a second fill 16.
   5'    The fabric returns the first fill 16, with X's data, into entry 0,
         which now belongs to Y.
   ====  ===================================================================

6.4 Later write with other attributes overwritten (R5 off)
----------------------------------------------------------

.. table:: Trace of dob_order-ATTRIBUTE_HOLD

   ====  ===================================================================
   Step  Event
   ====  ===================================================================
   1     Transaction 0, attributes A: beat 1, high half of X, allocates
         entry 0 and requests a fill with P = 0.
   2     Transaction 1, attributes B: beat 2, full X, cannot merge and
         allocates entry 1.
   3     Entry 0 waits for its fill, so entry 1 is the oldest ready entry.
         It drains, and memory is written X = (2, 2).
   4     The fill is served after that write and returns (2, 2). Entry 0
         becomes (2, 1).
   5     Entry 0 drains, and memory is written X = (2, 1). The high half
         goes back from 2 to 1.
   ====  ===================================================================

The pipeline model fails the same way. A four-thread run also printed a
second form, within one cycle. A full beat with attributes A is selected for
drain in the cycle in which a partial beat to its word with attributes B is
voted. Without the hold, the partial beat allocates in that cycle and takes
a P that does not yet count the word being loaded.

6.5 B before every word is written (R6 off)
-------------------------------------------

.. table:: Trace of dob_order-B_WAITS_FOR_ALL_WORDS

   ====  ===================================================================
   Step  Event
   ====  ===================================================================
   1     Transaction 0, beat 1, high half of X, allocates entry 0 and waits
         for its fill.
   2     Beat 2, full Y, last beat, allocates entry 1.
   3     Entry 1 drains and memory is written Y = (2, 2).
   4     With only the last beat's word counted, the transaction owes
         nothing, and its B is returned while X is still waiting for its
         fill.
   ====  ===================================================================

6.6 B responses of one ID out of order (R7 off)
-----------------------------------------------

.. table:: Trace of dob_order-B_PER_ID_ORDER

   ====  ===================================================================
   Step  Event
   ====  ===================================================================
   1     Transaction 0, ID a, one beat, high half of X, allocates entry 0.
   2     Transaction 1, ID a, one beat, low half of X, merges into entry 0,
         which is now complete.
   3     Entry 0 drains and is written. Both transactions owe nothing.
   4     Transaction 1 gets its B before transaction 0.
   ====  ===================================================================

The same failure follows when a later transaction's word drains first
because an earlier one waits for its fill (DR-10).

6.7 Read misses an earlier write (R8 off)
-----------------------------------------

.. table:: Trace of dob_order-READ_WAITS_FOR_ENTRY

   ====  ===================================================================
   Step  Event
   ====  ===================================================================
   1     Beat 1, full X, allocates entry 0.
   2     A read of X is voted and goes on at once with P = 0.
   3     The read is issued and served, and returns X = (0, 0) without
         beat 1.
   ====  ===================================================================

6.8 Merge lost to the drain register (R4 off)
---------------------------------------------

.. table:: Trace of dob_pipe-DRAIN_CANCEL

   =====  ==============================================================
   Cycle  Event
   =====  ==============================================================
   1      Beat 1, full X, enters the vote stage.
   2      C2 allocates entry 0 for beat 1. Beat 2, low half of X, enters
          the vote stage.
   3      C3 selects entry 0 and C2 merges beat 2 into it. The drain
          register loads the old (1, 1) and entry 0 is freed, so beat 2
          is lost.
   =====  ==============================================================

7. Findings
===========

Both models pass with every rule on, and neither has a deadlock at the
sizes of section 2.1. Each rule is needed, since turning any one off gives
the failure of section 6. Beyond that, the models showed the points below.

- R5 also closes a gap in R2. P is taken from the registered load count,
  so a beat that allocates in the cycle in which its word is loaded into
  the drain register gets a P that misses that word. Only a beat with other
  attributes can allocate in that cycle, because a beat with the same
  attributes hits the entry and cancels the load (R4), and R5 holds it.
  The stated form of R5, which holds until the word is in the write buffer,
  is one cycle longer than needed. Both models were also run with R5 and R8
  ending at the load of the drain register, and passed at the same sizes.
- R8 stops every replica, not only the reading one. A read held in the vote
  stage holds the voted stream behind it (D1) until its word has left the
  drain register. When the word's entry waits for its fill, this is the
  whole fill latency.
- A run of beats that hit one entry in consecutive cycles cancels its drain
  each cycle (R4), so the entry drains only after the run ends. A FIXED
  burst of full beats to one word reaches the write buffer two cycles after
  its last beat has merged. The seven-cycle limit from port to buffer write
  can therefore hold only for a beat that no later beat hits.
- R6 needs, at every memory write completion, the set of transactions whose
  beats the word carries. One word can carry beats of several transactions,
  and one transaction can span several words, so neither a single tag per
  word nor a single word per transaction is enough (D8).
- The tracker must order B responses of one ID even when their words
  complete in the same memory write (section 6.6).
- The interface reference (section 3.3) frees an entry once it has been
  written to the buffer, one cycle later than D6. This changes only when the
  window is full, which the models do not time.

8. Limits of the models
=======================

The models leave out the parts below. Each is either outside the ordering
protocol or too large for the five-minute limit.

- The replica ports, queues, voter and resynchronization. The models start
  at one voted stream.
- Burst address generation. A beat may go to either word, so every burst
  type is covered as a sequence of words, but bursts longer than four beats
  are not.
- More than one replica read, read bursts, per-ID order of replica reads,
  and the delivery of R beats to the replicas.
- Errors of every kind: fill errors, memory write errors, parity and
  SEC-DED errors, and the SLVERR responses that follow them.
- Full write buffer, attribute queue and request queue stalls, because the
  model queues never fill. AWCACHE and AWPROT at the memory port are not
  checked, only their effect on merging.
- Clock crossings, which are atomic steps, and clock stops and resets.
- The tracker SRAM banks and their conflict queue (DR-4), and the stages C1,
  C5 and C6.
- Throughput and latency, which the models do not measure.

9. Directed tests
=================

Each counterexample becomes a directed test of the testbench. All three
replicas present the same requests in the same cycles. The memory model
must be able to hold B responses and to hold, release and reorder R
responses by ARID. Cycle counts are core cycles between the port handshakes
of the two beats, which are also their distances at the vote stage when
the queues are empty. Unless stated, every B and R response is OKAY.

9.1 MT-1, fill behind a buffered write (R1)
-------------------------------------------

Stimulus. The memory model holds every B response. A single-beat
full-strobe write to word X is followed, at least three cycles later, by a
single-beat write of one byte to X. The B responses are then released.

Expected. No read with ``mem_arid`` 16 to 31 and the address of X is
issued before the B response of the first memory write of X. Memory holds
the first write's data with the byte of the second laid over it, and each
replica B response follows the memory B of the write that carries it.

9.2 MT-2, fill behind the drain register (R2)
---------------------------------------------

Stimulus. As MT-1, with the one-byte write exactly two cycles after the full
write, and again at distances of one to six cycles.

Expected. As MT-1 at every distance. At a distance of one cycle the two
beats merge, so there is no fill read and exactly one memory write of X.

9.3 MT-3, entry reuse with a fill outstanding (R3)
--------------------------------------------------

Stimulus. The memory model holds every R response with ARID 16 to 31. A
write of the low four bytes of X is followed in the next cycle by a write of
the high four bytes of X, so the entry is complete while its fill is out.
Partial writes to 16 other words follow, so that every entry is asked for
while the fill of X is out. The held fills are then released, oldest first.

Expected. At no time are two reads with the same ARID from 16 to 31
outstanding on the memory port. Beats beyond the free entries wait, and the
ports stop accepting once the queues are full. Memory holds every word's
own bytes over its own old data, and no word's fill data appears in another
word's memory write.

9.4 MT-4, later write with other attributes (R5)
------------------------------------------------

Stimulus. The memory model holds fill R responses. A one-byte write to X
with AWCACHE 0x3 is followed by a full-strobe write to X with AWCACHE 0xF.
The fills are then released. In a second case, a full-strobe write to X
with AWCACHE 0xF is followed, one and then two cycles later, by a one-byte
write to X with AWCACHE 0x3.

Expected. In the first case, memory is written twice at X, first with
``mem_awcache`` 0x3 and the old data with the byte laid over it, then with
0xF and the full data, and memory holds the full data. In the second case,
the fill read of X is issued after the B response of the full write, and
memory holds the full data with the byte laid over it.

9.5 MT-5, B after every word of the transaction (R6)
----------------------------------------------------

Stimulus. The memory model holds fill R responses. One transaction, an INCR
burst of two beats, writes one byte of X in its first beat and the whole of
the next word Y in its last beat. The fill is released after the memory
write of Y has completed.

Expected. The replica B response of the transaction is returned only after
the memory B response of the write of X, which follows the fill.

9.6 MT-6, B order within one ID (R7)
------------------------------------

Stimulus. The memory model holds fill R responses. Transaction 1 (AWID 5)
writes one byte of X, and transaction 2 (AWID 5) writes the whole of Y. The
fill is released after Y has been written. In a second case, both
transactions write one half of X each, back to back.

Expected. In both cases the B response of transaction 1 is returned before
that of transaction 2, although Y completes first in the first case and
both complete in one memory write in the second.

9.7 MT-7, read after a write to the same word (R8)
--------------------------------------------------

Stimulus. The memory model holds fill R responses. A one-byte write to X
is followed by a single-beat read of X, and the fill is then released. In a
second case, a full-strobe write to X is followed by a read of X at
distances of one to four cycles.

Expected. The memory read with the replica's ARID and the address of X is
issued only after the B response of the memory write of X, and the read
data holds the written bytes.

9.8 MT-8, hit on the entry being drained (R4)
---------------------------------------------

Stimulus. A full-strobe write to X is followed in the next cycle by a
one-byte write to X, and again with one to six idle cycles between them.

Expected. Memory holds the full data with the byte laid over it. With no
idle cycle there is no fill read and exactly one memory write of X. Both B
responses are returned.

9.9 MT-9, cases from the fault runs
-----------------------------------

Stimulus and expected outcome, one case each:

- A FIXED burst of four full-strobe beats to X, one beat a cycle, gets
  exactly one B response, after one memory write of X holding the fourth
  beat (owed words).
- Two one-byte writes to different bytes of X in consecutive cycles cause
  one fill read and one memory write of X (one entry per word).
- A one-byte write to X followed by a read of X, with memory responding at
  once, gets its B response and its R response (deadlock).

10. Running the models
======================

``make model`` builds and runs every run of section 5 and fails if any run
gives another verdict, runs past five minutes, or cannot be built. It needs
the Debian package rumur and a C compiler. Each model is translated by rumur
with four threads, compiled with ``-O2 -mcx16``, and run. One line is
printed per run, with its verdict, state count and time, followed by the
rules of its trace when it fails. The full output of each run is kept in
``build/model/NAME.log``. The thread count and the time limit can be set
with ``MODEL_THREADS`` and ``MODEL_LIMIT``.
