source [file join [file dirname [info script]] settings.tcl]

# release 1.4's routed DEF as a database, for sign-off's [frozen] start
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $::env(START_DEF)
write_db $::env(START_DB)
