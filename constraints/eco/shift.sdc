# semeru_jtg ECO revision, scan shift mode, the same as the base revision's

source [file join [file dirname [info script]] .. shift.sdc]
