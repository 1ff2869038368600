# Lleida-ART

Lleida-ART is the access-register translation unit and ART lookaside buffer (ALB) of a mainframe-compatible
server core, hardened as one flat block `lart` on ASAP7's reduced seven-layer stack (M1 to M7) at 800 MHz.
It takes two translation requests a cycle from the load/store unit, reads the access registers of two SMT
threads, and returns an ASCE or a program-interruption code on two result ports. Translations are cached in
a 16-entry micro-ALB in flops and a 512-entry, four-way main ALB in nine 128x64 SRAM macros, and misses
are walked through the DUCT, access list, ASTE and authority table over a 128-bit table-fetch port.

The block is one design in two speed grades, both built with three RTL mends of release 1.1
(eco/mends_rtl.patch, runs/mends.rst): a main-ALB fill takes an invalid way before the tree-PLRU
victim, `presetn` no longer replays a finished purge command, and no functional assertion fires in
scan shift. `lart` at 800 MHz is laid out from synthesis by release 1.0's flow, from its commit, on
this commit's 800 MHz sources (release 1.1's with the mends), in release 1.1's die of 209.628 x
104.760 um with every pin where release 1.1 put it (`make lart`, run mends-800c). `lart_900` at 900
MHz is release 1.2: the same function cycle for cycle at every port, in the same die and pins, built
by the flow of this commit with the grade's settings (flow/config.mk) from the 800 MHz grade's
sources and the grade's RTL changes (grade/lart_900_rtl.patch), with a clock tree of its own (run3).
Release 1.1, without the mends, stays frozen and is rebuilt from its own commit.

![lart, 800 MHz grade with the mends, run mends-800c](runs/lart-800-final.png)

The picture is the 800 MHz grade's final database (run mends-800c). The grade's runs are recorded in
runs/grade-900.rst and, for run3 on the mended sources, in runs/mends.rst; below are run3's final
database's cells by unit (`make reports`), and its routed layout is runs/grade-900-final.png.
Release 1.1's final database against release 1.0's is runs/release-1.1-eco.png.

![lart_900 cells by unit, run3](runs/grade-900-units.png)

## Releases

| release | commit | run record | verdict |
| --- | --- | --- | --- |
| 1.0 | 46270c9 (flow inputs of 771b07a, plus the run's records) | runs/release.rst | `SIGNOFF PASS`, 29 checks with the release bars |
| 1.1 | 3328dc1 (flow inputs), plus the run's records | runs/release-1.1.rst | `SIGNOFF PASS`, 31 checks with the release bars, frozen among them |
| 1.2 (`lart_900`) | not released | runs/mends.rst (run3, flow of 916b892, mended sources) | not signed off: `SIGNOFF OPEN lart_900`, 25 passed and no check failed; open only the locked bench's apb and parity runs (bench, coverage, mutants, gatesim), listed in signoff/pending, so `--release` cannot pass |

Release 1.0 was signed off on the database that run release built from synthesis. Release 1.1 adds
parity over each main-ALB entry's EAX (review row R5). It was made as a functional ECO on release 1.0's
routed database, with every cell of release 1.0 kept in place: rtl/, tb/ and sim/ hold release 1.0's
sources, and eco/ holds the release 1.1 changes and the three mends as patches that `make eco-source`
applies to a copy in build/eco. `make release-1.1` exports release 1.1's commit under build/release-1.1
and builds it there by its own make, on release 1.0's build (`make base`, an export of commit 46270c9).
The 800 MHz grade with the mends is not a release. `make lart` exports commit 46270c9 again under
build/lart-800, puts build/eco's sources, this commit's floorplan script and the fixed-die settings
of flow/lart_800.mk into it, and runs that flow from synthesis. Release 1.2 is the 900 MHz grade:
grade/ holds its RTL changes to the 800 MHz grade's sources, `make grade-source` applies them in
build/grade-900, and the flow of this commit builds it from synthesis in build/flow-900.
signoff/lart.toml signs off the 800 MHz grade and signoff/lart_900.toml the 900 MHz grade, each frozen
in ports, pins, pin order and outline against release 1.1's final database. Release 1.1 signs off by
its own commit's configuration in its export (`make signoff-release-1.1`).

The 800 MHz grade was first to take the mends as a functional ECO on release 1.0's database, as
release 1.1 was made. That ECO did not close (runs/mends.rst) and no build or CI step runs it now. Its
patch generator flow/eco_patch.py, its cases under tests/cases/eco_patch (`make
check-eco-patch-cases`) and the ECO target run at commit ba79767 (`make lart` there).

## Targets

The 800 MHz grade's figures come from run mends-800c (runs/mends.rst): release 1.0's flow with this
commit's floorplan script and flow/lart_800.mk, on the mended sources at eight threads, signed off by
`make signoff-lart` on the flow of this commit (`SIGNOFF FAIL lart`, 28 passed, rtl failed and now
pending). The 900 MHz grade's come from run3 (runs/mends.rst): the flow of commit 916b892 on the
mended sources, in a fresh build folder at seven threads, signed off by `make signoff-lart_900`
(sign-off OPEN, no check failed; the limits at 1.111 ns). Release 1.1's figures come from run
release-1.1 (runs/release-1.1.rst): a fresh clone with an empty build folder and eight threads,
which rebuilt release 1.0 from its commit, patched it and signed it off. Release 1.0's are in
runs/release.rst. signoff/pending holds the 800 MHz grade's rtl row and the 900 MHz grade's rows of
the locked bench's apb and parity runs. Every path through an SRAM rests on its typical-only Liberty
with a 10% derate.

| target | limit | lart (mends-800c, mended) | lart_900 (run3, mended) | release 1.1 | from |
| --- | --- | --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 800 MHz (900 MHz for the grade), 5% OCV, 40 ps uncertainty | slack >= 0 | +53.3 ps (`tf_rsp_id[0]` into the walk's response-gate enable) | +26.4 ps (a request-stage gate enable into `u_req.g_stage_r[0].asce[60]`) | +28.6 ps (apb_purge into an event counter) | sign-off slack |
| hold at SS and FF | slack >= 0, about 5 ps left at FF | +8.2 ps at FF, +25.0 ps at SS, both modes | +8.1 ps at FF, +23.1 ps at SS, both modes | +8.3 ps at FF, +23.2 ps at SS, both modes | sign-off slack |
| scan shift mode, every corner | slack >= 0 | setup +930.5 ps at SS, hold +8.2 ps at FF | setup +832.3 ps at SS, hold +8.1 ps at FF | setup +913.5 ps at SS, hold +8.3 ps at FF | sign-off slack |
| routed without violations | none | 0 router markers after both ECO rounds; sign-off routing passed | 0 router markers after the ECO and eco-slew rounds; sign-off routing passed | 0 router markers after both ECO rounds; sign-off routing passed | sign-off routing |
| DRC and LVS | no class beyond a stock block's | LVS passed; nothing beyond the stock rules at the default seed (27,251 markers in 14 of them); `make drc-cover` not run | LVS passed; nothing beyond the stock rules at the default seed (26,594 markers in them), and 18 seeds that drew 186 of the 231 windows all passed (`make drc-cover`) | LVS passed; nothing beyond the 16 stock rules in any window drawn: 26,377 markers in them at the default seed, and 18 seeds that drew 192 of the 231 windows all passed | sign-off drc and lvs, `make drc-cover` |
| slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 0 misses | 0 misses | 0 misses | sign-off electrical |
| register clock-pin slew at TT | at most 60 ps | 41.7 ps worst | 41.0 ps worst | 41.4 ps worst | sign-off clocks |
| die area (goal) | at most 22,100 um2 | 21,961 um2, release 1.1's outline (frozen check passed) | 21,961 um2, release 1.1's outline (frozen check passed) | 21,961 um2 (209.628 x 104.760 um), the same outline | sign-off goals, frozen outline |
| micro-ALB hit latency (goal) | at most 5 cycles | 4 | 4 | 4 | sign-off bench and goals |
| main-ALB hit latency (goal) | at most 8 cycles | 7 | 7 | 7 | sign-off bench and goals |
| micro-ALB throughput | 2 per cycle | 2 | 2 | 2 | sign-off bench |
| main-ALB throughput | 1 per cycle | 1 | 1 | 1 | sign-off bench |
| instances | about 48,000 (ceiling 96,000) | 51,678 after synthesis, 57,151 final | 51,722 after synthesis, 57,571 placed | 51,572 after synthesis, 57,055 placed (136 added by the ECO, 41 removed) | sign-off size |
| utilization | starting 52% | 52.07% of the core less macros and halos at the start (ceiling 55%); the final figure was not measured (`make reports` not run) | 54.3% of the core less macros and halos (52.06% at the start, ceiling 55%) | 54.0% of the core less macros and halos | `make reports` |
| SLVT share | at most 32% | 10.1% of the final cells | 10.3% of the final cells | 9.9% of the final cells | floorplan check |
| outline | 2:1, long edge south | 209.628 x 104.760 um, release 1.1's | 209.628 x 104.760 um, release 1.1's | 209.628 x 104.760 um, unchanged | floorplan check, frozen outline |
| grid on M6 and M7 | at most 25% of tracks | 12.6% and 13.0% | 12.6% and 13.0% | 12.6% and 13.0% | floorplan check |
| no shape above M7 in the GDS | none | none | none | none | GDS layer check |
| static IR drop | at most 3% per rail | 1.44% on VSS (10.1 mV), 1.25% on VDD (8.7 mV), with 3 mW a macro | 1.61% on VSS (11.3 mV), 1.40% on VDD (9.8 mV), with 3.375 mW a macro | 1.44% on VSS (10.1 mV), 1.25% on VDD (8.7 mV), with 3 mW a macro | sign-off ir |
| power on the workload at TT | none set | 54.5 mW at 800 MHz | 62.3 mW at 900 MHz | 54.6 mW, 47.6 mW of it in the macros | sign-off power |
| clk skew at SS (grade) | at most 55 ps, all clk sinks | not a target of this grade; 72.1 ps (369.3 to 441.4 ps) by the flow's final clock report | 42.7 ps (380.2 to 422.9 ps) | 106.0 ps (336.6 to 442.7 ps) | `make reports` clock report |

The die-area goal is the outline that the synthesized area and the nine macros give at the starting
utilization; closure was done inside it, and release 1.1 keeps it.

## Status

The three mends are closed in the RTL of both grades, each with a unit case that fails without it
(`make units`, runs/mends.rst), and both grades are laid out with them.

The 800 MHz grade `lart` is run mends-800c: release 1.0's flow, from synthesis, on the mended
sources in release 1.1's die and pins (`make lart`). `make signoff-lart` ends `SIGNOFF FAIL lart` with 28 checks passed and one failed, rtl, so the
800 MHz grade with the mends is not signed off. Setup (+53.3 ps at SS) and hold (+8.2 ps at FF) at
sign-off, frozen ports, pins, pin order and outline against release 1.1, equiv, bench, coverage,
mutants, gatesim, crossings, electrical, clocks, routing, drc at the default seed, lvs, ir and power
pass, as do the project's own checks (floorplan, GDS layers, scan shift through all nine chains,
four-state) and the views check of `make views` (pin list equal to release 1.1's). The rtl check
leaves registers of the same names in the RTL and in the final netlist without a partner
(`u_alb.valid_bits`, `u_alb.entry_older`, `tf_req_id`) and then counts what they feed as different.
It counts 10,181 registers in the RTL, where Yosys elaborates 10,436 and the netlist holds 10,421.
We take this for a fault of the check, and signoff/pending lists it with a reason that starts with
'tool:'. With that row, `signoff run signoff/lart.toml --only rtl` reads `OPEN rtl`; the full run
was not repeated after the row was added. Our own stand-in is the lockstep check's netlist mode (`make lockstep-netlist`), which runs
the bench's tests on the RTL and the final netlist side by side and compares every output on every
edge. On run mends-800c's final netlist its 24 runs (the twelve tests, each with the registers
filled with zeros and with ones at the start, the netlist driving the bench) found no difference at
any of the 22 output ports on any edge. equiv also proves the final netlist equal to the synthesized one. Not run on this
layout: `make drc-cover`, `make reports` and `signoff run --release`.

The 900 MHz grade `lart_900` (release 1.2) is built with the mends from synthesis to GDS in
build/flow-900 (run3) and is not signed off: `make signoff-lart_900` ends `SIGNOFF OPEN lart_900`
with 25 checks passed and none failed. Closed for the grade: the lock copy, the feasibility record,
the plan and review rows G1 to G6 and V1 to V10, the fixed die and pins (frozen against release
1.1), the RTL changes with the lockstep check, the clock tree from the plan (42.7 ps of clk skew at
SS against 55 ps, by the clock report of `make reports`), detailed routing and every ECO stage with
0 router violations, setup (+26.4 ps) and hold (+8.1 ps) at sign-off, electrical, routing, drc at
the default seed and on 18 further seeds, lvs, ir, power, equiv and rtl, the project's own checks
(floorplan, GDS layers, scan shift, four-state), `make trunk-count` (0 trunk wires changed without
the rule), `make views` (check passed, LEF pins equal to release 1.1's) and `make reports`. Open for
the grade: the locked bench's apb and parity runs, which fail at 1.111 ns on the 800 MHz grade's RTL
too and stand in signoff/pending (bench, gatesim, coverage, mutants; review row G6), so `signoff run
signoff/lart_900.toml --release` cannot pass with nothing pending and release 1.2 is not made; and
`make drc-cover`, whose 18 seeds all passed on run3's database but drew 186 of the 231 windows, so
the target fails on coverage as it does for release 1.1.

CI checks the 900 MHz grade's RTL (lock, design, bench, coverage, mutants, with the pending rows),
the 800 MHz grade's lock and design, the unit benches, the lockstep check and the grade's flow
through global placement with `--early`. It leaves routing, the ECO stages, sign-off in full, the
views and the reports to `make signoff`, `make views` and `make reports`.

Release 1.1, rebuilt from its commit in a fresh build beside the grade, passed its own commit's
sign-off in its export (`make signoff-lart` at commit ba79767, `make signoff-release-1.1` now:
`SIGNOFF PASS lart`, 30 checks, and its own checks) and `signoff run signoff/lart.toml --release`
in its export (`SIGNOFF PASS lart`, 30 passed, nothing pending for lart; the lock check reads N/A
there, since the export has no lock beside it; runs/release-1.1.rst).

Closed: the specifications and the review table, the Murphi models, the full-size RTL, the testbench
(coverage 100% of lines and branches), the proofs of the slow-result reservation, the constraints for
both modes, the flow from synthesis to GDS as make stages, the hand-off views with their own check, the
hand-off reports, sign-off of release 1.0, and release 1.1. For release 1.1 the specification, the
review row R5 and the bench came first; `make signoff` on a fresh clone then rebuilt release 1.0
from its commit, patched, repaired and finished it, and ended `SIGNOFF PASS` with all 30 checks that
had something to judge, frozen among them (runs/release-1.1.rst). The project's own checks in the
same target passed on that database: the floorplan check (18 items), the GDS layer check, the scan
shift simulation through all nine chains and the four-state reset check. `signoff run
signoff/lart.toml --release` on the same database, with signoff/pending empty, ended `SIGNOFF PASS`
with 31 checks, the record of runs/signoff.csv among them. On commit 9a7f123, in the same clone,
`make signoff SIGNOFF_RECORD=--release` found every stage up to date and ended `SIGNOFF PASS` again,
with the project's own checks passing.

Open for release 1.1: nothing in its pending list. Three of the 557 clock-trunk nets have wires that release 1.0's ECO
routed without the trunk rule, and release 1.1 leaves them so (`make trunk-count`), because the ECO
stage still takes the rule off before it routes. Sign-off's drc ran on 18 seeds whose windows cover 192 of the die's 231 windows (83.1%), and every one passed; `make drc-cover` still fails, because no seed of 40 probed drew the other 39 windows, which lie over the macro rows, down the east edge and at the south-west corner.

The RTL of release 1.0 was frozen at commit 430bc7d and changed once after that, in commit a04a8cf.
Release 1.1 changes it only through eco/eax_parity_rtl.patch. Sign-off's bench, coverage, mutants,
equivalence and RTL checks passed on the patched RTL and on the final netlist.

Known weaknesses:

- The grade's ECO can still put a buffer in series at a slow register clock pin when a port drives
  its clock net; in run2 no pin needed it. flow/eco_slew.tcl repeats six lines of flow/eco.tcl's
  clock-pin copy (the clamped placement of the copy); sharing them would change an input of the ECO
  stage and rerun it.
- The hand-off reports' activity run builds the netlist simulation with Verilator's gate
  optimization off (-fno-gate), since Verilator 5.046 stops in V3Localize on the grade's placed
  netlists with it; the cause inside Verilator was not found.

- Three mutants of rtl/lart_alb.sv survive sign-off's mutants check, which runs only the top-level
  bench: two in the slow-result reservation (survivors 31 and 97 on the 800 MHz grade's sources) and
  one in the tree-PLRU update (survivor 14, the root bit stuck at 1). The last survives since the
  mends, because a fill now takes an invalid way first and the bench rarely fills a fifth key into a
  full set. The main-ALB unit bench (`make unit-lart_alb-mutants`) catches all three, the PLRU one
  by its case 10. The proofs of `make proofs` (runs/proofs.rst) show that the reservation mutant
  that miscounts the reserved lookups (survivor 31, numbered 32 there on release 1.1's sources) loses no slow result, so it changes only timing
  at the block's outputs. For the one that lets a walk end without room (survivor 97) it is not
  decided whether the block can lose a result. No proof checks result values. Case 10 reads the way
  of each fill from the tag macros, since the specification does not say which invalid way a fill
  takes, and it separates the PLRU mutant only because the fills take ways 0 to 3 in order.
- The Murphi models abstract the RTL (one thread, folded table fetches, a slow queue of two or four).
  They carry the RTL's direct walk result and reread at wake, but leave out the wake when the walk slot
  is idle and the walk end that does not wait for the fill port (models/README.rst).
- The bench predicts hits and walks exactly only in serial phases with few keys; after mixed traffic it
  checks results but not where they came from.
- The four-state check simulates a Yosys-elaborated copy of the RTL, because Icarus cannot read some of
  its variable indices into packed arrays.
- Parity finds one upset bit in a macro word; an even number of upsets in one word goes unseen. Since
  a CR8 load purges both levels, one upset EAX can only turn hits into misses, so the bench makes the
  case of a private entry whose EAX equals the current one but not its parity bit by inverting the
  parity bit (bit 62 of the tag word), not by an upset of the EAX slot.
- The 800 MHz grade's layout (run mends-800c) is made by release 1.0's flow, whose ECO stage takes
  the clock trunks' double-spacing rule off every trunk net before it routes. Of its 576 trunk nets,
  571 keep the wires of detailed routing, one (`clknet_0_u_alb.g_entry[2].entry_clk`) was rerouted
  without the rule and four were not touched (flow/trunk_count.py on its route and ECO databases).
  Its clk skew at SS is 72.1 ps by the flow's final clock report; `make reports` was not run on it.
- `make lockstep-netlist`, which stands in for sign-off's rtl check on the 800 MHz grade, compares
  the final netlist with the RTL only in the states that the bench's runs reach, and only at the
  output ports (scan_out aside). It is a simulation, not a proof. In the runs that start with every
  register at one, synthesis's recoded state machines and the result ports' unreset registers start
  differently, so a port may differ there only where the RTL's own value depends on the fill; the
  runs that start at zero are compared strictly.
- Verilator's DFG optimization, on by default in 5.046, changes the RTL's choice of the queued
  main-ALB miss at the head (`u_alb.head_entry`) from 3,930 ns in the workload run; with `-fno-dfg`
  or with tracing on, the RTL agrees with the netlist at every register probed. The netlist mode of
  the lockstep check builds with `-fno-dfg`. The top-level bench, the unit benches and the RTL
  lockstep mode still build with it, and whether this is a Verilator miscompile of the
  `entry_older_next` update in rtl/lart_alb.sv was not settled.
- The unit cases of the mends see the main ALB's residency from outside (walks, fetches, hits), not
  the way that a fill took; the top-level bench counts purges by the PURGES counter and does not
  cover a `presetn` that meets a `PURGE` command still on its way, and its shift case is only as
  strict as the RTL's own assertions, in a simulator without X.
- flow/eco_patch.py matches an unnamed state register by its input values under each candidate's
  name. No check case covers that path; it ran only in the 800 MHz grade's ECO attempt of run
  mends-800 (commit ba79767), which no build uses now.
- Release 1.1's functional patch is found by random simulation (flow/eco_patch.py): endpoints that differ on eight
  sets of 65,536 values, nets matched by equal values, and the patched netlist checked on four further
  sets. Only sign-off's equiv proves the result, on the final netlist.
- The macro Liberty is typical-only and the macro has no layout in the kit, so every figure through it is
  an estimate and the macro is a black box in DRC and LVS. The kit has no device-level LVS deck.
- Sign-off's DRC deck has checked 192 of the die's 231 windows over 18 seeds (run release-1.1); the
  other 39 were drawn by none of 40 probed seeds, and why was not traced.
- The ECO's detailed route can stop on a pin with no access point (DRT-1231). The stage then frees
  that net and routes again, up to six times. It happened in a trial on the routed database of run
  next-trunk and in the third round of the closing run's ECO rerun, not in run release.
- The ECO stage routes without the clock trunks' double-spacing rule (see the implementation plan,
  section Clock tree). Three of the 557 trunk nets carry wires from release 1.0's ECO, which follow
  the layers' own spacing only; whether they lie closer than double spacing to another wire was not
  checked. runs/release.rst gives 79 for the same ECO by a count that is not recorded.
- The abstract LEF obstructs all of M7, supply straps included, so the chip can reach the block's
  supplies only at its M7 pins. The Liberty models are for mode func only and carry no OCV derates.
  `rst_n` and `presetn` have a setup arc against their clocks and no hold arc, and nothing in the
  views check confirms that the arc's flat path ends at the reset synchronizer.
- In shift mode OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the
  project's shift-mode timing report (`make reports`) leaves the gated registers untimed. Sign-off
  times them.
- The clock tree's skew at SS is about 106 ps in release 1.1 (insertion 337 to 443 ps; 103 ps in
  release 1.0); the tree stage balances gated against free branches only coarsely.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and GNU make. `make model` also needs
Debian's `rumur`, and `make proofs` SymbiYosys (`sby`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants` on the 900 MHz grade's sources (with its pending rows) and `--only lock,design` on the 800 MHz grade's, the cases of the grade's constraints, the DRC tally, the trunk count and the GDS stream, the proofs, the main-ALB bench against its three surviving mutants, the unit benches, the four-state check, the lockstep check, the flow through global placement, `signoff run --early` on that database, and the floorplan check |
| `make eco-source` | the 800 MHz grade's RTL, bench and models: rtl/, tb/ and sim/ with the patches of eco/ (release 1.1's and the mends), in build/eco |
| `make base` | release 1.0 rebuilt to its final database by its own make, in an export of commit 46270c9 under build/base-1.0 |
| `make release-1.1` | release 1.1 rebuilt by its own make in an export of its commit under build/release-1.1, on release 1.0's build; `make signoff-release-1.1` signs it off there |
| `make lart` | the 800 MHz grade with the mends: release 1.0's flow from its commit, with this commit's floorplan script and flow/lart_800.mk, run from synthesis on build/eco's sources in build/lart-800 |
| `make eco`, `make finish` | the grade's repair rounds on its routed database, then fill, DEF, netlist and GDS |
| `make signoff` | both grades side by side: the 800 MHz grade built by `make lart` and signed off (`make signoff-lart`), and the 900 MHz grade built from synthesis through the ECO, eco-vt, eco-slew and finish stages and signed off (`make signoff-lart_900`), each with `signoff run` in full and the project's own checks (`SIGNOFF_RECORD=--record` renews their rows of runs/signoff.csv) |
| `make eco-vt`, `make eco-slew` | the grade's last repairs on the routed database: Vt swaps on the paths under 20 ps, then one more ECO round that moves the far loads of a net over its slew limit to a copy of the driver |
| `make trunk-count` | the clock-trunk wires of the grade's last ECO database against its detailed route |
| `make eco-cells` | the final database's cells against release 1.0's, with the picture that marks the new ones |
| `make drc-cover` | sign-off's drc on further seeds until their windows cover the die (`DRC_PLAN=N` probes seeds 1 to N first and runs only a covering set) |
| `make place`, `make scan`, `make cts`, `make grt`, `make route` | the 900 MHz grade's stages from synthesis to detailed routing, each saving a database under build/flow-900; CI runs placement |
| `make scan-sim` | the scan shift simulation through every chain |
| `make views` | the hand-off views of both grades and their own check: the 800 MHz grade's by release 1.0's make under build/lart-800/build/views, the grade's under build/views-900 |
| `make reports` | the IR, timing, utilization and unit-picture reports of the final database under build/views/reports |
| `make proofs` | the SymbiYosys proofs of the slow-result reservation, with their broken variants |
| `make unit-lart_alb-mutants` | the main-ALB unit bench against the two surviving mutants |
| `make units` | the control, top-level and main-ALB unit benches on both grades' sources (the cases of the three mends among them) |
| `make lockstep-netlist` | the bench's runs on the 800 MHz grade's final netlist and its RTL side by side, compared at every output port on every edge (part of `make signoff-lart`) |
| `make check-eco-patch-cases` | the cases of the functional patch generator flow/eco_patch.py, which only the ECO attempt of commit ba79767 used; neither the build nor CI runs it |
| `make model` | the Murphi protocol models |
| `make xcheck` | the four-state reset simulation in Icarus |

Every stage is redone when the content of its inputs changes. build/ is a link to a cache folder kept out
of the repository.

## Layout

| folder | contents |
| --- | --- |
| rtl/ | release 1.0's RTL, one module per file |
| sim/ | simulation models of the SRAM macro and the clock-gate cell |
| tb/ | release 1.0's top-level testbench and reference model |
| eco/ | the 800 MHz grade's changes to rtl/, tb/ and sim/ as patches (release 1.1's parity and the three mends), and the design file that reads the patched copy |
| grade/ | the 900 MHz grade's RTL changes to the 800 MHz grade's sources, and its design file |
| tests/ | unit benches, the four-state check, the proofs and the check cases |
| models/ | Murphi models of the purge, fill and walk rules |
| flow/ | constraints by mode, the layer set-up script, the stage scripts and settings, and the 800 MHz grade's fixed-die settings (lart_800.mk) |
| signoff/ | the sign-off configuration of both grades, the locked limits and the pending list |
| doc/ | the block specification, the interface specification, integration notes and the review table |
| runs/ | the table of runs and a record of each run that decided something |
