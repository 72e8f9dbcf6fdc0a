R1: make signoff from a clean checkout
======================================

R1 is the closing run of the closure work. It was run as ``make -j2 signoff
THREADS=12 SIGNOFF_THREADS=6`` in a fresh clone with an empty ``build/``.
The partition was built and signed off at commit ``8fbf783``. The top's
build was then stopped in its tree stage and restarted on later commits
that added the top's post-route fix stage and changed only top-level files
(the stage rules, the top's configuration and its fix script). None of
these enter a partition stage's hash, so a clean run at the final commit
rebuilds exactly the same partition. The top's stages up to its ECO were
built at ``61e2b02`` and its fix stage, final stage and views at ``74fd806``.
Its sign-off ran at ``7974817`` and again with ``--record`` at ``f48f6d4``,
own checks at ``f48f6d4`` and flat timing at ``0e2d155``. Before that, the run was started three times in the previous
session (first pass at ``2de94bc``), and each restart came from a miss found
on the way.

Verdicts
--------

From the two sign-off runs::

    SIGNOFF PASS ec_partition: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ec_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

The first run of the top's sign-off passed every check but ``record``,
whose figures had moved with the rebuilt top (cells at synthesis 8,146
against 7,757, cell area 1,327.6 against 1,232.4 um2, 23 exceptions
against 14). The second run above was made with ``--record``, and
``runs/signoff.csv`` was committed from it. ``lock`` is not applicable in a
clone outside the project's folder.

Worst slack by mode
-------------------

Worst setup and hold slack over every path group of the level's sign-off
(``slack`` check), in ps:

=================  ==========  ==========  ==========  ==========
level, mode        setup SS    setup FF    hold SS     hold FF
=================  ==========  ==========  ==========  ==========
partition, func    +16.9       +274.0      +28.1       +6.4
partition, shift   +441.1      +669.6      +28.1       +6.4
partition, capt.   +441.1      +669.6      +28.1       +6.4
top, func          +51.0       +265.9      +34.9       +11.2
top, shift         +66.6       +293.3      +19.0       +11.2
top, capture       +66.6       +293.3      +19.0       +11.2
=================  ==========  ==========  ==========  ==========

The top's func setup is the output path to ``out3_valid`` (+51.0 ps) and
its hold the scan path from ``u_selector.mask[61]`` into ``mask[59]``.

Flat timing across both levels (``make flat`` on R1's views, OpenSTA with
both netlists and every SPEF, 5% OCV):

=================  ==========  ==========  ==========  ==========  ===========
mode, corner       setup       hold        untimed     held        port skew
=================  ==========  ==========  ==========  ==========  ===========
func SS            +17.5       +27.3       0           0           29.6 ps
func FF            +265.9      +6.5        0           0           23.7 ps
shift SS           +66.6       +27.3       0           2           29.6 ps
shift FF           +293.3      +6.5        0           2           23.8 ps
capture SS         +66.6       +22.0       0           2           29.6 ps
capture FF         +293.3      +6.5        0           2           23.8 ps
=================  ==========  ==========  ==========  ==========  ===========

Every session passed, with annotation complete and no timing miss. The
port skew limit is 30 ps.
The worst path of each kind per session is in ``runs/r1_worst_paths.rst``,
which ``make flat`` writes.

Other figures
-------------

===============================  ==================  ==================
figure                           partition           top
===============================  ==================  ==================
IR drop (limit 0.5% / 1.5%)      VDD 0.28%,          VDD 0.78%, VSS 0.64%,
                                 VSS 0.22%           VDD_PLL 0.35%,
                                                     VSS_PLL 0.45%
power at TT                      26.6 mW             112.3 mW
DRC markers (deck), LVS          0, clean            0, clean
router violations                0                   0 (ECO and fix stage)
clock-pin slew at TT             33.7 ps             28.4 ps
port-register skew at SS         26.8 ps             22.7 ps
worst slew at SS (limit 320)     302.7 ps            259.8 ps
utilisation                      56.07%              .
SLVT share                       10.0% of cells      0.0% of cells
partition channels               .                   4.32 um (limit 8)
die outline                      87.912 x 112.32 um  248.184 x 246.24 um
cells at synthesis               24,634              8,146
===============================  ==================  ==================

Gate-level simulation passed 24 of 24 runs at each level, from three random
starts and all ones on both netlists. At the top the partition is now
simulated from its own final netlist (see the design review). Before that
change, the synthesized top with the partition's RTL failed 4 of 12 runs
from three of four starts, on the coefficient store's assertion at the
first core edge.

Top: post-route fix stage
-------------------------

T5's top had its own port registers 40 ps off their mean in the flat run,
and one router marker at the PLL keep-out. The top now has a stage
``15_fix`` after its ECO. Each top port register more than 15 ps before the
mean at SS gets its clock pin moved onto a delay of its own (a buffer or
delay cell on its leaf or on the net above), chosen on placement estimates
against its extracted arrival, and the level is routed again. Where markers
remain, the level is routed once more with another seed. R1's ECO left no
marker, so that part did not act.

The first version also moved late registers. On R1's top, four late
registers on a gated clock net were predicted 10 ps earlier with a buffer of
their own and came out 30 ps later. The stage now moves only early
registers, and only onto a delay. From ``reports/fix.rpt``::

    port registers of core_clk at SS: 426, mean 411.5 ps, 382.0 to 430.4 ps, tolerance 15.0 ps
    23 port registers more than 15.0 ps before the mean, moved
    4 port registers more than 15.0 ps after the mean, left as they are
    23 buffers added; the level is routed again
    router markers after routing with seed 1: 0
    after: mean 414.0 ps, 397.8 to 430.6 ps, worst 16.5 ps off the mean

=====================================  ============  ============  ============
figure                                 T5            R1, first     R1
                                                     fix version
=====================================  ============  ============  ============
top port registers, worst off mean     40.2 ps       46.3 ps       16.5 ps
(stage, SS)                            (flat)
flat port-register skew, func SS       40.2 ps       .             29.6 ps
flat port-register skew, func FF       36.8 ps       .             23.7 ps
router markers after the top's ECO     1             0             0
=====================================  ============  ============  ============

The flat skew at SS now comes from the partitions' own port registers
(29.6 ps off the mean in ``u_part0``), within the 30 ps limit by 0.4 ps.

Own checks
----------

``make own-checks`` on R1's final databases:

- Target checks of both levels pass (utilisation, pins, banks, SLVT share,
  channels, keep-out, PLL supply, scan chains), and each fault copy fails
  its own target.
- Scan shift passes on all 3 partition chains and all 14 of the top, and
  fails on the cut chain. Scan capture passes 16 checks at the partition
  and 69 at the top, and fails on the fault copies.
- The four-state reset simulations pass with no unknown control output.

The chain fault of the target check stopped twice on R1's partition before
it cut the chain, and was mended. The ECO's hold repair of the shift paths
had put a delay cell on ``scan_in[0]``, and a link net also feeds a
functional buffer. The walk now follows buffers and delay cells along every
branch.

Flat timing failed its first shift session on R1. The clock switch's two
PLL-branch flops have no clock in the test modes, because test_mode holds
the PLL in reset and so its output low. Those flops are also held in reset
there. The flat check now lists a register as held, not untimed, where its
clock pin is a constant and its clear is held active by the mode's case
analysis. Every other register without an arrival still fails the session.

What was not run
----------------

No sign-off or flat session was run on the design with review finding F1
fixed, since that fix changes the RTL. The flat check's new "held" class
has no fault of its own. The clock-gate fault, whose registers have a
running clock, still fails as before.
