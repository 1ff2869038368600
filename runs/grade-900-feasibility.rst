Feasibility of the 900 MHz grade on release 1.1
================================================

Before any run of the grade we timed release 1.1's final database (run release-1.1, 6_final.odb with
sha256 a81c3440b4493f25, its extracted SPEF) under the grade's constraints, flow/lart_900_func.sdc:
``clk`` at 1,111 ps, the specification's port budgets, 40 ps setup uncertainty and 5% OCV, at SS with
propagated clocks. Two scripts made the figures. flow/report_timing.tcl gave the interfaces and the
clock tree (mode ``900_func``), and flow/timing_classes.tcl gave the slack by path class and unit and
the clock arrivals of the worst paths. To see what the RTL itself allows, the second script also timed
release 1.0's placed and stitched database (4_scan.odb, the same netlist but for release 1.1's four
parity registers) with ideal clocks and parasitics estimated from placement.

Summary
-------

=======================================  =========  ==========  =================
database                                 WNS (ps)   TNS (ps)    failing endpoints
=======================================  =========  ==========  =================
release 1.1 final, propagated clocks     -110.4     -5,794.5    217
release 1.0 placed, ideal clocks         -32.2      -72.3       4
=======================================  =========  ==========  =================

About 110 ps must be found, as the plan expected. The placed database with ideal clocks misses by
only 32 ps on four endpoints, all behind the quasi-static ``alb_enable``. Most of the loss comes after
placement, from the clock tree and from the routed wires.

By path class
-------------

Worst slack over every path of each class on the final database, and on the placed one with ideal
clocks:

=============================  ==========  ==========  =================================================
class                          final       placed      worst path on the final database
=============================  ==========  ==========  =================================================
macro read to way compare      +712.5      +794.4      ``u_tag.u_macro/rd_out`` to ``w_tag_word``
micro-ALB compare, fan-out     -62.0       -2.9        ``u_ualb.hit_vector[12]`` to ``alb_queue_free[2]``
request inputs                 +52.0       +162.1      ``req0_valid`` to ``u_req.needed_one[1]``
register-write inputs          +90.8       +184.4      ``arw0_reg[3]`` to ``exu_purge``
fetch-return inputs            -81.4       +40.4       ``tf_rsp_id[1]`` to ``u_walk.u_response_gate`` ENA
ready outputs                  +92.6       +81.9       ``alb_queue_free[0]`` to ``req0_ready``
result outputs                 +168.2      +171.1      ``u_core_reset.second`` to ``res1_valid``
fetch-request outputs          +33.2       +39.9       ``u_core_reset.second`` to ``tf_req_valid``
=============================  ==========  ==========  =================================================

By unit, counting each failing endpoint once under its worst path:

====================================  ==========  =========  =======
start unit to end unit                worst (ps)  endpoints  failing
====================================  ==========  =========  =======
top to ``u_events``                   -110.4      39         13
top to top (``alb_queue_free``)       -87.8       4          4
top to ``u_alb.u_walk`` (gates)       -85.2       428        28
``tf_rsp`` pins to ``u_alb.u_walk``   -81.4       21         11
``u_alb`` to ``u_alb``                -63.1       182        45
``tf_rsp`` pins to top                -56.9       3          1
top to ``u_alb``                      -53.6       592        34
``u_req.u_ualb`` to ``u_result``      -41.8       605        1
``u_req`` to ``u_req``                -40.7       200        57
``u_alb`` to ``u_alb.u_walk``         -34.7       45         12
``u_req.u_ualb`` to ``u_alb``         -32.8       654        7
``u_req.u_ualb`` to ``u_events``      -22.7       8          1
``u_alb`` to ``u_events``             -17.0       17         3
====================================  ==========  =========  =======

The endpoints column counts those within 150 ps of failing. The top-level starts are ``apb_purge``
and ``alb_enable``.

Ports
-----

Each interface's worst setup slack, against the plan's figures:

===================  ====  ==========  =========  ==================
interface            dir   slack (ps)  plan (ps)  port
===================  ====  ==========  =========  ==================
requests             in    +52.0       +53        ``req0_valid``
ready                out   +92.6       +91        ``req0_ready``
register writes      in    +90.8       +92        ``arw0_reg[3]``
results              out   +168.2      +167       ``res1_valid``
fetch request        out   +33.2       +32        ``tf_req_valid``
fetch return         in    -81.4       -79        ``tf_rsp_id[1]``
APB                  in    +5,460.2               ``apb_paddr[2]``
APB                  out   +5,806.9               ``apb_pready``
===================  ====  ==========  =========  ==================

Clock skew against logic
------------------------

The clock tree gave ``clk`` 106.0 ps of skew at SS over 10,373 sinks (insertion 336.6 to 442.7 ps,
mean 378.2 ps). On the worst register-to-register paths the capture register is clocked 4 to 29 ps
before the launch register, and the data path from the launch clock pin is 1,047 to 1,101 ps of logic
and wire:

========  ========  =========  ========  =========================================================
slack     launch    capture    data      path
========  ========  =========  ========  =========================================================
-110.4    398.7     369.3      1,078.5   ``apb_purge`` to ``u_events.count[159]``
-93.1     375.3     368.4      1,083.8   ``alb_enable`` to ``u_events.count[95]``
-87.8     375.3     368.9      1,101.4   ``alb_enable`` to ``alb_queue_free[2]``
-85.2     375.3     242.4      947.4     ``alb_enable`` to ``u_walk.g_slot[2].u_gate`` ENA
-81.4     port      268.4      1,339.7   ``tf_rsp_id[1]`` to ``u_walk.u_response_gate`` ENA
-63.1     393.1     389.1      1,054.7   ``u_alb.w_key[37]`` to ``u_alb.fill_eax_word[36]``
========  ========  =========  ========  =========================================================

The data column of the port path counts from the clock edge and takes in the 625 ps input budget. The
paths fall into two groups. On the register paths the skew costs 4 to 29 ps and the rest is logic,
wire and the 5% OCV on about 375 ps of insertion on each side. The clock-gate enables lose far more.
Both the walk slot gates and the walk's response gate have their clock pins 107 to 133 ps ahead of
the registers' mean, since the gated branch's own buffers come after them. That alone is what turns
the fetch return from +40.4 ps at placement to -81.4 ps. A gate placed beside its registers, with a
short branch behind it, takes back most of that. The alb_enable, apb_purge and micro-ALB fan-out paths
are long in logic as well, and these are RTL work.

Not checked here: hold at FF, the shift mode and the electrical limits were not timed at the new
period. Release 1.0's placed database was timed in place of release 1.1's, whose ECO did not run
placement.
