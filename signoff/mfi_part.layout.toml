# Implementation files and layout settings of mfi_part
[files]
synth = "build/mfi_part/synth.v"
odb = "build/mfi_part/final.odb"
gds = "build/mfi_part/final.gds"
