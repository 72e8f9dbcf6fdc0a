F2: flat timing with every register clocked
===========================================

``make flat`` ran the six sta sessions (func, shift and capture at SS and
FF), three at a time with four threads each, in 12 min 54 s. It read the
same final views as F1, those of runs P3 (partition) and T4 (top). They
predate the changes to the top's clock tree and stream port constraints
that follow F1, so the port skew below is still that of the T4 tree.
The summary lines and the worst path of each kind are in
``runs/f2_worst_paths.rst``, which the same command writes.

Untimed registers in shift
--------------------------

F1 left 7,344 registers without a ``test_clk`` arrival in shift. They are
exactly the registers behind the 24 clock gates (six ICGx1 in each
partition: four coefficient hold gates with 72 registers each, the tap
gate with 756 and the update gate with 792). The shift constraints hold
``scan_en`` at 1, and ``scan_en`` reaches the gates' SE pins through
buffers only. OpenSTA then disables the gate's unconditional CLK to GCLK
arc, the only one with a rising edge, and the arcs that stay are
``combinational_fall``. ``report_disabled_edges`` in a flat shift session
shows it for each gate::

    u_part0/u_tap.u_tap_gate.u_icg CLK GCLK constant SE=1
    u_part0/u_tap.u_tap_gate.u_icg CLK GCLK when: !ENA*!SE constant SE=1

and the gate output carries the falling edge alone (GCLK rise ``-INF``,
fall 5,231 ps at SS). F1 counted these registers as a timing miss, which
does not fail a session, so the run passed with them untimed. F1's shift
``check_setup`` listed 13,266 unconstrained endpoints.

``constraints/ec_cluster_flat.sdc`` now finds every ICG whose SE or ENA
pin is held at 1 and traces the constant back to its case analysis. It
lifts the case analysis from that source (here the ``scan_en`` port) and
sets it again on every sink of the source's cone except the gate pins.
In shift that puts 1 on the SE pins of all 13,713 scan flops::

    ec_cluster_flat.sdc: case analysis moved from scan_en to 0 loads at 0 and 13713 at 1, clock gate pins left free

The scan flops keep their scan input selected, so the data paths of shift
are the same as before. The gates pass the clock as they do in capture,
and their ENA checks are timed as in capture, which only adds checks. In
func and capture no gate pin is held at 1 and the section does nothing.

``flow/scripts/flat_timing.tcl`` now checks every register clock pin for a
clock and an arrival on its active edge, and a single register without
one fails the session. The list goes to ``clock_arrival.rpt``.

Results
-------

From ``build/flat/summary.txt``. TNS is 0 for setup and hold everywhere.
Port skew is the worst distance of a port register from its clock's mean
arrival (limit 30 ps).

=======  ======  ============  ===========  ======  ========  =========  ========
mode     corner  setup WNS ps  hold WNS ps  TNS ps  untimed   port skew  PLL slew
=======  ======  ============  ===========  ======  ========  =========  ========
func     SS      +14.2         +25.9        0       0         48.3 ps    8.7 ps
func     FF      +263.5        +1.6         0       0         46.0 ps    4.9 ps
shift    SS      +225.2        +25.9        0       0         48.3 ps    8.7 ps
shift    FF      +520.0        +1.6         0       0         46.0 ps    4.9 ps
capture  SS      +225.2        +23.1        0       0         48.3 ps    8.7 ps
capture  FF      +520.0        +1.6         0       0         46.0 ps    4.9 ps
=======  ======  ============  ===========  ======  ========  =========  ========

Only shift changed against F1:

==============================  ==============  ==============
shift                           F1              F2
==============================  ==============  ==============
registers without arrival, SS   7,344           0
hold WNS at SS                  +31.0 ps        +25.9 ps
hold WNS at FF                  +9.7 ps         +1.6 ps
port registers of test_clk      988             1,128
port skew at SS                 42.5 ps         48.3 ps
unconstrained endpoints         13,266          26
==============================  ==============  ==============

The new worst hold paths in shift are the ones that bind capture and func
at the same corner (at FF ``u_part0/u_update.shift_p8[4]`` to
``u_part0/u_block_stats.sum_e[1]``, both behind the update gate), and they
are met. The 26 unconstrained endpoints are the two forwarded clock ports
and the 24 gates' SE pins. ``scan_en`` has no input delay in any mode, so
the path to those pins is not timed, as before when it was held constant.

The port registers still miss the skew limit, because the south
partitions (``u_part0``, ``u_part3``) are clocked about 56 ps after the
north ones (``u_part1``, ``u_part2``). The per-instance figures from
``port_registers.rpt`` (func, SS, ``core_clk``) are:

========  =========  =========  ==========  ==============
group     registers  mean ps    spread ps   worst off ps
========  =========  =========  ==========  ==============
top       365        428.3      47.3        29.5
u_part0   188        465.3      22.1        48.3
u_part1   188        408.6      20.9        29.5
u_part2   188        407.9      20.8        30.0
u_part3   188        462.7      22.1        45.8
========  =========  =========  ==========  ==============

The mean over every ``core_clk`` register is 425.1 ps. The ring clock
passes at 14.3 ps (SS) and 22.4 ps (FF).

Bad input
---------

``make flat-fault`` now has ``flat-fault-clock-gates``. It deletes the
clock gate section from a copy of ``constraints/ec_cluster_flat.sdc``,
which is the old constraint, and runs shift at SS on it. The session must
fail on registers without a clock arrival::

    registers without clock arrival          7344 of 13792                                      none               FAIL
    failed: registers without clock arrival

``clock_arrival.rpt`` lists 7,344 pins with ``no arrival on test_clk``.

``make -j3 flat-fault`` took 11 min 10 s and exited 0, so each fault
target failed as intended:

==================  ==============================================================
target              result
==================  ==============================================================
spef                ``u_part3`` without SPEF, annotation 86,447 of 112,406
                    drivers, session failed
period              core clock at 900 ps, setup WNS at SS from +14.2 to -85.8 ps
clock gates         7,344 registers without clock arrival, session failed
==================  ==============================================================

Not checked
-----------

TT was not run. The level SDC does not yet time the stream ports against
the forwarded clocks and has no clock switch, so neither is in this run.
The scripts take the clocks from what the SDC creates and do not depend
on ``core_domain_clock``. ``check_setup`` still reports 12,956 register
clock pins with several clocks in shift and capture, although
``get_property clocks`` gives ``test_clk`` alone at them. That warning was
not traced further.
