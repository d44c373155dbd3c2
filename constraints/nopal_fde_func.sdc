set region_off 0
source [file join [file dirname [info script]] nopal_fde_functional.sdc]
