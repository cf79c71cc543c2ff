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
                            readmission at idle and under load, readmission after a
                            flush with beats still queued, fatal disagreement, voted
                            B and R ready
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

The seven-cycle limit from a port to the write buffer, and the claim behind
the crossing of scheme "other" that the peer reset watch registers already
hold their reset values when their reset releases, cannot be seen at the
ports. Two monitors are therefore bound into the RTL by ``tb/dob_binds.sv``.
The sign-off command does not accept a design bench that reaches inside the
design, and a netlist has no module to bind to, so they run in a second
bench of the same top and runs (``[[extra_bench]]`` in
``signoff/sense_dob.toml``). The sign-off command runs it in Verilator in
its coverage check, and in its mutant check, which reads the RTL as one
flat module and so leaves the monitors unbound. ``make sim`` runs it
four-state, and there a run fails if a monitor is not bound. Gate-level
runs use the design bench and print that the monitors are not bound.

.. table:: Internal checks

   ===================  ==================================  ===================================================
   Check                Where                               What fails
   ===================  ==================================  ===================================================
   port to buffer       ``dob_path_monitor``, bound into    a voted write beat whose count from its port
                        the voter                           handshake to the SRAM write, less back-pressure
                                                            (specification, section 1.3), exceeds 7
   resync request       ``dob_rep_agent``, at the ports     no ``lock_resync_req`` by cycle 5 of the
                                                            disagreeing beat, stopped cycles left out
   reset watch          ``dob_watch_check``, bound into     a D input of ``sync_stage2``, ``isolated`` or
                        ``dob_mem_mgr``, one a side         ``clear_req`` that differs from the value the
                                                            register held in reset, at a rising edge of
                                                            ``core_watch_rst_n`` or ``mem_watch_rst_n``, or a
                                                            first clock edge after it that loads another value
   ===================  ==================================  ===================================================

The path monitor follows each beat through the replica queues, the vote,
the window entry it allocates or merges into, the drain register and the
write buffer's accept to the write of all three write buffer SRAMs, checks
the word address at the SRAM pins, and keeps the back-pressure cycles of
each beat by cause. Every run prints ``FIGURE port_to_buffer_cycles`` and
the longest count before back-pressure is taken off, and runs that see a
disagreement print ``FIGURE resync_cycles``. The reset watch check takes
the reset values from the registers' own outputs while the reset is low,
and every run prints the releases it checked on each side. A side with no
release fails the run. The D inputs in ``tb/dob_binds.sv`` restate the
next-state terms of ``dob_mem_mgr``.

The maxima below were printed by ``make sim``. The Verilator runs of the
extra bench print the same two figures, while their longest counts before
back-pressure differ in the runs with stops and resets.

.. table:: Maxima of the runs

   ====================  =====================  =============  ====================  ================
   Run                   port_to_buffer_cycles  resync_cycles  longest before        watch releases
                                                               back-pressure off     (core, memory)
   ====================  =====================  =============  ====================  ================
   test=workload         5                      \-             5                     1, 1
   test=single_stream    5                      \-             15                    1, 1
   test=mixed            5                      \-             1233                  1, 1
   test=mixed seed=2     5                      \-             1233                  1, 1
   test=mixed seed=3     5                      \-             1233                  1, 1
   test=vote             6                      5              118                   1, 1
   test=errors           5                      \-             359                   1, 1
   test=stops            5                      \-             365                   1, 1
   test=stops seed=2     5                      \-             301                   1, 1
   test=resets           5                      \-             124                   2, 2
   test=resets seed=2    5                      \-             135                   2, 2
   test=csr              5                      4              5                     3, 3
   ====================  =====================  =============  ====================  ================

A beat reaches the SRAMs in cycle 5, and in cycle 6 where the vote waits
one cycle for a late replica. A flipped write bit raises the request in
cycle 4, and a flipped read address in cycle 5. A replica that is late or
silent is counted from the cycle after the others' handshake (specification,
section 1.3). A late or silent write replica raises the request in cycle 4,
and a late read replica in cycle 5, with no cycle to spare. No run has a
silent read replica. Counted from the others' handshake, the
late read replica of ``test=vote`` would reach cycle 6. The read enters its
queue one cycle after its handshake, and the vote then waits one cycle
before it flags the late replica.

Each check was seen to fail on a planted fault, a patch in
``tests/cases/latency_bad`` or ``tests/cases/watch_bad`` that ``make
latency-fault`` or ``make watch-fault`` applies to a copy of the sources
under ``build/monitor_faults``. Each patched run must fail with its
check's message where the same run on the unpatched copy does not.

.. table:: Planted faults

   ==================================  =====================================  ============  ==========================
   Patch                               Fault                                  Run           Result
   ==================================  =====================================  ============  ==========================
   port_to_buffer_one_stage.patch      one register stage before the write    test=vote     maximum 7 against 6,
                                       buffer SRAMs                                         passes (two spare cycles)
   port_to_buffer_two_stages.patch     two register stages there              test=vote     fails, 8 cycles
   resync_stage.patch                  one register stage before              test=vote     fails, request in cycle 6
                                       ``lock_resync_req``                                  for a flipped read address
   watch_reset_value.patch             ``mem_isolated`` resets to 0           test=resets   fails at the first release
   ==================================  =====================================  ============  ==========================

Clock pulse widths are checked by the stop-restart run, which can watch the
gated clocks inside the block.

4. Sign-off figures
===================

The figures below come from the sign-off command's bench, coverage and
mutant checks on the RTL.

.. table:: Source sign-off

   ===============  ============================================================
   Check            Result
   ===============  ============================================================
   bench            12 of 12 runs pass, ``write_mbps`` and ``single_write_mbps``
                    1000, ``resync_cycles`` at most 5
   coverage         99.3% of lines, 98.7% of branches
   mutants          28 of 30 over all modules, 20 of 20 in control logic
   ===============  ============================================================

Two mutants survive, and neither changes anything that the interface
reference specifies.

A lost reset of ``u_resp.r_ready`` lets the register load 1 at the clock
edges inside a core reset and keep it in the first cycle after the release,
where the RTL holds 0. Every use of the register is gated by the read
buffer's output valid or by the tracker's end valid, directly or through the
R valid that selects between them. Both are held at 0 by the same reset in
those cycles, so no output changes.

A stuck bit 2 of ``order_count + word_pending`` in the memory manager acts
before ``word_valid`` is added, and the sum feeds both the limit of 64 words
in flight and the limit of 66 owed completions. It can withhold the write
buffer's read credit in two states only: the sum is 59 while a captured word
waits, or the owed count is 62 to 65 while bit 2 of the sum is clear. The
same words then reach the memory port in the same order a few memory cycles
later, and the interface reference leaves that timing free. Both states need
about 60 words that are in flight or whose completions wait for the core.
That takes a fabric that holds back B for over 50 writes, or a core stop
long enough to nearly fill the 64-entry completion crossing. The runs reach
neither, because their fabric returns B within a few cycles and their core
stops end before the crossing fills.

5. Release 1.1
==============

Release 1.1's bench is release 1.0's with the patch
``eco/release_1_1/bench.patch``. The model and the existing runs take the
8-bit IRQ_STATUS and IRQ_ENABLE and the new ID, and test=csr covers bit 7
of both registers. The new run test=count_sat replaces test=mixed with
seed 3, because the sign-off command takes at most twelve runs, and the
other two seeds of test=mixed stay.

test=count_sat drives real events through the ports until each of the
five counters saturates. Corrected and uncorrectable errors come from
128-beat read bursts over words that the memory agent returns with one or
two flipped bits, one event a beat. Resynchronizations come from single
reads with an address bit flipped on one replica, each flagged and
readmitted. For each counter the run checks the following.

- Below the maximum, and at the event that reaches it exactly, the count
  is as the model says and COUNT_SAT is clear.
- The next event sets COUNT_SAT, and the count stays at the maximum.
- ``csr_irq`` stays low while IRQ_ENABLE bit 7 is clear, and rises once
  it is set.
- A W1C of bit 7 clears it, and ``csr_irq`` falls.
- A counter write clears the count and leaves COUNT_SAT set, and the next
  event counts 1. A RESYNC_COUNT write with one byte strobe clears that
  byte alone.
- With ERR_CORR_COUNT at its maximum, 128 corrected beats are held in the
  read buffer and released back to back, and a W1C of bit 7 is written
  among them. ``csr_irq`` must never fall, and the bit reads 1 afterwards.

The run takes 161,831 core cycles, about 6 s in the sign-off command's
bench. On release 1.0's RTL it fails at the first event past each
maximum, and test=csr fails on the ID.

.. table:: Release 1.1 source sign-off

   ===============  ============================================================
   Check            Result
   ===============  ============================================================
   bench            12 of 12 runs pass
   coverage         99.3% of lines, 99.3% of branches
   mutants          28 of 30 over all modules, 20 of 20 in control logic, the
                    same two survivors as release 1.0
   faults           three faults planted in the COUNT_SAT logic (set one event
                    early, a W1C that wins over a same-cycle event, ``csr_irq``
                    that ignores IRQ_ENABLE bit 7), each failing the bench
   ===============  ============================================================

No mutant of the sign-off command's draw falls in the new logic, so the
three planted faults of the sign-off configuration stand for it. Two
cases are not tested. A window that crosses a maximum from below, with
some of its events counted and some not, cannot be placed at a known
count through the ports. A read beat with both a corrected data bit and
a corrected control field counts once in the RTL (release 1.0 as well)
and twice in the model, and the interface reference does not say which
is meant, so that step was taken out of the test and the question is
open.

6. Release 1.2
==============

Release 1.2's bench is release 1.1's with the patch
``eco/release_1_2/bench.patch``. test=csr expects the ID 0x5D0B0102. In the
model, ERR_INJECT bits written together act on one read buffer beat with
the union of their flips, and a corrected control field is a codeword of
its own, logged with the beat's memory-side ID. A beat whose data word and
control field are both corrected therefore counts two, which settles the
question that section 5 left open.

After the five counters, test=count_sat clears ERR_CORR_COUNT and runs the
steps below. Every read beat is checked by the model for data, ID, response
and order, and each step ends with the registers compared with the model.

.. table:: Steps with two corrected codewords in one beat

   ====================  ==============================================================
   Step                  Stimulus and check
   ====================  ==============================================================
   below the maximum     ERR_INJECT bits 3 and 5 written together before one read, with
                         ECC_CORR enabled alone; the count rises from 0 to 2, IRQ_STATUS
                         holds bit 2 alone, ERR_INFO names ECC_CORR and the read's ID,
                         and COUNT_SAT is clear
   held burst            16 beats, each with one data bit flipped by the memory agent,
                         wait in the read buffer with R held low; before each of the
                         first four beats is let out, ERR_INJECT bit 5 flips a control
                         bit of the next beat taken from the store, so four consecutive
                         beats carry two codewords; the count rises by 20
   one below maximum     the count is filled to 0xFFFE and the first step repeated with
                         COUNT_SAT enabled alone; the count ends at 0xFFFF with
                         COUNT_SAT set
   at the maximum        after a W1C of COUNT_SAT the step is repeated; the count stays
                         at 0xFFFF and COUNT_SAT is set again
   ====================  ==============================================================

``csr_irq`` rises on the clk_cfg edge that takes the one enabled event. In
the first step that is the first count, and in the third it is the second
count, which COUNT_SAT marks. The bench measures both from the beat's R
handshake, and the second may come at most three core cycles after the
first (one clk_cfg edge, and one core cycle for the phase in which each
beat meets clk_cfg). Both rose one core cycle after R.

The run now takes 235,993 core cycles, because ERR_CORR_COUNT is filled a
second time. On release 1.1's RTL, with this bench, test=count_sat fails
with twelve errors from the first step on (ERR_CORR_COUNT reads 1 where 2
is expected), and test=csr fails on the ID.

Sign-off runs twelve of the bench runs, so test=mixed with seed 3 stays out
of design.json from release 1.1 on. ``tb/bench_runs.txt`` lists it, and
``make sim``, ``make sim-eco`` and ``make sim-eco2`` run design.json's runs
and then every run of that file that design.json does not list: 12 runs
for release 1.0 and 13 for each of the later releases. Every run passed.

Seven faults are planted in the patched RTL by the sign-off
configuration, release 1.1's three COUNT_SAT faults on the new copy and
four of the owed count. Each fails the bench.

.. table:: Release 1.2 planted faults

   ===================================  ===============================================
   Patch                                Fault
   ===================================  ===============================================
   eco2_count_sat_sat_at_max            COUNT_SAT set one event early
   eco2_count_sat_w1c_wins              a W1C wins over a same-cycle event
   eco2_count_sat_irq_ignores_enable    ``csr_irq`` ignores IRQ_ENABLE bit 7
   eco2_corr_owed_never_set             no count is owed, so the beat counts once
   eco2_corr_owed_any_correction        a beat with one corrected codeword owes one
   eco2_corr_send_with_pulse            the owed count is settled in a cycle with a
                                        corrected event, so one of the two is lost
   eco2_corr_send_late                  the owed count reaches the collector six core
                                        cycles late
   ===================================  ===============================================

The last fault is caught only by the timing check, which measured a
difference of six core cycles. The same fault with a delay of four core
cycles (two clk_cfg edges) failed with a difference of four, and with a
delay of two core cycles (one edge) the run passed, as it must.

A read launched while a count is owed is not planted, because the bench
cannot see it. Each ERR_INJECT write acts on one beat and needs several
clk_cfg cycles, so beats with two corrected codewords reach the read
buffer's hold stage in separate cycles and the owed count never passes
one. Without the gate the second count is only settled later while
corrected beats stream back to back, past the three core cycles that the
interface reference allows, but the bench cannot make such a stream. The
overflow of the 2-bit owed count, which the gate prevents, is out of
reach from the ports too, so the formal proof of section 7 covers both.

The stop-restart run on release 1.2's final netlist (``make
stop-restart-netlist``, run 11) gave the counts of releases 1.0 and 1.1:
17,680 cycles, 200 stops, 20 resets, 7,141 beats checked and no pulse
violation on 1,248 monitors.

.. table:: Release 1.2 source sign-off

   ===============  ============================================================
   Check            Result
   ===============  ============================================================
   bench            12 of 12 runs pass
   coverage         99.3% of lines (1362 of 1371), 99.3% of branches (534 of
                    538), against 1357 of 1366 and 532 of 536 in release 1.1
   mutants          28 of 30 over all modules, 20 of 20 in control logic, the
                    same two survivors as release 1.0
   faults           7 of 7 planted faults fail the bench
   ===============  ============================================================

7. Formal proofs
================

The counters of the configuration registers and the read buffer's owed
corrected count are proved on release 1.2's patched copy of the RTL with
SymbiYosys, using the smtbmc engine on Z3. ``make formal`` builds the
copy, runs the proofs and their covers, and fails unless every one
passes. The proofs are unbounded, by k-induction.

7.1 Counters
------------

``dob_csr`` is proved alone. Its reset is asserted in the first cycle and
is free afterwards, and every other input is free, including quiesce, the
AXI4-Lite handshakes and the collector window (``window_corr_count`` 0 to
3, ``window_unc_count`` 0 to 15, any ``window_resync``). No AXI4-Lite rule
is assumed, since the registers must behave for any input. A counter write
is taken from the port: the address and strobes of the last AW and W
handshakes apply at the edge that raises BVALID. The following hold at
every clk_cfg edge outside reset, for ERR_CORR_COUNT, ERR_UNC_COUNT and
each byte of RESYNC_COUNT.

- The count is the lesser of its maximum and the kept count plus the
  window, where the kept count is the old count with the written bytes
  cleared on a write to that counter.
- The count never falls except by such a write, and never ends below the
  kept count, so it neither wraps nor passes its maximum.
- IRQ_STATUS bit 7 is set when some counter drops part of its window, and
  otherwise keeps its value, except that a W1C of the bit clears it. A
  drop at the same edge as the W1C leaves it set.

A window that crosses a maximum from below needs a count near 0xFFFF,
which no bounded search from reset reaches. Its covers therefore start
with every register at its reset value except the counts, which start at
any value. That state is reachable, because windows of one raise a count
without a drop. The covers reach 0xFFFE plus 3 on ERR_CORR_COUNT and
0xFFF2 plus 15 on ERR_UNC_COUNT, each ending at 0xFFFF and setting
COUNT_SAT. A RESYNC_COUNT window holds at most one event a byte, so it
drops only at 0xFF, which is covered as well. Further covers reach a
counter write and a W1C at the same edge as a window or a drop, and from
reset, a write to each counter.

7.2 Owed corrected count
------------------------

``dob_rbuf`` is proved with the event collector ``dob_csr_events`` behind
it, on the core clock alone. The read pipeline is the RTL: launch,
``fetch_pending``, ``hold_valid``, the output queue's valid bits,
``hold_move``, ``corr_owed`` and the event pulse. The items below are
abstracted.

- The synchronized publish pointer is free, so a read can be launched in
  any cycle that the pipeline limit and the owed count allow.
- The hold register and its injection bits are free in every cycle, so
  the control-field decode gives any result, even while a beat waits.
  The data word's decode result (``dec_corrected``) is a free input.
- ``core_link_up``, ``rd_ready``, the front end's events and both core
  resets are free after the first cycle, in which the resets are
  asserted. ``cfg_phase`` alternates, as the gated core clock sees it.

The proved properties are listed in the table below. A moved codeword is
counted once for ``hold_move & dec_corrected`` and once for ``hold_move &
control_corrected`` in each cycle.

.. table:: Owed count properties

   ====================  ===============================================================
   Property              Statement
   ====================  ===============================================================
   no launch             no read is launched while a count is owed
   no wrap               ``corr_owed`` is never incremented at 3 or decremented at 0
   balance               codewords moved = counts taken (one a cycle with
                         ``back_evt_pulse[2] | back_corr_owed``) + ``corr_owed`` +
                         ``back_evt_pulse[2]``
   collected             codewords moved = counts handed to the registers on clk_cfg
                         edges + ``window_corr_count`` + ``corr_owed`` +
                         ``back_evt_pulse[2]``
   delay                 each owed count is taken at most 3 core cycles after its
                         beat's first count, and so reaches ERR_CORR_COUNT at most
                         two clk_cfg edges after it
   settled               ``corr_owed`` is nonzero for at most 6 consecutive core cycles
   ====================  ===============================================================

The bound of 6 cycles is the smallest that holds. While a count is owed no
read is launched, so after a beat with two corrected codewords moves, only
the beat in the hold stage and the one fetched in the same cycle can
follow. If all three carry two corrected codewords, their pulses are
counted in three consecutive cycles and ``corr_owed`` reaches 3, and each
owed count then needs a cycle without a pulse. A cover reaches this run of
6 cycles, and covers also reach an owed count taken 3 cycles and two
clk_cfg edges after its beat's first count. The owed count therefore
reaches ERR_CORR_COUNT at the first count's clk_cfg edge or the next one
only when no corrected pulse follows the beat.

7.3 Results
-----------

The results below are from ``make formal`` and ``make formal-fault`` with
SBY 0.68, Yosys 0.69 and Z3 4.13.3. The depth is that of the run, and the
induction closes at the length given.

.. table:: Proof results

   ====================  ======  =====  =========  ==============  ======
   Run                   Mode    Depth  Induction  Result          Time
   ====================  ======  =====  =========  ==============  ======
   csr_counters prove    prove   4      1 step     pass            1 s
   csr_counters cover    cover   12     \-         3 of 3 reached  1 s
   csr_counters cross    cover   4      \-         5 of 5 reached  1 s
   rbuf_owed prove       prove   12     7 steps    pass            4 s
   rbuf_owed cover       cover   12     \-         4 of 4 reached  1 s
   ====================  ======  =====  =========  ==============  ======

``make formal-fault`` plants each fault of the table below in a copy of the
patched RTL, runs the proof of the affected properties alone, and passes
only if the named assertion fails with a counterexample. Every fault was
rejected.

.. table:: Planted faults

   ===========================================================  ===================
   Fault                                                        Failed assertion
   ===========================================================  ===================
   ERR_CORR_COUNT wraps instead of saturating                   ``corr_no_fall``
   a counter write clears both bytes whatever the strobes       ``corr_value``
   a dropped resynchronization does not set COUNT_SAT           ``count_sat``
   reads launch while a count is owed                           ``owed_no_launch``,
                                                                ``owed_no_wrap``,
                                                                ``owed_settled``,
                                                                ``owed_delay``,
                                                                ``owed_edges``
   an owed count is settled in a cycle with a corrected pulse   ``owed_balance``
   the collector does not count an owed codeword                ``owed_collected``
   ===========================================================  ===================

The counter faults are found from preset counts, since a count near its
maximum is out of reach from reset. The memory side of the read buffer,
the pointer crossing and the data path are outside the proofs.

8. Release 1.3
==============

Release 1.3 is a new layout of release 1.2's function, and its bench is
held fixed: ``tb/`` (with ``tb/bench_runs.txt``), the model
``model/dob_model_pkg.sv`` and the bench patches of releases 1.1 and 1.2
have equal copies in the lock, which the sign-off command's lock check
compares on every run. No test was added, changed or dropped for release
1.3, so every saving is measured on release 1.2's function and workload,
and release 1.3's sign-off configuration runs release 1.2's twelve bench
runs and its seven planted faults. The coverage, mutant and formal results
of release 1.2 (sections 6 and 7) hold for release 1.3's sources, which
are release 1.2's; the sign-off run measures coverage and mutants again.

On release 1.3's netlists the sign-off run repeats the bench from three
random starts and from all ones (gatesim), proves the final netlist equal
to release 1.2's resynthesized one (equiv) and to the RTL (rtl), and runs
the sign-off workload for power. The stop-restart run of section 5 ran on
release 1.3's final netlist (``make stop-restart-netlist
NETLIST=build/sense_dob/r13/final/sense_dob.v``); its counts are in
``runs/12_release_1_3.rst``. That netlist has 887 clock gates, one pulse
monitor on each, where release 1.2's had 1,248.

9. Release 1.4
==============

Release 1.4 is release 1.2's function at the 160 MHz grade, and its bench
is held fixed as release 1.3's: ``tb/``, the model and the bench patches
of releases 1.1 and 1.2 equal their locked copies, which the lock check
compares on every run. No test was added, changed or dropped. The bench
takes the core period as a run setting (``+period_ns``); the sign-off
command appends the first clock's period of the design description, which
for release 1.4 is release 1.2's description with clk_core at 6.25 ns
(``make r14-design``), so every bench, gate-level and mutant run of
release 1.4's sign-off runs at 160 MHz, with clk_mem at 8.0 ns as before.
The RTL is release 1.2's, so section 7's proofs hold unchanged and no new
proof was run.

On release 1.4's netlists the sign-off run repeats the bench from random
starts and from all ones (gatesim), proves the final netlist equal to
release 1.2's resynthesized one (equiv) and to the RTL (rtl), and runs
the sign-off workload for power. The stop-restart run of section 5 ran
four-state on release 1.4's final netlist at 6.25 ns (``make
stop-restart-netlist RELEASE=1.4 NETLIST=build/sense_dob/r14/final/sense_dob.v``,
whose core period follows ``CORE_PERIOD``): 18,285 cycles, 200 clock stops
(128 core, 114 memory, 42 joint), 20 single-domain resets, 6,270 beats
checked with none lost, duplicated or corrupted, and no pulse violation on
932 clock-gate monitors, whose shortest pulses are 3.125 ns on the core
side (``runs/stop_restart_1_4_excerpt.txt``). The run lasted 114 us
against release 1.3's 126 us (17,680 cycles of 7.142 ns), and checked
6,270 beats against 7,141; section 10 traces the smaller count.

10. Release 1.5 and the stop-restart rate
=========================================

Release 1.5 is release 1.2's function at 140 MHz in a smaller outline.
Its bench is held fixed as release 1.3's: ``tb/``, the model and the bench
patches equal their locked copies, which the lock check compares, and no
test was added, changed or dropped. The sign-off run repeats the bench,
gate-level runs, equivalence and the RTL check on release 1.5's netlists,
as for release 1.3. The outline check takes the release's start
utilization (``UTILIZATION_TARGET``, 0.62 for release 1.5); with 0.62 it
rejects release 1.3's final layout (``start utilization 0.532, target
0.62``), and with the default of 0.53 it passes it, as before.

The stop-restart run on release 1.4's netlist at 6.25 ns checked 6,270
beats against release 1.3's 7,141 at 7.142 ns. The run now prints its
simulated time, memory-clock cycles and beats per memory cycle (the line
``rate:``), and the two runs compare as follows, from their logs and, for
the memory cycles, from re-runs of both final netlists with a probe that
logs each core cycle and changes no traffic (the re-runs' logs equal the
recorded ones).

.. table:: Stop-restart runs at the two grades

   ==============================  ==========================  ==========================
   Figure                          Release 1.3, 7.142 ns       Release 1.4, 6.25 ns
   ==============================  ==========================  ==========================
   simulated time                  126,267 ns                  114,278 ns
   core cycles                     17,680                      18,285
   memory-clock cycles             15,783                      14,284
   beats checked (written, read)   7,141 (5,344, 1,797)        6,270 (4,949, 1,321)
   beats a memory cycle            0.452 (0.339, 0.114)        0.439 (0.346, 0.092)
   ==============================  ==========================  ==========================

The run's schedule counts core cycles: the gap before each stop is 2 to
40 core cycles (``tests/stop_restart/stop_restart_pkg.sv``, the stop
loop), the holds 1 to 80 and the close 200. The traffic is paced by the
memory side: the feed tops up whenever fewer than 24 transactions are
open, and the memory agent answers a fixed number of memory cycles later
with clk_mem at 8.0 ns in both runs. At 6.25 ns the same schedule so takes
9.5% less time and 9.5% fewer memory cycles, and the beats per memory
cycle stay within 3%; the core cycles rose by 605 because the waits for
idle before each reset and drain are timed by the memory side. The read
share fell by chance of the random mix (read beats flowed in 59 of the
202 stop windows at 6.25 ns, against 84 at 7.142 ns); over seeds 1 to 10 of the RTL in Verilator
the count of stop windows with read beats was the same at both periods
(74 and 76 on average). The cause lies in the test's own schedule, not in
the locked bench or the design.

The traffic was sustained in the sense of the requirements: the feed was
at its cap of 24 open transactions for 98% of the free-running time in
both runs, and in 197 and 198 of the 202 stop windows when the stop was
requested. It is not at the block's full rate: between events it moved
0.70 and 0.67 beats a memory cycle, against the one beat a memory cycle
that the block sustains, since the memory agent's ready is drawn at 90%
and the feed holds at most 24 transactions. About 30% of each run has no
beat at either port, nearly all of it with a clock stopped, a reset
asserted or the bench waiting for idle.

Not done: the gap before each stop is not timed in nanoseconds, which in
a trial on a scratch copy gave the same beat count at both periods (6,867
and 6,982 on average over ten seeds), and the open-transaction cap is not
raised; either would change the recorded counts of releases 1.0 to 1.4.
The run sets no floor on beats per memory cycle. The stop-restart run on
release 1.5's final netlist at 7.142 ns gave release 1.3's counts (17,680
cycles, 200 stops, 20 resets, 7,141 beats, 0.452 beats a memory cycle)
with no pulse violation on 886 monitors.

11. Release 1.6
===============

Release 1.6's bench is release 1.2's with the patch
``eco/release_1_6/bench.patch``. test=csr and the new run test=overflow
expect the ID 0x5D0B0103. The model keeps ERR_INFO's OVERFLOW bit. It sets
the bit for an event that arrives while the log is valid, and clears it
with the log and on a core reset. The events of one read beat count as one,
because the design logs the events of one core cycle together. Every
comparison of ERR_INFO with the model now includes bit 30, and every check
of an empty log expects bit 30 clear.

test=overflow runs the steps below. Every step reads ERR_INFO and compares
its valid bit, OVERFLOW, event field and memory-side ID with the expected
word.

.. table:: Steps of test=overflow

   ======================  ==============================================================
   Step                    Stimulus and check
   ======================  ==============================================================
   ID                      ID reads 0x5D0B0103, and ERR_INFO reads 0 after reset
   one event               one read beat with two corrected codewords into an empty log;
                           OVERFLOW stays 0, since the owed second count is no logged
                           event
   second and third event  an uncorrectable read, then a corrected one; OVERFLOW is set
                           and the log still names the first event
   writes                  a write of bit 30 alone, and a write of bit 31 with WSTRB bit 3
                           clear, leave ERR_INFO and OVERFLOW; bit 31 with WSTRB bit 3
                           clears both
   clear sweep             23 trials with a clear written while two bad beats (corrected,
                           then uncorrectable) stream out of the read buffer, the beats let
                           go one core cycle later in each trial
   into an empty log       the two beats with no clear, once with both in one clk_cfg
                           window and once in two; OVERFLOW is set in both
   memory reset            with OVERFLOW set, a memory reset alone leaves ERR_INFO and
                           OVERFLOW, and a later event keeps the log
   core reset              a core reset alone clears ERR_INFO and OVERFLOW, and the next
                           event is logged with OVERFLOW clear
   ======================  ==============================================================

In the clear sweep and the steps into an empty log the beats wait in the
read buffer with R held low, behind clean beats of the same burst. ECC_UNC
is enabled alone, so ``csr_irq`` rises on the clk_cfg edge that takes the
uncorrectable beat. The clear acts on the edge that raises BVALID, as the
interface reference gives it (section 8). Before each
trial the log holds two response errors with OVERFLOW set. A clear after
the uncorrectable beat's edge must leave ERR_INFO at 0. A clear on or
before that edge must leave a valid log that names either the corrected
beat with OVERFLOW set, or the uncorrectable beat with OVERFLOW clear. The
latter shows that the corrected beat was taken one edge before the clear.
The run fails unless the sweep meets each of these cases. In the RTL run
the clear acted on core edge 19. Nine trials cleared after the pair, and
twelve before it. Letting the beats go after edge 9 put the uncorrectable
beat alone on the clear's edge (ERR_INFO 0x80000054), and after edge 10
both beats (ERR_INFO 0xC0000083). The steps into an empty log repeat these
two release times and must see the uncorrectable beat on the same edge as
in the sweep.

Sign-off runs twelve of the bench runs, so test=overflow takes the place of
test=mixed with seed 2, which moves to ``tb/bench_runs.txt`` beside seed
3. test=mixed keeps seed 1 in the sign-off runs, while test=stops and
test=resets keep both seeds, because their random stop and reset timing is
where a second seed finds most. ``make sim`` and the sign-off configuration
of release 1.6 run 14 runs, and every run passed. The twelve sign-off runs
take 11.2 s in the sign-off command's bench, and test=overflow takes 4,576
core cycles.

On release 1.2's RTL, with this bench, six of the twelve sign-off runs
fail. test=overflow fails with 18 errors, in every step except the
one-event step and the core reset's own check, whose log had to read
OVERFLOW set in the step before. test=errors and test=count_sat fail where
a log with several events reads OVERFLOW 0, and test=csr and both runs of
test=stops fail on the ID. test=vote passes, because it compares ERR_INFO
only after a single event.

Seventeen faults are planted in the patched RTL by the sign-off
configuration: release 1.2's seven, carried over with paths into this
copy, and the ten below. Each fails the bench.

.. table:: Release 1.6 planted faults

   ==================================  ===============================================
   Patch                               Fault
   ==================================  ===============================================
   r16_overflow_never_set              OVERFLOW is never set
   r16_overflow_single_event           any logged event sets OVERFLOW
   r16_window_second_ignored           the second event of a window is not marked
   r16_overflow_w1c_kept               the clear leaves OVERFLOW set
   r16_overflow_clear_wins             a clear wins over the second event of its
                                       window
   r16_overflow_clear_after            a clear acts after the events of its window
   r16_overflow_memory_reset           a memory reset clears OVERFLOW
   r16_overflow_core_reset_kept        a core reset leaves OVERFLOW
   r16_owed_count_logged               the owed second count is a logged event
   r16_id_revision                     ID keeps the revision 0x02
   ==================================  ===============================================

Every new fault fails test=overflow. The owed count taken as a logged
event is caught only where it falls in the clk_cfg window of its beat, as
it does in the one-event step of test=overflow and in the first step of
test=count_sat with two corrected codewords. COUNT_SAT taken as a logged
event is not planted. Every COUNT_SAT of the bench comes in the window of
the event that its counter drops, and test=count_sat checks OVERFLOW clear
after each such event into an empty log. No mutant of the sign-off
command's draw falls in the new logic, so the planted faults stand for it. An event of
the voter or the write buffer in the same core cycle as a read beat's event
is one event in the design and two in the model, which has no cycle times.
Every run passes, so no comparison of ERR_INFO met such a pair.

.. table:: Release 1.6 source sign-off

   ===============  ============================================================
   Check            Result
   ===============  ============================================================
   bench            12 of 12 runs pass
   coverage         99.3% of lines (1374 of 1383), 99.3% of branches (539 of
                    543), the same four branches of the voter left out as in
                    release 1.2
   mutants          28 of 30 over all modules, 20 of 20 in control logic, the
                    same two survivors as release 1.0
   faults           17 of 17 planted faults fail the bench
   ===============  ============================================================

11.1 Proof of OVERFLOW
----------------------

ERR_INFO bit 30 is proved on release 1.6's patched copy of the RTL, with
the event collector ``dob_csr_events`` on clk_core feeding ``dob_csr`` on
clk_cfg, as in the block. ``cfg_phase`` toggles on clk_core and is held
at 0 in reset. clk_cfg comes from the block's own clock gate cell, enabled
by ``cfg_phase`` or by the reset, so every clk_cfg cycle holds exactly two
core edges. For the proof the gate is turned into a clock enable on
clk_core, which leaves the behavior unchanged. ``make formal-r16`` builds
the copy and runs the proof and its covers, and ``make formal-fault-r16``
runs the planted faults.

The core reset is asserted in the first cycle and is free afterwards. This
is the only assumption. Every other input is free, including the event
pulses, the owed corrected count, quiesce and the AXI4-Lite handshakes.

The proof compares the register with a reference kept in the harness. A
core cycle with any event pulse is one logged event. The events taken on
the core edge with ``cfg_phase`` high and on the edge after it reach the
registers together, on the next clk_cfg edge, so each window brings 0, 1
or 2 logged events. A clear is taken from the port: a write to ERR_INFO
whose last W handshake had WSTRB bit 3 and data bit 31 set, applied on the
clk_cfg edge that raises BVALID. On that edge the clear acts first and the
window follows it, and the reference then gives the valid bit and OVERFLOW
of the table "ERR_INFO on one clk_cfg edge" in the Sense-DOB interface
reference (section 8). Both are 0 in reset.

The properties below hold in every cycle after the first.

.. table:: OVERFLOW properties

   ====================  ===============================================================
   Property              Statement
   ====================  ===============================================================
   no spurious set       OVERFLOW is never set unless the reference has it set
   no missed set         OVERFLOW is set whenever the reference has it set
   needs valid           OVERFLOW is never set while ERR_INFO bit 31 is clear
   read value            a read of ERR_INFO returns the valid bit and OVERFLOW held
                         before the clk_cfg edge that raises RVALID, in bits 31 and 30
   ====================  ===============================================================

The induction closes with the following invariants, which are asserted as
well: the ERR_INFO valid bit equals the reference, the collector's
``window_info_valid`` and ``window_info_more`` equal one or more and two
logged events of the open window, the window holds at most one logged
event after a clk_cfg edge, and the held AW address, W strobe 3 and bit 31
and AR address equal those of the last handshakes.

Covers reach each outcome of the table from reset: OVERFLOW set by a
second window, set by two events within the window that fills an empty
log, a clear on the edge of a window with two events (OVERFLOW stays set)
and with one event (OVERFLOW clears and the log holds the new event), a
core cycle with two event bits and a window with an owed corrected count,
both logged once without OVERFLOW, a read returning both bits set, and a
reset with OVERFLOW set.

The results below are from SBY 0.68, Yosys 0.69 and Z3 4.13.3.

.. table:: OVERFLOW proof results

   ====================  ======  =====  =========  ==============  ======
   Run                   Mode    Depth  Induction  Result          Time
   ====================  ======  =====  =========  ==============  ======
   overflow prove        prove   4      1 step     pass            1 s
   overflow cover        cover   16     \-         8 of 8 reached  1 s
   ====================  ======  =====  =========  ==============  ======

Each fault of the table below changes one line of the patched copy. The
fault runs check the four properties alone, by bounded search to depth
10, and pass only if the named assertion fails with a counterexample.
Every fault was rejected within 7 core cycles of reset.

.. table:: OVERFLOW planted faults

   ==============================================================  =====================
   Fault                                                           Failed assertion
   ==============================================================  =====================
   OVERFLOW is set only by a clear that meets two events           ``overflow_missed``
   an event that meets a valid log does not set OVERFLOW           ``overflow_missed``
   a single event into an empty log sets OVERFLOW                  ``overflow_spurious``
   the clear leaves OVERFLOW set                                   ``overflow_spurious``
   the clear wins over the second event of its window              ``overflow_missed``
   the collector never flags a second event                        ``overflow_missed``
   the second-event flag is carried into the next window           ``overflow_spurious``
   reset sets OVERFLOW                                             ``overflow_spurious``
   a read of ERR_INFO returns 0 in bit 30                          ``overflow_read``
   ==============================================================  =====================

Clock stops, scan and the memory-side reset are outside the proof. The
core gate closes and reopens only with ``cfg_phase`` high, so a stop
removes whole clk_cfg cycles and the gated logic sees the same sequence
of edges. The memory-side reset does not reach either module. The event,
ID and replica fields of ERR_INFO and the IRQ_STATUS bits are not checked
here.

12. Release 1.7
===============

Release 1.7's bench is release 1.6's with the patch
``eco/release_1_7/bench.patch``. It raises the expected ID to 0x5D0B0113,
which test=csr, test=stops and the new run test=deep_fill read, and adds
probes to the agents: W handshakes counted per replica port with the count
at the first cycle in which WVALID is high and WREADY low, each memory
write's data beside its word, the count of memory B handshakes, and for
each AR the B count at the cycle in which ARVALID rose. The model is
unchanged, since it has no notion of buffer depth.

test=deep_fill runs the steps below.

.. table:: Steps of test=deep_fill

   ==============  ==================================================================
   Step            Stimulus and check
   ==============  ==================================================================
   ID              ID reads 0x5D0B0113
   fill            AWREADY and WREADY held low; 36 bursts of 16 full-strobe beats
                   of one ID on all three replicas. Each port takes exactly 543 W
                   beats before its first refusal (spec section 14.6), the same on
                   the three, none after it in 300 quiet core cycles, and no
                   memory write is made. The run prints ``FIGURE deep_fill_words``.
   open            the port opens; all 576 words reach memory once, in voted
                   order, with their data, and the 36 B responses are OKAY, each
                   after every word of its burst was answered, in AW order
   stream          1,300 words in random bursts of 1 to 16 beats through four
                   rounds of random stalls, with a read of a voted word every 40
                   core cycles (86 reads); both pointers pass 512 and 1,024
   behind full     516 words held with the port stalled, then a read of an early
                   word and two partial writes, one to the drain register's word
                   and one to a buffered word. Nothing completes and no AR is
                   issued in 300 stalled cycles; once the port opens the read and
                   both fills are issued after exactly 516 B responses, the read
                   returns the earlier write's data, and both merged words are
                   right in memory
   memory reset    the buffer full, a read waiting behind it and a burst open at
                   the port; ``rst_mem_n`` low for 64 ns at a random phase. Every
                   write ends with SLVERR, the open burst's remaining beats are
                   taken, the waiting read ends with SLVERR beats, and the new
                   write and read after the release complete
   core reset      the same fill; ``rst_core_n`` low for 64 ns. The new access is
                   not taken and STATUS bit 5 reads 1 while the port stays
                   stalled; once it opens, exactly two memory writes follow: the
                   word presented before the reset, and the new write
   ==============  ==================================================================

Sign-off runs twelve of the bench runs, so test=deep_fill takes the place
of test=resets with seed 2, which moves to ``tb/bench_runs.txt``.
test=deep_fill itself resets each domain alone at the minimum length with
a full buffer, and test=resets keeps seed 1 in the sign-off runs. The
sign-off configuration holds ``bench_deep_fill_words`` to exactly 543 as a
goal. ``make sim-r17`` runs 15 runs, and every run passed; test=deep_fill
takes 9,041 core cycles and passed with seeds 2 to 6 as well, each with
543 words.

On release 1.6's RTL, with this bench (``make r17-bench-on-r16``),
test=deep_fill counts 282 words, since release 1.6's completion room of
253 binds before its 256-word buffer is full, and stops when the 516-word
step cannot be voted; test=csr, test=overflow and both runs of test=stops
fail on the ID. test=mixed's sweep of a partial write against the drain
register fills 256 to 261 words, which no longer reaches the drain
register at a depth of 512; test=deep_fill's step behind a full buffer
covers that case at 516 words.

Twenty-seven faults are planted in the patched RTL by the sign-off
configuration: release 1.6's seventeen, carried over with paths into this
copy, and the ten below. Each fails the bench.

.. table:: Planted faults of release 1.7

   =========================  ==================================================  ===============================
   Patch                      Fault                                               Runs that fail
   =========================  ==================================================  ===============================
   r17_wbuf_full_511          the buffer is full at 511 words                     deep_fill (count 542)
   r17_wbuf_full_256          the buffer is full at 256 words                     deep_fill (count 287)
   r17_wbuf_gray_wrap         the pointers cross without their wrap bit           workload, single_stream,
                                                                                  deep_fill
   r17_wbuf_read_wrap         the read address wraps at 256                       eight runs
   r17_wseq_gap_sign          a read waits only behind fewer than 512 words       deep_fill (read issued early,
                                                                                  returns old data)
   r17_record_room_256        the completion room stays at 253                    deep_fill (count 282)
   r17_record_high_mask       an upper-field record write also writes the lower   deep_fill
                              field
   r17_record_read_mask       an upper-field record write clears the read record  deep_fill
   r17_record_field_swap      a fetched record takes its field from index bit 0   every run that writes
   r17_record_low_mask        a lower-field record write also writes the upper    deep_fill
                              field
   =========================  ==================================================  ===============================

The record faults were first run with the field on index bit 1, where
records two apart share a row and the mask faults failed seven runs.
With the field on bit 9, records 512 apart share a row, and only
test=deep_fill, with over 512 records outstanding, reaches such a pair;
it catches a mask fault in either direction. With the field on bit 1 a
lower-field write that also covered the upper field hit only the
previous lap's record, which had always retired, and could not be seen.

12.1 Proofs of the deeper buffer
--------------------------------

Two SBY harnesses run on release 1.7's patched copy with smtbmc z3
(``make formal-r17``). ``formal/wbuf_depth.sv`` holds the write buffer
with the memory manager's watch, clears and links and both reset
synchronizers. Both clocks, their stops and both resets are free: the
free-running roots tick on free enables on one merged edge sequence, each
gated clock ticks when its root ticks with a free gate enable, and the
resets act asynchronously through the RTL's own synchronizers. The only
assumptions are the specified minimum reset length and functional mode.
By k-induction, with 27 invariants proved alongside, the buffer never
holds more than 512 words and takes none with 512 held, the memory side
never reads an entry that has not been published, every stored word goes
to its address in order, no word is published before its SRAM write, and
a write left over from before a crossing clear never lands on a word
that is written and not yet read. ``formal/record_room.sv`` holds the
merge window and the tracker, with the window's choice of entry cut free,
and proves by k-induction that the completion records outstanding never
exceed the ring of 1,024.

The first harness found a fault that the bench never reached: with a
word accepted in the core cycle before the root gate closed for a stop,
a memory reset during the stop left the write stage's enable set, and
the word was published after the restart as one that the memory side had
not been cleared of. From a start in reset the fault shows at step 30.
Releases 1.0 to 1.6 keep it (integration notes, section 12); release
1.7's RTL marks the word for publication with a copy of the enable that
the crossing clear also clears, and the proof then passes.

.. table:: Release 1.7 proofs (make formal-r17)

   ========================  ========================================  ======  ======
   Task                      Kind                                      Result  Time
   ========================  ========================================  ======  ======
   wbuf_depth prove          k-induction, unbounded                    pass    285 s
   wbuf_depth cover          covers from a state of the invariants     pass    1 s
   wbuf_depth cover_reset    covers from reset (first read at step     pass    144 s
                             22, a write left over from a clear at
                             step 30)
   record_room prove         k-induction, unbounded                    pass    3 s
   record_room cover         covers from a state of the invariants     pass    4 s
   record_room cover_reset   covers from reset                         pass    26 s
   ========================  ========================================  ======  ======

Eight faults are planted by ``make formal-fault-r17``, each a sed on one
line of the copy, and each fails its named assertion: the full compare
at 513 (``wbuf_full``) and at 256 (``wbuf_ready``), a read launched
without the publish check (``wbuf_underflow``), the core side's copy of
the read pointer or the memory side's copy of the published pointer
left at 9 bits (``wbuf_ready``, ``wbuf_underflow``), the completion
room at 1,024 (``record_room``), and the publication marked by the SRAM
enable again (``wbuf_published``), both from a state of the invariants
at step 1 and from reset at step 31.

The deep states, a full buffer, a pointer wrap and 1,000 records, lie
512 to 1,024 cycles from reset, which no cover from reset reached in 30
minutes; their covers therefore start from a state that meets the proved
invariants. The bound of 581 records in the specification needs the
buffer, the memory manager and the completion crossing together and is
not proved, nor is the attribute FIFO's own limit. The SRAM contents are
not modelled, so a leftover write is checked by its address only.

12.2 Sign-off figures of the sources
------------------------------------

The source sign-off of release 1.7 (bench, coverage and mutants of run
16) gives the figures below.

.. table:: Release 1.7 source sign-off

   ===============  ============================================================
   Check            Figure
   ===============  ============================================================
   bench            12 of 12 runs pass, ``write_mbps`` and ``single_write_mbps``
                    1000, ``resync_cycles`` at most 5, ``deep_fill_words`` 543
   coverage         99.4% of lines, 99.3% of branches
   mutants          28 of 30 over all modules, 20 of 20 in control logic, the
                    same two survivors as release 1.0
   faults           27 planted faults, each failing the bench
   ===============  ============================================================


13. Release 1.8
===============

Release 1.8's bench is release 1.6's with the patch
``eco/release_1_8/bench.patch``. It raises the expected ID to
0x5D0B0104, which test=csr, test=stops, test=overflow and the new run
test=stop_clear read, and adds probes to the agents: each memory write's
data, the core edge of each W handshake and the edge at which
``stop_core_ack`` is first seen high. The model is unchanged. The path
monitor, bound where the bench runs with the internal monitors, counts
the words that the write buffer takes on the last gated edge before a
stop.

test=stop_clear runs 56 trials of a stream of five 2-beat full-strobe
writes on all three replicas, one beat a core cycle. In each trial a
stop request is raised a swept number of core cycles after the stream is
queued, the reset is held low for 64 ns once the stop is acknowledged,
released, and the stop then ends. Three writes follow.

.. table:: Trials of test=stop_clear

   =====================================  =====================  ======
   Stop                                   Reset during the stop  Trials
   =====================================  =====================  ======
   ``stop_core_req``, 14 request offsets  ``rst_mem_n``          28
   at both clk_cfg phases
   ``stop_mem_req``, 16 request offsets   ``rst_core_n``         16
   both, 12 request offsets               both together          12
   =====================================  =====================  ======

The memory port must show the words voted before the reset as a prefix
of their voted order, each with its data, and after the reset exactly
the words voted after it, in order and once each. A write that had its B
before the reset must be OKAY with every word written, any other write
voted before the reset ends with SLVERR after a memory reset and with no
B after a core reset, every write after the reset is OKAY, and every B
follows AW order. In each core stop that took a word on its closing
edge, reads issued after the stop with no later write must return
memory's content at the reset's release for two words that no later
write touched, and the new data for two writes voted after the reset,
each within 200 core cycles (59 measured).

The case of spec section 15.1 is counted from the ports, so the count
holds on netlists too. The acknowledge rises one edge after the closing
edge, and a word handed over at edge h is taken by the write buffer at
h + 3, so a trial hits the case when a W handshake lies three edges
before the closing edge. The run prints ``FIGURE closing_accepts``, 17
of the 28 core-stop trials, which the sign-off configuration holds to at
least 1 as a goal, and where the path monitor is bound its count must
equal the port count in each trial (17 and 8 in the trials with both
resets). With the offset changed to four edges in a scratch copy, that
cross-check failed.

On release 1.6's RTL (``make r18-bench-on-r16``) test=stop_clear fails in
its first trial on the stale word. The line below names it: entry 0's
old word, the first of the run, written again after the restart.

.. code-block:: text

   stale word: memory write 0 after the reset is 2d4620192da457c6 to
   00400000, expected write 4 beat 0, bfefccab9e8f53ca to 00400030; it
   carries the data of write 1 beat 0 to 00400000, voted before the reset

The writes after it run one word behind, and the last is never written,
so the trial stops on its 3,000-cycle limit, and both read checks fail.
test=csr, test=overflow and both runs of test=stops fail on the ID. Two
checks were seen to fail on scratch copies that were not kept: a read
that waits for one more completed word fails the 200-cycle bound, and a
model that records one B late fails the B order check. The B order check
was not seen to fail on an RTL fault, since the response stage's
two-slot queue cannot swap two responses without losing one, which the
model flags first.

Release 1.8's sign-off takes test=stop_clear in place of test=resets
with seed 2, which moves to ``tb/bench_runs.txt``. The faults are release
1.6's sixteen faults of COUNT_SAT, the owed corrected count and OVERFLOW
as patches of release 1.8's copy, the ID kept at revision 3
(``r18_id_revision``, caught by test=stops first), and ``write_owned``
cleared by the core reset alone (``r18_write_owned_kept``, caught by
test=stop_clear alone with release 1.6's stale-word line).

13.1 Proofs at 256 words
------------------------

Release 1.7's write-buffer harness takes its widths from the address
width, so ``formal/wbuf_depth_256.sby`` runs it on release 1.8's copy at
256 words with the same 27 invariants (``make formal-r18``). ``make
formal-fault-r18`` plants the publication marked by the SRAM enable
again and runs release 1.6's copy unchanged, with the harness's copy of
the new register read from the SRAM enable (``NO_WRITE_OWNED``), which
only the invariants read and which that task leaves out.

.. table:: Release 1.8 proofs (make formal-r18, make formal-fault-r18)

   ===========================  ==============================  ==============================
   Task                         Kind                            Result
   ===========================  ==============================  ==============================
   prove                        k-induction, unbounded          pass (97 s)
   cover                        covers from the invariants      pass
   cover_reset                  covers from reset, depth 32     pass, first read at step 22,
                                                                leftover write at step 30
   fault_write_owned            planted fault, from the         ``wbuf_published`` fails at
                                invariants                      step 1
   stopped_write_owned          planted fault, from reset       ``wbuf_published`` fails at
                                                                step 31
   stopped_r16                  release 1.6's copy, from reset  ``wbuf_published`` fails at
                                                                step 31
   ===========================  ==============================  ==============================

Release 1.7's sizing faults were not ported to 256 words, and the prove
task itself was not run on a faulty copy; the bounded tasks on the same
assertions were. ``make formal-r17`` and ``make formal-fault-r17`` pass
with the harness's new widths, with their earlier steps.

14. Proofs of release 1.9
=========================

Release 1.9 has proofs of its own on its patched copy of the RTL, with
SymbiYosys on smtbmc and Z3. ``make formal-r19`` runs every proof and
cover and fails unless each passes, and ``make formal-fault-r19`` plants
each fault of section 14.4 in a copy and passes only if the named
assertion fails. Each harness has a target of its own under both, so
``make -j4`` runs them side by side. The proofs of releases 1.2 to 1.8
keep their copies and targets.

14.1 Ported proofs
------------------

The harnesses of sections 7, 11.1, 12.1 and 13.1 run on release 1.9's
copy with the changes listed below. Each change stands under a define, so
the earlier tasks build as before. The harnesses take the 4-bit read ID
of release 1.9 and read the package that its memory manager imports.

.. table:: Ported proofs

   ====================  ===============================================================
   Harness               Change for release 1.9
   ====================  ===============================================================
   csr_counters_r19      none for the counters; a read buffer control error
                         (``window_events`` bit 5) must raise FATAL and
                         ``csr_irq`` at the same clk_cfg edge (``fatal_raised``)
   overflow_r19          none
   rbuf_owed_r19         the fill crossing's synchronized pointer and entries are free;
                         a fill turn moves its data word and the control field made up
                         for it, each one codeword when corrected; no launch covers the
                         fill launch too
   record_room_r19       the ring holds 256 records (``RECORD_BITS`` 8), and the window
                         has its fill request port
   wbuf_depth_r19        the word is published two cycles after its SRAM write
                         (``publish_due``), so up to two stored words wait for it, and
                         the attribute room is taken from ``attr_push_ptr_next``
   ====================  ===============================================================

The no launch, no wrap, balance and collected properties of the owed
count hold with fill beats in any cycle. Two invariants are added for the
induction: the owed count plus the beats in the hold stage and in fetch is
at most three, and the harness's queue of owed counts is packed.

The delay, edges and settled properties are proved with fill beats free
in every cycle, and the delay counts every core cycle. No fill is launched
while a count is owed, so only the two beats already in flight, read or
fill, can raise the corrected pulse before the owed count is taken. Each
owed count is therefore taken at most three core cycles after its beat's
first count and handed on within two clk_cfg edges, as the interface
reference states in section 8. The covers reach a fill beat with both
codewords corrected (``fill_owes``) and an owed count taken three core
cycles after its beat's first count with a corrected fill beat decoded in
between (``fill_late``). With the fill launch gate removed, consecutive
corrected fill beats hold the count back for as long as they last, and
``owed_delay`` fails (section 14.4).

14.2 Request crossing under a core reset
----------------------------------------

``formal/req_cdc.sv`` holds ``dob_req_cdc`` with the memory manager's
peer watch, clears, links, drain and AR issue, and both reset
synchronizers. The clocks, their stops and both resets are free as in
section 12.1. The window's request registers are cleared by the core
reset, and each read and fill request carries its serial number in the
address.

The core reset's assertion may fall in the setup window of any clk_core
edge. At that edge each entry gate may take the push or none, and each
bit of ``write_ptr`` and ``write_gray`` (and of the fill queue's pointers)
may take its new value or keep its old one, independently. The script
gives each gate latch a free input and splits each pointer register from
the logic that reads it, and the harness holds the two equal at every
other edge. A runt pulse that writes part of an entry is not modelled.

.. table:: Request crossing properties

   ====================  ===============================================================
   Property              Statement
   ====================  ===============================================================
   read_pushed           a read taken by the memory side was pushed
   read_whole            it was not pushed at an edge that the reset's assertion met
   read_in_order         its serial is above that of the previous read taken, so each
                         is taken once and in order
   fill_pushed,          the same for fill requests
   fill_whole,
   fill_in_order
   ordered_at_count      the head reads ordered whenever its count of completed words
                         is reached
   ordered_kept          once ordered, the head stays ordered until it is taken or the
                         link drops, whatever the count of completed words does
   ====================  ===============================================================

The first six are checked by bounded search from reset to depth 26 on the
merged edge sequence, with the manager's own count of completed words. In
that bound a push is caught by the reset from step 17 and a request is
taken after it at step 21. The ordering properties, with their fill
counterparts, are proved by k-induction on the memory side, with the count
of completed words free on every clk_mem edge. That proof takes the
synchronized write pointers free, stepping by at most one entry on a
clk_mem edge and never more than eight ahead of the reads, and the core
side writing no entry that the memory side sees.

14.3 Results
------------

The results below are from ``make -j4 formal-r19`` with SBY 0.68, Yosys
0.69 and Z3 4.13.3, on a shared machine. The whole target took 5 minutes,
set by the write buffer's prove and cover_reset tasks, which run side by
side.

.. table:: Release 1.9 proof results (make formal-r19)

   ============================  ======================  ==============================  =======
   Task                          Kind                    Result                          Time
   ============================  ======================  ==============================  =======
   csr_counters_r19 prove        k-induction             pass                            1 s
   csr_counters_r19 cover        covers from reset       pass                            1 s
   csr_counters_r19 cross        covers, preset counts   pass                            1 s
   overflow_r19 prove            k-induction             pass                            1 s
   overflow_r19 cover            covers from reset       pass                            2 s
   rbuf_owed_r19 prove           k-induction             pass                            4 s
   rbuf_owed_r19 prove_delay     k-induction             pass                            4 s
   rbuf_owed_r19 cover           covers from reset       pass, 6 of 6 reached            2 s
   record_room_r19 prove         k-induction             pass                            5 s
   record_room_r19 cover         covers, warm start      pass                            6 s
   record_room_r19 cover_reset   covers from reset       pass                            60 s
   wbuf_depth_r19 prove          k-induction             pass                            298 s
   wbuf_depth_r19 cover          covers, warm start      pass                            1 s
   wbuf_depth_r19 cover_reset    covers from reset       pass, first read at step 23,    296 s
                                                         leftover write at step 30
   req_cdc_r19 prove_whole       bounded, depth 26       pass                            110 s
   req_cdc_r19 cover             covers from reset       pass, push caught at step 17,   43 s
                                                         taken after it at step 21
   req_cdc_r19 prove_order       k-induction             pass                            10 s
   req_cdc_r19 cover_order       covers from reset       pass, head kept ordered past    6 s
                                                         its count at step 18
   ============================  ======================  ==============================  =======

14.4 Planted faults
-------------------

Each fault below changes one line of release 1.9's copy, or two where
the table says so, and each was rejected by its named assertion. The
faults of sections 7, 11.1 and 12.1 that apply to release 1.9 are run
again on its copy.

.. table:: Release 1.9 planted faults (make formal-fault-r19)

   =============================================================  =====================  =====
   Fault                                                          Failed assertion       Step
   =============================================================  =====================  =====
   the three counter faults of section 7                          as in section 7        1 to 3
   a read buffer control error does not raise FATAL               ``fatal_raised``       2
   the nine OVERFLOW faults of section 11.1                       as in section 11.1     1 to 7
   the seven owed count faults of section 7                       as in section 7        3 to 10
   fills launch while a count is owed                             ``owed_no_launch``,    3,
                                                                  ``owed_delay``         7
   a corrected fill beat is not counted                           ``owed_balance``       3
   a fill beat with both codewords corrected counts once          ``owed_balance``       3
   the window drains until 256 records are outstanding            ``record_room``        3
   a write left over from a crossing clear is published,          ``wbuf_published``     2
   from the invariants
   a read request's pointer steps at the push, as in release      ``read_whole``         20
   1.8 (two lines)
   a fill request's pointer steps at the push (two lines)         ``fill_pushed``        20
   the head's count is compared again on every cycle, as in       ``ordered_kept``       18
   release 1.8
   =============================================================  =====================  =====

The publish faults of the request crossing fail as a core reset at a push
does: the reset meets a push whose gate stays closed, the gray pointer
steps while the binary pointer does not, and the memory side, whose link
is still up, takes the unwritten entry three steps later. In the fill
queue that entry was never written after reset, so the request taken was
never pushed (``fill_pushed``).

``make -j4 formal-fault-r19`` takes 37 s.

14.5 Limits
-----------

The write buffer's attribute FIFO and its publish one cycle later are
proved only as far as the depth proof reaches them, and not under the
reset race of section 14.2. The leftover write fault of section 12.1 is
run from the invariants only. From reset with a stop it fails
``wbuf_published`` at step 32, after 24 minutes, so that task
(``stopped_write_owned``) is run by hand. The crossing race simulation covers that case.
The request crossing's race proof is bounded at 26 steps of the merged
edge sequence and does not model a gate that writes part of an entry. The
ordering proof assumes the core side of the crossing. The owed count
harness takes the decoder's flags, the captured read beat and its
injection bits free, and applies ERR_INJECT bits 3 to 6 to fill beats
through the RTL.

15. Release 1.9 bench
=====================

Release 1.9's bench is release 1.8's with the patch
``eco/release_1_9/bench.patch``. It raises the expected ID to
0x5D0B0105, adds cases to test=vote and test=errors, and adds the run
test=backpressure, which takes the place of test=stops with seed 2 in the
sign-off runs (that run moves to ``tb/bench_runs.txt``). The replica agent
counts a replica silent or late on AW from the other replicas' AW
handshake, and a silent read with a gap silences its replica only when
the AR is due, so that its W beat is still presented. The model is
unchanged. Each case of a fault fails on release 1.8's RTL with a line
of its own, and ``make r19-bench-on-r18`` runs the bench there and fails
unless every one of those 19 lines appears. The other new cases pass on
release 1.8 as they should: the read after 1,100 writes, where release
1.8's count has come round again, the AW one cycle late, and the two
cases written for mutants (section 15.1).

15.1 New cases
--------------

The table below lists each case with the fault of spec section 16 that
it covers and what it checks. Counts of ``lock_resync_req`` start at the
handshake that completes the majority, cycle 1.

.. table:: Cases of release 1.9's bench

   ===================  ==================================  ==================================================
   Run                  Case                                Check
   ===================  ==================================  ==================================================
   test=vote            AW of replica 0 silent, or 2, 3     the write of replicas 1 and 2 gets its B within
                        and 99 cycles late                  1,000 cycles, replica 0 is flagged by cycle 5,
                                                            six writes and a read-back complete without it,
                                                            and it is readmitted; one cycle late it is not
                                                            flagged
   test=vote            lone AR of replica 0 one cycle      its port takes the AR one cycle late and it is
                        late                                never flagged
   test=vote            silent read replica, reads 2 and 3  ``lock_resync_req[0]`` by cycle 5
                        cycles late
   test=vote            AR taken with a W beat by replicas  ``lock_resync_req[0]`` by cycle 5
                        1 and 2, replica 0 silent on it or
                        2 and 3 cycles late
   test=backpressure    a 256-beat read held with RREADY    the B within 500 cycles, then the 21 B's within
                        low, a WSTRB 0x0F write, then 20    1,000 cycles with RREADY still low, then the read
                        partial writes and a full one       data
   test=backpressure    a partial write behind a read that  its B within 500 cycles
                        waits for read buffer room
   test=backpressure    BREADY low, 140 writes, a read      the R within 500 cycles with BREADY low, then
                        2,000 cycles later                  all 140 B's
   test=backpressure    a held 256-beat read, an 8-beat     the 8-beat read returns within 1,000 cycles of
                        read, then 600, 700, 1,000 and      RREADY rising
                        1,100 writes complete
   test=backpressure    13 partial writes whose fills       every partial word in memory once the writes are
                        return out of order, with the       released
                        write buffer full
   test=backpressure    124 two-beat writes with BREADY     each first beat is taken within 200 cycles while
                        low, then single-beat writes and    its tag is free
                        reads around the tag limit
   test=errors          ERR_INJECT 0x40 after a core reset  the beat ends with SLVERR, STATUS shows the fatal
                        with IRQ_ENABLE at its reset value  state and ``csr_irq`` rises within 40 cycles
   ===================  ==================================  ==================================================

The run prints ``FIGURE`` lines for the resynchronization counts of each
kind of late replica (all 5), the cycles from the partial write to its B
(60), from the read to its R with BREADY low (34), and from RREADY to the
waiting read (264). A step that hangs ends with an error and a core
reset, so the run goes on and every case reports its own line.

Two cases were written to catch mutants that the earlier runs left:
``fill_here`` of window entry 12 stuck at 1, which needs fills that return
out of order, and the first-beat count of the replica ports, which needs
first beats queued at the tag limit while heads pop. Both are caught.

15.2 Listed misses
------------------

Two cases fail on release 1.9 by design and are listed as misses:
replica 0's W beat and AR one cycle late on a pair that the others
present in the same cycle, and replica 0 one cycle late on the last beat
of a 4-beat burst with no AW behind it. Each is flagged, where
``doc/integration.rst`` section 4 waits for a replica one cycle late; spec
section 16.4 gives the cause. They stand in the run test=vote_pair_lag,
which is neither a sign-off run nor in ``tb/bench_runs.txt``, and ``make
r19-known-misses`` runs it and passes only while it fails with exactly
their four lines.

15.3 Crossing race
------------------

A core reset that the request crossing's entry gate and its pointer see
differently cannot be shown without delays, and the sign-off bench may not
reach inside the design. ``tests/crossing_race/`` is a four-state harness
of its own on the whole design: in read traffic it asserts ``rst_core_n``
0.25 ns before a clk_core edge at which a request is pushed, and for that
edge forces the enable of the entry's clock gate to 0 and ``push`` to 1.
The memory port may present only requests that were pushed whole, once
each and in push order, and six reads must go through after each reset.
A second mode asserts the reset just after the forced edge, where a whole
entry pushed in the cycle before may still be presented once. Each runs 8
trials and once without the forces. On release 1.8's RTL every trial of
the first mode presents a request that it had presented before, the
stale entry of eight pushes earlier. The same harness on the write
buffer's attribute FIFO checks every memory write's attributes and data;
it passes on release 1.8 too, so it shows no fault there, and a fault
that steps the attribute FIFO's pointer at the push is not caught by it
or by the bench.

15.4 Faults
-----------

The sign-off faults of release 1.9 are release 1.8's eighteen as patches
of the mended copy (the ID kept at revision 4), and one for each mend:
open write bursts never compared, a lone AR held in the AR register,
first W beats without the tag gate, RBUF_CTRL without FATAL, fills waiting
for and reserving read buffer room, fills behind a waiting read, the
head's count compared modulo 1,024 every cycle, and the request FIFO
pointer stepped by the push, which the crossing race's second mode
catches. Each entry of ``signoff/sense_dob_r19.toml`` names the run that
must fail.

16. Release 1.10 bench
======================

Release 1.10's bench is release 1.9's with the patch
``eco/release_1_10/bench.patch``. It raises the expected ID to
0x5D0B0106 and adds two cases to test=vote, in which one replica is
flagged by a W beat while its own port holds an AR that the other
replicas do not present. The replica agent cannot have one replica alone
present a read, so the faulty replica presents it 40 core cycles ahead of
the other two, which read the word later as an ordinary read of two.

.. table:: Cases of release 1.10's bench

   =========  ==================================  ==================================================
   Run        Case                                Check
   =========  ==================================  ==================================================
   test=vote  a four-beat write whose beat 0      the port takes the AR with beat 0, the write gets
              differs in bit 5 on one replica,    an OKAY B, the replica is flagged once, STATUS
              whose port takes its own AR with    shows it alone, FATAL stays clear, RESYNC_COUNT
              that beat, for each replica         counts it, the other two's read returns, the
                                                  replica is readmitted and memory holds the
                                                  majority's words
   test=vote  18 rounds of traffic, each opened   no fatal error and no stall within 600 core
              by a write of 2 to 8 beats with     cycles, every write with an OKAY B, every read
              one differing beat, the faulty      with its data, memory as the model gives, one
              replica's AR with the beat before,  flag and a readmission, and at least one round
              the same beat or the one after,     with the AR taken with the differing beat
              and 24 random transactions behind
   =========  ==================================  ==================================================

Each round seeds its own generator, so that its traffic stays the same
when earlier steps change. ``make r110-bench-on-r19`` runs the bench on
release 1.9's RTL and passes only if every new case rejects it with a line
of its own: a fatal error with STATUS 0x09, 0x0A or 0x0C and 3 of 4 beats
taken for the three replicas, and a fatal error in 6 of 18 rounds, which
are the rounds in which the AR came with the differing beat. The fault
``tests/faults/r110_wait_across_flag.patch`` judges the AR wait against
the replicas admitted at its end again, and sign-off expects test=vote to
fail with it. ``make r110-known-misses`` runs test=vote_pair_lag on
release 1.10 and passes only while it fails with the two listed misses of
section 15.2 alone.

The bench has no case of a head wait or an open-burst wait that a flag
interrupts. These waits count only the replicas present in the current
cycle, so with one faulty replica either nobody remains present once it
is flagged, or the other two are all the replicas admitted, and neither
wait can end in a fatal error. Such a case needs a second deviating
replica. No check either reads the memory port for the faulty replica's
own AR: a read that reached memory early would show only if its data
reached a replica.

17. Releases 1.11 and 1.12
==========================

Release 1.11's bench is release 1.10's, run by sign-off with clk_core at
6.25 ns from a design description of its own (``make r111-design``), and
its fault patches are release 1.10's. Release 1.12's bench is release
1.10's with release 1.7's changes for the deeper buffer carried over
(``eco/release_1_12/bench.patch``): the expected ID 0x5D0B0116,
test=deep_fill in the sign-off runs in place of test=single_stream, which
moves to ``tb/bench_runs.txt``, and the out-of-order fill case of
test=backpressure with 36 bursts, so that it still holds the window full
at 512 words. Its sign-off plants release 1.10's faults, remade where a
count is now 11 bits, and release 1.7's deep-buffer faults, 37 in all,
and each fails the run that it names.

17.1 The mends against the releases replaced
--------------------------------------------

Each grade's bench runs on the RTL of the release that it replaces, and
must fail there with a line of its own in every case of the mends that
the older RTL carries. ``make r112-bench-on-r17`` puts release 1.12's
bench on release 1.7's RTL and ``make r111-bench-on-r14`` release 1.11's
on release 1.4's, that is release 1.2's RTL at 6.25 ns. Each checks that
its copy's RTL and bench equal those of the two releases, and runs the
crossing race on it.

.. table:: Cases of the mends on the RTL replaced

   ===========================================  ==================  ==================
   Cases                                        Release 1.7's RTL   Release 1.4's RTL
   ===========================================  ==================  ==================
   AW silent, 2, 3 and 99 cycles late           fail                fail
   partial write with RREADY low, read with     fail                fail
   BREADY low, partial write behind a waiting
   read
   read waiting while 600, 700 and 1,000        pass (count         fail
   writes complete                              modulo 2,048)
   read waiting while 1,100 writes complete     fail                pass (count
                                                                    modulo 1,024)
   AR one cycle late, two lines                 fail                fail
   fatal error without interrupt                fail                fail
   silent or late read replica, three lines     fail                fail
   silent or late AR with a W beat, three       fail                fail
   lines
   crossing race, forced                        fail                fail
   release 1.10's four cases of a flagged       pass (no AR wait)   pass (no AR wait)
   replica's own AR
   ===========================================  ==================  ==================

A read waiting while writes complete fails on an older RTL only when the
completed words bring its count round: beyond 512 words at 10 bits,
beyond 1,024 at 11. Release 1.10's four cases pass on both, since neither
release has release 1.9's AR wait, so they are not listed; they fail on
release 1.9's RTL (section 16). Each target lists only lines that appear,
17 and 19, and was seen to fail with a line that does not.

17.2 Proofs at 512 words
------------------------

``make -j4 formal-r112`` runs release 1.9's proofs on release 1.12's copy
with the write buffer at 512 words, the record ring of 1,024 and the
request counts at 11 bits (the harnesses take the count width from
``COUNT_2048``), and ``make -j4 formal-fault-r112`` plants release 1.9's
faults and release 1.7's deep-buffer faults there; every proof passes
and 34 faults are rejected. The case of release 1.8's stale word from
reset with a stop, which fails at step 32 after about ten minutes, runs
only by hand, as for releases 1.9 and 1.10, and fails there as it
should.

18. Releases 1.13 to 1.15 bench
===============================

Release 1.13's bench is release 1.10's with the patch
``eco/release_1_13/bench.patch``, and release 1.14 runs the same bench
with clk_core at 7.142 ns. The patch raises the expected ID to 0x5D0B0107
and lets test=single_stream measure the sustained rate after its first
window, and test=resets reset the core while a configuration response
waits (section 18.3). Release 1.15's bench is release 1.12's with the same change
(``eco/release_1_15/bench.patch``) and the expected ID 0x5D0B0117. Its
sign-off runs keep test=deep_fill in the place of test=single_stream
(section 17), so the sustained stream runs there in ``make sim-r115``
and in its bench on release 1.12's RTL alone.

.. table:: Sustained single-beat stream of test=single_stream

   ===========  ==============================================================
   Item         Content
   ===========  ==============================================================
   stimulus     single-beat full-strobe writes (AWLEN 0, AWSIZE 3, INCR,
                WSTRB 0xFF), each to a word of its own, back to back with no
                reads, made 64 ahead of the vote so that the stream never
                breaks; BREADY, RREADY and the memory port's ready signals
                high, every replica admitted
   phases       AWIDs in turn over 1, 4 and 16 IDs, each with B 1, 2 and 12
                memory cycles after the W beat, in that order, with no break
                between phases
   window       after 2,000 core cycles of each phase, the memory W beats of
                2,000 memory cycles
   checks       exactly 2,000 writes in each window, the stream never dry and
                no replica flagged inside it; ``FIGURE
                sustained_single_write_mbps`` gives the lowest rate
   ===========  ==============================================================

The run takes 2.5 s, and the twelve sign-off runs of release 1.13 stay
within 17 s of simulation. The phases keep their order because the
four-slot fetch of the earlier releases falls behind at 7.142 ns only at
the step of the B delay from one cycle to two after a long stream.

18.1 The mend against the releases replaced
-------------------------------------------

Each release's bench runs on the RTL of the release that it replaces,
which has the four slots and another ID, and must fail there in every
phase that the four slots lose and in the ID read of test=csr.

.. table:: Sustained stream on the RTL replaced

   ========================  ================  ==================================  ========================
   Target                    RTL, clk_core     Phases that fail                    Simulation
   ========================  ================  ==================================  ========================
   make r113-bench-on-r111   1.11, 6.25 ns     all nine, at 930 and 931 MB/s       sign-off's bench check
   make r114-bench-on-r110   1.10, 7.142 ns    the eight after the first, at 814   four-state
                                               and 815 MB/s
   make r115-bench-on-r112   1.12, 7.142 ns    the eight after the first, at 814   four-state
                                               and 815 MB/s
   ========================  ================  ==================================  ========================

Each target checks that its copy's RTL and bench equal those of the two
releases. On release 1.13's RTL every phase gives 1000 MB/s at 6.25 and
at 7.142 ns. Release 1.13's sign-off plants the four-slot fetch
(``tests/faults/r113_completion_fetch_four.patch``) and expects
test=single_stream to fail with it.

At 7.142 ns the four slots lose only from some states of the stream. In
the two-state simulation of the sign-off bench, after test=workload's
bursts, or with the B delay stepped every 500 or 1,000 core cycles, the
four slots kept one write a memory cycle. The 7.142 ns targets therefore
run the four-state simulation, and the sign-off runs of releases 1.14
and 1.15 plant no four-slot fault. A test that brings the four-slot fetch
to 815 MB/s from any state is not known.

A trial run outside the bench put a single-beat read every 16 core cycles,
to words that no write touched, beside the single-beat write stream at
7.142 ns. The writes then reached 910 MB/s on the memory port, with four
completion slots and with eight alike, so the slots do not cause it. The
requirements give the rate for a write stream, and no run looks into it
further.

18.2 Proofs
-----------

``make -j4 formal-r113`` runs release 1.10's proofs on the copy of
releases 1.13 and 1.14, and ``make -j4 formal-r115`` release 1.12's on
release 1.15's, with the record room proved for eight completion slots
(the harness takes the slot count from ``CQ_SLOTS_8``). Every proof
passes, 18 in each. ``make -j4 formal-fault-r113`` and
``formal-fault-r115`` plant the faults of releases 1.10 and 1.12 and one
more that fetches a ninth record while eight wait, which fails
``record_slots``; 30 and 35 faults are rejected.

18.3 Configuration responses at a core reset
--------------------------------------------

A configuration B or R that waits for its ready when the core reset
comes must fall with the reset and not come back, since the access that
it answered ended with the reset (interface reference, section 10). The
configuration agent fails any configuration output that is high during
a core reset and any B or R with no access outstanding. With
``csr_bvalid`` left out of the core reset, the bench without the case
below passed both runs of test=resets and test=csr four-state; the
other runs were not tried with that fault, and ``csr_rvalid``'s fault
was run only on the bench with the case. A register of the two that the reset leaves alone
starts unknown in the four-state runs, yet their checks begin 12 core
cycles after the first reset and the agent raises BREADY and RREADY at the first clk_cfg
edge, which clears it before it is judged. The four-state run from
reset, with every ready held low, shows it instead, on the RTL as well
as on the netlists. The case is in ``eco/release_1_13/bench.patch`` and
``eco/release_1_15/bench.patch``.

.. table:: Checks of the configuration responses at a core reset

   =====================  ===========================================================
   Check                  Content
   =====================  ===========================================================
   test=resets            after the core reset with the memory clock stopped, a core
                          reset of 64 ns while a write's B waits (IRQ_ENABLE written
                          0x7E) and one while a read's R waits (ID), with BREADY and
                          RREADY low from the access until 12 core cycles after the
                          release; fails if ``csr_bvalid`` or ``csr_rvalid`` is high
                          8 ns into the reset or 12 core cycles after it, or if the
                          access was answered, then reads IRQ_ENABLE (0x01, its
                          reset value) and ID with the readies high
   ``make reset-x-r113``  ``tests/reset_x_tb.sv`` four-state on the RTL of the copy
   ``make reset-x-r115``  of releases 1.13 and 1.14 and on release 1.15's: every
                          input low, the readies too, and no control output unknown
                          in the 200 core cycles after both resets
   =====================  ===========================================================

Each check was seen to fail on a planted fault. The patches under
``tests/faults`` leave one register out of the core reset in the copy of
releases 1.13 and 1.14 (``r113_``) and in release 1.15's (``r115_``).

.. table:: Planted faults of the configuration port's reset

   ================================  ==============================  ==========================================
   Patch                             Where it fails                  Line
   ================================  ==============================  ==========================================
   ``*_csr_bvalid_reset_kept``       test=resets, four-state at      ``resets: core reset while a configuration
                                     7.142 ns (both seeds, the       B waits: csr_bvalid 1 and csr_rvalid 0 8 ns
                                     ``r113_`` copy), and in         into the core reset, 0 expected``, with the
                                     sign-off's faults check of      agent's ``configuration port outputs active
                                     releases 1.13 to 1.15           during the core reset`` and ``configuration
                                                                     B without a write outstanding``
   \                                 ``make reset-x-r113-fault``,    ``unknown: csr_awready csr_bvalid
                                     ``make reset-x-r115-fault``     csr_wready`` in all 200 cycles
   ``*_csr_rvalid_reset_kept``       test=resets, four-state (seed   ``resets: core reset while a configuration
                                     1, ``r113_``), and in           R waits: csr_bvalid 0 and csr_rvalid 1 8 ns
                                     sign-off's faults check         into the core reset, 0 expected``
   \                                 ``make reset-x-r113-fault``,    ``unknown: csr_arready csr_rvalid`` in all
                                     ``make reset-x-r115-fault``     200 cycles
   ================================  ==============================  ==========================================

On the unpatched copies both runs of test=resets pass four-state (``make
sim-r114``, ``make sim-r113``, ``make sim-r115``) and in sign-off's bench,
and the four-state run from reset passes on both copies' RTL. The case
holds no interrupt pending at its resets, so ``csr_irq`` is judged there
only by the agent's check that it is low in the reset; whether another
run resets the core with ``csr_irq`` high was not looked into.
