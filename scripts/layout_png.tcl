# Layout picture from the DEF in LAYOUT_DEF to the PNG in LAYOUT_PNG
# Needs QT_QPA_PLATFORM=offscreen when no display is present.

set def_file $::env(LAYOUT_DEF)
set png_file $::env(LAYOUT_PNG)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $def_file

# Supply straps above M7 would hide the cells, so M8, M9 and their vias
# are left out of the picture.
set hidden {}
foreach layer {M8 M9 V7 V8 Pad} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution 0.2 {*}$hidden $png_file
