# Tiler scan shift mode
set tiler_mode shift
source [file join [file dirname [info script]] tiler.sdc]
