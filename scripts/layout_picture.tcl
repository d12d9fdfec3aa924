# Layout picture of one stage, from its DEF

set platform $::env(PLATFORM_DIR)
set layout_dir $::env(LAYOUT_DIR)
set stage $::env(STAGE)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeregfile_128x64 fakeram7_256x34} {
  read_lef $platform/lef/$macro.lef
}
read_def $layout_dir/$stage.def

# The supply grid hides the cells at this scale, and taps and fill add
# nothing; signal routing shows only for the routed stages.
set options {{Nets/Power false} {Nets/Ground false} {Instances/Physical/* false} {{Shape Types/Pins} false} {{Shape Types/Pin Names} false}}
if {$stage ni {groute route final eco}} {
  lappend options {{Shape Types/Routing/*} false}
}
set arguments {}
foreach option $options {
  lappend arguments -display_option $option
}
set height [expr {[[[ord::get_db_block] getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$height / 900}] {*}$arguments $layout_dir/$stage.png
