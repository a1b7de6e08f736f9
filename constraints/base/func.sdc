# semeru_jtg base revision, functional mode: the specification's budgets,
# with the SerDes outputs at 40% of the line period

source [file join [file dirname [info script]] .. func.sdc]
