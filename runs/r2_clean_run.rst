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

Top sign-off
------------

The top was built again from its fix stage at ``600ffb5``. That stage
moved 47 early port registers onto delays, found the station register
``g_channel[3].u_ref_station.out_data[1]`` at +7.7 ps of hold on the
extracted level, gave it a delay cell (+29.1 ps after routing and
extraction again) and left 0 router markers. Sign-off of the top at
``f70f161`` with ``--record`` (``runs/signoff.csv`` from it is committed in
``785a82c``), then both levels with the release bars from the project's
checkout with ``build/`` on R2's build folder, the partition at
``3cddf31`` and the top at ``785a82c``::

    SIGNOFF PASS ec_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Worst slack by mode from the top's recorded figures, in ps (the
partition's are R1's):

=================  ==========  ==========  ==========  ==========
top, mode          setup SS    setup FF    hold SS     hold FF
=================  ==========  ==========  ==========  ==========
func               +80.7       +296.7      +25.5       +2.5
shift              +74.7       +302.6      +21.5       +2.5
capture            +74.7       +302.6      +21.5       +2.5
=================  ==========  ==========  ==========  ==========

Other figures of the top: 7,818 cells at synthesis, 9,123 placed, cell
area 1,309.9 um2, 112.2 mW at TT, IR drop 0.78% (worst rail), 0 DRC
markers, LVS clean, clock-pin slew 29.5 ps at TT, port skew 22.4 ps,
gate-level simulation 24 of 24.

Own checks and flat timing
--------------------------

``make own-checks`` on R2's final databases at ``f70f161``: the target
checks, the scan shift and capture simulations of both levels and their
bad inputs, and the four-state simulations passed. From the target
checks: partition utilisation 56.07%, SLVT share 10.0% in the partition and
0.0% at the top (2 of 9,123 cells), channels 4.32 um between the partition
pairs, keep-out with 0 cells, 0 rows, 0 core supply shapes and 0 shapes of
other nets, and the PLL supply on 0 other pins and with 0 misplaced feed
points; each check also failed on its bad input. Flat timing failed in
func and shift at SS and FF (capture was still running when this record
was written)::

    func     SS, setup 17.5 ps TNS 0.0 ps (0), hold 25.4 ps TNS 0.0 ps (0), recovery 583.3 ps, removal none, annotation incomplete, untimed registers 0, port skew 32.8 ps on core_clk FAIL, PLL 13.9 ps, 1 misses, FAIL
    func     FF, setup 296.7 ps TNS 0.0 ps (0), hold 2.5 ps TNS 0.0 ps (0), recovery 778.5 ps, removal none, annotation incomplete, untimed registers 0, port skew 28.5 ps on core_clk PASS, PLL 9.2 ps, 0 misses, FAIL
    shift    SS, setup 23.2 ps TNS 0.0 ps (0), hold 25.4 ps TNS 0.0 ps (0), recovery 510.5 ps, removal none, annotation incomplete, untimed registers 0, port skew 32.8 ps on test_clk FAIL, PLL 13.9 ps, 1 misses, FAIL
    shift    FF, setup 302.6 ps TNS 0.0 ps (0), hold 2.5 ps TNS 0.0 ps (0), recovery 734.0 ps, removal none, annotation incomplete, untimed registers 0, port skew 28.5 ps on test_clk PASS, PLL 9.2 ps, 0 misses, FAIL

- Annotation: one driver has no parasitics, ``clkbuf_branch_leaf_1/Y``.
  The tree stage gave the station register a leaf buffer of its own, the
  fix stage then moved that register onto a delay from the branch, and the
  buffer was left driving a net with no load, which the extraction leaves
  out of the SPEF. The fix stage must remove a tree buffer that it leaves
  without a load.
- Port-register skew: the registers of ``u_part0`` at the ports arrive at
  up to 444.9 ps against a mean of 412.1 ps at func SS, 32.8 ps off
  (limit 30 ps; R1 had 29.6 ps). The tree stage balanced the partition pins
  against the top's registers plus the partition's insertion delay, and the
  fix stage then moved the top's early port registers later, so the margin
  that R1 had left is gone. The partition pins have to be balanced against
  the flat mean of all port registers, after the fix stage's moves.

R2 is therefore not released, and release 1.0 stands. Both items need a
rebuild of the top from its tree stage, which did not fit in this session.
