=======================================================
Run 20: release 1.11, release 1.10 at the 160 MHz grade
=======================================================

Release 1.11 is release 1.10's RTL and bench (ID 0x5D0B0106) laid out anew
with clk_core at 6.25 ns and clk_cfg at 12.5 ns, in the die, core outline,
pins and pin order of release 1.3, so that a chip that took release 1.4
takes release 1.11 in its place. The layout is built by ``make r111
RELEASE=1.11`` (``flow/release_1_11.mk``, ``flow/config_1_11.mk``) and
signed off by ``signoff/sense_dob_r111.toml``. The run that this record
names is ``make signoff-release RELEASE=1.11 THREADS=8
SIGNOFF_FLAGS=--record`` on the working tree at commit d0f371e, after
``make r111 THREADS=8`` had built the layout with release 1.10's scan
stitch, which gives each scan output a buffer of its own
(``doc/flow.rst``, section 20). The trials before it, in section 3, were
made with the stitch of release 1.9.

1. Sources and netlist
======================

The sign-off copy is release 1.10's patched copy (``make r110-src``),
described at the grade's period by ``make r111-design``, as release 1.4
described release 1.2's. Release 1.10's fault patches therefore apply to
it as they stand.

The netlist is that copy synthesized again with ``CORE_PERIOD`` = 6.25
(``make r111-synth``). At the grade's period synthesis estimates the
longest clk_core path 0.93 ns shorter than the 7.142 ns synthesis does
(7.39 against 8.32 ns), for the same area (1,580,666 against 1,579,275
um2 with the macros, 40,354 against 40,608 cells). Every other synthesis
rule now clears ``CORE_PERIOD``, which ``RELEASE=1.4`` and ``RELEASE=1.11``
export, so that release 1.10's own netlist comes out at 7.142 ns whatever
release builds it first.

Release 1.3's final DEF, the start of the frozen check, was rebuilt at
HEAD by ``make build/sense_dob/r13/final/sense_dob.def RELEASE=1.3`` in
145 s, with release 1.2's synthesized netlist taken from an existing
build. Its DEF (9a87d49f...) and netlist (0472d467...) equal those of runs
12 and 13, so release 1.3's make file needed no change.

2. Floorplan and placement
==========================

Release 1.4's floorplan script places the macros in release 1.3's die.
The east strip grows to 295.5 um for the fill queues of the request
crossing, and the start utilization is 56.1% (``make
check-floorplan-r111``), against release 1.4's 53.2%, since the die is
fixed. Global placement runs at a target density of 0.66 to a final
overflow of 0.0996, and 228 SRAM read registers stand at their macros'
pins. At global routing 39 gcell edges exceed the adjusted capacity by 42
tracks, each with free tracks, and the router ends with no violation.

The placed checks pass: every constraint matched and every endpoint
constrained in each SDC, macros legal and supplies connected (``make
r111-placed``), the floorplan and scan targets with 14 chains of 789 or
790 flops on clk_core and 2 of 853 and 854 on clk_mem, and the early
sign-off (``make r111-early``, lock, constrained, exceptions and sdc).
Setup at global placement, before any repair and with ideal clocks, is
-1.35 ns on clk_core (u_tracker.head_ptr[0] to u_rep2.wready).

3. Trials
=========

Each trial was judged by ``signoff run signoff/sense_dob_r111.toml --only
slack,electrical``, and the later ones also by ``make check-clock-tree
RELEASE=1.11``.

.. table:: Trials on the working tree, slack at sign-off (ns)

   =================================  =========  ========  =========  =================  ======
   Layout                             Setup,     SRAM      Hold,      clk_core           Result
                                      func slow  read      worst      insertion, skew
   =================================  =========  ========  =========  =================  ======
   1: release 1.4's settings          -0.004     -0.004    +0.006     (not run)          setup
                                                                                         missed
   2: 1, macro clocks 0.15 ns ahead   +0.087     +0.183    -0.010     (not run)          hold
                                                                                         missed
   3: 2, release 1.10's hold ECO      +0.087     +0.183    +0.067     2.739, 0.546       own
      (156 delay cells)                                                                  check
                                                                                         failed
   4: 3, release 1.7's tap and        +0.192     +0.262    +0.077     2.530, 0.579       passed
      levels (46 delay cells)
   5: release 1.7's tree with the     +0.070     +0.156    +0.076     2.511, 0.484       passed,
      0.1 ns lead (5 delay cells)                                                        taken
   =================================  =========  ========  =========  =================  ======

Run 1 missed setup at one endpoint, the read buffer's first SRAM to its
hold register::

   fail setup/func/slow_1p08V_125C: -0.004388 ns (at least 0), u_rbuf_ram0.u_macro/B_DOUT[0] to
   u_rbuf.hold_data[0]$_DFF_P_/D; 1 of 26909 endpoints miss, by 0.004388 ns in all

The macro's clock arrived at 2.471 ns (late) against its register's 2.212
ns (early). The branch balancing, which brings each SRAM port's clock 0.1
ns ahead of its earliest capture register, had chosen the stage count
that landed 0.040 ns after its target on the layout tool's estimate
(2.436 for 2.396 ns), since its stages lie about 0.1 ns apart, and
sign-off put it 0.035 ns later still. A lead of 0.15 ns (run 2) put the same
pin at 2.338 ns for 2.346 and left the SRAM read at +0.183 ns.

Run 2 then missed hold by 0.010 ns at csr_bresp[0] in shift mode at the
fast corner, the configuration outputs that release 1.9's hold ECO
serves. The ECO (run 3) adds a delay cell ahead of each output port
buffer whose hold slack lies below 0.05 ns on the layout tool's reading,
which put csr_bresp[0] at -0.094 ns, where sign-off read -0.010 ns. Of its
0.085 ns difference, 0.04 ns comes from the order of the script's reads:
the shift constraints take their reference register for the port budgets
before the parasitics are read (``flow/eco_hold_1_9.tcl``). The script
was left as it is, since releases 1.9 and 1.10 are built with it; in run
3 it delayed 156 outputs, 64 of them mem_wdata, where sign-off read 15
below the margin.

Run 3 passed the full sign-off command but for its record (section 5),
and failed the project's own clock-tree check::

   domain core   11059 clock pins  insertion 2.739 ns  skew 0.546 ns
   FAIL insertion: core 2.739 ns at u_window.entry_fill_sent[14]$_DFFE_PP0P_/CLK, limit 2.7 ns

Release 1.7, in the same die, met the same limit by standing the tap at
the centre of the leaf drivers' bounding box and drawing each level
buffer toward its driver (``flow/pre_cts_1_7.tcl``, run 16), which run 4
adopted with the 0.15 ns lead: 2.530 ns, but with a skew of 0.579 ns,
since the lead brought the read buffer's macro clocks to the early edge
of the domain. Run 5 takes ``flow/pre_cts_1_7.tcl`` as it stands, with
its lead of 0.1 ns: the balancing then lands each read buffer port within
0.003 ns of its target, the SRAM read keeps +0.156 ns, and the skew falls
to 0.484 ns. Run 5's settings are release 1.11's, and the 0.15 ns lead was
not kept.

4. Release 1.11 at the end
==========================

Run 5's settings with release 1.10's scan stitch gave the final layout.
Global routing left 34 gcell edges over the adjusted capacity by 36
tracks, each with free tracks, and the hold ECO put delay cells ahead of
2 outputs. ``make paths RELEASE=1.11 PATHS_SLACK=100`` gives each class's
worst slack at 6.25 ns on the sign-off layout (``runs/paths_1_11.txt``);
no endpoint misses at any corner.

.. table:: Worst setup slack by class, func mode at 6.25 ns (ns)

   ================  ===================  ===================  ===================
   Class             Release 1.4, slow    Release 1.11, slow   Release 1.11, fast
   ================  ===================  ===================  ===================
   SRAM read         +0.093               +0.202               +3.872
   vote-then-merge   +0.526               +0.377               +3.858
   port              +0.223               +0.167               +1.717
   other             +0.431               +0.416               +3.815
   crossing          +0.752               +0.722               +4.039
   reset release     +0.830               +0.677               +3.830
   ================  ===================  ===================  ===================

A port path binds: rep2_arvalid, at 3.2 ns after the mean clock arrival,
to the voter's flag event register ``u_voter.evt_replica[0]``.

.. table:: Release 1.11 against its targets

   ===========================================  ===========================  =======================
   Item                                         Release 1.11                 Target
   ===========================================  ===========================  =======================
   setup, func, slow / typical / fast           +0.167 / +1.171 / +1.717 ns  at least 0
   setup, shift, slow / typical / fast          +24.98 / +26.45 / +27.30 ns  at least 0
   hold, func, slow / typical / fast            +0.262 / +0.156 / +0.090 ns  at least 0
   hold, shift, slow / typical / fast           +0.262 / +0.152 / +0.063 ns  at least 0
   recovery, func, slow; removal, fast          +0.677; +0.478 ns            at least 0
   clk_core insertion and skew (own check)      2.538 and 0.509 ns           at most 2.7 and 0.6
   clk_mem insertion and skew (own check)       2.548 and 0.383 ns           at most 2.7 and 0.6
   port skew, clk_core / clk_mem, slow          0.225 / 0.227 ns             at most 0.5
   clock slew at register pins, typical         112.9 ps                     at most 150 ps
   worst data slew, slow (u_wbuf_ram2 B_REN)    0.261 ns                     at most 0.595 ns
   IR drop, VDD / VSS                           0.151% / 0.161%              at most 3%
   power on the sign-off workload               77.32 mW                     at most 84.95 mW
   standard-cell area                           1,231,805 um2                at most 1,257,400 um2
   placed instances, spares and fill apart      55,007                       recorded
   start utilization                            56.1%                        outline check at 56.1%
   DRC, LVS, antenna                            0, clean, 0                  none
   ===========================================  ===========================  =======================

The layout has 2 hold delay cells from the ECO and 4.12 m of signal
wire.

5. Sign-off
===========

The first full sign-off run, on run 3's layout, passed 31 checks and
failed ``record``, since ``runs/signoff.csv`` had no row for
sense_dob_r111 yet. Run 5's layout then passed a full run with
``--record``. The run that this record names, on the final layout,
ended::

   SIGNOFF PASS sense_dob_r111: 31 passed; not applicable: rebuilt, levels, record

with the frozen check of release 1.3's die, core outline, ports, pins and
pin order, the bench at 6.25 ns and the 26 faults among its checks.
``signoff run signoff/sense_dob_r111.toml --release`` on the same layout,
after the record, ended ``SIGNOFF PASS`` with 32 checks, the record among
them, and nothing open (``runs/release_1_11_excerpt.txt``). Every
own script passed: clock trees, TopMetal2 (no shape), outline at 56.1%
start utilization, scan shift through 16 chains, the four-state run from
reset (30 control outputs known), the clock multiplexer pins, the spare
check (318 spares and 94 ties in 13 clusters), the hand-off views (LEF,
Liberty, SPEF and mode constraints with clk_core at 6.25 ns, within 0.005
ns of sign-off in every mode and corner) and the reset timing on 1,583
reset pins in both modes at every corner. ``runs/signoff_excerpt_1_11.txt``
has the lines.

The stop-restart run ran four-state at 6.25 ns on the final netlist
(``make stop-restart-netlist CORE_PERIOD=6.25
NETLIST=build/sense_dob/r111/final/sense_dob.v``) and passed with no
pulse violation (``runs/stop_restart_1_11_excerpt.txt``)::

   SUMMARY cycles 18529, stops core 128 memory 114 (200 events, 42 joint: [...]), resets core 10
   memory 10 (64.0 to 189.0 ns), beats checked 6377, [...] on 1012 monitors, 0 violations

6. Sums
=======

The final layout of this record::

   c60ec8aaaaed55ba134ea92c51a91f7e45186b07ad631f3165dc3aaed1eab2cf  final DEF
   072d96300d3b4815ac9704c0c0312c96d0b4b510f4e1e0ec9959f9149d408303  final netlist

The layout is drawn in ``runs/layout_1_11.png``.

``make r110 r111 r112 THREADS=8`` on a clean clone of commit 485c356,
from the empty build folder that its CI run (29 steps passed) had begun,
rebuilt the three layouts from committed files: every final DEF and
netlist is the working tree's byte for byte (DEF sha256 11d153e7...,
c60ec8aa... and f9ff9e72... for releases 1.10, 1.11 and 1.12). The sign-off
runs were not repeated on that clone.

7. Not run
==========

The power and area breakdown (``make breakdown``), the clock-branch
trace and ``make signoff`` on a clean clone were not run. The kit's density and
extra DRC rules were not run, as for the earlier releases. The power goal
rests on release 1.9's domain split, since release 1.10 had no sign-off
run when it was derived. The hold ECO's reading differs from sign-off's
by up to 0.085 ns at the configuration outputs (section 3), so its margin
of 0.05 ns does not mean the same in each layout.
