Run mends: three RTL mends in both grades
=========================================

Three defects of release 1.1's RTL, which the 900 MHz grade inherits, were mended together in
eco/mends_rtl.patch (applied after the parity patches, so both grades carry it) and in the
regenerated grade/lart_900_rtl.patch. None of them returned a wrong translation.

The defects and their tests
---------------------------

Each mend has a case in a bench of the project's own that fails on the sources before the mend and
passes after it, on both grades' sources. The runs below are on the trees of commit 916b892 and on
copies of the same trees without eco/mends_rtl.patch.

================================  =====================================  =============================================  ============================
defect                            test                                   before the mend                                after
================================  =====================================  =============================================  ============================
main-ALB fill replaced a valid    ``lart_alb_tb`` case 9: keys A, B, C   ``key A (thread 0, P 0, ALEN 5) walked again   ``lart_alb_tb PASSED``
way while a way of the set was    of set 5 walk and fill, B hits, D      instead of a main-ALB hit (3 fetches)``, in    (5682 cycles, 324 walks)
empty                             walks and fills, then all four must    both rounds
                                  hit; twice, each after a purge
``presetn`` replayed a finished   ``lart_top_tb`` case                   ``PURGES after presetn, one command before:    51 checks, PASS
``PURGE`` command                 ``presetn_purge``: CTRL = 7, 200 clk   read 2, expected 1``
                                  cycles, ``presetn`` low for three
                                  pclk cycles, PURGES must stay 1
a functional assertion fired in   ``lart_top_tb`` case ``shift``: 400    ``lart_req.sv:333: Assertion failed ... CR8    18 checks, PASS
scan shift                        clk cycles of shift with random        EAX changed without a purge``, at the third
                                  ``scan_in`` and data, then both        clk edge of shift
                                  resets and a translation
================================  =====================================  =============================================  ============================

`make units` runs the three benches on both grades' sources, and CI runs it. The main-ALB bench built
without assertions still catches the two mutants of `make unit-lart_alb-mutants`. The locked
top-level bench passes on the 800 MHz grade's sources (16 of 16 runs at 1.25 ns). On the grade's it
passes 14 of 16 at 1.111 ns, and its apb and parity runs fail as before (signoff/pending).
`make lockstep` passed on the mended trees (the grade equal to the 800 MHz grade at every output on
every edge, at both periods). The four-state check passed on the grade's sources.

What the cases do not see: the main-ALB case checks residency from outside (walks, fetches and
hits), not which way a fill took. The top-level bench counts purges by the PURGES counter, which
counts a cycle once. It does not cover a ``presetn`` that meets a ``PURGE`` command still on its
way, a ``presetn`` during an access, or a release with ``scan_mode`` still high after shift. Its
shift case can be only as strict as the RTL's own assertions, and Verilator has no X.

The 800 MHz grade: a functional ECO on release 1.0's database (not closed)
---------------------------------------------------------------------------

`make lart` builds the 800 MHz grade by release 1.1's make on this commit's sources, as release 1.1
was built: the functional patch of the new synthesis against release 1.0's final netlist, applied to
release 1.0's routed database, then repair rounds. Release 1.0's database was rebuilt from its commit
in this session (`make base`, 8 threads).

The patch stage first stopped on a register match. A state bit of the recoded fill FSM is unnamed in
both netlists, and its output net's number moved by one, so the fall-back match by input values ran.
That input depends on the register's own state, which the simulation draws by name, so no candidate
matched. Then two registers had new names: ``purge_toggle`` under another flop type
(``$_SDFFCE_PP0P_`` for ``$_SDFFE_PP0P_``) and ``u_cdc.u_purge_sync.first`` as ``first[0]``, since
the synchronizer is now two bits wide. flow/eco_patch.py now tries each unnamed candidate under its
own name, and gives a register its routed name when exactly one new register has its signal name
(commit 8f008f6, with two cases in `make check-eco-patch-cases`).

The patch then had 72 changed endpoints, 7 registers added, 570 cells copied and 292 removed. The
fill's new way choice reaches all 64 bits of ``fill_eax_word``, whose merge synthesis rebuilt from
the tag compares and the set's PLRU read, so the patch copies those cones too. The ECO rounds did not
close it:

==============  ===============  ============  =====================  =============================
round           SS setup (ps)    hold (ps)     slew or capacitance    nets changed / rerouted
==============  ===============  ============  =====================  =============================
start           +30.7            +6.4          0                      
1               -982.9           +2.9          940                    4,004 / 3,359
2               -819.0           -4.3          434                    3,423 / 3,297
==============  ===============  ============  =====================  =============================

The run was stopped in round 3. The worst path after round 1 runs from ``u_alb.w_key[24]`` to
``u_alb.fill_eax_word[45]`` through eight patch cells. Its delay is in slews of 400 to 530 ps, on
release 1.0's nets that now also reach patch cells placed at the centre of far-apart pins (41.5 fF
on ``w_key[24]``'s output) and on patch nets of 20 to 38 fF driven by X1 cells. The repair could not
buffer several of these routed nets (``RSZ-0075 makeBufferedNet failed`` for ``u_alb.w_key[44]``,
``u_alb.w_set[0]`` and others). A trial that set the four valid bits of stage W as idle states, so
that the patch would replace only the way choice, gave 332 changed endpoints, because the
substitutions also reached the valid-bit update. It was dropped and is not in the tree.

So the 800 MHz grade with the mends is not laid out in this run. Release 1.1's database, without the
mends, stays the signed-off 800 MHz database. It was rebuilt from its commit in this session (`make
release-1.1`, 8 threads), and `make signoff-lart` ended `SIGNOFF PASS lart: 30 passed`, with its own
checks passing. The next
attempt is a new run from synthesis with the grade's scripts at 1,250 ps in the same fixed die and
pins (about five hours at seven threads), or a patch of the four way-select nets of the EAX merge
alone.

The 800 MHz grade: new runs from synthesis (mends-800b and mends-800c)
-----------------------------------------------------------------------

Since the ECO did not close, the 800 MHz grade is laid out again from synthesis. `make lart` now
exports release 1.0's commit 46270c9 to build/lart-800, copies build/eco's sources (release 1.0's
with the parity patches and the mends) into it and runs release 1.0's flow there, at 8 threads.
The ECO's target, its patch generator and its cases run at commit ba79767 and no longer in the build
or in CI.

Run mends-800b used release 1.0's flow unchanged. It sized the core from the netlist at 52%, so the
larger netlist (51,678 standard cells after synthesis against release 1.0's 51,593) made the die 0.27 um wider (209.898 x 104.760 um) and every pin moved.
Sign-off failed frozen on exactly that::

    fail pins: 588 changes: apb_paddr[0] (was M5 10.368 104.46 10.392 104.76, is M5 10.416 104.46 10.44 104.76), ...
    fail outline: 2 changes: core (was 4.32 2.16 205.308 102.6, is 4.32 2.16 205.578 102.6), die (was 0.0 0.0 209.628 104.76, is 0.0 0.0 209.898 104.76)

Everything else of the layout passed: setup +44.0 ps, hold +8.3 ps, routing, drc, lvs, ir and
power. Run mends-800c therefore runs the export with this commit's floorplan script, which the
900 MHz grade uses and which takes the die from DIE_WIDTH and DIE_HEIGHT, and with those settings
in flow/lart_800.mk, appended to the export's config.mk. Synthesis was unchanged, so the run
started at the floorplan.

====================  ====================================  ====================================
stage                 mends-800b (die from the netlist)     mends-800c (release 1.1's die)
====================  ====================================  ====================================
floorplan             209.898 x 104.760 um, 52.00%          209.628 x 104.760 um, 52.07% (ceiling
                                                            55%)
global route          SS setup +36.6 ps, FF hold +9.5 ps,   SS setup +25.8 ps, FF hold +10.0 ps,
                      clk skew 90.6 ps at SS, 0 overflow    clk skew 91.8 ps at SS, 0 overflow
detailed routing      0 violations, 3,262 s; SS setup       0 violations, 4,954 s; SS setup +49.2
                      +51.6 ps, FF hold +1.3 ps             ps, FF hold +7.4 ps
ECO round 1           437 nets changed, 866 router          430 nets changed, 0 router violations,
                      violations left for round 2           setup +53.8 ps, hold +7.2 ps, 2 slew
                                                            or capacitance misses
ECO round 2           215 nets, 0 violations, setup         47 nets, 0 violations, setup +53.2
                      +44.8 ps, hold +8.3 ps, clean         ps, hold +8.2 ps, clean
finish                SS setup +44.8 ps, FF hold +8.3 ps,   SS setup +53.2 ps, FF hold +8.2 ps,
                      clk skew 87.0 ps at SS                clk skew 72.1 ps at SS (369.3 to
                                                            441.4), 59.0 ps at FF
sign-off              FAIL: frozen (pins, outline), rtl     FAIL: rtl; 28 passed
====================  ====================================  ====================================

The figures are from the stage logs and reports of build/lart-800 (the ECO's rounds from its
6_eco_round.txt and log). mends-800b's detailed routing ran beside no other flow, mends-800c's beside
the drc seeds of run3 and the lockstep builds, which is why it took longer.

`make signoff-lart SIGNOFF_RECORD=--record` on mends-800c's final database ended ``SIGNOFF FAIL
lart (not signed off): 28 passed; failed: rtl``. Lines from the report::

    slack setup/func/SS: 0.053262 ns, tf_rsp_id[0] to u_alb.u_walk.u_response_gate.u_icg/ENA
    slack hold/func/FF: 0.008216 ns, cr1_asce[14]$_SDFF_PP0_/QN to u_req.g_stage_r[0].asce[14]$_DFF_P_/D
    ir drop/VSS: 1.4374 % (at most 3), 10.1 mV at u_alb.u_eax.u_macro
    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  rtl          3 of 6 items passed
        fail outputs: 2 of 218 outputs differ from the RTL: tf_req_id[0], tf_req_id[1]
        fail registers: 1985 of 10181 registers' next states differ from the RTL: alb_queue_free[0], ...
        fail macros: 45 of 666 macro inputs differ from the RTL: u_alb.u_eax.u_macro/addr_in[0], ...
        note: 289 registers of the RTL have no partner: u_alb.valid_bits[127][3], ...
        note: 250 registers of the final netlist have no partner: _90317_, _90318_, tf_req_id[0], ...

The rtl check failed the same way on mends-800b. On mends-800c its points list holds the same names on both sides
without a partner: 224 bits of ``u_alb.valid_bits``, ``tf_req_id[1:0]`` and part of
``u_alb.entry_older`` in the RTL and in the netlist alike, and the registers that they feed then
differ. The check counts 10,181 registers in the RTL. Yosys elaborates 10,436 from the same sources
(``read_slang``, ``proc``, ``flatten``, ``memory_map`` and ``techmap``, then ``stat``), three more
than from release 1.1's, and the final netlist holds 10,421, which equiv pairs one for one with the
synthesized netlist. On release 1.1's sources and on the 900 MHz grade's the check counted 10,491 and
10,505, more than both, and passed. We take the failure for a fault of the check and list it in
signoff/pending under a 'tool:' reason. The project's own stand-in is `make lockstep-netlist` (tests/lockstep, netlist mode): the
bench's twelve runs on a wrapper that holds the final netlist, which drives the bench, and the RTL
beside it, comparing all 22 output ports (scan_out aside, which the RTL ties off) 1 ps after every
clock and reset edge. On mends-800c's final netlist all 24 runs passed (the twelve tests, with
the registers filled with zeros and with ones at the start), from 4,963 compared edges (reset_apb)
to 60,878 (parity), with no difference. An earlier version of the same script, with the zero fill
only, had ended ``lockstep PASS: 12 runs, netlist and RTL equal at every compared output on every
edge`` on the same netlist in 13.4 minutes with the build. With the pending row, `signoff run --only rtl` reads
``OPEN  rtl``.

The project's own checks in the same target passed: the floorplan check of release 1.0's flow (18
items), the GDS layer check, the scan shift through all nine chains and the four-state check. `make
views` wrote the 800 MHz grade's views and passed their check, and the pin list is equal to release
1.1's. Power on the workload is 54.5 mW at TT and the worst register clock-pin slew 41.7 ps.
flow/trunk_count.py on the route and ECO databases counts 576 trunk nets: the ECO took the rule off
all of them, 571 keep the wires of detailed routing, one was rerouted without the rule and four were
not touched. Not run on mends-800c: `make drc-cover`, `make reports` and `signoff run --release`.
The layout picture is runs/lart-800-final.png.

The 900 MHz grade: run3, a new run from synthesis
-------------------------------------------------

Run3 is the grade's flow of commit 916b892 (the same scripts and settings as run2) on the mended
sources, from synthesis in a fresh build folder at seven threads. Its figures against run2's:

====================  ====================================  ====================================
stage                 run2                                  run3
====================  ====================================  ====================================
synthesis             51,679 instances                      51,731 instances (48,088 without
                                                            buffers and ties)
floorplan             52.01% starting utilization           52.06% (ceiling 55%)
clock tree            clk skew 34.4 ps at SS                36.6 ps at SS (400.6 to 437.2),
                                                            24.5 ps at FF
global route          SS setup +8.3 ps, FF hold +9.1 ps,    SS setup +1.2 ps, FF hold +8.0 ps,
                      skew 41.5 ps, 0 overflow              skew 49.6 ps, 0 overflow
detailed routing      0 violations, 4,548 s                 0 violations after eight stubborn-tile
                                                            passes, 6,930 s; SS setup +8.0 ps, FF
                                                            hold +7.3 ps, skew 42.7 ps at SS
ECO (3 rounds)        clean, 6,777 s                        round 1: 222 nets changed, setup +7.9
                                                            ps, hold +4.7 ps; round 2: 212 nets,
                                                            +8.3 / +7.8 ps; round 3: 59 nets,
                                                            +8.4 / +8.1 ps, 0 slew or capacitance
                                                            misses, 0 router violations; 8,721 s
eco-vt                30 cells                              12 cells on 2 paths, setup +25.6 ps
eco-slew              net16756, 25 of 63 loads moved        no net over its slew limit; one trunk
                                                            net rerouted under its rule; clean
                                                            after round 2, 2,791 s
finish                SS setup +22.1 ps, FF hold +8.2 ps,   SS setup +25.6 ps, FF hold +8.1 ps,
                      clk skew 31.2 ps at SS                clk skew 42.7 ps at SS (380.2 to
                                                            422.9), 32.8 ps at FF
====================  ====================================  ====================================

The flow's figures are from its stage logs (build/flow-900/logs). The skew of the final database
stays under the 55 ps limit; it is 11.5 ps above run2's, and the tree stage was not changed, so the
difference comes from the new netlist's placement.

`make signoff-lart_900 SIGNOFF_RECORD=--record` on run3's final database ended `SIGNOFF OPEN
lart_900 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim`, with no check
failed. Open are only the locked bench's apb and parity runs at 1.111 ns and what depends on them
(signoff/pending), as in run2. Lines from the report::

    slack setup/func/SS: 0.026397 ns, u_req.g_stage_r[0].u_gate.enable$_SDFF_PP0_/QN to u_req.g_stage_r[0].asce[60]$_DFF_P_/D
    slack hold/func/FF: 0.008126 ns, u_alb.fill_eax[7]$_DFF_P_/QN to u_alb.m_key[40]$_DFF_P_/SI
    ir drop/VSS: 1.6147 % (at most 3), 11.3 mV at u_alb.u_eax.u_macro
    PASS  frozen       4 of 4 items passed
    PASS  crossings    6 of 6 items passed
    PASS  equiv        6 of 6 items passed

Power on the workload is 62.3 mW at TT, the worst register clock-pin slew 41.0 ps, and 26,594 DRC
markers of the stock rules at the default seed. The project's own checks in the same target passed:
the floorplan check (starting utilization 52.06% against the 55% ceiling), the GDS layer check,
the scan shift through all nine chains and the four-state check. `make views` passed its check with
the LEF pins equal to release 1.1's, and `make trunk-count` counts 0 trunk wires changed without
the rule (10 rerouted under it). `make drc-cover` on run3's final database ran its 18 seeds, three at a
time on one core each, in about three hours. Every seed passed with no marker beyond the stock rules
(25,375 to 28,134 markers in them), and together they drew 186 of the 231 windows (80.5%), so the
target ends ``DRC COVER FAIL`` on coverage, as it did on run2 (187 windows) and on release 1.1.

`make reports` on run3's final database gives a clk skew of 42.7 ps at SS over all 10,386 clk sinks
(380.2 to 422.9 ps) and a utilization of 54.32% of the core less macros and halos. The layout
picture is runs/grade-900-final.png and the cells by unit runs/grade-900-units.png, both of run3.
