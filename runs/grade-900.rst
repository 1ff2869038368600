Run grade-900: the 900 MHz grade lart_900
==========================================

The grade's flow (flow/config.mk: build/flow-900, 7 threads, ``clk`` at 1,111 ps, the fixed die of
209.628 x 104.760 um) on the grade's RTL, which is release 1.1's sources with grade/lart_900_rtl.patch.
Timing is at SS (0.63 V, 100 C) and FF with 5% OCV and 40 ps setup uncertainty, from the stage reports
under build/flow-900/reports. The figures of each stage below come from the run on the commit that the
heading names.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - stage reached
     - SS setup WNS (ps)
     - clk skew at SS (ps)
     - outcome
   * - t0
     - grade constraints and fixed die on release 1.1's RTL with the first two RTL changes (counters
       and queue-free count); the stock clock tree
     - global route
     - -1.3
     - 72.9
     - stopped: the skew misses 55 ps, and the fetch-return changes were not in yet
   * - run1
     - the full RTL patch (walk slot gate enables, fetch-return flags, EAX merge) and the planned clock
       tree (flow/clock_tree.tcl: H-tree trunk, region taps, clock gates split by region, SRAM buffers,
       balance buffers)
     - see below
     - +1.0 at global route
     - 34.4 after the tree, 42.7 at global route
     - carried on to detailed routing
   * - run2
     - every clock-tree net named apart from its cell (``NAME_net``), so that the stages after the
       tree read the trunk and split-gate nets with their parasitics; the ECO moves slow register
       clock pins to a copy of their leaf driver instead of a buffer in series (flow/eco.tcl)
     - see "Run2" below
     - +8.3 at global route
     - 34.4 after the tree, 41.5 at global route
     - carried on to detailed routing

Run1 by stage (commit d35b2a2)
------------------------------

====================  ===================================================================================
stage                 figures
====================  ===================================================================================
synthesis             51,679 instances (48,047 without buffers and ties), 7,249.5 um2 of cells
floorplan             52.01% starting utilization in the fixed die (ceiling 55%)
placement             WNS +76.2 ps with ideal clocks; 58.84% of the core with taps and macros; 8.98% SLVT;
                      0 overflow
clock tree            clk over 10,384 sinks: 387.4 to 421.7 ps at SS (skew 34.4), 231.8 to 255.4 ps at FF
                      (skew 23.6); SS setup -4.6 ps before repair, hold +8.7 ps at FF
global route          SS setup +1.0 ps, TNS 0; hold +23.1 ps at SS, +8.2 ps at FF; FF setup +195.8 ps;
                      clk skew 42.7 ps at SS (402.6 to 445.3), 36.5 ps at FF; 0 overflow on every layer
                      (M2 47.5%, M3 45.5%, M4 36.1%, M5 19.7% used)
====================  ===================================================================================

The macros' clock pins sit in the registers' balance: every SRAM's arrival is within 7 ps of the clk
registers' mean at SS after the tree (399.5 to 408.2 ps against 402.3).

With no overflow and setup met at SS with the tree built, detailed routing started from this database.

Detailed routing, ECO and finish
--------------------------------

====================  ===================================================================================
stage                 figures
====================  ===================================================================================
detailed routing      0 violations after the last iteration (4,223 s at 7 threads, 11.8 GB); clk over all
                      sinks 307.6 to 351.3 ps at SS (skew 43.7), 179.6 to 208.6 ps at FF (skew 29.0)
ECO round 1           starts at setup +0.3 ps, hold +4.1 ps, 9 slew or capacitance misses, 17 ports
                      buffered far from the pin, 20 slow register clock pins; 591 nets changed, 1,803
                      router violations left, 23 trunk nets to route again
ECO round 2           starts at setup +9.2 ps, hold +7.5 ps; 189 nets changed, 0 router violations, 3
                      trunk nets to route again
ECO round 3           starts at setup +8.4 ps, hold +8.2 ps, 0 slew or capacitance misses, 8 slow register
                      clock pins; 116 nets changed, 0 router violations; ends at setup +7.4 ps, hold +8.2 ps
                      (5,396 s for the three rounds)
finish                SS setup +7.4 ps, hold +22.6 ps; FF setup +206.8 ps, hold +8.2 ps; clk skew at SS
                      78.6 ps (307.6 to 386.3), at FF 51.4 ps; every SRAM 7 to 12 ps ahead of the registers'
                      mean at SS
====================  ===================================================================================

The clock skew at SS was 43.7 ps after detailed routing and 78.6 ps on the final database. A probe on
the final database (the arrivals of flow/clock_report.tcl, listed for every ``clk`` register clock pin
later than the routed maximum of 351.3 ps) found 19 such pins, 352.1 to 386.3 ps, and all 19 behind a
clock buffer that the ECO's slow-clock-pin repair put in front of a single register (flow/eco.tcl,
``clock_pin_buffer_*`` on nets ``clock_pin_net_*``): 15 of ``u_alb.entry_older``, the two stages of
the core reset synchronizer, ``u_alb.w_key[10]`` and ``u_alb.w_valid_bits[1]``. That repair answers
sign-off's slew limit at register clock pins and adds about 35 ps to each pin it serves; the earliest
sink did not move. The tree itself meets the 55 ps limit; the repair, as written, breaks it. The cause
to fix is in the ECO: a slow clock pin should be mended without a series buffer (a stronger leaf
driver, or the register moved onto a branch balanced with its group), or the tree should not leave
``u_alb.entry_older``'s registers so far from their leaf drivers. That takes a new ECO of about 90
minutes and was not run.

The first sign-off run on the finished database failed its parasitics check: 158 of 57,096 nets had
no or partial parasitics, all of them output nets of clock gates that flow/clock_tree.tcl split by
region. That script named each copy's output net after the copy itself, and in a flat Verilog netlist
nets and instances share one name space. The finish stage now renames such nets (159 of them, suffix
``_net``) before it writes the database, the netlist and the parasitics; no wire moves. The script that
made the names, flow/clock_tree.tcl, still makes them; changing it reruns the flow from the clock tree.

Sign-off of the first finished database, and the Vt stage
---------------------------------------------------------

With the nets renamed, `make signoff-lart_900` on the finished database ended `SIGNOFF FAIL lart_900`:
24 checks passed (frozen against release 1.1's ports, pins, pin order and outline among them, and
equiv, rtl, lvs, drc at the default seed, ir, power, clocks, electrical, routing); slack failed on one
endpoint, -0.5 ps at SS from ``u_core_reset.second`` (clocked 40 ps late through an ECO clock-pin
buffer) to ``u_alb.u_walk.slot_state[3][0]``; gatesim failed and bench, coverage and mutants stayed
open, all on the apb and parity runs of the locked bench, which fail at 1.111 ns on release 1.1's RTL
as well (signoff/pending, review row G6). Sign-off's figures: hold +6.0 ps, power 62.1 mW on the
workload, 8,845.1 um2 of cells, 480,360 um of wire. The project's own checks in the same target all
passed: the floorplan check (19 items, starting utilization 52.01% against the 55% ceiling), the GDS
layer check, the scan shift through all nine chains and the four-state check. The views check of
`make views` passed on that database.

The new stage eco-vt (flow/eco_vt.tcl) swaps the first-Vt cells of every path under 20 ps in the
flow's own timing to their SLVT twins, which changes no wire: 4 endpoints, 35 cells, setup +7.4 to
+23.7 ps in the ECO's view, hold +8.2 ps unchanged. The finish stage on that database reads SS setup
+13.7 ps and FF hold +6.0 ps, and a clk skew of 70.9 ps at SS (374.2 to 445.1 ps) and 47.0 ps at FF.
These clock figures differ from the first finish's (78.6 ps, 307.6 to 386.3) because that report read
the split gates' nets without parasitics, for the naming fault above; the tree figures of the earlier
stages were read the same way and are low by an amount not measured.

Not completed in this session: sign-off on the Vt stage's final database was started and its result
is not recorded here; an edit of flow/trunk_count.py (an input of the ECO stage) was reverted, but the
ECO stage had already begun again and removed 6_eco.odb, so `make` reruns the ECO (about 90 minutes)
before the next finish. `make trunk-count`, `make reports` (its activity run stopped on a Verilator
internal error, V3Localize, in the locked bench) and `make drc-cover` were not completed on the grade.

Run2 by stage (commits 4df08fc to 0d72dde)
------------------------------------------

Run2 repeats run1 from synthesis in a fresh build with two changes, both at the causes that run1
found. flow/clock_tree.tcl now names each buffer's and split gate's output net ``NAME_net``, apart
from the cell: in run1 the trunk, tap and split-gate nets bore their cells' names, so every stage
that read parasitics back by name (detailed routing, the ECO, finish before its rename) timed them
without their wires, and run1's clock figures after detailed routing were low. The ECO now mends a
slow register clock pin with a copy of the leaf driver beside the registers, at the tree's depth,
where run1 put a buffer in series.

====================  ===================================================================================
stage                 figures
====================  ===================================================================================
synthesis to tree     as run1 (the same netlist, placement and tree: clk skew 34.4 ps at SS after the tree)
global route          SS setup +8.3 ps, TNS 0; hold +21.3 ps at SS, +9.1 ps at FF; clk skew 41.5 ps at SS
                      (403.6 to 445.1), 37.3 ps at FF; 0 overflow (M2 47.4%, M3 45.4%, M4 36.2% used)
detailed routing      0 violations (4,548 s at 7 threads, 11.5 GB); SS setup +7.2 ps, FF hold +4.3 ps;
                      clk skew 36.8 ps at SS (371.4 to 408.2), 31.2 ps at FF, every SRAM -4.9 to +8.7 ps
                      from the registers' mean at SS, all read with every clock net's parasitics
ECO round 1           starts at setup +7.2 ps, hold +4.3 ps, 23 slew or capacitance misses, 17 far ports,
                      23 slow register clock pins (60.9 to 74.8 ps at SS), all on four leaf nets: one
                      leaf buffer moved beside its 11 registers, three copied beside theirs (BUFx12);
                      304 nets changed, 672 router violations left, 11 trunk nets to route again
ECO round 2           starts at setup +16.3 ps, hold +5.7 ps, 0 slow register clock pins; 93 nets changed,
                      283 router violations left (the router made no progress on them in 10
                      iterations), 10 trunk nets to route again
ECO round 3           10 trunk nets routed again under the trunk rule; 0 router violations; ends at setup
                      +15.9 ps, hold +8.2 ps, with 15 slew or capacitance misses in the flow's own view
                      (6,777 s for the three rounds, 12.8 GB)
eco-vt                3 endpoints under 20 ps, 30 cells to SLVT; setup +22.1 ps, hold +8.2 ps
finish                SS setup +22.1 ps, hold +23.5 ps; FF setup +209.3 ps, hold +8.2 ps; clk skew 31.2 ps
                      at SS (370.8 to 402.0), 27.8 ps at FF; every SRAM -4.9 to +9.1 ps from the
                      registers' mean at SS; no net renamed (the tree's names are now apart from its cells)
trunk count           against the Vt stage's database, which had lost its patches (see below): 1,216
                      trunk nets under the rule, 0 changed without it, 0 closer than its spacing
====================  ===================================================================================

A first start of this ECO was stopped in round 1 and its result discarded: that version of the
clock-pin copy refused a driver whose input is a trunk net, which every leaf buffer has (the tree
stage puts 1,216 nets under the trunk rule), so all 23 pins fell back to series buffers. The copy
now accepts such a driver, and the trunk net that gains a pin is routed again under the rule.

Sign-off of run2's first finished database (`make signoff-lart_900 SIGNOFF_RECORD=--record` on
commit 0d72dde's flow) found setup met (slack passed, 42 of 42 items) and the frozen, equiv, lvs,
clocks, crossings, power and ir checks passing, and failed on three counts, each traced to its cause:

- routing and drc: 14,141 Min_Area markers on M2 and more on M3 to M6 (routing), and 13,816 V1
  enclosures by M2 (drc), with sign-off's note that no wire has a patch. flow/eco_vt.tcl extracted
  parasitics in its own session and then wrote its database, and extraction drops the router's
  patches from the database in memory. The stage now reads the ECO's own extraction of the same
  database (6_eco.spef) and extracts nothing. Run1's Vt-stage database had the same fault; it was
  never signed off.
- electrical: 15 input pins over their 320 ps slew limit at FF (9 at SS, 10 at TT), all loads of one
  net, ``net16756``: a BUFx24 from placement's repair (``place16757``) driving 63 AO21 inputs over
  about 30 x 25 um on 203 um of wire. The driver's own slew is 31.7 ps and its far loads read
  352 ps: the loss is in the wire, which repair_design, judging by its own estimate, does not see
  (three ECO rounds left the 15 in place). The new stage eco-slew (flow/eco_slew.tcl, one more ECO
  round in build/flow-900/eco_slew with this script as its patch) moves the loads over 90% of their
  limit to a copy of the driver placed at their centre: 25 of the 63.
- gatesim, bench, coverage and mutants stay open on the locked bench's apb and parity runs, as listed
  in signoff/pending (review row G6).

The views check of `make views` passed on that database (build/flow-900/reports/views_check.txt).

eco-slew and the second finish
------------------------------

====================  ===================================================================================
stage                 figures
====================  ===================================================================================
eco-slew round 1      starts at setup +22.1 ps, hold +8.2 ps, 15 slew misses; 25 of the 63 loads of
                      ``net16756`` to ``slew_driver_0`` (BUFx24); 40 nets changed, 0 router violations,
                      0 slew or capacitance misses, 2 trunk nets with a wire too close to route again
eco-slew rounds 2, 3  2 and then 1 trunk nets routed again under the rule; clean after round 3, setup
                      +22.1 ps, hold +8.2 ps (4,654 s for the stage at 7 threads, 12.6 GB)
finish                SS setup +22.1 ps, hold +23.5 ps; FF setup +209.3 ps, hold +8.2 ps; clk skew 31.2 ps
                      at SS (370.8 to 402.0 ps), 27.8 ps at FF; no net renamed
trunk count           against the eco-slew database: 1,216 trunk nets under the rule, 1,199 with the wire
                      that detailed routing left, 17 routed again under the rule (3 of them for pins that
                      the clock-pin copies changed); 0 changed without the rule, 0 closer than the
                      rule's spacing
====================  ===================================================================================


Sign-off of run2's final database
---------------------------------

`make signoff-lart_900 SIGNOFF_RECORD=--record` on the eco-slew database (commit 86f964d's flow) ended
``SIGNOFF OPEN lart_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim``, with no
check failed. The four open checks are the locked bench's apb and parity runs at 1.111 ns (RTL and
both netlists), which fail on release 1.1's RTL as well and are listed in signoff/pending (review row
G6); coverage and mutants run only when every bench run passes. Sign-off's figures::

    setup/func/SS    +22.1 ps  u_req.u_ualb.hit_vector[23] to u_alb.g_entry[5].u_gate.u_icg/ENA
    hold/func/FF     +8.2 ps   u_alb.w_result_word[112] to u_alb.w_result_word[202]/SI
    hold/func/SS     +23.5 ps
    setup/shift/SS   +826.3 ps
    electrical       13 of 13 items passed
    routing          0 violations, 0 shorts, 0 opens of 57,128 signal nets
    drc              3 of 3 items passed at the default seed (26,704 markers in 15 stock rules)
    ir               VDD 1.398 % (9.79 mV), VSS 1.613 % (11.3 mV), 3.375 mW a macro
    power            62.03 mW on the workload at TT, clk at 1.111 ns
    size             51,670 cells after synthesis; 48,038 logic cells, 10,429 registers
    clocks           16 of 16 items passed; worst register clock-pin slew 42.2 ps at TT
    frozen           4 of 4 items passed (ports, pins, pin order and outline of release 1.1)

The project's own checks in the same target passed: the floorplan check (19 items; starting
utilization 52.01% against the 55% ceiling; SLVT 10.3% of the final cells), the GDS layer check, the
scan shift through all nine chains (3,900 shift cycles) and the four-state check. `make views` on the
same database passed its check (56 items, 0 failed). `make reports` (the activity run built with
-fno-gate) gives the clock report's figure: ``clk over all 10385 sinks, registers and macros: 370.8 to
402.0 ps, skew 31.2 ps, within the 55 ps limit at SS``; port budgets at SS: requests in +25.4 ps,
AR writes +51.6 ps, results out +64.6 ps, table fetch in +41.1 ps (``tf_rsp_id[0]``; G5 expected
about -79 ps on release 1.1), table fetch out +118.5 ps; utilization 54.00% of the core less macros
and halos; IR on the workload's activity VDD 1.40%, VSS 1.61%. The picture of the final database is
runs/grade-900-final.png, and its cells by unit runs/grade-900-units.png.

DRC windows of the grade
------------------------

`make drc-cover` ran sign-off's drc on run2's final database with release 1.1's eighteen seeds (1, 25,
16, 6, 18, 20, 8, 23, 28, 3, 5, 30, 33, 7, 10, 11, 17, 21), six at a time at one thread each (28 to 38
minutes a seed, 2.6 GB). Every seed passed, with no marker beyond the stock rules (25,100 to 27,292
markers a seed in them). Together they drew 187 of the die's 231 windows (81.0%); release 1.1's
database gave 192 with the same seeds. The target fails on the 44 undrawn windows, which lie, as for
release 1.1, in the macro rows, down the east edge and in the west columns
(build/flow-900/reports/drc_cover.txt). Why sign-off's draw leaves them out was not traced.

Verdict
-------

Every physical and timing check of sign-off passes on run2's final database at 900 MHz, with the clk
skew at 31.2 ps against 55 ps and the trunk count at 0. The grade is not signed off: sign-off ends
OPEN, not PASS, on the four checks that rest on the locked bench's apb and parity runs, which no
grade that is release 1.1 cycle for cycle at its ports can pass at 1.111 ns (signoff/pending, G6).
`signoff run signoff/lart_900.toml --release` therefore cannot pass with nothing pending. `make
drc-cover` passed every seed and still fails on coverage (187 of 231 windows).
