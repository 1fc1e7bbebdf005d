# Implementation files and layout settings of mfi_top
[files]
synth = "build/mfi_top/synth.v"
odb = "build/mfi_top/final.odb"
gds = "build/mfi_top/final.gds"

# The hardened partition, by the views of its own flow
[[macro]]
name = "mfi_part"
lef = "build/mfi_part/abstract.lef"
gds = "build/mfi_part/final.gds"
lib = { slow = "build/mfi_part/mfi_part_slow.lib", typical = "build/mfi_part/mfi_part_typical.lib", fast = "build/mfi_part/mfi_part_fast.lib" }
