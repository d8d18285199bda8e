# Tiler functional mode
set tiler_mode func
source [file join [file dirname [info script]] tiler.sdc]
