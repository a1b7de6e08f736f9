# Base revision: the block as frozen at netlist freeze
[files]
synth = "build/semeru_jtg/base/synth/semeru_jtg.v"
def = "build/semeru_jtg/base/final.def"
gds = "build/semeru_jtg/base/final.gds"
