# HELD WIRES
# The detailed router takes up every regular net in its first pass, so a net that must keep its wiring is made
# special for the run, with its shapes as special wires, and its own wire is detached. Its guides are taken off too,
# because the router stops on a special net's guides (DRT-0218). release_wires puts wires and guides back.
proc hold_wires {keep_free} {
  set block [ord::get_db_block]
  set held {}
  set boxes 0

  # The router rewrites the access points of every pin as it ends, and crashed on those that the routed database kept
  # for pins that it now leaves alone, so all of them are removed first
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach point [$block getAccessPoints] {
    odb::dbAccessPoint_destroy $point
  }

  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net isSpecial] || [dict exists $keep_free [$net getName]]} {
      continue
    }
    # A patch's offsets are read from the raw encoding, in which each patch is opcode 14 and its four values
    set patches {}
    for {set index 0} {$index < [$wire length]} {incr index} {
      if {([$wire getOpcode $index] & 31) == 14} {
        lappend patches [lmap offset {0 1 2 3} {$wire getData [expr {$index + $offset}]}]
      }
    }
    set special [odb::dbSWire_create $net ROUTED]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set first 0
    while {[set opcode [$decoder next]] != 12} {
      # Opcodes: 0 path, 1 junction, 2 short, 3 virtual wire, 4 point, 5 point with extension, 6 via, 7 tech via,
      # 8 patch. The first point of a path is no shape, and a virtual wire has none.
      switch $opcode {
        0 - 3 {
          set first 1
        }
        1 - 2 {
          set first 0
        }
        4 - 5 {
          if {!$first} {
            set shape [$wire getShape [$decoder getJunctionId]]
            odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            incr boxes
          }
          set first 0
        }
        6 - 7 {
          set shape [$wire getShape [$decoder getJunctionId]]
          set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
          odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
          incr boxes
          set first 0
        }
        8 {
          lassign [$decoder getPoint] x y
          set patches [lassign $patches offsets]
          lassign $offsets x1 y1 x2 y2
          odb::dbSBox_create $special [$decoder getLayer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
            [expr {$y + $y2}] NONE
          incr boxes
        }
      }
    }
    $decoder -delete
    $wire detach
    $net setSpecial
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    $net clearGuides
    lappend held $net $wire $guides
  }
  puts "hold_wires: [expr {[llength $held] / 3}] nets held with $boxes shapes"
  return $held
}

proc release_wires {held} {
  foreach {net wire guides} $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
    foreach guide [lreverse $guides] {
      lassign $guide layer via_layer x1 y1 x2 y2 congested term jumper
      set box [odb::new_Rect $x1 $y1 $x2 $y2]
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      odb::delete_Rect $box
      $restored setIsConnectedToTerm $term
      $restored setIsJumper $jumper
    }
  }
}
