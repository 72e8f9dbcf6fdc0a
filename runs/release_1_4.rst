Release 1.4
===========

Release 1.4 is commit ``0ec027c``, on the databases of run R10
(``runs/r9_clean_run.rst``). Both levels were run again with the release
bars, from the project's checkout at ``0ec027c`` with ``build/`` on R10's
build folder (each with its own ``--out``)::

    signoff run signoff/ec_partition.toml --release -j 3 --out build/signoff_release/ec_partition
    SIGNOFF PASS ec_partition: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/ec_cluster.toml --release -j 3 --out build/signoff_release/ec_cluster
    SIGNOFF PASS ec_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``runs/signoff.csv`` holds R10's figures. The partition's rows come from
its ``make signoff`` with ``--record`` and were committed before the
release runs (``0ec027c``). The top's rows come from its ``--record`` run
and were committed after them, so the top's release run checked its
record against R2's rows, which R10's top figures lie within 2% of.

``signoff/pending`` is empty at the release commit. The commits after it
add records, documents and the top's record figures.

Release 1.4 differs from release 1.3 in its RTL (``1b7194c`` and
``5ae4982``, the counter-clear fix, and ``017b6c6``, the selection swap),
its testbench (the ``counter_clear`` run, the selection runs of the
``late`` case, the ``gaps`` case moved into ``short``, and every ``rst_n``
pulse at 120 ns), its flow (strict flat timing, ``6046e05``, and the
partition's 20 um leaf clusters, ``1077163``) and its documents. Its
figures:

=================================  ===================  ===================
figure (R10)                       ec_partition         ec_cluster
=================================  ===================  ===================
setup slack, SS, worst mode        +18.2 ps (func)      +64.9 ps (func); shift, capture +95.3
hold slack, FF, worst mode         +4.5 ps              +3.3 ps
port skew at sign-off, SS          14.6 ps              21.8 ps
IR drop                            0.22% VDD,           0.78% VDD, 0.66% VSS, 0.35% / 0.45% PLL pair
                                   0.22% VSS
power at TT                        26.6 mW              112.2 mW
DRC markers, LVS                   0, clean             0, clean
utilisation                        56.68%               .
SLVT share                         11.5%                0.0%
die outline                        87.912 x 112.32 um   248.184 x 246.24 um
=================================  ===================  ===================

Flat timing across both levels passed in every mode with setup +18.5 ps
at SS and hold +7.2 ps at FF, and a port-register skew of 20.7 ps at SS
and 22.2 ps at FF against 30 ps.

Not run for this release: ``make pll-evidence`` (the flat timing's check
gives the PLL clock transition at its first load as 18.6 ps at SS and
13.3 ps at FF) and ``make handoff``. ``make picture`` was run on R10 and
drew the committed pictures.
