=====================================================
Run eco-c: ECO trials on the routed database of clean-2
=====================================================

1 Result
========

The ECO sessions of ``eco.tcl`` were tried on ``5_route.odb`` of run clean-2 (4 and 8
threads), each with one corner loaded and the layout extracted with the platform's rules.
The trials decided two changes to the ECO stage: the block is routed again in full after
the repair, and the repair copy of the SDC counts the port delays from the reference
register's early and late arrival.

==========================================  ====================  ====================  ===========
session                                     before (ps)           after, estimate (ps)  cells
==========================================  ====================  ====================  ===========
SS, setup and slew, copy from the mean      setup -26.8           setup +5.0            82 resized,
                                                                                        3 buffers
FF, hold, copy from the mean                hold +1.6             hold +5.0             7 buffers
FF, hold, copy from the reference register  hold -10.7            hold +5.0             742 buffers
==========================================  ====================  ====================  ===========

2 Routing of the changed nets alone
===================================

In the first trial every cell but the 85 new and resized ones was locked during the
legalisation, the wires of the 251 nets at those cells were taken out, and
``global_route -start_incremental`` ran ahead of the repair and ``-end_incremental``
after it. The detailed router read 648,316 guides, assigned tracks to the wires of every
net (299,910 vertical and 220,763 horizontal) and stopped after its first pass:

::

    [INFO DRT-0157] Number of guides:     648316
    [INFO DRT-0184] Done with 299910 vertical wires in 5 frboxes and 220763 horizontal wires in 7 frboxes.
    Error: checkConnectivity break, net _00007_
    Error: checkConnectivity break, net ctl_araddr[10]

10,247 such lines were printed, almost all on nets that the repair had not touched. The
ECO stage therefore takes out every signal wire after the repair and routes the block
again from a new global route, with the layers, adjustments and passes of the routing
stage. One pass of that route was run on the trial database and ended without error.

3 Port delays at FF
===================

On the final database of clean-2, sign-off found -10.7 ps of hold at FF in the functional
mode (``scan_in[12]`` into ``entry_stream[159]``), where the FF hold session of the tree
stage and the first FF trial above saw none. The SDC counts the port delays from the
register that ``at_mean_arrival`` picks (``-reference_pin``), and the timer takes that
register's early arrival for hold and its late arrival for setup. The repair copy counted
from the mean, which is midway between the two:

=========================================  =========================  ==========  ================
session                                    reference register         early (ps)  worst hold (ps)
=========================================  =========================  ==========  ================
SDC read before the parasitics             ``entry_uqid[103]``        181.0       -2.9
SDC read after the parasitics (sign-off)   ``entry_tag[683]``         173.2       -10.7
repair copy from the mean                  none                       186.2       +1.6
repair copy from the reference register    none                       173.2       -10.7
=========================================  =========================  ==========  ================

The parasitics of sign-off's extraction and of the flow's own gave the same figures. The
ECO sessions now read the parasitics ahead of the SDC, and their copy counts from the
reference register's early and late arrival (173.2 and 199.2 ps at FF).

4 Parasitics of changed nets
============================

With the wires in place, ``repair_timing`` takes the parasitics of the nets it changes from
the incremental global router. In the first chain run of the new stage (on the routing
stage's database of run full-3) the SS session crashed at its first pin swap:

::

    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# odb::dbITerm::disconnect() in /usr/local/bin/openroad.bin
     4# rsz::SwapPinsMove::swapPins(...)

With ``global_route -start_incremental`` ahead of the repair it stopped instead with:

::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place7701/Y' and net
    'net7701' at grid (21375, 122835): found route to 1 pins, expected 8

The sessions now take every signal wire out before the repair, estimate every net from the
placement and read the extraction over the estimates. On the clean-2 database at FF the
worst hold was then -10.657 ps, as with the extraction alone, so the extraction replaces
the estimate on every routed net. The fill has to come out before the estimate, or the
repair stops with EST-0104 (inconsistent parasitics state).

5 Open
======

- The tree and routing stages still use the copy from the mean (``port_delays.tcl``), so
  their port paths are judged 13 ps too kindly at FF and about as much at SS. The ECO
  stage repairs what is left.
- The trials did not route the repaired database to the end, so the routed slack of the
  ECO is judged in the next full run.
