# semeru_jtg ECO revision, functional mode

# The SerDes outputs get half the line period in this revision; every other
# budget is the base revision's.
set serdes_output_pct 50.0

source [file join [file dirname [info script]] .. func.sdc]
