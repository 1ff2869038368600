Lleida-ART interface specification
==================================

The ``lart`` block translates access-register-mode addresses for one core. The load/store unit sends a
request naming a thread and an access register, and the block returns the address-space-control element
(ASCE) that the access register designates, or the program-interruption code of the exception that the
translation found. The block holds the access registers of both threads and the control-register fields
that translation reads, and it caches translations in a micro-ALB and a main ALB. On a miss it walks the
tables in storage through the table-fetch port to the L1.

Everything that can be seen at the ports and the APB registers is defined here, fully enough to verify
the block from. The translation follows the z/Architecture Principles of Operation, chapter
"Access-Register Translation", with the table formats and the order of checks given below.

Conventions
-----------

Architected buses are numbered as the architecture numbers them. Bit 0 is the most significant bit and
sits at Verilog index N-1 of an N-bit port, so ``arw0_data[63]`` is bit 0 of the register and
``arw0_data[0]`` is bit 63. APB registers are numbered the usual APB way, with bit 0 the least
significant bit (``apb_pwdata[0]``).

Every port is sampled or driven on the rising edge of its clock. A transfer on a valid/ready pair
happens at an edge where both are high. An edge is called *accepting* for the request that it
transfers. Ready never depends on valid in the same cycle.

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ============================================================
port               dir    width  description
=================  =====  =====  ============================================================
``clk``            in     1      core clock, 800 MHz
``rst_n``          in     1      core-domain reset, active low, asynchronous assertion
``pclk``           in     1      APB clock, 100 MHz, asynchronous to ``clk``
``presetn``        in     1      APB-domain reset, active low, asynchronous assertion
``scan_en``        in     1      scan shift enable; also opens every clock gate
``scan_mode``      in     1      test mode: resets come straight from the pins
``scan_in``        in     9      scan chain inputs, chains 0 to 7 on ``clk``, chain 8 on ``pclk``
``scan_out``       out    9      scan chain outputs
=================  =====  =====  ============================================================

The scan chains are stitched after placement. In the RTL ``scan_in`` is not read and ``scan_out`` is
driven low. In functional use ``scan_en`` and ``scan_mode`` are held low.

Translation requests (``req0_*``, ``req1_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  =====  =====  ============================================================
port               dir    width  description
=================  =====  =====  ============================================================
``reqN_valid``     in     1      a request is offered
``reqN_ready``     out    1      the block can accept a request on this port
``reqN_thread``    in     1      SMT thread, 0 or 1
``reqN_arn``       in     4      access-register number, 0 to 15
``reqN_tag``       in     8      identifier returned with the result, not interpreted
=================  =====  =====  ============================================================

Execution-unit writes (``arw0_*``, ``arw1_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These ports have no ready. Every edge with ``arwN_valid`` high is an accepted write.

=================  =====  =====  ============================================================
port               dir    width  description
=================  =====  =====  ============================================================
``arwN_valid``     in     1      a write is presented
``arwN_thread``    in     1      thread whose register is written
``arwN_op``        in     2      operation, see below
``arwN_reg``       in     4      access-register or control-register number
``arwN_data``      in     64     data; an AR write uses bits 32 to 63 (``arwN_data[31:0]``)
=================  =====  =====  ============================================================

========  ===========  ======================================================================
``op``    operation    effect
========  ===========  ======================================================================
0         AR write     AR ``reg`` of ``thread`` takes data bits 32 to 63
1         CR load      the fields of CR ``reg`` of ``thread`` that the block holds take the data
2         PALB         purge of both ALB levels
3         reserved     no effect
========  ===========  ======================================================================

A CR load of CR2, CR5 or CR8 is also a purge. Loads of control registers other than CR1, CR2, CR5, CR7
and CR8 have no effect.

Results (``res0_*``, ``res1_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The results have no ready. The TLB samples a result at every edge where ``resN_valid`` is high.

====================  =====  =====  =========================================================
port                  dir    width  description
====================  =====  =====  =========================================================
``resN_valid``        out    1      a result is presented for exactly one cycle
``resN_thread``       out    1      the request's thread
``resN_tag``          out    8      the request's tag
``resN_exc``          out    1      the translation ended in an exception
``resN_pic``          out    3      exception code, see below; 0 when ``resN_exc`` is low
``resN_asce``         out    61     ASCE, bits 0 to 51, 54 to 58 and 60 to 63; 0 on an exception
``resN_fetch_only``   out    1      the ALE's fetch-only bit; 0 for ALETs 0 and 1 and on an exception
====================  =====  =====  =========================================================

The ASCE is returned without its reserved bits 52, 53 and 59, which are zero in every valid ASCE.
``resN_asce[60]`` is ASCE bit 0 and ``resN_asce[0]`` is ASCE bit 63. The program-interruption codes are
encoded in three bits:

==========  ==============  ====================================================
``pic``     interruption    cause
==========  ==============  ====================================================
1           0005            addressing: a table fetch returned an error
2           0028            ALET specification
3           0029            ALEN translation
4           002A            ALE sequence
5           002B            ASTE validity
6           002C            ASTE sequence
7           002D            extended authority
==========  ==============  ====================================================

Table fetch (``tf_req_*``, ``tf_rsp_*``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =====  =====  ========================================================
port                   dir    width  description
=====================  =====  =====  ========================================================
``tf_req_valid``       out    1      a quadword fetch is requested
``tf_req_ready``       in     1      the L1 accepts the request
``tf_req_addr``        out    27     real address bits 1 to 27 of the 31-bit real address,
                                     the address of a 16-byte quadword
``tf_req_id``          out    2      walk slot; returned with the response
``tf_rsp_valid``       in     1      a response is presented for one cycle
``tf_rsp_id``          in     2      the slot of the request it answers
``tf_rsp_data``        in     128    the quadword; ``tf_rsp_data[127]`` is bit 0 of its byte 0
``tf_rsp_err``         in     1      addressing exception: the data is not valid
=====================  =====  =====  ========================================================

The real byte address of a request is ``{tf_req_addr, 4'b0000}``. Once ``tf_req_valid`` is high, the block
keeps it high with the same address and id until the request is accepted, unless ``rst_n`` falls. Each
walk slot has at most one fetch outstanding, so ``tf_req_id`` is never reused before its response
arrives. Responses may return in any order and at the earliest at the edge after their request's
accepting edge. A response whose id has no fetch outstanding is ignored and counted in
``STRAY_RESPONSES``. A response at the accepting edge of a request with its id is a stray.

APB (``apb_*``)
~~~~~~~~~~~~~~~

===================  =====  =====  ==========================================================
port                 dir    width  description
===================  =====  =====  ==========================================================
``apb_psel``         in     1      APB select
``apb_penable``      in     1      access phase
``apb_pwrite``       in     1      write
``apb_paddr``        in     6      byte address
``apb_pwdata``       in     32     write data
``apb_prdata``       out    32     read data, valid with ``apb_pready`` in a read
``apb_pready``       out    1      the access completes
``apb_pslverr``      out    1      the access failed, valid with ``apb_pready``
===================  =====  =====  ==========================================================

Access registers and control registers
--------------------------------------

The block holds 16 access registers for each thread, and these control-register fields for each thread:

=========  ==============================  ==========================================================
register   bits held                       use
=========  ==============================  ==========================================================
CR1        0 to 63 (less 52, 53, 59)       primary ASCE, the result of ALET 0
CR2        33 to 57                        DUCT origin; the DUCT is at this field followed by six zeros
CR5        33 to 57                        primary-ASTE origin, 64-byte aligned in the same way
CR7        0 to 63 (less 52, 53, 59)       secondary ASCE, the result of ALET 1
CR8        32 to 47                        extended authorization index (EAX)
=========  ==============================  ==========================================================

All of them are zero after a core reset.

When both execution-unit ports write the same register of the same thread at one edge, port 1 wins.
Writes to different registers at one edge both take effect.

Translation
-----------

A request reads access register ``arn`` of its thread as the ALET, with one exception: a request with
``arn`` equal to 0 always uses ALET 0, whatever access register 0 contains, as the architecture defines
for access register 0.

The ALET is laid out as follows: bits 0 to 6 are reserved and must be zero, bit 7 is the primary-list bit
P, bits 8 to 15 are the ALE sequence number (ALESN) and bits 16 to 31 are the ALE number (ALEN).

1. ALET 0 returns CR1's ASCE, ALET 1 returns CR7's ASCE (fetch-only 0).
2. Any other ALET with a nonzero bit among bits 0 to 6 ends in ALET specification (0028).
3. Otherwise the access-list designation (ALD) is taken from word 0 of the quadword at the DUCT origin
   plus 16 when P is 0 (DUCT word 4), or at the primary-ASTE origin plus 16 when P is 1 (ASTE word 4).
   The block may hold this ALD from an earlier walk of the same thread and list (see below). A fetch
   error ends in addressing (0005).
4. The ALD has the access-list origin (ALO) in bits 1 to 24, in units of 128 bytes, and the access-list
   length (ALL) in bits 25 to 31. The list holds (ALL + 1) x 8 entries, so an ALEN above ALL x 8 + 7 ends
   in ALEN translation (0029).
5. The ALE is the quadword at ALO x 128 + ALEN x 16. Its word 0 has the invalid bit in bit 0, the
   fetch-only bit F in bit 6, the private bit in bit 7, the ALESN in bits 8 to 15 and the ALE authorization
   index (ALEAX) in bits 16 to 31. Word 2 has the ASTE origin in bits 1 to 25 (the ASTE is at this field
   followed by six zeros). Word 3 is the ASTE sequence number (ASTESN). A fetch error ends in addressing
   (0005). An invalid ALE ends in ALEN translation (0029). An ALESN that differs from the ALET's ends in
   ALE sequence (002A).
6. The first quadword of the ASTE holds in word 0 the invalid bit in bit 0 and the authority-table origin
   (ATO, in units of 4 bytes) in bits 1 to 29, in word 1 the authority-table length (ATL) in bits 16 to
   27, and in words 2 and 3 the ASCE. An invalid ASTE ends in ASTE validity (002B). The second quadword
   holds the ASTESN in word 1 (ASTE word 5). An ASTESN that differs from the ALE's ends in ASTE sequence
   (002C). A fetch error on either quadword ends in addressing (0005).
7. If the ALE is private and its ALEAX differs from the EAX, the EAX is checked against the authority
   table. An EAX above ATL x 16 + 15 ends in extended authority (002D). Otherwise the table byte at
   ATO x 4 + EAX / 4 is fetched. Its secondary-authority bit, bit 2 x (EAX mod 4) + 1 of the byte, must
   be one, or the translation ends in extended authority (002D). A fetch error ends in addressing (0005).
8. Otherwise the result is the ASTE's ASCE, with the ALE's fetch-only bit.

The fetches are made in the order of the steps, one at a time for each walk. The second ASTE quadword is
fetched only after the first passed its check. The first failing check ends the walk, and no later fetch
is made. A walk that ends in an exception installs nothing. Table addresses are formed modulo 2^31.

Caching
-------

A successful walk installs its translation in both ALB levels, keyed by the thread, P, ALEN, ALESN and the
ALO of the list that it used, together with the EAX under which it was authorized. A walk that fetched an
ALD and succeeds also installs it as the *held* ALD of its thread and list. A later request of that thread and list
uses the held ALD and does not fetch it again, and it checks its ALEN against the held length.

A main-ALB hit installs its translation in the micro-ALB, unless a walk's install takes the micro-ALB's one
fill port in that cycle or waits for it; the hit's install is then dropped, which costs only a later
main-ALB lookup. A private entry hits only when the EAX that it was
authorized under equals the request's EAX. Neither level ever holds two valid entries with one key. A
parity error in a main-ALB entry makes that way miss, invalidates it, and counts in ``PARITY_ERRORS``. When
one lookup finds errors in several ways, each way counts and ``PARITY_WHERE`` gives the lowest of them.
Parity covers each way's tag, its result and, from release 1.1, the EAX under which it was authorized.
Because a load of CR8 purges both levels, a valid private entry's EAX equals its thread's current EAX,
so an upset EAX would only turn hits into misses; with parity it is also counted and its way
invalidated. A fill rewrites the EAX of the other three ways of its set as it read them, so an upset in
one of those is still found at the next lookup of that set.

The main ALB has 128 sets of four ways. The set of a key is ALEN bits 25 to 31 (``alen[6:0]``) with its top
two bits inverted by the thread and P, that is ``alen[6:0] ^ {thread, P, 5'b0}``. A fill rewrites a valid
way that holds its key, else takes an invalid way, else replaces the tree-PLRU victim of the set, so four
keys of one set stay resident. The micro-ALB replaces its entries in order,
first in, first out, and a fill whose key it holds rewrites that entry.

Software keeps the ALBs coherent with the tables in storage by PALB, as the architecture requires. A
translation accepted before a change of the tables in storage and the purge that follows it may use the
old or the new contents. The ALB enables in ``CTRL`` switch each level off: a level that is off never hits
and installs nothing.

Ordering
--------

Each request reads the access registers and the CR fields, and the held ALD of its thread and list,
in the cycle after its accepting edge. It therefore sees exactly the writes accepted at earlier edges, and
none accepted at its own edge or later. Its whole translation, including any walk, uses what it read then.

A purge is accepted at the edge that takes a PALB or a CR2, CR5 or CR8 load on either port. It also
happens when the APB purge command or a change of either ALB enable reaches the core domain. At the next
edge both ALB levels and all four held ALDs are emptied. Every translation accepted at the purge's edge or
earlier is then *purged*: it still returns its result, computed as above from what it read, but it
installs nothing, in either level or as a held ALD. The same holds for any install that would happen at
the edge where the purge empties the ALBs. Purges that arrive on both ports in one cycle count once. A
change of both enables at once, by a ``CTRL`` write or by ``presetn``, can give two purges. An extra purge
costs only the entries that it empties.

Two requests that need the same walk may share it. A request that waits for another request's walk is
looked up again when that walk ends, with the held ALD read afresh, unless a purge came in between; it
then walks alone from what it read at acceptance.

Results and timing
------------------

Latency is counted from the accepting edge to the edge at which the TLB samples the result. Without
contention:

=============================================================  =========
case                                                           latency
=============================================================  =========
ALET 0 or 1, ALET specification, micro-ALB hit                 4 cycles
main-ALB hit                                                   7 cycles
walk with n fetches, each answered L cycles after acceptance   11 + n x (L + 3)
=============================================================  =========

The specification's limits are 5 and 8 cycles for micro-ALB and main-ALB hits. Request port N returns its
fast results (the first row) on result port N, in order. Main-ALB hits and walk results take whichever
result port is free, port 0 first, so they can pass each other and pass fast results. The block accepts two
requests a cycle while they hit in the micro-ALB, and sustains one main-ALB hit a cycle.

While slow results (main-ALB hits and walk results) wait for a result port, the block lowers the ready of
one request port at a time to free a result port three edges later: in one cycle of four while one slow
result waits, and in every cycle while more wait, alternating between the ports. A lookup or a walk's end
only proceeds with room reserved for its result, so no result is ever lost. A slow result that finds j
results ahead of it in the slow queue reaches a result port within 4 + j edges. The queue holds eight, so
the longest wait is 11 cycles. The ready also falls while the main-ALB queue has no room for the requests
already in flight.

Resets
------

``rst_n`` resets the core domain. It must be held low for at least 16 ``clk`` cycles, and the L1 and the
load/store unit share it, so no fetch response crosses a reset. As soon as ``rst_n`` falls, ``reqN_ready``,
``resN_valid`` and ``tf_req_valid`` fall, so no transfer completes at any edge while the core domain is in
reset. The release is synchronized and takes effect at the second ``clk`` edge after ``rst_n`` rises.
Every translation in flight is dropped without a result. The access registers, the CR fields, both ALB
levels, the held ALDs, the walks, the queues and the event counters are cleared. A ``PURGE`` command or
enable change that reaches the core domain while it is in reset gives no purge. The execution unit must
keep ``arwN_valid`` low while ``rst_n`` is low and for the first four ``clk`` edges after it rises, so that
no write is lost while the two units leave reset one cycle apart. The block flags a write presented while
it is in reset or in the two cycles after by an assertion. While the core domain is in reset, the APB
answers an access to a core-domain register (``0x0C`` and up) with ``apb_pslverr``; the ``STATUS`` bit
``CORE_RESET`` shows it.

``presetn`` resets the APB domain. While it is low ``apb_pready`` is low, and ``CTRL`` returns to its reset
value, which turns on both ALBs. If that changes an enable, the core domain sees a purge, and otherwise
none. The core keeps
translating throughout. An APB read of a core-domain register that is in progress when ``rst_n`` falls
ends with ``apb_pslverr``, unless the reset falls in the last three ``pclk`` cycles of the read, when the
value from before the reset can still be returned. An access in progress when ``presetn`` falls is abandoned without a response.
No handshake is left pending on either side, so the first access after either reset completes normally.

With ``scan_mode`` high both resets come straight from their pins, so the block leaves reset as ``rst_n``
or ``presetn`` rises, and ``reqN_ready`` can be high at the first ``clk`` edge after the rise.

APB registers
-------------

Registers are 32 bits wide at word addresses. An access with ``apb_paddr[1:0]`` not zero, to an address
that holds no register, a write to a read-only register, or a write that sets a reserved bit ends with
``apb_pslverr`` and changes nothing. Registers at ``0x00`` to ``0x08`` answer without wait states. The
core-domain registers from ``0x0C`` are read through a snapshot taken in the core domain, so a read waits
a few ``pclk`` cycles. It returns the value that the register held at one ``clk`` edge within two ``pclk``
cycles after the setup phase. An access whose setup phase is sampled at the first or second ``pclk`` edge
after ``presetn`` rises is taken up at the third edge, because the APB domain is still in reset. It has two
or one wait states more, and a snapshot read counts its two ``pclk`` cycles from the third edge.

=========  ===================  ======  ===========================================================
address    name                 access  contents
=========  ===================  ======  ===========================================================
0x00       ``ID``               RO      ``0x4C415254``
0x04       ``CTRL``             RW      bit 0 ``UALB_EN`` (reset 1), bit 1 ``ALB_EN`` (reset 1),
                                        bit 2 ``PURGE`` (write 1 to purge both levels; reads 0)
0x08       ``STATUS``           RO      bit 0 ``CORE_RESET``, bit 1 ``PARITY_ERROR`` (sticky until a
                                        core reset)
0x0C       ``PARITY_WHERE``     RO      bits 8 to 2 set, bits 1 to 0 way of the latest parity error
0x10       ``UALB_HITS``        RO      requests answered by the micro-ALB
0x14       ``ALB_HITS``         RO      requests answered by the main ALB
0x18       ``WALKS``            RO      walks started
0x1C       ``EXCEPTIONS``       RO      results with ``resN_exc`` high
0x20       ``PURGES``           RO      purges (cycles in which a purge was accepted)
0x24       ``PARITY_ERRORS``    RO      ways found with a parity error in the tag, result or EAX
0x28       ``STRAY_RESPONSES``  RO      fetch responses ignored because their slot had none outstanding
=========  ===================  ======  ===========================================================

Counters are 32 bits, wrap at the top and are cleared by a core reset. Reserved bits read zero.
