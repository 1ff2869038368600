Closing run: macro-row gap, port buffers, one-hot walk head and the ECO repair
==============================================================================

This run took the design from synthesis to GDS with the RTL of commit a04a8cf, eight threads
throughout (build/flow). The stages up to detailed routing ran with the scripts of commit 7c7f7bc,
the ECO stage with those of commit 64d78cf and the finish stage with those of commit 95fe30d, since
both were mended on the way, as told below. It is the first run in which the ECO stage repaired a
routed database. Each class of violation that runs second-pass and next-trunk left is
taken in turn below, with its cause, its fix and the figures before and after.

===================================  ===============================  ==========  =============
class                                before (run)                     after       after
                                                                      (closing)   (release)
===================================  ===============================  ==========  =============
router markers                       4, M4 spacing at the stacked     0           0
                                     macros (next-trunk)
DRC rules beyond a stock block's     16 (second-pass); not run on     0           0
                                     next-trunk
setup at SS, sign-off                -19.1 ps on 20 endpoints         +29.1 ps    +30.7 ps
                                     (next-trunk)
hold at FF, sign-off                 met, +3.6 ps in the flow         +8.2 ps     +6.4 ps
                                     (next-trunk)
slew over Liberty's limit at SS      29 pins (next-trunk)             0           0
ports reaching logic unbuffered      60 (next-trunk)                  0           0
register clock-pin slew at TT        2 pins over 60 ps (first         0           0
                                     sign-off of this run)
database wire missing from the GDS   7 ends of 3 to 6 nm (first       0           0
                                     sign-off of this run)
===================================  ===============================  ==========  =============

The closing column gives the figures of this run's one-round ECO database for the router markers and
DRC, and of its final database for the rest; that final database lost the router's patches, as told
under Sign-off. The release column is run release (runs/release.rst): the same stages up to detailed
routing, rebuilt in an empty build folder, with the ECO of commit bd001fe, and ``SIGNOFF PASS``.

Run next-trunk used the scripts of commit 91d5ecf (ECO and finish of eeff61b), and run second-pass
those of commit 5c75348. This run's figures come from the final database, built by the scripts of
commit 95fe30d, and from ``make signoff SIGNOFF_RECORD=--record`` on it.

Router markers
--------------

Run next-trunk left four M4 spacing markers where the two macro rows of the cluster abut. The wire to
the lowest pin of an upper macro (``read_data[0]``, 81.288 um up) had no legal way in next to the macro
below it. The floorplan now leaves a gap of 21 M4 pitches (1.008 um) between the rows (commit 27bc184,
``MACRO_ROW_GAP``), so both rows stay on the M4 grid. The derivation is in the implementation plan,
section Macro cluster. The cluster grows to 44.208 um high inside the same die.

The router converged in eight passes, 66 minutes, and left no marker (build/flow/logs/drt.log):

=========  ==============  ==============
pass       next-trunk      closing
=========  ==============  ==============
0          41,392          32,521
1          11,610          7,824
2          10,220          7,423
3          751             517
4          104             43
5          24              11
6          14              11
7          14              0
8 to 10    14, then 4      not run
=========  ==============  ==============

A control run to global route with no gap (``MACRO_ROW_GAP=0``, at four threads in a folder of its
own, so its placement differs in detail) shows what the gap costs. Neither run overflows, and the gap
adds 0.4% of wire:

=====================================  ==============  ==============
global route                           no gap          gap of 1.008 um
=====================================  ==============  ==============
overflow                               0               0
wire                                   591,894 um      594,491 um
M2, M3 usage                           46.5%, 45.2%    47.2%, 45.4%
SS setup, FF hold after repair         +32.0, +9.6 ps  +15.6, +10.0 ps
=====================================  ==============  ==============

Setup at SS
-----------

The worst setup paths of run next-trunk (-19.1 ps, 20 endpoints) ran from the walk head register
through an inverter and a NAND decode of fanout 29 and 32 into the 8:1 select of the queue entries'
context, and on into the walk slots' stored fields::

    u_alb.walk_head_entry[0]$_SDFF_PP0_/QN to u_alb.u_walk.g_slot[1].stored[150]$_DFF_P_/D
    -0.019075 ns; 20 of 21527 endpoints miss

The walk head register now holds the one-hot choice of the oldest waiting entry
(``walk_head_select``, commit a04a8cf), so the select is an AND-OR with no decode level, and an
assertion holds it one-hot. Sign-off's bench, coverage and mutant checks passed on that commit before
any layout run, and its equivalence check runs in the full sign-off below. None of the worst 30 setup
paths at global route in this run touches the walk head. The worst are the event counters' increment
chain (+15.6 ps) and the enables of the clock gates behind ``alb_enable`` (+47.7 ps).

The second cause, the enable of the main-ALB clock gate ``u_alb.u_m_gate``, was the worst path of run
second-pass (-77.8 ps, from ``u_req.u_ualb.hit_vector[1]``). The gate's clock pin sits at the root of
its own subtree and so is clocked about 160 ps ahead of the registers that launch its enable. In run
next-trunk the same enable had +134.6 ps at SS, with its clock pin at 202.7 ps against a launch at
362.9 ps and a 272.7 ps slew on ``ENA``. Both runs had the tree stage's balancing of clock gates
against the free branches, and what moved this path between them was not isolated. No change was made
for it in this run: the gate was neither cloned nor moved.
On the final database of this run the enable has +182.8 ps at SS, with the gate's clock pin at 219.0 ps
against a launch at 383.5 ps, so the gate is still 164.5 ps early. The worst path through the walk head
into the walk slots has +105.1 ps (``u_alb.u_walk.g_slot[0].stored[156]``), against -19.1 ps in run
next-trunk.

After detailed routing the flow read +28.3 ps of setup at SS on the extracted routes, 13 ps better
than at global route. The ECO's repair found no setup endpoint to mend in any round
(``RSZ-0098 No setup violations found``), and its cell changes moved setup by under 1 ps.

Hold margin
-----------

Hold is repaired at FF to a margin of 8 ps in the ECO (``ECO_HOLD_MARGIN``), so that about 5 ps stays
inside the block once the chip's flat timing reads it a few ps worse than the block alone. The
integration notes state the margin left. The final database has +8.2 ps of hold slack at FF
and +24.4 ps at SS in the flow's timing, with no repair beyond the ECO's 10 hold buffers.

Electrical
----------

The placement stage now buffers every input and output port. ``buffer_ports`` placed 347 input and
218 output buffers (``BUFx4f_ASAP7_75t_L``). It skips inputs under case analysis, so ``apb_penable``
and ``scan_mode`` got theirs from ``insert_buffer`` (build/flow/logs/place.log)::

    place: apb_penable buffered by insert_buffer
    place: scan_mode buffered by insert_buffer
    place: 567 port buffers, 2 of them by insert_buffer

The first full sign-off of this run, on the database of a single ECO round, found two kinds of miss
left, both introduced or exposed by the layout's last steps:

- Slew at the inputs of three pin buffers of ``scan_out`` (328 to 448 ps at SS against 320 ps). The ECO
  buffers a port at its pin when the port's own buffer stands more than 20 um away (18 ports here, the
  scan outputs among them, whose chain ends lie far from the north-east pins). The long wire then sits
  on the new net between the two buffers, which had no parasitics until it was routed and extracted,
  so repair_design in the same round could not see it.
- Slew at two register clock pins at TT, 74.6 and 73.8 ps against sign-off's 60 ps
  (``u_alb.w_tag[7]`` and ``slow_result[73]``). The tree builder left each of them on a branch net
  beside eleven leaf buffers, about 40 um from the branch buffer. No stage of the flow looks at TT, and
  at SS these two pins read 82 and 88 ps where every other register's clock pin stays under 46 ps.

The ECO stage now runs in rounds (commits d080d55 and 64d78cf): each round repairs on
the last extraction, routes the changes and extracts again, up to three rounds, until setup, hold,
slew and capacitance are met. Before the first round every register clock pin slower than 50 ps at SS
gets a clock buffer (``BUFx4f_ASAP7_75t_L``) of its own beside it.

The stage's summary and each round, from build/flow/logs/eco.log (times are the detailed route's)::

    eco: setup 28.3 ps, hold 7.0 ps, 2 slew or capacitance misses, 18 ports buffered far from the pin,
         2 slow register clock pins
    eco: round 1: 265 nets changed, 236 rerouted, 0 router violations; setup 29.1 ps, hold 5.7 ps,
         3 slew or capacitance misses
    eco: round 2: 125 nets changed, 119 rerouted, 0 router violations; setup 29.1 ps, hold 8.2 ps,
         1 slew or capacitance misses
    eco: round 3: 16 nets changed, 15 rerouted, 0 router violations; setup 29.1 ps, hold 8.2 ps,
         0 slew or capacitance misses

=====  ================================================  ========  =======  ============================
round  cells added                                       nets      route    router passes (violations)
                                                         rerouted
=====  ================================================  ========  =======  ============================
1      18 port, 2 clock, 2 repair and 7 hold buffers     236       34 min   3,435, 1,249, 1,204, 27, 6,
                                                                            6, 0
2      3 repair and 3 hold buffers                       119       22 min   1,225, 95, 60, 0
3      1 repair buffer                                   15        17 min   52, 1, 1, 0
=====  ================================================  ========  =======  ============================

Each route started from the whole routed database, so its first pass reworked about 1,200 to 3,400
markers around the changed nets before it converged. The DRT-1231 retry (a pin left with no access
point) was not needed in any round of this run.

DRC
---

Run second-pass failed 16 of the deck's rules, most of them the width and bend rules of its
double-width clock trunks. Run next-trunk put the trunks at minimum width with double spacing, and the
deck has not run on a layout since. In this run the deck found nothing outside the rules that stock
ASAP7 blocks break too (sign-off's drc check, 47 of 231 windows):

=================  =======  =================  =======
rule               markers  rule               markers
=================  =======  =================  =======
V5.M6.AUX.2        7,039    M1.S.6             235
V4.M5.AUX.2        5,674    M5.S.5             146
V6.M7.AUX.2        3,332    V0.S.1             47
M1.S.2             2,946    M4.S.3             28
LIG.S.4-5          2,815    M4.S.4             22
V2.M3.AUX.2        2,697    LIG.LISD.S.7       8
M4.S.5             863      LIG.SDT.S.8        2
V1.S.4             592      GATE.ACTIVE.S.4    1
=================  =======  =================  =======

These 26,447 markers in 16 rules are the ones that sign-off does not judge, and no other rule has a
marker.

On the final database the deck also found four rules beyond the stock ones (V1.M2.EN.2 13,473,
M2.S.6 25, M3.S.6 8, V1.S.3 4), at the places where the router's patches had gone, as told below.

Sign-off
--------

``make signoff SIGNOFF_RECORD=--record`` on the final database ended ``SIGNOFF FAIL`` on routing
and drc. The 26 other checks passed, frozen, antenna, rebuilt, levels, faults and record had nothing
to judge, and the project's own checks passed (floorplan check, GDS layers, scan shift through all
nine chains, four-state reset). Lines from its output, shortened::

    PASS  slack        42 of 42 items passed
    PASS  electrical   13 of 13 items passed
    PASS  clocks       16 of 16 items passed
          slew/func/TT: 41.37 ps (at most 60), u_req.u_ualb.entry_key[111]$_DFF_P_/CLK; 0 of 10414 pins over
    PASS  lvs          7 of 7 items passed
    PASS  ir           2 of 2 items passed
          drop/VSS: 1.4376 % (at most 3), 10.1 mV at u_alb.u_eax.u_macro (100.808, 91.392)
    PASS  goals        5 of 5 items passed
          die_area_um2: 21961 (at most 22100); bench_ualb_hit_latency 4 (at most 5);
          bench_alb_hit_latency 7 (at most 8)
    FAIL  routing      5 of 16 items passed
          fail rules/Min_Area/M2: 14154 ... and 14151 more
          note: no wire has a patch: extract_parasitics drops them, so write the database and the
          DEF before it
    FAIL  drc          3 of 7 items passed
          fail rule/V1.M2.EN.2: 13473 of 'enclosure of V1 by M2 on one side : 5nm' ...
    figures: setup_slack_ns=0.029087 hold_slack_ns=0.00819 power_mw=54.547 die_area_um2=21961
             wire_length_um=4.7597e+05 synth_cells=51593

Both failures have one cause. The ECO stage ran its three rounds in one OpenROAD session, and each
round's extraction dropped the router's patches (minimum-area and end-of-line fills) from the
database in memory. The next round's route put back only those near its own changes, so the database
written after the last round lacked about 16,000 of them. The sign-off of the one-round ECO database
earlier in the same run, written before its extraction, passed routing and drc.

The ECO stage now runs each round as a session of its own: a round reads the database and extraction
of the round before, writes its database before it extracts, and leaves a file that says whether the
block is clean (commit 34a8eb8). That configuration had not run to sign-off when this record was
written. The rows of signoff/pending give the figures of this run, and with them
``signoff run signoff/lart.toml --only routing,drc`` on the same database (build/signoff-open) gave
``OPEN`` for both.

The ECO and finish stages were started again with commit 34a8eb8 on the same routed database. Its
first round, now a session of its own, repeated the first round above exactly (265 nets changed, 0
router violations, setup +29.1 ps, hold +5.7 ps, 3 slew misses) and wrote its database before the
extraction. Its second round started from that database and routed to 0 violations in five passes
(1,967, 857, 834, 22, 0), more than before because the patches were now in place. In its third round
(one repair buffer, 16 nets) the router stopped once on a pin with no access point (DRT-1231 at
``u_alb.entry_state[2][0]$_SDFFE_PP0P_/SI``); the stage freed that pin's net and routed again, and the
route ended with 210 violations. The round still wrote ``clean after round 3``, because its test
looked at setup, hold, slew and capacitance and not at the router's count (build/flow/logs/eco.log)::

    round 2: 125 nets changed, 119 rerouted, 0 router violations; setup 29.0 ps, hold 8.2 ps,
             1 slew or capacitance misses
    round 3: 16 nets changed, 15 rerouted, 210 router violations; setup 28.7 ps, hold 8.1 ps,
             0 slew or capacitance misses
    clean after round 3

Of the 210 markers (build/flow/reports/6_eco_drc.rpt), 205 were M2 spacing between a clock trunk net
and a supply rail, 27 nm apart, spread over the whole die, and five were shorts between two nets of the
round's own reroute. The count reached 210 in the first pass and stayed there through every pass of
the retry. The trunk nets carry the trunk rule of double spacing (implementation plan, section
Clock tree). Against the routed database, the first ECO round had changed the shape of 491 of the 557
trunk nets and written 554 of them back with no taper flag on their pin segments (DEF of 6_route.odb
against DEF of the round's database). The round that writes such a segment routes it as tapered, at
the layer's own spacing, but the next session reads it as trunk wire and holds it to 36 nm. One of the
205 markers, on ``clknet_0_u_req.g_stage_a[0].a_clk`` at (27.67, 3.25) um, lies on such a pin segment on
M2, 27 nm above the rail; the others were not read one by one.

``make signoff SIGNOFF_RECORD=--record`` on the final database of that rerun passed 26 checks, and
failed routing and drc only because nothing failed under their pending rows any more (sign-off holds a
net with a non-default rule to the LEF's spacing, and the markers above are not the LEF's). The rows
were removed (commit 771b07a).

Commit bd001fe mends both causes in the ECO stage: each round takes the trunk rule off the nets before
it routes, so the router holds the trunks to the layers' own spacing, and a round that leaves router violations is open and makes the next round route again. Run release
(runs/release.rst) rebuilt the block in an empty build folder and ran the mended ECO. Its stages up to
detailed routing gave the same databases as this run (6_route.odb is byte for byte the same); its ECO
took two rounds and its sign-off passed::

    round 1: 265 nets changed, 236 rerouted, 0 router violations; setup 30.4 ps, hold 5.1 ps,
             3 slew or capacitance misses
    round 2: 174 nets changed, 166 rerouted, 0 router violations; setup 30.7 ps, hold 6.4 ps,
             0 slew or capacitance misses
    clean after round 2

=====  ===========================================  ========  =======  ==============================
round  cells added                                  nets      route    router passes (violations)
                                                    rerouted
=====  ===========================================  ========  =======  ==============================
1      18 port, 2 clock, 2 repair and 7 hold        236       9 min    2,049, 120, 89, 5, 4, 4, 0
       buffers
2      3 repair and 5 hold buffers                  166       7 min    1,485, 101, 61, 4, 4, 0
=====  ===========================================  ========  =======  ==============================

With the rule off, the first pass of each route starts from about 2,000 markers rather than 3,400, and
after both rounds 79 of the 557 trunk nets differ in shape from the routed database; the others lost
only their taper flags, which mean nothing without the rule.

CI (``.ci/run`` in a fresh clone with an empty HOME) passed on commit eab5826 in 22 minutes, on a
machine busy with the ECO rerun, and on commit 771b07a in 16 minutes.

Two earlier misses of this run were mended on the way and are described above: the slow register
clock pins and the pin-buffer slew (ECO rounds and clock buffers, commits d080d55 and 64d78cf), and
seven database wire ends of 3 to 6 nm that the GDS lacked (lvs gds/wires). OpenROAD's write_def joins
a wire segment with the short collinear zero-extension segment after it, and the first segment's end
extension is then lost. The finish stage now splits such paths before the stream
(flow/split_def_paths.py, commit 95fe30d), and lvs passed.

Clock tree, port registers and utilization
------------------------------------------

These come from ``make reports`` on the final database with its extraction, one OpenROAD session for
each mode and corner (build/views/reports). Insertion delay is the clock's arrival at the register
clock pins after the edge at the block's pin, and skew is their spread::

    clock  corner   sinks  min (ps)      mean       max      skew
    clk    SS     10369     326.7     365.7     424.2      97.5
    pclk   SS        53     146.8     160.1     169.1      22.4
    clk    FF     10369     193.4     215.2     260.4      67.0
    pclk   FF        53      84.5      91.5      96.3      11.8

The nine SRAM clock pins arrive 19 to 33 ps after the registers' mean at SS. The registers that each
interface's ports reach first are clocked close together, and close to the mean that the port budgets
count from (at SS, spread and offset from the mean in ps):

==============  =========  =====  ===========  ======  ==============
interface       direction  clock  registers    spread  from the mean
==============  =========  =====  ===========  ======  ==============
requests        in         clk    35           15.5    +0.6
requests        out        clk    16           20.0    +5.6
AR writes       in         clk    145          24.2    +2.5
results         out        clk    153          19.5    -0.8
table fetch     in         clk    154          40.7    -2.1
table fetch     out        clk    31           12.7    +1.6
APB             in         pclk   24           22.1    -1.3
APB             out        pclk   35           22.4    +6.5
==============  =========  =====  ===========  ======  ==============

The tightest port budgets are the table-fetch inputs, +60.5 ps of setup at SS (``tf_rsp_id[1]``), and
the access-register writes, +11.6 ps of hold at FF (``arw1_data[46]``).

Utilization, from flow/report_layout.py on the final database: 56,950 standard cells of 8,832.1 um2
(taps and fill excluded) fill 53.9% of the core less the macros and their 1 um halos (16,377.6 um2),
and 54.5% with the taps. The floorplan started at 52.0%. Sign-off's ``utilisation_pct`` counts the
bounding box and is not this figure.

The worst setup paths after the ECO are the event counters' increment chains (build/views/reports/
timing_func_SS.txt), launched by ``apb_purge`` and ``alb_enable``::

    29.1 ps  apb_purge$_SDFF_PP0_ to u_events.count[159]$_SDFF_PP0_
    43.8 ps  alb_enable$_DFF_P_ to u_events.count[95]$_SDFF_PP0_
    45.8 ps  alb_enable$_DFF_P_ to u_events.count[94]$_SDFF_PP0_
    48.3 ps  alb_enable$_DFF_P_ to u_events.count[93]$_SDFF_PP0_
    50.4 ps  alb_enable$_DFF_P_ to alb_queue_free[2]$_SDFF_PP1_

The worst of them runs through fifteen OR gates of a counter's carry chain, and its capture register
is clocked 79 ps before the launching one::

                      387.2  387.2   clock network delay (propagated)
     5   19.5  186.0  149.3  536.5 v apb_purge$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
     ...
     3    2.3   18.0   29.9 1422.9 v _78344_/Y (OR2x2_ASAP7_75t_SL)
                12.6    0.0 1465.5 ^ u_events.count[159]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                      308.5 1558.5   clock network delay (propagated)
                              29.1   slack (MET)

Layout
------

The cells of the final database by top-level unit, with the macros, the signal pins and no routing
(``make reports``):

.. image:: closing-units.png

The routed database as the finish stage draws it:

.. image:: closing-final.png

Hand-off views
--------------

``make views`` built every view from the final database of this run (build/views; none is committed)
and its own check passed, with all twelve bad inputs of tests/cases/views failing as they should. The
views inherit the open routing and drc rows. Lines from build/flow/reports/views_check.txt::

    PASS  views: every signal pin is in the plan (588 pins)
    PASS  views: south edge: 489 pins in the planned order
    PASS  views: north edge: 99 pins in the planned order
    PASS  views: supply pin VDD: USE POWER, 18 shapes on M7
    PASS  views: supply pin VSS: USE GROUND, 19 shapes on M7
    PASS  views: obstructions cover the 209.628 x 104.760 um outline on M1 to M7
    PASS  views: no shape above M7
    PASS  views: SS: 2326 port arcs of the model within 0.5 ps (setup, hold) and 5.0 ps
          (clock-to-output) of the block; largest differences 0.00 and 0.77 ps
    PASS  views: FF: 2326 port arcs of the model within 0.5 ps (setup, hold) and 5.0 ps
          (clock-to-output) of the block; largest differences 0.00 and 0.75 ps
    views check: PASS, 0 failed

The pin order starts on the south edge with the first request port::

    edge,index,port,direction,layer,x_um,y_um
    south,1,req0_valid,input,M5,8.028,0.150
    south,2,req0_ready,output,M5,8.412,0.150
    south,3,req0_thread,input,M5,8.796,0.150

The IR report of ``make reports`` (build/views/reports/ir.txt), with the workload's activity from a
simulation of the final netlist and 3 mW a macro::

    rail   worst (mV)  % of supply  mean (mV)  load (mW)     pin (mV)  worst supply pin
    VDD          8.71         1.24      0.421      34.00         8.71  u_alb.g_way\[0\].u_result.u_macro/VDD
    VSS         10.10         1.44      0.365      34.00        10.06  u_alb.u_eax.u_macro/VSS

Not checked
-----------

- The DRC deck ran on 47 of the die's 231 windows, as sign-off draws them. The SRAM macro has no layout
  in the kit and is a black box in DRC and LVS, and the kit has no device-level LVS deck.
- The enable of ``u_alb.u_m_gate`` was not restructured. Its clock pin is early by construction, and it
  is met only because the path now has slack.
- The shift-mode timing reports of ``make reports`` leave the registers behind clock gates untimed,
  because OpenSTA passes no clock through a gate whose test enable is held at 1. Sign-off times them.
- In the IR report the 359 data inputs toggle 0.1 times a ``clk`` cycle, because the simulation could
  not trace the ports. The cells take their activity from the workload's trace.
- The gap-0 control ran at four threads, so its placement is not the closing run's, and the 0.4% of
  wire between them includes that difference.
