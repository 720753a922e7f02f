# Lane pins by interface

set serdes {}
set north {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(rclk|rrst_n|rx_data\[\d+\]|rx_valid)$} $name]} {
    lappend serdes $name
  } else {
    lappend north $name
  }
}

# SerDes side faces the SerDes below the die
set_io_pin_constraint -pin_names $serdes -region bottom:*

# Core, test and status pins face the top band
set_io_pin_constraint -pin_names $north -region top:*
