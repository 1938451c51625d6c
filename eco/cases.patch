diff --git a/tests/cases/case1_snoop_with_go.expected b/tests/cases/case1_snoop_with_go.expected
index f61dc7f..152c0bb 100644
--- a/tests/cases/case1_snoop_with_go.expected
+++ b/tests/cases/case1_snoop_with_go.expected
@@ -14,5 +14,6 @@ counters
   SNOOP_HITS       2
   SNOOP_FORWARDS   2
   REPLAYS          0
+  SNOOPS           2
 release order
   stream  0 0x400 0x440
diff --git a/tests/cases/case2_snoop_owned_without_token.expected b/tests/cases/case2_snoop_owned_without_token.expected
index 7b63d30..3f68a80 100644
--- a/tests/cases/case2_snoop_owned_without_token.expected
+++ b/tests/cases/case2_snoop_owned_without_token.expected
@@ -20,5 +20,6 @@ counters
   SNOOP_HITS       4
   SNOOP_FORWARDS   0
   REPLAYS          4
+  SNOOPS           4
 release order
   stream  0 0x800 0x840 0x880 0x8c0 0x900 0x940 0x980 0x9c0
diff --git a/tests/cases/case3_replay_waits_for_fill.expected b/tests/cases/case3_replay_waits_for_fill.expected
index 905e02c..103a48f 100644
--- a/tests/cases/case3_replay_waits_for_fill.expected
+++ b/tests/cases/case3_replay_waits_for_fill.expected
@@ -18,5 +18,6 @@ counters
   SNOOP_HITS       3
   SNOOP_FORWARDS   0
   REPLAYS          3
+  SNOOPS           3
 release order
   stream  0 0xc00 0xc40 0xc80 0xcc0 0xd00 0xd40
diff --git a/tests/cases/new_line_byte_valid.expected b/tests/cases/new_line_byte_valid.expected
index f37cd7b..c7f2885 100644
--- a/tests/cases/new_line_byte_valid.expected
+++ b/tests/cases/new_line_byte_valid.expected
@@ -14,5 +14,6 @@ counters
   SNOOP_HITS       0
   SNOOP_FORWARDS   0
   REPLAYS          0
+  SNOOPS           0
 release order
   stream  0 0x3000 0x3000 0x3040 0x3040
diff --git a/tests/cases/r1_snoop_between_go_and_fill.expected b/tests/cases/r1_snoop_between_go_and_fill.expected
index 705da05..991260c 100644
--- a/tests/cases/r1_snoop_between_go_and_fill.expected
+++ b/tests/cases/r1_snoop_between_go_and_fill.expected
@@ -18,5 +18,6 @@ counters
   SNOOP_HITS       6
   SNOOP_FORWARDS   6
   REPLAYS          0
+  SNOOPS           6
 release order
   stream  0 0x100 0x140 0x180 0x1c0 0x200 0x240
diff --git a/tests/cases/r2_snoop_at_dirtyevict.expected b/tests/cases/r2_snoop_at_dirtyevict.expected
index f2eab58..14a866a 100644
--- a/tests/cases/r2_snoop_at_dirtyevict.expected
+++ b/tests/cases/r2_snoop_at_dirtyevict.expected
@@ -20,5 +20,6 @@ counters
   SNOOP_HITS       8
   SNOOP_FORWARDS   8
   REPLAYS          0
+  SNOOPS           8
 release order
   stream  0 0x1000 0x1000 0x1040 0x1040 0x1080 0x1080 0x10c0 0x10c0 0x1100 0x1100 0x1140 0x1140 0x1180 0x1180 0x11c0 0x11c0
diff --git a/tests/cases/r3_beat_at_release.expected b/tests/cases/r3_beat_at_release.expected
index 715679c..2760c7d 100644
--- a/tests/cases/r3_beat_at_release.expected
+++ b/tests/cases/r3_beat_at_release.expected
@@ -20,5 +20,6 @@ counters
   SNOOP_HITS       0
   SNOOP_FORWARDS   0
   REPLAYS          0
+  SNOOPS           0
 release order (timing dependent, nominal run)
   stream  0 0x2000 0x2040 0x2080 0x20c0 0x2100 0x2100 0x2140 0x2140 0x2180 0x2180 0x21c0 0x21c0
diff --git a/tests/cases/snoop_misses_back_to_back.expected b/tests/cases/snoop_misses_back_to_back.expected
new file mode 100644
index 0000000..c826fbb
--- /dev/null
+++ b/tests/cases/snoop_misses_back_to_back.expected
@@ -0,0 +1,20 @@
+traffic tests/cases/snoop_misses_back_to_back.traffic
+sets_per_bank 8
+memory
+  0x0005000 bank 0 set  5 999897969594939291908f8e8d8c8b8a898887868584838281807f7e7d7c7b7a797877767574737271706f6e6d6c6b6a69686766656463624746454443424140
+  0x0005040 bank 0 set  1 595857565554535251504f4e4d4c4b4a494847464544434241403f3e3d3c3b3a393837363534333231302f2e2d2c2b2a504f4e4d4c4b4a4921201f1e1d1c1b1a
+counters
+  ACCEPTED_BEATS   2
+  ACCEPTED_LINES   2
+  RETIRED_LINES    2
+  LINES_IN_FLIGHT  0
+  REQ_RDOWN        2
+  REQ_ITOMWR       0
+  REQ_DIRTYEVICT   0
+  SNOOP_HITS       2
+  SNOOP_FORWARDS   2
+  REPLAYS          0
+  SNOOPS           4
+release order
+  stream  0 0x5000
+  stream  1 0x5040
diff --git a/tests/cases/snoop_misses_back_to_back.traffic b/tests/cases/snoop_misses_back_to_back.traffic
new file mode 100644
index 0000000..0871af5
--- /dev/null
+++ b/tests/cases/snoop_misses_back_to_back.traffic
@@ -0,0 +1,14 @@
+# Two lines snooped back to back at their GOs, and two snoops sampled back to
+# back that miss, on lines that no beat writes. SNOOPS counts all four snoops
+# and SNOOP_HITS only the two that find their lines.
+
+set round_trip 20
+set fill_lead 1
+set memory 0x5a
+
+beat      0 0 0x05000 0x00000000000000ff 0x40
+beat      1 1 0x05040 0x000000000000ff00 0x41
+snoop 0x05000 after go 0x05000 0
+snoop 0x05040 after go 0x05040 0
+snoop     4 0x05800
+snoop     5 0x05840
diff --git a/tests/cases/snoop_waits_for_fill.expected b/tests/cases/snoop_waits_for_fill.expected
index 4251ab1..1b7cbea 100644
--- a/tests/cases/snoop_waits_for_fill.expected
+++ b/tests/cases/snoop_waits_for_fill.expected
@@ -18,5 +18,6 @@ counters
   SNOOP_HITS       6
   SNOOP_FORWARDS   3
   REPLAYS          0
+  SNOOPS           6
 release order
   stream  0 0x4000 0x4040 0x4080 0x40c0 0x4100 0x4140
