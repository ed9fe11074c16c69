# openroad -exit scripts/grid_picture.tcl, with PICTURE_DEF, PICTURE_PNG and PICTURE_AREA
# ("x0 y0 x1 y1" in um): the supply straps on M7 and M8 and their vias over that area
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
read_lef $platform/lef/fakeram_32x46.lef
read_def $::env(PICTURE_DEF)

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M9 V1 V2 V3 V4 V5 V6 V8 Pad} {
    lappend options -display_option [list Layers/$layer false]
}
foreach kind {Signal Clock Reset "Tie off" Scan Analog} {
    lappend options -display_option [list Nets/$kind false]
}
save_image -area $::env(PICTURE_AREA) -resolution 0.03 {*}$options $::env(PICTURE_PNG)
