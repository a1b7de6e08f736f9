# semeru_jtg base revision, scan shift mode

source [file join [file dirname [info script]] .. shift.sdc]
