# ====================================================================
# picture.tcl    Layout picture of a stage from its DEF
# ====================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(CELL_LEF_SLVT)
read_lef $::env(LEF_DIR)/fakeram_256x64.lef
read_lef $::env(LEF_DIR)/fakeregfile_128x64.lef
read_def $::env(PICTURE_DEF)

# Cells and macros only: rails, straps and tracks hide the placement
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
    lappend options [list Layers/$layer false]
}
foreach option $options {
    lappend display -display_option $option
}
set width 1000
if {[info exists ::env(PICTURE_WIDTH)]} { set width $::env(PICTURE_WIDTH) }
save_image -width $width {*}$display $::env(PICTURE_PNG)
