# Top level mfi_top
set design mfi_top

# Hypothesis table macros and the placed partition
set table_master RM_IHPSG13_1P_256x64_c2_bm_bist
set partition_master mfi_part
set partition_dir [file dirname $::build_dir]/mfi_part
set macro_lefs [list \
  $kit_dir/sg13g2_sram/lef/$table_master.lef \
  $partition_dir/abstract.lef]
proc macro_libs {corner} {
  return [list $::kit_dir/sg13g2_sram/lib/${::table_master}_[macro_corner $corner].lib \
    $::partition_dir/mfi_part_$corner.lib]
}
set macro_facing [dict create $table_master vertical $partition_master corner]

set sdc_file $::env(SDC_FILE)

# Floorplan targets
set aspect_range {1.1 1.3}
set macro_halo 10.08

# Port edges; span along the edge as fractions of its length
set port_sides {
  {{clk rst_n spec_*} west 0.40 0.60}
  {res_* east 0.40 0.60}
  {{pclk presetn psel penable pwrite paddr* pwdata* pstrb* prdata* pready pslverr} north 0.45 0.55}
  {test_* south 0.45 0.55}
}

# Layers
set signal_layers Metal2-Metal5
set supply_layers {Metal1 Metal4 Metal5 TopMetal1 TopMetal2}
set supply_pin_layer TopMetal2

# The spine's west end between the first partition and the first table macro
# is 102 um tall and takes the 69 west ports on Metal3. With Metal3 derated
# by half, global route found too little room there and moved nets onto the
# partitions' side rings and the die margin, the clock root among them
# (4.9 mm of wire and 4.4 ns at the partitions' clock pins in attempt 14b,
# as in attempt 10a). At 0.3 they stayed in the spine, but with the gated
# RTL the incremental route after repair then overflowed where the channel
# meets the spine, on Metal3 over the partitions' inner corners (run 15).
# The top is small enough for the detailed router to take Metal2 and Metal3
# at 0.5 and 0.15.
dict set routing_adjustments Metal2 0.5
dict set routing_adjustments Metal3 0.15

# Scan: chains 0 and 1 are the top's own
set scan_chains 2
set scan_in_ports {test_scan_in[0] test_scan_in[1]}
set scan_out_ports {test_scan_out[0] test_scan_out[1]}
set scan_enable_port test_scan_en
set scan_clock clk

# Port registers and their logic, moved beside their pins after global
# placement: the spectra at the spine's west end. The result merge stays at
# the hub, because its queue takes the peaks of all four partitions there.
# Moved to the east end in run 9, it and the table macro's read data
# overflowed global route at the spine's east end by 30,094 (GRT-0116).
set port_clusters {
  spectra {spec_*} west
}

# Placement. The partitions count as used area, so repair may fill the
# spine and channels almost to the core's whole area.
set place_density 0.55
set max_utilization 99

# Antenna diodes beside every gate that a partition output drives
set edge_diode_rule partition_loads

# Repair. Spine wires run up to 1.3 mm, and in run 4 their extracted load
# broke limits that repair had met on estimates (383 fF against 300), so
# the margins are wider than in the partition and long wires get
# repeaters however light their load.
set repair_margin_pct 35
set max_wire_length 400

# The table macros' read data reaches the capture registers across the
# spine, so each output pin gets a buffer of its own
set macro_output_reach 60

# Antenna repair after detailed routing. With the tree trimmed to the
# partitions' latency, one long Metal2 net kept a ratio of 220 over three
# rounds at a margin of 10%.
set antenna_rounds 5
set antenna_ratio_margin 30
