# Lleida-ART

Lleida-ART is the access-register translation unit and ART lookaside buffer (ALB) of a mainframe-compatible
server core, hardened as one flat block `lart` on ASAP7's reduced seven-layer stack (M1 to M7) at 800 MHz.
It takes two translation requests a cycle from the load/store unit, reads the access registers of two SMT
threads, and returns an ASCE or a program-interruption code on two result ports. Translations are cached in
a 16-entry micro-ALB in flops and a 512-entry, four-way main ALB in nine 128x64 SRAM macros, and misses
are walked through the DUCT, access list, ASTE and authority table over a 128-bit table-fetch port.

![routed lart block](runs/second-pass-final.png)

The picture is the routed design of run second-pass (runs/second-pass.rst): the nine macros flush with
the north edge, the M6 and M7 grid, and the pins of the wide buses on the south edge.

## Targets

Figures come from the run named in the last column; runs/README.rst gives each run's commit and
runs/second-pass.rst describes both runs. Run second-pass is the first full pass to GDS with a
`signoff run` in full (scripts of commit 5c75348, figures in runs/signoff.csv); it ended `SIGNOFF FAIL`
on routing, drc, lvs, slack, electrical and sdc. Run next-trunk has the trunk and pin fixes of commit
91d5ecf and went to GDS too, but sign-off ran only its placement, routing, lvs, slack and electrical
checks. The block is not signed off, and each miss is a row of signoff/pending. Every path through an
SRAM rests on its typical-only Liberty with a 10% derate.

| target | limit | measured | from |
| --- | --- | --- | --- |
| setup at SS 0.63 V 100 C, 800 MHz, 5% OCV, 40 ps uncertainty | slack >= 0 | -19.1 ps on 20 endpoints (ECO repair off); -77.8 ps on 71 in second-pass | next-trunk, sign-off slack |
| hold at SS and FF | slack >= 0 | met in both modes (+3.6 ps at FF in the flow); -2.8 ps at FF on 15 endpoints in second-pass | next-trunk, sign-off slack |
| scan shift mode, every corner | slack >= 0 | met; the `rst_n` misses of second-pass (-2.2 ns setup, -74 ps removal) went with the shift constraints now in flow/lart_shift.sdc | next-trunk, sign-off slack |
| routed without violations | none | 4 markers, M4 spacing where the wire to an upper macro's read_data[0] pin passes the macro below; 3,669 in second-pass | next-trunk, sign-off routing |
| DRC and LVS | no class beyond a stock block's | LVS clean; DRC not run on next-trunk, and in second-pass it failed 16 rules, most of them the double-width trunks' | next-trunk and second-pass, sign-off |
| micro-ALB hit latency | at most 5 cycles | 4 | second-pass, sign-off (bench) |
| main-ALB hit latency | at most 8 cycles | 7 | second-pass, sign-off (bench) |
| micro-ALB throughput | 2 per cycle | 2 | second-pass, sign-off (bench) |
| main-ALB throughput | 1 per cycle | 1 | second-pass, sign-off (bench) |
| instances | about 48,000 (ceiling 96,000) | 52,093 after synthesis, 56,656 placed after the tree and repair | second-pass, sign-off |
| SLVT share | at most 32% | 9.9% of the final cells | second-pass, floorplan check |
| starting utilization | 52% | 52.0% | second-pass, floorplan check |
| outline | 2:1, long edge south | 209.844 x 105.030 um die, 1.998:1 | second-pass, floorplan check |
| grid on M6 and M7 | at most 25% of tracks | 13.0% and 12.9% | second-pass, floorplan check |
| no shape above M7 in the GDS | none | none | second-pass, GDS layer check |
| static IR drop | at most 3% per rail | 1.32% (9.3 mV) with 3 mW a macro | second-pass, sign-off |

The instance count is signoff's count of the synthesized netlist; without buffers and ties it is 48,318.
Power on the bench's workload at TT is 54.7 mW, 47.6 mW of it in the macros.

## Status

Closed: the interface and block specifications and the review table, the Murphi models, the full-size
RTL, the testbench (twelve runs, coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20),
the constraints for both modes, and the flow from synthesis to GDS as make stages. In run second-pass,
sign-off's lock, design, bench, coverage, mutants, gatesim, size, equiv, rtl, structure, crossings,
placement, macros, grid, power, ir, corners, parasitics, clocks, constrained, exceptions and goals
passed. The project's own checks passed on the final database: the floorplan check (18 items), the GDS
layer check, the scan shift simulation through all nine chains and the four-state reset check.

RTL freeze was declared at commit 430bc7d; the RTL is unchanged since commit 06382fa.
From here coverage runs in CI with the other function checks, and an RTL change needs a reason from a
report, a review or a failing test.

Open, each a row of signoff/pending: router markers, DRC (not yet run with the trunks at minimum
width), setup (the ECO stage has repair switched off; its repair branch has not run), and slew and
unbuffered ports. The full run also failed sdc, for the scan ports' functional budgets, and
slack in shift mode, for the reset paths; both were fixed in the configuration and the constraints, and
`signoff run --only slack,sdc,constrained,exceptions` on the same database passed them. That change moves
the exception figures of runs/signoff.csv, so the next full run is recorded again. The hand-off views
(`make views`) were not built.

Known weaknesses of the verification:

- The mutant that lets a walk end without slow-queue room (rtl/lart_alb.sv, the walk-end grant) survives.
  It moves a walk result earlier, which the specification allows. A PDR proof on a model of the ready and
  reservation rules around the real lart_result found no slow-queue overflow with four walk slots, and
  for the mutant an overflow at step 18 once walk ends were left free; the model was written by hand and
  is not kept in the repository.
- Two mutants in the miss-queue state decode survive. A 1-induction proof (SymbiYosys, on a copy of
  lart_alb with the properties added, not kept in the repository) showed that a waiting entry is never
  the walk head, so both mutants equal the RTL. The proof assumes the miss queue never overfills, which
  only the Murphi model shows.
- The bench predicts hits and walks exactly only in serial phases with few keys; after mixed traffic it
  checks results but not where they came from.
- The Murphi models abstract the RTL (one thread, folded table fetches, a slow queue of two or four) and
  were not rerun against the RTL's refinements listed in models/README.rst.
- The four-state check simulates a Yosys-elaborated copy of the RTL, because Icarus cannot read some of
  its variable indices into packed arrays.
- The EAX macro word has no parity bit, so an upset EAX field is not detected.
- The macro Liberty is typical-only and the macro has no layout in the kit, so every figure through it is
  an estimate and the macro is a black box in DRC and LVS.
- The ECO stage's repair branch has not run on a routed database.

## Using it

Tools: the machine's `signoff` command (the project's sign-off; only SIGNOFF PASS is signed off), Yosys
with `read_slang`, OpenROAD, Verilator, Icarus Verilog, Python 3 and GNU make. `make model` also needs
Debian's `rumur`.

| command | what it does |
| --- | --- |
| `make ci` | the test command: `signoff run --only lock,design,bench,coverage,mutants`, the four-state check, the flow through global placement, `signoff run --early` on that database, and the floorplan check |
| `make place` | synthesis, floorplan, power grid and placement, each saving a database under build/flow |
| `make scan`, `make cts`, `make grt`, `make route`, `make eco`, `make finish` | the later stages, each from the database of the one before |
| `make signoff` | every stage to GDS, then `signoff run` in full and the project's own checks (`SIGNOFF_RECORD=--record` renews runs/signoff.csv) |
| `make scan-sim` | the scan shift simulation through every chain |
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
| tests/ | unit benches and the four-state check |
| models/ | Murphi models of the purge, fill and walk rules |
| flow/ | constraints by mode, the layer set-up script and the stage scripts |
| signoff/ | the sign-off configuration, the locked limits and the pending list |
| doc/ | the block specification, the interface specification, integration notes and the review table |
| runs/ | the table of runs and a record of each run that decided something |
