# Detailed route of a few nets on a routed database, or fill after it
# DATABASE=... OUTPUT=... [NETS="..."] [FILLERS="..."] [DRC_REPORT=...]
#   openroad -no_init -exit eco_route.tcl
#
# Each route needs a session of its own: a second detailed_route or
# check_drc in one session reuses the router's first view of the nets.

read_db $::env(DATABASE)
set block [ord::get_db_block]

# Every other net is held as special for the detailed route, its wire copied
# into special wires that the router keeps as fixed shapes. The router reads
# guides of special nets too and rejects them, so those go. It also drops the
# wires of special nets when it writes back, so each one is detached for the
# route and attached again after it.
proc hold_wire {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set wire [$net getWire]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ndr ""
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode <= $odb::dbWireDecoder_VWIRE} {
      set layer [$decoder getLayer]
      set x ""
    } elseif {$opcode == $odb::dbWireDecoder_RULE} {
      set ndr [[$decoder getRule] getNonDefaultRule]
    } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
      set width [$layer getWidth]
      if {$ndr ne "" && [set rule [$ndr getLayerRule $layer]] ne "NULL"} {
        set width [$rule getWidth]
      }
      set half [expr {$width / 2}]
      if {$opcode == $odb::dbWireDecoder_POINT} {
        lassign [$decoder getPoint] next_x next_y
        set next_ext $half
      } else {
        lassign [$decoder getPoint_ext] next_x next_y next_ext
      }
      if {$x ne "" && ($x != $next_x || $y != $next_y)} {
        if {$y == $next_y} {
          set low [expr {min($x - $ext, $next_x - $next_ext)}]
          set high [expr {max($x + $ext, $next_x + $next_ext)}]
          odb::dbSBox_create $swire $layer $low [expr {$y - $half}] $high [expr {$y + $half}] NONE
        } else {
          set low [expr {min($y - $ext, $next_y - $next_ext)}]
          set high [expr {max($y + $ext, $next_y + $next_ext)}]
          odb::dbSBox_create $swire $layer [expr {$x - $half}] $low [expr {$x + $half}] $high NONE
        }
      }
      set x $next_x
      set y $next_y
      set ext $next_ext
    } elseif {$opcode == $odb::dbWireDecoder_VIA} {
      odb::dbSBox_create $swire [$decoder getVia] $x $y NONE
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
      odb::dbSBox_create $swire [$decoder getTechVia] $x $y NONE
      set layer [$decoder getLayer]
    } elseif {$opcode == $odb::dbWireDecoder_RECT} {
      # getRect has no Tcl binding: the four offsets follow the opcode
      set index [$decoder getJunctionId]
      lassign [lmap offset {0 1 2 3} { $wire getData [expr {$index + $offset}] }] x1 y1 x2 y2
      odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] NONE
    }
  }
  return $swire
}

# Route the listed nets, every other one held. Held guides are kept aside
# and made again after the route.
proc route_nets {route} {
  set block [ord::get_db_block]
  set held {}
  set held_size 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $route [$net getName]]} {
      continue
    }
    $net setSpecial
    set guides [lmap guide [$net getGuides] {
      set box [$guide getBox]
      list [$guide getLayer] [$guide getViaLayer] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]
    }]
    $net clearGuides
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      hold_wire $net
      incr held_size [$wire length]
      $wire detach
    }
    lappend held $net $wire $guides
  }
  utl::info FLW 59 "[dict size $route] nets to route, [expr {[llength $held] / 3}] held."

  # The router writes back access points of every pin it has seen, and it
  # crashes on the stored ones of held pins (dbITerm::setAccessPoint). Pins
  # of the routed nets get theirs anew.
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }
  set route_options {}
  if {[info exists ::env(DRC_REPORT)]} {
    lappend route_options -output_drc $::env(DRC_REPORT)
  }
  detailed_route -verbose 1 -droute_end_iter 64 {*}$route_options

  set size 0
  foreach {net wire guides} $held {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    if {$wire ne "NULL"} {
      $wire attach $net
      incr size [$wire length]
    }
    foreach guide $guides {
      lassign $guide layer via_layer corners congested jumper connected
      set box [odb::new_Rect {*}$corners]
      set made [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $made setIsJumper $jumper
      $made setIsConnectedToTerm $connected
    }
    $net clearSpecial
  }
  utl::info FLW 60 "Held wires: $held_size entries before the route, $size after."
  if {$size != $held_size} {
    utl::error FLW 61 "The detailed route changed held wires."
  }
  dict for {name dummy} $route {
    if {[[$block findNet $name] getWire] eq "NULL"} {
      utl::error FLW 64 "$name has no wire after the route."
    }
  }
}

if {[info exists ::env(NETS)] && $::env(NETS) ne ""} {
  set route {}
  foreach name $::env(NETS) {
    dict set route $name 1
  }
  route_nets $route
}

if {[info exists ::env(FILLERS)] && $::env(FILLERS) ne ""} {
  filler_placement $::env(FILLERS)
  global_connect
}
write_db $::env(OUTPUT)
