Whole run of commit 3925c9f
===========================

``make signoff SIGNOFF_FLAGS=--record`` on commit 3925c9f, from synthesis to
the hand-off views, the whole ``signoff run`` and the project's own scripts.
Synthesis to global routing ran at ``FLOW_THREADS=4`` (variant A of
runs/pre_route_variants.rst), detailed routing and everything after at
``FLOW_THREADS=12``. Synthesis gave the same 104,912 cells as before. Against
commit b560d01 the changes were a tie cell per load, slew repair 20% inside the
limits, 14 router rounds and the ECO stage of commit 8c76d8a.

.. image:: detailed_route_14_rounds.png

Stages
------

========================== ================================ ================================
Figure                     b560d01 (ECO of b3f2849)         3925c9f
========================== ================================ ================================
Overflow, both routes      0                                0
WNS, second global route   -183.9 ps                        -87.9 ps
Hold, second global route  -58.4 ps                         -59.5 ps
Cells after global route   140,360                          141,136
Router violations          1,249 after 11 rounds            333 after 15 rounds
Setup before the ECO       -136.2 ps                        -122.5 ps
Setup after the ECO        -107.9 ps (605 nets unrouted)    -93.8 ps, 148 swaps
Hold after the ECO         -38.5 ps                         -45.2 ps
========================== ================================ ================================

The router's count per round was 68,943, 16,543, 13,589, 4,002, 3,042, 2,620,
2,157, 1,762, 1,454, 1,207, 944, 819, 568, 438 and 333, in 1 h 47 min with a
peak of 25.2 GB. It still fell by about a quarter each round at the cap. 325 of
the 333 lie in the inbound line buffers' west channel (x 0-20 um, y 220-280
um), on M2 to M5.

Corner spacing and minimum area
-------------------------------

The sign-off routing check on the database of b560d01 counted 11,620 corner
spacing markers on M3 and 29,946 minimum-area markers on M2 across the die,
which the router had not reported. We ran ``signoff run --only routing`` on
that run's saved databases:

- ``-D stage=detailed_route``: no corner spacing and no minimum-area item.
- ``-D stage=eco`` (the ECO of b3f2849): both back, with the note
  ``no wire has a patch: extract_parasitics drops them, so write the database
  and the DEF before it``.

The ECO of b3f2849 wrote its database after extraction. That of 8c76d8a writes
it first, and this run's routing check has neither rule among its failures.

Sign-off
--------

``signoff run`` (signoff 1.6d) took 36 minutes and ended in SIGNOFF FAIL, with
19 checks passed and 5 not applicable:

.. code-block:: text

   FAIL  parasitics   3 of 4 items passed, 480 s
           fail pending/*: nothing fails under the pending row dcoh:parasitics: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row dcoh:record: remove the row
           note: 24 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL dcoh (not signed off): 19 passed; failed: parasitics, record; open: rtl, routing, ir, drc, lvs, slack, clocks, electrical

The two failures are pending rows that nothing fails under any more, and both
rows are removed. The open checks:

=========== ============================================ ============================================
Check       b560d01 (ECO of b3f2849)                     3925c9f
=========== ============================================ ============================================
routing     40 of 43 items fail, 605 opens               26 of 30 items fail, no open, 70 shorts
lvs         120 shorts, 605 opens                        41 shorts, no open
drc         12 of 14 items fail                          5 of 8 items fail, 26 markers
slack       setup -107.9 ps, hold -36.2 ps (FF)          setup -93.8 ps (515 endpoints), hold
                                                         -45.2 ps (FF, 2,258 endpoints)
electrical  1,208 slew pins, worst 1.61 ns               334 slew pins, worst 0.48 ns; 16 scan_out
                                                         ports without a port buffer
clocks      port skew 170.8 ps, clock-pin slew 97.7 ps   port skew 178.1 ps, clock-pin slew 97.9 ps
ir          3.92% VDD, 3.34% VSS                         3.92% VDD, 3.34% VSS
rtl         3 of 6 items                                 3 of 6 items
=========== ============================================ ============================================

The remaining router, DRC and LVS markers are in the west channel. The worst
setup path runs from ``inbound_buffer.skid_a_odd_q`` to the odd inbound
macro's ``wd_in[13]``. The skid select spreads over a chain of seven
``BUFx16f`` repeaters with 24 to 38 loads each before the write-data mux
(excerpt of the sign-off setup report at SS; the macro's timing is an
estimate, since its model is typical only):

.. code-block:: text

     4    9.0701    0.1206    0.1108    0.5828 ^ inbound_buffer.skid_a_odd_q$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    24   31.2193    0.0286    0.0498    0.7199 v wire5479/Y (BUFx16f_ASAP7_75t_R)
    38   38.0036    0.0424    0.0679    1.1897 v load_slew5472/Y (BUFx16f_ASAP7_75t_R)
     1   46.0636    0.1498    0.0483    1.3999 ^ wire1794/Y (BUFx4f_ASAP7_75t_L)
                    0.0292    0.0012    1.5900 ^ inbound_buffer.odd_macro.macro/wd_in[13] (fakeram7_64x256)
                                        1.4962   data required time

The worst hold at FF runs from ``decoder.s4_dividend[0]`` to
``bias.read_bit[2]``. Hold repair at global routing works on placement
parasitics with a 5 ps margin, and on the extracted routes 2,258 endpoints
miss at FF. The electrical check now also finds the ``scan_out`` ports driven
straight by the AND gate that commit baf1250 added, without a port buffer.

The project's scripts on the final database: core clock skew 182.2 ps (95.1 ps
over flops) against 80 ps, port-register spread 62.0 ps against 25 ps, 529
trunk nets with 4,044.72 um off M6 and M7, SLVT 1.68%, padding and reserved
tracks clean, starting utilization 52.2%, four-state simulation clean, scan
shift 16 of 16 chains on the final netlist. Each failing case failed.

With the two rows removed, ``signoff run --only parasitics,record`` passed
parasitics (3 of 3 items); record gave an error, since a run of those two
checks has no figure to compare, so record was judged on the whole run only.

Open
----

- The west channel needs room (a wider ``line_channel``) or more router rounds.
- Hold needs margin for the extracted routes before detailed routing, since the
  ECO stage cannot add buffers.
- ``scan_out`` needs a port buffer after its AND gate.
