Release 1.0
===========

Release 1.0 is commit ``1768634``, on the databases of run R1, the clean
``make signoff`` recorded in ``runs/r1_clean_run.rst``. Both levels were run
again with the release bars, from the project's checkout with ``build/`` on
R1's build folder, the partition at ``fac1233`` and the top at ``1768634``
(no file that either run reads changed between the two)::

    signoff run signoff/ec_partition.toml --release -j 7
    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/ec_cluster.toml --release -j 10
    SIGNOFF PASS ec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``signoff/pending`` is empty at the release commit.

=================================  ===================  ===================
figure (R1)                        ec_partition         ec_cluster
=================================  ===================  ===================
setup slack, SS, worst mode        +16.9 ps (func)      +51.0 ps (func)
hold slack, FF, worst mode         +6.4 ps              +11.2 ps
flat timing, every mode            setup +17.5 ps SS, hold +6.5 ps FF
flat port-register skew            29.6 ps SS, 23.7 ps FF (limit 30 ps)
IR drop                            0.28% VDD,           0.78% VDD, 0.64% VSS,
                                   0.22% VSS            0.35% / 0.45% PLL pair
power at TT                        26.6 mW              112.3 mW
DRC markers, LVS                   0, clean             0, clean
utilisation                        56.07%               .
SLVT share                         10.0%                0.0%
die outline                        87.912 x 112.32 um   248.184 x 246.24 um
=================================  ===================  ===================

The hand-off package is made by ``make handoff HANDOFF_RUN=R1`` into
``build/handoff/`` (45 files, 234 MB, with ``MANIFEST.tsv``).

Open at the release: review finding F1 of the PLL gate's lock term
(medium, ``doc/design_review.rst``). A lock fall within the gate's enable
setup before a PLL edge can shorten a core clock pulse. Its fix changes the
RTL and is not in this release.

CI on the release commit itself fails. Its function checks of the top stop
on the partition's netlist model, which CI does not build. Commit
``f05e463`` gives CI an empty stand-in for that file, so that the
partition's RTL serves there as before, and the CI result is that of the
stop after it.
