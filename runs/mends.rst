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
the rule (10 rerouted under it). `make drc-cover` was not run on run3.

`make reports` on run3's final database gives a clk skew of 42.7 ps at SS over all 10,386 clk sinks
(380.2 to 422.9 ps) and a utilization of 54.32% of the core less macros and halos. The layout
picture is runs/grade-900-final.png and the cells by unit runs/grade-900-units.png, both of run3.
