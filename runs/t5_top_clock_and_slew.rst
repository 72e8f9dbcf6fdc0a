T5: ec_cluster clock tree, partition clock balance and stream slew
=================================================================

Run T4 had failed sign-off on stream-net slew and ring-clock slew, and the
flat run F1 on the balance of the partition clock pins across the levels.
The top was rebuilt from its floorplan twice, at 4 threads, with ``make -f
flow/level.mk LEVEL=ec_cluster BUILD=<own folder> THREADS=4 views`` on the
partition views of run P3:

- pass A on the RTL before the clock switch, with the scripts of the commit
  that brought this record's tree and routing changes
- pass B on the RTL with the clock switch and the tree stage's mode fix
  (commit f1a58da), with the partition insertion counted 14 ps later

Sign-off was not run on either database.

Causes
------

The tree builder put the four partition clock pins and the forwarded ports'
old output buffers on a macro tree of their own, with no leaf buffers. One
BUFx12f in the spine drove both south pins, 70 to 80 um away, so their
edges reached 220 ps at SS, and the south partitions were clocked 45 ps
after the north ones. In flat timing this showed as the south partitions'
port registers at 464 ps against 408 ps for the north (run F1). The
forwarded port core_clk_south hung on a synthesis buffer after its leaf,
and left the die 110 ps after core_clk_north.

In the ring tree, the builder left the leaf buffer of the ring node's
eleven south-edge flops at its branch point, 60 um north of them, which gave
the 97.5 ps clock-pin slew at TT.

The north partitions' canceled streams run 140 to 200 um from their spine
pins to the out stations on the south edge, and the receive streams make the
same trip north. Repair at global routing had buffered them to its own
estimate, but their slew after extraction came out about half as high again.

Fix
---

``cts.tcl`` now takes the partition clock pins off the tree builder with the
SRAM pins, so the builder clocks only the top's registers. Once the tree is
built, each partition clock pin and each forwarded clock port gets a buffer
of its own beside it. Its input is tapped from the tree net at which the
arrival at the pin plus the partition's insertion delay meets the mean
arrival of the top's registers. The insertion delay is read from the
partition's Liberty view, midway between its shortest and longest clock
tree path (197.2 ps for core_clk at SS). Because that insertion exceeds the
depth of the top's own tree, the root gets a BUFx12f beside its driver and
the register tree gets seven or eight BUFx12f ahead of it, so that every
partition pin can be tapped between the root and the tree. Buffer size is
chosen with the tap, for steps finer than one tree level. The same is done
for ring_clk. A leaf buffer more than 20 um from the middle of its sinks is
moved there. The forwarded ports' dead output buffers are now removed
before the tree is built instead of in the ECO. All of this is switched by
``CTS_`` settings that only the top's configuration gives. The partition's
tree stage was run with the old and the new script on its P3 database, and
both wrote identical databases.

After the tree stage, ``flow/scripts/clock_check.tcl`` reads the saved
database alone at TT, SS and FF, reports clock-pin slew for every clock and
the balance of the partition pins, forwarded ports and port registers, and
fails the stage when a clock pin is over 60 ps at TT.

``groute.tcl`` repairs the design with 20% margin on slew and capacitance
and splits every wire longer than 70 um, where the level gives
``GROUTE_SLEW_MARGIN``, ``GROUTE_CAP_MARGIN`` and ``GROUTE_MAX_WIRE_LENGTH``.
The ECO prints the number of slew, capacitance and fanout violators on its
extracted parasitics.

A first try with the 20% margins alone routed clean at global routing (no
violators), but six pins came out over the limit after the ECO, up to
381.4 ps at ``g_channel[1].u_out_station.out_data[8]$_DFF_P_/D``, a partition
output pin driving the station 200 um away without a repeater. The wire
length limit followed, and put 499 buffers on 385 nets in pass A.

The flat run on pass A (below) put the partitions' port registers 10 to 21
ps after the top's, because they sit 211 ps behind the partition pin at SS
where the Liberty midpoint says 197 ps. Pass B therefore counts 14 ps more
insertion (``CTS_BLOCK_INSERTION_OFFSET``), on ring_clk too, where it does
no harm against the ring's 500 ps window.

Reports
-------

Tree stage of pass B, on placement estimates (``logs/12_cts.log``)::

    net1116_root: 8 delay buffers ahead of the register tree, 125.0 ps for 92.5 ps
    balanced u_part0/core_clk: arrival 279.9 + insertion 211.2 against registers at 491.7 ps (-0.6 ps)
    balanced u_part3/core_clk: arrival 268.0 + insertion 211.2 against registers at 491.7 ps (-12.5 ps)
    balanced clkbuf_forward_8/Y: arrival 486.3 + insertion 0.0 against registers at 491.7 ps (-5.3 ps)
    clock slew TT core_clk       worst   32.6 ps at u_selector.norm_grant[2]$_SDFF_PN0_/CLK, 0 of 1376 pins over 60 ps
    clock slew TT ring_clk       worst   17.2 ps at u_ring_node.byte_data[6]$_DFF_P_/CLK, 0 of 66 pins over 60 ps
    clock slew TT pll_ref_clk    worst    7.4 ps at u_clock_switch.selected_first_stage$_DFF_N_/CLK, 0 of 13 pins over 60 ps

The tree stage balances in the shift mode, in which it builds, so its
arrivals include the test clock's input path. The check reads the func mode.

Clock check of pass B after the ECO on its extracted parasitics, func mode,
SS (``reports/clock_eco_ss.rpt``)::

    core_clk at SS                              arrival  insertion      total
    port registers (426)                          425.6                 425.6
    u_part0/core_clk                              215.0      211.2      426.1  slew 21.1
    u_part1/core_clk                              219.4      211.2      430.6  slew 32.4
    u_part2/core_clk                              218.0      211.2      429.2  slew 21.2
    u_part3/core_clk                              201.9      211.2      413.0  slew 29.3
    core_clk_south (clkbuf_forward_8/Y)           413.8                 413.8
    core_clk_north (clkbuf_forward_9/Y)           404.9                 404.9

Before and after
----------------

The T4 figures are those of T4's final database, read by the same check
with the SPEF of its views, and T4's sign-off where so marked. The figures
of passes A and B are from their ECO databases and extracted SPEF, and the
flow's own reports.

=============================================  ================  ================  ================
figure                                         T4                pass A            pass B
=============================================  ================  ================  ================
ring clock-pin slew at TT, worst               97.5 ps, 11 pins  21.7 ps           23.0 ps
                                               over (sign-off)
core clock-pin slew at TT, worst               55.3 ps           34.4 ps           34.3 ps
partition core_clk pin slew at SS              71 to 224 ps      21 to 33 ps       21 to 32 ps
partition pin + Liberty midpoint at SS,        433 / 388 ps      362 to 367 /      399 to 412 /
south / north, against top port registers      against 426       372 to 374,       415 to 417,
                                                                 against 363       against 426
forwarded ports at SS, south / north           332 / 222 ps      335 / 349 ps      414 / 405 ps
stream slew at SS, worst (limit 320 ps)        443.5 ps, 13      253.4 ps          256.3 ps
                                               pins (sign-off)
global route, setup / hold after repair        +20.5 / -1.7 ps   +20.0 / +5.8 ps   +13.1 / -1.0 ps
after the ECO, setup / hold (SS and FF)        +64.4 / +11.8 ps  +60.5 / +6.9 ps   +55.7 / +6.5 ps
global-route overflow                          0                 0                 0
router DRC markers after the ECO               0                 0                 1
cell area (the flow's count, without fill)     1323.7 um2        1366.5 um2        1417.7 um2
=============================================  ================  ================  ================

The PLL keep-out, channel, pin, scan and supply targets pass on the final
databases of both passes (``make -f flow/check.mk check-targets-ec_cluster``
with ``CHECK_DATABASE.ec_cluster`` set to them): no cell, core supply or
other net in the keep-out, and 20 shapes of the PLL's own 12 nets.

Flat timing
-----------

``make -f flow/flat.mk`` sessions func_SS and func_FF at 2 or 3 threads each,
with the top's netlist and SPEF of each pass and the partition views of P3
(``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF_*`` pointed at the pass). The
other modes were not run. From ``summary.line`` and ``sta.log``:

=========  ======  =======  ======  ===================  ===========================================
pass       corner  setup    hold    port skew core_clk   port register means: top, u_part0 to 3
=========  ======  =======  ======  ===================  ===========================================
F1 (T4)    SS      +14.2    +25.9   48.3 ps FAIL         428 (top), 464 (south), 408 (north)
A          SS      +19.4    +31.5   35.6 ps FAIL         365.7, 376.0, 386.9, 384.2, 380.8
A          FF      +274.9   +9.7    23.5 ps PASS         226.7, 231.0, 232.1, 234.0, 235.2
B          SS      +19.4    +18.8   40.2 ps FAIL         428.7, 424.1, 430.0, 427.2, 412.5
B          FF      +240.2   +9.7    36.8 ps FAIL         263.8, 254.7, 255.7, 257.7, 250.2
=========  ======  =======  ======  ===================  ===========================================

The partitions' port registers now lie within 17 ps of the top's at SS in
pass B, against 56 ps in F1. What fails is the spread of the top's own port
registers. In pass A the worst register off the mean is
``u_pll_start.second_stage`` at 334.6 ps against a mean of 370.2 ps, with
channel 1's receive station at 340.8 ps. In pass B, with the clock switch,
the top's own port registers spread over 67 ps at SS and 59 ps at FF. A
first pair of pass B sessions read the views while they were being written
(720 drivers without parasitics) and was discarded.

The check failing
-----------------

On run T4's final database and SPEF at TT the check reports the sign-off's
own figure and fails::

    clock slew TT ring_clk       worst   97.5 ps at u_ring_node.ring_out_data[4]$_DFF_P_/CLK, 11 of 55 pins over 60 ps
    FAIL ring_clk: 11 clock pins over 60 ps at TT, e.g. {u_ring_node.byte_data[0]$_DFF_P_/CLK} ...
    clock check old_final TT: FAIL

It fails in the same way on T4's tree-stage database with placement
estimates (71.4 ps).

Open
----

- Pass B ended its ECO with one router marker, an M2 spacing to the PLL
  keep-out's routing obstruction at (149.31, 9.36), on net1944. That net
  runs from ``wire1947``, a buffer that the 70 um wire limit placed at the
  keep-out's north-east corner, down to an output buffer on the south edge.
  Pass A had none. The keep-out check still finds no shape of another net
  inside the keep-out.
- In pass B the top's own port registers spread from 363 to 454 ps at SS
  (13 of 426 more than 30 ps off their mean), against 40 ps in pass A. The
  clock switch changed the register tree, and this spread is the builder's,
  not the partitions'.
- The forwarded ports were balanced to within 6 ps on placement estimates,
  and after extraction lie 12 to 28 ps before the top's port registers.
- Global-route setup slack fell by about 40 ps with the wire-length
  buffers, and recovered after the ECO. The ECO's hold figure after the
  final reroute is below its 12 ps margin in both passes.
- Sign-off and the flat sessions in the shift and capture modes were not run
  on either database.
