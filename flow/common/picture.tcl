# Layout picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_def $::env(PICTURE_DEF)
save_image -resolution 1.0 $::env(PICTURE_FILE)
