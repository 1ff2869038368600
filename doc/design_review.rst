Design review
=============

The architecture plan was reviewed before design work by reviewers who had no part in it, working concrete
cases through it. A second reading of the plan and the requirements added four cases (R1 to R4), and a
reading of release 1.0 added R5, which release 1.1 fixes. The plan of the 900 MHz grade was read the same
way, which gave G1 to G5. A second reading of the grade's own plan by a reviewer who had no part in it
gave V1 to V10, and the first run of the locked bench at the grade's period gave G6. Each row
gives the failing case, how the design answers it, and the bench run, model or flow run that covers it.
Bench runs are named by their plusargs in design.json. The Murphi models are described in models/README.rst.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR1
     - high
     - Only the list origin was held, so a walk that skipped the designation fetch could not check the ALEN
       against the list length and returned an ASCE where ALEN translation was due.
     - The whole designation (origin and length) is held for each thread and list, and the ALEN is checked
       against the held length.
     - bench ``test=review`` (out-of-range ALEN after a successful walk on the same list); unit bench
       ``lart_alb_tb``
   * - DR2
     - high
     - A walk that fetched the DUCT before a CR2 load wrote the old designation after the purge had cleared
       it, and younger requests walked the previous list.
     - The held-designation write is an install and is dropped when the walk is purged; a clear wins over a
       write on the same edge.
     - bench ``test=review`` (CR2 and PALB during the first fetch, then a younger request); Murphi
       ``lart_messages`` and ``lart_pipeline``
   * - DR3
     - high
     - A purge epoch counter wrapped under an unbounded L1 miss, and a fill written on the purge's own edge
       survived.
     - A purged bit in every stage, queue entry, walk slot and pending fill; an install is dropped when it is
       set or a purge is accepted in the same cycle.
     - bench ``test=purge`` (300 back-to-back purges on a held-off fetch, purge at every edge around a
       fill); Murphi models
   * - DR4
     - high
     - A micro-ALB fill overwrote the entry that a lane had hit in stage C before stage S selected its data.
     - A lane whose hit entry was written at the edge ending stage C counts as a miss.
     - bench ``test=review`` (keys cycling through a full micro-ALB); unit bench ``lart_ualb_tb`` (exact
       same-edge case, which the ports cannot force)
   * - DR5
     - medium
     - Slow results starved behind micro-ALB hits on both lanes.
     - Lane ready drops free a result port three edges later; see R3 for the bound.
     - bench ``test=review`` (sustained dual-lane hits with a main-ALB hit and a walk)
   * - DR6
     - medium
     - The main ALB held two entries with one tag after a purge or an enable toggle.
     - The fill reads the set's tags and rewrites a matching way; a re-lookup rereads the held designation;
       an enable change is a purge.
     - bench ``test=review`` and ``test=purge`` (same ALET twice after a purge, enable toggled in traffic);
       Murphi models
   * - DR7
     - medium
     - Handshake outputs stayed high for two or three edges after ``rst_n`` fell.
     - The reset synchronizer asserts asynchronously and forces ``reqN_ready``, ``resN_valid`` and
       ``tf_req_valid`` low at once.
     - bench ``test=reset_core`` (``rst_n`` in mid-traffic, no transfer after it falls)
   * - DR8
     - low
     - A response for an idle walk slot was not rejected.
     - Such responses are ignored and counted in ``STRAY_RESPONSES``.
     - bench ``test=review`` and ``test=walks`` (stray responses)
   * - DR9
     - low
     - The list origin was taken as 25 bits, so entries of lists over 512 entries were fetched 64 bytes off.
     - The origin is 24 bits in 128-byte units.
     - bench ``test=review`` (list of 1,024 entries, ALEN 8 and a high ALEN)
   * - DR10
     - low
     - 8 um macro channels were 64% full with capture flops and hold buffers.
     - Channels of about 10 um.
     - floorplan check ``make check-floorplan`` (channel width and density)
   * - DR11
     - low
     - The outline quoted for 52% utilization gave 48.9%.
     - The core is sized from the counted cell area.
     - floorplan check ``make check-floorplan`` (starting utilization)
   * - DR12
     - low
     - The north edge needs about 100 pins, not 90.
     - Corrected; the RTL has 99 north-edge pins.
     - floorplan check ``make check-floorplan`` (pin sides and order)
   * - R1
     - high
     - A request X waiting for walk W was purged by a CR2 load; a younger walk installed the new list as
       held; when W ended, X reread the held designation and was translated through the new list.
     - A waiting request whose purged bit is set neither rereads the held designation nor repeats the
       lookup; it walks from its own snapshot and installs nothing.
     - bench ``test=review`` (the case as stated); Murphi ``lart_pipeline`` with the reread rule broken
       shows the counterexample
   * - R2
     - high
     - ``arn`` 0 was translated through the contents of access register 0 instead of as ALET 0.
     - A request with ``arn`` 0 always uses ALET 0; stated in the interface specification and the
       reference model.
     - bench ``test=exceptions`` and ``test=review`` (AR 0 holds 00010005 hex)
   * - R3
     - medium
     - Slow results could arrive up to four times faster than ports were freed, so a queue sized from the
       stated bound overflowed and a result was lost.
     - A lookup starts, and a walk ends, only with slow-queue room reserved; with two or more waiting, one
       lane's ready drops every cycle. A result with j ahead of it leaves within 4 + j edges (11 at most).
     - bench ``test=review`` (eight cycles of main-ALB hits then micro-ALB hits on both lanes; worst wait
       printed as ``FIGURE slow_result_wait``); assertions in ``lart_result``
   * - R4
     - medium
     - An execution-unit write in the first edge after its own reset release was dropped by this block's
       still-active synchronous reset.
     - The execution unit keeps ``arwN_valid`` low for the first four ``clk`` edges after ``rst_n`` rises;
       an assertion in ``lart_arf`` flags a write while in reset or in the two cycles after.
     - bench ``test=reset_core`` (writes from the fifth edge on); unit bench ``lart_control_tb`` shows the
       assertion firing on edges 1, 3 and 4
   * - R5
     - medium
     - The EAX word had no parity, so an upset in it was never counted. The feared case, a flipped bit
       that makes a private entry's stored EAX equal the current CR8 EAX, cannot arise from one upset:
       a load of CR8 purges both levels, so a valid private entry's EAX already equals its thread's EAX,
       and an upset only turns its hits into misses.
     - Bit 62 of each way's tag word holds the parity of its EAX slot, written by the fill. A mismatch in W
       is a parity error of that way (no hit, valid bit cleared, counted, sticky bit set). A fill writes the
       other ways' slots back as read, so their upsets stay visible.
     - bench ``test=parity`` (an upset in each way's slot; a private entry whose slot equals the current
       EAX but disagrees with its parity bit, which hits on release 1.0; an upset in another way's slot
       across a fill of the same set)
   * - G1
     - high
     - The grade's bench was to be locked in release 1.1's patched form, while the project keeps release
       1.0's bench files with ``eco/eax_parity_bench.patch``. The lock check would fail, and once the
       patched files were copied in, ``make eco-source`` would find the patch applied and stop, so release
       1.1 would no longer rebuild.
     - The lock holds the bench as the project keeps it: release 1.0's ``tb/`` files, the macro model and
       the patch. The grade's bench is the patched copy that ``make eco-source`` writes.
     - CI's lock check on every landing; the clean-checkout ``make signoff``, which rebuilds release 1.1
   * - G2
     - high
     - The floorplan sized the core from the netlist at 52% and its check held the start to 52.0 +/- 0.5%.
       A faster synthesis with 2% more cell area (7,393 um2) gives a 22,256 um2 die, which breaks the
       frozen outline and the die goal, or in a fixed die a 52.7% start, which breaks the check.
     - The grade takes release 1.1's die from its settings and places the pins with the same script. The
       start follows from the netlist, with a ceiling of 55% that the floorplan stage and its check hold.
     - the grade's floorplan check (starting utilization against 55%, die against release 1.1's)
   * - G3
     - medium
     - The only locked bound on the outline was the 800 MHz ceiling of 22,100 um2. A netlist 0.8% larger
       gives 210.222 x 105.030 um (22,080 um2), which passes it while every pin moves.
     - The die-area goal of the grade is the die's own 21,960.6 um2 (21,960 to 21,961), and the grade's
       sign-off freezes ports, pins, pin order and outline against release 1.1's final database.
     - sign-off's goals and frozen checks on the grade
   * - G4
     - medium
     - Budgets scaled with the period (444 to 587 ps) would have moved 56 to 73 ps of every crossing onto
       neighbours whose routes to these pins do not change. A load/store unit closed to the specification's
       500 ps would then miss by 56 ps (500 + 627 + 40 against 1,111), unseen by the block's sign-off.
     - The grade keeps the specification's absolute budgets.
     - sign-off's sdc and slack checks on the grade
   * - G5
     - low
     - At 1,111 ps the fetch return loses 139 ps of port slack on release 1.1's database (``tf_rsp_id[1]``
       from +59.6 to -81.4 ps). A register after the pins would move the walk timing that the bench
       checks, and the pins are frozen.
     - The plan lists each interface's slack at 1,111 ps. The fetch return is closed inside its cycle:
       the walk's response gate beside its registers, and the id decode and slot enables duplicated
       for the response side.
     - the port table of the grade's timing report; sign-off's slack check on the grade
   * - G6
     - high
     - The locked bench's ``apb`` and ``parity`` runs fail at 1.111 ns on release 1.1's unchanged RTL
       (``STATUS 00000001 after core reset``; ``parity trial 1: no parity error counted``). They wait in
       ``clk`` ticks for effects that cross to the fixed 10 ns ``pclk``, and both pass at 1.25 ns. A grade
       that is release 1.1 cycle for cycle cannot pass them, and sign-off then measures neither coverage
       nor mutants on the grade.
     - The four items stand in signoff/pending with this reason. ``make lockstep`` shows the grade equal
       to release 1.1 at every output up to the bench's stop at 1.111 ns, and over both runs in full at
       1.25 ns.
     - sign-off's bench check on the grade (``SIGNOFF OPEN`` on these rows); ``make lockstep``
   * - V1
     - high
     - The specification's starting utilization is 52%, and the grade's ceiling of 55% would relax it.
     - The grade's die is fixed, and its netlist starts at 52.01% (7,249.5 um2 of cells), within the
       half point that release 1.1's check allowed. The 55% ceiling of the grade's speed-grade plan
       stands in the floorplan stage and check as the bound, and the start is reported.
     - the grade's floorplan check; the grade's run record
   * - V2
     - high
     - A queue-free count built from the registered hit vector alone would count a hit that the rewrite
       check turns into a miss in S, leave the count one high and let a thirteenth miss overflow.
     - The free count is the count of valid entries less the entry that leaves F, with every allocation
       of the cycle applied. An assertion holds it equal to the entries, and ``req*_ready`` is compared
       with release 1.1 on every edge.
     - proof ``alb_reservation`` and its broken variant ``queue_free_stale``; ``make lockstep``
   * - V3
     - high
     - A gate beside its registers still leads them by its branch, so moving the walk's response gate
       alone would close the fetch return only in the best case.
     - The response gate opens on ``tf_rsp_valid`` alone, and the slot state no longer reads the fetch
       ports. The pin-dependent logic is the per-slot "issued" and "outstanding" flags on the D side of
       flops clocked from the free tree.
     - the port table of the grade's timing report; sign-off's slack check on the grade
   * - V4
     - medium
     - Registering the EAX fill select could add a macro cycle or use stale replacement state, and a later
       request could then miss where release 1.1 hit.
     - The way choice is unchanged and made in W as before. Only the merge of the chosen slot moves to the
       write cycle, from the word as read and the registered choice, so the fill writes the same word in
       the same cycle.
     - ``make lockstep`` (every output, every edge, all bench runs)
   * - V5
     - medium
     - Copies of ``alb_enable``, the output of a synchronizer, could resolve apart or lag a purge by a
       cycle, and a keep attribute on a wire does not stop Yosys from merging equal flops.
     - ``alb_enable`` is not duplicated. Its fan-out is left to placement and repair.
     - sign-off's crossings check on the grade
   * - V6
     - medium
     - The unchanged bench compares the grade with its reference model, not with release 1.1, so a
       difference that the model tolerates would pass.
     - ``make lockstep`` runs the bench on a DUT that holds both designs and stops on the first edge at
       which any output differs. A negative case drops an event count in one copy and must stop there.
     - ``make lockstep`` in CI, with its cases
   * - V7
     - medium
     - The budget table left out the port buffer, the OCV derate on the launch insertion and the offset of
       a port register from the mean arrival, which leave about 320 to 350 ps for ``tf_req_*``.
     - The plan lists those terms, and the port registers stand beside their pins. The mean is the grade's
       own, computed when the SDC is read on its tree.
     - the port-register table of the grade's timing report
   * - V8
     - medium
     - The grade's plan said nothing of power and IR drop, which grow with the clock (9 x 3.375 mW in the
       macros).
     - The hand-off reports take 3.375 mW a macro and the bench's workload at 1.111 ns, and IR drop keeps
       its 3% limit a rail. The block is signed off flat and takes the whole 3%, as release 1.1 does.
     - sign-off's power and ir checks on the grade; ``make reports``
   * - V9
     - medium
     - Only five path groups of 217 failing endpoints had a stated fix, and a clock gate that drives
       registers in several channels cannot stand beside all of them.
     - The rest is left to the tree, placement and repair, judged at global route before detailed
       routing. Gates are placed at the centre of their registers.
     - sign-off's slack check on the grade; the grade's run record
   * - V10
     - low
     - The SLVT share, the crossings' bounds, the scan-enable budget into clock gates, the macros' place in
       the tree and the grade's relation to the ECO rules were not stated.
     - SLVT is held to 32% by the floorplan check, the crossings are bounded to one core period (1,111 ps)
       in the grade's SDC, ``scan_en`` is held low in ``func`` and timed in ``shift``, the macro clock pins
       are balanced with the registers, and the grade is a new implementation from synthesis, whose RTL
       changes stand as patches in ``grade/``.
     - sign-off's sdc, exceptions and clocks checks; the floorplan check
