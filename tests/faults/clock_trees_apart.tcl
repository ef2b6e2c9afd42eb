# deliberate test bug: four buffers are put in series at the axi_aclk port of the
# clock-tree database, which delays that whole tree by about 0.4 ns at slow.
read_db build/flow/7_cts.odb
set block [ord::get_db_block]
set port [$block findBTerm axi_aclk]
set master [[ord::get_db] findMaster sg13g2_buf_16]
lassign [list [[$port getBBox] xCenter] [[$port getBBox] yMax]] x y

set net [$port getNet]
set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach index {0 1 2 3} {
  set buffer [odb::dbInst_create $block $master fault_delay_$index]
  $buffer setLocation $x [expr {$y + 20000 + $index * 3780}]
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block fault_delay_net_$index]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $next
  set net $next
}
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $net
}
puts "axi_aclk tree delayed by four buffers at its port"
write_db build/flow/7_cts.odb
