# TAP HISTORY IN THE LANE BAND
# The taps belong beside or above psum_ram1, so that only the new d word crosses
# from the front band. A tap register that placement or repair leaves west of
# psum_ram1's east end and below its top edge, where its wires would run round the
# SRAM, moves east past the SRAM's keep-out at the same height, and the caller's
# next legalization settles it. Release 1.0's flow leaves this out (KEEP_TAPS).
proc keep_taps_in_lane_band {} {
  if {![info exists ::env(KEEP_TAPS)] || $::env(KEEP_TAPS) ne "1"} {
    return 0
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set ram [lsearch -inline -glob [lmap inst [$block getInsts] {$inst getName}] *psum_ram1*]
  set box [[$block findInst $ram] getBBox]
  set east [expr {[$box xMax] + round(11.0 * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match *tap_history* [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
    set cell [$inst getBBox]
    if {[$cell yMin] < [$box yMax] && [$cell xMin] < [$box xMax]} {
      $inst setLocation $east [$cell yMin]
      incr moved
    }
  }
  return $moved
}
