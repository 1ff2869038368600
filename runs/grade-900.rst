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
