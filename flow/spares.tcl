# SPARE CELLS
# Spare gates and scan flops for metal-only changes stand in clusters over every channel
# and band. Every input is tied through the kit's tie cells and every output is left open.
# The cells are fixed and untouchable, so that repair, the clock tree and detailed
# placement leave them alone. Their names begin with spare_, so that they are counted apart.
proc insert_spares {} {
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set dbu   [$block getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set site  [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set halo [expr {round($::macro_halo * $dbu)}]

  # MACRO COLUMNS
  set east_facing {}
  set west_facing {}
  set columns_bottom [$core yMax]
  set columns_top [$core yMin]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [$inst getOrient] {
      R90  { lappend east_facing [$box xMax] }
      R270 { lappend west_facing [$box xMin] }
      default { continue }
    }
    set columns_bottom [expr {min($columns_bottom, [$box yMin])}]
    set columns_top    [expr {max($columns_top, [$box yMax])}]
  }
  set channels {}
  foreach x_west [lsort -unique -integer $east_facing] {
    set x_east [tcl::mathfunc::min {*}[lmap x $west_facing {expr {$x > $x_west ? $x : [$core xMax]}}]]
    lappend channels [list $x_west $x_east]
  }
  if {[llength $channels] != [dict size $::channel_share]} {
    error "spares: found [llength $channels] channels, expected [dict size $::channel_share]"
  }

  # CLUSTER CENTRES
  # Clusters stand up each channel, alternately left and right of its middle, and up the
  # west and east bands. The south band gets one under each channel, below the clock trunk
  # in its middle, and the north band one over each channel.
  set centres {}
  set height [expr {$columns_top - $columns_bottom}]
  foreach slice [dict keys $::channel_share] channel $channels {
    lassign $channel x_west x_east
    for {set i 0} {$i < $::spare_channel_clusters} {incr i} {
      set x [expr {$x_west + ($x_east - $x_west) * ($i % 2 ? 2 : 1) / 3}]
      set y [expr {$columns_bottom + $height * (2 * $i + 1) / (2 * $::spare_channel_clusters)}]
      lappend centres [list ${slice}_$i $x $y]
    }
    set middle [expr {($x_west + $x_east) / 2}]
    lappend centres [list south_$slice $middle [expr {[$core yMin] + round($::band_south * $dbu / 4)}]]
    lappend centres [list north_$slice $middle [expr {($columns_top + $halo + [$core yMax]) / 2}]]
  }
  set band_middle [expr {round(($::band_west - $::macro_halo) * $dbu / 2)}]
  for {set i 0} {$i < $::spare_side_clusters} {incr i} {
    set y [expr {$columns_bottom + $height * (2 * $i + 1) / (2 * $::spare_side_clusters)}]
    lappend centres [list west_$i [expr {[$core xMin] + $band_middle}] $y]
    lappend centres [list east_$i [expr {[$core xMax] - $band_middle}] $y]
  }

  # PLAN OF A CLUSTER
  # Rows of the pattern, each cell one site from the next. A tie cell goes in just before
  # the first spare that it serves and takes at most the fanout limit, so each tie net stays
  # within a few microns. The flop sits inside its row, so its padding is kept by its own
  # neighbours.
  set plan {}
  set low_loads $::spare_tie_fanout
  set high_loads $::spare_tie_fanout
  set ties 0
  set spares 0
  for {set r 0} {$r < $::spare_rows} {incr r} {
    set row {}
    foreach master_name $::spare_row {
      set master [$db findMaster $master_name]
      set low {}
      set high {}
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          if {[$mterm getName] in $::spare_high_pins} {
            lappend high [$mterm getName]
          } else {
            lappend low [$mterm getName]
          }
        }
      }
      if {[llength $low] > 0 && $low_loads + [llength $low] > $::spare_tie_fanout} {
        set low_net low[incr ties]
        lappend row [list sg13g2_tielo tie$ties [list L_LO $low_net]]
        set low_loads 0
      }
      if {[llength $high] > 0 && $high_loads + [llength $high] > $::spare_tie_fanout} {
        set high_net high[incr ties]
        lappend row [list sg13g2_tiehi tie$ties [list L_HI $high_net]]
        set high_loads 0
      }
      set pins {}
      foreach pin $low {
        lappend pins $pin $low_net
      }
      foreach pin $high {
        lappend pins $pin $high_net
      }
      incr low_loads [llength $low]
      incr high_loads [llength $high]
      lappend row [list $master_name $spares $pins]
      incr spares
    }
    lappend plan $row
  }
  set cluster_width 0
  foreach row $plan {
    set width [expr {-$site_width}]
    foreach cell $row {
      incr width [expr {[[$db findMaster [lindex $cell 0]] getWidth] + $site_width}]
    }
    set cluster_width [expr {max($cluster_width, $width)}]
  }
  set cluster_height [expr {$::spare_rows * $row_height}]

  # FREE PLACES
  # A cluster may not touch a macro, a keep-out, a channel mouth or a fixed or untouchable
  # cell such as a macro input delay cell, and each of its rows must lie on a row of the
  # core. It keeps two sites to either side and one row above and below. The search steps
  # outward from the centre by 20 sites and by one row.
  set obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ([$inst isFixed] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock])} {
      set box [$inst getBBox]
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set row_spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  }
  set margin [expr {2 * $site_width}]

  set placed {}
  foreach centre $centres {
    lassign $centre name centre_x centre_y
    set origin_x [expr {[$core xMin] + round(($centre_x - $cluster_width / 2 - [$core xMin]) / double($site_width)) * $site_width}]
    set origin_y [expr {[$core yMin] + round(($centre_y - $cluster_height / 2 - [$core yMin]) / double($row_height)) * $row_height}]
    set found ""
    for {set ring 0} {$ring <= 40 && $found eq ""} {incr ring} {
      for {set dy -$ring} {$dy <= $ring && $found eq ""} {incr dy} {
        for {set dx -$ring} {$dx <= $ring && $found eq ""} {incr dx} {
          if {max(abs($dx), abs($dy)) != $ring} {
            continue
          }
          set x [expr {$origin_x + $dx * 20 * $site_width}]
          set y [expr {$origin_y + $dy * $row_height}]
          set x1 [expr {$x - $margin}]
          set x2 [expr {$x + $cluster_width + $margin}]
          set y2 [expr {$y + $cluster_height}]
          set free 1
          foreach box [concat $obstacles $placed] {
            lassign $box ox1 oy1 ox2 oy2
            if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 + $row_height && $oy2 > $y - $row_height} {
              set free 0
              break
            }
          }
          for {set r 0} {$r < $::spare_rows && $free} {incr r} {
            set covered 0
            set row_y [expr {$y + $r * $row_height}]
            if {[dict exists $row_spans $row_y]} {
              foreach span [dict get $row_spans $row_y] {
                if {[lindex $span 0] <= $x1 && [lindex $span 1] >= $x2} {
                  set covered 1
                }
              }
            }
            set free $covered
          }
          if {$free} {
            set found [list $x $y]
          }
        }
      }
    }
    if {$found eq ""} {
      error "spares: no free place for cluster $name"
    }
    lassign $found x y
    lappend placed [list [expr {$x - $margin}] $y [expr {$x + $cluster_width + $margin}] [expr {$y + $cluster_height}]]

    # CELLS AND TIE NETS
    set nets {}
    for {set r 0} {$r < $::spare_rows} {incr r} {
      set row_y [expr {$y + $r * $row_height}]
      foreach span [dict get $row_spans $row_y] {
        if {[lindex $span 0] <= $x && [lindex $span 1] >= $x + $cluster_width} {
          set orient [lindex $span 2]
        }
      }
      set cell_x $x
      foreach cell [lindex $plan $r] {
        lassign $cell master_name number pins
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${name}_$number]
        $inst setOrient $orient
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        foreach {pin net_name} $pins {
          if {![dict exists $nets $net_name]} {
            dict set nets $net_name [odb::dbNet_create $block spare_${name}_$net_name]
          }
          [$inst findITerm $pin] connect [dict get $nets $net_name]
        }
        $inst setDoNotTouch 1
        set cell_x [expr {$cell_x + [$master getWidth] + $site_width}]
      }
    }
    dict for {net_name net} $nets {
      $net setDoNotTouch 1
    }
    puts [format "spares: cluster %s at (%.2f, %.2f) um, %d spares and %d tie cells" $name \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $spares $ties]
  }
  global_connect

  set counts {}
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
      dict incr counts [[$inst getMaster] getName]
    }
  }
  dict for {master_name count} $counts {
    puts "spares: $count $master_name"
  }
}

# SPARE OUTPUT ACCESS
# The routers may run Metal2 over a spare's open output pin, which then has no room for
# the via that a metal-only change needs. The widest Metal1 shape of each open spare output
# is kept clear of Metal2 while the block is routed, and opened again before the final
# database is written. Keeping every shape clear left Metal2 minimum-area faults beside
# the clusters that detailed routing could not mend.
proc spare_output_shapes {} {
  set block [ord::get_db_block]
  set shapes {}
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "OUTPUT" || [$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[[$inst findITerm [$mterm getName]] getNet] ne "NULL"} {
        continue
      }
      # The widest shape takes the via, the narrow strips of some outputs being too thin
      # for its Metal1.
      set best {}
      set best_width 0
      set best_length 0
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "Metal1"} {
            continue
          }
          set box_width [expr {min([$box dx], [$box dy])}]
          set box_length [expr {max([$box dx], [$box dy])}]
          if {$box_width > $best_width || ($box_width == $best_width && $box_length > $best_length)} {
            set best [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            set best_width $box_width
            set best_length $box_length
          }
        }
      }
      set found [llength $best]
      if {$found} {
        lassign $best x1 y1 x2 y2
        switch $orient {
          R0 { set placed [list $x1 $y1 $x2 $y2] }
          MX { set placed [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
          MY { set placed [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
          R180 { set placed [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
          default { error "spares: [$inst getName] has orientation $orient" }
        }
        lassign $placed px1 py1 px2 py2
        lappend shapes [list [expr {$x + $px1}] [expr {$y + $py1}] [expr {$x + $px2}] [expr {$y + $py2}]]
      }
      if {$found == 0} {
        error "spares: [$inst getName] output [$mterm getName] has no Metal1 shape"
      }
    }
  }
  return $shapes
}

proc hold_spare_outputs {} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer Metal2]
  set count 0
  foreach shape [spare_output_shapes] {
    odb::dbObstruction_create $block $layer {*}$shape
    incr count
  }
  puts "spares: Metal2 kept off $count open output pins"
}

proc open_spare_outputs {} {
  set block [ord::get_db_block]
  set count 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal2"} {
      odb::dbObstruction_destroy $obstruction
      incr count
    }
  }
  puts "spares: $count Metal2 keep-outs over open output pins removed"
}
