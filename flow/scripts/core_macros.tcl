# Partitions on their places in the array
source [file join [file dirname [info script]] core_plan.tcl]

dict for {prefix place} [::partition_plan] {
  lassign $place inst x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
}
