=========================
Sense-DOB design review
=========================

The plan was reviewed twice against the requirements alone, by working
concrete cases through it. The first review's findings are numbered DR-1 to
DR-13 and the second review's R2-1 to R2-6. A review of the register map
of release 1.0 gave RM-1, the one change of release 1.1, and release 1.1's
verification gave RM-2, the one change of release 1.2. A reading of
release 1.5 gave RM-3, the one change of release 1.6. Each row below
gives the failing case, its severity, the change made, and the test or
run that covers it.
Bench runs are named by their plusargs, and the Murphi models are described
in the chapter on protocol models.

1. Findings
===========

The findings and their disposition are listed below.

.. table:: Review findings

   =====  ========  ============================================  ==============================================  ====================================
   No.    Severity  Failing case                                  Fix                                             Covered by
   =====  ========  ============================================  ==============================================  ====================================
   DR-1   high      A full write to word X waits in the write     A fill carries the write sequence at its        test=mixed (full then partial write
                    buffer. A partial write to X misses the       request, and the memory manager issues it       with a deep buffer), message model
                    window, and its fill returns the old X,       only after every earlier buffered word has
                    which then overwrites the full write.         been written and answered.
   DR-2   high      A partial write merges into the entry on      A hit on the entry selected for drain cancels   test=mixed (full and partial writes
                    the same edge as the drain loads it, so its   that drain, and the entry drains again with     at every drain phase), pipeline
                    bytes are lost.                               the merged bytes.                               model
   DR-3   high      An entry freed before its fill returns is     Fill ID is 16 plus the entry number, and an     test=mixed (delayed fills with entry
                    reused, and the stale fill is merged into     entry is freed only after its own fill has      reuse), pipeline model
                    the new word.                                 returned.
   DR-4   high      Single-port tracker SRAMs with 64-bit         32-bit records banked by tag parity with a      test=single_stream
                    records cap single-beat writes near           conflict queue, and write completions in a      (single_write_mbps), test=workload
                    560 MB/s.                                     flop FIFO in drain order.
   DR-5   high      No path carries reads or fills to the         An 8-entry asynchronous request crossing        every read test (test=mixed,
                    memory clock, so no read completes.           (dob_req_cdc).                                  test=errors)
   DR-6   high      A reset of one domain leaves stale            Either reset clears both sides of every         test=resets
                    pointers and owed responses, which are        crossing; owed responses are drained before
                    later matched to new transactions.            the ports reopen; rst_mem_n resets the fabric.
   DR-7   high      A flipped address bit in the write buffer     An address parity error writes nothing and      test=errors (every ERR_INJECT bit)
                    writes elsewhere; a flipped RLAST or RID      ends the transaction with SLVERR; read buffer
                    in the read buffer cuts a burst.              control fields carry their own SEC-DED code.
   DR-8   high      A divider behind the stop gate freezes        The divider and cfg_phase run on the            test=stops (CSR accesses across
                    cfg_phase, and a CSR transfer after a stop    free-running root; the clk_cfg gate enable      stops of odd and even lengths)
                    misses its input budget.                      is the toggle ANDed with the core gate state.
   DR-9   high      Two lag cycles miss the five-cycle resync     One lag cycle with the flag loaded from the     test=vote (latency, throughput with
                    limit, a replica out of service slows every   lag counter, a flagged replica left out of      one replica out, readmission)
                    beat, and a late beat stays out of step.      the vote at once, its queue flushed on ack.
   DR-10  medium    In-order drain holds full-strobe beats        The drain takes the oldest ready entry and      test=mixed (partial writes among
                    behind a partial write that waits for its     passes over entries waiting for a fill.         full-strobe streams)
                    fill.
   DR-11  medium    A 90 um strip beside the macro column         A strip of about 150 um, with the column        trial placement (density map of the
                    cannot hold the memory-side logic after       moved west.                                     strip)
                    scan and repair.
   DR-12  medium    Ties, port buffers and the clock tree add     Size is counted as logic cells at synthesis,    first synthesis record
                    about 9,000 instances, so the size is         buffers and ties aside; every count is
                    missed at every queue depth.                  reported.
   DR-13  medium    The write buffer entry has no room for        An attribute FIFO beside the buffer, one        test=mixed (mixed attributes at the
                    AWCACHE and AWPROT.                           entry per change; no merge across attributes.   memory port)
   R2-1   high      A partial write to W waits for its fill. A    A beat that matches a pending entry's word      test=mixed, message model
                    full write to W with other attributes takes   but not its attributes waits in C2 until that
                    a second entry and drains first; the fill     entry is in the write buffer.
                    returns old data and the partial entry then
                    overwrites the full write.
   R2-2   high      A full write to W sits in the drain register  The fill's write sequence counts the word in    test=mixed, message model
                    behind a full buffer. A partial write to W    the drain register.
                    requests a fill whose pointer does not
                    include it, so the fill returns old data.
   R2-3   high      A burst's last beat drains while its first    Unfinished words are counted per transaction,   test=mixed (two-beat burst with a
                    beat waits for a fill, and B is returned      and the tags of merged beats travel with each   fill on its first beat), message
                    before the first word is in memory.           entry; B waits until the count is zero.         model
   R2-4   high      One domain's reset clears crossing state      Each reset's assertion is synchronized on the   test=resets (reset swept across each
                    that the other, running domain samples.       peer's free-running root; the peer isolates     cycle of a crossing transfer)
                                                                  its logic, then clears its side.
   R2-5   high      A replica readmitted under load compares      Before readmission all three ports stay         test=vote (readmission under load)
                    its next beat against older beats of the      closed until the healthy queues are empty,
                    others and is flagged again.                  then open together.
   R2-6   high      A fixed poison check pattern decodes as       Poison is the data's own check bits with bits   test=errors (poison over many data
                    good or correctable for 73 of 256 syndromes.  0 and 1 inverted, so the syndrome always has    values)
                                                                  two bits set.
   RM-1   medium    ERR_CORR_COUNT, ERR_UNC_COUNT and the three   Release 1.1 adds IRQ_STATUS bit 7, COUNT_SAT    test=count_sat (each counter to its
                    RESYNC_COUNT bytes saturate silently.         (W1C), set when a counter drops an event, and   maximum and past it, enable, W1C,
                    Software that reads a saturated count         IRQ_ENABLE bit 7 (reset 0). ID's revision       counter write, W1C in the same
                    cannot tell that events were lost, or from    becomes 0x01. Made as an ECO on release 1.0's   cycle), test=csr (ID, bit 7 of
                    when.                                         layout.                                         IRQ_STATUS and IRQ_ENABLE)
   RM-2   low       A read beat with a corrected data word and a  Release 1.2 counts each corrected codeword:     test=count_sat (beats with both
                    corrected control field counts once in        the read buffer owes the second count and       corrections below, one below and at
                    ERR_CORR_COUNT, though they are two           settles it in a cycle without a corrected       the maximum, a held burst of four),
                    codewords, while ERR_UNC_COUNT counts a beat  event, launching no read while one is owed.     test=csr (ID), formal proofs of the
                    with both uncorrectable twice.                ID's revision becomes 0x02.                     owed count and the counters
   RM-3   low       ERR_INFO holds the first error since it was   Release 1.6 adds ERR_INFO bit 30, OVERFLOW,     test=overflow (one event, a second,
                    cleared and says nothing of later ones, so    set when a logged event arrives while the log   two in one window, a clear swept
                    software cannot tell a single error from a    is valid, with the collector's second-event     against two events, each reset
                    burst and choose between a retry and a        flag for the window that fills the log. ID's    alone, ID), formal proof of
                    resynchronization.                            revision becomes 0x03. Made as a metal-only     OVERFLOW (make formal-r16)
                                                                  ECO on release 1.5's layout.
   =====  ========  ============================================  ==============================================  ====================================
