# deliberate test bug: one capture register of frame-buffer bank 1 is moved 300 um
# south of its strip on the placed database, away from the SRAM output pin that
# feeds it.
read_db build/flow/5_global_place.odb
set inst [[ord::get_db_block] findInst {u_frame_buffer.capture\[150\]$_DFFE_PN0P_}]
lassign [$inst getLocation] x y
$inst setLocation $x [expr {$y - 300000}]
puts "[$inst getName] moved from ($x, $y) 300 um south"
write_db build/flow/5_global_place.odb
