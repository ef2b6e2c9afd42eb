# deliberate test bug: the registers of the coefficient clone group in the
# one-copy reference, and the nets on their outputs, lose their clone_ prefix,
# so the group of the design has no counterpart in the reference.
read_db build/one_copy/6_place.odb
set block [ord::get_db_block]

set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  set name [$object getName]
  if {[string first clone_coefficient_q $name] < 0} continue
  $object rename [string map {clone_coefficient_q coefficient_q} $name]
  incr renamed
}
if {!$renamed} {
  puts "No register or net of clone_coefficient_q in the reference"
  exit 1
}
puts "Registers and nets renamed out of the coefficient group: $renamed"
write_db build/one_copy/6_place.odb
