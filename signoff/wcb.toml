# ------------------------------------------------------------------------
# wcb.toml    Sign-off configuration of the write-combining buffer
# ------------------------------------------------------------------------

include = ["signoff/wcb.limits.toml", "signoff/power_sources.toml", "signoff/wcb_common.toml"]
design  = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth/wcb.v"
odb   = "build/backend/6_final.odb"
gds   = "build/backend/6_final.gds"

# ------------------------------------------------------------------------
# Faults of the design review, planted in the RTL
# ------------------------------------------------------------------------
[[fault]]
patch = "tests/cases/faults/go_after_snoop_lookup.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/owned_line_replays_before_fill.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/replay_without_fill_wait.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/index_without_fold.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/fold_over_bank_and_set.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/forward_at_evict_select.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/beat_merges_at_release.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/full_without_beat_in_m.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/axi_outputs_not_forced.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/counters_cleared_by_control_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bypass_ored_into_read_word.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/new_line_keeps_old_mask.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/bank_gate_closed_in_core_reset.patch"
fails = "bench"

# Row R6 in the form of mutant 16: no port shows it, and the mutants check
# simulates the RTL without its assertions, so only this item runs the bench
# with the RTL's reset checks on that change.
[[fault]]
patch = "tests/cases/faults/bank1_gate_not_forced_in_core_reset.patch"
fails = "bench"

# Row S5 cannot be seen in a zero-delay simulation, so the crossings check must
# catch it. The build synthesises the patched RTL and writes the linked netlist
# to files.odb. The clean run of crossings needs a database there too: CI writes
# the same from the clean RTL first (make faults-baseline).
[[fault]]
patch = "tests/cases/faults/control_reset_into_core_unsynchronised.patch"
build = "bash tests/cases/faults/netlist_db.sh"
fails = "crossings:unlisted/func"

# ------------------------------------------------------------------------
# Faults of the counters and STATUS[3]
# ------------------------------------------------------------------------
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

# STATUS[3] two clk_ctl cycles late. Polling after the write response
# passes; the probe reads at edges 0 and 1 fail.
[[fault]]
patch = "tests/cases/faults/status3_through_ctl_synchroniser.patch"
fails = "bench"

# tests/cases/faults/status3_reads_control_enable.patch is not listed. Now
# that a core reset alone keeps the core's copy following ENABLE, the two
# differ only inside a joint reset, where no register can be read, so the
# change cannot be seen at the ports. The copy one clk_core cycle late
# (status3_copy_one_cycle_late.patch) passes the zero-delay bench and is the
# bad input of make status3-source.

# ------------------------------------------------------------------------
# Faults of the write path under snoops and of the core's copy of ENABLE
# ------------------------------------------------------------------------
[[fault]]
patch = "tests/cases/faults/core_enable_set_by_core_reset.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/release_held_by_any_snoop.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/writeback_held_by_any_lookup.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/snoop_ignores_token_pass.patch"
fails = "bench"
