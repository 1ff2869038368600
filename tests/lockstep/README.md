# Lockstep checks: the grade against release 1.1, a layout's netlist against its RTL

The 900 MHz grade must behave as release 1.1 cycle for cycle at every output port. The top-level
bench only compares the block with its reference model, which allows some freedom in latency and
order, so we also run the bench on a DUT that holds both designs. The grade drives the bench, release
1.1 sees the same inputs beside it, and the run stops on the first edge at which any output of the
two differs. The same wrapper also compares the final netlist of a layout with its RTL in lockstep over
the bench's runs (see "Netlist against its RTL" below).

## How it works

`run.sh` copies the grade's tree (rtl/, tb/, sim/) and release 1.1's into its output folder and works
on the copies only, since the grade's RTL may be edited during a run. The grade's bench and models
must be identical to release 1.1's, because one bench and one set of models serve both copies.

`lockstep.py` then writes three things:

| Output | Contents |
| --- | --- |
| `src/grade/` | the grade's RTL with every module and package prefixed `g900_` |
| `src/release/` | release 1.1's RTL with every module and package prefixed `r11_` |
| `src/lart_lockstep.sv` | module `lart` with the ports of the grade's top, holding both copies |

The renaming works on tokens, so comments and strings are left alone. It is checked on every file:
every declaration carries the prefix, no reference to an old name is left, and removing the prefix
gives back the original text exactly. It refuses trees that it could not rename safely, for example
one with a macro definition, which both copies would share, or an identifier that already starts
with the prefix. Both copies must have the same ports.

The wrapper compares all outputs 1 ps after every edge of clk, pclk, rst_n and presetn, once both
copies have settled. Since the bench drives its inputs only at those edges, this covers every value
the bench can sample. The first difference is printed with the port, the time, the count of clk and
pclk rising edges and both values, and the run stops:

    LOCKSTEP DIFF at 6616.701 ns, clk cycle 5950, pclk cycle 662, after posedge pclk: port apb_prdata grade 'h6a release 1.1 'h78

Every test in the grade's design.json runs with the clk period that design.json gives. The bench's
APB clock is fixed at 10 ns, and the script stops if design.json asks for another.

## Unknown values

Verilator has two states only, so each test runs twice, with every uninitialized flop read as zeros
and then as ones, in both copies alike. The macro's output in cycles without enable is not filled:
Verilator gives each macro instance a fixed value drawn from the seed, the same in both runs.
An output bit that is unknown in one copy and known in the other then differs in at least one of
the two runs, while a bit unknown in both copies gives the same value in both. Before a reset
has first been applied, and while its pin is low, a port of that reset's domain may differ. Such
differences are counted and the first is printed as a note. The APB outputs belong to presetn and
all others to rst_n. Filled with ones, both copies leave reset before the bench's first pulse and
their assertions fire on the fill, so assertions are checked in the zero-filled runs only.

## Fault injection

The bench corrupts macro contents through `lart_sram_fault_pkg`: `flip_*` inverts a bit of every
write to one address in every macro while armed, and `upset_*` inverts a stored bit in each macro
whose instance path contains a given part (`u_eax.u_macro`). The package and the macro model are
compiled once, outside the renaming, so both copies read the same variables, and the instance paths
of both copies (`dut.u_grade...` and `dut.u_release...`) contain the same parts. A fault therefore
reaches both copies at the same edge. A renamed copy of the package per design would leave release
1.1 without the bench's faults, and the parity tests would then differ for a bench reason.

## Use

    tests/lockstep/run.sh [--grade build/grade-900] [--release build/eco] [--out build/lockstep]
                          [--tests "workload alb"] [--fills "0 1"] [--clk-period NS]
                          [--patch FILE --expect TEXT] [--time-limit SECONDS]
    tests/lockstep/run.sh --netlist FILE [--release build/eco] [--out build/lockstep-netlist]
                          [--tests ...] [--fills "0 1"] [--expect TEXT] [--time-limit SECONDS]

`summary.txt` in the output folder lists every run. A run passes when the bench passes and the
wrapper saw no difference. A run that the bench fails without a difference (`benchfail`) fails too,
but it shows that release 1.1 fails the same way. `--patch` applies a patch to the copy of the
grade's RTL, and with `--expect` the script passes only if every difference found names TEXT. The
cases in tests/cases/lockstep use this: `exception_count.patch` stops counting exceptions of result
port 1 and must stop on `port apb_prdata`, and `shared_define.patch` adds a macro definition that
the renaming must refuse.

A run that takes longer than three times design.json's `seconds` (thirty times with `--netlist`)
fails, and so does a build that takes longer than an hour.

## Netlist against its RTL

With `--netlist`, the wrapper holds a gate-level netlist of lart and the RTL it was made from (the tree
of `--release`, build/eco by default), and the tests and clocks come from eco/design.json, the 800 MHz
grade's. The netlist drives the bench, so the bench also checks it against the reference model, and
the RTL runs beside it. The netlist is copied first, and copied again if the flow is still writing it.

`lockstep.py` renames the netlist's top to `netlist_lart` and the RTL's modules with the prefix
`rtl_`. The netlist must hold module lart alone, with the RTL's ports. Its cells are modelled from the
typical Liberty of the platform copy in `PLATFORM_DIR` for the flavours in `VT_LIST` (build/platform
and `LVT SLVT` by default), as the flow's activity run models them, and the macro and the clock gate
use the bench's models, shared with the RTL copy. A cell type without a model stops the build. The kit's
flops keep their inverted output as their state, while the RTL's registers are their Q, so the models
are rewritten to keep Q: a fill then gives every flop's Q the value that it gives every RTL register.

`scan_out` is not compared. The RTL ties it to zero, since the scan chains are stitched after
placement, and the netlist drives it from the chains; the script refuses an RTL that drives it. The
bench holds `scan_en` and `scan_in` low and drives `scan_mode` as in its own runs. Every other output is
compared at every edge, as above.

The netlist and the RTL do not encode every state alike: synthesis re-encodes state machines and
may give a reset to a flop whose data the RTL gates with reset. Filled with ones, both start in states
that the RTL cannot reach, and a register without reset, such as a result port, takes values there
that may differ without fault. So the zero-filled run is compared strictly and records the RTL's
outputs at every edge. In the ones-filled run, a port may differ where the RTL's own value of that
port differs from the zero-filled run's, as long as the inputs of both runs are the same up to that
edge. These differences are counted in the run's summary; any other difference stops the run. A
ones-filled run without that record, as with `--fills 1` alone, is compared strictly.

Verilator builds the netlist without gate optimization, as the activity run does, and without its DFG
optimization: with it, Verilator 5.046 gives the RTL copy another order of queued main-ALB misses
than it has with DFG off or with tracing on, and the netlist shows the latter. The build uses five
jobs, and up to five runs go side by side.

    tests/lockstep/run.sh --netlist build/lart-800/build/flow/6_final.v --out build/lockstep-netlist/final
