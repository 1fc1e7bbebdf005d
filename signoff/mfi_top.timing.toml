# Timing modes, port budgets and crossings of mfi_top

# In scan shift and capture the tester drives clk and pclk in phase
related_clocks = [["clk", "pclk"]]

[[mode]]
name = "func"
sdc = ["flow/sdc/mfi_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/mfi_top_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["flow/sdc/mfi_top_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/mfi_top_mbist.sdc"]

# Test pins outside shift: the same 40% of the core period as at shift
[[timing.port]]
name = ["test_scan_in", "test_scan_out", "test_bist_done", "test_bist_pass"]
modes = ["func", "mbist"]
input_pct = [2.0, 40.0]
output_pct = [0.0, 40.0]

# Crossings between pclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.req_q"]
reason = "APB request level of the four-phase handshake into the core"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.ack_q"]
reason = "core acknowledge level of the four-phase handshake back to APB"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.alive_q"]
reason = "flag that the core is out of reset, so that APB can answer core accesses with an error while it is not"

[[crossing]]
scheme = "qualified"
from = ["access_*", "u_apb.hold_*"]
reason = "held APB access (write, address, data, strobes), loaded only while request and acknowledge are low and used by the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb.core_rdata_q", "u_apb.core_error_q"]
reason = "held core response, set with the acknowledge and taken by APB only after the synchronized acknowledge"

# Asynchronous pin
[[crossing]]
scheme = "synchroniser"
from = ["test_bist_start"]
reason = "asynchronous BIST start pin, synchronized into clk"

# Resets, released through their synchronizers outside scan
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "asynchronous resets, asserted at once and released through mfi_reset_sync in their own domains"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers so that the tester controls the resets directly, and it holds them inactive while shifting and capturing"

# APB byte address bits below the word
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "every register and table entry is a word, so paddr[1:0] are ignored as the interface states"

[[allow]]
what = "unread_input"
names = ["penable"]
reason = "the slave follows each access from psel, whose setup cycle always comes before the access cycle, so penable adds nothing; an access whose setup cycle fell in the release of presetn still completes"

# Scan flops and chains are added in the layout flow
[[inserted]]
hold = { test_scan_en = 0 }
ports = ["test_scan_in*", "test_scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after floorplanning, and the top's own chain outputs are tied low in the RTL until then"
