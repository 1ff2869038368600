Lleida-ART integration notes
============================

The block
---------

``lart`` is the access-register translation unit of one core, delivered as a hard block. It takes
translation requests from the load/store unit, access-register, control-register and PALB writes from
the execution unit, returns results to the TLB and fetches table entries from the L1. An APB port gives
control, status and event counters. The ports and their behaviour are defined in the Lleida-ART
interface specification, and the implementation, floorplan and budgets in the Lleida-ART block
specification. The chip has sixteen copies, one in each core.

The block is a 209.628 x 104.760 um rectangle with the long edge south. The wide buses have their
pins on the south edge, and the APB, clock, reset and scan pins are on the north edge, all on M5. The
supply pins are the M7 straps over the whole block. Release 1.1 adds parity over each main-ALB
entry's EAX to release 1.0 by a functional ECO with every cell of release 1.0 kept in place. The
800 MHz layout with the three RTL mends of run mends (run mends-800c) was laid out again from
synthesis in the same die and with every pin in the same place, so it drops into release 1.1's
place in the chip floorplan. ``make views`` writes its views to ``build/lart-800/build/views``, and
its sign-off figures are in the README's Targets table. Each figure below names its run:
release-1.1 for release 1.1, and release for release 1.0 where it was not measured again. They were
not measured again on run mends-800c.

Hand-off views
--------------

``make views`` builds the views of each grade from its final database: the 800 MHz grade's in
``build/lart-800/build/views`` and the 900 MHz grade's in ``build/views-900``. ``make
views-release-1.1`` builds release 1.1's in ``build/release-1.1/build/views``. The files have the
same names in each folder. They are built from the checkout and the installed tools, and none of
them is committed.

======================================  ==============================================================
file in the views folder                contents
======================================  ==============================================================
``lart.gds``                            routed layout with fill, with shapes on M1 to M7 only
``lart.v``                              Verilog netlist of the routed block, with the scan chains
                                        stitched
``lart.lef``                            abstract with the outline, every signal pin with its layer
                                        and place, the ``VDD`` and ``VSS`` straps on M7 as supply
                                        pins, and obstructions on M1 to M7
``lart_SS.lib``, ``lart_FF.lib``        timing model of the block in mode ``func`` at SS and at FF,
                                        each written in a session with only that corner loaded
``lart_SS_early.lib``,                  the same model with each output's early clock-to-output,
``lart_FF_early.lib``                   for ``read_liberty -min`` beside the late model in hold
                                        analysis
``lart_SS.spef``, ``lart_FF.spef``      parasitics of the routed block for each corner
``lart_func.sdc``, ``lart_shift.sdc``   constraints of the modes ``func`` and ``shift``
``lart_pins.csv``                       pin order: every port with its edge, layer and position, in
                                        order along each edge
``reports/``                            the static IR report of ``VDD`` and ``VSS`` with a drop map
                                        of each rail, and the timing reports of each mode and corner
                                        with the worst paths, the slack of each port budget and the
                                        clock tree
======================================  ==============================================================

The timing models are written from the SDC without its driving cell, because the model would otherwise
count the driver into every arc. The chip's own constraints set the drivers. ASAP7 has one set of
extraction rules, so the SS and FF parasitics hold the same extraction.

The reset inputs each have one arc in the timing models, a setup check of the rising edge of
``rst_n`` against ``clk`` and of ``presetn`` against ``pclk``. It is the recovery check of the two
flops of the input's reset synchronizer, moved out to the block's pins. The clock insertion delay is
taken off at the pin, so the values are negative and a release may reach the pin that long after the
clock edge. The falling edge has no arc because assertion is asynchronous, and there is no hold arc
because the functional SDC removes the hold check from both inputs. The chip's STA times the arc when
the chip's constraints give the reset an arrival on that clock, for example when a register on ``clk``
releases ``rst_n``. Since the release is synchronized inside the block, a release that misses the arc
only makes the block leave reset one edge later. The figures are those of the views of run
release-1.1.

===========  ========  ====================  ====================
input        clock     setup at SS (ps)      setup at FF (ps)
===========  ========  ====================  ====================
``rst_n``    ``clk``   -315.5                -191.1
``presetn``  ``pclk``  -89.8                 -57.9
===========  ========  ====================  ====================

The views check requires both arcs in every Liberty view, each within one period of its clock, and
compares their slack through the model with the flat block as for every other input.

``make signoff`` rebuilds the block from a clean checkout to GDS and runs the sign-off command and the
project's own checks. It takes hours.

Clocks and resets
-----------------

==================  ==========================================================================
on                  requirement
==================  ==========================================================================
clock generation    ``clk`` at 800 MHz and ``pclk`` at 100 MHz, with no phase relation between
                    them
clock generation    both clocks run while their reset is asserted
reset control       ``rst_n`` is shared with the L1, the load/store unit and the TLB
reset control       ``rst_n`` is held low for at least 16 ``clk`` cycles
execution unit      ``arw0_valid`` and ``arw1_valid`` stay low while ``rst_n`` is low and for the
                    first four ``clk`` edges after it rises
test control        ``scan_en`` and ``scan_mode`` are held low in functional use
==================  ==========================================================================

The block has a clock tree of its own for each clock, from its pin to the registers. The figures are
those of release 1.0's final database (run release) with extracted parasitics, from the timing reports of
``make reports``. Insertion delay is the clock arrival at a register's clock pin after the edge at the
block's pin, and skew is the spread between the earliest and the latest register.

========  ======  ======  ======================================  =========
clock     corner  sinks   insertion delay, min / mean / max (ps)  skew (ps)
========  ======  ======  ======================================  =========
``clk``   SS      10,369  333.5 / 375.2 / 436.9                   103.4
``clk``   FF      10,369  195.5 / 220.0 / 266.7                   71.2
``pclk``  SS      53      152.8 / 165.9 / 174.7                   21.9
``pclk``  FF      53      87.4 / 94.2 / 98.9                      11.5
========  ======  ======  ======================================  =========

The registers at the ports of each interface are clocked within 43 ps of each other and their mean
lies within 10 ps of the mean over all registers at SS, which is the point that the port budgets count
from (the single ``pclk`` registers behind ``scan_out[8]`` and ``presetn`` within 13 ps). The nine SRAM
clock pins arrive 18 to 32 ps after that mean at SS.

Every flop other than the two of each reset synchronizer resets synchronously, so a reset takes effect
only while its clock runs. The release is synchronized inside the block, and ``rst_n`` and ``presetn``
need no timing against their clocks. Assertion is not synchronized. When ``rst_n`` falls, ``reqN_ready``,
``resN_valid`` and ``tf_req_valid`` fall through the synchronizer's asynchronous clear and not at a clock
edge. The load/store unit, the TLB and the L1 reset from the same ``rst_n``, and a transfer at the edge
where it falls is of no consequence to them.

The execution-unit rule is needed because the block leaves reset at the second ``clk`` edge after
``rst_n`` rises, and the execution unit may leave it one edge earlier or later. The block flags a write
presented in that window by an assertion in simulation. The 16-cycle rule, together with the shared
reset, ensures that no table-fetch response crosses a reset.

In ``scan_mode`` both resets come straight from their pins, and the tester controls them.

Port timing
-----------

Each port budget is the time the neighbour may use outside the block. It counts from the mean clock
arrival at the block's registers of the port's clock, not from the clock pin. In the SDC that point is the
clock pin of the register whose clock arrives nearest the mean at every corner, given as the reference
pin of each input and output delay. Every minimum delay is 0.

================================================  ========  ============  =============
ports                                             clock     input budget  output budget
================================================  ========  ============  =============
``req*`` inputs, ``req*_ready``                   ``clk``   500 ps        550 ps
``arw*``                                          ``clk``   660 ps
``res*``                                          ``clk``                 550 ps
``tf_rsp_*``, ``tf_req_ready``                    ``clk``   625 ps
``tf_req_valid``, ``tf_req_addr``, ``tf_req_id``  ``clk``                 625 ps
``apb_*``                                         ``pclk``  4 ns          4 ns
``scan_in[7:0]``, ``scan_out[7:0]``               ``clk``   500 ps        550 ps
``scan_in[8]``, ``scan_out[8]``                   ``pclk``  4 ns          4 ns
every timed port in ``shift``                     both      2.5 ns        2.5 ns
================================================  ========  ============  =============

For example, at SS in run release ``clk`` reached the block's registers 375 ps after its pin, on
average. If the chip's tree clocks the load/store unit's request register together with the block's
registers, which means 375 ps after the block's ``clk`` pin at SS, the request must reach the ``req0_*``
pins within 500 ps of that register's clock edge.

The SDC of each mode drives each input with a ``BUFx4_ASAP7_75t_R`` and loads each output with 6 fF,
and the neighbours must meet the same figures from their side. Inside the block every port other than
``clk``, ``pclk`` and ``scan_en`` goes through a ``BUFx4f_ASAP7_75t_L`` before it meets any logic, and
``scan_en`` drives the root of its tree through a ``BUFx16f_ASAP7_75t_L`` at its pin. The block's side
of each budget, with the margin that it leaves, is derived in the Lleida-ART block specification,
section Timing budgets. The timing reports give the slack at each port.

Timing margins
~~~~~~~~~~~~~~

A block's hold reads a few picoseconds worse in the chip's flat timing than alone, so we aim to leave
about 5 ps of hold slack at FF inside the block, on top of the SDC's 8 ps hold uncertainty. The ECO stage
repairs hold at FF to a margin of 8 ps and setup at SS to a margin of 5 ps, and stops once both are
met. The figures below are sign-off's on each run's final database.

=====================  =====================================  =========================  ============
check                  aim                                    measured                   run
=====================  =====================================  =========================  ============
setup, ``func``, SS    slack at least 0, repaired to +5 ps    +28.6 ps                   release-1.1
hold, ``func``, FF     about +5 ps left, repaired to +8 ps    +8.3 ps                    release-1.1
hold, ``func``, SS     slack at least 0                       +23.2 ps                   release-1.1
=====================  =====================================  =========================  ============

The block leaves 8.3 ps of hold slack at FF (``u_req.g_stage_r[0].exception`` to
``u_req.g_stage_c[0].exception``), so a chip whose flat timing reads the block's hold up to 6 ps
worse than the block alone still meets it.

Slack on a path through a macro is an estimate, as described under Memories.

Technology and supply
---------------------

The block is built for ASAP7 without M8 and M9. Signals, pins and the power grid use M1 to M7 only, and
the GDS holds no shape or via above M7. The chip must be built on the same reduced platform, and the
layer set-up script is handed over so that the change is made the same way. The kit's DRC and LVS decks
apply unchanged. The block uses all seven layers over its whole outline, and no chip-level route can
cross it.

Layer set-up script
~~~~~~~~~~~~~~~~~~~

``flow/setup_platform.py`` writes a run-time copy of the ASAP7 platform from the installed kit. The kit
is read from ``platforms/asap7`` under ``FLOW_HOME``, which defaults to ``/opt/orfs/flow``, and the
Python that runs it must have the ``klayout`` module. For example::

    FLOW_HOME=/opt/orfs/flow python3 flow/setup_platform.py --out build/platform

The output folder is emptied first. ``--list-inputs`` prints the kit files that the script reads, and
the copy's ``manifest.txt`` gives the SHA-256 of each of them and the list of what was removed.

=========================================  ============================================================
kit files                                  in the copy
=========================================  ============================================================
technology LEF                             layers V7, M8, V8, M9, V9 and Pad removed, with every via
                                           and via rule that names one of them (``VIA78``, ``VIA89``,
                                           ``VIA9Pad``, ``M8_M7``, ``M9_M8``, ``Pad_M9``)
layer and via RC, routing tracks           the lines of the removed layers left out
KLayout technology and layer properties    the removed layers left out of the layer map, the
                                           connections and the layer properties (GDS layers 75, 80,
                                           85, 90 and 95)
cell LEFs (LVT, SLVT), macro LEF           unchanged
Liberty of SS, TT and FF, macro Liberty    unchanged, unpacked
cell GDS                                   unchanged
DRC and LVS decks                          not read and not copied, so they apply as the kit ships
                                           them
=========================================  ============================================================

The script stops with an error message and a non-zero exit when it cannot use the kit: when a kit file
that it needs is missing (it lists them all), when a cell or macro LEF or a cell GDS uses a removed
layer, when the stripped technology or the KLayout technology still names a removed layer, and when the
``klayout`` module is missing.

Supply pins and grid
~~~~~~~~~~~~~~~~~~~~

The supply pins are the block's vertical M7 straps, ``VDD`` and ``VSS``, which the chip's grid must
connect to on M7. Both releases have 18 ``VDD`` and 19 ``VSS`` pin shapes on M7. In each strap layer
``VDD`` and ``VSS`` alternate at half the pitch. The track shares are from the floorplan check of the
final database of run release-1.1, against a limit of 25% on M6 and on M7.

=====  ==========  ======================================  ========  ========  =====================
layer  direction   use                                     width     pitch     share of tracks
=====  ==========  ======================================  ========  ========  =====================
M1     horizontal  rails on every row edge                 0.018 um  0.27 um
M2     horizontal  rails on every row edge                 0.018 um  0.27 um
M5     vertical    straps, also over the macros onto       0.12 um   5.4 um
                   their M4 supply stripes
M6     horizontal  straps                                  0.544 um  10.8 um   12.6% (198 of 1,569)
M7     vertical    straps and supply pins                  0.544 um  10.8 um   13.0% (407 of 3,140)
=====  ==========  ======================================  ========  ========  =====================

The static IR drop is computed from the M7 pins as ideal supplies, with the block as one flat level, the
bench's workload at TT and 3 mW for each macro. Sign-off counts each macro's Liberty power with the
3 mW on top of it, 47.6 mW for the nine, and the IR report of ``make reports`` gives each macro the 3 mW
in place of its Liberty power. Both find the same worst drops. The limit for each rail is 3% of 0.7 V, 21 mV. The chip's
drop up to the pins adds to the block's own, so the chip's grid has what the block leaves of the 21 mV.

============================================  ==============================  ============
figure                                        value                           run
============================================  ==============================  ============
power on the bench's workload, TT             54.6 mW, 47.6 mW of it in the   release-1.1
                                              macros (estimate)
static IR drop on ``VDD``                     8.7 mV, 1.25% (estimate)        release-1.1
static IR drop on ``VSS``                     10.1 mV, 1.44% (estimate)       release-1.1
share of the 21 mV used inside the block      41% on ``VDD``, 48% on ``VSS``  release-1.1
left for the chip's drop up to the pins       12.3 mV on ``VDD``, 10.9 mV on  release-1.1
                                              ``VSS``
============================================  ==============================  ============

Memories
--------

The block contains nine ``fakeram7_128x64`` macros (16.72 x 21.60 um each) for the main ALB. Their
Liberty is typical-only (0.7 V, 25 C), and the block's timing applies a 10% derate to them at all
corners. The kit has no layout for the macro, so it is an empty cell in the GDS and a black box in DRC
and LVS. The following rest on that Liberty and are estimates:

- every timing path through a macro, in the flow, in the timing reports and in the Liberty views of the
  block, and the hold buffers at the macro inputs
- the power and the IR drop, which take 3 mW for each macro at full load

A layout of the macro and a view characterized at the slow and fast corners would replace these
estimates.

What the block expects of its neighbours
----------------------------------------

The rules below are defined in the Lleida-ART interface specification, sections Table fetch, Results
and timing, and Resets. They are repeated here for the teams that design the other side.

==================  ==========================================================================
item                what the block expects of the L1
==================  ==========================================================================
order               Responses may come in any order, each with the ``id`` of its request, one
                    for each accepted request.
earliest response   A response comes at the earliest at the edge after its request's accepting
                    edge.
reset               No response crosses a reset, which the shared ``rst_n`` and its 16 cycles
                    ensure.
data                The response carries the 16-byte quadword at ``{tf_req_addr, 4'b0000}``,
                    with bit 0 of byte 0 in ``tf_rsp_data[127]``.
error               ``tf_rsp_err`` is high for an addressing exception, and the data is then
                    ignored.
==================  ==========================================================================

At most four fetches are outstanding, one for each walk slot, and ``tf_req_valid`` stays high with the
same address and id until the L1 accepts. The responses have no ready, and the L1 may return one in each
cycle. A response whose ``id`` has no fetch outstanding is ignored and counted in
``STRAY_RESPONSES``, and the L1 must not rely on that.

The TLB samples both result ports at every edge where their valid is high. A result is presented for one
cycle and is not repeated. The TLB must be able to take two results at any edge.

``reqN_ready`` does not depend on ``reqN_valid``, and the load/store unit may offer a request at any
edge. Results can return on either port and out of order, and the TLB matches them by their tag.

Known weaknesses
----------------

The open sign-off items are listed with their figures in the README. The weaknesses of the verification
that the chip team should know about are these:

- The macro Liberty is typical-only and the macro has no layout in the kit, as described under Memories.
- Parity covers one upset bit in each macro word. From release 1.1 that includes the EAX slots, whose
  parity bits sit in bit 62 of each tag word. An even number of upsets in one word goes unseen.
- Two mutants of the slow-result reservation in ``lart_alb`` survive the top-level bench. The main-ALB
  unit bench catches both. The proofs kept with the block show that the one that miscounts the reserved
  lookups loses no slow result. For the one that lets a walk end without room in the slow queue, it is not
  decided whether the block can lose a result.
- The testbench predicts hits and walks exactly only in serial phases with few keys. After mixed traffic it
  checks the results but not where they came from.
- The Murphi models abstract the RTL (one thread, folded table fetches, a slow queue of two or four).
  They carry the RTL's direct walk result and reread at wake, and leave out two smaller departures.
- The four-state reset check simulates a Yosys-elaborated copy of the RTL, because Icarus cannot read
  some of its variable indices into packed arrays.
- Sign-off's DRC deck has checked 192 of the block's 231 windows over 18 seeds; the other 39 were
  drawn by none of 40 seeds.
- The ECO stage routes without the clock trunks' double-spacing rule. Three of the 557 trunk nets
  carry wires from release 1.0's ECO and follow the layers' own spacing only.
