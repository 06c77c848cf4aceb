# Router settings for the layout stages
#
# The layout scripts under flow/ keep to OpenROAD's commands and options. Where a stage needs an
# option that only the router has, the script asks flow_tool_options (flow/lib/flow.tcl) for the
# step by name, and this file, which the Makefile's run_layout names in LAYOUT_HOOK, gives it with
# its reason. A step that this file does not know stops the stage.

proc layout_tool_options {step} {
  switch -- $step {
    routed_repair {
      # repair_timing on a routed layout: move no cells and keep the clock tree. By default the
      # router's repair also moves cells towards their loads, along late paths and off the supply
      # rails that sag most, and may change the clock tree; on a routed layout each moved cell
      # takes its nets' routes with it and every round's route grows, while the repair rounds
      # (flow_repair_routed) route only what their new and resized cells changed.
      return {-skip_cell_moves}
    }
    top_hold_repair {
      # repair_timing -hold at the top: repair the ends that miss the margin and pad no end that
      # meets it. By default the router's hold repair also keeps slack in hand at ends that meet
      # hold narrowly; on release 1.8's top 1,147 of its 1,466 hold cells were single buffers of
      # 0.047 ns, and of the 1,282 ends that hold cells serve, 969 would have kept +0.05 ns without
      # them (run S22 of record R28). With this the top ended 10,203 um2 smaller at +0.065 ns of hold
      # (run AT9). The engine keeps the default: without it its hold ended at +0.052 ns (run AE9).
      return {-hold_missed_only}
    }
    default {
      error "the layout hook has no options for the step $step"
    }
  }
}

# Settings that every layout stage of both levels keeps, applied by flow_tool_settings from the
# levels' setup scripts
proc layout_tool_settings {} {
  # Give slack beyond the target back for area and power: the timing-driven placement and the setup
  # repairs then size down and unbuffer the paths that met with room, not only repair those that
  # miss. On the engine with the scan chains stitched by lane, it left the routed engine 7,338 um2
  # smaller at +0.207 ns of setup (runs AE3 and AE4 of record R28), and the routed top 1,640 um2
  # smaller (runs AT3 and AT4).
  set_opt_config -spend_slack 1
}
