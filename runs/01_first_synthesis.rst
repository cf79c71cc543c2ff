=======================================
Run 01: first synthesis and queue depth
=======================================

The whole RTL at commit 669cfa0 was synthesized flat at the slow corner
(1.08 V, 125 C) with the technology LEF, a plain two-clock constraint file
and four threads, once for each queue depth. No register keep policy was
set in this run. Logic cells are all cells less buffers and tie cells, the
count that the size rule uses.

.. table:: Cell counts by queue depth

   ===========  ===========  ==========  ===========  ============
   QUEUE_DEPTH  All cells    Registers   Logic cells  Area (um2)
   ===========  ===========  ==========  ===========  ============
   8            31,895       10,221      29,808       1,400,260
   9            32,755       10,581      30,646       1,421,851
   10           33,612       10,935      31,425       1,444,538
   ===========  ===========  ==========  ===========  ============

One entry in each of the three queues moves the logic count by about 810
cells, close to the plan's 750. Depth 10 comes nearest the planned 32,000
(575 under), so ``QUEUE_DEPTH`` is set to 10 and is not changed again. The
area includes the eight macros (676,600 um2), so the standard cells take
about 768,000 um2, against the plan's 620,000.

The estimate that synthesis printed for the clock (missed by 2.6 to 3.1 ns)
came from a path between the request crossing's entries and the read
buffer's free count, which crosses from clk_core to clk_mem. This run's
constraints did not declare the two clocks asynchronous, so the figure says
nothing about the design's own timing. The flow's synthesis, with the real
constraints and the keep policy, is recorded in the next run.
