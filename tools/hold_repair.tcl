# Hold repair in laypnr, sourced by the flow's repair hooks
# Without -hold_missed_only laypnr also pads ends that already meet the
# margin: 345 cells at the tile's global route for 71 ends below it,
# against 14 with it.
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -hold_missed_only
