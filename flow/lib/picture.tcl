# Layout picture as a small PNG, drawn from the database. The GUI cannot
# save images on a machine without a display, so the picture is drawn here:
# cell density in green, macros in blue, ports in red.

proc png_chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc save_picture {stage {width 600}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [expr {double($width) / ([$die xMax] - [$die xMin])}]
  set height [expr {int(ceil(([$die yMax] - [$die yMin]) * $scale))}]
  # Density is taken over bins of 4 x 4 pixels
  set bin_area [expr {16.0 / ($scale * $scale)}]

  # Cell area in each pixel, and macro pixels
  array set density {}
  array set macro {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr {int(([$box xMin] - [$die xMin]) * $scale)}]
    set y0 [expr {int(([$box yMin] - [$die yMin]) * $scale)}]
    if {[[$inst getMaster] isBlock]} {
      set x1 [expr {int(([$box xMax] - [$die xMin]) * $scale) - 1}]
      set y1 [expr {int(([$box yMax] - [$die yMin]) * $scale) - 1}]
      for {set y $y0} {$y <= $y1} {incr y} {
        for {set x $x0} {$x <= $x1} {incr x} {
          set macro($x,$y) 1
        }
      }
    } else {
      set key [expr {$x0 / 4 * 4}],[expr {$y0 / 4 * 4}]
      set area [expr {double([$box getDX]) * [$box getDY]}]
      set density($key) [expr {[info exists density($key)] ? $density($key) + $area : $area}]
    }
  }
  array set port {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    set x [expr {int((([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) * $scale)}]
    set y [expr {int((([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) * $scale)}]
    set port([expr {min($x, $width - 1)}],[expr {min($y, $height - 1)}]) 1
  }

  # Rows from the top, each with a filter byte
  set raw ""
  for {set y [expr {$height - 1}]} {$y >= 0} {incr y -1} {
    append raw [binary format c 0]
    for {set x 0} {$x < $width} {incr x} {
      if {[info exists port($x,$y)] || [info exists port($x,[expr {$y + 1}])]} {
        append raw [binary format c3 {-1 0 0}]
      } elseif {[info exists macro($x,$y)]} {
        append raw [binary format c3 {70 90 -96}]
      } elseif {[info exists density([expr {$x / 4 * 4}],[expr {$y / 4 * 4}])]} {
        set fill [expr {min(1.0, $density([expr {$x / 4 * 4}],[expr {$y / 4 * 4}]) / $bin_area)}]
        set shade [expr {int(255 - 200 * $fill)}]
        append raw [binary format c3 [list $shade [expr {int(255 - 90 * $fill)}] $shade]]
      } else {
        append raw [binary format c3 {-1 -1 -1}]
      }
    }
  }

  set file [open $::build_dir/$stage.png wb]
  puts -nonewline $file [binary format c8 {-119 80 78 71 13 10 26 10}]
  puts -nonewline $file [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  puts -nonewline $file [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $file [png_chunk IEND ""]
  close $file
}
