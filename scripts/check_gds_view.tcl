# ============================================================
# check_gds_view.tcl
# Layout view read back with KLayout
# ============================================================

# tclsh scripts/check_gds_view.tcl GDS WIDTH HEIGHT, with the die size in
# um. TopVia2 and TopMetal2 belong to the chip, so the layout must hold no
# shape, text or pin on any of their data types.

lassign $argv gds width height
if {$height eq ""} {
  puts "check_gds: FAIL give the layout and the die width and height in um"
  exit 1
}

# ------------------------------------------------------------
# Chip layers from the kit's layer map
# ------------------------------------------------------------

set map [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech klayout tech sg13g2.map]
set chip_layers {}
set file [open $map]
foreach line [split [read $file] \n] {
  if {[regexp {^(TopVia2|TopMetal2)\s+\S+\s+(\d+)\s+\d+\s*$} $line -> name number]} {
    dict set chip_layers $number $name
  }
}
close $file
if {[lsort -unique [dict values $chip_layers]] ne {TopMetal2 TopVia2}} {
  puts "check_gds: FAIL $map gives no GDS layer for TopVia2 or TopMetal2"
  exit 1
}

# ------------------------------------------------------------
# Layout
# ------------------------------------------------------------

set program {
import sys
import klayout.db as db

path, width, height, chip_layers = sys.argv[1], float(sys.argv[2]), float(sys.argv[3]), sys.argv[4:]
chip_layers = dict(zip(map(int, chip_layers[0::2]), chip_layers[1::2]))
layout = db.Layout()
layout.read(path)
failures = 0

def report(ok, text):
    global failures
    failures += not ok
    print("check_gds: %s %s" % ("ok  " if ok else "FAIL", text))

tops = [cell.name for cell in layout.top_cells()]
report(tops == ["sldc"], "top cells %s" % " ".join(tops))
if tops:
    box = layout.top_cells()[0].dbbox()
    size_ok = abs(box.left) < 1e-3 and abs(box.bottom) < 1e-3 \
        and abs(box.right - width) < 1e-3 and abs(box.top - height) < 1e-3
    report(size_ok, "extent %s, die 0 0 %.3f %.3f um" % (box.to_s(), width, height))

found = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in chip_layers:
        continue
    count = 0
    for top in layout.top_cells():
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    if count:
        found["%s %d/%d" % (chip_layers[info.layer], info.layer, info.datatype)] = count
for name in sorted(set(chip_layers.values())):
    numbers = ", ".join(str(number) for number, owner in chip_layers.items() if owner == name)
    shapes = {key: count for key, count in found.items() if key.startswith(name + " ")}
    report(not shapes, "%s (layer %s): %s" % (name, numbers,
           ", ".join("%d shapes on %s" % (count, key) for key, count in shapes.items()) or "no shape"))
sys.exit(1 if failures else 0)
}

set arguments [list $gds $width $height]
dict for {number name} $chip_layers {
  lappend arguments $number $name
}
set status [catch {exec $::env(PYTHON_EXE) -c $program {*}$arguments 2>@1} output]
puts $output
if {$status} {
  if {![string match "*check_gds: FAIL*" $output]} {
    puts "check_gds: FAIL $gds could not be read"
  }
  puts "check_gds: FAIL"
  exit 1
}
puts "check_gds: PASS"
