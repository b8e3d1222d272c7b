# LAYOUT
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# PICTURE
# Cells without wires, the spare cells highlighted.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible false
select -type Inst -name spare_* -highlight 0
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [expr {double([$block getDefUnits])}]
save_image -area [list 0 0 [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -resolution $::env(RESOLUTION) $::env(OUTPUT_PNG)
exit
