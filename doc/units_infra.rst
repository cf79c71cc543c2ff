==============================================
Sense-DOB clock, reset and configuration units
==============================================

These units make the block's clocks and resets, stop each functional domain
on request, and hold the configuration and error registers. They are
``dob_clk_ctrl``, ``dob_rst_sync``, ``dob_csr``, ``dob_csr_events`` and the
cell and macro wrappers. Ports and registers seen from outside the block are
defined in the interface reference (sections 2.4, 2.5, 8, 9 and 10). This
document gives the structure, cycle counts and decisions behind them.

1. Clock structure
==================

Each functional domain has a test multiplexer, a free-running root and a
root clock gate. The multiplexer (``sg13g2_mux2_2``) selects clk_scan when
``test_mode`` is 1. Its output is the free root (``clk_core_free``,
``clk_mem_free``), which clocks only the stop logic, the divider and the
reset synchronizers (and the crossing-clear logic of the memory side). The
root gate (``sg13g2_slgcp_1``, test enable ``test_mode``) drives the tree of
the domain. clk_cfg comes from a second gate on ``clk_core_free`` beside the
core root gate.

.. table:: Clock cells in u_clk_ctrl

   =============  ===============  ==============  ================================  ================
   Instance       Cell             Clock in        Enable                            Output
   =============  ===============  ==============  ================================  ================
   u_core_mux     sg13g2_mux2_2    clk_core        select = test_mode                clk_core_free
   u_mem_mux      sg13g2_mux2_2    clk_mem         select = test_mode                clk_mem_free
   u_core_gate    sg13g2_slgcp_1   clk_core_free   core_gate_open                    clk_core_gated
   u_cfg_gate     sg13g2_slgcp_1   clk_core_free   core_gate_open and (cfg_phase     clk_cfg_gated
                                                   or core reset asserted)
   u_mem_gate     sg13g2_slgcp_1   clk_mem_free    mem_gate_open                     clk_mem_gated
   =============  ===============  ==============  ================================  ================

Every gate enable is a register on the free root of its gate, or an AND of
such registers. The enable therefore settles during the high phase, while
the gate's latch is closed, and each output pulse is either a whole clock
pulse or none.

``cfg_phase`` is a toggle register on ``clk_core_free``. It is high in the
core cycle that ends with a clk_cfg rising edge, and it toggles on every
free edge, also while the core domain is stopped (design review, DR-8). It
is reset to 0 by ``rst_core_sync_n``, so the first clk_cfg edge after a
reset comes two core edges after the release. clk_cfg rises with clk_core
and falls with it half a core period later. The generated clock is defined
on ``u_clk_ctrl/u_cfg_gate/u_cell/GCLK`` with edges 1, 2 and 5 of clk_core.
Its high pulse is the high phase of clk_core (3.571 ns at 140 MHz).

While the core reset is asserted, clk_cfg runs at the core rate. The
configuration registers then see clock edges during the reset, so they are
reset even in a two-state simulation that starts with the reset already
low. Without this the registers stay at their initial values there, since
no falling edge reaches their asynchronous reset.

2. Stop handshake
=================

2.1 Sequence
------------

Each domain has one stop state machine on its free root, reset by the
domain's synchronized reset. The states and the registered outputs are
listed below.

.. table:: Stop states

   ==========  =========  ===========  =====  ==================================================
   State       Quiesce    Gate open    Ack    Next state
   ==========  =========  ===========  =====  ==================================================
   RUNNING     0          1            0      QUIESCING once the request is seen
   QUIESCING   1          1            0      RUNNING if the request is gone, STOPPED once idle
                                              (for the core, at an edge with cfg_phase high)
   STOPPED     1          0            1      RESUMING once the request is gone (for the core,
                                              at an edge with cfg_phase high)
   RESUMING    1          1            0      RUNNING at the next edge
   ==========  =========  ===========  =====  ==================================================

A stop request passes a two-flop ``dob_sync`` on the free root. The domain
then raises its quiesce output (``core_quiesce`` or ``mem_quiesce``), and
the units of the domain stop accepting new work and finish the handshakes
in progress. The gate closes at the first free edge at which the idle input
is high, and the acknowledge rises one edge later, when no gated pulse can
follow. When the request falls, the gate opens and the acknowledge falls on
the same edge, and quiesce falls one edge later. A request withdrawn before
the domain was idle returns it to RUNNING without an acknowledge.

The idle inputs must satisfy one rule. ``core_idle`` or ``mem_idle``, high
at a free edge while quiesce is high, means that every valid and ready
output of the domain is low and that none will rise at that edge or later
while quiesce stays high. For the memory domain it also means that nothing
is outstanding on the memory port. The CSR meets it with ``csr_idle``
(section 4.3).

2.2 Alignment with clk_cfg
--------------------------

The core gate closes and reopens only at free edges with ``cfg_phase``
high. The last gated core edge before a stop is therefore a clk_cfg edge,
and after the restart the first clk_cfg edge is the second gated core edge.
The gated logic always sees two core edges in every clk_cfg cycle, and the
number of core edges removed by a stop is even. The event collector relies
on this (section 5). The cost is at most one core cycle on closing and one
on reopening.

2.3 Cycle counts
----------------

The counts below are in free edges of the domain, from the first edge that
captures the changed request into the synchronizer (edge 1). Asynchronous
sampling adds up to one edge.

.. table:: Stop and restart latency

   ============================================  ===============  ===============
   Event                                         Core domain      Memory domain
   ============================================  ===============  ===============
   quiesce rises after edge                      3                3
   earliest closing edge (last gated edge)       4 or 5           4
   acknowledge rises after edge                  closing + 1      closing + 1
   restart: gate opens, acknowledge falls after  3 or 4           3
   first gated edge                              opening + 1      opening + 1
   quiesce falls after edge                      opening + 1      opening + 1
   ============================================  ===============  ===============

2.4 Reset during a stop
-----------------------

Either reset asserts asynchronously into its state machine, which returns
to RUNNING with the gate open, quiesce low and the acknowledge low. The
domain therefore runs while it is held in reset. If the request is still
high after the release, the domain stops again once it is idle. The gate's
latch still keeps the pulses whole, unless the reset asserts in the instant
at which the latch closes, which is the usual risk of an asynchronous
assertion.

3. Resets and synchronizers
===========================

``dob_rst_sync`` has two flops cleared asynchronously by the reset port.
They load 1 and release the synchronized reset after the second free edge
following the rise of the port. In shift mode (``test_mode`` = 1) the
output is the reset port itself, so scan controls every reset pin directly.
The block has two instances, ``u_rst_core`` (``rst_core_n`` on
``clk_core_free``) and ``u_rst_mem`` (``rst_mem_n`` on ``clk_mem_free``).
``rst_core_sync_n`` resets the core and configuration logic, the divider
and the core stop machine.

``dob_sync`` is a two-flop level synchronizer (``sync_stage1``,
``sync_stage2``, reset to 0) with a width parameter. It carries the stop
requests here, and the other units use it for their own crossings.

The cell and macro wrappers are listed below. Every SRAM, clock gate, clock
multiplexer and synchronizer of the block goes through one of them.

.. table:: Wrappers

   ============  ================================  ===============================================
   Module        Contents                          Ties and notes
   ============  ================================  ===============================================
   dob_sync      2 flops per bit                   reset to 0
   dob_rst_sync  2 flops, test multiplexer         D = 1
   dob_icg       sg13g2_slgcp_1 (u_cell)
   dob_clk_mux   sg13g2_mux2_2 (u_cell)            A0 functional, A1 test
   dob_sram_1p   RM_IHPSG13_1P_256x32_c2_bm_bist   MEN = enable, WEN = enable and write,
                 (u_macro)                         REN = enable and not write, BM all ones
   dob_sram_2p   RM_IHPSG13_2P_256x32_c2_bm_bist   port A writes (A_REN 0), port B reads (B_WEN 0),
                 (u_macro)                         BM all ones on both ports
   ============  ================================  ===============================================

Both SRAM wrappers tie every BIST input to 0 and A_DLY and B_DLY to 1, as
the kit requires. Read data appears after the clock edge of the read and
holds until the next read. The user captures it in a flop at the next edge.

4. Configuration registers
==========================

4.1 Port behaviour
------------------

``dob_csr`` runs on ``clk_cfg_gated`` and is reset by ``rst_core_sync_n``.
All its ready and valid outputs are registers. AW and W are accepted
independently, in either order or together, and each is held until the
other arrives. The port holds one write and one read at a time. The
timing of an access without waiting is given below, in clk_cfg edges.

.. table:: Access timing

   =============================================  =========================================
   Step                                           Edge
   =============================================  =========================================
   AW and W handshake (or the later of the two)   E
   registers written, BVALID rises                E + 1
   B handshake, earliest                          E + 2
   AWREADY and WREADY high again                  after the B handshake
   AR handshake                                   R
   registers read, RVALID and RDATA set           R + 1
   R handshake, earliest                          R + 2
   =============================================  =========================================

An address outside the map returns SLVERR, with read data 0, and a write
there changes nothing. A write to a read-only register returns OKAY and
changes nothing. Address bits [1:0] are ignored.

4.2 Register rules
------------------

WSTRB applies per byte to every register. A W1C bit is cleared where its
byte is enabled and the data bit is 1. ERR_INFO is cleared by a 1 in bit 31
with byte 3 enabled. The clear-on-write counters clear the enabled bytes,
so a full-word write clears the whole counter, and each byte of
RESYNC_COUNT clears the count of its own replica.

The event sources of the counted registers are listed below.

.. table:: Event sources

   ================  ==========================================================
   Register          Source
   ================  ==========================================================
   IRQ_STATUS        evt_pulse, bit for bit, and bit 0 (FATAL) also from
                     evt_pulse[5] (RBUF_CTRL), which releases 1.0 to 1.8 omit
   ERR_CORR_COUNT    evt_pulse[2] (ECC_CORR), one per pulse
   ERR_UNC_COUNT     evt_pulse[3], [4], [5] and [6], one per pulsing bit, so
                     up to four in one core cycle
   RESYNC_COUNT      rising edge of status_flagged[i], one per flagging of
                     replica i
   ERR_INFO          lowest pulsing bit of the first core cycle with an event,
                     with evt_id and evt_replica of that cycle
   ================  ==========================================================

RESYNC_COUNT counts from ``status_flagged`` rather than from the RESYNC
event, because ``evt_replica`` describes only the lowest pulsing bit and a
flagging can coincide with a fatal event.

Where a software write and the events of a clk_cfg cycle reach a register
on the same edge, the write acts first and the events are applied after
it. A W1C or WC write therefore never hides an event that software could
not yet have read. The counters saturate at 0xFFFF and 0xFF.

``csr_irq`` is a register, set on the same edge as the IRQ_STATUS or
IRQ_ENABLE change that raises it.

4.3 Quiesce and idle
--------------------

With ``quiesce`` high the port refuses a new write or read. A write whose AW
or W has already been taken still accepts the other half and returns its B
response. ``csr_idle`` is high when every ready and valid output is low and
no AW, W or AR is held, so no BVALID or RVALID can rise at a later edge.

Because the core gate closes only while ``csr_idle`` is high, all port
outputs are low during a stop. A fabric that runs on the free-running
clock with ``cfg_phase`` and keeps its request up through a stop therefore
sees no handshake until clk_cfg restarts.

5. Event collector and error injection
======================================

``dob_csr_events`` runs on ``clk_core_gated``. The datapath events are
one-cycle pulses of the core clock, and the registers are written only at
clk_cfg edges, so the collector accumulates the events of each clk_cfg
cycle in a window. At the core edge with ``cfg_phase`` high, which is the
clk_cfg edge, ``dob_csr`` takes the window and the collector restarts it
with the events sampled at that edge. Each event is handed over once. By
section 2.2 a window holds two core edges, so at most two pulses per bit,
two corrected errors and eight uncorrectable ones.

.. table:: Window signals from dob_csr_events to dob_csr

   ===================  =====  ==========================================================
   Signal               Width  Content
   ===================  =====  ==========================================================
   window_events        7      OR of evt_pulse over the window
   window_info_valid    1      any event in the window
   window_info_event    4      lowest pulsing bit + 1 of the first event cycle
   window_info_id       5      evt_id of that cycle
   window_info_replica  3      evt_replica of that cycle
   window_corr_count    2      number of ECC_CORR pulses
   window_unc_count     4      number of uncorrectable and response error pulses
   window_resync        3      rising edges of status_flagged
   window_inject_used   7      OR of inject_done over the window
   status               6      STATUS fields, passed through
   ===================  =====  ==========================================================

An event sampled at a clk_cfg edge reaches IRQ_STATUS and ``csr_irq`` two
core edges later. An event sampled at the edge between reaches them one
core edge later.

``dob_csr`` holds the ERR_INJECT bits (``inject_armed``), and the collector
drives ``inject_req = inject_armed and not window_inject_used``. An
``inject_done`` pulse sampled at a core edge lowers the request after that
edge, and the register bit is cleared at the next clk_cfg edge. A bit acts
once per software write that sets it. A write that sets a bit which is
still armed and unused leaves one injection pending, and a write of 0
withdraws a pending injection. ERR_INJECT reads as the request.

6. Decisions
============

The choices below were made for these units.

.. table:: Decisions

   ==============================================  ==================================================
   Decision                                        Reason
   ==============================================  ==================================================
   Core gate closes and opens only with            Every clk_cfg cycle in the gated logic then holds
   cfg_phase high                                  two core edges, which bounds the collector window
   clk_cfg runs at the core rate in reset          The cfg registers are reset by clock edges as well
   RESYNC_COUNT from status_flagged edges          Independent of the lowest-bit rule of evt_replica
   Write before events on one edge                 No clear hides an event software has not seen
   WSTRB per byte on W1C and WC registers          One byte-enable rule for the whole map
   Injection bits held in the cfg domain           The register reads back without a crossing, and
                                                   the request drops the core cycle after its use
   csr_idle includes held AW, W and AR             A response cannot start after the gate closes
   ==============================================  ==================================================

7. Size
=======

Each unit was synthesized alone from commit 7a883cb, with the slow
Liberty (1.08 V, 125 C) and the technology LEF, a 7.142 ns clock on the
core units and a 14.284 ns clock on ``dob_csr`` with 7.8 ns port delays.
Logic cells exclude buffers and tie cells. The slack is the synthesis
estimate before layout.

.. table:: Synthesis results per unit

   ==============  =====  =========  ===========  ============  =========
   Unit            Cells  Registers  Logic cells  Area (um2)    Slack (ns)
   ==============  =====  =========  ===========  ============  =========
   dob_csr         746    158        723          12,880.2      5.10
   dob_csr_events  138    38         123          2,817.3       5.11
   dob_clk_ctrl    54     15         54           1,133.9       5.86
   dob_rst_sync    4      2          3            123.4         6.63
   ==============  =====  =========  ===========  ============  =========

With two reset synchronizers the units hold 906 logic cells, against 3,100
in the plan's estimate. ``dob_clk_ctrl`` keeps its three
``sg13g2_slgcp_1`` and two ``sg13g2_mux2_2`` instances although the
library marks the clock gate as dont_use. Synthesis also warns that a
change of ``test_mode`` reaches both the clock and the test enable of each
root gate. ``test_mode`` is static in both modes, so this race never
occurs.

8. Verification status
======================

The units were exercised by a unit testbench that is not part of the
repository, with the kit's cell models, in the four-state simulator and in
Verilator. Verilator accepts the kit's UDP models of ``sg13g2_slgcp_1`` and
``sg13g2_mux2_2`` when the specify blocks are ignored (warning SPECIFYIGN).
Icarus Verilog rejects the cell file (``ifnone`` with an edge-sensitive
path). Each run took about 180 core stops and 180 memory stops with CSR
traffic and random events, with request lengths of odd and even numbers of
core cycles. It checked every register against a cycle model, the
interrupt, the injection requests in every cycle, and the clock and
handshake rules of sections 1 and 2. The smallest gated pulse seen was
3.571 ns, against the library's minimum pulse width of 0.852 ns at a
0.516 ns clock slew. The SRAM wrappers were checked by writing and reading
every word through the kit's macro models. Every check was seen to fail
on a deliberately broken copy of the RTL. Timing with layout, the reset
lengths of the interface reference section 10, and the top-level
stop-restart run are not covered here.
