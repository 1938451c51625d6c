# ------------------------------------------------------------------------
# wcb_eco2.toml    Sign-off configuration of ECO 2, the spare cells
# ------------------------------------------------------------------------

include  = ["signoff/wcb.limits.toml", "signoff/power_sources.toml", "signoff/wcb_common.toml"]
name     = "wcb_eco2"
design   = "build/eco1/src/design.json"
patience = 4

# The logic is ECO 1's: its netlist and patched bench stand. The layout is
# ECO 1's final database with the spare-cell modules and their tie nets
# (make eco2-final).
[files]
synth = "build/eco1/flow/1_synth/wcb.v"
odb   = "build/eco2/backend/6_final.odb"
gds   = "build/eco2/backend/6_final.gds"

# ------------------------------------------------------------------------
# Frozen layout
# ------------------------------------------------------------------------
# The modules go into the fill, so the base layers change and cannot be
# kept. Every start cell, port, pin and clock-tree cell stays. The tie nets
# are routed on M2 to M7, and the router may move a start net beside a
# spare cell on those layers, so only M8, M9 and the vias above M7 are
# held whole.
[frozen]
start  = "build/eco1/backend/6_final.odb"
keep   = ["ports", "netlist", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_*"]
reason = """a physical ECO on ECO 1's routed database adds spare-cell modules (spare_*) into \
the fill, with tie cells and tie nets of their own. No start cell or connection changes; the \
modules' cells and nets are the only new objects, and their fill is taken out and put back \
around them. The detailed router moves the 61 start nets listed by the route stage \
(moved_start_nets.tsv), whose M1 or M2 wires ran across or beside a spare cell. base_layers \
cannot be kept, since the new cells are base-layer changes."""

# ------------------------------------------------------------------------
# Bounds of the change
# ------------------------------------------------------------------------
# Derived in the ECO's run record from the module grid and the route
# stage's list of moved start nets, before the ECO's sign-off ran.
[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# 48 modules of 17 cells
[[goal]]
figure = "cells_added"
min    = 816
max    = 816

# The 96 tie nets and the 61 start nets that the route stage moved
# (moved_start_nets.tsv of run release-6)
[[goal]]
figure = "nets_rerouted"
max    = 157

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
