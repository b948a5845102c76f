read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $::env(BUILD_DIR)/$::env(STAGE).def

# The supply straps would cover the signal wires and the macros.
save_image -resolution $::env(PICTURE_RESOLUTION) \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $::env(BUILD_DIR)/$::env(STAGE).png
