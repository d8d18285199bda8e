# Tiler implementation constraints
set tiler_mode flow
source [file join [file dirname [info script]] tiler.sdc]
