# -----------------------------------------------------------------------------
# dcu_top_gates.sdc : clock gate lookup for the mode files
# -----------------------------------------------------------------------------

set_units -time ps -capacitance fF

# The integrated clock gate that drives a clock pin or port, found by walking
# back through buffers and inverters, so that synthesis and repair names never
# matter
proc clock_gate_driving {load} {
  set start [get_full_name $load]
  for {set depth 0} {$depth < 64} {incr depth} {
    set name [get_full_name $load]
    if {[string first / $name] < 0} {
      set net [get_nets $name]
    } else {
      set net [get_nets -of_objects $load]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      error "no single driver ahead of $start"
    }
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[string match ICG* $ref]} {
      return $cell
    }
    if {![string match BUF* $ref] && ![string match INV* $ref] && ![string match CKINV* $ref]} {
      error "$ref [get_full_name $cell] ahead of $start is no buffer or clock gate"
    }
    set load [get_pins -of_objects $cell -filter "direction == input"]
  }
  error "no clock gate ahead of $start"
}

set axi_gate [clock_gate_driving [get_ports axi_clk]]
foreach group {0 1 2 3} {
  set group_gate($group) [clock_gate_driving [get_pins u_part[expr {2 * $group}]/clk]]
}
