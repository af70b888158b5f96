# Routed layout picture

set_thread_count 4
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_final.def

# Start from an empty view, which still draws the die outline
gui::set_display_controls "*" visible false

# Show macros and placed cells, without fill and tap cells
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false

# Draw the cells in detail. Every cell is smaller than a pixel at this
# width, and the GUI skips such cells in its normal view.
gui::set_display_controls "Misc/Detailed view" visible true

# Dim the M7 straps. The M5 and M6 straps stay hidden, because they are
# dense enough to cover the cells.
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/Special Routing/*" visible true
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/M7" color "#60708060"

# Highlight the spare cells in magenta
set spares [select -type Inst -name spare_* -highlight 3]
puts "image: $spares spare cells highlighted"

# Fill the macros in dark blue and label them
gui::set_display_controls "Misc/Labels" visible true
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  gui::highlight_inst $name 7
  regexp {(bank|tag)[_a-z]*\\?\[?(\d+)} $name -> kind index
  regexp {way(\d)(\d)} $name -> first last
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  add_label -position [list $x [expr {$y + 2.5}]] -anchor center -color "#d0d0d0" -size 7 "$kind $index"
  add_label -position [list $x [expr {$y - 2.5}]] -anchor center -color "#d0d0d0" -size 7 "ways $first-$last"
}

# Give the area and width, without which the picture is not written
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set image [file normalize $::env(RESULTS_DIR)/5_final/layout.png]
save_image -area $area -width 800 $image

# Round every channel to eight levels. The cell texture has thousands of
# shades, and the file shrinks to about a third.
set posterize {
import sys
from klayout import lay
path = sys.argv[1]
pixels = lay.PixelBuffer.read_png(path).to_bytes()
# The first eight bytes hold the width and height
levels = bytes(round(round(value * 7 / 255) * 255 / 7) for value in range(256))
lay.PixelBuffer.from_bytes(pixels[:8] + pixels[8:].translate(levels)).write_png(path)
}

# Remove the picture on a failure. The GUI always exits with status 0, so
# the make rule can only see the missing file.
if {[catch {exec $::env(PYTHON_KLAYOUT) -c $posterize $image} message]} {
  puts "image: $message"
  file delete $image
  exit 1
}
puts "image: $image, [expr {[file size $image] / 1024}] KB"
exit
