# Tiler memory BIST mode
set tiler_mode bist
source [file join [file dirname [info script]] tiler.sdc]
