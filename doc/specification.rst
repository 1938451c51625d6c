============================
Villarrica-WCB Specification
============================

1 Design
========

The Villarrica-WCB block is the write-combining coherent proxy buffer of a
computational-storage accelerator that attaches to its host over one x16 CXL link at
32 GT/s. At 64 GB/s per direction over a 64 B datapath the link sets the core clock to
1.0 GHz. Streaming-engine writes enter on the west edge, one 64 B beat per cycle, and
beats to the same line merge in a buffer of 64 lines. On the east edge the block takes
ownership of each line from the host over CXL.cache, fills partial lines from the host's
copy, and writes every line back in the order of its stream. Host snoops are answered
within a fixed latency. The block is hardened flat in ASAP7 at 1.0 GHz, with about 50,000
standard-cell instances and 18 SRAM macros.

The names below are fixed, because the sign-off limits refer to them.

==================  ==================================================================
item                name
==================  ==================================================================
top module          ``wcb``
clocks (SDC names)  ``clk_core`` (port), ``clk_ctl`` (generated), ``clk_scan`` (port),
                    ``clk_ctl_out`` (forwarded copy of ``clk_ctl``)
modes               ``func``, ``shift``
port prefixes       ``wst_`` west, ``d2h_`` and ``h2d_`` east, ``ctl_`` AXI4-Lite,
                    ``scan_``, ``rst_``, ``clk_``
sizing parameter    ``SETS_PER_BANK``, 8 as built, 16 also allowed (section 5.1)
SRAM macro          ``fakeregfile_64x64``, 64 words of 64 bits, one read and one write
                    port, bit write mask
==================  ==================================================================

2 Interfaces
============

Every port is registered at the edge of the block, so each port budget is met by one flop
and a short wire. The ports, the registers and everything that can be observed at them
are specified in the Villarrica-WCB Interface Specification. The edges are summarised
below.

=====  ==============================================================================
edge   interface
=====  ==============================================================================
west   valid and ready write beats with 512-bit data, 64-bit byte mask, 30-bit line
       address and 4-bit stream ID
east   six credited CXL.cache channels: ``d2h_req``, ``d2h_rsp``, ``d2h_data``,
       ``h2d_snp``, ``h2d_rsp`` and ``h2d_data``
north  AXI4-Lite slave on ``clk_ctl`` (12-bit address, 32-bit data), ``clk_ctl_out``,
       clocks, resets and 16 scan chains
=====  ==============================================================================

The block sends RdOwn, ItoMWr and DirtyEvict requests, answers snoops with RspIHitI or
RspIFwdM, and accepts GO, GO_WritePull and fill data. Every snoop opcode is treated as an
invalidating snoop. The host contract is part of the specification (Villarrica-WCB
Interface Specification, section 6.5). It asks for one outstanding request per line, no
snoop to a line between its GO_WritePull and its data, and a RdOwn fill no later than its
GO. A snoop never overtakes an earlier GO or GO_WritePull to its line, and the host sends
no GO or GO_WritePull to a line while its own snoop to that line is outstanding. The
contract also sets the round trip of the performance model to 512 cycles.

The CQID of a request is the entry that holds the line, {bank, set, way}, 7 bits wide.
The bank is line address bit 0, so consecutive lines of a stream alternate between the
banks. The set is the next address bits XORed with a fold of the higher bits, which
spreads the buffers of several streams over every set (section 5.1). The fold, its
vectors and the CQID layout are given in section 5 of the interface specification.

3 Clocks, resets and modes
==========================

3.1 Clocks
----------

The clocks are listed below. ``clk_ctl`` is made on the block, so every path between it
and ``clk_core`` is timed as synchronous and no synchroniser sits between them.

===============  ==============================================================  ======  =====
clock            source                                                          period  mode
===============  ==============================================================  ======  =====
``clk_core``     pin, from the link PLL                                          1.0 ns  func
``clk_ctl``      divide-by-two register clocked from the ``clk_core`` pin ahead  2.0 ns  func
                 of the scan mux, defined on the clock buffer after it
``clk_ctl_out``  ``clk_ctl`` root through a clock buffer to an output port       2.0 ns  func
``clk_scan``     pin                                                             10 ns   shift
===============  ==============================================================  ======  =====

The clock cells sit behind three wrappers, so that the flow finds each of them by
query:

- ``wcb_clock_divider`` holds the divide-by-two register and the clock buffer on whose
  output ``clk_ctl`` is defined.
- ``wcb_clock_mux`` selects ``clk_scan`` when ``scan_mode`` is 1. There is one mux for the
  core root and one for the control root, each the first stage after its source.
- ``wcb_clock_gate`` is an ASAP7 ICG cell, one per bank, with its test enable on
  ``scan_enable``. A bank's gate stops its line table, pipeline and SRAM clocks when the
  bank is idle. Its enable includes the synchronised core reset, so a bank clears even
  when it is idle as the reset begins.

``clk_ctl_out`` is the control root through a clock buffer. It clocks the AXI4-Lite
master, so the control ports have their clock at the boundary.

3.2 Resets
----------

Both resets are asynchronous and active low. Each passes through a two-flop synchroniser
(``wcb_reset_sync``) that asserts at once and releases on its own clock. The
synchronisers are bypassed to inactive when ``scan_mode`` is 1 and are left off the scan
chains. Every other flop uses a synchronous reset, so that it maps to a scan flop.

The core never sees the raw or the control-synchronised ``rst_ctl_n``. A separate
two-flop synchroniser on ``clk_core`` (``wcb_sync``) carries the fact that the control
domain is in reset into the core, asserted and released on ``clk_core``. Only the
AXI4-Lite ready and valid outputs are forced low without a clock, by the output of the
control reset synchroniser. The core keeps its copy of the control settings while the
control domain is in reset. A core reset alone loads the copy of ENABLE from ENABLE
itself, so the west port stays closed through the reset while ENABLE is 0.

The resets act as follows:

- ``rst_core_n`` alone clears the line table, pipelines, queues, credit counters, order
  tracker and counters, as listed below. The host is reset with it. ``clk_ctl`` keeps
  running, and the registers stay readable.
- ``rst_ctl_n`` alone clears the AXI4-Lite slave and the control registers. The core
  keeps running.
- With both asserted, the divider is held and ``clk_ctl`` stops with a fixed phase. The
  control flops take their reset on the two ``clk_ctl`` edges after the divider restarts.

Each reset must be held low for at least 8 ``clk_core`` cycles. The derivation, the
outputs held during each reset and the first access after each reset are given in
section 9 of the interface specification.

The core reset clears these registers, in both banks whether a bank's clock gate was
open or closed as the reset began:

===================  ========================================================================
unit                 registers and their reset values
===================  ========================================================================
line table           each entry's state (invalid) and its request-pending, RdOwn,
                     fill-pending, pulled and full bits (0)
bank pipeline        the M stage's valid, beat, fill and allocate flags and the byte-valid
                     bypass flag (0)
ingress              the queue count, both pointers and ``wst_ready`` (0)
fill buffer          both entries' valid and waiting bits, the pointers and the merge flag
                     (0); the ``h2d_data`` credits owed (2) and the credit output (0)
ownership engine     the picked request and release, the ``d2h_req`` outputs, the request
                     credits and port credit, the ``h2d_rsp`` port register's valid flag
                     (0); the ``h2d_rsp`` credits owed (4) and the credit output (0)
snoop responder      the queue count, the port flags, the ``d2h_rsp`` outputs and the
                     response credits (0); the ``h2d_snp`` credits owed (4) and the credit
                     output (0)
egress               the read and data flags, the ``d2h_data`` outputs, the data credits and
                     port credit (0)
order tracker        each entry's token, each stream's occupied bit and both pop flags (0)
counters             the event flags, the nine event counts, the snoop count (SNOOPS), their
                     shadows and LINES_IN_FLIGHT's count and shadow (0); the lines-idle flag
                     (1); the SNAPSHOT and error-clear samples (0); the core's copy of
                     ENABLE (1 when the control domain is also in reset, otherwise ENABLE
                     through its two-cycle delay); the first error (0)
===================  ========================================================================

Tags, stream IDs, UQIDs, next pointers, list tails, queue entries and data are not reset: each is
written before it is read. The RTL asserts at each release of the core reset that every
register in the table holds its reset value (concurrent assertions, in simulation only;
synthesis reads none).

3.3 Modes
---------

The ``func`` mode holds ``scan_mode`` and ``scan_enable`` at 0 by case analysis and
times ``clk_core`` and ``clk_ctl``. The ``shift`` mode holds both at 1 and times only
``clk_scan``. Capture is not a signed-off mode.

4 Units and pipeline
====================

4.1 Units
---------

Each unit is one module in its own file. The units are listed below, hardest first.

=========================  =====  ===========================================================
module                     per    job
=========================  =====  ===========================================================
``wcb_line_table``         bank   ``SETS_PER_BANK`` sets x 4 ways of tags and entry state in
                                  flops, a stream lookup port and a snoop lookup port, match
                                  and allocate in one cycle
``wcb_bank_pipeline``      bank   beats and fills share one pipeline, with the byte-valid
                                  read-merge-write loop and the data SRAM writes
``wcb_byte_valid_store``   bank   one SRAM, read, one bypass, merge and 64-bit full detect
``wcb_data_buffer``        bank   eight SRAMs, SRAM k holds bytes 8k to 8k+7 of every line
``wcb_ownership_engine``   block  request and release selection, ``d2h_req`` credits, GO
                                  handling, write-back scheduling
``wcb_order_tracker``      block  per-stream linked list through the entries, one release
                                  token per stream
``wcb_snoop_responder``    block  snoop queue of 4, lookup, response, data forwarding
``wcb_egress``             block  ``d2h_data`` source mux (snoop data first), bank mux,
                                  output registers
``wcb_fill_buffer``        block  two ``h2d_data`` entries and their credits
``wcb_ingress``            block  two-entry buffer whose entries are the west port
                                  registers, index fold ahead of the bank and set flops
``wcb_control_registers``  block  AXI4-Lite slave on ``clk_ctl``
``wcb_counters``           block  core-side counters, shadows, first-error capture, the
                                  core's copy of ENABLE
``wcb_clock_reset``        block  divider, clock muxes, clock gates and synchronisers,
                                  each behind its wrapper
``wcb_sram``               macro  wrapper of ``fakeregfile_64x64``, read and write clocks tied
=========================  =====  ===========================================================

The package ``wcb_pkg`` holds the parameters, types and index fold, and ``wcb`` is the
top module. The data buffer holds 8 x ``SETS_PER_BANK`` lines of 64 B, 64 lines as
built, in 16 macros. Each bank also has one byte-valid macro, whose word is the 64-bit
byte-valid mask of a line. The word address of every macro is {set, way}, which makes
18 macros in all. At 8 sets the top set bit is 0, so only the lower 32 words of each
macro are used.

4.2 Line states
---------------

Each entry holds its tag, its state, the stream ID, whether its request is RdOwn or
ItoMWr, a fill-pending bit, a request-pending bit, a pulled bit (its GO_WritePull has
arrived), a full bit (all 64 bytes written), the UQID of its GO_WritePull and the next
pointer of its stream's list. The states are listed below.

========  ==========================================  ===============  ==========================
state     entered when                                beats            left when
========  ==========================================  ===============  ==========================
invalid   reset, or the entry retires                 allocate         a beat allocates it
open      allocated, or snooped while owned without   merge            GO or GO_WritePull applied
          the token (replay)
owned     GO (RdOwn) or GO_WritePull (ItoMWr)         merge            release, or a snoop
released  owned, data complete and holding the token  wait at ingress  data sent, or a snoop
drain     snooped after its DirtyEvict was selected   wait at ingress  drain data sent
========  ==========================================  ===============  ==========================

A line's write data leaves the block only when the line is released, so a forward on a
snoop counts as a release. The snoop rules follow from that, and the outcome of each
case at the ports is given in sections 6 and 10 of the interface specification. Inside
the block they are kept by these mechanisms:

1. ``h2d_rsp`` is applied to the line table one cycle after its sampling edge, and a snoop
   looks up no earlier than that, so a GO is older than a snoop sampled at the same edge.
2. A request counts as sent from the cycle in which O selects it, so a snoop in that cycle
   already makes the line drain.
3. A snoop wins over a beat, a fill or a release to the same line in the same cycle. The
   beat looks up again in the next cycle. The one exception is a snoop that waits for
   its line's fill, which lets that fill pass T.
4. Release closes the line to beats and wins over a beat in T in the same cycle. Its
   write-back read is taken no earlier than the end of the following cycle, after every
   beat that matched before the close has written. A release is picked one cycle before
   it is applied, the lowest ready entry first, and it is applied in the next cycle only
   if that line is still ready and rule 8 allows it.
5. The fill-pending bit holds a replay until the fill of the earlier RdOwn has arrived
   and been dropped, so a CQID never has two fills outstanding.
6. O counts a beat to the same line in M in the same cycle when it decides full or
   partial.
7. A new line starts from an empty byte-valid mask, whatever the word of its way still
   holds, and the newest byte-valid write to a word replaces the word read from the SRAM.
8. A snoop that must forward waits at the head of the snoop queue until a ``d2h_data``
   credit is free, so its RspIFwdM never leaves before its data can follow. A release is
   held only while the snoop at the head of the queue is for its own line, and releases
   of other lines are applied beside the lookup. The write-back read waits only in a
   cycle in which a snoop forwards, so snoops at any rate that the credits allow delay a
   release or a write-back by a bounded number of cycles.

4.3 Beat and fill pipeline
--------------------------

Beats and fills share one pipeline per bank, and a fill has priority over a beat at T.
A fill in T holds the beat at the head of the ingress for that cycle in both banks. The
stages are listed below, counted from the ``clk_core`` edge at which the west port
register takes the beat (edge 0).

=====  =====  ============================================  ==================================
cycle  stage  beat                                          fill
=====  =====  ============================================  ==================================
1      T      tag match and allocate, stream check,         entry from the CQID, byte-valid
              byte-valid SRAM read address                  SRAM read address, fill-pending
                                                            bit cleared
2      M      byte-valid read data or the bypassed          merged mask, data SRAM write with
              previous write (empty for a new line), merge  the inverse of the mask
              with the beat mask, full detect, SRAM
              writes, request picked from registered
              line-table state
3      O      picked request checked against its credit     completion check
              and sent, request register loaded at edge 3
4             host samples ``d2h_req_valid`` at edge 4
=====  =====  ============================================  ==================================

The two one-cycle loops of the design sit in T and M. The match-and-allocate loop in T lets
the next beat to the same line hit, and the read-merge-write loop in M lets back-to-back
beats to one line merge without a stall.

The byte-valid SRAM is written at the end of M. A read in T therefore misses only the
write of the operation in M at the same edge, and one bypass register replaces the read
word with that write when both address the same word. The word is replaced and not ORed,
because an OR would keep the bits of the line that held the way before. The request is
picked in M from registered line-table state and is checked and sent in O. The
full-or-partial choice in O counts a beat of the same line that is in M in that cycle.

The fill-pending bit is cleared when the fill is in T. The fill writes the data SRAMs at
the end of M, and a release or forward read is taken at least two edges after T, so the
fill is always in the data read.

4.4 Snoop pipeline
------------------

The snoop path is listed below, counted from the edge at which the snoop is sampled.

=====  =========================================================================================
cycle  work
=====  =========================================================================================
1      snoop registered in the queue, host responses sampled at edge 0 applied to the line table
2      lookup on the snoop port, state change, response chosen and loaded at edge 2
3      host samples ``d2h_rsp_valid`` at edge 3 (limit 4), data SRAM read taken at edge 3
4      read data through the bank mux into the egress register at edge 4
5      host samples ``d2h_data_valid`` at edge 5 (limit 6)
=====  =========================================================================================

The data read is taken at the end of cycle 3, after every beat that matched before the
invalidation has written. The token passes to the next line of a stream one cycle after
a release or a forward. A snoop that hits the line taking the token in that cycle would
see the stale token, so it waits one cycle. Its lookup then moves to cycle 3, and the
response and the data are sampled at edges 4 and 6, which are the limits. Every other
snoop path keeps one cycle of margin against its limit. A release and a forward can
pop two streams in one cycle, and the order tracker takes both.

A snoop that waits at the head of the queue, for a fill or for a ``d2h_rsp`` or
``d2h_data`` credit, holds every later snoop. Host responses are still applied meanwhile,
so a snoop held by a missing credit can look up after a GO that was sampled later. The
host contract keeps that case out (section 4.5).

Every snoop is counted in SNOOPS, whatever its lookup finds. The counter is driven by the
valid flag of the ``h2d_snp`` port register, so it counts the snoop one edge after its
sampling edge. A hit is counted only after the lookup has completed, which keeps
SNOOP_HITS no greater than SNOOPS in every snapshot.

4.5 Cases settled by the protocol models
----------------------------------------

The protocol models of section 8.1 settled the cases below, which the first rules left
open or got wrong. The table gives the behaviour as built.

.. list-table:: Settled cases
   :header-rows: 1
   :widths: 30 70

   * - case
     - behaviour
   * - snoop waiting for its line's fill
     - A snoop on an owned line that holds its stream's token waits at the head of the
       queue until the line's fill has merged and then forwards the line. It lets that
       fill pass T, because a fill held by its own waiting snoop never merges. It still
       wins over beats and releases to the line.
   * - back-to-back beats to one line
     - The second beat reads the byte-valid word at the edge at which the first writes it.
       The newest write replaces the read word, and it is not ORed into it.
   * - first beat of a new line
     - The merge starts from an empty mask, ignoring the read word and the bypass.
   * - release and a beat in T in the same cycle
     - The release wins. The beat waits at the ingress and allocates a new line once the
       released line has retired, so that a line takes no data after its release. A beat
       merged into the released line would reach the host inside that line's write-back
       and would not be counted or ordered as a line of its own.
   * - snoop and an earlier GO or GO_WritePull to one line
     - A snoop sent in a later cycle than a GO or GO_WritePull to the same line never
       overtakes it, and a snoop sampled at the same edge counts as after it. The host
       sends no GO or GO_WritePull to a line while its own snoop to that line is
       outstanding. Both are host rules.
   * - snoop to a draining line
     - RspIHitI, and nothing changes.
   * - requests for one line address
     - The block never has two requests in flight for one line address.
   * - fill merged
     - A fill counts as merged from the cycle after its M cycle. Release and the forward of
       a waiting snoop see it from then.
   * - replay while the old fill is in M
     - The fill still clears its fill-pending bit. Its bytes never leave the block, because
       the fill of the replayed RdOwn writes every byte that no beat wrote.
   * - fill held at T by a snoop to its line
     - The beat behind it is held at T as well.
   * - snoop data and write-back data in the same cycle
     - Snoop data goes first, and the write-back read waits one cycle.
   * - stream order
     - A line becomes visible to the host at its release or its forward, and the order of
       its stream is kept there.
   * - ingress stall
     - The next beat enters T only when the head of the ingress moves on. The west port
       stalls as a whole.

The RTL settles some choices differently from the models, and this specification
follows the RTL:

- The pipeline model bypasses the previous two byte-valid writes. The RTL bypasses one,
  because its write is at the end of M and the older write is already in the SRAM when
  the read is taken. The second bypass of the model never changes the result.
- The pipeline model clears the fill-pending bit at the end of the fill's M cycle. The
  RTL clears it when the fill is in T (section 4.3).
- The models have no ``d2h_data`` credit. In the RTL a snoop that must forward waits for
  that credit at the head of the queue, and its RspIFwdM never leaves before its data can
  follow.
- The models select any request or release that is ready, in any order. The RTL sends
  ownership requests (RdOwn and ItoMWr) before DirtyEvicts on ``d2h_req``, the lowest
  CQID first in each class, and releases and writes back the lowest entry first.

5 Sizing and budgets
====================

5.1 Lines in flight
-------------------

Full-line throughput is the number of lines in flight over the time each line is held.
A full line is held for the 512-cycle round trip and about 12 cycles of the block's own
pipeline, 524 cycles in all. A partial line is held for two round trips (RdOwn, then
DirtyEvict), about 1,048 cycles.

With ``SETS_PER_BANK`` = S the buffer holds 8S lines, and the limits scale with it to
4.5 x 16 / S cycles per full line and 9.0 x 16 / S cycles per partial line. The block is
built with S = 8, so it holds at most 64 lines in flight. The scaled rate of one full
line per 9.0 cycles needs 512 / 9.0 = 57 lines in flight, which is 3.6 of the 4 ways in
every set. The 64 lines sustain one full line every 524 / 64 = 8.2 cycles, which is
7.8 GB/s of accepted bytes against the 7.1 GB/s required. They sustain one partial line
every 1,048 / 64 = 16.4 cycles against the 18.0 required.

The same derivation at 16 sets is the scaling reference. There the required rate of one
full line per 4.5 cycles needs 512 / 4.5 = 114 of the 128 lines, again 3.6 ways per set.
The derived intervals for both sizes are listed below.

=================  =====  =================  =====  ====================  =====
``SETS_PER_BANK``  lines  full line, cycles  limit  partial line, cycles  limit
=================  =====  =================  =====  ====================  =====
8 (built)          64     8.2                9.0    16.4                  18.0
16                 128    4.1                4.5    8.2                   9.0
=================  =====  =================  =====  ====================  =====

In the sign-off bench run on the RTL of commit a0d0e06 the testbench measures 8.22 cycles
per full line and 17.36 cycles per partial line at 8 sets. Scaled by 8 / 16 these are 4.11
and 8.68 cycles against the limits of 4.5 and 9.0.

The size of 8 sets was chosen from synthesis. The first synthesis runs of the flow gave
71,218 mapped cells at 16 sets and 51,945 at 8 sets, both with the 18 macros. The final
instance count, after scan, clock tree and repair, must come nearest 50,000. Synthesis
alone was 42% above that figure at 16 sets and 4% above it at 8 sets. The RTL still
elaborates at 16 sets, which is the other allowed size, and CONFIG reports the size
that was built.

These figures hold for sequential lines in each stream, with up to 16 streams interleaved.
Take sixteen streams whose buffers are spaced by any power of two, written at the same
offset and grouped from a multiple of sixteen times the spacing. Any window of consecutive
lines per stream inside its buffer (8 lines at 16 sets, 4 lines at 8 sets), aligned or
not, puts at most four lines in one set of one bank, which is the number of ways. This was
computed by a short enumeration of the fold of the interface specification, section 5,
over every window start and over spacings from 2\ :sup:`2` to 2\ :sup:`22` lines (at 16
sets from 2\ :sup:`3`, because an 8-line window does not fit a 4-line buffer). Random
addresses can fill single sets and stall the ingress, so their rate is measured and
reported, not bound.

5.2 Area and outline
--------------------

Synthesis at 8 sets gives 51,945 cells, of which 7,912 are flops, and 10,595 um\ :sup:`2`
with the macros. With every flop replaced by its scan twin the standard cells take
7,043.6 um\ :sup:`2`. The 18 macros take 18 x 8.36 x 28.0 = 4,213 um\ :sup:`2`. The
placement of run place-d, with taps, end caps and repair buffers, holds 62,491 instances.

Utilisation counts cells, taps and macros over the core area, as the sign-off figure
does. The taps are inserted after the core is sized, so they are allowed for by their
share of the core on this floorplan (1.09%). At 52% the core needs
(7,043.6 + 4,213.4) / (0.52 - 0.0109) = 22,111 um\ :sup:`2`. With an aspect ratio of
1.5:1, the long side north-south and the sides snapped to the site and row grid, the core
is 121.392 um wide by 181.440 um high. With 173.8 um\ :sup:`2` of taps this gives 51.90%
(run place-d). The die adds a 2.16 um
margin on every side. The outline is fixed at RTL freeze from the synthesised scan
netlist.

5.3 Timing and physical budgets
-------------------------------

Setup is checked at SS, 0.63 V and 100 C with 5% OCV, and hold at SS and FF. The budgets
are listed below. Figures marked as estimates rest on the typical-only timing view of
the SRAM macro.

=========================  ========================================================  ============
budget                     value                                                     basis
=========================  ========================================================  ============
setup uncertainty          30 ps on ``clk_core``, 60 ps on ``clk_ctl``               SS
hold uncertainty           8 ps                                                      SS and FF
west ports                 400 ps input, 450 ps output delay                         ``clk_core``
east ports                 550 ps input, 550 ps output delay                         ``clk_core``
AXI4-Lite ports            1,000 ps input, 1,000 ps output delay                     ``clk_ctl``
scan ports                 4 ns input and output delay                               ``clk_scan``
insertion delay            at most 350 ps on ``clk_core``, 420 ps on ``clk_ctl``     SS
skew                       80 ps outside scheduled offsets, offsets at most 100 ps,  all corners
                           none on port registers
SRAM read                  218 ps clock to data, derated by 10% to 240 ps            estimate
SRAM setup and hold        50 ps on every input, derated by 10%                      estimate
SRAM hold at 2,556 inputs  met by clocking the 36 SRAM clock pins about 60 ps early  FF, estimate
hold buffers               at most 10% of cell area                                  FF
Vt mix                     SLVT at most 28% of cells, LVT for flops, SLVT for clock  all cells
                           buffers and gates
IR drop                    at most 3% per rail with 1.2 mW per SRAM macro            static
=========================  ========================================================  ============

An input with a 400 ps budget leaves 570 ps of the 1,000 ps period for the wire and
setup of its port register, after the 30 ps uncertainty. Each of the 18 macros has 142
inputs, which gives the 2,556 inputs with a 50 ps hold time. Against a flop launch of
about 33 ps at FF, about five hold buffers per input would be needed, 15% of the cell
area. Clocking the macros about 60 ps early removes that need without buffers, and the
match-to-read-address path is timed with the offset.

6 Floorplan
===========

The 512-bit data is cut into eight 64-bit lanes, ordered south to north on both the west
and east edges. Lane k holds bytes 8k to 8k+7, so its data SRAM in each bank sits on the
straight line between its west and east pins. The arrangement is sketched below.

::

                 north: AXI4-Lite, clocks, resets, scan
          +----------------------------------------------------+
          |              control registers                     |
    west  | ingress 6,7 | B0 ]ch[ B1   B0 ]ch[ B1 | egress 6,7 |  east
    lanes | ingress 4,5 | B0 ]ch[ B1   B0 ]ch[ B1 | egress 4,5 |  lanes
          |  band: beat control, line tables, byte-valid SRAMs,|
    beat  |  ownership engine, order tracker, snoop responder  |  d2h, h2d
    ctrl  | ingress 2,3 | B0 ]ch[ B1   B0 ]ch[ B1 | egress 2,3 |  control
          | ingress 0,1 | B0 ]ch[ B1   B0 ]ch[ B1 | egress 0,1 |
          +----------------------------------------------------+
                                 south

Each macro row holds two lanes. The two SRAMs of one lane (bank 0 and bank 1) face each
other across a channel (``]ch[``). The macro has its pins on one long edge, so the bank 0
macro is mirrored and both pin edges open onto the channel. The channel holds the lane's
write-data muxes and its bank read mux.

The central band holds the narrow control logic and the two byte-valid SRAMs, next to the
line tables, because the match-to-read-address path and the merge loop are the tightest
paths. The beat address, mask, stream and valid pins sit at the middle of the west edge,
and the request, response and snoop control pins at the middle of the east edge. The
AXI4-Lite, clock, reset and scan pins are placed on the north edge, with the control
registers under them.

M5 and M7 run north-south, so M6 is the only east-west layer over a macro. The east macro
of each row is crossed by about 256 nets against 437 M6 tracks over its 28.0 um height.
No M6 straps are laid over the macro rows, and the gaps between rows take the overflow.
Macros sit on the placement grid with halos, and the channels get soft blockages.

7 Clock tree, scan and power
============================

7.1 Clock tree
--------------

The clock pins enter at the centre of the north edge, each through a port buffer. The
scan mux is the first stage of each tree, and the divider is clocked from the port
buffer ahead of it. A root buffer after the mux drives the two bank clock gates in the
band and three trunk buffers, one for each third of the ungated registers from south to
north, so each gate takes the place of one buffer level. Clock buffers and gates are
SLVT. An LVT tree with the mux, a gate and the 88 um trunk from the north pin would come
to about 460 ps, against the 350 ps allowed.

The SRAM clock pins hang on the register tree, not on a separate macro tree. The 36 clock
pins of the 18 SRAMs (``rclk`` and ``wclk``) are scheduled about 60 ps early and form the
first entries of the skew schedule. The offset was sized from the hold check at the SRAM
inputs at FF. There the 50 ps hold, derated by 10% to 55 ps, and the 8 ps hold uncertainty
stand against a flop launch of about 33 ps, so an input is about 30 ps short with flop and
SRAM clocked together. The tree step sets the offset against the bank's mean arrival at
SS, and it shrinks with the clock delays at FF, so 60 ps is set to leave about 30 ps there.
Run release-2 achieved 38.5 to 69.3 ps at SS and 20.6 to 51.1 ps at FF. The schedule
(``doc/skew_schedule.rst``, written by ``scripts/skew_schedule.tcl``) lists every
deliberately offset clock pin with its intended and achieved offset, and its slack with
and without the offset at SS and FF. No offset exceeds 100 ps, and no port register is
offset.

7.2 Scan
--------

Scan insertion builds 16 chains by location, on ``scan_in[15:0]`` and ``scan_out[15:0]``.
The flops of the control domain form their own chains, and a chain that still crosses
clock roots gets a lockup latch. The reset synchronisers stay off the chains.
``scan_mode`` is static and ``scan_enable`` is the shift enable and the test enable of the
clock gates. A scan shift simulation runs every chain.

7.3 Power grid
--------------

The grid uses M1 and M2 rails, M5, M6 and M7 straps, and M8 and M9 for power only.
Signals are routed on M1 to M7. The M5 straps over the macros connect their M4 supply
pins, and no M6 strap crosses a macro row, so the SRAM current leaves each row along
the M5 straps. These are 0.504 um wide at a 5.4 um pitch, M7 straps run at 5.4 um and
M8 straps at 10.8 um. Static IR drop is judged with each SRAM at 1.2 mW and
with the chip grid feeding the block where it meets the M9 straps, at the pitch given in
the Villarrica-WCB Integration Notes.

8 Verification and sign-off
===========================

8.1 Protocol models
-------------------

The message protocol and the bank pipeline are model-checked with two Murphi models,
which rumur runs at the smallest size at which requests collide. ``make model`` runs
them outside CI with 4 threads and fails a run that takes more than 300 seconds. The
models are listed below with the size, state count and run time of their last full run.

======================  ==============================================  ===========  ===========  ========
model                   size                                            states       run time     result
======================  ==============================================  ===========  ===========  ========
``wcb_messages.m``      2 lines, 2 entries, 2 streams, 2 bytes,         31,339,683   133 s        no error
                        4 beats, 2 accesses of another agent
``wcb_pipeline.m``      1 bank, 1 set of 2 ways, 2 lines, 1 stream,     22,175,405   72 s         no error
                        2 bytes, 3 beats, 2 snoops
======================  ==============================================  ===========  ===========  ========

The message model holds the requests, snoops, GO, GO_WritePull and fills of two lines
in every order that the link and the host contract allow, with another agent that takes
the lines through the host. A message that a state does not expect is an error. It leaves
out credits, counters, the error register and data values.

The pipeline model steps one bank cycle by cycle, with the line table, both SRAMs, the
order lists, the snoop queue and the fill buffer. It includes the snoop and release
windows, the byte-valid bypass and the full-or-partial decision in O. It leaves out the
second bank, the other sets and ways, a second stream, every credit other than the
``d2h_req`` credit, counters and the error register.

Both models check single ownership, data, stream order and deadlock, and their cover
properties are all reached, among them a snoop in the cycle O selects the DirtyEvict, a
beat in T in the release cycle and a snoop sampled at the edge of a GO. The message
model has five fault variants and the pipeline model nine. Each brings back one replaced
rule and must fail. Every counterexample is a traffic case in ``tests/cases``, which the
testbench plays. The cases are listed below.

=======================================  ==========================================================
traffic file                             case
=======================================  ==========================================================
``r1_snoop_between_go_and_fill``         snoop between the GO and the fill of a partial line
``r2_snoop_at_dirtyevict``               snoop in each cycle around the DirtyEvict selection
``r3_beat_at_release``                   beat in each cycle around the release of an ItoMWr line
``case1_snoop_with_go``                  GO and snoop to one line at the same edge
``case2_snoop_owned_without_token``      snoop on an owned line without the token (replay)
``case3_replay_waits_for_fill``          replay while the fill of the first RdOwn is outstanding
``new_line_byte_valid``                  new line in a way whose byte-valid word holds an old mask
``snoop_waits_for_fill``                 snoop waiting for its line's fill while the fill queues
=======================================  ==========================================================

A transaction-level reference model in Python (``model/wcb_ref.py``) runs each traffic
file at the nominal latencies of this specification. It prints the expected memory
image, the counters and the release order of each stream. Its output for each file is
kept beside the file, and the testbench compares its counters and memory image with it.

8.2 Testbench
-------------

The self-checking top-level testbench ``wcb_tb`` is written from the interface
specification, independently of the RTL, and sees only the ports. Its host model keeps
the host contract, except that it may send a GO while its own snoop to the line is
outstanding and then accepts either outcome of the snoop. The testbench checks the legality of every message, the memory image,
stream order, the port rules of every cycle, and the counters at the end of each run.
The twelve runs are selected by the plusargs listed below.

=========================================  ==========================================================================
plusargs                                   content
=========================================  ==========================================================================
``+test=workload``                         16 interleaved streams of full lines in buffers spaced by 2 MB, full-line
                                           figure, activity for power
``+test=partial``                          one partial beat per line in the same streams, partial-line figure
``+test=half_lines``                       every line as two 32 B beats in consecutive cycles, buffers spaced by
                                           4 KB, held to the full-line limit, fails on any RdOwn
``+test=latency``                          isolated probes of the beat and snoop paths, latency figures
``+test=snoops``                           a snoop in every cycle around GO, fill, release and DirtyEvict
                                           selection, beats around a release, replays, a polled oldest partial line,
                                           then sixteen streams at one beat per cycle and a write-back, each under
                                           snoops that miss at every edge with a credit
``+test=hazards``                          back-to-back beats, beat and fill in one cycle, stalls on other streams,
                                           released and draining lines and full sets, an empty mask
``+test=credits``                          every channel without credits and then with them
``+test=registers``                        register map, ENABLE, each error code, SNAPSHOT conservation under traffic
``+test=resets``                           each reset alone and both, at the minimum length, in mid-traffic, in each
                                           cycle of a transfer between clocks, first access after each, and every
                                           item that a core reset clears, with one bank idle at its clock gate and
                                           the other busy, and with one bank holding lines and the other busy,
                                           then a beat held valid through a core reset alone with ENABLE 0
``+test=random``                           random lines, masks, streams and snoops, round trips of 100 to 150
``+test=random +seed=2 +round_trip=40``    the same with another seed and round trips of 40 to 60
``+test=counterexamples``                  the traffic cases of section 8.1, each with its snoops moved by -2 to +2
                                           cycles, and each once more against the reference model's output
=========================================  ==========================================================================

Every run also checks that ``wst_ready`` stays 0 from 8 cycles after the response of a
write of 0 to ENABLE until ENABLE is 1 again, across core resets alone. The registers and
resets runs check STATUS[3]. The bench counts ``clk_ctl`` edges from the first edge at
which it samples the write response of an ENABLE write (edge 0). Sixteen writes of 0 and 1
each carry a probe read of STATUS, accepted from edge -2 to edge 5. Every read accepted at
edge 0 or later must return the written value, and each value must have a read accepted
exactly at edge 0. STATUS[3] must follow ENABLE through a core reset alone and read 1 from
the first read after a control reset alone. Under snoops that miss at every edge, the
write-backs of each 1,000-cycle window must reach the snoop-free window's count less 10
lines, and a write-back's latency from its GO_WritePull must equal the snoop-free one.
All twelve runs pass at 8 sets per bank, in 216,491 cycles of ``clk_core`` (run ci-13).
Over all runs the sign-off coverage check counts 633 of 633 RTL lines and 237 of 240
branches. The figures printed by the runs are listed below, and the throughput limits are
4.5 x 16 / S and 9.0 x 16 / S cycles per line.

==================================  =====  ========
figure                              value  limit
==================================  =====  ========
``sets_per_bank``                   8
``full_line_cycles``                8.22   9.0
``partial_line_cycles``             17.36  18.0
``ingress_to_request_cycles``       4      4
``snoop_to_response_cycles``        3      4
``snoop_to_data_cycles``            5      6
``random_line_cycles``              11.71  reported
==================================  =====  ========

The conservation check (accepted lines equal retired lines plus lines in flight) and the
check that SNOOP_HITS does not exceed SNOOPS are applied at every snapshot. The workload
streams start at the first line of their buffers, so unaligned windows are exercised only
by the random runs. No run overrides
the size. On the RTL every run starts from the simulator's initial values, and a random
start state is left to the gate-level runs.

8.3 Sign-off
------------

The installed ``signoff`` command judges everything that it checks: the testbench on RTL
and netlists, coverage and mutants, equivalence, clock-domain crossings, setup and hold
in every mode at the slow and fast corners, port budgets, slew, capacitance and fanout,
placement, routing, antennas, the power grid, static IR drop, DRC and LVS. The project's
own scripts cover what it does not measure:

- insertion delay and skew per clock, and the skew schedule,
- hold-buffer area at FF,
- Vt mix, utilisation and outline,
- clock-pin slew, if the SDC limits it,
- a scan shift simulation through every chain,
- a four-state Icarus run in which no control output is unknown after reset.

CI runs the reference model's self-test, ``signoff run --only lock,design,bench,mutants``,
the flow through placement with an early sign-off of the placed database, and the
floorplan check.
``make signoff`` rebuilds the design from a clean checkout to GDS and runs the full
command and the scripts above.

Release 1.3 adds the SNOOPS register (ECO 1) by an edit of the routed database of release
1.2, not by a new run of the flow. The RTL and the flow are kept as they were, so
``make signoff`` still rebuilds release 1.2, and the ECO has a sign-off configuration of
its own (``wcb_eco1``) that compares its layout with that of release 1.2.

Release 1.4 (ECO 2) adds 48 modules of spare cells to the layout of release 1.3 and leaves
its logic as it was. Release 1.5 (ECO 3) adds STATUS[3], which reads the core's copy of
ENABLE, and steps the version field of ID to 0x03 (interface specification, section 7).
It is built in metal and via layers alone, from spare cells of release 1.4, whose base
layers it keeps. Releases 1.2 to 1.4 lack STATUS[3], which reads 0 there. Each ECO has a
sign-off configuration of its own (``wcb_eco2``, ``wcb_eco3``) that compares its layout
with that of the release before it, and ``make signoff`` rebuilds every release in turn.
