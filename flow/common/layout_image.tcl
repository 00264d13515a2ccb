# ============================================================================
# layout_image.tcl : small placement picture of a block as PNG
# ============================================================================
# openroad -exit flow/common/layout_image.tcl, with IMAGE_DB, IMAGE_PNG and
# IMAGE_WIDTH (pixels) in the environment. Grey shows cell density, blue the
# macros with their halos outlined, green the soft blockages, red the pins.

read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set width  [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 300}]
set scale  [expr {double($width) / [$die dx]}]
set height [expr {int(ceil([$die dy] * $scale))}]

# Pixel of a database point, with y running down the image
proc pixel {x y} {
    global scale die height
    set column [expr {int(($x - [$die xMin]) * $scale)}]
    set row    [expr {$height - 1 - int(($y - [$die yMin]) * $scale)}]
    return [list $column $row]
}

# Colour of each pixel, white to start
proc paint {column row colour} {
    global pixels width height
    if {$column >= 0 && $column < $width && $row >= 0 && $row < $height} {
        dict set pixels $row,$column $colour
    }
}
proc fill_box {box colour} {
    lassign [pixel [$box xMin] [$box yMax]] left top
    lassign [pixel [$box xMax] [$box yMin]] right bottom
    for {set row $top} {$row <= $bottom} {incr row} {
        for {set column $left} {$column <= $right} {incr column} {
            paint $column $row $colour
        }
    }
}
proc frame_box {x1 y1 x2 y2 colour} {
    lassign [pixel $x1 $y2] left top
    lassign [pixel $x2 $y1] right bottom
    for {set column $left} {$column <= $right} {incr column} {
        paint $column $top $colour
        paint $column $bottom $colour
    }
    for {set row $top} {$row <= $bottom} {incr row} {
        paint $left $row $colour
        paint $right $row $colour
    }
}
set pixels {}

# ============================================================================
# Cell density
# ============================================================================
# Area of cells per bin of 4 x 4 pixels, by each cell's centre
set bin 4
set bin_area [expr {double($bin * $bin) / ($scale * $scale)}]
set covered {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lassign [pixel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] column row
    dict incr covered [expr {$row / $bin}],[expr {$column / $bin}] [expr {[$box getDX] * [$box getDY]}]
}
dict for {key area} $covered {
    set level [expr {int(255 - 200 * min(1.0, $area / $bin_area))}]
    lassign [split $key ,] bin_row bin_column
    for {set row [expr {$bin_row * $bin}]} {$row < ($bin_row + 1) * $bin} {incr row} {
        for {set column [expr {$bin_column * $bin}]} {$column < ($bin_column + 1) * $bin} {incr column} {
            paint $column $row [list $level $level $level]
        }
    }
}

# ============================================================================
# Macros, blockages and pins
# ============================================================================
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    fill_box $box {70 110 200}
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
        frame_box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                  [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}] {20 40 120}
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    frame_box [$box xMin] [$box yMin] [$box xMax] [$box yMax] {30 160 30}
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    lassign [pixel [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]] column row
    foreach {x y} {0 0 1 0 0 1 1 1} {
        paint [expr {min($column + $x, $width - 1)}] [expr {min($row + $y, $height - 1)}] {210 30 30}
    }
}
frame_box [$die xMin] [$die yMin] [$die xMax] [$die yMax] {0 0 0}

# ============================================================================
# PNG: 8-bit RGB, no interlace, one filter byte per row
# ============================================================================
set raw ""
for {set row 0} {$row < $height} {incr row} {
    append raw [binary format c 0]
    for {set column 0} {$column < $width} {incr column} {
        set colour [expr {[dict exists $pixels $row,$column] ? [dict get $pixels $row,$column] : {255 255 255}}]
        append raw [binary format ccc {*}$colour]
    }
}
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set file [open $::env(IMAGE_PNG) wb]
puts -nonewline $file [binary format H* 89504e470d0a1a0a]
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $raw 9]]
puts -nonewline $file [chunk IEND ""]
close $file
puts "layout image: $::env(IMAGE_PNG), $width x $height pixels"
