======================================
Villarrica-WCB Interface Specification
======================================

1 Design
========

The Villarrica-WCB block is a write-combining coherent proxy buffer. It sits between
the streaming engine of a computational-storage accelerator and the CXL.cache
transaction layer of the host link. The streaming engine writes 64 B beats on the west
edge, one per cycle, and beats to one line address merge in a buffer of 64 lines. For
every line the block takes ownership from the host on the east edge, reads the host's
copy of a partly written line, and writes the line back in the order of its stream.
Host snoops are answered within a fixed latency. An AXI4-Lite slave on the north edge
gives access to configuration, status and counters.

This document gives everything that can be seen at the ports and in the registers,
fully enough to write a testbench from. The internal structure, the pipeline and the
budgets are described in the Villarrica-WCB specification.

Every input is sampled by a register at the edge of the block, and every output is
driven by a register, with three exceptions. The AXI4-Lite ready and valid outputs are
also forced low without a clock while the control domain is in reset, ``clk_ctl_out``
is a clock, and ``scan_out`` carries the last register of its chain, whose value has no
meaning outside shift mode (it is 0 in the RTL, before scan insertion). A cycle means one
period of ``clk_core`` unless a ``clk_ctl`` cycle is named. Edges are rising edges.

2 Clocks and modes
==================

The block has two clock pins and makes a third clock itself. The clocks are listed
below.

===============  =============================================  =========  =====
clock            source                                         frequency  mode
===============  =============================================  =========  =====
``clk_core``     input pin, from the link PLL                   1.0 GHz    func
``clk_ctl``      ``clk_core`` divided by two on the block       500 MHz    func
``clk_ctl_out``  ``clk_ctl`` through a clock buffer to the pin  500 MHz    func
``clk_scan``     input pin                                      100 MHz    shift
===============  =============================================  =========  =====

Every rising edge of ``clk_ctl`` coincides with a rising edge of ``clk_core``, so all
paths between the two clocks are synchronous. The AXI4-Lite master must be clocked by
``clk_ctl_out``, because the AXI4-Lite port budgets are defined against that clock.

The two modes are set by the scan ports as shown in the next table.

=====  =============  ===============  ==================================================
mode   ``scan_mode``  ``scan_enable``  behaviour
=====  =============  ===============  ==================================================
func   0              0                normal operation on ``clk_core`` and ``clk_ctl``
shift  1              1                ``clk_scan`` drives both clock roots, chains shift
=====  =============  ===============  ==================================================

With ``scan_mode`` at 1 the reset synchronisers are bypassed to inactive and the bank
clock gates are enabled by ``scan_enable``. ``scan_mode`` is static. Shifting leaves
every flop in an arbitrary state, so a return to func mode must be followed by a joint
reset (section 9).

3 Ports
=======

The ports are listed in the order of the module header of ``wcb``: clocks, resets,
scan, west, east (device to host, then host to device) and north. Every port is a
``logic`` scalar or packed vector.

3.1 Clock, reset and scan ports
-------------------------------

The clock, reset and scan ports are listed below.

===============  ===  =====  ========  ================================================================
port             dir  width  clock     meaning
===============  ===  =====  ========  ================================================================
``clk_core``     in   1                1.0 GHz core clock
``clk_scan``     in   1                100 MHz scan shift clock
``rst_core_n``   in   1      async     core-domain reset, active low
``rst_ctl_n``    in   1      async     control-domain reset, active low
``scan_mode``    in   1      static    selects ``clk_scan`` on both roots, bypasses reset synchronisers
``scan_enable``  in   1      clk_scan  shift enable, test enable of the clock gates
``scan_in``      in   16     clk_scan  chain inputs, read only by scan insertion
``scan_out``     out  16     clk_scan  chain outputs, defined in shift mode only
``clk_ctl_out``  out  1                forwarded ``clk_ctl``, clocks the AXI4-Lite master
===============  ===  =====  ========  ================================================================

3.2 West port
-------------

The west port carries write beats from the streaming engine on ``clk_core``.

===============  ===  =====  =========================================
port             dir  width  meaning
===============  ===  =====  =========================================
``wst_valid``    in   1      beat valid
``wst_ready``    out  1      beat ready, driven by a register
``wst_data``     in   512    line data, byte i in bits 8i+7 to 8i
``wst_mask``     in   64     byte write mask, bit i enables byte i
``wst_address``  in   30     line address (byte address divided by 64)
``wst_stream``   in   4      stream ID, 16 streams
===============  ===  =====  =========================================

3.3 East ports, device to host
------------------------------

The device-to-host channels are outputs on ``clk_core`` with credit inputs.

====================  ===  =====  =============================================
port                  dir  width  meaning
====================  ===  =====  =============================================
``d2h_req_valid``     out  1      request valid, one message per cycle
``d2h_req_opcode``    out  2      0 RdOwn, 1 ItoMWr, 2 DirtyEvict, 3 never sent
``d2h_req_address``   out  30     line address
``d2h_req_cqid``      out  7      entry of the line (section 5)
``d2h_req_credit``    in   1      credit pulse from the host
``d2h_rsp_valid``     out  1      snoop response valid
``d2h_rsp_opcode``    out  1      0 RspIHitI, 1 RspIFwdM
``d2h_rsp_uqid``      out  12     UQID of the snoop answered
``d2h_rsp_credit``    in   1      credit pulse from the host
``d2h_data_valid``    out  1      data valid
``d2h_data_uqid``     out  12     UQID of the snoop or GO_WritePull answered
``d2h_data_bogus``    out  1      1 when the payload carries no data (drain)
``d2h_data_payload``  out  512    line data, byte i in bits 8i+7 to 8i
``d2h_data_credit``   in   1      credit pulse from the host
====================  ===  =====  =============================================

3.4 East ports, host to device
------------------------------

The host-to-device channels are inputs on ``clk_core`` with credit outputs.

====================  ===  =====  =================================================================
port                  dir  width  meaning
====================  ===  =====  =================================================================
``h2d_snp_valid``     in   1      snoop valid
``h2d_snp_opcode``    in   2      any value invalidates (0 SnpInv, 1 SnpData, 2 SnpCur, 3 reserved)
``h2d_snp_address``   in   30     line address
``h2d_snp_uqid``      in   12     UQID to echo in the response and data
``h2d_snp_credit``    out  1      credit pulse to the host
``h2d_rsp_valid``     in   1      response valid
``h2d_rsp_opcode``    in   2      0 GO, 1 GO_WritePull, 2 and 3 unexpected
``h2d_rsp_cqid``      in   7      entry that the response answers
``h2d_rsp_uqid``      in   12     UQID that the write data must echo (GO_WritePull)
``h2d_rsp_credit``    out  1      credit pulse to the host
``h2d_data_valid``    in   1      fill data valid
``h2d_data_cqid``     in   7      entry that the fill answers
``h2d_data_payload``  in   512    host copy of the line, byte i in bits 8i+7 to 8i
``h2d_data_credit``   out  1      credit pulse to the host
====================  ===  =====  =================================================================

3.5 North port
--------------

The AXI4-Lite slave runs on ``clk_ctl`` with a 12-bit byte address and 32-bit data.

===============  ===  =====  ===============================
port             dir  width  meaning
===============  ===  =====  ===============================
``ctl_awvalid``  in   1      write address valid
``ctl_awready``  out  1      write address ready
``ctl_awaddr``   in   12     write byte address
``ctl_wvalid``   in   1      write data valid
``ctl_wready``   out  1      write data ready
``ctl_wdata``    in   32     write data
``ctl_wstrb``    in   4      write strobes, 4'b1111 expected
``ctl_bvalid``   out  1      write response valid
``ctl_bready``   in   1      write response ready
``ctl_bresp``    out  2      always 0 (OKAY)
``ctl_arvalid``  in   1      read address valid
``ctl_arready``  out  1      read address ready
``ctl_araddr``   in   12     read byte address
``ctl_rvalid``   out  1      read data valid
``ctl_rready``   in   1      read data ready
``ctl_rdata``    out  32     read data
``ctl_rresp``    out  2      always 0 (OKAY)
===============  ===  =====  ===============================

4 Transfers and credits
=======================

4.1 West beats
--------------

A beat is accepted at a ``clk_core`` edge at which ``wst_valid`` and ``wst_ready`` are
both 1. The source must hold ``wst_valid`` and every beat field stable until the beat
is accepted. ``wst_ready`` comes from a register and does not depend on ``wst_valid``
in the same cycle. It is 0 while the core domain is in reset, while the ENABLE register
is 0, and while the ingress is stalled by one of the cases of section 10. A stall holds
the whole west port, whatever the stream of the waiting beat.

Byte i of ``wst_data`` is written to the line when ``wst_mask[i]`` is 1. A beat with
an all-zero mask is accepted, counted and allocates or merges like any other beat, but
writes no byte.

4.2 East channels and credits
-----------------------------

The six east channels have no ready signal. Every ``clk_core`` edge at which a valid
input or output is 1 carries one message, and the receiver must take it. A sender
needs one credit per message, and every edge at which a credit signal is 1 returns one
credit.

The block starts with zero credits on the three ``d2h_`` channels after a core reset.
Each credit pulse from the host adds one to a 6-bit counter, so the block holds at most
63 credits per channel. A pulse that would raise a counter above 63 is dropped and
captured as error 5 (section 11).

On the ``h2d_`` channels the block returns one credit pulse for every buffer entry as
the entry frees. After a core reset it returns the full depth of each buffer, one pulse
per cycle per channel. The ``h2d_data`` credit of a fill is sampled by the host at the
third edge after the fill, whatever the state of the banks and the pipelines, and a core
reset in that interval discards the fill and returns its credit with the full depth.
Response entries free as fast as responses can arrive, so a host that sends a response
in every cycle never runs out of ``h2d_rsp`` credits. The host must send an ``h2d_``
message only while it holds a credit for it. A message sent without a credit is not
detected, and the block's behaviour is then not specified.

The depth of each host-to-device buffer is given below.

============  ==============  ===================
channel       buffer          credits after reset
============  ==============  ===================
``h2d_snp``   snoop queue     4
``h2d_rsp``   response queue  4
``h2d_data``  fill buffer     2
============  ==============  ===================

When an output valid is 0, every other field of its channel (opcode, address, CQID,
UQID, bogus and payload) is 0. Credit outputs are 0 except for their one-cycle pulses.

Forwarded snoop data has priority over write-back data on ``d2h_data``. Messages on
different channels are not ordered with respect to each other, so the host matches them
by CQID and UQID. Snoop responses leave in the order in which the snoops were sampled,
and so does forwarded snoop data.

4.3 Messages
------------

The messages and the fields that each one uses are listed below. Fields not named are
ignored on inputs and carry no meaning on outputs.

===============  ============  ======  ==========================================================
message          channel       opcode  fields
===============  ============  ======  ==========================================================
RdOwn            ``d2h_req``   0       address, CQID of the entry
ItoMWr           ``d2h_req``   1       address, CQID of the entry
DirtyEvict       ``d2h_req``   2       address, CQID of the entry
RspIHitI         ``d2h_rsp``   0       UQID of the snoop
RspIFwdM         ``d2h_rsp``   1       UQID of the snoop
forwarded data   ``d2h_data``          UQID of the snoop, bogus 0, the whole line
write-back data  ``d2h_data``          UQID of the GO_WritePull, bogus 0, the whole line
drain data       ``d2h_data``          UQID of the GO_WritePull, bogus 1, payload without meaning
snoop            ``h2d_snp``   any     address, UQID
GO               ``h2d_rsp``   0       CQID of a RdOwn
GO_WritePull     ``h2d_rsp``   1       CQID of an ItoMWr or DirtyEvict, UQID for the data
fill             ``h2d_data``          CQID of a RdOwn, the host copy of the line
===============  ============  ======  ==========================================================

4.4 AXI4-Lite
-------------

Transfers follow the AXI4-Lite valid and ready rules on rising ``clk_ctl`` edges. The
slave takes a write only when ``ctl_awvalid`` and ``ctl_wvalid`` are both 1, and then
raises ``ctl_awready`` and ``ctl_wready`` in the same cycle. It holds one write and one
read at a time. A new write is taken only after the response of the previous write has
been accepted, and a new read only after the previous read data has been accepted.
While the control domain is out of reset and no other transfer of the same kind is
open, a request is accepted within 4 ``clk_ctl`` cycles and answered within 4
``clk_ctl`` cycles after its acceptance.

While ``ctl_bvalid`` is 0, ``ctl_bresp`` is 0, and while ``ctl_rvalid`` is 0,
``ctl_rdata`` and ``ctl_rresp`` are 0. Address bits 1:0 are ignored. The register map is defined for full-word writes
(``ctl_wstrb`` = 4'b1111), and the effect of other strobe values is not specified.
Every response is OKAY. A read of an unmapped or write-only address returns 0, and a
write to a read-only or unmapped address is ignored. A read accepted after the response
of a write returns the value written. A read accepted in the same cycle as a write to
the same register returns either the old or the new value.

5 Line addressing
=================

The line address ``a`` (``a[29:0]``) is mapped to a bank, a set and a tag. The bank is
address bit 0, so consecutive lines of a stream alternate between the banks. The set is
the next address bits XORed with a fold of the high bits, which spreads the aligned
buffers of several streams over every set. With ``SETS_PER_BANK`` at 8 (the built size)
the set is formed as follows.

::

    set[2:0] = a[3:1] ^ (XOR over j = 4 to 29 of (a[j] ? U8[j mod 4] : 3'b000))

With ``SETS_PER_BANK`` at 16 the set is formed as follows.

::

    set[3:0] = a[4:1] ^ (XOR over j = 5 to 29 of (a[j] ? U16[j mod 5] : 4'b0000))

The fold vectors are listed below.

======  ========  ========
index   ``U8``    ``U16``
======  ========  ========
0       3'b001    4'b0001
1       3'b010    4'b0010
2       3'b100    4'b0100
3       3'b111    4'b1000
4                 4'b1111
======  ========  ========

The bank, set and tag for each size are given in the next table.

=================  ========  ==================  ===========
``SETS_PER_BANK``  bank      set                 tag
=================  ========  ==================  ===========
8                  ``a[0]``  ``set[2:0]`` above  ``a[29:4]``
16                 ``a[0]``  ``set[3:0]`` above  ``a[29:5]``
=================  ========  ==================  ===========

Any run of consecutive fold vectors as long as the set is wide is linearly independent.
Sixteen streams whose buffers are spaced by any power of two, written at the same offset
and grouped from a multiple of sixteen times the spacing, therefore map one-to-one (16
sets) or two-to-one (8 sets) onto the sets of a bank. The group's start keeps the stream
number in address bits of its own, so no carry from the base changes the fold. Any window
of consecutive lines per stream inside its buffer, 8 lines at 16 sets or 4 lines at 8
sets, places at most four lines in one set of one bank, whether or not the window is
aligned. The 2 MB spacing (32,768 lines) is one such case. The tag and the set together
determine the address, which is sent on ``d2h_req_address``.

The CQID names the entry that holds a line. Its layout is given in the next table.

====  =====  =============================================
bits  field  note
====  =====  =============================================
6     bank
5:2   set    bit 5 is always 0 when ``SETS_PER_BANK`` is 8
1:0   way    four ways per set
====  =====  =============================================

6 Line behaviour at the ports
=============================

6.1 Merging
-----------

A beat looks up its address in its bank. If an open or owned line of the beat's stream
holds the address, the beat merges into it. If no line holds the address, the beat
allocates a free way of its set, and the new line starts with no valid bytes. Merging writes the beat's masked bytes over the line and ORs its mask into the
line's byte-valid mask. Where two beats write the same byte, the one accepted later
wins. A line is open from its allocation until its ownership response, owned from then
until its release, and then released. The cases in which a beat cannot merge or
allocate are given in section 10.

6.2 Ownership requests
----------------------

Every new line sends one ownership request. The line is full when its byte-valid mask is
all ones in the cycle the request is selected, counting a beat to the same line that is
merging in that cycle. A full line sends ItoMWr and needs no host data. A partial line
sends RdOwn, and the host's fill writes only the bytes that no beat has written. Two
back-to-back beats that fill one line in halves therefore send ItoMWr. A line that
becomes full while its request waits for a credit also sends ItoMWr.

A line's data is complete when an ItoMWr line has received its GO_WritePull, or when a
RdOwn line has received its GO and its fill has merged.

6.3 Release and write-back
--------------------------

Each stream holds one release token, which is always at its oldest line that has not
been released. An owned line whose data is complete and which holds the token is
released, and the token passes to the next line of the stream. Release closes the line
to further beats. The written-back data contains every beat that merged before the
close. A beat to the same address that arrives later waits (section 10).

After release, an ItoMWr line sends its data on ``d2h_data`` with the UQID of its
GO_WritePull and retires. A RdOwn line sends DirtyEvict, waits for the GO_WritePull,
sends its data with that UQID and retires. A retired entry is free for a new line.

The order rule seen at the ports follows from the token. A line's data leaves the block,
as write-back data or as data forwarded on a snoop, only after every older line of its
stream has received its GO or GO_WritePull, has complete data and has been released.

6.4 Snoops
----------

Every snoop invalidates, whatever its opcode. The block answers according to the state of
the line at the snoop's lookup, as listed below. The lookup happens after every GO or
GO_WritePull sampled at the same edge as the snoop or earlier has been applied.

=================================  ========  ==========================  =======================================================
line state at the lookup           response  data on ``d2h_data``        line afterwards
=================================  ========  ==========================  =======================================================
no line, or open                   RspIHitI  none                        unchanged
owned, holding the token           RspIFwdM  whole line, after its fill  freed, token passes (the forward is its release)
owned, without the token           RspIHitI  none                        open with only the beat bytes, requests ownership again
released, DirtyEvict not selected  RspIFwdM  whole line                  freed, no DirtyEvict is sent
released, DirtyEvict selected      RspIFwdM  whole line                  drain, then freed after the drain data
drain                              RspIHitI  none                        unchanged
=================================  ========  ==========================  =======================================================

A request counts as sent from the cycle in which it is selected for ``d2h_req``, even
before it appears at the port. A draining line keeps its CQID until the GO_WritePull
arrives, then sends drain data (``d2h_data_bogus`` = 1) with that UQID and retires.

A line that answered RspIHitI while owned returns to open and sends a new ownership
request by the rule of section 6.2 (a replay). The replay request is not sent before the
fill of the previous RdOwn has arrived and been dropped. That fill writes nothing.

6.5 Host contract
-----------------

The host model, and any host that the block is connected to, must keep these rules:

- The block has at most one request outstanding per line address, and the host answers
  each request with exactly one GO or GO_WritePull.
- For a RdOwn, the host sends the fill no later than the GO (at the same edge or
  earlier).
- The host sends no snoop to a line between its GO_WritePull and the block's data for
  it. A snoop sampled at the same edge as the GO_WritePull counts as after it.
- A snoop sent in a later cycle than a GO or GO_WritePull to the same line never
  overtakes it, and a snoop sampled at the same edge as a GO counts as after it.
- The host sends no GO or GO_WritePull to a line while its own snoop to that line is
  outstanding, that is until the block's response and any forwarded data have been
  sampled. A snoop held in the block by a missing credit can look up after a GO sampled
  later, so its outcome would otherwise be undefined.
- The host sends ``h2d_`` messages only with credits and returns ``d2h_`` credits.
- The host is reset with the core domain and then forgets every outstanding request.
- In the performance model the host answers every request 512 cycles after it samples
  it (the round trip), sends the fill with the GO, and returns each credit in the cycle
  after the message used it.

7 Registers
===========

The registers are reached through the AXI4-Lite slave with 32-bit accesses. The register
map is given below.

======  ===============  =======  ===========  ==========================================================================================
offset  name             access   reset        contents
======  ===============  =======  ===========  ==========================================================================================
0x000   ID               RO       0x5743_4203  [31:8] block identifier (0x574342), [7:0] version
0x004   CONFIG           RO       see below    [7:0] SETS_PER_BANK, [11:8] ways (4), [15:12] banks (2), [27:16] lines (8 x SETS_PER_BANK)
0x008   ENABLE           RW       0x1          [0] accept beats
0x00C   STATUS           RO                    [0] core out of reset, [1] no lines in flight, [2] error captured, [3] west port enabled
0x010   ERROR            RO, W1C  0            [31] valid (write 1 to clear), [14:8] CQID or 0, [3:0] code
0x014   SNAPSHOT         WO                    any write copies every counter into its shadow
0x020   ACCEPTED_BEATS   RO       0            beats accepted at the west port
0x024   ACCEPTED_LINES   RO       0            lines allocated
0x028   RETIRED_LINES    RO       0            entries freed after write-back, forward or drain
0x02C   LINES_IN_FLIGHT  RO       0            valid entries
0x030   REQ_RDOWN        RO       0            RdOwn requests sent, replays included
0x034   REQ_ITOMWR       RO       0            ItoMWr requests sent, replays included
0x038   REQ_DIRTYEVICT   RO       0            DirtyEvict requests sent
0x03C   SNOOP_HITS       RO       0            snoops that found a valid entry, drain included
0x040   SNOOP_FORWARDS   RO       0            RspIFwdM responses
0x044   REPLAYS          RO       0            RspIHitI answers to owned lines
0x048   SNOOPS           RO       0            snoops sampled on ``h2d_snp``, hits and misses
======  ===============  =======  ===========  ==========================================================================================

CONFIG reads 0x0040_2408 as built, with 8 sets per bank, and 0x0080_2410 with 16. Unused bits of
every register read 0.

SNOOPS was added in release 1.3 and STATUS[3] in release 1.5. In release 1.4 and earlier
STATUS[3] reads 0 and ID reads 0x5743_4202. In release 1.2 and earlier 0x048 is also
unmapped and reads 0, and ID reads 0x5743_4201. Software tells the three netlists apart by
the version field (0x01, 0x02 or 0x03).

Clearing ENABLE stops the west port. ``wst_ready`` is 0 no later than 8 ``clk_core``
cycles after the write response is accepted, and lines already in flight complete
normally. Setting it again lets
beats in within the same time.

STATUS[3] reads the core's copy of ENABLE, the bit that gates the west port, and is read
like STATUS's other bits. After a write to ENABLE, software polls STATUS[3] to learn that
the core has taken the new value. Counting ``clk_ctl`` edges from the first edge at which
the write response is sampled valid (edge 0), the core's copy takes the new value one
``clk_core`` cycle after edge 0, and a read of STATUS whose address is accepted at edge 0
or later returns it at STATUS[3]. The bound from the write response to the new value at
STATUS[3] is therefore 0 ``clk_ctl`` cycles, and every read sent after the write response
returns the new value. This holds for a write of 0 and for a write of 1. A read accepted
before edge 0 may return either value.

During a core reset alone the core's copy keeps following ENABLE, so STATUS[3] reads
ENABLE and the west port stays closed after the release while ENABLE is 0. In a joint
reset the copy is 1, which is ENABLE's reset value. After a control reset alone, ENABLE
and STATUS[3] both read 1 from the first read.

The counters are 32 bits wide, wrap at 2\ :sup:`32`, run on ``clk_core`` and are cleared
only by ``rst_core_n``. Registers 0x020 to 0x048 read shadows of the counters, which a
write to SNAPSHOT loads, all in the same ``clk_core`` cycle. A read accepted after the
write response of a SNAPSHOT write returns the values copied by that write. Because the
copy is taken in one cycle, every snapshot satisfies ACCEPTED_LINES = RETIRED_LINES +
LINES_IN_FLIGHT and SNOOP_HITS <= SNOOPS. SNOOPS counts each snoop as it is sampled,
before its lookup, and SNOOP_HITS over SNOOPS gives the snoop hit rate.

ERROR holds the first unexpected host message (section 11) until it is cleared by
writing 1 to bit 31. Later errors are ignored while bit 31 is 1. When several errors
occur in one cycle, which of them is captured is free. An error in the cycle in which a
clear takes effect may be captured or lost. ERROR, STATUS[2] and the counters live in the
core domain, so a control reset alone does not clear them.

8 Latency and throughput
========================

8.1 Latency
-----------

Latency is the number of rising ``clk_core`` edges from the edge at which the input is
sampled to the edge at which the host samples the output valid. A beat is sampled when
``wst_valid`` and ``wst_ready`` are 1, and a snoop when ``h2d_snp_valid`` is 1. The
limits below hold when credits are available on the output channel, ENABLE is 1, the
ingress is not stalled, and no fill, snoop or other request competes for the same bank
or channel in the interval.

=================================================  =====  ===============================
path                                               limit  measured from and to
=================================================  =====  ===============================
first beat of a new line to its ``d2h_req_valid``  4      beat accepted, request sampled
snoop to ``d2h_rsp_valid``                         4      snoop sampled, response sampled
snoop to its forwarded ``d2h_data_valid``          6      snoop sampled, data sampled
=================================================  =====  ===============================

The beat path is the port register at edge 0, stages T, M and O in cycles 1 to 3, and the
request output register loaded at edge 3 and sampled by the host at edge 4.

8.2 Throughput
--------------

Throughput counts accepted bytes at valid-and-ready on the west port. Cycles per line are
the elapsed cycles of a measured window divided by the full lines accepted in it. The
window starts once the buffer has reached a steady state, at least two round trips after
the first beat, and lasts at least 10,000 cycles. In the sustained workload sixteen
streams take turns beat by beat, and each writes sequential lines of its own buffer. The
buffers are spaced by a power of two and start at the same offset, the group of sixteen
starts at a multiple of sixteen times the spacing, and one run uses a spacing of 2 MB. The
host model of section 6.5 gives enough credits that no channel limits the rate, and sends
no snoop in the window.

The testbench prints the figures below, and each must meet its limit. S is the value of
``SETS_PER_BANK``.

======================================  ==========================================  ============
FIGURE line                             meaning                                     limit
======================================  ==========================================  ============
``FIGURE sets_per_bank N``              read from CONFIG                            8 or 16
``FIGURE full_line_cycles X``           cycles per line, one full beat per line     4.5 x 16 / S
``FIGURE partial_line_cycles X``        cycles per line, one partial beat per line  9.0 x 16 / S
``FIGURE ingress_to_request_cycles N``  largest beat to request latency             4
``FIGURE snoop_to_response_cycles N``   largest snoop to response latency           4
``FIGURE snoop_to_data_cycles N``       largest snoop to forwarded data latency     6
======================================  ==========================================  ============

At the built size of 8 sets the full-line limit is 9.0 cycles per 64 B line, which is
7.1 GB/s of accepted bytes. A workload that
writes each line as two half-line beats in consecutive cycles is held to the full-line
limit. Random addresses can fill single sets and stall the ingress, so their rate is
reported and not bound.

9 Resets
========

9.1 Effect of each reset
------------------------

Both resets are asynchronous and active low. Each is asserted inside the block at once
and released after two edges of its own clock. The effect of each reset is listed
below.

==============  ===========================================================  =================================================
reset           cleared                                                      keeps running
==============  ===========================================================  =================================================
``rst_core_n``  lines, pipelines, queues, credits, order tokens, counters,   ``clk_ctl`` and the control registers
                shadows, ERROR
``rst_ctl_n``   AXI4-Lite slave, ENABLE, transfers in progress on the north  ``clk_core`` logic, its copy of ENABLE, counters,
                port                                                         ERROR
both            everything, and ``clk_ctl`` stops                            nothing
==============  ===========================================================  =================================================

No port accepts a transfer while the logic behind it is in reset. During a core reset
``wst_ready``, every ``d2h_`` valid and every ``h2d_`` credit output is 0 from the first
``clk_core`` edge after the assertion. During a control reset ``ctl_awready``,
``ctl_wready``, ``ctl_arready``, ``ctl_bvalid`` and ``ctl_rvalid`` are 0 from the
assertion itself, without a clock edge.

Everything in flight in the core at a core reset is discarded, including a beat or a
credit sampled at the first edge after the assertion. The host is reset with the core
domain. During a control reset the core keeps its copy of ENABLE unchanged. An
AXI4-Lite transfer that was accepted but not answered when the control reset was
asserted gets no response, and whether a write in that state took effect is free.

While both resets are asserted the divider is held. ``clk_ctl_out`` stops at 0 no later
than the fourth ``clk_core`` edge after the later of the two assertions, and it may
toggle at the edges before that. ``clk_ctl`` runs whenever one of the reset pins is high, with one exception.
After a joint reset, ``clk_ctl`` may stay stopped until the core domain leaves reset.

9.2 Minimum reset length
------------------------

Each reset must be held low for at least 8 ``clk_core`` cycles (4 ``clk_ctl`` cycles),
alone or together. The minimum is the sum of the allowances below, with no overlap
counted between them.

===================  ======  =============================================================
allowance            cycles  reason
===================  ======  =============================================================
synchroniser stages  2       the core sees a control reset through its own two-flop
                             ``clk_core`` synchroniser, which asserts two edges late
clock-gate latch     1       an idle bank's gate takes the reset into its enable latch in
                             the low phase, so the bank's first clock edge can be one
                             cycle later
divider restart      2       one ``clk_ctl`` period, so that every control flop sees a
                             ``clk_ctl`` edge with its reset asserted whatever the divider
                             phase, and so that the divider restarts from its held phase
deepest pipeline     3       stages T, M and O, so that an SRAM write or a request
                             selection under way at the assertion is cut off before the
                             reset ends
total                8
===================  ======  =============================================================

9.3 First access after a reset
------------------------------

Edge 1 is the first rising edge of the domain's clock that samples the reset pin high.
The domain's flops take their reset at edges 1 and 2 and run from edge 3. The first
accesses after each reset behave as listed below.

==============  ============================================================================================
reset           first access after the release
==============  ============================================================================================
``rst_core_n``  With ENABLE at 1, ``wst_ready`` and the first ``h2d_`` credit pulses are sampled 1 at a
                ``clk_core`` edge from edge 4 to edge 8. The credits follow in consecutive cycles (4, 4 and
                2). A beat held valid from edge 1 is accepted at the first edge at which ``wst_ready`` is 1
                and allocates a new line. The block holds no ``d2h_`` credits, and a snoop sent with the
                first credit gets RspIHitI. The core's copy of ENABLE (STATUS[3]) follows the register
                through the reset, so ``wst_ready`` stays 0 while ENABLE is 0.
``rst_ctl_n``   A request held valid from edge 1 is accepted at a ``clk_ctl`` edge from edge 3 to edge 5.
                Registers read their reset values, except the counters, STATUS and ERROR, which come from
                the core. ENABLE reads 1, and the core takes that value once the control domain is out
                of reset, before the first read returns: STATUS[3] reads 1 from the first read.
both            The core side behaves as for ``rst_core_n`` alone. The control side behaves as for
                ``rst_ctl_n`` alone, counting ``clk_ctl`` edges from the later of the pin release and
                the restart of ``clk_ctl``, which happens no later than the third ``clk_core`` edge
                after ``rst_core_n`` rises.
==============  ============================================================================================

During a core reset alone, the AXI4-Lite port stays usable. STATUS[0] reads 0, STATUS[3]
reads ENABLE, and a counter read after a SNAPSHOT write returns 0. The release order of
the two pins after a joint reset is free.

10 Requests that meet
=====================

Several requests can meet on one line or on one shared resource. The outcome of each
case, or the fact that its order is free, is given below. "Waits at the ingress" means
that ``wst_ready`` falls and the whole west port holds until the condition ends.

.. list-table:: Meeting cases
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - two beats of one stream to one line
     - Both merge in acceptance order, and the later one wins a byte written by both.
       Beats in consecutive cycles merge without a stall.
   * - beat and fill in the same cycle
     - The fill enters the pipeline first and the beat, in either bank, follows a cycle
       later. Every byte
       written by a beat keeps the beat's value and every other byte takes the fill's
       value, whichever comes first.
   * - beat and snoop to one line in the same cycle
     - The snoop wins and sees the line without the beat. The beat looks up again in the
       next cycle and sees the line as the snoop left it.
   * - snoop and fill to one line in the same cycle
     - The snoop looks up first. An owned line holding its token keeps the snoop waiting
       at the head of the snoop queue, lets the fill merge, and then answers RspIFwdM with
       the merged line. An owned line without its token answers RspIHitI, returns to open
       and drops that fill. While the snoop waits, later snoops wait behind it.
   * - snoop and DirtyEvict selection for one line in the same cycle
     - The DirtyEvict counts as sent. The snoop forwards the line and the line drains.
       A snoop one cycle before the selection frees the line, and no DirtyEvict is sent.
   * - release and beat to one line in the same cycle
     - The release wins, and the beat does not merge. It waits at the ingress until the line retires and then
       allocates a new line. Every beat that merged earlier is in the write-back data.
   * - release and snoop to one line in the same cycle
     - The snoop wins and sees the owned line holding its token, so it forwards the line.
       A release is held only while the snoop at the head of the snoop queue is for its
       own line.
   * - release or write-back and a snoop to another line
     - The release or write-back goes on beside the snoop. Snoops at any rate that the
       credits allow hold no release, and hold a write-back only in the cycles in which a
       snoop forwards data.
   * - beat to a line that another stream allocated
     - Waits at the ingress until that line retires.
   * - beat to a released or draining line
     - Waits at the ingress until that line retires, then allocates a new line.
   * - beat to a set whose four ways are in use
     - Waits at the ingress until a way of that set frees.
   * - beats to one address split across a release or a forward
     - The beats form consecutive runs in acceptance order, one run per line. No beat is
       lost or written back twice. Where the split falls is set by pipeline timing.
   * - fill before or with the GO of a RdOwn
     - Normal case under the host contract. The line is owned from the GO and releases
       once the fill has merged and it holds the token.
   * - GO before the fill of a RdOwn
     - Outside the host contract. The line still releases only with both, so its data
       stays whole, but the latency limits do not hold. A snoop in between causes a
       replay if the line does not hold its token. If it holds the token, the snoop waits
       for the fill and then forwards the line.
   * - GO or GO_WritePull and a snoop to one line at the same edge
     - The response is applied first, so the snoop sees an owned line. After a
       GO_WritePull this is outside the host contract.
   * - GO or GO_WritePull sent while the host's snoop to the line is outstanding
     - Outside the host contract. The snoop may see the line before or after the
       response.
   * - two snoops to one line
     - They are answered in order, and the second sees the line as the first left it.
   * - forwarded data and write-back data ready in the same cycle
     - Forwarded data leaves first, and the write-back data waits at least one cycle.
   * - requests of different lines on ``d2h_req``
     - Their order is free, apart from the stream order of section 6.3 and the replay
       rule of section 6.4.
   * - no credit on ``d2h_req``
     - Requests wait. Beats keep merging, and a line that becomes full meanwhile sends
       ItoMWr. The ingress stalls only by the cases above.
   * - no credit on ``d2h_rsp``
     - Snoop responses wait in order. The snoop queue fills and the block returns no
       ``h2d_snp`` credit until a response leaves.
   * - no credit on ``d2h_data``
     - Forwarded and write-back data wait, forwarded data first. A snoop that forwards
       waits at the head of the snoop queue until a ``d2h_data`` credit is free, so its
       RspIFwdM never leaves before its data can follow. Later snoops wait behind it.
   * - no credit on an ``h2d_`` channel
     - The host must hold its message until a credit arrives.

11 Unexpected host messages
===========================

A host message that the state of its entry does not expect is ignored and captured in
the ERROR register, if no earlier error is held. The codes are listed below.

====  ===========================  =============================================================  ==============
code  name                         condition                                                      CQID
====  ===========================  =============================================================  ==============
1     GO unexpected                GO for an entry that is not open with a RdOwn sent             of the message
2     GO_WritePull unexpected      GO_WritePull for an entry that awaits no GO_WritePull          of the message
3     fill unexpected              fill for an entry with no fill pending                         of the message
4     reserved ``h2d_rsp`` opcode  ``h2d_rsp_opcode`` 2 or 3                                      of the message
5     credit overflow              a ``d2h_`` credit pulse that would raise its counter above 63  0
====  ===========================  =============================================================  ==============

A fill for an entry that has returned to open after a replay is expected and dropped
without an error.
