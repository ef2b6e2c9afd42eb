# deliberate test bug: four buffers are put in series ahead of one leaf buffer of
# the clk tree on the clock-tree database, which delays its registers by about
# 0.4 ns at slow and spreads the clk arrivals beyond the skew limit.
read_db build/flow/7_cts.odb
set block [ord::get_db_block]
set leaf [$block findInst clkbuf_leaf_0_clk_regs]
if {$leaf eq "NULL"} {
  error "no leaf buffer clkbuf_leaf_0_clk_regs"
}
set master [[ord::get_db] findMaster sg13g2_buf_16]
lassign [$leaf getLocation] x y
set input [$leaf findITerm A]
set net [$input getNet]
$input disconnect
foreach index {0 1 2 3} {
  set buffer [odb::dbInst_create $block $master fault_leaf_delay_$index]
  $buffer setLocation $x [expr {$y + ($index + 1) * 3780}]
  $buffer setPlacementStatus PLACED
  set next [odb::dbNet_create $block fault_leaf_delay_net_$index]
  $next setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $next
  set net $next
}
$input connect $net
puts "[$leaf getName] delayed by four buffers"
write_db build/flow/7_cts.odb
