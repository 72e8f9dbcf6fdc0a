Release 1.1
===========

Release 1.1 is commit ``5c4e847``, on the databases of run R3, the clean
``make signoff`` recorded in ``runs/r3_clean_run.rst``. Both levels were run
again with the release bars, from the project's checkout at ``5c4e847``
with ``build/`` on R3's build folder (each with its own ``--out``)::

    signoff run signoff/ec_partition.toml --release -j 5 --out build/signoff_release/ec_partition
    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/ec_cluster.toml --release -j 7 --out build/signoff_release/ec_cluster
    SIGNOFF PASS ec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` is empty at the release commit. The commits after it
change records and documents only; no file that a build stage or a sign-off
check reads changed.

Release 1.1 differs from release 1.0 (``runs/release_1_0.rst``, run R1) in
the PLL gate's qualifier (review finding F1, RTL of the top's clock switch)
and in the top's post-route fix stage (partition pins balanced after
routing, load-less tree buffers removed, hold checked at FF). The
partition's databases are R1's.

=================================  ===================  ===================
figure (R3)                        ec_partition         ec_cluster
=================================  ===================  ===================
setup slack, SS, worst mode        +16.9 ps (func)      +68.6 ps (shift,
                                                        capture); func +79.1
hold slack, FF, worst mode         +6.4 ps              +3.2 ps
flat timing, every mode            setup +17.5 ps SS, hold +2.0 ps FF
flat port-register skew            28.5 ps SS, 24.5 ps FF (limit 30 ps)
IR drop                            0.28% VDD,           0.78% VDD, 0.62% VSS,
                                   0.22% VSS            0.35% / 0.45% PLL pair
power at TT                        26.6 mW              112.2 mW
DRC markers, LVS                   0, clean             0, clean
utilisation                        56.07%               .
SLVT share                         10.0%                0.0%
die outline                        87.912 x 112.32 um   248.184 x 246.24 um
=================================  ===================  ===================

The hand-off package is made by ``make handoff HANDOFF_RUN=R3`` into
``build/handoff/`` (45 files, 233 MB, with ``MANIFEST.tsv``, from a clean
checkout at ``76fc420``), and ``make handoff-fault`` failed on its bad
inputs as it should (``runs/pll_evidence.rst``).

``runs/signoff.csv`` is the record that R2's top sign-off wrote
(``--record``); R3's figures lie within its 2% (the ``record`` check passed
at both levels), so it was not written again.

CI (``.ci/run``) passed in a clean clone at ``5c4e847`` in 10 min 30 s.
