set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# M9 STRAPS
set straps {VDD {} VSS {}}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list \
        [expr {double([$wire xMin]) / $dbu}] [expr {double([$wire xMax]) / $dbu}] \
        [expr {double([$wire yMin]) / $dbu}] [expr {double([$wire yMax]) / $dbu}]]
    }
  }
}

# BUMP ARRAY
# Bumps sit on the 50 um grid, centred on the die, VDD and VSS alternating.
# Each bump feeds the straps of its net under its pad, at points along them.
set columns [expr {int($die_width / $bump_pitch)}]
set rows [expr {int($die_height / $bump_pitch)}]
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]
set points {VDD {} VSS {}}
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$x0 + $column * $bump_pitch}]
    set y [expr {$y0 + $row * $bump_pitch}]
    set half [expr {$bump_pad / 2}]
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap xmin xmax ymin ymax
      set centre [expr {($xmin + $xmax) / 2}]
      if {$centre < $x - $half || $centre > $x + $half} continue
      for {set py [expr {$y - $half}]} {$py <= $y + $half + 1e-6} {set py [expr {$py + $bump_point_step}]} {
        if {$py >= $ymin && $py <= $ymax} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} $centre $py]
          incr fed
        }
      }
    }
    if {!$fed} {
      error [format "bump %s at (%.1f, %.1f) has no M9 strap under its pad" $net $x $y]
    }
  }
}

set toml [open $layout_dir/power_sources.toml w]
puts $toml "\[power\]"
foreach net {VDD VSS} {
  puts $toml "sources.$net = \[\n  [join [dict get $points $net] ",\n  "],\n\]"
}
close $toml
puts "bumps: $columns x $rows, points: [llength [dict get $points VDD]] VDD, [llength [dict get $points VSS]] VSS"
