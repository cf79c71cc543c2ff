==================================================
Run 19: release 1.10, the vote's waits laid out
==================================================

Release 1.10 is release 1.9's function with the voter's waits judged
against the replicas admitted when they began (``doc/spec.rst``, section
17), laid out anew in release 1.5's die and core with release 1.9's
settings. The run that this record names is ``make signoff-release
RELEASE=1.10 THREADS=8 SIGNOFF_FLAGS=--record`` on the working tree at
commit c2935d7. The trials before it are described in section 4.

1. Function
===========

The mend is a patch after release 1.9's (``eco/release_1_10``). Release
1.9 stops the block with a fatal error when a replica is flagged by a W
beat while its own port holds an AR taken with that beat, because the AR
wait is judged against the replicas still admitted, none of which took
the AR. The bench patch adds the cases of ``doc/verification.rst``,
section 16, each of which fails on release 1.9's RTL (``make
r110-bench-on-r19``):

.. code-block:: text

   vote: replica 0 flagged on W with its own AR held: fatal error, STATUS 00000009,
     3 of 4 beats taken and no B in 1000 core cycles (AWREADY 000, WREADY 000, ARREADY 000)
   vote: replica 1 flagged on W with its own AR held: fatal error, STATUS 0000000a, ...
   vote: replica 2 flagged on W with its own AR held: fatal error, STATUS 0000000c, ...
   vote: traffic with one faulty replica: fatal error in 6 of 18 rounds (rounds 0 6 10 14 16 17)

On release 1.10 every sign-off bench run passes. The resynchronization
counts stay those of release 1.9, every one 5, and the two listed misses
of release 1.9 fail as before (``make r110-known-misses``).

2. Synthesis and size
=====================

The voter keeps the admitted set of the previous cycle, three flops and a
compare. The synthesized netlist of ``make r110-synth`` has the counts
below (``scripts/cell_counts.py``); the difference from release 1.9 is
mostly the synthesis tool's own variation on the changed voter.

.. table:: Synthesized size of releases 1.9 and 1.10

   =======================================  =================  =================
   Figure                                   Release 1.9        Release 1.10
   =======================================  =================  =================
   cells, macros aside                      40,235             40,600
   registers                                12,755             12,758
   clock gates                              400                400
   logic cells, buffers and ties aside      38,599             38,892
   =======================================  =================  =================

3. Layout
=========

The stages and settings are release 1.9's (``flow/release_1_10.mk``,
``flow/config_1_9.mk``). The netlist fills 65.4% of release 1.5's core
at the start and 78.4% at the end. Global routing left 64 gcell edges
over the adjusted capacity by 67 tracks, each with free tracks, and
detailed routing ended with no violation. The hold ECO of release 1.9
found 84 outputs below its margin of 0.05 ns in shift mode at the fast
corner, 28 of ``csr_rdata``, 47 of ``mem_wdata``, 6 of ``mem_awaddr``,
two of ``csr_bresp`` and one of ``csr_arready``, the worst at -0.020 ns, and
routed their 168 nets with no violation.

4. Trials
=========

The first layout's sign-off run passed every check but one:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[0]

The placement's repair removes the synthesis buffers of the scan outputs
before the scan stitch, and the stitch then joined ``scan_out[0]`` to the
last flop's net, which has three other loads. Release 1.9's layout had
the same stitch, and a repair buffer for load happened to stand between
port and flop. The stitch now puts a buffer of its own beside the pin of
such an output, kept from the repairs (``flow/scan_chains.tcl``). The next
sign-off run passed every check and failed only the record, for want of
a row of release 1.10. The supplies of the new buffers were then
connected in the stitch itself, so that the placed check finds them
supplied; the final DEF and netlist came out byte for byte as in the run
of record.

5. Sign-off
===========

.. table:: Release 1.10 figures of run 19

   ============================================  ============================  ====================
   Figure                                        Release 1.10                  Target
   ============================================  ============================  ====================
   setup slack, func, slow / typical / fast      +0.139 / +1.580 / +2.376 ns   at least 0
   setup slack, shift, slow                      +24.97 ns                     at least 0
   hold slack, fast corner, func / shift         +0.082 / +0.079 ns            at least 0
   clk_core insertion and skew, slow             2.635 and 0.544 ns            at most 2.7 and 0.6
   clk_mem insertion and skew, slow              2.555 and 0.400 ns            at most 2.7 and 0.6
   port skew, slow                               0.198 ns                      at most 0.5
   clock slew at register clock pins, typical    122.1 ps                      at most 150 ps
   recovery / removal, core, func, slow          +1.138 / +1.618 ns            at least 0
   recovery / removal, memory, func, slow        +1.946 / +1.360 ns            at least 0
   IR drop, VDD / VSS                            0.14% / 0.14%                 at most 3%
   power_mw (sign-off workload)                  74.303 mW                     at most 75.1 (goal)
   cell_area_um2                                 1,215,830 um2                 at most 1,233,200
   placed instances, spares apart                54,083                        recorded
   stop-restart run on the final netlist         17,147 cycles, 200 stops,     no violation
                                                 20 resets, 7,188 beats, 0
                                                 violations on 947 monitors
   coverage, lines / branches                    99.3% / 99.2%                 at least 90%
   mutants, all / control                        93.3% / 100%                  85% / 70%
   ============================================  ============================  ====================

The worst setup path at the slow corner is now the replica port's W
ready, where release 1.9's was the read buffer's SRAM read:

.. code-block:: text

   0.1391 | clk_core | Startpoint: rep2_wvalid (input port clocked by clk_core) | Endpoint: u_rep2.wready$_DFF_PP0_
   0.1519 | clk_core | Startpoint: rep2_wvalid (input port clocked by clk_core) | Endpoint: u_rep1.wready$_DFF_PP0_

``runs/signoff_excerpt_1_10.txt`` has the sign-off command's lines, the
own scripts' lines and the worst paths, and
``runs/stop_restart_1_10_excerpt.txt`` the stop-restart run's. ``signoff
run signoff/sense_dob_r110.toml --release`` on the same layout, after the
record, ended ``SIGNOFF PASS`` with 31 checks, the record among them, and
nothing open (``runs/release_1_10_excerpt.txt``).

6. Clean clone
==============

``make r110 r111 r112 THREADS=8`` on a clean clone of commit 485c356,
from the empty build folder that its CI run (29 steps passed) had begun,
rebuilt the three layouts from committed files: every final DEF and
netlist is the working tree's byte for byte (DEF sha256 11d153e7...,
c60ec8aa... and f9ff9e72... for releases 1.10, 1.11 and 1.12). The sign-off
runs were not repeated on that clone.

7. Not run or open
==================

- The two listed misses of release 1.9 (``doc/verification.rst``, section
  15.2).
- No bench case interrupts a head wait or an open-burst wait by a flag,
  since with one faulty replica neither can end in a fatal error; the
  mend of those two waits is seen by no test.
- No check reads the memory port for the flagged replica's own AR.
- The crossing race harness shows no fault of the write buffer's
  attribute FIFO, and the request crossing's race proof is bounded at 26
  steps, as for release 1.9.
- As for every release: the kit's density and extra DRC rules, pulse
  widths with routed delays and removal on port-released reset paths.
