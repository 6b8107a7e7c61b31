# Layout picture: placement, SRAMs, spare cells, supply straps and port pins

set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file

# Hidden parts
# The M1 and M2 rails run along every row and would cover the cells, so both
# layers are hidden. The signal nets stay on, because the port pins go with
# them, and only their wires and vias are left out. The kit's decap cells
# are CORE SPACER like its fillers, so the fill control hides both.
set options {}
foreach control {
  "Layers/M1"
  "Layers/M2"
  "Shape Types/Routing/Segments"
  "Shape Types/Routing/Vias"
  "Shape Types/Special Routing/Vias"
  "Instances/Physical/Fill cell"
  "Misc/Instances/Names"
} {
  lappend options -display_option [list $control false]
}

# Strap colours
# Colours are given as #RRGGBBAA. The default ones draw the straps brighter
# than the cells, so M5 and M6 are toned down and M7 to M9 made translucent.
# A layer colour can only be set while the GUI runs, so the offscreen GUI is
# opened for the picture and closed again.
file delete -force $png_file
gui::show {
  gui::set_display_controls "Layers/M5" color "#b83c3ca0"
  gui::set_display_controls "Layers/M6" color "#3c64c8a0"
  foreach layer {M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" color "#b0802060"
  }
  # Spare cells in highlight group 2, which draws them cyan over the straps
  select -type Inst -name spare_* -highlight 2
  save_image -width 480 {*}$options $png_file
} false

if {![file exists $png_file]} {
  error "no picture written to $png_file"
}
