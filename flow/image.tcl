# Drawn from the DEF, since openroad does not read the router's database.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# Rails and the top's TopMetal2 straps hidden, so the cells show.
set die_height [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]
file delete $::env(IMAGE_PNG)
save_image -resolution [expr {$die_height / 800.0}] \
  -display_option {Layers/Metal1 false} -display_option {Layers/TopMetal2 false} $::env(IMAGE_PNG)
if {![file exists $::env(IMAGE_PNG)]} {
  error "no picture written to $::env(IMAGE_PNG)"
}
