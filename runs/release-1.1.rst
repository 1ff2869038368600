Release run: release 1.1 of lart
================================

Release 1.1 adds parity over each main-ALB entry's EAX (review row R5). It was made as a functional
ECO on the routed database of release 1.0, not by a new run from synthesis. This run started from a
fresh clone with an empty build folder and eight threads throughout. ``make base`` exported commit
46270c9 (release 1.0) under build/base-1.0 and rebuilt it there with its own make. Its detailed-routing
and final databases came out byte for byte those of run release. The new RTL (release 1.0's with
eco/eax_parity_rtl.patch) was then synthesized, patched into release 1.0's final database, repaired
and finished. The patch, ECO and finish stages and ``make signoff SIGNOFF_RECORD=--record`` ran at
commit 3328dc1, after two attempts described below.

On commit 9a7f123, which records the run, in the same clone, ``make signoff SIGNOFF_RECORD=--release``
found every stage of release 1.0 and of release 1.1 up to date and ended ``SIGNOFF PASS`` with 31
checks, and the project's own checks passed again.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed on commit c58200f in 15 minutes and on
commit 2cf8ffa, which records this run, in 18 minutes.

Attempts
--------

The first attempt, at commit d209d19, passed sign-off in full (``SIGNOFF PASS``, 30 checks, frozen
among them) but failed the project's floorplan check on chain balance: every new register followed
its way's tag parity register (bit 63), and two of those lie on one chain, so the ``clk`` chains held
1,294 to 1,298 registers where the check allows a spread of one. Commit a556a21 puts each new
register in the shortest chain on its clock, after the nearest register by name. The second attempt
stopped in the ECO's first round, because the register chosen in one chain reaches its successor
through a hold delay cell and the edit looked for the successor's SI on the register's own output
net. Commit 3328dc1 follows the chain's buffers, and the third attempt is the one recorded here.
Each attempt started from the same rebuilt release 1.0, and make reran only the stages whose inputs
had changed.

Verdict
-------

``make signoff SIGNOFF_RECORD=--record`` ended ``SIGNOFF PASS``: all 30 checks with something to judge
passed, frozen among them, and antenna, levels, faults and record had nothing to judge. runs/signoff.csv
holds its figures. Lines from its output, shortened::

    PASS  rebuilt      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  frozen       7 of 7 items passed
          note: clock_tree: frozen.except allows 4 changes
          note: placement: frozen.except allows 41 changes
    PASS  slack        42 of 42 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
          note: the deck ran on 47 of the die's 231 windows; --seed draws others
          note: 26377 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed
    PASS  rtl          6 of 6 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS lart: 30 passed; not applicable: antenna, levels, faults, record

The project's own checks in the same target passed on the same database: the floorplan check (18
items, the ``clk`` chains of 1,295 and 1,296 registers among them), the GDS layer check, the scan shift
simulation through all nine chains (3,897 shift cycles, with the chain list that ``make patch`` wrote)
and the four-state reset check on release 1.1's RTL. ``signoff run signoff/lart.toml --release`` on
the same database, with signoff/pending empty, ended ``SIGNOFF PASS`` with 31 checks, the record
against the renewed runs/signoff.csv among them::

    PASS  frozen       7 of 7 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       21 of 21 items passed
    SIGNOFF PASS lart: 31 passed; not applicable: antenna, levels, faults


The patch
---------

No tool computes a functional patch, so flow/eco_patch.py (``make patch``) finds it. It reads release
1.0's final netlist and the new synthesis, and simulates both from the sources that they share (ports,
registers by name, macro outputs) on eight sets of 65,536 random values. Four register inputs differ:
bit 62 of the four tag macros' write data. Four registers are new, bit 62 of each way's tag word in
stage W. With those registers held at the parity of their way's EAX slot, where the change does
nothing (``ECO_QUIET`` in flow/config.mk), 1,231 nets of the new netlist equal a net of the old one,
and the first of them from the new registers are the four parity-error nets of stage W. Those four
nets are rectified: their loads move to copies of their new cones. The cones of the four changed
endpoints are copied too. Each copy stops at the first net whose values a net of the routed netlist
already carries, so most of the copies are the four 16-bit XOR trees over the EAX slots and the tree
over the fill's EAX. Before it writes anything, the script checks the patched netlist against the new
one at every register, macro input and output port on four further sets of values. From
build/flow/reports/6_patch.txt::

    nets rectified 4
    endpoints changed 4
    registers added 4
    cells copied 120
    cells removed 41
    nets of the routed netlist reused 127
    nets added 124

The new registers are scan flops. Each goes into the shortest ``clk`` chain that holds a register of
its clock (the gated clock of stage W), after the nearest such register by name, so the chains now
hold 1,295 or 1,296 registers. build/flow/reports/6_patch_scan_chains.txt replaces the tree stage's
chain list. The 41 cells removed are the gates that only the old parity-error nets
needed and the four tie cells of bit 62.

ECO rounds
----------

The edits are sourced in the first round of the ECO stage (flow/eco.tcl), after the fill is removed
and before repair. Every cell of release 1.0 is locked while the new cells are legalized. From
build/flow/reports/6_eco_rounds.txt::

    eco: round 1 starts at setup 30.7 ps, hold 6.4 ps, 0 slew or capacitance misses, ...
    round 1: 1543 nets changed, 1405 rerouted, 0 router violations; setup 28.6 ps, hold 7.7 ps,
             1 slew or capacitance misses
    eco: round 2 starts at setup 28.6 ps, hold 7.7 ps, 1 slew or capacitance misses, ...
    round 2: 64 nets changed, 62 rerouted, 0 router violations; setup 28.6 ps, hold 8.3 ps,
             0 slew or capacitance misses

Round 1 placed 124 patch cells and 10 repair cells, and round 2 two more. The nets beside every new
or moved cell, in its row and the rows above and below, were rerouted as well (1,193 in round 1),
which is why more nets changed than the patch touches. Stage times (build/flow/reports/runtime.txt):
patch 7 minutes, ECO 24 minutes, finish 3 minutes; sign-off took about 23 minutes.

Frozen check
------------

signoff/lart.toml freezes ports, clock tree, placement, pins, pin order and outline against release
1.0's final database (build/base-1.0/build/flow/6_final.odb). signoff/lart_frozen.toml, which
``make patch`` writes and sign-off's rebuilt check compares with the build, lists the 41 removed cells
and the four new registers. Sign-off leaves fill out of the check.

==================  =====  ===========================================================
figure              value  note
==================  =====  ===========================================================
cells_added         136    120 patch cells, 4 registers, 12 repair cells (10 HB4xp67)
cells_removed       41     listed under frozen.except
cells_resized       0      goal: at most 0
cells_moved         0      goal: at most 0
nets_rerouted       1488
==================  =====  ===========================================================

equiv proved all 10,418 registers' next states, 218 outputs and 666 macro inputs of the final netlist
against the new synthesis, and rtl all 10,491 registers of the new RTL, both with scan held off.

Release 1.0 and 1.1
-------------------

Both columns are sign-off's, on each release's final database.

==========================================  ==============================  ==============================
figure                                      release 1.1                     release 1.0
==========================================  ==============================  ==============================
setup at SS, ``func``                       +28.6 ps                        +30.7 ps
hold at FF and SS, ``func``                 +8.3 ps, +23.2 ps               +6.4 ps, +22.8 ps
``shift``, setup at SS and hold at FF       +913.5 ps, +8.3 ps              +913.5 ps, +6.4 ps
router markers                              0                               0
markers in the 16 stock DRC rules           26,377                          26,321
register clock-pin slew at TT               41.4 ps                         41.4 ps
die                                         21,961 um2, same outline        21,961 um2
hit latencies, micro-ALB and main ALB       4 and 7 cycles                  4 and 7 cycles
cells                                       57,055 placed                   56,960 placed
wire                                        478,074 um, 742,383 vias        475,861 um, 740,705 vias
power on the workload at TT                 54.6 mW (47.6 in the macros)    54.6 mW (47.6 in the macros)
static IR drop                              1.44% VSS, 1.25% VDD            1.44% VSS, 1.25% VDD
bench coverage, lines and branches          100%, 100%                      100%, 100%
mutants caught, all and control             96.7%, 95%                      96.7%, 95%
==========================================  ==============================  ==============================

Setup is 2.1 ps lower on the same path, from ``apb_purge`` to an event counter; which rerouted net
moved it was not traced. The hold repair of the ECO stage left 8.3 ps
at FF, above release 1.0's 6.4 ps. The new synthesis has 51,572 cells against release 1.0's 51,593,
but the final netlist is release 1.0's with the patch, and equiv proves it against the new
synthesis.

Clock trunks
------------

The ECO stage still routes without the clock trunks' rule (double spacing), as in release 1.0. Release
1.0's final database carries the rule on no net, so the ECO had none to take off. ``make
trunk-count`` (flow/trunk_count.py) compares each of the 557 nets that carry the rule after release
1.0's detailed routing with the final database, by layers, points and vias::

    trunk nets                         557
    with the rule in the final           0
    wire as detailed routing left      554
    wire changed since                   3
      clknet_0_u_result.g_queue\[7\].entry_clk
      clknet_leaf_13_clk
      clock_delay_719997

The same comparison on release 1.0's final database finds the same three nets, so release 1.1's ECO
rerouted no trunk net. runs/release.rst gives 79 trunk nets that changed shape in release 1.0's ECO;
how that figure was counted is not recorded, and this comparison does not reproduce it. The count
is 3, not 0, because the ECO stage cannot yet keep the rule through its route: the router of an ECO
session rewrites the trunk nets that carry the rule and drops the taper of their pin segments, as
runs/closing.rst describes. A fix that keeps the rule, restores the taper and routes the three nets
again under it is not in this release. Whether the three nets now lie closer than double spacing to
another wire was not checked.

DRC windows
-----------

Sign-off's drc checks 47 of the die's 231 windows of 10 um in one draw, and ``--seed`` draws others.
``make drc-cover`` (flow/drc_cover.py) runs sign-off's drc with one seed a run, each with its own
folder, places each window clip that a run leaves by the extent of its vias, and tallies the
verdicts and the die covered. One seed takes about 25 minutes at one thread, and random seeds
repeat windows (nine covered 165 windows on release 1.0's database), so seeds 1 to 40 were first
probed on release 1.1's database: each probe was stopped as soon as its clips were written, and gave
no verdict. Together the 40 seeds drew 192 windows, and no seed drew the other 39::

    #####.##...#.#####.#.     top row; '#' drawn by some probed seed, '.' by none
    ...##.##...#.##.#.##.
    #####.##.###.##.####.
    #####.##.###.##.####.
    #####.##.###.#######.
    ####################.
    #####################
    .###################.
    .####################
    .####################
    ..###################     bottom row

The undrawn windows lie over the macro rows at the north edge, down the east edge and at the
south-west corner. Why sign-off's draw leaves them out was not traced. Eighteen seeds (1, 25, 16,
6, 18, 20, 8, 23, 28, 3, 5, 30, 33, 7, 10, 11, 17 and 21) cover the 192, and each then ran in full,
twelve at a time. From build/flow/reports/drc_cover.txt:

::

     seed  drawn  new  verdict  beyond stock   stock  coverage  time (min)  peak (MB)
    ---------------------------------------------------------------------------------
        1     47   47     pass             0   24494     20.3%        27.5       2560
        3     47   36     pass             0   25819     35.9%        29.6       2560
        5     47   23     pass             0   25507     45.9%        30.2       2560
        6     47   19     pass             0   26010     54.1%        29.1       2505
        7     47   15     pass             0   26099     60.6%        26.7       2565
        8     47    9     pass             0   23546     64.5%        28.4       2560
       10     47    5     pass             0   25862     66.7%        27.0       2565
       11     47    6     pass             0   25154     69.3%        27.1       2565
       16     47    7     pass             0   24796     72.3%        29.8       2560
       17     47    6     pass             0   25968     74.9%        27.1       2565
       18     47    2     pass             0   26146     75.8%        30.1       2560
       20     47    3     pass             0   25832     77.1%        29.3       2560
       21     47    1     pass             0   25382     77.5%        27.3       2565
       23     47    4     pass             0   26654     79.2%        29.0       2560
       25     47    2     pass             0   24941     80.1%        29.5       2560
       28     47    3     pass             0   25397     81.4%        28.7       2560
       30     47    2     pass             0   25162     82.3%        29.7       2560
       33     47    2     pass             0   25896     83.1%        27.7       2565

    Coverage: 192 of 231 windows (83.1%)
    Error: 39 of 231 windows not drawn by 18 seeds
    DRC COVER FAIL

Every seed passed with no marker beyond the stock rules. The tally fails, as it should while part of
the die is unchecked: 39 windows (16.9%) are not covered, and none of the 40 probed seeds draws them.

Views
-----

``make views`` built every view from the final database (build/views; none is committed) and its own
check passed, with all 14 bad inputs of tests/cases/views failing as they should, the two new cases
for the reset arcs among them. Lines from build/flow/reports/views_check.txt::

    PASS  views: south edge: 489 pins in the planned order
    PASS  views: north edge: 99 pins in the planned order
    PASS  views: lart_SS.lib: rst_n setup arc against clk on its rising edge, -315.47 ps, within one
          1250 ps period
    PASS  views: lart_SS.lib: presetn setup arc against pclk on its rising edge, -89.76 ps, within one
          10000 ps period
    PASS  views: SS: 2326 port arcs of the model within 0.5 ps (setup, hold) and 5.0 ps
          (clock-to-output) of the block; largest differences 0.00 and 0.77 ps
    PASS  cases: lib_reset_arc (timing) fails as it should, naming 'rst_n has no setup arc against clk'
    views check: PASS, 0 failed

At FF the reset arcs are -191.08 ps (``rst_n``) and -57.93 ps (``presetn``). The Liberty views carry
the reset inputs' arcs as release 1.0's did; release 1.1 adds their check.

Layout
------

The cells of the final database against release 1.0's, with the changed ones drawn at least 1.6 um
wide (``make eco-cells``, flow/eco_cells.py). Most of the new cells sit between and below the
macros of the north edge, a group of them near the north-east corner, and a few repair cells
elsewhere. No cell of release 1.0 moved.

.. image:: release-1.1-eco.png

The cells by top-level unit (``make reports``):

.. image:: release-1.1-units.png

The routed database as the finish stage draws it, scaled to 1000 pixels wide and reduced to 256
colours with ImageMagick's ``convert``:

.. image:: release-1.1-final.png

Not checked
-----------

- The patch was found by random simulation; only sign-off's equiv proves the final netlist against
  the new synthesis, and rtl against the new RTL. Both passed.
- The three trunk nets that release 1.0's ECO rerouted were not checked for spacing to their
  neighbours.
- The SRAM macro has no layout in the kit and is a black box in DRC and LVS, and the kit has no
  device-level LVS deck. 39 of the die's 231 windows were never drawn by sign-off's drc (section DRC windows).
- The main-ALB unit bench, its mutants and the reservation proofs ran on release 1.1's lart_alb (CI);
  the other unit benches read rtl/, whose files release 1.1 does not change.
- ``make reports`` (IR maps, timing by mode, clock tree, utilization) ran on the final database. Its clock tree at SS: ``clk``
  insertion 336.6 to 442.7 ps, skew 106.0 ps (release 1.0: 333.5 to 436.9 ps, 103.4 ps); its static
  drop with 3 mW a macro: 8.71 mV on ``VDD``, as in release 1.0; utilization 54.0% of the core less
  macros and halos (release 1.0: 53.9%). Why the skew grew by 2.6 ps was not traced.

Rebuilt beside the grade
------------------------

On commit 728b4ef, in a new checkout with an empty build folder, `make signoff-lart` rebuilt release
1.0 from its commit and release 1.1 from its own (ba287be, whose flow inputs are 3328dc1's) and ended
`SIGNOFF PASS lart: 30 passed`, with the floorplan check (starting utilization 51.99%), the GDS layer
check, the scan shift through all nine chains and the four-state check passing. The first try on the
commit before failed only in the floorplan check, which found no 2_floorplan.odb beside release
1.1's final database in a fresh build; `make release-1.1` now runs the export's floorplan stage as
well. `signoff run signoff/lart.toml --release` on that database then ended `SIGNOFF PASS lart: 31
passed` with nothing pending for lart: setup +28.64 ps and hold +8.19 ps, against +28.62 and +8.28 ps
in runs/signoff.csv from run release-1.1. The rebuild is not bit-identical to that run; why was not
traced.

On commit 4df08fc's checkout, in a fresh build folder beside the grade's run2, `make signoff-lart`
again rebuilt release 1.0 and 1.1 from their commits and ended `SIGNOFF PASS lart: 30 passed`, with
the project's own checks passing. `signoff run signoff/lart.toml --release`, run in the export
(build/release-1.1), ended `SIGNOFF PASS lart: 30 passed` with nothing pending: setup +28.57 ps and
hold +8.28 ps. Its lock check reads N/A there, as the export has no lock folder beside it; the lock
is compared on the project's own checkout by CI.
