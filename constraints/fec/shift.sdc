# semeru_jtg compact derivative at the FEC-rate speed grade, scan shift mode,
# the same as the other revisions': scan shifts at 20 MHz at either grade

source [file join [file dirname [info script]] .. shift.sdc]
