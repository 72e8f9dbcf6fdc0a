Release 1.3
===========

Release 1.3 is commit ``6cf32ff``, on the databases of run R6, the clean
``make signoff`` recorded in ``runs/r6_clean_run.rst``, which ran in one
pass from an empty ``build/`` at that commit. Both levels were run again
with the release bars, from the project's checkout at ``6cf32ff`` with
``build/`` on R6's build folder (each with its own ``--out``)::

    signoff run signoff/ec_partition.toml --release -j 5 --out build/signoff_release/ec_partition
    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/ec_cluster.toml --release -j 5 --out build/signoff_release/ec_cluster
    SIGNOFF PASS ec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` is empty at the release commit. The commits after it
add records and documents, and change where ``make flat`` writes its
excerpt by default (``flow/flat.mk``, which no build stage or sign-off
check reads). The two release runs' reports give the same figures as
release 1.2's, check for check.

Release 1.3 has the RTL and constraints of releases 1.1 and 1.2. It
differs from release 1.2 in the flow: the tree stage mirrors in a session
of its own, the fix stage balances the partition clock pins a second time
where the first round leaves them more than 2.0 ps from their mean, and
the top floorplan's hash carries the content of the partition views. Its
databases are release 1.2's: R6's ``16_final.odb`` of both levels and
their views are equal byte for byte to R4's, and so to R5's, but for the
date fields of the SPEF and the GDS. Its figures are therefore release 1.2's:

=================================  ===================  ===================
figure (R6)                        ec_partition         ec_cluster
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

The PLL evidence (``make pll-evidence``) was taken again on R6's final
top database and views, in R6's clone at ``6cf32ff``: every report equals
R4's (``runs/pll_evidence.rst``): 0 cells, rows, core supply shapes or
other nets' shapes in the keep-out, the PLL pair on its own pins, straps
and feed points only, and 13.9, 10.5 and 9.2 ps of transition at the
clock's first load at SS, TT and FF. ``make pll-evidence-fault`` failed on
its bad inputs as it should. ``make picture`` on R6 drew the committed
pictures byte for byte.

The hand-off package is made by ``make handoff HANDOFF_RUN=R6`` into
``build/handoff/`` (45 files, 233 MB, with ``MANIFEST.tsv``, from a clean
checkout at ``dcfa8a2``, the commit that adds this record, with ``build/``
on R6's build folder; no entry marked modified), and ``make
handoff-fault`` failed on its bad inputs as it should. Its views are
release 1.2's files byte for byte, the SPEF and GDS apart from their
dates.

``runs/signoff.csv`` is the record that R2's top sign-off wrote
(``--record``); R6's figures lie within its 2% (the ``record`` check passed
at both levels), so it was not written again.

CI (``.ci/run``) passed in a clean clone at ``dcfa8a2`` (the commit that
adds this record, whose build files are the release commit's but for
``flow/flat.mk``'s default excerpt path) in 10 min 32 s.
