=============================
Sense-DOB verification plan
=============================

The block is verified at its ports by one self-checking testbench,
``sense_dob_tb``, written from the interface reference and the
specification. A transaction-level reference model (``model/``) predicts
memory contents, responses and their order, error counters and the log,
and marks the outcomes that the interface reference leaves free. The same
testbench runs on the RTL in Verilator and four-state in the simulator, and
on netlists in the sign-off command's gate simulation. The Murphi models of
the ordering protocol and the pipeline are described in their own chapter.

1. Testbench structure
======================

The testbench contains the components below.

.. table:: Testbench components

   ===================  ==========================================================
   Component            Function
   ===================  ==========================================================
   replica driver       identical AXI4 traffic on the three replica ports, with
                        a bit flip, a lag or silence on one replica on demand
   replica checker      equal ready values on every admitted replica, equal B
                        and R outputs on all three
   memory model         AXI4 subordinate with latency, back-pressure, per-ID
                        read order, reads reordered ahead of writes, delayed
                        fills, stored check bits, bit errors and error responses,
                        and a check of every manager rule of the memory port
   configuration agent  AXI4-Lite accesses on clk_cfg
   control drivers      stop handshakes, resets, lockstep resynchronization
   reference model      scoreboard of data, order, responses and counters
   ===================  ==========================================================

2. Runs
=======

The twelve runs are listed below. The sign-off command runs each with
``+period_ns=7.142``, and every run ends with ``BENCH PASS`` or fails.

.. table:: Runs

   =======================  ===========================================================  ==================
   Run                      Content                                                      Review findings
   =======================  ===========================================================  ==================
   test=workload            sustained full-strobe writes, bursts of 1 to 16 beats on     DR-4
                            all IDs, a quarter single-beat; prints ``write_mbps``
   test=single_stream       single-beat full-strobe writes; prints                       DR-4
                            ``single_write_mbps``
   test=mixed (3 seeds)     reads and writes, partial and narrow writes, FIXED, INCR     DR-1, DR-2, DR-3,
                            and WRAP bursts, every ordering case of the interface        DR-5, DR-10,
                            reference, a full write then a partial write behind a deep   DR-13, R2-1, R2-2,
                            buffer, full and partial writes at every drain phase,        R2-3
                            delayed fills with entry reuse, a partial write beside a
                            full-strobe stream, mixed attributes, a fill behind a word
                            in the drain register, a two-beat burst with a fill on its
                            first beat
   test=vote                bit flips, lag, one replica out, resynchronization and       DR-9, R2-5
                            readmission at idle and under load, fatal disagreement,
                            voted B and R ready
   test=errors              single and double bit errors on reads and fills, every one   DR-7, R2-6
                            of the 72 code bits, error responses, a wrong BID, every
                            ERR_INJECT bit, poison over many data values, word errors
                            on every tag as first and second transaction
   test=stops (2 seeds)     stops of both domains under traffic, odd and even lengths,   DR-8
                            CSR accesses across stops, a core stop while the memory
                            side drains
   test=resets (2 seeds)    each reset alone in mid-traffic with an access in the first  DR-6, R2-4
                            cycle after it, minimum-length resets alone and together,
                            the assertion swept across a crossing transfer, a reset
                            while the other clock is stopped
   test=csr                 every register, access types, SLVERR on unlisted addresses,  \-
                            interrupts, clocking with test_mode high
   =======================  ===========================================================  ==================

Every run also checks that neither domain's outputs leave their reset
values at the first two clock edges after its reset is released, since
each release passes a two-flop synchronizer.

3. What the ports cannot show
=============================

The seven-cycle limit from a port to the write buffer is internal. The
testbench checks it indirectly, by the acceptance rate and the order of the
words at the memory port. The limit of five cycles from a disagreement to
``lock_resync_req`` is measured directly. Clock pulse widths are checked by
the stop-restart run, which can watch the gated clocks inside the block.

4. Sign-off figures
===================

The figures below come from the sign-off command's source checks on the
RTL of the commit that added this plan.

.. table:: Source sign-off

   ===============  ============================================================
   Check            Result
   ===============  ============================================================
   bench            12 runs pass, ``write_mbps`` and ``single_write_mbps`` 1000
   coverage         passed (90% of lines and of branches at least)
   mutants          28 of 30 over all modules, 20 of 20 in control logic
   ===============  ============================================================

The two surviving mutants change nothing that any output can show. A lost
reset of ``u_resp.r_ready`` differs only in the first cycle after a core
reset, when both of its readers are gated by valid bits that the same
reset clears. A stuck bit 2 of the memory manager's write count never
changes its comparison, because the count never exceeds 66 and for such
values ``x | 4 < 64`` holds exactly when ``x < 64`` does.
