==============
Sense-DOB runs
==============

Each run that decided something has a record beside this file. Slack is
that of the sign-off command where it ran, else the layout tool's at the
stage reached. Area is the standard-cell area, and the utilization counts
the 676,577 um2 of the eight SRAMs too.

.. table:: Runs

   ===  ================  =========  =========  =========  ==================  =====  ======================
   Run  Stage reached     WNS        TNS        Hold       Overflow            DRC    Area
   ===  ================  =========  =========  =========  ==================  =====  ======================
   01   synthesis         n/a        n/a        n/a        n/a                 n/a    767,961 um2
   02   global placement  -4.11 ns   -220.4 ns  n/a        n/a                 n/a    1,091,743 um2, 63.9%
   03   global placement  -0.28 ns   -0.38 ns   n/a        n/a                 n/a    1,102,845 um2, 63.5%
   04a  GDS, sign-off     -0.844 ns  -2.57 ns   +0.074 ns  none (34 edges      0      1,133,886 um2, 65.4%
                                                           over the adjusted
                                                           capacity)
   04b  GDS, sign-off     -1.061 ns  -4.03 ns   +0.040 ns  none (40 edges      0      1,130,003 um2, 65.3%
                                                           over the adjusted
                                                           capacity)
   06   GDS, sign-off     +0.518 ns  0.0 ns     +0.032 ns  none (54 edges      0      1,156,540 um2, 65.0%
                                                           over the adjusted
                                                           capacity)
   07   GDS, sign-off     +0.483 ns  0.0 ns     +0.047 ns  none (29 edges      0      1,165,881 um2, 65.4%
                                                           over the adjusted
                                                           capacity)
   08   GDS, sign-off     +0.414 ns  0.0 ns     +0.044 ns  none (26 edges      0      1,167,452 um2, 65.4%
                                                           over the adjusted
                                                           capacity)
   09   GDS, sign-off     +0.414 ns  0.0 ns     +0.044 ns  none (26 edges      0      1,167,452 um2, 65.4%
                                                           over the adjusted
                                                           capacity), run 08
                                                           repeated
   10   ECO to GDS,       +0.409 ns  0.0 ns     +0.044 ns  none (11 edges      0      1,171,979 um2, 65.6%
        sign-off,                                          over the adjusted
        release 1.1                                        capacity,
                                                           incremental)
   11   ECO to GDS,       +0.409 ns  0.0 ns     +0.044 ns  none (incremental)  0      1,172,540 um2, 65.6%
        sign-off,
        release 1.2
   12   GDS, sign-off,    +0.418 ns  0.0 ns     +0.035 ns  none (6 edges over  0      1,107,678 um2, 63.3%
        release 1.3                                        the adjusted
                                                           capacity)
   13   GDS, sign-off,    +0.093 ns  0.0 ns     +0.017 ns  none (47 edges      0      1,123,034 um2, 63.8%
        release 1.4 at                                     over the adjusted
        6.25 ns                                            capacity)
   14   GDS, sign-off,    +0.508 ns  0.0 ns     +0.028 ns  none (10 edges      0      1,104,128 um2, 73.8%
        release 1.5 in                                     over the adjusted
        the smaller                                        capacity)
        outline
   15   GDS, sign-off,    +0.508 ns  0.0 ns     +0.028 ns  none (touched nets  0      1,104,128 um2, 73.8%
        release 1.6,                                       routed with every
        metal-only ECO                                     other net held)
   16   GDS, sign-off,    +0.461 ns  0.0 ns     +0.068 ns  none (5 edges over  0      1,116,350 um2, 72.5%
        release 1.7,                                       the adjusted
        512-word buffer                                    capacity, each
        in release 1.3's                                   with free tracks)
        die
   17   GDS, sign-off,    +0.508 ns  0.0 ns     +0.029 ns  none (touched nets  0      1,104,128 um2, 73.8%
        release 1.8,                                       routed with every
        stale-word fix                                     other net held)
        in metal only
   18   GDS, sign-off,    +0.276 ns  0.0 ns     +0.049 ns  none (27 edges      0      1,209,700 um2, 79.3%
        release 1.9,                                       over the adjusted
        flow-control                                       capacity, each
        mends laid out                                     with free tracks)
        in release 1.5's
        outline
   19   GDS, sign-off,    +0.139 ns  0.0 ns     +0.079 ns  none (64 edges      0      1,215,830 um2, 78.4%
        release 1.10,                                      over the adjusted
        the vote's                                         capacity, each
        waits, in                                          with free tracks)
        release 1.5's
        outline
   20   GDS, sign-off,    +0.167 ns  0.0 ns     +0.063 ns  none (34 edges      0      1,231,805 um2, 67.7%
        release 1.11 at                                    over the adjusted
        6.25 ns in                                         capacity, each
        release 1.3's                                      with free tracks)
        die
   21   GDS, sign-off,    +0.080 ns  0.0 ns     +0.085 ns  none (10 edges      0      1,227,948 um2, 76.5%
        release 1.12,                                      over the adjusted
        512-word grade,                                    capacity, each
        in release 1.3's                                   with free tracks)
        die
   22   GDS, sign-off,    +0.003 ns  0.0 ns     +0.073 ns  none (35 edges      0      1,240,772 um2, 68.0%
        release 1.13,                                      over the adjusted
        eight                                              capacity, each
        completion                                         with free tracks)
        slots at 6.25
        ns, clock ECO
   23   GDS, sign-off,    +0.259 ns  0.0 ns     +0.045 ns  none (11 edges      0      1,222,737 um2, 78.7%
        release 1.14,                                      over the adjusted
        eight                                              capacity, each
        completion                                         with free tracks)
        slots in
        release 1.5's
        outline
   24   GDS, sign-off,    +0.411 ns  0.0 ns     +0.062 ns  none (8 edges       0      1,236,261 um2, 76.7%
        release 1.15,                                      over the adjusted
        eight                                              capacity, each
        completion                                         with free tracks)
        slots at 512
        words
   25   sign-off again,   +0.003 ns  0.0 ns     +0.073 ns  as run 22           0      1,240,772 um2, 68.0%
        release 1.13,
        bench with the
        configuration
        reset case, run
        22's layout
   26   the same,         +0.259 ns  0.0 ns     +0.045 ns  as run 23           0      1,222,737 um2, 78.7%
        release 1.14,
        run 23's layout
   27   the same,         +0.411 ns  0.0 ns     +0.062 ns  as run 24           0      1,236,261 um2, 76.7%
        release 1.15,
        run 24's layout
   ===  ================  =========  =========  =========  ==================  =====  ======================
