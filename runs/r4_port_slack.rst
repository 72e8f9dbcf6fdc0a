R4: flat slack through the partition ports
==========================================

Written by ``flow/scripts/port_slack_table.py``, which ``make port-slack``
runs after its sta sessions (``flow/scripts/flat_port_slack.tcl``), from
``build/port_slack/<mode>_<corner>/port_slack.txt``. Do not edit it by hand.

Each figure is the worst slack in ps of the constrained paths through the
group's pins of one partition instance, timed flat across both levels as
``make flat`` times them: setup at SS and hold at FF, the core and ring
ports in func and the scan ports in capture. The budget is the delay
outside the partition that the plan allows each group (Port budgets).

Sessions read (SHA-256, first 12 digits):

* ``build/port_slack/capture_SS/port_slack.txt`` 9f52d22a4009
* ``build/port_slack/func_SS/port_slack.txt`` 452e3abd9792
* ``build/port_slack/capture_FF/port_slack.txt`` e1947e68a5f1
* ``build/port_slack/func_FF/port_slack.txt`` 4770405a30c5

Setup at SS:

==============================================  ========  ==========  ==========  ==========  ==========
ports                                           budget    u_part0     u_part1     u_part2     u_part3
==============================================  ========  ==========  ==========  ==========  ==========
``rx_*``                                        400 ps    316.2       295.8       113.8       273.9
``ref_*``                                       400 ps    343.5       437.1       413.0       317.3
``sel_*``, ``norm_grant``                       350 ps    480.9       465.6       452.8       474.3
``out_*``                                       350 ps    537.2       440.2       438.4       558.0
``norm_req``, ``norm_valid``, ``norm_data``     350 ps    483.4       568.8       461.3       433.6
``ring_in_*``                                   4.0 ns    9,590.1     9,431.7     9,514.5     9,447.1
``ring_out_*``                                  4.0 ns    9,431.7     9,514.5     9,447.1     9,627.5
``scan_in``                                     4.5 ns    5,526.0     5,329.5     5,475.5     5,542.0
``scan_out``                                    4.5 ns    5,553.5     5,430.4     5,408.7     5,587.6
==============================================  ========  ==========  ==========  ==========  ==========

Worst setup: 113.8 ps, u_part2 rx, ending at ``u_part2/u_coef_store.g_bank[2].u_hold_gate.u_icg/ENA``.

Hold at FF:

==============================================  ========  ==========  ==========  ==========  ==========
ports                                           budget    u_part0     u_part1     u_part2     u_part3
==============================================  ========  ==========  ==========  ==========  ==========
``rx_*``                                        400 ps    56.0        75.5        166.4       74.7
``ref_*``                                       400 ps    90.8        77.8        95.5        119.3
``sel_*``, ``norm_grant``                       350 ps    63.6        88.3        77.8        71.1
``out_*``                                       350 ps    60.0        108.2       118.5       65.0
``norm_req``, ``norm_valid``, ``norm_data``     350 ps    118.6       80.6        109.2       122.5
``ring_in_*``                                   4.0 ns    72.2        141.8       98.4        139.5
``ring_out_*``                                  4.0 ns    141.8       98.4        139.5       48.6
``scan_in``                                     4.5 ns    90.7        187.4       126.7       66.9
``scan_out``                                    4.5 ns    155.1       223.4       202.6       145.1
==============================================  ========  ==========  ==========  ==========  ==========

Worst hold: 48.6 ps, u_part3 ring_out, ending at ``u_ring_node.ring_out_data[5]$_DFF_P_/D``.
