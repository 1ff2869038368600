Second pass: chains by clock leaf, routed to GDS
================================================

This run took the full design from synthesis to GDS with the scripts of commit 5c75348, eight threads
throughout (build/flow). It is the first run with a routed database, a GDS and a sign-off run in full.

Scan chains ordered by clock leaf
---------------------------------

In the run before (grid-hb-70), 5,232 of the 6,179 hold delay cells after the tree sat on scan-in pins,
and every one of them on a shift path between two flops on different clock leaves. None sat between
flops of the same leaf. The clock-tree stage now stitches each chain again once the tree is built: the
chain keeps its flops and its strip of bands, the flops of one leaf net follow each other nearest
first, and the leaves are taken in one sweep along the strip. From build/flow/logs/cts.log::

    cts: scan chains ordered by clock leaf, 8246 hops between leaves before, 1876 after
    [INFO RSZ-0032] Inserted 1661 hold buffers.

A first version took the leaves in the order of their mean place in the old chain. The leaves of a chain
stand side by side along its strip, so that order ran the chain back and forth across the core (105 mm of
scan wire against 16 mm) and global routing needed 23 extra iterations to clear its overflow. It was
stopped at global route. The sweep gives 41 mm.

The shift simulation passed on the clock-tree database with the new chain list, and failed as it must
with one scan-in pin moved in chain 3.

=================================  ==================  ==================
figure                             grid-hb-70          second-pass
=================================  ==================  ==================
hold cells after the tree          6,179               1,661
scan wire                          16 mm               41 mm
standard-cell area after global    12,538 um2          12,124 um2
route (macros included)
SS setup before repair at global   -48.1 ps            -61.2 ps
route
SS setup, FF hold after global     +6.9, +9.6 ps       +1.7, +10.0 ps
route
M2 usage after global route        51.0%               52.6%
=================================  ==================  ==================

Global route had no overflow after five extra iterations. From
build/flow/reports/6_grt_congestion.txt::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              360158        189301           52.56%             0 /  0 /  0
    M3              595811        250472           42.04%             0 /  0 /  0
    M4              502381        231385           46.06%             0 /  0 /  0
    M5              523387        111185           21.24%             0 /  0 /  0
    M6              414774        157155           37.89%             0 /  0 /  0
    M7              414570         17483            4.22%             0 /  0 /  0
    Total          2811081        956981           34.04%             0 /  0 /  0

Cell padding, tried and left out
--------------------------------

A padding of one site on each side of every cell, in global and detailed placement, spread the logic
over the whole core, north corners included. It cost timing and wire. At global route, before repair,
SS setup was -163.6 ps (against -61.2 ps without padding), the wire 757 mm (670 mm) and M2 usage 63.4%
(52.6%). The run was stopped there and the setting stays at 0 (CELL_PAD_SITES in flow/config.mk).

Detailed routing
----------------

The router now stops after ten passes (DRT_END_ITER), so that a run ends in a bounded time. From
build/flow/logs/drt.log:

=========  ==========  =======
pass       violations  time
=========  ==========  =======
0          57,931      19 min
1          20,838      23 min
2          18,641      20 min
3          7,832       14 min
4          5,825       11 min
5          4,941       10 min
6          4,511       9 min
7          4,207       9 min
8          3,991       9 min
9          3,813       10 min
10         3,677       13 min
=========  ==========  =======

The router's last pass counted 3,677 violations (build/flow/reports/6_route_drc.rpt). Of them 3,321
are ``Rect Only`` (M5 1,811, M4 937, M2 477), and 3,240 of all the markers lie on clock nets. 2,768
of the ``Rect Only`` markers are on the trunk nets, which the tree stage routes at twice the minimum
width, and 189 on leaf nets. Twice the minimum width is in no layer's width table (M4 and M5 allow 0.024 and 0.120 um, for
example), and where such a wire meets a via or a pin the union is not a rectangle, which every layer
of the kit forbids. The pins on the edges are not the cause (six markers on M5 lie within 2 um of
the north edge). The 437 markers off the clock nets are 364 more ``Rect Only`` (M2 and M5 mostly) and some spacing and
end-of-line markers.

Timing on the extracted routes, worst slack and total negative slack in ps:

=================================  ==============  ==============  ==============  ==============
point                              SS setup        SS hold         FF setup        FF hold
=================================  ==============  ==============  ==============  ==============
global route, after repair         +1.7 / 0        +21.0 / 0       +273.4 / 0      +10.0 / 0
detailed route, extracted          -77.8 / -951    +20.0 / 0       +273.9 / 0      -2.8 / -12.7
=================================  ==============  ==============  ==============  ==============

The worst setup path ends on the enable of a clock gate in the main ALB (``u_alb.u_m_gate``), whose
clock pin sits 160 ps ahead of the registers' mean arrival. The next ones (-39 to -23 ps) run from the
walk head into the walk slots. Slews up to 283 ps on small drivers (AND3x1 into 22 fF) show what the
repair after routing has to mend. The clock tree after routing, from
build/flow/reports/6_route_clock_tree.txt::

    clock  corner   sinks  min (ps)      mean       max      skew
    clk    FF     10361     181.6     198.8     221.2      39.5
    clk    SS     10361     309.1     336.4     364.5      55.4
    pclk   SS        53     148.3     162.7     172.1      23.8

ECO and finish
--------------

The ECO stage was run with ``ECO_REPAIR = 0`` and passed the routed database on unchanged. With
3,677 markers left, the incremental route after a repair would have reworked all of them for up to
ten more passes. The ECO's own summary::

    eco: setup -77.8 ps, hold -2.8 ps, 127 slew or capacitance misses
    eco: repair is off (ECO_REPAIR = 0)

The finish stage placed 271,557 filler cells of both flavours, streamed the GDS with the seven-layer
technology (the SRAM macro has no layout in the kit and stays an empty cell) and extracted the final
database. The GDS layer check passed (nothing above M7), and the floorplan check passed all 18 items on
the final database (SLVT 5,587 of 56,656 cells, 9.9%). The shift simulation passed on the final netlist
through all nine chains (3,891 shift cycles), with the chain list that the tree stage wrote.

.. image:: second-pass-final.png

Sign-off
--------

``signoff run signoff/lart.toml -j 6 -D flow=build/flow --record`` took 35 minutes and ended
``SIGNOFF FAIL``: 22 checks passed, six failed (routing, drc, lvs, slack, electrical, sdc), and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge. The figures are in runs/signoff.csv.
Lines from its output, shortened::

    FAIL  slack        36 of 45 items passed
          fail setup/func/SS: -0.077795 ns, u_req.u_ualb.hit_vector[1]$_DFF_P_/QN to u_alb.u_m_gate.u_icg/ENA;
               71 of 21527 endpoints miss
          fail hold/func/FF: -0.00282 ns; 15 of 21515 endpoints miss
          fail setup/shift/SS: -2.1958 ns, rst_n to u_cdc.u_core_reset_sync.first$_DFF_P_/D
          fail removal/shift/SS: -0.073799 ns, rst_n to u_core_reset.first$_DFF_PN0_/RESETN
    FAIL  drc          3 of 19 items passed
          fail rule/M4.W.3: 531 of 'M4 vertical width may not be an even integer multiple of its minimum width'
          fail rule/M5.AUX.3: 336 of 'M5 may not bend'
    FAIL  lvs          6 of 7 items passed
          fail shorts: 15 shorts
    PASS  ir           2 of 2 items passed
    figures: power_mw=54.697 ir_drop_pct=1.32 router_violations=3669 utilisation_pct=59.8

The deck's width and bend markers on M4 and M5 are the double-width trunks again. The shift-mode
misses come from the constraints, not the layout: ``rst_n`` has a 2.5 ns budget on ``clk`` and reaches
the core-reset status synchronizer on ``pclk``, which the crossing bound of 1.25 ns then covers, and its
early arrival meets the reset synchronizers' removal check directly. The sdc check asks for a
timing.port entry for the scan ports in functional mode, and the electrical check finds 61 ports
(the APB bus among them) that reach logic with no buffer, since no stage buffers ports yet. Each miss went into signoff/pending, which now holds what run
next-trunk left open.

IR drop was 1.32% (9.3 mV) with VDD and VSS fed over their M7 pins and 3 mW for each macro, and power on
the bench's workload at TT 54.7 mW, of which 47.6 mW is in the macros.

Two of the misses were mended in the constraints and checked on this database with
``signoff run ... --only slack,sdc,constrained,exceptions`` (build/signoff-sdcfix). In shift mode
``rst_n`` and ``presetn`` are now bounded to 7.5 ns with no hold or removal check, since the tester
holds them through shift, and the sign-off configuration gives the scan ports the functional budgets of
their clock's other ports. The shift-mode setup and removal misses and the sdc failure went; what is
left of slack is the functional setup and hold above. The exceptions rose from 16 to 18 and the excepted
endpoints from 184 to 6,346, so runs/signoff.csv must be recorded again at the next full run.

Run next-trunk
--------------

The trunk rule became double spacing at minimum width, and the signal pins moved onto the M5 tracks
(their offset had been taken from the LEF, 12 nm off the tracks). Run next-trunk took both from
synthesis to GDS in a folder of its own, with the scripts of commit 91d5ecf to the route stage and the
ECO and finish scripts of commit eeff61b (ECO repair off). The router converged:

=========  ==============  ==============
pass       second-pass     next-trunk
=========  ==============  ==============
0          57,931          41,392
1          20,838          11,610
2          18,641          10,220
3          7,832           751
4          5,825           104
5          4,941           24
6          4,511           14
7 to 10    4,207 to 3,677  14, then 4
=========  ==============  ==============

Detailed routing took 117 minutes against 153, with no ``Rect Only`` marker in any pass. On the
extracted routes SS setup is -19.1 ps (TNS -156 ps, the walk head into the walk slots) and FF hold
+3.6 ps. ``signoff run ... --only placement,routing,lvs,slack,electrical`` on its database
(build/signoff-next) gave, shortened:

.. code-block:: text

    PASS  placement    4 of 4 items passed
    FAIL  lvs          7 of 8 items passed
          fail pending/*: nothing fails under the pending row lart:lvs: remove the row
    OPEN  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M4: 4: inst:u_alb.g_way[2].u_result.u_macro and
               u_alb.g_way[0].u_result.read_data[0] at 73.884 81.288 um, and three more of the kind
    OPEN  slack        41 of 42 items passed
          fail setup/func/SS: -0.019075 ns, u_alb.walk_head_entry[0]$_SDFF_PP0_/QN to
               u_alb.u_walk.g_slot[1].stored[150]$_DFF_P_/D; 20 of 21527 endpoints miss
    OPEN  electrical   10 of 13 items passed
          fail slew/func/SS: 29 pins over; fail port_buffers: 60 ports meet logic with no buffer

The four routing markers lie where two macros are stacked: the M4 wire to the lowest pin
(``read_data[0]``) of the upper macro runs too close to the macro below it, 81.288 um up. Hold passes in both modes at every corner, and LVS
found no short or open.

The floorplan check (18 items), the GDS layer check and the shift simulation through all nine chains
passed on its final database. Its DRC, power, IR drop and function checks were not run, and it has no
record in runs/signoff.csv.

Next
----

Port buffers, the ECO repair on a routed database with a handful of markers, and a full sign-off run
of next-trunk's configuration with ``--record``.
