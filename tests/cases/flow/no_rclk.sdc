# Bad constraints: the lane's SDC with rclk left out, so its registers are unclocked
set filtered {}
set file [open flow/sdc/ral_lane.func.sdc]
foreach line [split [read $file] "\n"] {
  if {![regexp {rclk|rx_data|rrst_n|scan_in\[[012]\]|scan_out\[[012]\]} $line]} {
    lappend filtered $line
  }
}
close $file
eval [join $filtered "\n"]
