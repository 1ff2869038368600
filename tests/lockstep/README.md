# Lockstep check of the grade against release 1.1

The 900 MHz grade must behave as release 1.1 cycle for cycle at every output port. The top-level
bench only compares the block with its reference model, which allows some freedom in latency and
order, so we also run the bench on a DUT that holds both designs. The grade drives the bench, release
1.1 sees the same inputs beside it, and the run stops on the first edge at which any output of the
two differs.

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

Verilator has two states only, so each test runs twice, with every unknown (uninitialized flops,
the macro's output in cycles without enable) read as zeros and then as ones, in both copies alike.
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
                          [--patch FILE --expect TEXT]

`summary.txt` in the output folder lists every run. A run passes when the bench passes and the
wrapper saw no difference. A run that the bench fails without a difference (`benchfail`) fails too,
but it shows that release 1.1 fails the same way. `--patch` applies a patch to the copy of the
grade's RTL, and with `--expect` the script passes only if every difference found names TEXT. The
cases in tests/cases/lockstep use this: `exception_count.patch` stops counting exceptions of result
port 1 and must stop on `port apb_prdata`, and `shared_define.patch` adds a macro definition that
the renaming must refuse.
