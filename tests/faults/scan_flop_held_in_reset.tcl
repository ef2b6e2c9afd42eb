# deliberate test bug: one scan flop of the final database gets its reset tied low,
# so it holds 0 through the shift and its chain loses the pattern.
read_db build/flow/9_final.odb
set block [ord::get_db_block]

set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_reset_tie]
set low [odb::dbNet_create $block fault_reset_low]
[$tie findITerm L_LO] connect $low

set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  incr count
  if {$count == 1000} {
    set reset [$inst findITerm RESET_B]
    $reset disconnect
    $reset connect $low
    puts "Reset of [$inst getName] tied low"
    break
  }
}

write_db build/flow/9_final.odb
