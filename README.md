# Lleida-ART

Lleida-ART is the access-register translation unit and ART lookaside buffer (ALB) of a mainframe-compatible
server core, hardened as one flat block `lart` on ASAP7's reduced seven-layer stack (M1 to M7) at 800 MHz.
It takes two translation requests a cycle from the load/store unit, reads the access registers of two SMT
threads, and returns an ASCE or a program-interruption code on two result ports. Translations are cached in
a 16-entry micro-ALB in flops and a 512-entry, four-way main ALB in nine 128x64 SRAM macros, and misses
are walked through the DUCT, access list, ASTE and authority table over a 128-bit table-fetch port.

![lart cells by unit](runs/release-units.png)

The picture is the final database of run release (runs/release.rst), drawn by `make reports` with the
routing and fill hidden: the nine macros in two rows at the north edge, the standard cells coloured by
top-level unit, and the signal pins on the south and north edges. The routed layout is
runs/release-final.png.

Release 1.0 is tag `lart-1.0`. Its RTL, constraints, flow and sign-off configuration are those of commit
771b07a, on which run release built the block and `make signoff` ended `SIGNOFF PASS`; the tagged commit
(46270c9) adds only the records of that run. On the tagged commit, in the same build folder, `make
signoff SIGNOFF_RECORD=--release` found every stage up to date and ended `SIGNOFF PASS` (29 checks), and
CI passed in 16 minutes.

## Targets

Figures come from run release (runs/release.rst): a fresh clone with an empty build folder, eight
threads, the RTL of commit a04a8cf from synthesis to GDS. Its stages up to detailed routing ran at
commit a6513d4, whose scripts for them are unchanged since commit 7c7f7bc; the ECO, the finish stage
and sign-off ran at commit 771b07a (ECO of bd001fe, finish of 95fe30d). `make signoff
SIGNOFF_RECORD=--record` on its final database ended `SIGNOFF PASS` (runs/signoff.csv), and so did
`signoff run signoff/lart.toml --release` on the same database. signoff/pending is empty. Every path
through an SRAM rests on its typical-only Liberty with a 10% derate.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 800 MHz, 5% OCV, 40 ps uncertainty | slack >= 0 | +30.7 ps (apb_purge into an event counter); -19.1 ps in run next-trunk | release, sign-off slack |
| hold at SS and FF | slack >= 0, about 5 ps left at FF | +6.4 ps at FF, +22.8 ps at SS, both modes | release, sign-off slack |
| scan shift mode, every corner | slack >= 0 | met (setup +913 ps at SS, hold +6.4 ps at FF) | release, sign-off slack |
| routed without violations | none | 0 router markers after detailed routing and after both ECO rounds; sign-off routing passed | release |
| DRC and LVS | no class beyond a stock block's | LVS passed; DRC found nothing beyond the 16 rules that stock blocks break (26,321 markers in them, 47 of 231 windows) | release, sign-off drc and lvs |
| slew, capacitance, port buffers | Liberty's limits, a buffer at every port | 0 misses; 567 port buffers at placement, 18 more at far pins in the ECO | release, sign-off electrical |
| register clock-pin slew at TT | at most 60 ps | 41.4 ps worst (two pins at 74.6 ps in run closing before the ECO gave them a buffer) | release, sign-off clocks |
| die area (goal) | at most 22,100 um2 | 21,961 um2 (209.628 x 104.760 um) | release, sign-off goals |
| micro-ALB hit latency (goal) | at most 5 cycles | 4 | release, sign-off bench and goals |
| main-ALB hit latency (goal) | at most 8 cycles | 7 | release, sign-off bench and goals |
| micro-ALB throughput | 2 per cycle | 2 | release, sign-off bench |
| main-ALB throughput | 1 per cycle | 1 | release, sign-off bench |
| instances | about 48,000 (ceiling 96,000) | 51,593 after synthesis, 56,960 placed after the tree, repair and ECO | release, sign-off size and floorplan check |
| utilization | starting 52% | 52.0% at the floorplan; 53.9% of the core less macros and halos after routing | release, floorplan check and `make reports` |
| SLVT share | at most 32% | 9.9% of the final cells | release, floorplan check |
| outline | 2:1, long edge south | 209.628 x 104.760 um die, 2.001:1 | release, floorplan check |
| grid on M6 and M7 | at most 25% of tracks | 12.6% and 13.0% | release, floorplan check |
| no shape above M7 in the GDS | none | none | release, GDS layer check |
| static IR drop | at most 3% per rail | 1.44% on VSS (10.1 mV), 1.25% on VDD (8.7 mV), with 3 mW a macro | release, sign-off ir |

The die-area goal is the outline that the synthesized area and the nine macros give at the starting
utilization; closure was done inside it. Power on the bench's workload at TT is 54.6 mW, 47.6 mW of it in the macros (their Liberty power and 3 mW each on top, as sign-off counts them).

## Status

Closed: the specifications and the review table, the Murphi models (rerun with the RTL's refinements),
the full-size RTL, the testbench (coverage 100% of lines and branches), the proofs of the slow-result
reservation, the constraints for both modes, the flow from synthesis to GDS as make stages, the
hand-off views with their own check, the hand-off reports, and sign-off. On the final database of
run release all 28 checks of sign-off that had something to judge passed (`SIGNOFF PASS`), and with
the release bars the record check against runs/signoff.csv passed as well. The project's own checks in
`make signoff` passed on the same database: the floorplan check (18 items), the GDS layer check, the
scan shift simulation through all nine chains and the four-state reset check. `make views` and `make reports` ran on that database, and the views
passed their own check.

Open: nothing in signoff/pending. Run closing's first final database failed routing and drc because
its ECO ran three rounds in one session and lost the router's patches; the rerun with one round a
session (commit 34a8eb8) failed sign-off only on the two pending rows, since nothing failed under them
any more, but its third round ended with 210 router markers that its own count ignored, 205 of them at clock trunks whose taper flags the ECO's router had dropped. Commit
bd001fe takes the trunk rule off in the ECO and keeps a round with router markers open, and run release
ran with it (runs/closing.rst, runs/release.rst). The known weaknesses below stay.

RTL freeze was declared at commit 430bc7d. The RTL changed once since, in commit a04a8cf, where the walk
head register became one-hot because the worst setup paths of run next-trunk ran through its decode.
Sign-off's bench, coverage, mutants and equivalence checks passed on it before any layout run. From
here an RTL change needs a reason from a report, a review or a failing test.

Known weaknesses:

- Two mutants in the slow-result reservation of rtl/lart_alb.sv survive sign-off's mutants check,
  which runs only the top-level bench. The main-ALB unit bench (`make unit-lart_alb-mutants`) catches
  both. The proofs of `make proofs` (runs/proofs.rst) show that the one that miscounts the reserved
  lookups (survivor 32) loses no slow result, so it changes only timing at the block's outputs. For the
  one that lets a walk end without room (survivor 97) it is not decided whether the block can lose a
  result. No proof checks result values.
- The Murphi models abstract the RTL (one thread, folded table fetches, a slow queue of two or four).
  They carry the RTL's direct walk result and reread at wake, but leave out the wake when the walk slot
  is idle and the walk end that does not wait for the fill port (models/README.rst).
- The bench predicts hits and walks exactly only in serial phases with few keys; after mixed traffic it
  checks results but not where they came from.
- The four-state check simulates a Yosys-elaborated copy of the RTL, because Icarus cannot read some of
  its variable indices into packed arrays.
- The EAX macro word has no parity bit, so an upset EAX field is not detected.
- The macro Liberty is typical-only and the macro has no layout in the kit, so every figure through it is
  an estimate and the macro is a black box in DRC and LVS. The kit has no device-level LVS deck.
- The DRC deck ran on 47 of the die's 231 windows, as sign-off draws them.
- The ECO's detailed route can stop on a pin with no access point (DRT-1231). The stage then frees
  that net and routes again, up to six times. It happened in a trial on the routed database of run
  next-trunk and in the third round of the closing run's ECO rerun, not in run release.
- The ECO stage routes without the clock trunks' double-spacing rule (see the implementation plan,
  section Clock tree). In run release 79 of the 557 trunk nets changed shape in the ECO, and those
  changes follow the layers' own spacing only.
- The abstract LEF obstructs all of M7, supply straps included, so the chip can reach the block's
  supplies only at its M7 pins. The Liberty models are for mode func only and carry no OCV derates, and
  `rst_n` and `presetn` have no hold arcs in them.
- In shift mode OpenSTA passes no clock through a clock gate whose test enable is held at 1, so the
  project's shift-mode timing report (`make reports`) leaves the gated registers untimed. Sign-off
  times them.
- The clock tree's skew at SS is about 103 ps (insertion 334 to 437 ps); the tree stage balances gated
  against free branches only coarsely.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and GNU make. `make model` also needs
Debian's `rumur`, and `make proofs` SymbiYosys (`sby`).

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the proofs, the main-ALB bench against its surviving mutants, the four-state check, the flow through global placement, `signoff run --early` on that database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement, each saving a database under build/flow |
| `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later stages, each from the database of the one before |
| `make signoff` | every stage to GDS, then `signoff run` in full and the project's own checks (`SIGNOFF_RECORD=--record` renews runs/signoff.csv) |
| `make scan-sim` | the scan shift simulation through every chain |
| `make views` | the hand-off views of the final database under build/views, and their own check |
| `make reports` | the IR, timing, utilization and unit-picture reports of the final database under build/views/reports |
| `make proofs` | the SymbiYosys proofs of the slow-result reservation, with their broken variants |
| `make unit-lart_alb-mutants` | the main-ALB unit bench against the two surviving mutants |
| `make model` | the Murphi protocol models |
| `make xcheck` | the four-state reset simulation in Icarus |

Every stage is redone when the content of its inputs changes. build/ is a link to a cache folder kept out
of the repository.

## Layout

| folder | contents |
| --- | --- |
| rtl/ | the RTL, one module per file |
| sim/ | simulation models of the SRAM macro and the clock-gate cell |
| tb/ | the top-level testbench and the reference model |
| tests/ | unit benches, the four-state check, the proofs and the check cases |
| models/ | Murphi models of the purge, fill and walk rules |
| flow/ | constraints by mode, the layer set-up script and the stage scripts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the block specification, the interface specification, integration notes and the review table |
| runs/ | the table of runs and a record of each run that decided something |
