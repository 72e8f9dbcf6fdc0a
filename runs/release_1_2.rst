Release 1.2
===========

Release 1.2 is commit ``d9028d3``, on the databases of run R4, the clean
``make signoff`` recorded in ``runs/r4_clean_run.rst``, which ran in one
pass from an empty ``build/`` at that commit. Both levels were run again
with the release bars, from the project's checkout at ``d9028d3`` with
``build/`` on R4's build folder (each with its own ``--out``)::

    signoff run signoff/ec_partition.toml --release -j 5 --out build/signoff_release/ec_partition
    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/ec_cluster.toml --release -j 7 --out build/signoff_release/ec_cluster
    SIGNOFF PASS ec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` is empty at the release commit. The commits after it
add records, documents and the port-slack table (``make port-slack``, which
reads the views and writes a table); no file that a build stage or a
sign-off check reads changed.

Release 1.2 has the RTL, constraints and partition of release 1.1
(``runs/release_1_1.rst``, run R3); the partition's views are the same
files. It differs in the top's tree stage, which now takes its delay
chains in the order of their names, and so in the top's databases from
that stage on. Its flat port-register skew is 0.9 ps thinner at SS than
release 1.1's and its hold 0.6 ps wider.

=================================  ===================  ===================
figure (R4)                        ec_partition         ec_cluster
=================================  ===================  ===================
setup slack, SS, worst mode        +16.9 ps (func)      +75.1 ps (shift,
                                                        capture); func +90.0
hold slack, FF, worst mode         +6.4 ps              +2.6 ps
flat timing, every mode            setup +17.5 ps SS, hold +2.6 ps FF
flat port-register skew            29.4 ps SS, 26.0 ps FF (limit 30 ps)
IR drop                            0.28% VDD,           0.78% VDD, 0.62% VSS,
                                   0.22% VSS            0.35% / 0.45% PLL pair
power at TT                        26.6 mW              112.2 mW
DRC markers, LVS                   0, clean             0, clean
utilisation                        56.07%               .
SLVT share                         10.0%                0.0%
die outline                        87.912 x 112.32 um   248.184 x 246.24 um
=================================  ===================  ===================

The PLL evidence (``make pll-evidence``, ``runs/pll_evidence.rst``) was
taken on R4's final top database and views: 0 cells, rows, core supply
shapes or other nets' shapes in the keep-out, the PLL pair on its own pins,
straps and feed points only, and 13.9, 10.5 and 9.2 ps of transition at
the clock's first load at SS, TT and FF. ``make pll-evidence-fault``
failed on its bad inputs as it should. The layout picture in the README
is drawn from R4's merged GDS (``make picture``).

The hand-off package is made by ``make handoff HANDOFF_RUN=R4`` into
``build/handoff/`` (45 files, 233 MB, with ``MANIFEST.tsv``, from a clean
checkout at ``742f0c0``, no entry marked dirty or modified), and ``make
handoff-fault`` failed on its bad inputs as it should
(``runs/pll_evidence.rst``).

``runs/signoff.csv`` is the record that R2's top sign-off wrote
(``--record``); R4's figures lie within its 2% (the ``record`` check passed
at both levels), so it was not written again.

CI (``.ci/run``) passed in a clean clone at ``742f0c0`` (the commit that
adds this record, whose build files are the release commit's) in
10 min 17 s.
