# REVISION TIE PAIRS
# Global placement leaves each revision bit's unloaded tie cell where nothing pulls it, up to 1.5 mm from
# its partner, so a metal-only flip of the bit would need as long a wire. The idle cell goes onto its
# partner's place, and detailed placement sets them side by side.
proc pair_revision_ties {} {
  set block [ord::get_db_block]
  foreach high [$block getInsts] {
    if {![string match {*u_metal_bit_[0-9]*u_tie_high} [$high getName]]} continue
    set low [$block findInst [string range [$high getName] 0 end-4]low]
    set net [[$high findITerm L_HI] getNet]
    set high_used [expr {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    if {$high_used} {
      $low setLocation {*}[$high getLocation]
    } else {
      $high setLocation {*}[$low getLocation]
    }
  }
}
