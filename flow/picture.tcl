# ============================================================================
# picture.tcl : layout picture of a DEF for the documents
# ============================================================================

# Inputs from the environment
set lef_files [split $::env(PICTURE_LEFS) " "]
set def_file  $::env(PICTURE_DEF)
set png_file  $::env(PICTURE_PNG)

foreach lef $lef_files {
    read_lef $lef
}
read_def $def_file

save_image -resolution 0.4 $png_file
