# ------------------------------------------------------------------------
# wcb_eco1.toml    Sign-off configuration of ECO 1, the snoop counter
# ------------------------------------------------------------------------

include  = ["signoff/wcb.limits.toml", "signoff/power_sources.toml", "signoff/wcb_common.toml",
            "signoff/wcb_eco1_frozen.toml"]
name     = "wcb_eco1"
design   = "build/eco1/src/design.json"
patience = 4

# The ECO's netlist is the patched RTL synthesised with the release's
# settings (make eco1-synth), and its layout the release's final database
# with the difference brought in (make eco1-final). The [frozen] table,
# with its start and exceptions, is in wcb_eco1_frozen.toml.
[files]
synth = "build/eco1/flow/1_synth/wcb.v"
odb   = "build/eco1/backend/6_final.odb"
gds   = "build/eco1/backend/6_final.gds"

# ------------------------------------------------------------------------
# Bounds of the change
# ------------------------------------------------------------------------
# Derived in the ECO's run record from the netlist difference and the
# release database, before the ECO's sign-off ran.

# No start cell moves or changes its master.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

# 64 registers and 700 cone gates, and a repair buffer for each of the 96
# changed register inputs.
[[goal]]
figure = "cells_added"
max    = 860

# The release's cones of the 32 changed read-data inputs hold 390 cells.
[[goal]]
figure = "cells_removed"
max    = 390

# The 1,258 routable nets whose pins changed and the 3,567 nets of their
# cells and of the start cells beside new cells lose their wires (4,825), and
# half as many again for the nets that the detailed router rips up nearby.
[[goal]]
figure = "nets_rerouted"
max    = 7238

# ------------------------------------------------------------------------
# Slack in both modes at every corner
# ------------------------------------------------------------------------
[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0

[[goal]]
figure = "setup_slack_func_TT_ns"
min    = 0

[[goal]]
figure = "setup_slack_func_FF_ns"
min    = 0

[[goal]]
figure = "setup_slack_shift_SS_ns"
min    = 0

[[goal]]
figure = "setup_slack_shift_TT_ns"
min    = 0

[[goal]]
figure = "setup_slack_shift_FF_ns"
min    = 0

[[goal]]
figure = "hold_slack_func_SS_ns"
min    = 0

[[goal]]
figure = "hold_slack_func_TT_ns"
min    = 0

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0

[[goal]]
figure = "hold_slack_shift_SS_ns"
min    = 0

[[goal]]
figure = "hold_slack_shift_TT_ns"
min    = 0

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0

# ------------------------------------------------------------------------
# Planted faults of the new logic
# ------------------------------------------------------------------------
# The RTL under test is the patched copy, so each patch names the file in
# build/eco1/src that make eco1-src writes.

# A snoop sampled in the cycle after another is lost. The random runs and
# the copy-edge sweep send snoops back to back.
[[fault]]
patch = "tests/cases/faults/snoops_count_rising_edge.patch"
fails = "bench"

# The counter wraps at 1,024. Only the carries of the registers run count
# that many snoops.
[[fault]]
patch = "tests/cases/faults/snoops_count_ten_bits.patch"
fails = "bench"

# The shadow of SNOOPS takes the hit count at a SNAPSHOT write.
[[fault]]
patch = "tests/cases/faults/snoops_shadow_from_hits.patch"
fails = "bench"
