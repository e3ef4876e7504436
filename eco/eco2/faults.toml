[[fault]]
patch = "eco/eco2/faults/restart_missing.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/restart_at_stop.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/restart_from_one.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/restart_from_one_after_run.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/restart_on_run_level.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/revision_unchanged.patch"
fails = "bench"

[[fault]]
patch = "eco/eco2/faults/revision_wrong_bits.patch"
fails = "bench"
