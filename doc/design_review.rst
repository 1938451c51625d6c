============================
Villarrica-WCB Design Review
============================

1 Results
=========

The plan of the block was reviewed before any design work by working concrete cases
through it step by step. The cases spanned ordinary operation, limits and mode changes,
and budgets of area, pins, timing, clocks and power. Only faults that could be shown by
a failing case were kept. The plan was then corrected, and a second review of the
corrected plan found five more faults, which were settled the same way. Both reviews
worked their cases at the planned size of 16 sets per bank.

The protocol models then found four more faults in the corrected rules, and an
enumeration of the index fold found a fifth in the first fold. These changed the
behaviour of the block and are kept in the same way.

The table below gives each fault with its failing case, its severity, the fix that the
specification now carries, and the tests and runs that exercise it. Rows R1 to R13 come from
the first review, rows S1 to S5 from the second, and rows M1 to M5 from the models and
the fold enumeration. Bench runs are named by their plusargs (Villarrica-WCB
Specification, section 8.2), and all twelve pass on the RTL at 8 sets per bank. The
protocol models pass, and each of their fault variants fails as it must (section 8.1 of
the same document). A run marked as planned has not been run yet. In run release-4 the
sign-off command's faults check caught all 15 faults planted from these rows, its mutant
check killed 29 of 30 mutants (mutant 16 survives, row R6; its change is caught as a
planted fault by the RTL's reset checks, which the mutants check does not run), and all
twelve bench runs passed on the RTL and on both netlists.

.. list-table:: Review results
   :header-rows: 1
   :widths: 5 33 8 32 22

   * - row
     - failing case
     - severity
     - fix
     - test or run
   * - R1
     - A partial line gets its GO and is snooped before its fill has passed the pipeline.
       The line still looks open, so the snoop answers RspIHitI and changes nothing. The
       fill then makes the line owned, and its DirtyEvict writes stale host bytes over
       newer data of another agent.
     - high
     - A line is owned from its GO. A snoop on an owned line without its stream's token
       answers RspIHitI, the line requests ownership again, and the fill still
       outstanding for the old request is dropped.
     - protocol models (fault variant 1), bench runs ``+test=snoops`` (a snoop in
       every cycle from two before the GO to two after the DirtyEvict) and
       ``+test=counterexamples``
   * - R2
     - A snoop sees a released line whose DirtyEvict is selected in the same cycle. It
       forwards the line and frees the entry while the DirtyEvict leaves a cycle later.
       The entry is reused, and the old GO_WritePull pulls the new line's data under the
       old address.
     - high
     - A request counts as sent from the cycle in which it is selected. A snoop on such a
       line makes it drain, so its CQID stays in use until the GO_WritePull.
     - protocol models (fault variant 4), bench runs ``+test=snoops`` (a snoop in each
       cycle around the selection) and ``+test=counterexamples``
   * - R3
     - A beat matches an owned line in the cycle its token arrives. The write-back read is
       taken before the beat's data is written, so accepted bytes are never written back
       while the counters still balance.
     - medium
     - Release closes the line to beats, the write-back read is taken no earlier than the
       end of the following cycle, and a snoop wins over a release in the same cycle.
     - pipeline model (fault variant 6), bench runs ``+test=snoops`` (beats in every
       cycle around a release) and ``+test=counterexamples``, see also row M4
   * - R4
     - A stream writes every line as two back-to-back 32 B beats. Each line is selected as
       RdOwn one cycle before its second beat fills it, so full lines run at the partial
       rate of 8.2 cycles per line.
     - medium
     - The full-or-partial decision counts a beat to the same line in M in the same cycle,
       and the interface specification defines a full line by that rule.
     - bench run ``+test=half_lines`` (two 32 B beats per line in 4 KB buffers, held to
       the full-line limit, fails on any RdOwn)
   * - R5
     - Eight streams write 4 KB-aligned buffers in turn, so line i of every stream falls in
       one set. Four lines allocate and the fifth waits about 524 cycles at the ingress,
       blocking every stream at 65 cycles per line against 4.5.
     - high
     - Bank and set come from an XOR fold of the line address. Throughput is stated for
       sequential lines with up to 16 interleaved streams, and the random-address rate is
       reported.
     - bench runs ``+test=workload`` (16 streams, 2 MB spacing), ``+test=half_lines``
       (4 KB spacing) and ``+test=random`` (rate reported), see also row M5
   * - R6
     - An idle bank holding 30 lines that wait for GO has its clock gate closed when
       ``rst_core_n`` is asserted. Its synchronous reset never reaches the flops, and the
       lines survive the reset and never retire.
     - high
     - Each bank gate's enable includes the synchronised core reset, and the minimum reset
       length counts the gate's latch.
     - bench run ``+test=resets``: a core reset with one bank idle and holding lines,
       every counter and entry checked, and the core-reset clearing check (a random
       start state, each bank once idle and once busy, every item that the core reset
       clears observed at the ports after a reset of 8 cycles), a core reset with each
       bank idle at its gate, and the RTL's reset checks (every register that the core
       reset clears asserted at its reset value when the reset ends); sign-off faults
       ``bank_gate_closed_in_core_reset`` and ``bank1_gate_not_forced_in_core_reset``
       (both caught). The gate enable without the reset term alone (sign-off mutant 16)
       shows at no port: a bank that holds lines keeps its gate open and takes the reset,
       and an idle bank keeps only state that no port shows. The reset checks catch it as
       a planted fault; the mutants check runs without assertions, so it survives there
       (testbench README, section 5)
   * - R7
     - The AXI4-Lite ports are timed against ``clk_ctl``, but neither the clock nor its
       phase leaves the block. A master that divides ``clk_core`` itself can start one
       ``clk_core`` period out of phase, which is the whole 1,000 ps budget.
     - high
     - ``clk_ctl`` is forwarded on the output port ``clk_ctl_out``, which clocks the
       AXI4-Lite master.
     - placement run of the flow, which times the ``ctl_`` ports against
       ``clk_ctl_out`` (setup met with 610 ps of slack, ideal clocks), sign-off timing
       of the routed layout (run clean-1: the port registers of ``clk_ctl`` lie within
       3.4 ps of their mean arrival at every corner)
   * - R8
     - With both resets asserted the divider is held, so the synchronously reset control
       flops get no clock edge. ``ctl_rvalid`` can stay high through the reset and be
       taken at the first ``clk_ctl`` edge after it.
     - medium
     - The control reset synchroniser forces the AXI4-Lite ready and valid outputs low
       without a clock. The control flops reset on the two ``clk_ctl`` edges after the
       restart, and the core uses control settings only while the control domain is out
       of reset.
     - bench run ``+test=resets`` (a joint reset with a read response pending),
       four-state Icarus run (runs four-state-1 and clean-1, passed)
   * - R9
     - With the counters in the control domain, ``rst_ctl_n`` alone clears the accepted and
       retired counts while 40 lines stay in flight, and the conservation check fails.
     - medium
     - The counters run on ``clk_core``, and only ``rst_core_n`` clears them, together with
       the line table.
     - bench runs ``+test=resets`` (a control reset in mid-traffic) and
       ``+test=registers`` (conservation at every snapshot)
   * - R10
     - An LVT clock tree of 300 ps, with the scan mux (51 ps), a bank gate (50 ps) and the
       88 um trunk from the north pin, gives about 460 ps of insertion delay against
       350 ps.
     - high
     - The scan mux is the first stage at the pin, each bank gate replaces one buffer
       level, clock buffers and gates are SLVT, and the divider is clocked from the pin
       ahead of the mux.
     - insertion-delay script on the routed layout at SS (run clean-1: 399 ps, missed
       after the port buffer was added; the root buffer and trunk bands of run tree-c
       give 322 ps at the tree stage of run clean-2)
   * - R11
     - The 2,556 SRAM inputs each need 50 ps of hold at FF against a flop launch of 33 ps.
       About five hold buffers per input take 15% of the cell area against 10%.
     - high
     - The 18 SRAM clock pins are scheduled about 60 ps early as the first entries of the
       skew schedule, and the match-to-read-address setup is timed with the offset.
     - hold-buffer area script at FF (run clean-1: 1.03% of the cell area) and the skew
       schedule report (run clean-1: 36 pins, largest offset 60 ps)
   * - R12
     - M5 and M7 run north-south, so about 256 lane nets cross the east macro of each row
       on M6 alone. With straps and the routing adjustment that uses 91% of its tracks.
     - medium
     - No M6 straps are laid over the macro rows, and the gaps between rows take the
       overflow.
     - global-route congestion map of the first placement run (run, no overflow,
       highest use 48% on M3)
   * - R13
     - An outline of 118 x 177 um gives 53.2% utilisation with the estimated areas,
       against 52%.
     - low
     - The outline is derived at 52% from the synthesised scan netlist (a core of
       121.392 x 181.440 um for the current RTL), and it is fixed at RTL freeze.
     - floorplan check script (utilisation 52% +- 1 and aspect, run on the first
       placement and passed), utilisation and outline script on the final layout (run
       clean-1, passed); the outline is fixed in ``flow/flow.mk`` since RTL freeze
   * - S1
     - A GO and a snoop to the same line are sampled at the same edge. The snoop looks up
       first, sees an open line and answers RspIHitI without invalidating, and the GO then
       makes the line owned. The device keeps a line that the host has just taken back.
     - high
     - A GO or GO_WritePull is applied to the line table before the lookup of any snoop
       sampled at the same edge or later. The response is applied one cycle after its
       sampling edge, and no snoop looks up earlier.
     - protocol models (fault variant 5), bench runs ``+test=snoops`` (GO and snoop
       at the same edge and one edge apart) and ``+test=counterexamples``
   * - S2
     - A partial line whose fill comes after its GO is polled by host snoops. Every snoop
       falls between GO and fill, so the line answers RspIHitI and replays on every try,
       and its stream never makes progress.
     - high
     - The host sends the fill no later than the GO. A snoop on the owned line that holds
       its stream's token forwards it once the fill has merged, so only younger lines
       replay and the oldest line of each stream always completes.
     - message model deadlock check, bench runs ``+test=snoops`` (a polled oldest
       partial line that must forward) and ``+test=counterexamples``
   * - S3
     - After a replay the new RdOwn leaves with the same CQID while the fill of the first
       request is still on its way. That fill is then taken as the answer to the new
       request, and the real fill arrives for an entry with no fill pending.
     - high
     - A replayed request is not sent until the previous fill has arrived and been dropped.
       A fill-pending bit per entry tracks it.
     - protocol models (fault variant 3), bench runs ``+test=snoops`` (replay with the
       old fill outstanding) and ``+test=counterexamples``
   * - S4
     - The plan took bank and set from the low address bits and also asked for an XOR fold.
       With the low bits, sixteen aligned streams share few sets and the buffer falls
       short of one full line every 4.5 cycles.
     - high
     - Bank and set come from an XOR fold of the high address bits, given in the
       interface specification, section 5 (row M5 replaced the first fold).
     - bench runs ``+test=workload`` (2 MB spacing) and ``+test=half_lines`` (4 KB
       spacing), see also row M5
   * - S5
     - The control reset, asserted without a clock, reaches core flops that keep running
       on ``clk_core``. Its assertion lands at any point of a ``clk_core`` cycle and can
       upset their state.
     - high
     - A separate two-flop synchroniser on ``clk_core`` carries the control reset into the
       core, asserted and released synchronously. Only the AXI4-Lite ready and valid
       outputs are forced low without a clock.
     - bench run ``+test=resets`` (a reset in each cycle of a SNAPSHOT write and of a
       counter read), clock-domain crossing check of sign-off (runs signoff-p1 and
       clean-1, passed); sign-off fault ``control_reset_into_core_unsynchronised``
       (the raw pin into the core), caught by the crossings check on the synthesised
       netlist. The core taking the output of the ``clk_ctl`` synchroniser without the
       ``clk_core`` stages is seen by neither: zero-delay simulation has no
       metastability, and ``clk_ctl`` is generated from ``clk_core``, so the crossings
       check takes both as one domain
   * - M1
     - A snoop to the oldest owned line of a stream waits for its fill, while the rule
       that a snoop wins over a fill to its line in the same cycle holds that fill at T
       in every cycle. Neither moves, and the pipeline model stops in a deadlock after 19
       steps.
     - high
     - A snoop that waits for its line's fill lets that fill pass T. It still wins over
       beats and releases to the line.
     - pipeline model (fault variant 9), bench runs ``+test=counterexamples``
       (``snoop_waits_for_fill``) and ``+test=snoops``
   * - M2
     - A new line gets two back-to-back beats with masks 0x1 and 0x2 in a way whose
       byte-valid word holds an older line's mask. The second beat reads the word at the
       edge at which the first is written and gets the old word, and the bypass ORed into
       it keeps the old bits. The line looks full, ItoMWr is sent, and 62 bytes of the
       older line are written back.
     - high
     - The newest byte-valid write to the word replaces the read word and is not ORed
       into it. The RTL writes at the end of M and needs one bypass.
     - pipeline model (fault variant 8), bench run ``+test=counterexamples``
       (``new_line_byte_valid``)
   * - M3
     - A single beat with mask 0x1 allocates a way whose byte-valid word still holds the
       previous line's full mask. The line looks full, and ItoMWr writes back 63 bytes of
       the previous line.
     - high
     - A new line starts from an empty byte-valid mask, ignoring the read word and the
       bypass.
     - pipeline model (fault variant 7), bench run ``+test=counterexamples``
       (``new_line_byte_valid``)
   * - M4
     - A full line gets its GO_WritePull, and a second beat to it is in T in the release
       cycle. It still matches, and its data write lands at the edge of the write-back
       read, which returns the word before the write. The beat is accepted and never
       written back.
     - high
     - The release wins over a beat in T in the same cycle. The beat waits at the ingress
       and allocates a new line once the released line has retired.
     - pipeline model (fault variant 6), bench runs ``+test=counterexamples``
       (``r3_beat_at_release``) and ``+test=snoops`` (beats in every cycle around a
       release)
   * - M5
     - Sixteen streams in buffers spaced by a power of two each keep a sliding window of
       about 7 lines in flight. With the first fold, five 5-bit vectors over bank and
       set, windows of 8 lines that are not aligned to 8 lines put 5 to 8 lines in one
       set of one bank (8 at spacings of 2\ :sup:`8`, 2\ :sup:`13` and
       2\ :sup:`18` lines), so up to four lines of a window wait at the ingress for a
       way.
     - medium
     - The bank is address bit 0, and the set is the next bits XORed with a fold of the
       high bits by the vectors ``U16`` or ``U8``. With the group of sixteen buffers
       starting at a multiple of sixteen times the spacing, any window of 8 lines at 16
       sets or 4 lines at 8 sets inside a stream's buffer, aligned or not, then puts at
       most four lines in one set.
     - enumeration of the fold over spacings of 2\ :sup:`2` to 2\ :sup:`22` lines and
       every window start (run), bench runs ``+test=workload`` and ``+test=random``
       (unaligned windows, rate reported)
