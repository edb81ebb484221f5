# A caller that needs fewer than the two timing corners sets ::corners first, as a timing view is
# written with one corner loaded.

source flow/common/platform.tcl
if {![info exists ::corners]} {
  set ::corners {slow fast}
}

read_lef $tech_lef
read_lef $cell_lef

define_corners {*}$::corners
foreach corner $::corners {
  read_liberty -corner $corner $corner_lib($corner)
}
