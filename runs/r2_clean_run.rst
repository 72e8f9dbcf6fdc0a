R2: clean build with the PLL branch's qualifier
==============================================

R2 is the build that carries the fix of review finding F1 (the PLL gate's
enable takes the qualifier ``pll_allowed``, a flop on the reference, in
place of ``pll_lock``). It was started as ``make -j2 signoff THREADS=12
SIGNOFF_THREADS=3`` in a fresh clone with an empty ``build/`` at
``7137869``. Three misses stopped or failed it on the way, each fixed at
its cause in the flow or the sign-off configuration, and the build was
taken up again from the first stage that the fix changed. No RTL changed
after ``7137869``.

Partition
---------

The clock switch is top-level RTL, so the partition's synthesized netlist
came out byte for byte equal to R1's, and so did every partition database
up to ``16_final.odb`` and its timing views (compared with ``cmp``). The
floorplan stage now hashes the netlist's content (``7137869``), so a
top-only RTL change no longer rebuilds the partition's layout. The
partition was built a second time from its tree stage after ``59cc15c``
changed the shared tree script; it has no register on a branch net, and the
databases came out equal to R1's again. Its sign-off at ``59cc15c`` and its
release run at ``3cddf31``::

    SIGNOFF PASS ec_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are R1's (``runs/r1_clean_run.rst``).

Misses on the way
-----------------

==========  ==========================================  ==========================================  ==========
stage       miss                                        cause and fix                               commit
==========  ==========================================  ==========================================  ==========
top tree    the tree stage's own clock check: one       the builder hung a station flop, placed     ``59cc15c``
            clock pin at 62.6 ps at TT (limit 60),      70 um from the rest of its station, on a
            ``g_channel[3].u_ref_station.out_data[1]``  115 um branch net with nine leaf buffers,
                                                        and the core reset's second stage on
                                                        another; each register on a branch net
                                                        now gets a leaf buffer of its own (worst
                                                        clock pin 30.7 ps at TT after the fix)
top         ``crossings``: ``rst_n`` reaches            the qualifier's clear is the PLL reset      ``1d14114``
sign-off    ``u_clock_switch.pll_allowed``, a first     pin, ``!rst_n || test_mode || pll_hold``;
            stage that feeds three loads                accepted with a crossing entry and its
                                                        reason, design review F5
top         ``slack``: hold -0.8 ps in shift and        the fix stage moved that register onto a    ``600ffb5``
sign-off    capture at SS, ``ref3_data[1]`` into the    delay after the ECO's hold repair; a
            same station register                       repair at that stage on placement
                                                        estimates found nothing (``ba7a675``:
                                                        estimate over +10 ps, extraction -5.1 ps),
                                                        so the stage now checks the moved
                                                        registers' hold on the extracted level and
                                                        gives each short one a delay cell
own checks  scan shift fault test: chain 12 ends        the test's chain walk passed buffers only;  ``065c011``
            after 3 flops                               it now passes hold delay cells (HB) too
==========  ==========================================  ==========================================  ==========

The first top sign-off (at ``59cc15c``, ``-j 8 --record``) was stopped
once those two checks had failed; the other checks it had finished by then
passed.
