Runs
====

Each row is one run of the flow that decided something. Timing before the clock tree is at SS (0.63 V,
100 C) with ideal clocks, estimated wire parasitics, 5% OCV and 40 ps setup uncertainty; hold is the
worst FF figure before any hold repair. Every path through an SRAM rests on its typical-only Liberty with a
10% derate, so these figures are estimates. Area is the standard-cell area after synthesis, macros
excluded.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells / area
   * - `trial-24 <trial-netlist.rst>`_
     - 028a49b with 24 micro-ALB entries
     - placement
     - +89.2
     - 0
     - -19.4
     - 0
     - not routed
     - 55,753 / 7,883 um2
   * - `trial-16 <trial-netlist.rst>`_
     - aaac319
     - placement
     - +113.2
     - 0
     - -19.7
     - 0
     - not routed
     - 52,102 / 7,286 um2
   * - `row-16 <trial-netlist.rst>`_
     - aaac319 with the macros in one north row
     - placement
     - +127.6
     - 0
     - not read
     - 0
     - not routed
     - 52,102 / 7,286 um2
   * - `first-pass <first-pass.rst>`_
     - 105a1b2
     - detailed route, pass 2 (stopped)
     - +2.4 (after global route)
     - 0
     - +6.7 (FF)
     - 0
     - 18,198 router violations
     - 52,102 / 7,286 um2 (63% utilization after hold repair)
   * - `grid-hb-70 <first-pass.rst>`_
     - 1b9f017
     - global route
     - +6.9
     - 0
     - +9.6 (FF)
     - 0
     - not routed
     - 52,102 / 7,286 um2 (61.9% utilization after hold repair)
   * - `grid-hb-60 <first-pass.rst>`_
     - 1b9f017 with placement density 0.60
     - global route
     - +0.7
     - 0
     - +9.8 (FF)
     - 0
     - not routed
     - 52,102 / 7,286 um2 (62.2% utilization after hold repair)
   * - `second-pass <second-pass.rst>`_
     - 5c75348
     - GDS and sign-off in full (SIGNOFF FAIL, six checks)
     - -77.8 (sign-off, SS)
     - -951
     - -2.8 (FF)
     - 0
     - 3,669 router markers
     - 52,093 / 8,783 um2 placed (59.8% utilization)
   * - `next-trunk <second-pass.rst>`_
     - 91d5ecf; ECO and finish eeff61b
     - GDS; sign-off placement, routing, lvs, slack and electrical only
     - -19.1 (sign-off, SS)
     - -156
     - met (+3.6 at FF)
     - 0
     - 4 markers (sign-off routing)
     - 52,093 / 8,833 um2 placed
   * - `closing <closing.rst>`_
     - a04a8cf RTL; scripts of 7c7f7bc, 64d78cf (ECO), 95fe30d (finish)
     - GDS and sign-off in full (SIGNOFF FAIL on routing and drc: patches lost in the ECO); the ECO
       rerun with one round a session failed only on the pending rows, which nothing failed under
     - +29.1 (sign-off, SS)
     - 0
     - +8.2 (FF)
     - 0
     - 0 router markers; sign-off routing and drc passed on the one-round ECO database, failed on the final
     - 51,593 / 8,833 um2 placed (53.9% of the core less macros and halos)
   * - `gap-0 <closing.rst>`_
     - 7c7f7bc with no macro-row gap, four threads
     - global route
     - +32.0
     - 0
     - +9.6 (FF)
     - 0
     - not routed
     - 591,894 um of wire against 594,491 with the gap
   * - `release <release.rst>`_
     - a04a8cf RTL; stages to detailed routing at a6513d4 (scripts of 7c7f7bc), ECO, finish and sign-off
       at 771b07a (ECO of bd001fe); fresh clone and empty build folder
     - GDS and sign-off in full, with and without the release bars (SIGNOFF PASS); release 1.0
     - +30.7 (sign-off, SS)
     - 0
     - +6.4 (FF)
     - 0
     - 0 router markers; DRC nothing beyond the 16 stock rules
     - 51,593 / 8,833 um2 placed (53.9% of the core less macros and halos)
   * - `release-1.1 <release-1.1.rst>`_
     - release 1.0 rebuilt from 46270c9; RTL with eco/eax_parity_rtl.patch; patch, ECO, finish and
       sign-off at 3328dc1; fresh clone and empty build folder
     - functional ECO on release 1.0's final database, GDS and sign-off in full (SIGNOFF PASS, frozen
       passed); release 1.1
     - +28.6 (sign-off, SS)
     - 0
     - +8.3 (FF)
     - 0
     - 0 router markers; DRC nothing beyond the 16 stock rules
     - 57,055 placed (136 added and 41 removed by the ECO)
   * - `grade-t0 <grade-900.rst>`_
     - 30304fa grade settings, fixed die, first two RTL changes of the grade; stock clock tree
     - global route
     - -1.3
     - not recorded
     - not recorded
     - 0
     - not routed
     - clk skew 72.9 ps at SS, over the 55 ps limit; stopped
   * - `grade-900 <grade-900.rst>`_
     - d35b2a2 (grade RTL of e834c63, clock tree of 1be240d); stages to detailed routing at 7 threads,
       ECO and finish at 728b4ef
     - GDS and sign-off (runs/grade-900.rst); release 1.2
     - +1.0 (global route, SS)
     - 0
     - +8.2 (FF, global route)
     - 0
     - 0 router violations after detailed routing
     - 51,679 / 7,249.5 um2 after synthesis (52.01% starting utilization in the fixed die)
   * - `grade-900 run2 <grade-900.rst>`_
     - 4df08fc to 86f964d (clock nets named apart from their cells, clock-pin copies in the ECO, the Vt
       stage on the ECO's extraction, the eco-slew stage); 7 threads, fresh build
     - GDS and sign-off (runs/grade-900.rst)
     - +8.3 (global route, SS); +22.1 on the final database
     - 0
     - +9.1 (FF, global route); +8.2 final
     - 0
     - 0 router violations after detailed routing and after each ECO stage
     - 51,679 / 7,249.5 um2 after synthesis; clk skew 31.2 ps at SS on the final database
   * - `mends-800 <mends.rst>`_
     - 8f008f6; release 1.0 rebuilt from 46270c9; functional patch of the three mends and the parity
       against release 1.0's final netlist (72 endpoints, 570 cells copied), ECO at 8 threads
     - ECO round 3 (stopped)
     - -819.0 (after round 2, SS)
     - not recorded
     - -4.3 (FF, after round 2)
     - 0
     - 0 router violations after rounds 1 and 2
     - 434 slew or capacitance misses after round 2; not closed
   * - `grade-900 run3 <mends.rst>`_
     - 916b892 (run2's flow on the sources with eco/mends_rtl.patch); 7 threads, fresh build
     - GDS and sign-off (SIGNOFF OPEN, 25 passed, no check failed)
     - +1.2 (global route, SS); +26.4 on the final database
     - 0
     - +8.0 (FF, global route); +8.1 final
     - 0
     - 0 router violations after detailed routing and after each ECO stage
     - 51,731 instances after synthesis (52.06% starting utilization); clk skew 42.7 ps at SS on the
       final database
   * - `mends-800b <mends.rst>`_
     - flow of release 1.0 (46270c9) on the mended 800 MHz sources, die from the netlist; 8 threads
     - GDS and sign-off (SIGNOFF FAIL: frozen pins and outline, rtl)
     - +36.6 (global route, SS); +44.0 at sign-off
     - 0
     - +9.5 (FF, global route); +8.3 at sign-off
     - 0
     - 0 router violations after detailed routing and after ECO round 2
     - 51,678 standard cells after synthesis; die 209.898 x 104.760 um, 0.27 um wider than release 1.1's
   * - `mends-800c <mends.rst>`_
     - mends-800b with this commit's floorplan script and flow/lart_800.mk (release 1.1's die and
       pins); from the floorplan, 8 threads
     - GDS and sign-off (SIGNOFF FAIL: rtl, listed as pending with a 'tool:' reason; 28 passed)
     - +25.8 (global route, SS); +53.3 at sign-off
     - 0
     - +10.0 (FF, global route); +8.2 at sign-off
     - 0
     - 0 router violations after detailed routing and after each ECO round; DRC nothing beyond the
       stock rules at the default seed
     - 51,678 standard cells after synthesis, 57,151 final; 52.07% starting utilization
