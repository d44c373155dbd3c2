source [file dirname [info script]]/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# macros, regions, TopMetal1 straps and taps
save_image -width $::env(PICTURE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Layers/TopMetal1 true} \
  -display_option {Instances/StdCells/* false} \
  $::env(PICTURE_FILE)
