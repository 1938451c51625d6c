diff --git a/model/README.rst b/model/README.rst
index 2298fd7..f4aadee 100644
--- a/model/README.rst
+++ b/model/README.rst
@@ -173,7 +173,11 @@ sets and of 4 lines at 8 sets, aligned or not, and fails above 4. The fold is li
 start bits and carry length stands for all windows of that class, and the test checks this against full enumeration
 at the small spacings. With the vectors of the specification the largest count is 4 at every spacing and both sizes.
 Run with ``--vectors 1,2,4,8,0`` (the 16-set fold without its fifth vector) the self-test fails at 16 spacings, with
-up to 8 lines in one bank and set.
+up to 8 lines in one bank and set. The self-test also plays one line with a snoop that hits it and a snoop that
+misses, and requires SNOOPS 2 and SNOOP_HITS 1 in each of the four runs. A traffic file whose run gives more hits
+than snoops is reported as an error. The traffic file ``snoop_misses_back_to_back`` snoops two lines back to back at
+their GOs and sends two more snoops, also back to back, to lines that no beat writes. It gives SNOOPS 4 and
+SNOOP_HITS 2.
 
 8 Traffic file format
 ---------------------
diff --git a/model/wcb_ref.py b/model/wcb_ref.py
index 3b43a5b..e70a593 100644
--- a/model/wcb_ref.py
+++ b/model/wcb_ref.py
@@ -174,7 +174,7 @@ class Simulation:
         self.counters = dict.fromkeys(
             ("accepted_beats", "accepted_lines", "retired_lines", "request_rdown",
              "request_itomwr", "request_dirtyevict", "snoop_hits", "snoop_forwards",
-             "replays"), 0)
+             "replays", "snoops"), 0)
         self.release_order = {}
         self.pending_beats = list(traffic.beats)
         self.head = None
@@ -475,6 +475,7 @@ class Simulation:
                 continue
             self.snoop_wait.add(snoop.address)
             self.snoop_port.append((snoop.address, cycle))
+            self.counters["snoops"] += 1
 
     def idle(self):
         return not (self.entries or self.pending_beats or self.head or self.snoop_port or
@@ -511,6 +512,7 @@ COUNTER_NAMES = (
     ("snoop_hits", "SNOOP_HITS"),
     ("snoop_forwards", "SNOOP_FORWARDS"),
     ("replays", "REPLAYS"),
+    ("snoops", "SNOOPS"),
 )
 
 
@@ -542,6 +544,9 @@ def report(path):
         for address, line in image.items():
             if simulation.memory.get(address) != line:
                 failures.append(f"line {address:#09x}: simulated memory differs from the beats")
+    for simulation, _ in runs:
+        if simulation.counters["snoop_hits"] > simulation.counters["snoops"]:
+            failures.append("SNOOP_HITS above SNOOPS")
     order_varies = any(simulation.release_order != runs[0][0].release_order for simulation, _ in runs)
 
     print(f"traffic {path}")
@@ -626,6 +631,20 @@ def self_test(vectors):
             if full != classes:
                 failures.append(f"window classes miss the worst window at 2^{bits}, {sets} sets")
 
+    # one snoop that hits and one that misses
+    traffic = Traffic(round_trip=20)
+    traffic.beats.append(Beat(0, 0, 0x400, 0xFF00, 0x30))
+    traffic.snoops.append(Snoop(0x400, anchor="go", anchor_address=0x400))
+    traffic.snoops.append(Snoop(0x840, edge=3))
+    for request_delay in (0, 1):
+        for snoop_delay in (0, 1):
+            simulation = Simulation(traffic, request_delay, snoop_delay)
+            simulation.run()
+            counts = (simulation.counters["snoops"], simulation.counters["snoop_hits"])
+            if counts != (2, 1):
+                failures.append(f"snoops and hits {counts} for one hit and one miss, "
+                                f"delays {request_delay} and {snoop_delay}")
+
     # 16 streams at every power-of-two spacing
     print("spacing  16 sets, 8-line windows  8 sets, 4-line windows")
     for bits in range(5, 26):
diff --git a/tb/README.rst b/tb/README.rst
index 07054e3..00d7d9e 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -16,6 +16,12 @@ zero-delay gate netlist. The AXI4-Lite master is clocked by ``clk_ctl_out``. A r
 selected with ``+test=NAME``. ``+seed=N``, ``+round_trip=N`` and ``+trace`` are
 optional, and ``+period_ns`` sets the ``clk_core`` period.
 
+The traffic cases are read from the ``tests/cases`` folder beside the bench's own ``tb``
+folder, which the bench finds from the path of ``wcb_tb.sv`` as it was compiled, and not
+from the folder in which a run starts. The sign-off checks start every run in the project
+root, so the patched bench of ECO 1 in ``build/eco1/src`` reads the patched cases beside
+it and not the frozen ones, which have no SNOOPS line.
+
 The bench contains the following parts:
 
 - A west driver that holds each beat until it is accepted, with a generator for the
@@ -46,12 +52,25 @@ The bench contains the following parts:
   ``h2d_data`` credit apart from the two after a core reset.
 - At the end of every run, once all traffic has completed: a SNAPSHOT and every
   counter against the host's own counts, STATUS and ERROR, and all h2d credits
-  returned.
+  returned. SNOOPS must equal the number of snoops the host has sent since the last
+  core reset.
+- SNOOP_HITS and SNOOPS in every snapshot that the bench reads, with SNOOP_HITS no
+  greater than SNOOPS. On a quiet block SNOOPS must equal the host's count. Under
+  traffic it must lie between the snoops sampled before the SNAPSHOT write and those
+  sent by its response, because the edge of the copy is not seen at the ports.
+- A copy-edge sweep in the registers run. On a quiet block, two beats and two snoops
+  that miss are sampled at the same two consecutive edges, 2 to 11 edges after a
+  SNAPSHOT write that starts at a fixed ``clk_ctl`` phase, one placement in each of ten
+  passes. ACCEPTED_BEATS and SNOOPS both count one edge after their sampling edge and
+  are copied at one edge, so the beats and the snoops that a snapshot holds must fit a
+  single copy edge. Some pass must place the pairs before the copy, some across it and
+  some after it, and SNOOP_HITS must not move.
 - A core-reset clearing check in the resets run, from a start state made by random
   traffic, in each bank once idle and once busy (section 4 gives its design). Every item
   that the specifications list as cleared by ``rst_core_n`` (Villarrica-WCB
   Specification, section 3.2; Interface Specification, section 9.1) is observed at the
-  ports after a reset of the minimum 8 cycles: the shadows and counters read 0, ERROR is
+  ports after a reset of the minimum 8 cycles: the shadows and counters read 0 (SNOOPS
+  with four snoops counted and loaded into its shadow before the reset), ERROR is
   0 with an error captured before the reset, the block holds no ``d2h_`` credit (a line
   and a snoop get no message until the host returns credits), the old CQIDs of both
   banks take no GO, GO_WritePull or fill (errors 1, 2 and 3 where a line was waiting
@@ -92,7 +111,12 @@ and the counted traffic plays added 2,915 cycles to the resets run and 1,520 to
 counterexamples run. The cases with a bank idle at its clock gate added 950 cycles to
 the resets run (179,596 cycles for all twelve runs, as printed by the bench in the last
 ``make ci-function``); that run's time was taken again on the sign-off check's own build
-of the bench, which is slower than the scratch build (0.34 s of CPU).
+of the bench, which is slower than the scratch build (0.34 s of CPU). The SNOOPS checks
+added 1,572 cycles (181,168 for all twelve runs, on the RTL with SNOOPS). Every run
+gained 8 cycles for the extra read at its end, and the counterexamples, resets,
+registers and hazards runs gained more from the SNOOPS reads in their snapshots. The
+copy-edge sweep and the traffic file with misses added 2,272 cycles (183,440 for all
+twelve runs). The times were not measured again.
 
 .. list-table:: Runs
    :header-rows: 1
@@ -106,24 +130,24 @@ of the bench, which is slower than the scratch build (0.34 s of CPU).
      - 16 interleaved streams of full lines in buffers spaced by 2 MB, 512-cycle round
        trip, 10,000-cycle window after two round trips. Prints ``sets_per_bank`` and
        ``full_line_cycles`` and fails above 4.5 x 16 / S. Gives the activity for power.
-     - 12,198
+     - 12,206
      - 0.18
    * - ``+test=partial``
      - One partial beat per line in the same streams. Prints ``partial_line_cycles``
        and fails above 9.0 x 16 / S.
-     - 13,710
+     - 13,718
      - 0.18
    * - ``+test=half_lines``
      - Every line as two 32 B beats in consecutive cycles, 16 streams in buffers
        spaced by 4 KB. Fails above 4.5 x 16 / S or on any RdOwn.
-     - 11,850
+     - 11,858
      - 0.17
    * - ``+test=latency``
      - Isolated probes: first beats of new lines, snoops that miss, hit open lines,
        released lines with and without a selected DirtyEvict, draining lines and owned
        lines without the token. Prints the three latency figures and fails above 4, 4
        and 6.
-     - 3,812
+     - 3,820
      - 0.04
    * - ``+test=snoops``
      - A snoop in every cycle from two before the GO to two after the DirtyEvict, with
@@ -140,7 +164,7 @@ of the bench, which is slower than the scratch build (0.34 s of CPU).
        A line holding the token, snooped at GO + 0 to 2, must answer RspIFwdM only after
        its fill and forward the merged line. A line behind an older open line, snooped
        at GO + 0 to 1, must replay, and its next RdOwn must follow that fill.
-     - 34,592
+     - 34,600
      - 0.36
    * - ``+test=hazards``
      - Back-to-back beats to one line, a beat and a fill to one bank in the same cycle,
@@ -152,7 +176,7 @@ of the bench, which is slower than the scratch build (0.34 s of CPU).
        equal to the lines the host saw). A beat to the snooped line and a beat to another
        line of its set are placed -3 to +3 cycles from a snoop, in both banks, with the
        line open, owned holding the token and owned without it.
-     - 27,650
+     - 27,738
      - 0.36
    * - ``+test=credits``
      - Each channel without credits and then with them: no request without a d2h_req
@@ -160,13 +184,15 @@ of the bench, which is slower than the scratch build (0.34 s of CPU).
        write-back data on the first d2h_data credit, no h2d_snp credit while no
        response can leave, bursts of responses, fills and snoops beyond the h2d
        credits.
-     - 1,168
+     - 1,176
      - 0.02
    * - ``+test=registers``
      - Reset values, read-only and unmapped addresses, ignored address bits, ENABLE
        on the west port, error capture of each code (1 to 5), first error held until
-       cleared, SNAPSHOT conservation under traffic.
-     - 3,084
+       cleared, SNAPSHOT conservation under traffic, the copy-edge sweep of SNOOPS
+       against ACCEPTED_BEATS. The unmapped addresses start at 0x04C and are read
+       again at the end with the counters nonzero.
+     - 4,834
      - 0.05
    * - ``+test=resets``
      - The core and then the control reset alone from the start-up state, joint resets
@@ -179,30 +205,33 @@ of the bench, which is slower than the scratch build (0.34 s of CPU).
        reset a beat and a read are presented from the first cycle.
        A read held from the release of a control reset that did not overlap a core
        reset must be accepted at the same ``clk_ctl`` edge at both phases of the release
-       (edge 4 on the RTL).
-     - 10,164
+       (edge 4 on the RTL). Snoops are sent before each control reset alone, and SNOOPS
+       must keep them through the reset and equal the host's count after both resets.
+     - 10,656
      - 0.34
    * - ``+test=random``
      - Random lines, masks and streams with gaps, random snoops with reads and writes,
        round trips of 100 to 150 cycles, random fill lead and credit holds. Prints
        ``random_line_cycles``, which is reported and not bound.
-     - 7,654
+     - 7,662
      - 0.12
    * - ``+test=random +seed=2 +round_trip=40``
      - The same with another seed and round trips of 40 to 60 cycles.
-     - 7,620
+     - 7,628
      - 0.11
    * - ``+test=counterexamples``
      - The counterexamples of the protocol models, read from the traffic files in
        ``tests/cases`` (R1, R2, R3, S1 to S3, a new line in a way whose byte-valid
-       word holds the old line's mask, and a snoop that waits for its line's fill).
-       Each file is played with its anchored snoops moved by -2 to +2 cycles, each
-       pass at fresh addresses, and SNOOP_HITS and REPLAYS of each pass are checked
-       exactly: every snoop of a traffic file finds its line, and the replays are those
-       the host saw (all 32 passes give one value). Then each file once more at its own
-       timing, compared with the reference model. Then R1, R2 and R3 again with another
-       agent's writes and a fill lead of two cycles.
-     - 46,094
+       word holds the old line's mask, a snoop that waits for its line's fill, and
+       snoops that miss). Each file is played with its anchored snoops moved by -2 to
+       +2 cycles, each pass at fresh addresses, and SNOOPS, SNOOP_HITS and REPLAYS of
+       each pass are checked exactly: every snoop of a traffic file is counted, an
+       anchored snoop finds its line, a snoop to a line that no beat of the file writes
+       finds nothing, and the replays are those the host saw (all 37 passes give one
+       value). Then each file once more at its own timing, compared with the reference
+       model. Then R1, R2 and R3 again with another agent's writes and a fill lead of
+       two cycles.
+     - 47,544
      - 0.43
 
 3 Figures
@@ -233,6 +262,8 @@ lines and 187 of 190 branches.
 - No run fails on the current RTL. The checks were seen to fail on real faults of
   earlier RTL versions (a payload kept for one cycle after a core reset), on a host
   model with one fill byte altered (data check) and on the planted faults of section 6.
+  The copy-edge sweep and the miss count of the traffic plays were seen to fail on
+  changes made by hand to a scratch copy of the ECO's RTL (section 5).
 - The bench sees only the ports, so an open line cannot be told from a missing one.
   SNOOP_HITS and REPLAYS are checked exactly where the traffic gives them: in every pass
   of a traffic file in the counterexamples run (each snoop of a traffic file is anchored
@@ -243,6 +274,19 @@ lines and 187 of 190 branches.
   possible replays (a GO sent between a snoop and its response leaves it open whether
   the snoop saw it). The core-reset clearing check also requires SNOOP_HITS unchanged by
   snoops to the lines held before a reset.
+- SNOOPS is exact on a quiet block, in each pass of a traffic file, against the
+  reference model and, against ACCEPTED_BEATS, in each snapshot of the copy-edge sweep.
+  In the other snapshots under traffic it is only a range. The sweep measures the copy
+  edge with ACCEPTED_BEATS, so a fault that moves the copy of every shadow, or the count
+  of every event, by the same edge passes it. It runs at one ``clk_ctl`` phase only.
+- ``snoop_misses_back_to_back`` is the only traffic file with snoops that miss (two,
+  sampled back to back), so the reference comparison sees SNOOPS differ from SNOOP_HITS
+  in that file alone. The random runs still send no snoops back to back. They were left
+  as they are, because a change to their snoops would change their traffic and
+  ``random_line_cycles``. Back-to-back snoops come from the sweep and that traffic file.
+- No run reaches 1,024 snoops (the snoops run sends the most, 831), so bits 10 to 31 of
+  SNOOPS never rise and the wrap is not reached. A bit of them stuck at 0 passes every
+  run (section 5).
 - The order check accepts a GO or GO_WritePull as globally observed, since a released
   RdOwn line whose DirtyEvict waits for a credit cannot be seen at the ports.
 - The h2d_rsp credits never run out: the block frees response entries faster than one
@@ -400,6 +444,87 @@ without assertions, so mutant 16 stays its one survivor (29 of 30 in the run of
 current bench). No random-start entry was added to the bench runs, because the
 gate-level check appends its own start options to every entry.
 
+The function checks of ECO 1 (``signoff run signoff/wcb_eco1.toml --only
+lock,design,bench,coverage,mutants -j 3``, 336 s) pass with this bench on the patched RTL.
+All twelve runs pass, and coverage reaches 100% of the lines and 98.75% of the branches.
+None of the three branches missed is in the new logic. The mutants check catches 29 of 30
+in the 'all' draw and 20 of 20 in the 'control' draw, with mutant 16 its one survivor. Its
+default draw places no mutant in the new logic, which was therefore tried with the 23
+changes below, made by hand in a scratch copy of the ECO's RTL and chosen one at a time by
+a plusarg. Each change went through all twelve runs with the RTL's assertions off
+(``+verilator+noassert``), as the mutants check runs, once with this bench and once with
+the bench before the copy-edge sweep and the traffic file with misses (changes 1 to 21
+only).
+
+.. list-table:: Changes to the new logic in a scratch copy of the RTL
+   :header-rows: 1
+   :widths: 8 44 24 24
+
+   * - change
+     - what it does
+     - runs that fail
+     - with the earlier bench
+   * - 1, 2
+     - the reset of the counter, and of its shadow, lost
+     - ``resets``
+     - ``resets``
+   * - 3, 4
+     - the count enable stuck at 0, and at 1
+     - 9 and 12 runs
+     - 9 and 12 runs
+   * - 5, 6, 8, 9
+     - increment of 3, bit 0 stuck at 0, bit 31 stuck at 1, bit 4 stuck at 0
+     - 9 runs each
+     - 9 runs each (8 for bit 4)
+   * - 7, 10
+     - bit 31, and bit 10, stuck at 0
+     - none
+     - none
+   * - 11
+     - the shadow loaded in every cycle
+     - ``registers`` (sweep)
+     - none
+   * - 12
+     - the shadow never loaded
+     - 9 runs
+     - 9 runs
+   * - 13, 14
+     - the shadow loaded one cycle after, and one cycle before, the other shadows
+     - ``registers`` (sweep)
+     - none
+   * - 15
+     - the snoop counted one edge after the port register
+     - ``registers`` (sweep)
+     - none
+   * - 16, 17, 21
+     - the read word of SNOOPS at 0x013, 0x010 and 0x002
+     - 9 runs
+     - 9 runs
+   * - 18, 19
+     - bit 1, and bit 0, of ID inverted
+     - ``registers``, ``resets``
+     - ``registers``, ``resets``
+   * - 20
+     - the snoop responder's port valid register without its reset
+     - none
+     - none
+   * - 22
+     - SNOOPS counting snoop hits
+     - 7 runs. In ``counterexamples`` the new traffic file is the only one whose
+       reference comparison fails, and its plays fail too
+     - not run
+   * - 23
+     - SNOOP_HITS counting every snoop
+     - ``registers`` (sweep), ``counterexamples`` (the new traffic file), ``resets``
+     - not run
+
+Changes 7 and 10 survive because no run counts 1,024 snoops, so bits 10 to 31 never
+rise (section 4). Change 20 is believed equivalent at the ports under the interface's
+rules. The port register then takes ``h2d_snp_valid`` while the core is in reset, which
+matters only if a snoop is sampled at the last edge before the synchronised reset ends.
+The host holds no ``h2d_snp`` credit from the reset until the block returns its credits
+after the release, so no host may send that snoop.
+
 6 Faults
 --------
 
diff --git a/tb/wcb_bench_pkg.sv b/tb/wcb_bench_pkg.sv
index 02ee19b..aad9927 100644
--- a/tb/wcb_bench_pkg.sv
+++ b/tb/wcb_bench_pkg.sv
@@ -70,8 +70,12 @@ package wcb_bench_pkg;
   localparam bit [11:0] REG_SNOOP_HITS      = 12'h03C;
   localparam bit [11:0] REG_SNOOP_FORWARDS  = 12'h040;
   localparam bit [11:0] REG_REPLAYS         = 12'h044;
+  localparam bit [11:0] REG_SNOOPS          = 12'h048;
 
-  localparam bit [31:0] ID_VALUE            = 32'h5743_4201;
+  // counters and their shadows, ACCEPTED_BEATS to SNOOPS
+  localparam int        COUNTER_REGISTERS   = 11;
+
+  localparam bit [31:0] ID_VALUE            = 32'h5743_4202;
 
   // ==========================================================================
   // Transfers
diff --git a/tb/wcb_tb.sv b/tb/wcb_tb.sv
index 17535ae..0f8959e 100644
--- a/tb/wcb_tb.sv
+++ b/tb/wcb_tb.sv
@@ -178,6 +178,9 @@ module wcb_tb;
   longint  replay_low, replay_high;
   int      error_expected;
 
+  // sampling edges of the snoops sent since a step last cleared them
+  longint  snoop_edges [$];
+
   // latency maxima
   int      latency_ingress  = 0;
   int      latency_response = 0;
@@ -892,6 +895,7 @@ module wcb_tb;
       line.snoops_open++;
       if (snoop.write_intent) line.writes_open++;
       count_snoops++;
+      snoop_edges.push_back(n);
       h2d_snp_valid   = 1;
       h2d_snp_opcode  = (snoop_opcode_mode == 0) ? 2'(rand_range(0, 3)) : 2'd0;
       h2d_snp_address = m.address;
@@ -1553,12 +1557,25 @@ module wcb_tb;
       fail($sformatf("CONFIG reads %h", value));
   endtask
 
+  // SNOOP_HITS and SNOOPS of the snapshot just taken, SNOOPS between low and high
+  task automatic check_snoop_counts(string what, longint low, longint high);
+    bit [31:0] hits;
+    bit [31:0] snoops;
+    axi_read(REG_SNOOP_HITS, hits);
+    axi_read(REG_SNOOPS, snoops);
+    if (hits > snoops) fail($sformatf("%s: SNOOP_HITS %0d above SNOOPS %0d", what, hits, snoops));
+    if (low == high && snoops != 32'(low))
+      fail($sformatf("%s: SNOOPS %0d, the host sent %0d", what, snoops, low));
+    else if (snoops < 32'(low) || snoops > 32'(high))
+      fail($sformatf("%s: SNOOPS %0d outside %0d to %0d", what, snoops, low, high));
+  endtask
+
   // counters against the host's own counts, on a quiet block
   task automatic check_counters(string what);
     bit [31:0] value [16];
     longint    expected_lines;
     axi_write(REG_SNAPSHOT, 32'h1);
-    for (int i = 0; i < 10; i++) axi_read(12'(REG_ACCEPTED_BEATS + 4 * i), value[i]);
+    for (int i = 0; i < COUNTER_REGISTERS; i++) axi_read(12'(REG_ACCEPTED_BEATS + 4 * i), value[i]);
     expected_lines = count_lines_written;
     if (value[0] != 32'(count_beats))
       fail($sformatf("%s: ACCEPTED_BEATS %0d, the west port accepted %0d", what, value[0], count_beats));
@@ -1576,16 +1593,18 @@ module wcb_tb;
     if (value[8] != 32'(count_forward)) fail($sformatf("%s: SNOOP_FORWARDS %0d, the host saw %0d", what, value[8], count_forward));
     if (value[9] < 32'(replay_low) || value[9] > 32'(replay_high))
       fail($sformatf("%s: REPLAYS %0d outside %0d to %0d", what, value[9], replay_low, replay_high));
-    axi_read(REG_STATUS, value[10]);
-    if (value[10] !== {29'h0, error_expected != 0, 2'b11})
-      fail($sformatf("%s: STATUS reads %h", what, value[10]));
-    axi_read(REG_ERROR, value[11]);
-    if (error_expected == 0 && value[11] != 0) fail($sformatf("%s: ERROR reads %h", what, value[11]));
+    if (value[10] != 32'(count_snoops)) fail($sformatf("%s: SNOOPS %0d, the host sent %0d", what, value[10], count_snoops));
+    if (value[7] > value[10]) fail($sformatf("%s: SNOOP_HITS %0d above SNOOPS %0d", what, value[7], value[10]));
+    axi_read(REG_STATUS, value[11]);
+    if (value[11] !== {29'h0, error_expected != 0, 2'b11})
+      fail($sformatf("%s: STATUS reads %h", what, value[11]));
+    axi_read(REG_ERROR, value[12]);
+    if (error_expected == 0 && value[12] != 0) fail($sformatf("%s: ERROR reads %h", what, value[12]));
     for (int c = 0; c < 3; c++)
       if (host_credit[c] != depth_of(c))
         fail($sformatf("%s: host holds %0d credits of h2d channel %0d, expected %0d", what, host_credit[c], c, depth_of(c)));
-    $display("counters %s: beats %0d lines %0d RdOwn %0d ItoMWr %0d DirtyEvict %0d hits %0d forwards %0d replays %0d",
-             what, value[0], value[1], value[4], value[5], value[6], value[7], value[8], value[9]);
+    $display("counters %s: beats %0d lines %0d RdOwn %0d ItoMWr %0d DirtyEvict %0d hits %0d forwards %0d replays %0d snoops %0d",
+             what, value[0], value[1], value[4], value[5], value[6], value[7], value[8], value[9], value[10]);
   endtask
 
   task automatic drain_and_check(string what, int timeout = 4000);
@@ -1599,8 +1618,14 @@ module wcb_tb;
   task automatic check_conservation(string what);
     bit [31:0] accepted, retired, in_flight, beats;
     longint    beats_before;
-    beats_before = count_beats;
+    longint    snoops_before;
+    beats_before  = count_beats;
+
+    // A snoop driven for the next edge is already in the host's count, so it is left
+    // out of the lower bound.
+    snoops_before = count_snoops - h2d_snp_valid;
     axi_write(REG_SNAPSHOT, 32'h1);
+    check_snoop_counts(what, snoops_before, count_snoops);
     axi_read(REG_ACCEPTED_BEATS, beats);
     axi_read(REG_ACCEPTED_LINES, accepted);
     axi_read(REG_RETIRED_LINES, retired);
@@ -2082,6 +2107,7 @@ module wcb_tb;
     bit [31:0] accepted;
     bit [31:0] retired;
     axi_write(REG_SNAPSHOT, 32'h1);
+    check_snoop_counts(what, count_snoops, count_snoops);
     axi_read(REG_ACCEPTED_LINES, accepted);
     axi_read(REG_RETIRED_LINES, retired);
     if (accepted != 32'(count_lines_written) || retired != 32'(count_lines_written))
@@ -2396,12 +2422,83 @@ module wcb_tb;
     if (value[2] != 0) fail($sformatf("%s: STATUS[2] set after the clear", what));
   endtask
 
+  // Narrows first to last, the edges at which a snapshot that holds counted of the events
+  // sampled at the given edges may have been copied.
+  function automatic void copy_edges(longint edges [$], longint counted, inout longint first, inout longint last);
+    edges.sort();
+    if (counted < 0 || counted > edges.size()) begin
+      first = 1;
+      last  = 0;
+      return;
+    end
+    if (counted > 0 && edges[counted - 1] > first) first = edges[counted - 1];
+    if (counted < edges.size() && edges[counted] - 1 < last) last = edges[counted] - 1;
+  endfunction
+
+  // Two beats and two snoops that miss are sampled at the same two consecutive edges,
+  // 2 to 11 edges after the SNAPSHOT write starts at a fixed clk_ctl phase. ACCEPTED_BEATS
+  // and SNOOPS both count one edge after the sampling edge and load their shadows at one
+  // edge, so the two counts of each snapshot must fit one copy edge.
+  task automatic snapshot_edge_sweep();
+    longint    beat_edges [$];
+    longint    first, last, start;
+    longint    beats_before, snoops_before, beats_counted, snoops_counted;
+    bit [31:0] hits_quiet, hits, beats, snoops;
+    int        serial [2];
+    int        sides [3];
+    axi_write(REG_SNAPSHOT, 32'h1);
+    axi_read(REG_SNOOP_HITS, hits_quiet);
+    foreach (sides[i]) sides[i] = 0;
+    for (int offset = 2; offset < 12; offset++) begin
+      wait_quiet(600, "snapshot edges");
+      cycles(8);
+      beats_before  = count_beats;
+      snoops_before = count_snoops;
+      snoop_edges.delete();
+
+      // the pairs, then the SNAPSHOT write
+      wait_phase(0);
+      start = edge_count;
+      for (int j = 0; j < 2; j++) begin
+        send_beat(next_case_address(), partial_mask(), 4'(j), start + offset + j);
+        serial[j] = beat_serial;
+        send_snoop(30'h0c00_0000 + 30'(2 * offset + j), 0, start + offset + j);
+      end
+      axi_write(REG_SNAPSHOT, 32'h1);
+      wait_quiet(600, "snapshot edges");
+      axi_read(REG_ACCEPTED_BEATS, beats);
+      axi_read(REG_SNOOPS, snoops);
+      axi_read(REG_SNOOP_HITS, hits);
+      beats_counted  = longint'(beats) - beats_before;
+      snoops_counted = longint'(snoops) - snoops_before;
+
+      // one copy edge for both counts
+      beat_edges.delete();
+      foreach (serial[j]) beat_edges.push_back(accepted_at[serial[j]]);
+      first = 0;
+      last  = edge_count;
+      copy_edges(beat_edges, beats_counted, first, last);
+      copy_edges(snoop_edges, snoops_counted, first, last);
+      if (first > last || snoop_edges.size() != 2)
+        fail($sformatf("snapshot at offset %0d: %0d of the beats at edges %0d and %0d, %0d of %0d snoops from edge %0d",
+                       offset, beats_counted, beat_edges[0], beat_edges[1], snoops_counted, snoop_edges.size(),
+                       (snoop_edges.size() > 0) ? snoop_edges[0] : -1));
+      else if (beats_counted >= 0 && beats_counted <= 2) sides[beats_counted]++;
+      if (hits > snoops) fail($sformatf("snapshot at offset %0d: SNOOP_HITS %0d above SNOOPS %0d", offset, hits, snoops));
+      if (hits != hits_quiet)
+        fail($sformatf("snapshot at offset %0d: SNOOP_HITS %0d after snoops that miss, %0d before", offset, hits, hits_quiet));
+    end
+    $display("snapshot edges: the pairs fell %0d, %0d and %0d times before, across and after the copy",
+             sides[2], sides[1], sides[0]);
+    if (sides[0] == 0 || sides[1] == 0 || sides[2] == 0) fail("snapshot edges: the pairs did not fall on every side of the copy");
+  endtask
+
   task automatic test_registers();
     bit [29:0] a;
     LineRecord line;
     longint    edge_response;
     bit [11:0] unmapped [8];
-    unmapped = '{12'h018, 12'h01c, 12'h048, 12'h04c, 12'h100, 12'h800, 12'hffc, REG_SNAPSHOT};
+    unmapped = '{12'h018, 12'h01c, 12'h04c, 12'h050, 12'h100, 12'h800, 12'hffc, REG_SNAPSHOT};
     watchdog_limit   = 14000;
     round_trip       = 40;
     evict_round_trip = 40;
@@ -2412,9 +2509,9 @@ module wcb_tb;
     expect_register(REG_ENABLE, 32'h1, "reset value");
     expect_register(REG_STATUS, 32'h3, "reset value");
     expect_register(REG_ERROR, 32'h0, "reset value");
-    for (int i = 0; i < 10; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, "reset value");
+    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, "reset value");
     axi_write(REG_SNAPSHOT, 32'h0);
-    for (int i = 0; i < 10; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, "snapshot after reset");
+    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, "snapshot after reset");
 
     // unmapped and write-only addresses, ignored address bits
     foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped or write-only");
@@ -2427,13 +2524,15 @@ module wcb_tb;
     axi_write(REG_STATUS, 32'hffff_ffff);
     axi_write(REG_ERROR, 32'h7fff_ffff);
     axi_write(REG_LINES_IN_FLIGHT, 32'h1234);
-    axi_write(12'h048, 32'hffff_ffff);
+    axi_write(REG_SNOOPS, 32'h5678);
+    axi_write(12'h04c, 32'hffff_ffff);
     expect_register(REG_ID, ID_VALUE, "write to ID");
     expect_register((REG_CONFIG), (sets == 16) ? 32'h0080_2410 : 32'h0040_2408, "write to CONFIG");
     expect_register(REG_STATUS, 32'h3, "write to STATUS");
     expect_register(REG_ERROR, 32'h0, "write to ERROR");
     expect_register(REG_LINES_IN_FLIGHT, 32'h0, "write to a counter");
-    expect_register(12'h048, 32'h0, "write to an unmapped address");
+    expect_register(REG_SNOOPS, 32'h0, "write to a counter");
+    expect_register(12'h04c, 32'h0, "write to an unmapped address");
 
     // ENABLE
     axi_write(REG_ENABLE, 32'hffff_fffe);
@@ -2543,6 +2642,12 @@ module wcb_tb;
     end
     generator_active = 0;
     drain_and_check("registers");
+    snapshot_edge_sweep();
+    check_counters("snapshot edges");
+
+    // An address that aliases a counter reads 0 while the counters are 0, so the
+    // unmapped reads are repeated with the counters nonzero.
+    foreach (unmapped[i]) expect_register(unmapped[i], 32'h0, "unmapped or write-only after traffic");
   endtask
 
   // ==========================================================================
@@ -2655,6 +2760,13 @@ module wcb_tb;
       else if (kind[old_lines[i]] != 1) probe_pull.push_back(old_lines[i]);
     end
 
+    // snoops counted before the reset, all misses
+    for (int j = 0; j < 4; j++) send_snoop(base + 30'h1c_0000 + 30'(j), j % 2);
+    wait_snoops();
+    axi_write(REG_SNAPSHOT, 32'h1);
+    check_snoop_counts({what, ": snoops before the reset"}, count_snoops, count_snoops);
+    if (count_snoops < 4) fail($sformatf("%s: %0d snoops counted before the reset", what, count_snoops));
+
     // an error captured before the reset
     send_raw_rsp(OPCODE_GO, {idle_bank, 4'd7, 2'd3}, 12'h0);
     expect_error(1, {idle_bank, 4'd7, 2'd3}, {what, ": error before the reset"});
@@ -2692,9 +2804,9 @@ module wcb_tb;
     cycles(16);
 
     // shadows, counters, ERROR and STATUS
-    for (int i = 0; i < 10; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, {what, ": shadow after the reset"});
+    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, {what, ": shadow after the reset"});
     axi_write(REG_SNAPSHOT, 32'h1);
-    for (int i = 0; i < 10; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, {what, ": counter after the reset"});
+    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, {what, ": counter after the reset"});
     expect_register(REG_ERROR, 32'h0, {what, ": ERROR after the reset"});
     expect_register(REG_STATUS, 32'h3, {what, ": STATUS after the reset"});
 
@@ -2732,11 +2844,13 @@ module wcb_tb;
 
     // snoops to every old line find nothing
     axi_write(REG_SNAPSHOT, 32'h1);
+    check_snoop_counts({what, ": before the snoops to the old lines"}, count_snoops, count_snoops);
     axi_read(REG_SNOOP_HITS, value);
     foreach (old_lines[i]) send_snoop(old_lines[i], 0);
     wait_snoops(800);
     axi_write(REG_SNAPSHOT, 32'h1);
     expect_register(REG_SNOOP_HITS, value, {what, ": snoops to the lines held before the reset"});
+    check_snoop_counts({what, ": snoops to the lines held before the reset"}, count_snoops, count_snoops);
     expect_register(REG_LINES_IN_FLIGHT, 32'h0, {what, ": lines in flight before the old lines return"});
 
     // every old line again, in its old order: the lowest free way, one request, and
@@ -2806,7 +2920,7 @@ module wcb_tb;
     rst_core_n = 1;
     cycles(16);
     axi_write(REG_SNAPSHOT, 32'h1);
-    for (int i = 0; i < 10; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, {what, ": counter after the reset"});
+    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, {what, ": counter after the reset"});
     expect_register(REG_ERROR, 32'h0, {what, ": ERROR after the reset"});
     expect_register(REG_STATUS, 32'h3, {what, ": STATUS after the reset"});
 
@@ -2836,6 +2950,7 @@ module wcb_tb;
     bit [31:0] value;
     bit [29:0] a;
     longint    beats_before;
+    longint    snoops_before;
     watchdog_limit   = 26000;
     progress_limit   = 6000;
     round_trip       = 48;
@@ -2894,12 +3009,15 @@ module wcb_tb;
       cycles(12);
       traffic_on(30'h0800_0000 + 30'(phase) * 30'h10_0000);
       cycles(100);
+      send_snoop(west_current.address, 1);
+      send_snoop(30'h0880_0000 + 30'(phase), 0);
       axi_write(REG_ENABLE, 32'h0);
       cycles(8);
       enable_expected = 0;
       cycles(20);
       beats_before = count_beats;
       wait_phase(phase);
+      snoops_before = count_snoops;
       rst_ctl_n = 0;
       cycles(8);
       rst_ctl_n = 1;
@@ -2913,6 +3031,8 @@ module wcb_tb;
       axi_write(REG_SNAPSHOT, 32'h1);
       axi_read(REG_ACCEPTED_BEATS, value);
       if (value < 32'(beats_before)) fail("counters cleared by the control reset");
+      check_snoop_counts("SNOOPS after the control reset", snoops_before, count_snoops);
+      if (snoops_before == 0) fail("no snoop counted before the control reset");
       check_conservation("after a control reset");
       generator_active = 0;
       wait_quiet(2000, "control reset");
@@ -2959,7 +3079,7 @@ module wcb_tb;
     axi_read(REG_STATUS, value);
     if (value[0] != 0) fail($sformatf("STATUS reads %h during the core reset", value));
     axi_write(REG_SNAPSHOT, 32'h1);
-    for (int i = 0; i < 10; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, "counter during the core reset");
+    for (int i = 0; i < COUNTER_REGISTERS; i++) expect_register(12'(REG_ACCEPTED_BEATS + 4 * i), 32'h0, "counter during the core reset");
     rst_core_n = 1;
     cycles(20);
 
@@ -2973,6 +3093,7 @@ module wcb_tb;
     pulse_reset(1, 0, 8, 0);
     cycles(20);
     axi_write(REG_SNAPSHOT, 32'h1);
+    check_snoop_counts("snoops after a reset with an idle bank", count_snoops, count_snoops);
     expect_register(REG_LINES_IN_FLIGHT, 32'h0, "lines after a reset with an idle bank");
     expect_register(REG_ACCEPTED_LINES, 32'h0, "lines after a reset with an idle bank");
     expect_register(REG_STATUS, 32'h3, "STATUS after a reset with an idle bank");
@@ -3112,8 +3233,27 @@ module wcb_tb;
     memory[a] = line;
   endfunction
 
-  // plays one file with its anchored snoops moved by shift cycles; returns the number of anchored snoops
-  task automatic play_traffic(string name, int shift, bit [29:0] relocation, output int anchored);
+  // The traffic cases are read from the tests folder beside the bench's own tb folder,
+  // because the runs start in the project root and a patched copy of the bench and its
+  // cases may sit in another folder.
+  function automatic string cases_folder();
+    string file;
+    int    slashes;
+    file    = `__FILE__;
+    slashes = 0;
+    for (int i = file.len() - 1; i >= 0; i--) begin
+      if (file[i] != "/") continue;
+      slashes++;
+      if (slashes == 2) return {file.substr(0, i), "tests/cases/"};
+    end
+    return "tests/cases/";
+  endfunction
+
+  // plays one file with its anchored snoops moved by shift cycles; returns the number of
+  // anchored snoops and of snoops to lines that no beat of the file writes
+  task automatic play_traffic(string name, int shift, bit [29:0] relocation, output int anchored, output int misses);
+    bit        beat_lines [bit [29:0]];
+    bit [29:0] snoop_lines [$];
     int        fd;
     int        seed;
     string     text;
@@ -3124,9 +3264,10 @@ module wcb_tb;
     anchor_t   anchor;
 
     anchored = 0;
-    fd = $fopen({"tests/cases/", name, ".traffic"}, "r");
+    misses   = 0;
+    fd = $fopen({cases_folder(), name, ".traffic"}, "r");
     if (fd == 0) begin
-      fail($sformatf("cannot read tests/cases/%s.traffic", name));
+      fail($sformatf("cannot read %s%s.traffic", cases_folder(), name));
       return;
     end
     base     = edge_count + 4;
@@ -3150,10 +3291,12 @@ module wcb_tb;
         if (parse_number(words[1]) < previous) fail($sformatf("%s: beats out of edge order", name));
         previous = parse_number(words[1]);
         west_queue.push_back(b);
+        beat_lines[a] = 1;
       end else if (words[0] == "snoop" && words.size() == 3) begin
         a = 30'(parse_number(words[2])) + relocation;
         traffic_memory(a, 30'(parse_number(words[2])), seed);
         send_snoop(a, agent_writes, base + parse_number(words[1]));
+        snoop_lines.push_back(a);
       end else if (words[0] == "snoop" && words.size() == 6 && words[2] == "after") begin
         anchor.event_name    = words[3];
         anchor.event_address = 30'(parse_number(words[4])) + relocation;
@@ -3161,6 +3304,7 @@ module wcb_tb;
         anchor.offset        = int'(parse_number(words[5])) + shift;
         traffic_memory(anchor.address, 30'(parse_number(words[1])), seed);
         anchors.push_back(anchor);
+        snoop_lines.push_back(anchor.address);
         anchored++;
       end else if (words[0] == "delay" && words.size() == 4) begin
         a = 30'(parse_number(words[1])) + relocation;
@@ -3169,6 +3313,7 @@ module wcb_tb;
       end else fail($sformatf("%s: unrecognised line: %s", name, text));
     end
     $fclose(fd);
+    foreach (snoop_lines[i]) if (!beat_lines.exists(snoop_lines[i])) misses++;
 
     wait_quiet(6000, $sformatf("%s shifted by %0d", name, shift));
     if (anchors.size() > 0) fail($sformatf("%s: %0d anchored snoops never met their event", name, anchors.size()));
@@ -3176,15 +3321,16 @@ module wcb_tb;
   endtask
 
   // counters from a new snapshot
-  task automatic read_counters(output bit [31:0] value [10]);
+  task automatic read_counters(string what, output bit [31:0] value [COUNTER_REGISTERS]);
     axi_write(REG_SNAPSHOT, 32'h1);
-    for (int i = 0; i < 10; i++) axi_read(12'(REG_ACCEPTED_BEATS + 4 * i), value[i]);
+    for (int i = 0; i < COUNTER_REGISTERS; i++) axi_read(12'(REG_ACCEPTED_BEATS + 4 * i), value[i]);
+    if (value[7] > value[10]) fail($sformatf("%s: SNOOP_HITS %0d above SNOOPS %0d", what, value[7], value[10]));
   endtask
 
   // comparison with the reference model
-  task automatic check_reference(string name, bit [29:0] relocation, bit [31:0] start_counts [10]);
-    string      counter_names [10];
-    bit [31:0]  end_counts [10];
+  task automatic check_reference(string name, bit [29:0] relocation, bit [31:0] start_counts [COUNTER_REGISTERS]);
+    string      counter_names [COUNTER_REGISTERS];
+    bit [31:0]  end_counts [COUNTER_REGISTERS];
     bit [31:0]  count;
     int         fd;
     string      text;
@@ -3197,12 +3343,12 @@ module wcb_tb;
     int         counters;
     int         reference_sets;
     counter_names = '{"ACCEPTED_BEATS", "ACCEPTED_LINES", "RETIRED_LINES", "LINES_IN_FLIGHT", "REQ_RDOWN",
-                      "REQ_ITOMWR", "REQ_DIRTYEVICT", "SNOOP_HITS", "SNOOP_FORWARDS", "REPLAYS"};
-    read_counters(end_counts);
+                      "REQ_ITOMWR", "REQ_DIRTYEVICT", "SNOOP_HITS", "SNOOP_FORWARDS", "REPLAYS", "SNOOPS"};
+    read_counters(name, end_counts);
 
-    fd = $fopen({"tests/cases/", name, ".expected"}, "r");
+    fd = $fopen({cases_folder(), name, ".expected"}, "r");
     if (fd == 0) begin
-      fail($sformatf("cannot read tests/cases/%s.expected", name));
+      fail($sformatf("cannot read %s%s.expected", cases_folder(), name));
       return;
     end
     section        = "";
@@ -3236,7 +3382,7 @@ module wcb_tb;
       // counters: the model's nominal run, compared exactly (a timing dependent counter
       // also carries the range over the model's shifted runs, which is not used)
       if (section == "counters" && words.size() >= 2) begin
-        for (int i = 0; i < 10; i++) begin
+        for (int i = 0; i < COUNTER_REGISTERS; i++) begin
           if (words[0] != counter_names[i]) continue;
           count = (i == 3) ? end_counts[i] : end_counts[i] - start_counts[i];
           nominal = int'(parse_number(words[1]));
@@ -3247,37 +3393,48 @@ module wcb_tb;
       end
     end
     $fclose(fd);
-    if (counters != 10 || lines == 0)
+    if (counters != COUNTER_REGISTERS || lines == 0)
       fail($sformatf("%s: reference output holds %0d counters and %0d lines", name, counters, lines));
     $display("reference %s: %0d counters and %0d lines compared", name, counters, lines);
   endtask
 
-  // A traffic file played with its snoops moved by shift cycles. Every snoop of a traffic
-  // case is anchored to an event of its own line, between the line's request and its
-  // retirement, so each one finds the line in the block: SNOOP_HITS grows by the number
-  // of snoops, exactly. REPLAYS grows by the host's certain replays, exactly, unless a
-  // GO went out while the snoop to its line was open, which leaves the replay open
-  // (then between the certain and the possible replays).
+  // A traffic file played with its snoops moved by shift cycles. Every anchored snoop of a
+  // traffic case is anchored to an event of its own line, between the line's request and
+  // its retirement, so it finds the line in the block, and a snoop to a line that no beat
+  // of the file writes finds nothing. SNOOPS grows by the number of snoops and SNOOP_HITS
+  // by the snoops less those misses, exactly. REPLAYS grows by the host's certain replays,
+  // exactly, unless a GO went out while the snoop to its line was open, which leaves the
+  // replay open (then between the certain and the possible replays).
   task automatic play_counted(string name, int shift, bit [29:0] relocation, output int anchored);
-    bit [31:0] hits_before, hits_after, replays_before, replays_after;
+    bit [31:0] hits_before, hits_after, replays_before, replays_after, snoops_counted_before, snoops_counted_after;
     longint    snoops_before, low_before, high_before;
     longint    snoops_played, low, high;
+    int        misses;
     axi_write(REG_SNAPSHOT, 32'h1);
     axi_read(REG_SNOOP_HITS, hits_before);
     axi_read(REG_REPLAYS, replays_before);
+    axi_read(REG_SNOOPS, snoops_counted_before);
+    if (hits_before > snoops_counted_before)
+      fail($sformatf("%s shifted by %0d: SNOOP_HITS %0d above SNOOPS %0d", name, shift, hits_before, snoops_counted_before));
     snoops_before = count_snoops;
     low_before    = replay_low;
     high_before   = replay_high;
-    play_traffic(name, shift, relocation, anchored);
+    play_traffic(name, shift, relocation, anchored, misses);
     axi_write(REG_SNAPSHOT, 32'h1);
     axi_read(REG_SNOOP_HITS, hits_after);
     axi_read(REG_REPLAYS, replays_after);
+    axi_read(REG_SNOOPS, snoops_counted_after);
     snoops_played = count_snoops - snoops_before;
+    if (hits_after > snoops_counted_after)
+      fail($sformatf("%s shifted by %0d: SNOOP_HITS %0d above SNOOPS %0d", name, shift, hits_after, snoops_counted_after));
+    if (snoops_counted_after - snoops_counted_before != 32'(snoops_played))
+      fail($sformatf("%s shifted by %0d: SNOOPS grew by %0d for %0d snoops", name, shift,
+                     snoops_counted_after - snoops_counted_before, snoops_played));
     low           = replay_low - low_before;
     high          = replay_high - high_before;
-    if (hits_after - hits_before != 32'(snoops_played))
-      fail($sformatf("%s shifted by %0d: SNOOP_HITS grew by %0d for %0d snoops", name, shift,
-                     hits_after - hits_before, snoops_played));
+    if (hits_after - hits_before != 32'(snoops_played - misses))
+      fail($sformatf("%s shifted by %0d: SNOOP_HITS grew by %0d for %0d snoops, %0d of them misses", name, shift,
+                     hits_after - hits_before, snoops_played, misses));
     if (low == high && replays_after - replays_before != 32'(low))
       fail($sformatf("%s shifted by %0d: REPLAYS grew by %0d, the host saw %0d replays", name, shift,
                      replays_after - replays_before, low));
@@ -3285,22 +3442,25 @@ module wcb_tb;
       fail($sformatf("%s shifted by %0d: REPLAYS grew by %0d, outside %0d to %0d", name, shift,
                      replays_after - replays_before, low, high));
     if (low == high) exact_plays++;
-    $display("counted %s shifted by %0d: snoops %0d hits %0d replays %0d (host %0d to %0d)", name, shift, snoops_played,
-             hits_after - hits_before, replays_after - replays_before, low, high);
+    $display("counted %s shifted by %0d: snoops %0d (SNOOPS %0d, misses %0d) hits %0d replays %0d (host %0d to %0d)",
+             name, shift, snoops_played, snoops_counted_after - snoops_counted_before, misses, hits_after - hits_before,
+             replays_after - replays_before, low, high);
   endtask
 
   // ==========================================================================
   // Run: protocol model counterexamples
   // ==========================================================================
   task automatic test_counterexamples();
-    string names [8];
+    string names [9];
     int    anchored;
+    int    misses;
     int    relocation;
     names = '{"r1_snoop_between_go_and_fill", "case1_snoop_with_go", "case2_snoop_owned_without_token",
               "case3_replay_waits_for_fill", "r2_snoop_at_dirtyevict", "r3_beat_at_release",
-              "new_line_byte_valid", "snoop_waits_for_fill"};
+              "new_line_byte_valid", "snoop_waits_for_fill", "snoop_misses_back_to_back"};
     watchdog_limit = 60000;
     power_on();
+    $display("traffic cases from %s", cases_folder());
 
     // every file, its anchored snoops moved by -2 to +2 cycles, each pass at fresh addresses;
     // SNOOP_HITS and REPLAYS of each pass checked exactly where the traffic gives them
@@ -3318,10 +3478,10 @@ module wcb_tb;
     // nominal plays against the reference model
     agent_writes = 0;
     foreach (names[i]) begin
-      bit [31:0] start_counts [10];
+      bit [31:0] start_counts [COUNTER_REGISTERS];
       relocation++;
-      read_counters(start_counts);
-      play_traffic(names[i], 0, 30'(relocation) << 20, anchored);
+      read_counters(names[i], start_counts);
+      play_traffic(names[i], 0, 30'(relocation) << 20, anchored, misses);
       check_reference(names[i], 30'(relocation) << 20, start_counts);
     end
     agent_writes = 1;
