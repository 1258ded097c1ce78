# Layout steps that use the layout tool's own commands or options. The flow's
# scripts call these procedures and keep to OpenROAD's commands otherwise.

# WIRING CHECK
proc check_routed_wiring {} {
  check_wiring
}

# GDS
proc write_layout_gds {lyt cell_gds macro_pattern gds} {
  write_gds -tech $lyt -cells $cell_gds -allow_empty $macro_pattern $gds
}

# DROP ANALYSIS
# The block is fed at its supply pins, as the level above feeds it.
proc analyze_drop_at_pins {net corner} {
  analyze_power_grid -net $net -corner $corner -fed_at_ports
}

# REPAIR EFFORT
proc set_repair_effort {effort} {
  set_effort $effort
}
