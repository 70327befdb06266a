# SPARE CELLS
# Clusters of spare gates and scan flops for metal-only changes, spread on a grid over the core
# right after the first global placement, so that the chains stitched next take the spare flops
# too. Each cluster sits on one row, fixed, with its inputs on a tie-low cell of its own. The
# combinational spares and the tie cells are dont_touch; the spare flops are left free, since a
# dont_touch flop stops the clock tree builder, and sit on the core clock and on a scan chain.
# SPARE_SHARE is the spares' part of the standard-cell area at this stage; the cells that repair
# and the clock tree add later bring the share down by a tenth to a fifth.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set share $::env(SPARE_SHARE)

set spare_kit {
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R
  NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R INVx2_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R
  AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R
  XOR2x1_ASAP7_75t_R NAND3x1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
}

# Standard-cell area so far, and the area of one cluster.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [$master getType] eq "ENDCAP"} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set cluster_width 0
set cluster_area 0.0
foreach name $spare_kit {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "Spare cell $name is not in the library."
  }
  incr cluster_width [$master getWidth]
  set cluster_area [expr {$cluster_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set clusters [expr {int(ceil($share * $cell_area / (1.0 - $share) / $cluster_area))}]

# Obstacles: every fixed cell and every macro with its halo.
set obstacles {}
set halo_x [expr {round($::env(SPARE_HALO) * $dbu)}]
set halo_y $halo_x
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } elseif {$status eq "FIRM" || $status eq "LOCKED" || $status eq "COVER"} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc ::spare_overlap {x0 y0 x1 y1 obstacles} {
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} {
      return $bx1
    }
  }
  return ""
}

# Rows by height, for snapping.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set rows [lsort -integer -index 0 $rows]

set core [$block getCoreArea]
set core_w [expr {[$core xMax] - [$core xMin]}]
set core_h [expr {[$core yMax] - [$core yMin]}]
set columns [expr {max(1, int(ceil(sqrt(double($clusters) * $core_w / $core_h))))}]
set lines [expr {int(ceil(double($clusters) / $columns))}]

# The row nearest a height, then its neighbours outwards.
proc ::spare_rows_from {rows y} {
  set best 0
  set best_d ""
  set i 0
  foreach row $rows {
    set d [expr {abs([lindex $row 0] - $y)}]
    if {$best_d eq "" || $d < $best_d} {
      set best $i
      set best_d $d
    }
    incr i
  }
  set order [list $best]
  for {set k 1} {$k < [llength $rows]} {incr k} {
    if {$best + $k < [llength $rows]} { lappend order [expr {$best + $k}] }
    if {$best - $k >= 0} { lappend order [expr {$best - $k}] }
  }
  return $order
}

set clock_net [[$block findBTerm clk] getNet]
set power_net [$block findNet VDD]
set ground_net [$block findNet VSS]
set scan_enable [[$block findBTerm scan_en] getNet]
set placed 0
set made_cells 0
for {set line 0} {$line < $lines && $placed < $clusters} {incr line} {
  for {set column 0} {$column < $columns && $placed < $clusters} {incr column} {
    set want_x [expr {[$core xMin] + round(($column + 0.5) * $core_w / $columns) - $cluster_width / 2}]
    set want_y [expr {[$core yMin] + round(($line + 0.5) * $core_h / $lines)}]
    set spot ""
    foreach index [::spare_rows_from $rows $want_y] {
      lassign [lindex $rows $index] row_y row_x0 row_x1 site orient
      set height [[$db findMaster TIELOx1_ASAP7_75t_R] getHeight]
      set x [expr {$row_x0 + (($want_x - $row_x0) / $site) * $site}]
      if {$x < $row_x0} { set x $row_x0 }
      for {set tries 0} {$tries < 200} {incr tries} {
        if {$x + $cluster_width > $row_x1} break
        set hit [::spare_overlap $x $row_y [expr {$x + $cluster_width}] [expr {$row_y + $height}] $obstacles]
        if {$hit eq ""} {
          set spot [list $x $row_y $orient]
          break
        }
        set x [expr {$row_x0 + (($hit - $row_x0 + $site - 1) / $site) * $site}]
      }
      if {$spot ne ""} break
    }
    if {$spot eq ""} {
      utl::error FLW 961 "No room for spare cluster $placed."
    }
    lassign $spot x y orient
    lappend obstacles [list $x $y [expr {$x + $cluster_width}] [expr {$y + $height}]]

    set tie_net [odb::dbNet_create $block "spare_${placed}_tie"]
    set k 0
    foreach name $spare_kit {
      set master [$db findMaster $name]
      set inst [odb::dbInst_create $block $master "spare_${placed}_${k}_[lindex [split $name _] 0]"]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [$master getWidth]
      # The spares are dont_touch, which global_connect leaves alone, so their supply pins are
      # joined here.
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "POWER"} {
          [$inst findITerm [$mterm getName]] connect $power_net
          continue
        }
        if {[$mterm getSigType] eq "GROUND"} {
          [$inst findITerm [$mterm getName]] connect $ground_net
          continue
        }
        set iterm [$inst findITerm [$mterm getName]]
        set pin [$mterm getName]
        if {[string match TIELO* $name] && $pin eq "L"} {
          $iterm connect $tie_net
        } elseif {[string match SDFH* $name] && $pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {[string match SDFH* $name] && $pin eq "SE"} {
          $iterm connect $scan_enable
        } elseif {[string match SDFH* $name] && ($pin eq "SI" || $pin eq "QN")} {
          # stitched with the chains
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      if {![string match SDFH* $name]} {
        $inst setDoNotTouch 1
      }
      incr k
      incr made_cells
    }
    incr placed
  }
}
utl::info FLW 962 [format "Placed %d spare clusters (%d cells, %.1f um2) against %.1f um2 of cells." \
  $placed $made_cells [expr {$placed * $cluster_area}] $cell_area]
