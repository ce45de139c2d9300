# Early arrival of the core clock at a pin at one corner

proc early_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late] || ![string is double -strict $early]} {
    flow_fail "no early arrival of the core clock at $pin at $corner"
    return 0.0
  }
  return $early
}
