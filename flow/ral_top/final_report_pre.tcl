# Names without spaces

# The delay chains of top run 15 were named with spaces inside (the
# balance script took a whole dict for a count). Such a name breaks the
# SPEF reader and cannot stand in a Verilog netlist, so every space in a
# net or instance name becomes an underscore before extraction.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[string first " " $name] >= 0} {
    $net rename [string map {" " _} $name]
    incr renamed
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if {[string first " " $name] >= 0} {
    $inst rename [string map {" " _} $name]
    incr renamed
  }
}
utl::info FLW 70 "$renamed names with spaces renamed."
