set check_name res_skew
source scripts/flat_design.tcl
set limit $::env(CHECK_LIMIT)
set_propagated_clock [all_clocks]
if {!$::clock_tree_built} {
  puts "the chip has no clock tree at this stage: its clock nets are timed unbuffered"
}

# RES_CLK and its data leave on the same RES_CLK_DIV rising edge. Late arrivals are compared with late,
# and early with early, on both data edges.
proc arrival {pad edge} {
  set value [get_property [get_pins u_pad_$pad/pad] arrival_${edge}]
  if {![string is double -strict $value]} {
    puts "FAIL res_skew $::grade: no $edge arrival at u_pad_$pad/pad"
    exit 1
  }
  return $value
}
set clock_late [arrival RES_CLK max_rise]
set clock_early [arrival RES_CLK min_rise]
puts [format "RES_CLK at its pad: %.3f ns late, %.3f ns early" $clock_late $clock_early]

set worst 0.0
set worst_text ""
foreach pad {RES_D_0 RES_D_1 RES_D_2 RES_D_3 RES_D_4 RES_D_5 RES_D_6 RES_D_7 RES_VLD} {
  set skews {}
  foreach edge {rise fall} {
    lappend skews [expr {[arrival $pad max_$edge] - $clock_late}] [expr {[arrival $pad min_$edge] - $clock_early}]
  }
  set lead [tcl::mathfunc::min {*}$skews]
  set lag [tcl::mathfunc::max {*}$skews]
  puts [format "  %-8s data minus clock %+.3f to %+.3f ns" $pad $lead $lag]
  foreach value [list $lead $lag] {
    if {abs($value) > abs($worst)} {
      set worst $value
      set worst_text $pad
    }
  }
}
set verdict [expr {abs($worst) <= $limit ? "PASS" : "FAIL"}]
puts [format "%s res_skew %s %s %.3f ns at %s (limit %.2f)" $verdict $grade $corner $worst $worst_text $limit]
exit [expr {abs($worst) > $limit}]
