# ----------------------------------------------------------------------------
# picture.tcl : image of one stage of a level from its DEF
# ----------------------------------------------------------------------------

source flow/common/kit.tcl

set build $::env(BUILD)
set level $::env(LEVEL)
set stage $::env(STAGE)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {$level eq "dbe_top"} {
  read_lef build/dbe_slice/dbe_slice.lef
}
read_def $build/$stage.def

# Supply nets would cover the cells
save_image -resolution 0.1 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $build/$stage.png
