# Timing modes, port budgets and crossings of mfi_part

[[mode]]
name = "func"
sdc = ["flow/sdc/mfi_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mfi_part_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/mfi_part_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mfi_part_mbist.sdc"]

# Clock port
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

# Partition budget: every port is registered on both sides, so each side
# gets half the period, in every mode and for all four placements
[[timing.port]]
name = ["rst_n", "ld_*", "hyp_*", "pk_*", "bist_*", "test_mode", "scan_en", "scan_in", "scan_out"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Every other port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_2"
load_ff = 20.0

# Broadcast fields that the partition does not need
[[allow]]
what = "unread_input"
names = ["hyp_last", "hyp_index[1]", "hyp_index[2]", "hyp_index[3]", "hyp_index[4]", "hyp_index[5]", "hyp_index[6]", "hyp_index[7]", "hyp_entry[31]", "hyp_entry[63]", "hyp_entry[95]", "hyp_entry[127]"]
reason = "the schedule counts the items itself and takes only the record slot from hyp_index[0], and bit 31 of each table entry is reserved"

# Scan flops and chains are added in the layout flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into two chains after floorplanning, and scan_out is tied low in the RTL until then"
