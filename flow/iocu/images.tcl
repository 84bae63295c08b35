# Picture of one stage of a level, drawn from its DEF file

set out_dir $::env(BUILD_DIR)
set stage $::env(IOCU_STAGE)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(IOCU_BLOCK_LEFS)] {
  read_lef $lef
}
read_def $out_dir/$stage.def

# Supply wires hide the cells, so the placement picture leaves out the metal.
if {$stage eq "place"} {
  save_image -resolution 0.25 -display_option {Layers/* false} $out_dir/$stage.png
} elseif {$stage eq "final"} {
  # The supply mesh on the top layers hides the rest.
  gui::set_display_controls "Layers/M8" visible false
  save_image -resolution 0.25 -display_option {Layers/M9 false} $out_dir/$stage.png
} else {
  save_image -resolution 0.25 $out_dir/$stage.png
}
