Lleida-ART block specification
==============================

Design
------

The ``lart`` block translates access-register-mode addresses for one core. It holds the access registers
of both SMT threads and the control-register fields that translation reads. For each request from the
load/store unit it returns to the TLB the address-space-control element (ASCE) that the access register
designates, or the program-interruption code of the exception found. Translations are cached in a
16-entry micro-ALB in flops and a 512-entry, 4-way main ALB in nine 128x64 SRAM macros. When both miss,
one of four walk slots fetches the tables through the L1. The ports, the APB registers and the rules of
translation are defined in the Lleida-ART interface specification.

How a translation flows
~~~~~~~~~~~~~~~~~~~~~~~

Take a request on port 0 for access register 5 of thread 1, where that register holds the ALET
``0x00010023``. P is 0, so the ALET names an entry of the DUCT's access list, with ALESN 1 and ALEN 35.
The request is accepted at edge t into lane 0's stage A register. In stage R, ``lart_req`` reads the ALET
through a read port of ``lart_arf``, checks reserved bits 0 to 6 and takes a snapshot of all that the
rest of the translation reads: the DUCT origin from CR2, the EAX from CR8 and the held ALD of thread 1
and list 0. This snapshot is the request's context (``context_t``) and it travels with the request to
its end. In stage C the key (thread 1, P 0, ALEN 35, ALESN 1 and the ALO from the held ALD) is compared
with all 16 micro-ALB entries on lane 0's lookup port. On a hit, stage S selects the entry's ASCE and
fetch-only bit into result-port register 0 at edge t+3, and the TLB samples it at t+4.

On a micro-ALB miss, stage S hands the context to ``lart_alb``, which reads one set of the nine macros at
t+3. The read data is captured at t+4, the four tags are compared at t+5, and at t+6 the hit way's result
is loaded into a free result-port register and installed in the micro-ALB. The TLB sees it at t+7. A
main-ALB miss starts a walk in ``lart_walk``. If thread 1 already holds a valid ALD for list 0, the walk
checks ALEN 35 against the held length and fetches the ALE at ALO x 128 + 560 straight away, then the two
ASTE quadwords, and the authority-table entry only for a private ALE whose ALEAX differs from the EAX. A
walk that succeeds returns its result and installs it in both levels. Had the held ALD not been valid
(after a purge, say), the key would have no list origin, the request would miss in both levels, and its
walk would fetch the ALD from the DUCT first.

Units
-----

Each module is in ``rtl/``, in a file named after it. The wrappers keep the kit's cells out of the
functional units.

===================  =================  ==============================================================
unit                 inside             contents
===================  =================  ==============================================================
``lart``             top level          reset synchronizers, unit instances, handshake outputs forced
                                        low in reset
``lart_pkg``         package            sizes, exception and operation codes, ``ald_t``,
                                        ``alb_key_t``, ``alb_data_t``, ``context_t``, ``result_t``
``lart_arf``         ``lart``           2 threads x 16 ARs x 32 bits with one clock gate per register,
                                        two write ports, two read ports operand-isolated by request
                                        valid, CR1 and CR7 ASCEs, CR2 and CR5 origins, CR8 EAX, and
                                        the purge decode of PALB and CR2, CR5 and CR8 loads
``lart_req``         ``lart``           two request lanes from A to S: ready, AR read, ALET checks,
                                        ALETs 0 and 1, context snapshot, micro-ALB result select,
                                        rewrite check, misses to the main ALB
``lart_ualb``        ``lart_req``       ``UALB_ENTRIES`` (16) fully associative entries in flops, two
                                        lookup ports, one fill port, replacement by a FIFO pointer
``lart_alb``         ``lart``           main-ALB miss queue, lookup arbitration, nine ``lart_sram``,
                                        valid and PLRU flops, tag and EAX compare, parity, fill
                                        read-modify-write, held ALDs, slow-result reservations
``lart_walk``        ``lart_alb``       four walk slots, fetch issue, response steering by id, the
                                        checks of the walk, installs in both levels
``lart_result``      ``lart``           result-port registers, slow-result queue, port arbitration,
                                        ``lane_allow``
``lart_events``      ``lart``           event counters, location of the last parity error, sticky
                                        parity bit, counter read select
``lart_cdc``         ``lart``           crossings between ``pclk`` and ``clk``
``lart_apb``         ``lart``           APB slave on ``pclk``: ``ID``, ``CTRL``, ``STATUS`` and the
                                        snapshot reads of the core-domain registers
``lart_sram``        wrapper            ``fakeram7_128x64``
``lart_clock_gate``  wrapper            ``ICGx1_ASAP7_75t_L``, test enable from ``scan_en``
``lart_sync``        wrapper            two-flop synchronizer
``lart_reset_sync``  wrapper            reset synchronizer, asynchronous assertion, release at the
                                        second edge, bypassed in ``scan_mode``
===================  =================  ==============================================================

The micro-ALB fill port carries a key (``alb_key_t``) and a payload (``alb_data_t``) but no EAX. An
entry is installed only from a translation whose purged bit is clear. Such a translation was authorized
under its thread's current EAX, and that EAX stays current until the next CR8 load, which purges the
micro-ALB. A private micro-ALB entry is therefore right for any request that can hit it, without an EAX
compare.

Pipeline
--------

A request accepted at edge t goes through the stages below. The estimates are arrival times at SS with
5% OCV, 40 ps uncertainty and the SRAM's 10% derate, worked out from Liberty and wire figures before
any run, to be held against the 1,250 ps period. The measured figures are kept in the run records.

=====  =======  ===========  ===============================================================================
stage  ends at  estimate ps  work
=====  =======  ===========  ===============================================================================
A      t        port budget  request and execution-unit write input registers (``lart_req``, ``lart_arf``)
R      t+1      465          AR read, ALET checks, ALET 0 and 1 results, context snapshot of the CR fields
                             and the held ALD, purged bit
C      t+2      860          micro-ALB compare on both lanes
S      t+3      655 to 805   micro-ALB data select into the result-port register (``lart_result``) unless
                             the rewrite check turns the hit into a miss. Misses go to ``lart_alb``, whose
                             arbitration drives the macro address and enable, and the macros latch at t+3
M      t+4      310          macro read data captured in flops beside the macros
W      t+5      545          four tag compares, EAX compare for private entries, tag, result and EAX parity,
                             hit way
F      t+6      430          way select into a result-port register or the slow queue, micro-ALB fill
=====  =======  ===========  ===============================================================================

Latency
~~~~~~~

We count latency from the accepting edge to the edge at which the TLB samples the result. A fast result
(ALET 0 or 1, an ALET-specification exception or a micro-ALB hit) is loaded at the end of stage S, and a
main-ALB hit at the end of stage F, when its port is free.

==================  =========  ===========  =======  =====
result              loaded at  sampled at   latency  limit
==================  =========  ===========  =======  =====
fast result         t+3        t+4          4        5
main-ALB hit        t+6        t+7          7        8
==================  =========  ===========  =======  =====

Both are one cycle inside the specification's limits. The main-ALB figure holds when the miss finds the
macros free in its stage S (no queued miss ahead of it, no fill in its read-modify-write) and a result
port free at F. A walk adds its fetches to the 7 cycles.

Throughput
~~~~~~~~~~

Each lane accepts one request a cycle, the micro-ALB has one lookup port for each lane, and result port
l is reserved for lane l's fast results. Two micro-ALB hits therefore complete in each cycle while the slow
queue is empty and the miss queue has room. The macros are single-ported, and the main ALB
sustains one lookup a cycle. Its hits go to whichever result port carries no fast result. Under a stream
of main-ALB hits both lanes miss in the micro-ALB, which leaves both ports open to them. A hit installs
in the micro-ALB through its fill port without touching the macros, and lookups yield cycles only to the
two-cycle fills from walks. The sustained rates are therefore 2 and 1 translations a
cycle, against the specification's 2 and 1. The bench measures both.

Memories
--------

The main ALB is 128 sets of 4 ways in nine ``fakeram7_128x64`` macros (16.72 x 21.60 um, pins on the
west edge in M4, supply stripes in M4), all read at the same address in stage S. Each way has a tag
macro and a result macro, and a ninth macro holds the EAX of the four ways. Bit positions below are
Verilog indices of the 64-bit macro word. Fields inside keep the block's convention that architecture
bit 0 is the highest index.

=========================  ===========  ========================================================
macro                      bits         field
=========================  ===========  ========================================================
tag, ways 0 to 3           63           parity, the XOR of bits 49 to 0
\                          62           parity of the way's EAX slot, the XOR of its 16 bits
\                          61:50        zero
\                          49:0         key as ``alb_key_t``: thread 49, P 48, ALEN 47:32,
                                        ALESN 31:24, access-list origin 23:0
result, ways 0 to 3        63           parity, the XOR of bits 62 to 0
\                          62:0         payload as ``alb_data_t``: ASCE 62:2 (as on the result
                                        port), fetch-only 1, private 0
EAX                        63:48        EAX of way 3
\                          47:32        EAX of way 2
\                          31:16        EAX of way 1
\                          15:0         EAX of way 0
=========================  ===========  ========================================================

The tag word holds the whole key, and the compare does not depend on the index. The set index is
``alen[6:0] ^ {thread, P, 5'b0}``, so the two lists of the two threads fall in different quarters of the
sets for small ALENs. The EAX word has no spare bit, so each way keeps the parity of its EAX slot in
bit 62 of its own tag word, written by the same fill. A way whose slot disagrees with that bit is a
parity error like a tag or result parity error.

The 512 valid bits and the tree-PLRU state (three bits a set) are flops, which lets a purge clear the
whole ALB at one edge. A parity error on lookup makes its way miss, clears its valid bit and is counted.
Because the macros have no write mask, a fill is a read-modify-write over two macro cycles. The first
cycle reads the set's four tag words and its EAX word. The second writes the chosen way's tag and result
words and the EAX word with that way's field replaced, and sets the valid bit. The other three slots are
written back exactly as read, and their parity bits stay in their own tag words, so an upset in another
way's slot is still found at that way's next lookup. The chosen way is a valid way with the same key if
there is one, else an invalid way, else the PLRU victim. The main ALB thus never holds one key twice, and
a set holds four keys before it replaces one.
Lookups yield both cycles.

Because the kit ships only a stub of the macro's Verilog, simulation uses the project's behavioural model
(``sim/fakeram7_128x64.sv``), which also lets the testbench flip a stored bit to provoke a parity error.

Queues
------

The main-ALB miss queue in ``lart_alb`` has 12 entries (``ALB_QUEUE_DEPTH``). ``lart_req`` accepts at an
edge at most ``alb_queue_free`` less the requests in stages R, C and S, both lanes together, so that
every request that may still miss has an entry waiting for it. We size the queue from that rule.

=========================================================  =======
entries needed                                             count
=========================================================  =======
requests in stages R, C and S, two a stage                 6
requests accepted at the edge                              2
misses that may wait while both lanes still accept         4
total                                                      12
=========================================================  =======

With four misses waiting and both lanes busy, ``alb_queue_free`` is 8 and six requests are in flight, so
two more are accepted. A fifth waiting miss cuts that to one, and the lanes slow down until the main ALB
has caught up.

The slow-result queue in ``lart_result`` has 8 entries (``SLOW_QUEUE_DEPTH``). It holds main-ALB hits and
walk results that find both result ports taken. Four lookups can be in flight in the main ALB (stages S,
M, W and F), each of which may hit, and each of the four walk slots ends with one result, so we give it
eight entries. With these, lookups and walk ends do not wait for room while the queue is empty. When it
fills behind busy ports, the reservation below holds back new lookups instead of losing results.

Ordering and purges
-------------------

The ordering rules seen at the ports are in the Lleida-ART interface specification, section Ordering.
The units meet them with the mechanisms below.

A request reads the access registers, the CR fields and the held ALD in stage R, and a write or purge
accepted at the same edge as the request reaches the registers one edge later, so the request sees
exactly the writes accepted at earlier edges. Its walk uses the context, not the live registers.

*Purged bit.* Each context carries a purged bit. The signal ``purge`` is high for the one cycle after a
purge is accepted (a PALB or CR2, CR5 or CR8 load on either port, the APB purge command, or a change of
either ALB enable), and each register holding a context loads ``purged <= purged_in | purge``. That
covers the stage registers, the miss-queue entries, the walk slots, requests waiting for another walk and
pending fills. At the edge that ends that cycle, the valid bits of both levels and the four held ALDs are
cleared. An install (a micro-ALB fill, a main-ALB fill, a held-ALD write) is dropped when its purged bit
is set or when ``purge`` is high in its cycle, and a clear wins over a set of the same valid bit.

For example, let a PALB be accepted at edge t, at which lane 0 also accepts a request, while an older
walk waits for its ALE. At t+1 the register at the end of the request's stage R and the walk slot both
take purged = 1, and both ALB levels and the held ALDs are empty. The request returns a result computed
from what it read in stage R, the walk ends with its result whenever the L1 answers, and neither installs
anything. No counter is involved that could wrap however long the walk waits.

*Waiting for a walk.* A main-ALB miss whose key matches a walk in flight does not start a second walk.
When that walk ends, the waiting request rereads the held ALD and is looked up again, but only while its
purged bit is clear. A purged request walks alone from its own context and installs nothing.

*Rewrite check.* A micro-ALB fill can rewrite the entry that a lane hit in stage C at the very edge that
ends stage C, and stage S would then select another key's data. In stage S ``lart_req`` compares the hit
entry with the entry written at that edge, and on a match the lane drops its hit and presents the request
to ``lart_alb`` as a miss. The check is a few gates after the C/S register, and ``miss_valid`` is still
early enough in stage S to drive the macro address.

*Slow-result reservation.* ``lart_result`` reports ``slow_free``, the free slow-queue entries at the
start of the cycle. ``lart_alb`` counts the results it has committed to, one for each lookup in flight
that may hit and one for each walk allowed to end, and starts a lookup or lets a walk end only while that
count plus one is at most ``slow_free``. Occupancy plus reservations never exceed eight, and no result is
lost when both ports are taken.

*Lane allow.* A stream of micro-ALB hits on both lanes takes both result ports at each edge. To let slow
results out, ``lart_result`` drives ``lane_allow`` from a register. While the slow queue holds one result,
one lane is held off in one cycle of four, and while it holds two or more, one lane is held off in every
cycle, alternating lanes. A lane that is held off shows ``req_ready`` low and accepts nothing, so its
result port has no fast result three edges later and takes the oldest queued result. A single queued
result waits about eight cycles at most. ``req_ready`` is ``lane_allow`` and the miss-queue room and
never depends on ``req_valid``.

Clocks, resets and crossings
----------------------------

``clk`` runs at 800 MHz (1.25 ns) and ``pclk`` at 100 MHz (10 ns), with no phase relation between them.
``rst_n`` and ``presetn`` each go through a ``lart_reset_sync``, whose two flops clear asynchronously and
release at the second edge of their clock. These four flops are the only ones with an asynchronous reset,
because no ASAP7 scan flop has one. They stay out of the scan chains, and in ``scan_mode`` the reset comes
straight from the pin. All other flops use the synchronized reset as a synchronous reset. Architected
state, valid bits and control state are reset, and datapath registers are not. ``lart`` forces
``req*_ready``, ``res*_valid`` and ``tf_req_valid`` low with the synchronized core reset and
``apb_pready`` low with the APB one, so no transfer completes while the logic behind a port is in reset.

=================================  ===========  ========================================================
crossing                           direction    method
=================================  ===========  ========================================================
``CTRL`` ``UALB_EN``, ``ALB_EN``   pclk to clk  quasi-static, through a two-flop ``lart_sync``, and a
                                                change after the synchronizer is a purge
APB purge command                  pclk to clk  toggle through a two-flop synchronizer beside the APB
                                                reset's mark, edge detected into one ``purge`` cycle
                                                while the mark is low
counter snapshot request           pclk to clk  request toggle through a two-flop synchronizer, with
                                                ``snapshot_select`` held stable until acknowledged
counter snapshot data              clk to pclk  acknowledge toggle through a two-flop synchronizer, with
                                                ``snapshot_data`` and ``snapshot_error`` held stable and
                                                qualified by it
core reset status                  clk to pclk  two-flop synchronizer, for ``STATUS.CORE_RESET`` and the
                                                error answer to core-domain registers
parity sticky bit                  clk to pclk  two-flop synchronizer, for ``STATUS.PARITY_ERROR``
=================================  ===========  ========================================================

A reset of either domain alone must leave no toggle handshake half done, and a snapshot pending when the
core domain enters reset must not leave the APB access waiting for an acknowledge that cannot come.
``lart_cdc`` reports that case to ``lart_apb`` through ``snapshot_error``. An APB reset must not
replay a finished purge command either, so ``lart_apb`` clears the purge toggle only one ``pclk`` edge
after its registered reset mark has risen, and no write flips the toggle before the edge after the mark
falls. The mark crosses in the toggle's synchronizer, and the core domain takes no change of the toggle
for a command while it sees the mark. In the SDC each crossing path
is bounded with ``set_max_delay`` and only its hold check is removed, with the reason above it. No clock
group or full false path cuts a crossing.

Clock gating
------------

Every register group of eight bits or more that loads under an enable is clocked through a
``lart_clock_gate`` (``ICGx1_ASAP7_75t_L``), with the group's load condition as enable and ``scan_en``
as test enable, so that scan shift clocks all flops. Small control flops run on ``clk`` or ``pclk``
directly. The largest gated groups are the 32 access registers (one gate each), the CR fields, the
micro-ALB entries, the queue entries, the walk slots and the counters.

Test
----

The block is full scan. Before global placement the placement stage rebuilds every flop as an
``SDFHx1_ASAP7_75t_L`` with ``scan_en`` on its scan enable and its scan input tied low. The four flops of
the reset synchronizers stay as they are. The scan stage then stitches the flops of the placed database by
location into eight chains on ``clk`` (``scan_in[7:0]``, ``scan_out[7:0]``) and one on ``pclk``
(``scan_in[8]``, ``scan_out[8]``). No chain mixes clocks. The RTL has the scan ports but does not read
``scan_in`` and drives ``scan_out`` low. The sign-off configuration lists them as inserted.

The chains of a clock are consecutive pieces, within one flop of each other in length, of a serpentine
over bands of eight rows (2.16 um). It runs from the north edge, east to west in even bands and back in
odd ones, so that chain 0 starts near the scan pins in the north-east. Of bands from 2 to 24 rows, eight
gave the shortest serpentine. A synchronizer's first stage never ends a chain, where it would drive
``scan_out``. Each ``scan_in`` drives its chain through a ``BUFx4f_ASAP7_75t_L`` halfway to the first
flop, and the last flop drives ``scan_out`` through one beside it. The scan stage also replaces the
buffer chains that repair built on ``scan_en`` with a balanced tree, by recursive bisection of the sinks
by location, with fanouts of 24, 16 and 8 from the leaves up and ``BUFx4f``, ``BUFx8``, ``BUFx12f`` and
``BUFx16f`` buffers, the last at the pin.

Once the clock tree is built, each chain is stitched again in the same strip of the core, with the
flops of one clock leaf next to each other and the leaves taken in one sweep along the strip. A shift
path between two leaves sees their skew against a few tens of picoseconds of data delay at FF, so with
the order by location alone almost every shift path needed a hold delay cell. The new order leaves a
hop between leaves only where the chain passes from one leaf to the next.

=============================  ==============================================  ==========================
figure                         value                                           run
=============================  ==============================================  ==========================
flops rebuilt as scan flops    10,410                                          closing run, placement
chain lengths                  eight of 1,294 (one of 1,293) on ``clk``, one   first-pass
                               of 51 on ``pclk``
``scan_en`` tree               473 buffers in 5 levels, worst slew 125.5 ps,   second-pass
                               against 468 in 36 levels from repair
hops between clock leaves      8,246 by location, 1,876 by leaf                second-pass
hold buffers after the tree    1,661, against 6,179 in the order by location   second-pass and grid-hb-70
=============================  ==============================================  ==========================

The mode ``shift`` runs every clock at 10 ns and times ``scan_en`` at that period, with 2.5 ns budgets on
all timed ports. ``scan_mode`` is set by case analysis in each mode. In ``shift`` the resets bypass their
synchronizers and the tester holds them for the whole of shift, so ``rst_n`` and ``presetn`` are bounded
to 7.5 ns (the cycle less the port budget) and get no hold or removal check. In ``func`` the scan ports
carry the budgets of their clock's other ports. A shift simulation through each chain of the netlist
checks the stitching, and in run second-pass it passed on the final netlist through all nine chains.

Timing budgets
--------------

The port budgets are the specification's and count from the mean clock arrival at the registers of their
clock. What is left of the period inside the block is the period less the outside delay, and the 40 ps
setup uncertainty comes off that. For an input it must also cover the register's setup, and for an output
the register's clock-to-output delay.

==============================  =====  ==========  =========  ==========  ======================
ports                           dir    period      outside    inside      after uncertainty
==============================  =====  ==========  =========  ==========  ======================
``req*`` inputs                 in     1,250 ps    500 ps     750 ps      710 ps less setup
``req*_ready``                  out    1,250 ps    550 ps     700 ps      660 ps
``arw*``                        in     1,250 ps    660 ps     590 ps      550 ps less setup
``res*``                        out    1,250 ps    550 ps     700 ps      660 ps
``tf_rsp_*``, ``tf_req_ready``  in     1,250 ps    625 ps     625 ps      585 ps less setup
``tf_req_*`` outputs            out    1,250 ps    625 ps     625 ps      585 ps
``apb_*``                       both   10 ns       4 ns       6 ns        5.96 ns
every timed port (``shift``)    both   10 ns       2.5 ns     7.5 ns      7.46 ns
==============================  =====  ==========  =========  ==========  ======================

Each input is driven by a ``BUFx4_ASAP7_75t_R`` and each output drives 6 fF. The port registers are
placed beside their pins. The tightest input is ``arw*``, with 550 ps from the pin to its stage A
register, and the tightest output is ``tf_req_*``, with 585 ps from the register's clock pin. The
``req*_ready`` output comes from registered state only (``lane_allow``, ``alb_queue_free``, the stage
valid bits and the synchronized reset) through a short compare.

At placement every port other than the clocks and the scan ports gets a ``BUFx4f_ASAP7_75t_L``. The
buffers are marked don't-touch, because buffer removal in later repair would otherwise wire a port
straight into the logic, and the stage stops if a port is left without one. The scan stage buffers the
scan ports and ``scan_en`` itself.

Floorplan
---------

The die is a 2:1 rectangle with the long edge south, sized for 52% starting utilization: the cells after
synthesis plus the macros, over the core area. The floorplan script counts both areas in the netlist and
derives the outline from them, so the outline follows the netlist and has no setting of its own. The
figures below are those of the closing run (commit 27bc184). The release run repeated every stage of
the closing run up to detailed routing with the same scripts and the same databases, so the closing
run's figures for those stages in this plan are also the release's.

======================================  ======================================================
step                                    closing run
======================================  ======================================================
standard cells after synthesis          7,248.0 um2
macros, 9 x 16.72 x 21.60 um            3,250.4 um2
core area at 52%                        10,498.4 / 0.52 = 20,189 um2
core height at 2:1                      sqrt(20,189 / 2) = 100.5 um, rounded to 372 rows of
                                        0.27 um, 100.440 um
core width                              20,189 / 100.44 = 201.01 um, rounded to 3,722 sites
                                        of 0.054 um, 200.988 um
utilization of that core                52.00%
margin ring                             2.16 um north and south, 4.32 um east and west
die                                     209.628 x 104.760 um, 21,960.6 um2
======================================  ======================================================

The margin ring is eight rows deep north and south and twice that east and west, so the die keeps the
core's 2:1 (2.001:1). The pins stand in it. The locked goal for the die is at most 22,100 um2, set at RTL
freeze from the outline of the netlist of the time, 209.844 x 105.030 um (22,039.9 um2). The one-hot walk
head has since taken 38 um2 of cells off the netlist, and the die has shrunk with it.

::

   north   APB pins        clk  rst_n  pclk  presetn        scan pins
         +--------------+------------------------------+--------------+
         | APB, CDC,    | T0 ch R0   E ch T1 ch R1     | walk slots,  |
         | counters     | - - - - row gap - - - - - -  | fetch issue  |
         |              | T2 ch R2        T3 ch R3     |              |
         |              +------------------------------+              |
         | AR file,     | way compare and select       |              |
         | CR fields,   | micro-ALB (lanes 0 and 1)    | fetch return |
         | lanes A, R   | result queue                 | steering     |
         +--------------+------------------------------+--------------+
   south   req0 req1 | arw0 arw1 |    res0 res1    | tf_req tf_rsp

Macro cluster
~~~~~~~~~~~~~

The nine macros form a two-row cluster at the north core edge, centred east to west. A way's tag macro
(T) and result macro (R) face each other across a channel, and the EAX macro (E) has a channel of its
own. Each tag macro and the EAX macro are mirrored so that their pins, all on the macro's west edge in M4,
face the channel. A channel holds the way's 128 capture flops, the input buffers and the four or five hold
buffers that each macro input needs at FF, at about 51% local density. Each macro has a 1 um halo, so a
10 um channel leaves 8 um of cell rows. The columns are snapped to the placement sites.

==================================  ==============================================================
item                                closing run
==================================  ==============================================================
width                               5 macros of 16.72 um, 3 channels of 10.01 um and two halos
                                    (1.964 um) between R0 and E, 115.594 um (x from 47.034 to
                                    162.628 um)
height                              2 rows of 21.60 um and a row gap of 1.008 um, 44.208 um
north row                           24 nm below the core edge, so that the macro pins lie on the M4
                                    tracks
core left free                      42.7 um west and east of the cluster, 56.2 um south of it
==================================  ==============================================================

The SRAM pins are M4 stripes that the router reaches only from a track through their centres. The north
row therefore drops below flush by the pins' offset from the M4 grid, which is less than one pitch.

The rows stand apart because of the macro's lowest signal pin (``read_data[0]``), whose centre lies 60 nm
above the macro's bottom edge. With the rows abutted, the M4 wire into that pin on an upper macro ran
60 nm above the top edge of the macro below and closer to it than the M4 spacing, which left four M4
spacing markers in run next-trunk. We set a gap of 1.0 um (``MACRO_ROW_GAP``), about 20 M4 tracks, and
the floorplan rounds it up to whole M4 pitches of 48 nm so that the south row stays on the same grid:
1,000 / 48 = 20.8, so 21 pitches, 1.008 um. The macro height of 21.60 um is exactly 450 pitches, so both
rows then have their pins on tracks. The gap costs 1 um of cluster height and no die area, since the
outline follows the cell area.

The way compare and select lie directly south of the cluster, and the micro-ALB between them and the
result pins. The first placement decided between this cluster and a single row of macros along the
north edge. The row does not fit with 10 um channels on a 201 um core, so the cluster stands, and the
run record of the trial netlist gives the figures.

Pins
~~~~

Pins are placed by script, by query, on M5 tracks and 0.3 um deep. The south edge carries the wide buses
in the load/store unit's order from west to east (requests, execution-unit writes, results, table
fetch), with a gap of four pitches between groups. Within a bus, architecture bit 0 (the highest Verilog
index) is westmost, and port 0 comes before port 1. On the north edge the APB pins stand over the west
block, the clock and reset pins over the cluster and the scan pins over the east block. The count below
follows from the port widths of the top level.

===================================  ========  =====  ======  =====
group                                per port  ports  pins    edge
===================================  ========  =====  ======  =====
requests                             15        2      30      south
execution-unit writes                72        2      144     south
results                              76        2      152     south
table-fetch request                  31        1      31      south
table-fetch response                 132       1      132     south
APB                                  75        1      75      north
scan                                 20        1      20      north
clocks and resets                    1         4      4       north
total                                                 588
===================================  ========  =====  ======  =====

Each group of pins is spread evenly over its span at a whole number of M5 tracks (48 nm), at most 2 um
apart. The 489 south pins and four gaps of four make 505 slots on the 200.988 um core edge, at most
0.398 um each, which rounds down to 8 tracks, 0.384 um. The south pins then cover 193.5 um. The APB pins
stand 0.528 um apart, and the clock, reset and scan pins 1.968 um.

Power grid
----------

The grid has M1 and M2 rails along the cell rows, vertical M5 straps that also cross the macros and
connect to their M4 stripes, horizontal M6 straps and vertical M7 straps. The M7 straps are the block's
supply pins. In each strap layer ``VDD`` and ``VSS`` alternate at half the pitch, starting a quarter pitch
in.

=====  ==========  ========  ========  ===================================================
layer  direction   width     pitch     reason
=====  ==========  ========  ========  ===================================================
M1     horizontal  0.018 um  0.27 um   rails on every row edge
M2     horizontal  0.018 um  0.27 um   rails on every row edge
M5     vertical    0.12 um   5.4 um    each 8 um channel row between macros reaches both
                                       supplies
M6     horizontal  0.544 um  10.8 um   within the track share below
M7     vertical    0.544 um  10.8 um   within the track share below
=====  ==========  ========  ========  ===================================================

At 10.8 um the M5 straps left one channel between macros without a ``VSS`` strap, which the grid check
caught on the trial netlist, so M5 has half that pitch. The M6 to M7 vias are cut at a 78 nm pitch,
because the kit's V6 rule wants 45 nm between cuts and the grid generator packs them at 34 nm.

The straps on M6 and on M7 may each take at most 25% of that layer's tracks. A track is lost where a
minimum-width wire on it would come closer to a strap than the wide-metal spacing, so a 0.544 um strap
costs 10 to 11 tracks of 64 nm. Each 10.8 um of pitch holds 169 tracks and two straps, about 13%. The
grid stage measures the share and stops above the limit. In the closing run M6 straps take 198 of 1,569
tracks (12.6%) and M7 straps 407 of 3,140 (13.0%).

Static IR drop is at most 3% on each rail, 21 mV at the typical 0.7 V, with the bench's workload at TT
and 3 mW for each macro at full load. The block is signed off as one flat level and takes the whole 3%,
and the chip's own drop up to the M7 pins adds to it. The measured power and drop, with the share of the
21 mV that the block uses, are given in the Lleida-ART integration notes, section Technology and supply.

Clock tree
----------

``clk`` and ``pclk`` enter on the north edge over the cluster. Each has a tree from its pin, built with a
``BUFx12_ASAP7_75t_L`` root, ``BUFx8_ASAP7_75t_L`` and ``BUFx12_ASAP7_75t_L`` buffers, sink clustering and
balanced levels. The tree builder estimates clock wires on M5, because the trunks are routed on M5
and above, and the router keeps clock nets on M4 to M7.

Three things are added to the stock tree:

- The SRAM clock pins are taken off the tree builder, which would give the macros a tree of their own
  and clock them well ahead of the registers. Each macro gets a ``BUFx12_ASAP7_75t_L`` of its own in the
  channel, 1.5 um from the macro's edge beside its clock pin, fed from the net that feeds the ungated
  leaf buffer nearest to that pin. The macros are then clocked with the registers around them.
- The tree builder puts the clock gates on a tree of their own and leaves each gated branch up to 60 ps
  ahead of the free registers, which shows as hold on the scan chains that run between them. Each early
  gate gets a chain of ``BUFx2_ASAP7_75t_L`` ahead of its clock pin, in steps of about 20 ps, sized in
  two passes against the free branch's mean arrival.
- Every net of the trees that reaches no register (the trunk) is routed at minimum width and double
  spacing. At double width the kit's deck flagged the trunks' wires and bends (M4.W.3, M5.AUX.3), and the
  router left ``Rect Only`` markers. The rule holds through detailed routing. The ECO stage takes it off
  the nets before it routes, because its router rewrites every net under the rule and drops the taper
  flag from the pin segments, which a later session then reads as spacing markers at the M2 rails.
  Trunk wires that the ECO does not reroute keep their double spacing.

After the tree the flow reorders the scan chains by clock leaf (section Test) and then repairs setup and
hold at both corners, with a 10 ps hold margin over the SDC's uncertainty.

In run second-pass the ungated ``clk`` tree had 171 leaf buffers and 44 delay buffers stood ahead of
clock gates. On its routed database the SRAM clock pins arrived between 3 ps before and 28 ps after the
registers' mean at SS. Its worst setup path ended on the enable of the main ALB's clock gate
(``u_alb.u_m_gate``), whose clock pin sat 160 ps ahead of that mean. The insertion delay and skew of
each clock at SS and FF are given in the Lleida-ART integration notes, section Clocks and resets.

Technology
----------

The product drops M8 and M9, and signals and the grid share M1 to M7. A set-up script writes a run-time copy
of the ASAP7 platform under ``build/`` and removes from it the layers M8 and M9, the via layers V7 and V8
that reach them, the V9 and Pad layers above them, their vias and via rules, their routing tracks and
their RC values. All stages of the flow read that copy. The kit's DRC and LVS decks apply unchanged. The
routed GDS carries no shape or via above M7. The macros block M1 to M4, and over the cluster signals route
on M5 to M7 only.

Corners
-------

=============  ========================  =========================================================
check          corner                    margins
=============  ========================  =========================================================
setup          SS (0.63 V, 100 C)        5% OCV early and late, 40 ps uncertainty
hold           SS, and FF (0.77 V, 0 C)  5% OCV early and late, 8 ps uncertainty
power, IR      TT (0.7 V, 25 C)          3 mW for each macro
=============  ========================  =========================================================

The SRAM's Liberty is typical-only (0.7 V, 25 C). It is timed with a 10% derate at all corners, and any
figure through a macro is an estimate. That covers the macro read in stage M, the address and write-data
setup in stage S and the hold buffers in the channels. LVT is the main flavour, and SLVT is used only
where timing needs it, at most 32% of the cells.

Repair works to margins over the SDC's uncertainties. After the clock tree, hold is repaired to 10 ps at
both corners. After routing, the ECO stage repairs setup at SS to 5 ps and hold at FF to 8 ps. A
block's hold reads a few picoseconds worse in the chip's flat timing than alone, so we aim to leave
about 5 ps of hold slack at FF inside the block.

Risks
-----

- The micro-ALB compare in stage C, a 50-bit key on every entry for two lanes with its fan-out to both,
  was expected to be the longest path in the RTL (about 860 ps in the plan's estimate). With 16 entries
  it is not among the worst paths of the first placement; the event counters and the walk slot loads
  are.
- The read data of nine macros converges on the way compare and must then reach the south edge. The
  capture flops in the channels and the placement of the compare right below the cluster are what keep
  stages W and F short.
- Without M8 and M9 the grid and the result buses compete for M6 and M7, and over the cluster only M5 to
  M7 are free.
- The south edge carries 489 pins, 0.384 um apart over 193.5 um, where the buses also converge.
- The hit latencies are one cycle under their limits, and no stage can be added to fix timing.
- All timing figures through the macros rest on a typical-only model, and the hold buffers at FF may
  grow once a characterized view replaces it.
- A clock gate sits early in the clock tree, and the logic that computes its enable has less than a
  full cycle.
- Until release 1.1 the EAX macro had no parity, so an upset EAX field went uncounted. It could only
  turn a private entry's hits into misses, since a load of CR8 purges both levels. Release 1.1 keeps
  each slot's parity in its way's tag word.

900 MHz grade
-------------

The block has a second grade, ``lart_900``, with ``clk`` at 900 MHz (1,111 ps), still locked at 1:4 to
the memory transfer rate of 3,600 MT/s. It has release 1.1's function, outline and pins, and it is
release 1.1 cycle for cycle at its ports: 4 cycles on a micro-ALB hit, 7 on a main-ALB hit and
11 + n(L + 3) on a walk. The load/store unit schedules its wake-ups against those latencies, so no
stage is added. Logic may be restructured inside a stage, duplicated for fan-out or moved between
internal registers where the ports see the same cycles. ``pclk``, scan shift, the uncertainties and the
port budgets are unchanged. The 800 MHz part stays release 1.1.

The grade's sources are release 1.1's with the patches in ``grade/``, which ``make grade-source``
applies to a copy. Its flow runs the same scripts with the settings of flow/config.mk in its own folder
(``build/flow-900``). Release 1.0 and release 1.1 are rebuilt by the flows of their own commits in
exports of those commits (``make base`` and ``make release-1.1``).

Budgets at 1,111 ps
~~~~~~~~~~~~~~~~~~~

The port budgets are the specification's absolute figures, because the neighbours' routes to these pins
do not get shorter with the clock. What is left inside the block therefore falls by the whole 139 ps.

==============================  =====  =========  ==========  ======================
ports                           dir    outside    inside      after uncertainty
==============================  =====  =========  ==========  ======================
``req*`` inputs                 in     500 ps     611 ps      571 ps less setup
``req*_ready``                  out    550 ps     561 ps      521 ps
``arw*``                        in     660 ps     451 ps      411 ps less setup
``res*``                        out    550 ps     561 ps      521 ps
``tf_rsp_*``, ``tf_req_ready``  in     625 ps     486 ps      446 ps less setup
``tf_req_*`` outputs            out    625 ps     486 ps      446 ps
``apb_*``                       both   4 ns       6 ns        5.96 ns
==============================  =====  =========  ==========  ======================

What is left after uncertainty must still cover more than the register's setup or clock-to-output. The
port buffer takes 15 to 25 ps, the 5% late derate takes about 19 ps of a launch insertion of 390 ps, and
a port register clocked away from the registers' mean gains or loses that offset, because the budgets
count from the mean. For ``tf_req_*`` that leaves roughly 320 to 350 ps of logic and wire, so the port
registers stand beside their pins and are not clocked late. The mean is the grade's own, measured on its
tree at each corner, since the SDC computes it when it is read.

Release 1.1's final database, timed under these constraints, misses by 110.4 ps on 217 endpoints, and
its fetch return by 81.4 ps (run record "Feasibility of the 900 MHz grade on release 1.1"). The same
netlist placed, with ideal clocks, misses by 32.2 ps on four endpoints. The loss between the two comes
from the clock tree and the routed wires, and the RTL changes below answer what is left.

Area
~~~~

The die is release 1.1's, 209.628 x 104.760 um, set as a fixed figure in the settings. The core is
200.988 x 100.440 um (20,187 um2), so the ceiling of 55% starting utilization, counted as release 1.1's
52% start (cells after synthesis and macros over the core), leaves 0.55 x 20,187 - 3,250 = 7,853 um2
for the cells. That is 8.4% over release 1.1's 7,246 um2, and it covers both the RTL changes and what a
faster synthesis adds. The floorplan stage stops above the ceiling, and the floorplan check holds it.
Sizing the core from the netlist at 52%, as release 1.1 did, cannot hold in a fixed die: 2% more cell
area would have moved every pin (review row G2).

Floorplan and pins
~~~~~~~~~~~~~~~~~~

The macro cluster, the pin plan and the grid are release 1.1's. The pins are placed by the same script
from the same die and cluster position, so they land where release 1.1 put them, and sign-off's frozen
check proves ports, pins, pin order and outline against release 1.1's final database. Macros may move
inside the outline in a later pass, but the pin positions do not follow them.

RTL changes
~~~~~~~~~~~

Each change answers a path of the feasibility record on release 1.1's final database at 1,111 ps, and
each keeps the cycle at which every register of the ports' logic changes.

==========================================  ==========  ==============================================
path                                        slack       change
==========================================  ==========  ==============================================
``apb_purge``, ``alb_enable`` to            -110.4,     A counter is clocked only when it counts, so
``u_events.count``                          -93.1       the counters that add at most one add one
                                                        outright. The others add into bits 2 to 0,
                                                        and the carry selects the upper bits plus
                                                        one. A register per counter holds "bits 15
                                                        to 3 all ones", so no carry runs through all
                                                        32 bits.
``alb_enable`` to ``alb_queue_free``        -87.8       The free count is the count of the entries
                                                        now valid less the hit that leaves stage F,
                                                        known early in the cycle. Walk start and the
                                                        two allocations only choose among it, one
                                                        more, one less and two less.
``alb_enable`` to the walk slot gates       -85.2       A slot's gate enable is "walk offered and slot
                                                        idle, or slot answered", all from registers.
``tf_rsp_id`` to the walk's response gate,  -81.4,      Each slot keeps an "issued" and an
``slot_state`` and                          -52.0       "outstanding" flag, which read only the
``event_stray_response``; ``tf_req_ready``              fetch request register and the fetch ports,
to ``slot_state``                                       so they can stand beside the ``tf`` pins. The
                                                        slot state no longer reads the fetch ports,
                                                        and the response gate opens on
                                                        ``tf_rsp_valid`` alone.
``u_alb.w_key`` to ``u_alb.fill_eax_word``  -63.1       The fill register takes the EAX word as read,
                                                        and the chosen way's slot is replaced in the
                                                        write cycle from registers.
==========================================  ==========  ==============================================

``alb_enable`` itself is not duplicated. It is the second stage of a two-flop synchronizer, and a copy
would be a second flop sampling the same first stage, which two consumers could see resolve apart. Its
fan-out is left to placement and repair.

Synthesized at 1,111 ps and timed with ideal clocks at SS, the grade's netlist has no failing endpoint,
against -77.3 ps for release 1.1's RTL synthesized the same way, for 3.8 um2 more cell area and 11 more
flops. The new registers each carry an assertion. The grade must match release 1.1 at every output on
every edge, and ``make lockstep`` checks exactly that: the unchanged bench drives the grade while release
1.1 runs beside it on the same inputs. The unit benches, their mutants, the proofs and the four-state check
run on the grade's RTL.

Clock tree
~~~~~~~~~~

Release 1.1's ``clk`` tree has 106.0 ps of skew at SS (insertion 336.6 to 442.7 ps). The grade's tree
must reach every ``clk`` sink, macros included, within 55 ps at SS as the clock report of the hand-off
reports measures it. The plan is a trunk from the north clock pin over the cluster, clock gates placed
beside the register groups they drive, the gated and free branches balanced against each other, and the
macro clock pins in the same balance. A gate's clock pin comes before its branch, so the logic into a
gate's enable loses that branch's delay. In release 1.1 the walk's slot and response gates stood 107 to
133 ps ahead of the registers' mean, which is most of the fetch return's loss. A gate beside its
registers has a short branch behind it and gives most of that back. The trunk rule holds through the
ECO, and the trunk nets that the ECO reroutes are routed under it.

As built (flow/clock_tree.tcl, run grade-900). The trunk is an H-tree of buffers from the north clock
pin down to eight tap regions over the core; each tap region has one net for its free registers
(``clk_free_N``) and one for its clock gates (``clk_gates_N``). A clock gate whose registers lie in
more than one region is copied once for each region that holds enough of them, and a copy with too
many registers is split again, so that every gate stands beside its group: the 114 gates of ``clk``
became 232. Gate copies share the enable and test-enable nets of their original, so the function is
unchanged, and sign-off's equivalence check compares the final netlist with the RTL. The nine SRAM
clock pins hang on the trunk through buffers of their own, and balance buffers (BUFx2) hold each
region's gated and free branches to the same mean arrival. The tree builder then builds only below
the listed tap and gate nets. No group is placed early or late on purpose. After the tree, the SS
arrivals span 387.4 to 421.7 ps over all 10,384 ``clk`` sinks (34.4 ps), with every SRAM within 7 ps of
the registers' mean; at global route 42.7 ps. Each buffer and split gate of the tree drives a net named
``NAME_net``, apart from its own name, since a flat netlist has one name space for both and sign-off
finds a net that bears a cell's name without its parasitics. The ECO mends a register clock pin over
the slew target with a copy of its leaf driver beside the register, at the tree's depth, not with a
buffer in series. In run grade-900 (run2) the finished database has 31.2 ps of skew at SS (370.8 to
402.0 ps) and 27.8 ps at FF, every SRAM within 9.1 ps of the registers' mean at SS.
