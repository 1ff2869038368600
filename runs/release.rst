Release run: release 1.0 of lart
================================

This run built release 1.0 of the block from a fresh clone with an empty build folder, eight threads
throughout, and signed it off. The RTL is that of commit a04a8cf. The stages up to detailed routing
ran at commit a6513d4, whose scripts for them are unchanged since commit 7c7f7bc. At commit 771b07a,
whose inputs to those stages are the same (``make`` found them up to date), the ECO stage of commit
bd001fe, the finish stage of commit 95fe30d and sign-off followed. The routed database is byte for byte
that of the closing run (runs/closing.rst), which gives the causes and fixes behind it. Release 1.0 is
commit 46270c9, the commit that records this run. It changes no input of the flow, and its
runs/signoff.csv holds this run's figures.

Verdict
-------

``make signoff SIGNOFF_RECORD=--record`` ended ``SIGNOFF PASS``: all 28 checks with something to judge
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing to judge. runs/signoff.csv
holds its figures. The project's own checks in the same target passed on the same database: the
floorplan check (18 items), the GDS layer check, the scan shift simulation through all nine chains
(3,894 shift cycles) and the four-state reset check. ``signoff run signoff/lart.toml --release`` on the
same database, with signoff/pending empty, ended ``SIGNOFF PASS`` too, with 29 checks passed, the
figures of runs/signoff.csv among them. Lines from its output, shortened::

    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 47 of the die's 231 windows; --seed draws others
          note: 26321 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
    PASS  slack        42 of 42 items passed
    PASS  clocks       16 of 16 items passed
    PASS  ir           2 of 2 items passed
    PASS  goals        5 of 5 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS lart: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On commit 46270c9 itself, in the same clone, ``make signoff SIGNOFF_RECORD=--release``
found every stage up to date and ended ``SIGNOFF PASS`` with 29 checks passed, and the project's own
checks passed again. ``make views`` there found every view and its check up to date. CI
(``.ci/run`` in a fresh clone with an empty HOME) passed on commit 46270c9 in 16 minutes.

Main figures
------------

==========================================  ===============================================  ==============
figure                                      value                                            source
==========================================  ===============================================  ==============
setup at SS, ``func``                       +30.7 ps (``apb_purge`` to                       sign-off slack
                                            ``u_events.count[159]``)
hold at FF and SS, ``func``                 +6.4 ps (``u_alb.m_key[13]`` to                  sign-off slack
                                            ``u_alb.w_key[13]``), +22.8 ps
``shift`` at SS and FF                      setup +913.5 ps, hold +6.4 ps                    sign-off slack
router markers                              0                                                sign-off routing
DRC beyond a stock block's rules            none                                             sign-off drc
register clock-pin slew at TT               41.4 ps worst, limit 60 ps                       sign-off clocks
die                                         209.628 x 104.760 um, 21,961 um2 (goal 22,100)   sign-off goals
hit latencies, micro-ALB and main ALB       4 and 7 cycles (goals 5 and 8)                   sign-off goals
cells                                       51,593 after synthesis, 56,960 placed            sign-off size
utilization                                 53.9% of the core less macros and halos          ``make reports``
wire                                        475,861 um, 740,705 vias                         sign-off routing
power on the workload at TT                 54.6 mW, 47.6 mW of it in the macros             sign-off power
static IR drop                              1.44% on VSS (10.1 mV), 1.25% on VDD (8.7 mV)    sign-off ir
clock tree, ``clk``, SS                     insertion 333.5 to 436.9 ps, skew 103.4 ps       ``make reports``
clock tree, ``clk``, FF                     insertion 195.5 to 266.7 ps, skew 71.2 ps        ``make reports``
==========================================  ===============================================  ==============

Every figure through an SRAM rests on its typical-only Liberty with a 10% derate and is an estimate.

ECO
---

The ECO stage took two rounds (build/flow/reports/6_eco_rounds.txt)::

    eco: round 1 starts at setup 28.3 ps, hold 7.0 ps, 2 slew or capacitance misses, 18 ports buffered
         far from the pin, 2 slow register clock pins, 0 router violations
    round 1: 265 nets changed, 236 rerouted, 0 router violations; setup 30.4 ps, hold 5.1 ps,
             3 slew or capacitance misses
    eco: round 2 starts at setup 30.4 ps, hold 5.1 ps, 3 slew or capacitance misses, 0 ports buffered
         far from the pin, 0 slow register clock pins, 0 router violations
    round 2: 174 nets changed, 166 rerouted, 0 router violations; setup 30.7 ps, hold 6.4 ps,
             0 slew or capacitance misses

Stage times (build/flow/reports/runtime.txt): detailed routing 87 minutes, ECO 35 minutes, finish 4
minutes; sign-off took about 20 minutes.

Timing reports
--------------

From build/views/reports/timing_func_SS.txt (``make reports``), the slack of each interface's port
budget at SS::

    interface    dir   ports  timed      slack  port
    requests     in       28     28      192.5  req0_valid
    requests     out       2      2      230.4  req0_ready
    AR writes    in      144    144      231.0  arw0_reg[3]
    results      out     152    152      306.1  res1_valid
    table fetch  in      133    133       59.6  tf_rsp_id[1]
    table fetch  out      30     30      171.3  tf_req_valid
    APB          in       41     40     5460.3  apb_paddr[2]
    APB          out      34     34     5806.7  apb_pready

and the clock tree::

    clock  corner   sinks  min (ps)      mean       max      skew
    clk    SS     10369     333.5     375.2     436.9     103.4
    pclk   SS        53     152.8     165.9     174.7      21.9

The worst ``clk`` paths at SS end on the event counters (+30.7, +46.8 and +48.7 ps), and the worst hold
paths at FF run from ``u_alb.m_key`` to ``u_alb.w_key`` (+6.4 and +8.1 ps) and from stage R to stage C
of the request pipeline (+7.3 ps).

IR report
---------

From build/views/reports/ir.txt, with the workload's activity from a simulation of the final netlist
and 3 mW a macro::

    rail   worst (mV)  % of supply  mean (mV)  load (mW)     pin (mV)  worst supply pin
    VDD          8.71         1.24      0.422      34.00         8.71  u_alb.g_way\[0\].u_result.u_macro/VDD
    VSS         10.10         1.44      0.365      34.00        10.06  u_alb.u_eax.u_macro/VSS

Views
-----

``make views`` built every view from the final database (build/views; none is committed) and its own
check passed, with all twelve bad inputs of tests/cases/views failing as they should. Lines from
build/flow/reports/views_check.txt::

    PASS  views: south edge: 489 pins in the planned order
    PASS  views: north edge: 99 pins in the planned order
    PASS  views: obstructions cover the 209.628 x 104.760 um outline on M1 to M7
    PASS  views: SS: 2326 port arcs of the model within 0.5 ps (setup, hold) and 5.0 ps
          (clock-to-output) of the block; largest differences 0.00 and 0.77 ps
    PASS  views: FF: 2326 port arcs of the model within 0.5 ps (setup, hold) and 5.0 ps
          (clock-to-output) of the block; largest differences 0.00 and 0.75 ps
    views check: PASS, 0 failed

Layout
------

The cells of the final database by top-level unit, with the macros, the signal pins and no routing
(``make reports``, flow/report_picture.py):

.. image:: release-units.png

The routed database as the finish stage draws it, scaled to 1000 pixels wide and reduced to 256
colours with ImageMagick's ``convert``:

.. image:: release-final.png

Not checked
-----------

- The DRC deck ran on 47 of the die's 231 windows, as sign-off draws them. The SRAM macro has no layout
  in the kit and is a black box in DRC and LVS, and the kit has no device-level LVS deck.
- No stage of the flow ran at commit 46270c9, where make found each up to date: the stages before
  the ECO ran at commit a6513d4, and the ECO and finish stages at commit 771b07a, with the same inputs.
- In the IR report the 359 data inputs toggle 0.1 times a ``clk`` cycle, because the simulation could
  not trace the ports.
